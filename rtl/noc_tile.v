// Router tile: five-port wormhole router with its local port logic.
module noc_tile #(
  parameter DATA_VC_DEPTH = 6
) (
  input  wire         noc_clk,
  input  wire         noc_rst_n,
  input  wire         scan_en,
  input  wire [9:0]   scan_in,
  output wire [9:0]   scan_out,

  // configuration
  input  wire         cfg_configured,
  input  wire [2:0]   cfg_x,
  input  wire [2:0]   cfg_y,
  input  wire [2:0]   cfg_mark_threshold,
  input  wire [7:0]   cfg_mark_window,
  input  wire [5:0]   cfg_window_limit,
  input  wire [1:0]   cfg_decrease_shift,
  input  wire [2:0]   cfg_increase_step,
  input  wire [15:0]  cfg_timer_period,

  // west link
  input  wire [135:0] west_in_flit,
  input  wire         west_in_valid,
  output wire [2:0]   west_out_credit,
  output wire [135:0] west_out_flit,
  output wire         west_out_valid,
  input  wire [2:0]   west_in_credit,

  // east link
  input  wire [135:0] east_in_flit,
  input  wire         east_in_valid,
  output wire [2:0]   east_out_credit,
  output wire [135:0] east_out_flit,
  output wire         east_out_valid,
  input  wire [2:0]   east_in_credit,

  // yp link
  input  wire [135:0] yp_in_flit,
  input  wire         yp_in_valid,
  output wire [2:0]   yp_out_credit,
  output wire [135:0] yp_out_flit,
  output wire         yp_out_valid,
  input  wire [2:0]   yp_in_credit,

  // ym link
  input  wire [135:0] ym_in_flit,
  input  wire         ym_in_valid,
  output wire [2:0]   ym_out_credit,
  output wire [135:0] ym_out_flit,
  output wire         ym_out_valid,
  input  wire [2:0]   ym_in_credit,

  // local port
  input  wire         lcl_in_valid,
  output wire         lcl_in_ready,
  input  wire         lcl_in_head,
  input  wire         lcl_in_tail,
  input  wire [2:0]   lcl_in_user,
  input  wire [127:0] lcl_in_data,
  output wire         lcl_out_valid,
  input  wire         lcl_out_ready,
  output wire         lcl_out_head,
  output wire         lcl_out_tail,
  output wire         lcl_out_mark,
  output wire [2:0]   lcl_out_user,
  output wire [127:0] lcl_out_data
);

  // Flit buffers of the local unit's ejection side, which output unit 4
  // starts its credit counters from. Route compute only ejects on VC 0 and 2.
  localparam EJECT_DATA_DEPTH  = 6;
  localparam EJECT_NOTIF_DEPTH = 2;

  wire [135:0] inj_flit;
  wire         inj_valid;
  wire [2:0]   inj_credit;
  wire [135:0] ej_flit;
  wire         ej_valid;
  wire [2:0]   ej_credit;

  wire [19:0]  route_request;     // input VC p*4+v
  wire [99:0]  vc_port;
  wire [39:0]  vc_mask;
  wire [19:0]  va_grant;
  wire [19:0]  va_second;
  wire [19:0]  vc_active;
  wire [19:0]  vc_nonempty;
  wire [19:0]  vc_head_tail;
  wire [19:0]  vc_second;
  wire [19:0]  sa_grant;
  wire [19:0]  credit_ok;         // output VC o*4+k
  wire [19:0]  credit_dec;
  wire [19:0]  vc_release;
  wire [19:0]  xbar_select;
  wire [669:0] st_flit;
  wire [669:0] xbar_flit;

  // SCAN
  // Chains are stitched after synthesis, so the RTL leaves the inputs open
  // and ties the outputs low.
  assign scan_out = 10'd0;

  // INPUT UNITS
  input_unit #(
    .PORT          (0),
    .DATA_VC_DEPTH (DATA_VC_DEPTH)
  ) u_input_west (
    .clk            (noc_clk),
    .rst_n          (noc_rst_n),
    .test_enable    (scan_en),
    .cfg_configured (cfg_configured),
    .cfg_x          (cfg_x),
    .cfg_y          (cfg_y),
    .in_flit        (west_in_flit),
    .in_valid       (west_in_valid),
    .out_credit     (west_out_credit),
    .route_request  (route_request[3:0]),
    .vc_port        (vc_port[19:0]),
    .vc_mask        (vc_mask[7:0]),
    .va_grant       (va_grant[3:0]),
    .va_second      (va_second[3:0]),
    .vc_active      (vc_active[3:0]),
    .vc_nonempty    (vc_nonempty[3:0]),
    .vc_head_tail   (vc_head_tail[3:0]),
    .vc_second      (vc_second[3:0]),
    .sa_grant       (sa_grant[3:0]),
    .st_flit        (st_flit[133:0])
  );

  input_unit #(
    .PORT          (1),
    .DATA_VC_DEPTH (DATA_VC_DEPTH)
  ) u_input_east (
    .clk            (noc_clk),
    .rst_n          (noc_rst_n),
    .test_enable    (scan_en),
    .cfg_configured (cfg_configured),
    .cfg_x          (cfg_x),
    .cfg_y          (cfg_y),
    .in_flit        (east_in_flit),
    .in_valid       (east_in_valid),
    .out_credit     (east_out_credit),
    .route_request  (route_request[7:4]),
    .vc_port        (vc_port[39:20]),
    .vc_mask        (vc_mask[15:8]),
    .va_grant       (va_grant[7:4]),
    .va_second      (va_second[7:4]),
    .vc_active      (vc_active[7:4]),
    .vc_nonempty    (vc_nonempty[7:4]),
    .vc_head_tail   (vc_head_tail[7:4]),
    .vc_second      (vc_second[7:4]),
    .sa_grant       (sa_grant[7:4]),
    .st_flit        (st_flit[267:134])
  );

  input_unit #(
    .PORT           (2),
    .DATA_VC_DEPTH  (DATA_VC_DEPTH),
    .INPUT_REGISTER (1)
  ) u_input_yp (
    .clk            (noc_clk),
    .rst_n          (noc_rst_n),
    .test_enable    (scan_en),
    .cfg_configured (cfg_configured),
    .cfg_x          (cfg_x),
    .cfg_y          (cfg_y),
    .in_flit        (yp_in_flit),
    .in_valid       (yp_in_valid),
    .out_credit     (yp_out_credit),
    .route_request  (route_request[11:8]),
    .vc_port        (vc_port[59:40]),
    .vc_mask        (vc_mask[23:16]),
    .va_grant       (va_grant[11:8]),
    .va_second      (va_second[11:8]),
    .vc_active      (vc_active[11:8]),
    .vc_nonempty    (vc_nonempty[11:8]),
    .vc_head_tail   (vc_head_tail[11:8]),
    .vc_second      (vc_second[11:8]),
    .sa_grant       (sa_grant[11:8]),
    .st_flit        (st_flit[401:268])
  );

  input_unit #(
    .PORT           (3),
    .DATA_VC_DEPTH  (DATA_VC_DEPTH),
    .INPUT_REGISTER (1)
  ) u_input_ym (
    .clk            (noc_clk),
    .rst_n          (noc_rst_n),
    .test_enable    (scan_en),
    .cfg_configured (cfg_configured),
    .cfg_x          (cfg_x),
    .cfg_y          (cfg_y),
    .in_flit        (ym_in_flit),
    .in_valid       (ym_in_valid),
    .out_credit     (ym_out_credit),
    .route_request  (route_request[15:12]),
    .vc_port        (vc_port[79:60]),
    .vc_mask        (vc_mask[31:24]),
    .va_grant       (va_grant[15:12]),
    .va_second      (va_second[15:12]),
    .vc_active      (vc_active[15:12]),
    .vc_nonempty    (vc_nonempty[15:12]),
    .vc_head_tail   (vc_head_tail[15:12]),
    .vc_second      (vc_second[15:12]),
    .sa_grant       (sa_grant[15:12]),
    .st_flit        (st_flit[535:402])
  );

  input_unit #(
    .PORT          (4),
    .DATA_VC_DEPTH (DATA_VC_DEPTH)
  ) u_input_local (
    .clk            (noc_clk),
    .rst_n          (noc_rst_n),
    .test_enable    (scan_en),
    .cfg_configured (cfg_configured),
    .cfg_x          (cfg_x),
    .cfg_y          (cfg_y),
    .in_flit        (inj_flit),
    .in_valid       (inj_valid),
    .out_credit     (inj_credit),
    .route_request  (route_request[19:16]),
    .vc_port        (vc_port[99:80]),
    .vc_mask        (vc_mask[39:32]),
    .va_grant       (va_grant[19:16]),
    .va_second      (va_second[19:16]),
    .vc_active      (vc_active[19:16]),
    .vc_nonempty    (vc_nonempty[19:16]),
    .vc_head_tail   (vc_head_tail[19:16]),
    .vc_second      (vc_second[19:16]),
    .sa_grant       (sa_grant[19:16]),
    .st_flit        (st_flit[669:536])
  );

  // ALLOCATORS
  vc_allocator u_vc_allocator (
    .clk           (noc_clk),
    .rst_n         (noc_rst_n),
    .route_request (route_request),
    .vc_port       (vc_port),
    .vc_mask       (vc_mask),
    .vc_release    (vc_release),
    .va_grant      (va_grant),
    .va_second     (va_second)
  );

  switch_allocator u_switch_allocator (
    .clk          (noc_clk),
    .rst_n        (noc_rst_n),
    .vc_active    (vc_active),
    .vc_nonempty  (vc_nonempty),
    .vc_port      (vc_port),
    .vc_second    (vc_second),
    .vc_head_tail (vc_head_tail),
    .credit_ok    (credit_ok),
    .sa_grant     (sa_grant),
    .credit_dec   (credit_dec),
    .vc_release   (vc_release),
    .xbar_select  (xbar_select)
  );

  // CROSSBAR
  crossbar u_crossbar (
    .in_flit  (st_flit),
    .select   (xbar_select),
    .out_flit (xbar_flit)
  );

  // OUTPUT UNITS
  // X outputs leave the tile unregistered, because the link register beside
  // the tile captures them.
  output_unit #(
    .OUTPUT_REGISTER (0),
    .CREDITS_VC0     (DATA_VC_DEPTH),
    .CREDITS_VC1     (DATA_VC_DEPTH),
    .CREDITS_VC2     (2),
    .CREDITS_VC3     (2)
  ) u_output_west (
    .clk                (noc_clk),
    .rst_n              (noc_rst_n),
    .test_enable        (scan_en),
    .cfg_mark_threshold (cfg_mark_threshold),
    .cfg_mark_window    (cfg_mark_window),
    .in_credit          (west_in_credit),
    .credit_dec         (credit_dec[3:0]),
    .credit_ok          (credit_ok[3:0]),
    .xbar_flit          (xbar_flit[133:0]),
    .out_flit           (west_out_flit),
    .out_valid          (west_out_valid)
  );

  output_unit #(
    .OUTPUT_REGISTER (0),
    .CREDITS_VC0     (DATA_VC_DEPTH),
    .CREDITS_VC1     (DATA_VC_DEPTH),
    .CREDITS_VC2     (2),
    .CREDITS_VC3     (2)
  ) u_output_east (
    .clk                (noc_clk),
    .rst_n              (noc_rst_n),
    .test_enable        (scan_en),
    .cfg_mark_threshold (cfg_mark_threshold),
    .cfg_mark_window    (cfg_mark_window),
    .in_credit          (east_in_credit),
    .credit_dec         (credit_dec[7:4]),
    .credit_ok          (credit_ok[7:4]),
    .xbar_flit          (xbar_flit[267:134]),
    .out_flit           (east_out_flit),
    .out_valid          (east_out_valid)
  );

  output_unit #(
    .OUTPUT_REGISTER (1),
    .CREDITS_VC0     (DATA_VC_DEPTH),
    .CREDITS_VC1     (DATA_VC_DEPTH),
    .CREDITS_VC2     (2),
    .CREDITS_VC3     (2)
  ) u_output_yp (
    .clk                (noc_clk),
    .rst_n              (noc_rst_n),
    .test_enable        (scan_en),
    .cfg_mark_threshold (cfg_mark_threshold),
    .cfg_mark_window    (cfg_mark_window),
    .in_credit          (yp_in_credit),
    .credit_dec         (credit_dec[11:8]),
    .credit_ok          (credit_ok[11:8]),
    .xbar_flit          (xbar_flit[401:268]),
    .out_flit           (yp_out_flit),
    .out_valid          (yp_out_valid)
  );

  output_unit #(
    .OUTPUT_REGISTER (1),
    .CREDITS_VC0     (DATA_VC_DEPTH),
    .CREDITS_VC1     (DATA_VC_DEPTH),
    .CREDITS_VC2     (2),
    .CREDITS_VC3     (2)
  ) u_output_ym (
    .clk                (noc_clk),
    .rst_n              (noc_rst_n),
    .test_enable        (scan_en),
    .cfg_mark_threshold (cfg_mark_threshold),
    .cfg_mark_window    (cfg_mark_window),
    .in_credit          (ym_in_credit),
    .credit_dec         (credit_dec[15:12]),
    .credit_ok          (credit_ok[15:12]),
    .xbar_flit          (xbar_flit[535:402]),
    .out_flit           (ym_out_flit),
    .out_valid          (ym_out_valid)
  );

  output_unit #(
    .OUTPUT_REGISTER (1),
    .CREDITS_VC0     (EJECT_DATA_DEPTH),
    .CREDITS_VC1     (0),
    .CREDITS_VC2     (EJECT_NOTIF_DEPTH),
    .CREDITS_VC3     (0)
  ) u_output_local (
    .clk                (noc_clk),
    .rst_n              (noc_rst_n),
    .test_enable        (scan_en),
    .cfg_mark_threshold (cfg_mark_threshold),
    .cfg_mark_window    (cfg_mark_window),
    .in_credit          (ej_credit),
    .credit_dec         (credit_dec[19:16]),
    .credit_ok          (credit_ok[19:16]),
    .xbar_flit          (xbar_flit[669:536]),
    .out_flit           (ej_flit),
    .out_valid          (ej_valid)
  );

  // LOCAL UNIT
  local_unit #(
    .DATA_VC_DEPTH (DATA_VC_DEPTH)
  ) u_local_unit (
    .clk                (noc_clk),
    .rst_n              (noc_rst_n),
    .test_enable        (scan_en),
    .cfg_configured     (cfg_configured),
    .cfg_x              (cfg_x),
    .cfg_y              (cfg_y),
    .cfg_window_limit   (cfg_window_limit),
    .cfg_decrease_shift (cfg_decrease_shift),
    .cfg_increase_step  (cfg_increase_step),
    .cfg_timer_period   (cfg_timer_period),
    .lcl_in_valid       (lcl_in_valid),
    .lcl_in_ready       (lcl_in_ready),
    .lcl_in_head        (lcl_in_head),
    .lcl_in_tail        (lcl_in_tail),
    .lcl_in_user        (lcl_in_user),
    .lcl_in_data        (lcl_in_data),
    .lcl_out_valid      (lcl_out_valid),
    .lcl_out_ready      (lcl_out_ready),
    .lcl_out_head       (lcl_out_head),
    .lcl_out_tail       (lcl_out_tail),
    .lcl_out_mark       (lcl_out_mark),
    .lcl_out_user       (lcl_out_user),
    .lcl_out_data       (lcl_out_data),
    .inj_flit           (inj_flit),
    .inj_valid          (inj_valid),
    .inj_credit         (inj_credit),
    .ej_flit            (ej_flit),
    .ej_valid           (ej_valid),
    .ej_credit          (ej_credit)
  );

endmodule
