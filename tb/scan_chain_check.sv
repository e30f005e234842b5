`timescale 1ns/1ps

module scan_chain_check #(
  parameter int CHAIN = 0
) (
  input  logic clock,
  input  logic scan_out,
  output logic scan_in,
  output logic done,
  output logic failed
);

  localparam int MARGIN = 16;    // flush cycles beyond the expected length
  localparam int PATTERN = 128;  // random bits behind the marker

  int length;
  bit inverting;
  bit sent[$];
  int wrong;
  int compared;
  int marker_cycle;
  logic flushed;

  // EXPECTED LENGTH
  function automatic int read_length();
    string path;
    int file;
    int chain;
    int value;
    int found;
    found = -1;
    if (!$value$plusargs("scan_chains=%s", path))
      $fatal(1, "chain %0d: no +scan_chains= file of expected lengths", CHAIN);
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "chain %0d: cannot open %s", CHAIN, path);
    while ($fscanf(file, "%d %d", chain, value) == 2)
      if (chain == CHAIN)
        found = value;
    $fclose(file);
    if (found <= 0)
      $fatal(1, "chain %0d: no length in %s", CHAIN, path);
    return found;
  endfunction

  // SHIFT AND COMPARE
  // Zeros fill the chain, then a single 1 marks the front of a random pattern,
  // and zeros push it out. Every stage is an SDFH that returns QN, so the chain
  // inverts once a flop: scan_out is scan_in delayed by LENGTH cycles, inverted
  // when LENGTH is odd.
  initial begin
    bit [31:0] lfsr;
    bit expected;
    int marker;
    int cycles;

    length = read_length();
    inverting = length[0];
    lfsr = 32'h1234_5678 ^ (CHAIN * 32'h9E37_79B9);

    repeat (length + MARGIN) sent.push_back(1'b0);
    marker = sent.size();
    sent.push_back(1'b1);
    repeat (PATTERN) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sent.push_back(lfsr[0]);
    end
    repeat (MARGIN) sent.push_back(1'b0);
    cycles = sent.size() + length;

    scan_in = 1'b0;
    done = 1'b0;
    failed = 1'b0;
    wrong = 0;
    compared = 0;
    marker_cycle = -1;
    flushed = 1'bx;

    // Outputs are sampled and inputs changed at the falling edge, half a
    // cycle away from the shifting edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      if (cycle >= length) begin
        expected = sent[cycle - length] ^ inverting;
        compared++;
        if (scan_out !== expected) begin
          if (wrong < 5)
            $display("chain %0d: cycle %0d scan_out %b, expected %b", CHAIN, cycle, scan_out, expected);
          wrong++;
        end
      end
      if (cycle == marker)
        flushed = scan_out;
      else if (cycle > marker && marker_cycle < 0 && scan_out !== flushed)
        marker_cycle = cycle;
      scan_in = cycle < sent.size() ? sent[cycle] : 1'b0;
    end

    // Diagnosis of a failed chain
    failed = wrong > 0;
    if (failed) begin
      if (flushed !== inverting)
        $display("chain %0d: the chain filled with zeros reads %b, expected %b", CHAIN, flushed, inverting);
      if (marker_cycle < 0)
        $display("chain %0d: the marker never reached scan_out", CHAIN);
      else
        $display("chain %0d: the marker reached scan_out after %0d cycles", CHAIN, marker_cycle - marker);
      $error("chain %0d: %0d of %0d bits wrong, %0d flops expected", CHAIN, wrong, compared, length);
    end
    else
      $display("chain %0d: %0d flops, %s, %0d bits compared, none wrong", CHAIN, length,
               inverting ? "inverting" : "non-inverting", compared);
    done = 1'b1;
  end

endmodule
