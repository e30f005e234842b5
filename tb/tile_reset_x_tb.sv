`timescale 1ns/1ps

module tile_reset_x_tb;

  localparam int RESET_CYCLES = 16;      // minimum length of noc_rst_n
  localparam int CONFIGURE_CYCLES = 12;  // reset end to the reloaded configuration, about as in the row
  localparam int WATCH_CYCLES = 300;

  // CLOCK AND RESET
  logic noc_clk = 1'b0;
  logic noc_rst_n = 1'b1;

  initial
    forever begin
      #0.354 noc_clk = 1'b1;
      #0.355 noc_clk = 1'b0;
    end

  // CONFIGURATION
  // Held at the row's reset snapshot, unconfigured, until after the reset.
  logic        cfg_configured = 1'b0;
  logic [2:0]  cfg_x = 3'd0;
  logic [2:0]  cfg_y = 3'd0;
  logic [2:0]  cfg_mark_threshold = 3'd0;
  logic [7:0]  cfg_mark_window = 8'd8;
  logic [5:0]  cfg_window_limit = 6'd32;
  logic [1:0]  cfg_decrease_shift = 2'd1;
  logic [2:0]  cfg_increase_step = 3'd1;
  logic [15:0] cfg_timer_period = 16'd256;

  // OUTPUTS
  wire [2:0]   west_out_credit;
  wire         west_out_valid;
  wire [2:0]   east_out_credit;
  wire         east_out_valid;
  wire [2:0]   yp_out_credit;
  wire         yp_out_valid;
  wire [2:0]   ym_out_credit;
  wire         ym_out_valid;
  wire         lcl_in_ready;
  wire         lcl_out_valid;

  noc_tile u_tile (
    .noc_clk            (noc_clk),
    .noc_rst_n          (noc_rst_n),
    .scan_en            (1'b0),
    .scan_in            (10'd0),
    .scan_out           (),
    .cfg_configured     (cfg_configured),
    .cfg_x              (cfg_x),
    .cfg_y              (cfg_y),
    .cfg_mark_threshold (cfg_mark_threshold),
    .cfg_mark_window    (cfg_mark_window),
    .cfg_window_limit   (cfg_window_limit),
    .cfg_decrease_shift (cfg_decrease_shift),
    .cfg_increase_step  (cfg_increase_step),
    .cfg_timer_period   (cfg_timer_period),
    .west_in_flit       (136'd0),
    .west_in_valid      (1'b0),
    .west_out_credit    (west_out_credit),
    .west_out_flit      (),
    .west_out_valid     (west_out_valid),
    .west_in_credit     (3'd0),
    .east_in_flit       (136'd0),
    .east_in_valid      (1'b0),
    .east_out_credit    (east_out_credit),
    .east_out_flit      (),
    .east_out_valid     (east_out_valid),
    .east_in_credit     (3'd0),
    .yp_in_flit         (136'd0),
    .yp_in_valid        (1'b0),
    .yp_out_credit      (yp_out_credit),
    .yp_out_flit        (),
    .yp_out_valid       (yp_out_valid),
    .yp_in_credit       (3'd0),
    .ym_in_flit         (136'd0),
    .ym_in_valid        (1'b0),
    .ym_out_credit      (ym_out_credit),
    .ym_out_flit        (),
    .ym_out_valid       (ym_out_valid),
    .ym_in_credit       (3'd0),
    .lcl_in_valid       (1'b0),
    .lcl_in_ready       (lcl_in_ready),
    .lcl_in_head        (1'b0),
    .lcl_in_tail        (1'b0),
    .lcl_in_user        (3'd0),
    .lcl_in_data        (128'd0),
    .lcl_out_valid      (lcl_out_valid),
    .lcl_out_ready      (1'b1),
    .lcl_out_head       (),
    .lcl_out_tail       (),
    .lcl_out_mark       (),
    .lcl_out_user       (),
    .lcl_out_data       ()
  );

  // CONTROL OUTPUTS
  // A neighbour or the compute tile acts on these without a qualifier, so an
  // unknown value would spread beyond the tile. Credit outputs count with
  // their VC bits, which the sender's counters decode beside the valid bit.
  // Flits, the local sideband and data are read only with their valid, and
  // scan_out only in shift.
  function automatic int unknown_controls(bit report);
    int count;
    count = 0;
    count += unknown("lcl_in_ready", lcl_in_ready, 1, report);
    count += unknown("lcl_out_valid", lcl_out_valid, 1, report);
    count += unknown("west_out_valid", west_out_valid, 1, report);
    count += unknown("west_out_credit", west_out_credit, 3, report);
    count += unknown("east_out_valid", east_out_valid, 1, report);
    count += unknown("east_out_credit", east_out_credit, 3, report);
    count += unknown("yp_out_valid", yp_out_valid, 1, report);
    count += unknown("yp_out_credit", yp_out_credit, 3, report);
    count += unknown("ym_out_valid", ym_out_valid, 1, report);
    count += unknown("ym_out_credit", ym_out_credit, 3, report);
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

  // SEQUENCE
  int errors = 0;
  bit watching = 1'b0;

  // The first three failing cycles are listed.
  always @(negedge noc_clk)
    if (watching && unknown_controls(errors < 3) > 0)
      errors++;

  initial begin
    int start_unknown;

    $timeformat(-9, 3, " ns", 10);

    // Every register starts unknown, so the outputs must be too.
    repeat (2) @(negedge noc_clk);
    start_unknown = unknown_controls(0);
    $display("before reset: %0d control outputs unknown", start_unknown);
    if (start_unknown == 0)
      $fatal(1, "no control output is unknown before the reset, so the start state is not unknown");

    noc_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge noc_clk);
    @(negedge noc_clk);
    noc_rst_n = 1'b1;

    // Checked from the cycle after the first edge that sees the reset high
    @(posedge noc_clk);
    watching = 1'b1;
    repeat (CONFIGURE_CYCLES) @(negedge noc_clk);
    cfg_configured = 1'b1;
    cfg_x = 3'd1;
    cfg_y = 3'd2;
    repeat (WATCH_CYCLES) @(negedge noc_clk);

    if (errors > 0 || lcl_in_ready !== 1'b1)
      $fatal(1, "tile reset: unknown control outputs in %0d cycles after noc_rst_n, lcl_in_ready %b at the end",
             errors, lcl_in_ready);
    $display("tile reset: every control output known in the %0d cycles after noc_rst_n",
             CONFIGURE_CYCLES + WATCH_CYCLES);
    $finish;
  end

endmodule
