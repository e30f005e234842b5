`timescale 1ns/1ps

module row_reset_x_tb;

  localparam int RESET_CYCLES = 16;   // minimum length of each reset, in its own clock
  localparam int WATCH_CYCLES = 400;  // noc_clk cycles watched after the last reset ends
  localparam logic [11:0] COMMIT = 12'h018;

  // CLOCKS AND RESETS
  // Functional periods, hclk started 0.3 ns late against noc_clk.
  logic noc_clk = 1'b0;
  logic hclk = 1'b0;
  logic noc_rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial
    forever begin
      #0.354 noc_clk = 1'b1;
      #0.355 noc_clk = 1'b0;
    end

  initial begin
    #0.3;
    forever #1 hclk = ~hclk;
  end

  // AHB
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'd0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  `include "row_slot_ports.svh"

  noc_row u_row (
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (),
    `ROW_SLOT_PORTS(0),
    `ROW_SLOT_PORTS(1),
    `ROW_SLOT_PORTS(2),
    `ROW_SLOT_PORTS(3),
    `ROW_SLOT_PORTS(4),
    `ROW_SLOT_PORTS(5),
    `ROW_SLOT_PORTS(6),
    `ROW_SLOT_PORTS(7)
  );

  // CONTROL OUTPUTS
  // A neighbour, a compute tile or the bus acts on these without a qualifier,
  // so an unknown value would spread beyond the row. Credit outputs count with
  // their VC bits, which the sender's counters decode beside the valid bit.
  // Flits, the local sideband and data are read only with their valid,
  // ahb_hrdata only in the data phase of a read, and scan_out only in shift.
  // noc_rst_n clears the first group and hresetn the second.
  function automatic int unknown_noc_controls(bit report);
    int count;
    count = 0;
    for (int slot = 0; slot < 8; slot++) begin
      count += unknown($sformatf("lcl_in_ready_%0d", slot), lcl_in_ready[slot], 1, report);
      count += unknown($sformatf("lcl_out_valid_%0d", slot), lcl_out_valid[slot], 1, report);
      count += unknown($sformatf("yp_out_valid_%0d", slot), y_out_valid[0][slot], 1, report);
      count += unknown($sformatf("yp_out_credit_%0d", slot), y_out_credit[0][slot], 3, report);
      count += unknown($sformatf("ym_out_valid_%0d", slot), y_out_valid[1][slot], 1, report);
      count += unknown($sformatf("ym_out_credit_%0d", slot), y_out_credit[1][slot], 3, report);
    end
    return count;
  endfunction

  function automatic int unknown_ahb_controls(bit report);
    int count;
    count = 0;
    count += unknown("ahb_hreadyout", ahb_hreadyout, 1, report);
    count += unknown("ahb_hresp", ahb_hresp, 1, report);
    return count;
  endfunction

  function automatic int unknown(string name, logic [2:0] value, int width, bit report);
    string text;
    if (!$isunknown(value))
      return 0;
    if (report) begin
      text = "";
      for (int position = width - 1; position >= 0; position--)
        text = {text, $sformatf("%b", value[position])};
      $display("%t: %s is %s", $realtime, name, text);
    end
    return 1;
  endfunction

  // WATCHES
  // Each group is checked at every falling edge of its clock from the first
  // cycle after its reset ends. The first three failing cycles are listed.
  int noc_errors = 0;
  int ahb_errors = 0;
  bit noc_watching = 1'b0;
  bit ahb_watching = 1'b0;

  always @(negedge noc_clk)
    if (noc_watching && unknown_noc_controls(noc_errors < 3) > 0)
      noc_errors++;

  always @(negedge hclk)
    if (ahb_watching && unknown_ahb_controls(ahb_errors < 3) > 0)
      ahb_errors++;

  // RESETS
  task automatic pulse_noc_reset();
    @(negedge noc_clk);
    noc_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge noc_clk);
    @(negedge noc_clk);
    noc_rst_n = 1'b1;
    $display("%t: noc_rst_n released", $realtime);
    @(posedge noc_clk);
    noc_watching = 1'b1;
  endtask

  task automatic pulse_ahb_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    $display("%t: hresetn released", $realtime);
    @(posedge hclk);
    ahb_watching = 1'b1;
  endtask

  // A single write of 1 to COMMIT, with no wait state
  task automatic commit();
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = COMMIT;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd1;
    @(negedge hclk);
    ahb_hwdata = 32'd0;
  endtask

  // SEQUENCE
  // +reset=both starts from the unknown state. A reset alone (+reset=noc_rst_n
  // or hresetn) follows a power-up reset of both domains and a commit, because
  // the interface asks for both resets at power-up: noc_rst_n alone reloads
  // the snapshot, which only hresetn clears.
  initial begin
    string which;
    int not_ready;
    int noc_start;
    int ahb_start;

    $timeformat(-9, 3, " ns", 10);
    if (!$value$plusargs("reset=%s", which))
      which = "both";
    if (which != "noc_rst_n" && which != "hresetn" && which != "both")
      $fatal(1, "unknown +reset=%s", which);

    repeat (4) @(negedge noc_clk);
    noc_start = unknown_noc_controls(0);
    ahb_start = unknown_ahb_controls(0);
    $display("before reset: %0d noc and %0d AHB control outputs unknown", noc_start, ahb_start);
    if (noc_start == 0 || ahb_start == 0)
      $fatal(1, "a group of control outputs is known before any reset, so the start state is not unknown");

    fork
      pulse_noc_reset();
      pulse_ahb_reset();
    join
    repeat (WATCH_CYCLES) @(negedge noc_clk);
    if (which != "both") begin
      commit();
      repeat (WATCH_CYCLES) @(negedge noc_clk);
      case (which)
        "noc_rst_n": pulse_noc_reset();
        default:     pulse_ahb_reset();
      endcase
      repeat (WATCH_CYCLES) @(negedge noc_clk);
    end

    // After the last reset every lcl_in_ready must be raised, by a commit
    // where hclk was reset and by the snapshot's reload where noc_clk alone was.
    not_ready = 0;
    begin
      if (which != "noc_rst_n")
        commit();
      repeat (WATCH_CYCLES) @(negedge noc_clk);
      for (int slot = 0; slot < 8; slot++)
        if (lcl_in_ready[slot] !== 1'b1) begin
          $display("lcl_in_ready_%0d is %b after the commit", slot, lcl_in_ready[slot]);
          not_ready++;
        end
    end

    $display("after %s: %0d noc and %0d AHB control outputs unknown at the end", which,
             unknown_noc_controls(0), unknown_ahb_controls(0));
    if (noc_errors > 0 || ahb_errors > 0 || not_ready > 0)
      $fatal(1, "row reset %s: unknown control outputs in %0d noc_clk and %0d hclk cycles, %0d slots not ready",
             which, noc_errors, ahb_errors, not_ready);
    $display("row reset %s: every checked control output known from the cycle after the reset",
             which);
    $finish;
  end

endmodule
