`timescale 1ns/1ps

module tile_scan_tb;

  localparam int CHAINS = 10;

  // SHIFT MODE
  // The tester clocks noc_clk at 100 MHz with scan_en high. The reset is free
  // in shift and toggles at random, so that no shifted bit can depend on it.
  logic noc_clk = 1'b0;
  logic noc_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  always #5 noc_clk = ~noc_clk;

  always @(negedge noc_clk)
    noc_rst_n <= $urandom_range(1);

  noc_tile u_tile (
    .noc_clk            (noc_clk),
    .noc_rst_n          (noc_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .cfg_configured     (1'b0),
    .cfg_x              (3'd0),
    .cfg_y              (3'd0),
    .cfg_mark_threshold (3'd0),
    .cfg_mark_window    (8'd0),
    .cfg_window_limit   (6'd0),
    .cfg_decrease_shift (2'd0),
    .cfg_increase_step  (3'd0),
    .cfg_timer_period   (16'd0),
    .west_in_flit       (136'd0),
    .west_in_valid      (1'b0),
    .west_out_credit    (),
    .west_out_flit      (),
    .west_out_valid     (),
    .west_in_credit     (3'd0),
    .east_in_flit       (136'd0),
    .east_in_valid      (1'b0),
    .east_out_credit    (),
    .east_out_flit      (),
    .east_out_valid     (),
    .east_in_credit     (3'd0),
    .yp_in_flit         (136'd0),
    .yp_in_valid        (1'b0),
    .yp_out_credit      (),
    .yp_out_flit        (),
    .yp_out_valid       (),
    .yp_in_credit       (3'd0),
    .ym_in_flit         (136'd0),
    .ym_in_valid        (1'b0),
    .ym_out_credit      (),
    .ym_out_flit        (),
    .ym_out_valid       (),
    .ym_in_credit       (3'd0),
    .lcl_in_valid       (1'b0),
    .lcl_in_ready       (),
    .lcl_in_head        (1'b0),
    .lcl_in_tail        (1'b0),
    .lcl_in_user        (3'd0),
    .lcl_in_data        (128'd0),
    .lcl_out_valid      (),
    .lcl_out_ready      (1'b0),
    .lcl_out_head       (),
    .lcl_out_tail       (),
    .lcl_out_mark       (),
    .lcl_out_user       (),
    .lcl_out_data       ()
  );

  // CHAINS
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.CHAIN(chain)) u_check (
      .clock    (noc_clk),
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
      $fatal(1, "tile scan shift: %0d of %0d chains failed", $countones(failed), CHAINS);
    $display("tile scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
