`timescale 1ns/1ps

module row_scan_tb;

  localparam int CHAINS = 16;
  localparam int HCLK_CHAIN = 15;

  // SHIFT MODE
  // The tester runs both clocks at 100 MHz with scan_en high. hclk is offset
  // by 3 ns because the clocks stay asynchronous. The resets are free in shift
  // and toggle at random on their own clocks, so that no shifted bit can
  // depend on them.
  logic noc_clk = 1'b0;
  logic hclk = 1'b0;
  logic noc_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  always #5 noc_clk = ~noc_clk;

  initial begin
    #3;
    forever #5 hclk = ~hclk;
  end

  always @(negedge noc_clk)
    noc_rst_n <= $urandom_range(1);

  always @(negedge hclk)
    hresetn <= $urandom_range(1);

  `include "row_slot_ports.svh"

  noc_row u_row (
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    `ROW_SLOT_PORTS(0),
    `ROW_SLOT_PORTS(1),
    `ROW_SLOT_PORTS(2),
    `ROW_SLOT_PORTS(3),
    `ROW_SLOT_PORTS(4),
    `ROW_SLOT_PORTS(5),
    `ROW_SLOT_PORTS(6),
    `ROW_SLOT_PORTS(7)
  );

  // CHAINS
  // Chains 0 to 9 pass the tiles, 10 to 14 hold the row's own noc_clk flops,
  // and chain 15 its hclk flops.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.CHAIN(chain)) u_check (
      .clock    (chain == HCLK_CHAIN ? hclk : noc_clk),
      .scan_out (scan_out[chain]),
      .scan_in  (scan_in[chain]),
      .done     (done[chain]),
      .failed   (failed[chain])
    );
  end

  // RESULT
  initial begin
    wait (&done);
    if (|failed)
      $fatal(1, "row scan shift: %0d of %0d chains failed", $countones(failed), CHAINS);
    $display("row scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
