// One row of the folded torus with its X links, register slave and configuration crossing.
module noc_row (
  input  wire           noc_clk,
  input  wire           noc_rst_n,
  input  wire           hclk,
  input  wire           hresetn,
  input  wire           ahb_hsel,
  input  wire [11:0]    ahb_haddr,
  input  wire [1:0]     ahb_htrans,
  input  wire           ahb_hwrite,
  input  wire [2:0]     ahb_hsize,
  input  wire [31:0]    ahb_hwdata,
  input  wire           ahb_hready,
  output wire           ahb_hreadyout,
  output wire           ahb_hresp,
  output wire [31:0]    ahb_hrdata,
  input  wire           scan_en,
  input  wire [15:0]    scan_in,
  output wire [15:0]    scan_out,

  // slot 0
  input  wire [135:0]   yp_in_flit_0,
  input  wire           yp_in_valid_0,
  output wire [2:0]     yp_out_credit_0,
  output wire [135:0]   yp_out_flit_0,
  output wire           yp_out_valid_0,
  input  wire [2:0]     yp_in_credit_0,
  input  wire [135:0]   ym_in_flit_0,
  input  wire           ym_in_valid_0,
  output wire [2:0]     ym_out_credit_0,
  output wire [135:0]   ym_out_flit_0,
  output wire           ym_out_valid_0,
  input  wire [2:0]     ym_in_credit_0,
  input  wire           lcl_in_valid_0,
  output wire           lcl_in_ready_0,
  input  wire           lcl_in_head_0,
  input  wire           lcl_in_tail_0,
  input  wire [2:0]     lcl_in_user_0,
  input  wire [127:0]   lcl_in_data_0,
  output wire           lcl_out_valid_0,
  input  wire           lcl_out_ready_0,
  output wire           lcl_out_head_0,
  output wire           lcl_out_tail_0,
  output wire           lcl_out_mark_0,
  output wire [2:0]     lcl_out_user_0,
  output wire [127:0]   lcl_out_data_0,

  // slot 1
  input  wire [135:0]   yp_in_flit_1,
  input  wire           yp_in_valid_1,
  output wire [2:0]     yp_out_credit_1,
  output wire [135:0]   yp_out_flit_1,
  output wire           yp_out_valid_1,
  input  wire [2:0]     yp_in_credit_1,
  input  wire [135:0]   ym_in_flit_1,
  input  wire           ym_in_valid_1,
  output wire [2:0]     ym_out_credit_1,
  output wire [135:0]   ym_out_flit_1,
  output wire           ym_out_valid_1,
  input  wire [2:0]     ym_in_credit_1,
  input  wire           lcl_in_valid_1,
  output wire           lcl_in_ready_1,
  input  wire           lcl_in_head_1,
  input  wire           lcl_in_tail_1,
  input  wire [2:0]     lcl_in_user_1,
  input  wire [127:0]   lcl_in_data_1,
  output wire           lcl_out_valid_1,
  input  wire           lcl_out_ready_1,
  output wire           lcl_out_head_1,
  output wire           lcl_out_tail_1,
  output wire           lcl_out_mark_1,
  output wire [2:0]     lcl_out_user_1,
  output wire [127:0]   lcl_out_data_1,

  // slot 2
  input  wire [135:0]   yp_in_flit_2,
  input  wire           yp_in_valid_2,
  output wire [2:0]     yp_out_credit_2,
  output wire [135:0]   yp_out_flit_2,
  output wire           yp_out_valid_2,
  input  wire [2:0]     yp_in_credit_2,
  input  wire [135:0]   ym_in_flit_2,
  input  wire           ym_in_valid_2,
  output wire [2:0]     ym_out_credit_2,
  output wire [135:0]   ym_out_flit_2,
  output wire           ym_out_valid_2,
  input  wire [2:0]     ym_in_credit_2,
  input  wire           lcl_in_valid_2,
  output wire           lcl_in_ready_2,
  input  wire           lcl_in_head_2,
  input  wire           lcl_in_tail_2,
  input  wire [2:0]     lcl_in_user_2,
  input  wire [127:0]   lcl_in_data_2,
  output wire           lcl_out_valid_2,
  input  wire           lcl_out_ready_2,
  output wire           lcl_out_head_2,
  output wire           lcl_out_tail_2,
  output wire           lcl_out_mark_2,
  output wire [2:0]     lcl_out_user_2,
  output wire [127:0]   lcl_out_data_2,

  // slot 3
  input  wire [135:0]   yp_in_flit_3,
  input  wire           yp_in_valid_3,
  output wire [2:0]     yp_out_credit_3,
  output wire [135:0]   yp_out_flit_3,
  output wire           yp_out_valid_3,
  input  wire [2:0]     yp_in_credit_3,
  input  wire [135:0]   ym_in_flit_3,
  input  wire           ym_in_valid_3,
  output wire [2:0]     ym_out_credit_3,
  output wire [135:0]   ym_out_flit_3,
  output wire           ym_out_valid_3,
  input  wire [2:0]     ym_in_credit_3,
  input  wire           lcl_in_valid_3,
  output wire           lcl_in_ready_3,
  input  wire           lcl_in_head_3,
  input  wire           lcl_in_tail_3,
  input  wire [2:0]     lcl_in_user_3,
  input  wire [127:0]   lcl_in_data_3,
  output wire           lcl_out_valid_3,
  input  wire           lcl_out_ready_3,
  output wire           lcl_out_head_3,
  output wire           lcl_out_tail_3,
  output wire           lcl_out_mark_3,
  output wire [2:0]     lcl_out_user_3,
  output wire [127:0]   lcl_out_data_3,

  // slot 4
  input  wire [135:0]   yp_in_flit_4,
  input  wire           yp_in_valid_4,
  output wire [2:0]     yp_out_credit_4,
  output wire [135:0]   yp_out_flit_4,
  output wire           yp_out_valid_4,
  input  wire [2:0]     yp_in_credit_4,
  input  wire [135:0]   ym_in_flit_4,
  input  wire           ym_in_valid_4,
  output wire [2:0]     ym_out_credit_4,
  output wire [135:0]   ym_out_flit_4,
  output wire           ym_out_valid_4,
  input  wire [2:0]     ym_in_credit_4,
  input  wire           lcl_in_valid_4,
  output wire           lcl_in_ready_4,
  input  wire           lcl_in_head_4,
  input  wire           lcl_in_tail_4,
  input  wire [2:0]     lcl_in_user_4,
  input  wire [127:0]   lcl_in_data_4,
  output wire           lcl_out_valid_4,
  input  wire           lcl_out_ready_4,
  output wire           lcl_out_head_4,
  output wire           lcl_out_tail_4,
  output wire           lcl_out_mark_4,
  output wire [2:0]     lcl_out_user_4,
  output wire [127:0]   lcl_out_data_4,

  // slot 5
  input  wire [135:0]   yp_in_flit_5,
  input  wire           yp_in_valid_5,
  output wire [2:0]     yp_out_credit_5,
  output wire [135:0]   yp_out_flit_5,
  output wire           yp_out_valid_5,
  input  wire [2:0]     yp_in_credit_5,
  input  wire [135:0]   ym_in_flit_5,
  input  wire           ym_in_valid_5,
  output wire [2:0]     ym_out_credit_5,
  output wire [135:0]   ym_out_flit_5,
  output wire           ym_out_valid_5,
  input  wire [2:0]     ym_in_credit_5,
  input  wire           lcl_in_valid_5,
  output wire           lcl_in_ready_5,
  input  wire           lcl_in_head_5,
  input  wire           lcl_in_tail_5,
  input  wire [2:0]     lcl_in_user_5,
  input  wire [127:0]   lcl_in_data_5,
  output wire           lcl_out_valid_5,
  input  wire           lcl_out_ready_5,
  output wire           lcl_out_head_5,
  output wire           lcl_out_tail_5,
  output wire           lcl_out_mark_5,
  output wire [2:0]     lcl_out_user_5,
  output wire [127:0]   lcl_out_data_5,

  // slot 6
  input  wire [135:0]   yp_in_flit_6,
  input  wire           yp_in_valid_6,
  output wire [2:0]     yp_out_credit_6,
  output wire [135:0]   yp_out_flit_6,
  output wire           yp_out_valid_6,
  input  wire [2:0]     yp_in_credit_6,
  input  wire [135:0]   ym_in_flit_6,
  input  wire           ym_in_valid_6,
  output wire [2:0]     ym_out_credit_6,
  output wire [135:0]   ym_out_flit_6,
  output wire           ym_out_valid_6,
  input  wire [2:0]     ym_in_credit_6,
  input  wire           lcl_in_valid_6,
  output wire           lcl_in_ready_6,
  input  wire           lcl_in_head_6,
  input  wire           lcl_in_tail_6,
  input  wire [2:0]     lcl_in_user_6,
  input  wire [127:0]   lcl_in_data_6,
  output wire           lcl_out_valid_6,
  input  wire           lcl_out_ready_6,
  output wire           lcl_out_head_6,
  output wire           lcl_out_tail_6,
  output wire           lcl_out_mark_6,
  output wire [2:0]     lcl_out_user_6,
  output wire [127:0]   lcl_out_data_6,

  // slot 7
  input  wire [135:0]   yp_in_flit_7,
  input  wire           yp_in_valid_7,
  output wire [2:0]     yp_out_credit_7,
  output wire [135:0]   yp_out_flit_7,
  output wire           yp_out_valid_7,
  input  wire [2:0]     yp_in_credit_7,
  input  wire [135:0]   ym_in_flit_7,
  input  wire           ym_in_valid_7,
  output wire [2:0]     ym_out_credit_7,
  output wire [135:0]   ym_out_flit_7,
  output wire           ym_out_valid_7,
  input  wire [2:0]     ym_in_credit_7,
  input  wire           lcl_in_valid_7,
  output wire           lcl_in_ready_7,
  input  wire           lcl_in_head_7,
  input  wire           lcl_in_tail_7,
  input  wire [2:0]     lcl_in_user_7,
  input  wire [127:0]   lcl_in_data_7,
  output wire           lcl_out_valid_7,
  input  wire           lcl_out_ready_7,
  output wire           lcl_out_head_7,
  output wire           lcl_out_tail_7,
  output wire           lcl_out_mark_7,
  output wire [2:0]     lcl_out_user_7,
  output wire [127:0]   lcl_out_data_7
);

  wire         noc_rst_sync_n;
  wire         hclk_rst_sync_n;
  wire [64:0]  register_image;
  wire         commit;
  wire         status_busy;
  wire         status_configured;
  wire [65:0]  shadow;
  wire         shadow_configured;
  wire [2:0]   shadow_row_y;
  wire [23:0]  shadow_slot_x;
  wire [37:0]  shadow_constants;       // MARK, THROTTLE and TIMER fields

  wire         slot_rst_n_0;
  wire [44:0]  slot_cfg_0;
  wire         slot_rst_n_1;
  wire [44:0]  slot_cfg_1;
  wire         slot_rst_n_2;
  wire [44:0]  slot_cfg_2;
  wire         slot_rst_n_3;
  wire [44:0]  slot_cfg_3;
  wire         slot_rst_n_4;
  wire [44:0]  slot_cfg_4;
  wire         slot_rst_n_5;
  wire [44:0]  slot_cfg_5;
  wire         slot_rst_n_6;
  wire [44:0]  slot_cfg_6;
  wire         slot_rst_n_7;
  wire [44:0]  slot_cfg_7;

  wire [135:0] west_in_flit_0;
  wire         west_in_valid_0;
  wire [2:0]   west_out_credit_0;
  wire [135:0] west_out_flit_0;
  wire         west_out_valid_0;
  wire [2:0]   west_in_credit_0;
  wire [135:0] east_in_flit_0;
  wire         east_in_valid_0;
  wire [2:0]   east_out_credit_0;
  wire [135:0] east_out_flit_0;
  wire         east_out_valid_0;
  wire [2:0]   east_in_credit_0;

  wire [135:0] west_in_flit_1;
  wire         west_in_valid_1;
  wire [2:0]   west_out_credit_1;
  wire [135:0] west_out_flit_1;
  wire         west_out_valid_1;
  wire [2:0]   west_in_credit_1;
  wire [135:0] east_in_flit_1;
  wire         east_in_valid_1;
  wire [2:0]   east_out_credit_1;
  wire [135:0] east_out_flit_1;
  wire         east_out_valid_1;
  wire [2:0]   east_in_credit_1;

  wire [135:0] west_in_flit_2;
  wire         west_in_valid_2;
  wire [2:0]   west_out_credit_2;
  wire [135:0] west_out_flit_2;
  wire         west_out_valid_2;
  wire [2:0]   west_in_credit_2;
  wire [135:0] east_in_flit_2;
  wire         east_in_valid_2;
  wire [2:0]   east_out_credit_2;
  wire [135:0] east_out_flit_2;
  wire         east_out_valid_2;
  wire [2:0]   east_in_credit_2;

  wire [135:0] west_in_flit_3;
  wire         west_in_valid_3;
  wire [2:0]   west_out_credit_3;
  wire [135:0] west_out_flit_3;
  wire         west_out_valid_3;
  wire [2:0]   west_in_credit_3;
  wire [135:0] east_in_flit_3;
  wire         east_in_valid_3;
  wire [2:0]   east_out_credit_3;
  wire [135:0] east_out_flit_3;
  wire         east_out_valid_3;
  wire [2:0]   east_in_credit_3;

  wire [135:0] west_in_flit_4;
  wire         west_in_valid_4;
  wire [2:0]   west_out_credit_4;
  wire [135:0] west_out_flit_4;
  wire         west_out_valid_4;
  wire [2:0]   west_in_credit_4;
  wire [135:0] east_in_flit_4;
  wire         east_in_valid_4;
  wire [2:0]   east_out_credit_4;
  wire [135:0] east_out_flit_4;
  wire         east_out_valid_4;
  wire [2:0]   east_in_credit_4;

  wire [135:0] west_in_flit_5;
  wire         west_in_valid_5;
  wire [2:0]   west_out_credit_5;
  wire [135:0] west_out_flit_5;
  wire         west_out_valid_5;
  wire [2:0]   west_in_credit_5;
  wire [135:0] east_in_flit_5;
  wire         east_in_valid_5;
  wire [2:0]   east_out_credit_5;
  wire [135:0] east_out_flit_5;
  wire         east_out_valid_5;
  wire [2:0]   east_in_credit_5;

  wire [135:0] west_in_flit_6;
  wire         west_in_valid_6;
  wire [2:0]   west_out_credit_6;
  wire [135:0] west_out_flit_6;
  wire         west_out_valid_6;
  wire [2:0]   west_in_credit_6;
  wire [135:0] east_in_flit_6;
  wire         east_in_valid_6;
  wire [2:0]   east_out_credit_6;
  wire [135:0] east_out_flit_6;
  wire         east_out_valid_6;
  wire [2:0]   east_in_credit_6;

  wire [135:0] west_in_flit_7;
  wire         west_in_valid_7;
  wire [2:0]   west_out_credit_7;
  wire [135:0] west_out_flit_7;
  wire         west_out_valid_7;
  wire [2:0]   west_in_credit_7;
  wire [135:0] east_in_flit_7;
  wire         east_in_valid_7;
  wire [2:0]   east_out_credit_7;
  wire [135:0] east_out_flit_7;
  wire         east_out_valid_7;
  wire [2:0]   east_in_credit_7;

  wire [9:0]   scan_chain_0;
  wire [9:0]   scan_chain_1;
  wire [9:0]   scan_chain_2;
  wire [9:0]   scan_chain_3;
  wire [9:0]   scan_chain_4;
  wire [9:0]   scan_chain_5;
  wire [9:0]   scan_chain_6;
  wire [9:0]   scan_chain_7;

  // RESETS
  reset_sync u_reset_sync_noc (
    .clk       (noc_clk),
    .rst_n_in  (noc_rst_n),
    .rst_n_out (noc_rst_sync_n)
  );

  reset_sync u_reset_sync_hclk (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (hclk_rst_sync_n)
  );

  // REGISTER SLAVE
  ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .rst_n             (hclk_rst_sync_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .register_image    (register_image),
    .commit            (commit),
    .status_busy       (status_busy),
    .status_configured (status_configured)
  );

  // CONFIGURATION CROSSING
  cfg_cdc u_cfg_cdc (
    .hclk              (hclk),
    .hclk_rst_n        (hclk_rst_sync_n),
    .commit            (commit),
    .register_image    (register_image),
    .status_busy       (status_busy),
    .status_configured (status_configured),
    .noc_clk           (noc_clk),
    .noc_rst_n         (noc_rst_sync_n),
    .shadow            (shadow)
  );

  assign shadow_configured = shadow[65];
  assign shadow_row_y = shadow[64:62];
  assign shadow_slot_x = shadow[61:38];
  assign shadow_constants = shadow[37:0];

  // CONFIGURATION PIPES
  cfg_pipe u_cfg_pipe_0 (
    .clk       (noc_clk),
    .rst_n_in  (noc_rst_sync_n),
    .cfg_in    ({shadow_configured, shadow_slot_x[2:0], shadow_row_y, shadow_constants}),
    .rst_n_out (slot_rst_n_0),
    .cfg_out   (slot_cfg_0)
  );

  cfg_pipe u_cfg_pipe_1 (
    .clk       (noc_clk),
    .rst_n_in  (noc_rst_sync_n),
    .cfg_in    ({shadow_configured, shadow_slot_x[5:3], shadow_row_y, shadow_constants}),
    .rst_n_out (slot_rst_n_1),
    .cfg_out   (slot_cfg_1)
  );

  cfg_pipe u_cfg_pipe_2 (
    .clk       (noc_clk),
    .rst_n_in  (noc_rst_sync_n),
    .cfg_in    ({shadow_configured, shadow_slot_x[8:6], shadow_row_y, shadow_constants}),
    .rst_n_out (slot_rst_n_2),
    .cfg_out   (slot_cfg_2)
  );

  cfg_pipe u_cfg_pipe_3 (
    .clk       (noc_clk),
    .rst_n_in  (noc_rst_sync_n),
    .cfg_in    ({shadow_configured, shadow_slot_x[11:9], shadow_row_y, shadow_constants}),
    .rst_n_out (slot_rst_n_3),
    .cfg_out   (slot_cfg_3)
  );

  cfg_pipe u_cfg_pipe_4 (
    .clk       (noc_clk),
    .rst_n_in  (noc_rst_sync_n),
    .cfg_in    ({shadow_configured, shadow_slot_x[14:12], shadow_row_y, shadow_constants}),
    .rst_n_out (slot_rst_n_4),
    .cfg_out   (slot_cfg_4)
  );

  cfg_pipe u_cfg_pipe_5 (
    .clk       (noc_clk),
    .rst_n_in  (noc_rst_sync_n),
    .cfg_in    ({shadow_configured, shadow_slot_x[17:15], shadow_row_y, shadow_constants}),
    .rst_n_out (slot_rst_n_5),
    .cfg_out   (slot_cfg_5)
  );

  cfg_pipe u_cfg_pipe_6 (
    .clk       (noc_clk),
    .rst_n_in  (noc_rst_sync_n),
    .cfg_in    ({shadow_configured, shadow_slot_x[20:18], shadow_row_y, shadow_constants}),
    .rst_n_out (slot_rst_n_6),
    .cfg_out   (slot_cfg_6)
  );

  cfg_pipe u_cfg_pipe_7 (
    .clk       (noc_clk),
    .rst_n_in  (noc_rst_sync_n),
    .cfg_in    ({shadow_configured, shadow_slot_x[23:21], shadow_row_y, shadow_constants}),
    .rst_n_out (slot_rst_n_7),
    .cfg_out   (slot_cfg_7)
  );

  // TILES
  noc_tile u_tile_0 (
    .noc_clk            (noc_clk),
    .noc_rst_n          (slot_rst_n_0),
    .west_in_flit       (west_in_flit_0),
    .west_in_valid      (west_in_valid_0),
    .west_out_credit    (west_out_credit_0),
    .west_out_flit      (west_out_flit_0),
    .west_out_valid     (west_out_valid_0),
    .west_in_credit     (west_in_credit_0),
    .east_in_flit       (east_in_flit_0),
    .east_in_valid      (east_in_valid_0),
    .east_out_credit    (east_out_credit_0),
    .east_out_flit      (east_out_flit_0),
    .east_out_valid     (east_out_valid_0),
    .east_in_credit     (east_in_credit_0),
    .yp_in_flit         (yp_in_flit_0),
    .yp_in_valid        (yp_in_valid_0),
    .yp_out_credit      (yp_out_credit_0),
    .yp_out_flit        (yp_out_flit_0),
    .yp_out_valid       (yp_out_valid_0),
    .yp_in_credit       (yp_in_credit_0),
    .ym_in_flit         (ym_in_flit_0),
    .ym_in_valid        (ym_in_valid_0),
    .ym_out_credit      (ym_out_credit_0),
    .ym_out_flit        (ym_out_flit_0),
    .ym_out_valid       (ym_out_valid_0),
    .ym_in_credit       (ym_in_credit_0),
    .lcl_in_valid       (lcl_in_valid_0),
    .lcl_in_ready       (lcl_in_ready_0),
    .lcl_in_head        (lcl_in_head_0),
    .lcl_in_tail        (lcl_in_tail_0),
    .lcl_in_user        (lcl_in_user_0),
    .lcl_in_data        (lcl_in_data_0),
    .lcl_out_valid      (lcl_out_valid_0),
    .lcl_out_ready      (lcl_out_ready_0),
    .lcl_out_head       (lcl_out_head_0),
    .lcl_out_tail       (lcl_out_tail_0),
    .lcl_out_mark       (lcl_out_mark_0),
    .lcl_out_user       (lcl_out_user_0),
    .lcl_out_data       (lcl_out_data_0),
    .cfg_configured     (slot_cfg_0[44]),
    .cfg_x              (slot_cfg_0[43:41]),
    .cfg_y              (slot_cfg_0[40:38]),
    .cfg_mark_threshold (slot_cfg_0[37:35]),
    .cfg_mark_window    (slot_cfg_0[34:27]),
    .cfg_window_limit   (slot_cfg_0[26:21]),
    .cfg_decrease_shift (slot_cfg_0[20:19]),
    .cfg_increase_step  (slot_cfg_0[18:16]),
    .cfg_timer_period   (slot_cfg_0[15:0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:0]),
    .scan_out           (scan_chain_0)
  );

  noc_tile u_tile_1 (
    .noc_clk            (noc_clk),
    .noc_rst_n          (slot_rst_n_1),
    .west_in_flit       (west_in_flit_1),
    .west_in_valid      (west_in_valid_1),
    .west_out_credit    (west_out_credit_1),
    .west_out_flit      (west_out_flit_1),
    .west_out_valid     (west_out_valid_1),
    .west_in_credit     (west_in_credit_1),
    .east_in_flit       (east_in_flit_1),
    .east_in_valid      (east_in_valid_1),
    .east_out_credit    (east_out_credit_1),
    .east_out_flit      (east_out_flit_1),
    .east_out_valid     (east_out_valid_1),
    .east_in_credit     (east_in_credit_1),
    .yp_in_flit         (yp_in_flit_1),
    .yp_in_valid        (yp_in_valid_1),
    .yp_out_credit      (yp_out_credit_1),
    .yp_out_flit        (yp_out_flit_1),
    .yp_out_valid       (yp_out_valid_1),
    .yp_in_credit       (yp_in_credit_1),
    .ym_in_flit         (ym_in_flit_1),
    .ym_in_valid        (ym_in_valid_1),
    .ym_out_credit      (ym_out_credit_1),
    .ym_out_flit        (ym_out_flit_1),
    .ym_out_valid       (ym_out_valid_1),
    .ym_in_credit       (ym_in_credit_1),
    .lcl_in_valid       (lcl_in_valid_1),
    .lcl_in_ready       (lcl_in_ready_1),
    .lcl_in_head        (lcl_in_head_1),
    .lcl_in_tail        (lcl_in_tail_1),
    .lcl_in_user        (lcl_in_user_1),
    .lcl_in_data        (lcl_in_data_1),
    .lcl_out_valid      (lcl_out_valid_1),
    .lcl_out_ready      (lcl_out_ready_1),
    .lcl_out_head       (lcl_out_head_1),
    .lcl_out_tail       (lcl_out_tail_1),
    .lcl_out_mark       (lcl_out_mark_1),
    .lcl_out_user       (lcl_out_user_1),
    .lcl_out_data       (lcl_out_data_1),
    .cfg_configured     (slot_cfg_1[44]),
    .cfg_x              (slot_cfg_1[43:41]),
    .cfg_y              (slot_cfg_1[40:38]),
    .cfg_mark_threshold (slot_cfg_1[37:35]),
    .cfg_mark_window    (slot_cfg_1[34:27]),
    .cfg_window_limit   (slot_cfg_1[26:21]),
    .cfg_decrease_shift (slot_cfg_1[20:19]),
    .cfg_increase_step  (slot_cfg_1[18:16]),
    .cfg_timer_period   (slot_cfg_1[15:0]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain_3),
    .scan_out           (scan_chain_1)
  );

  noc_tile u_tile_2 (
    .noc_clk            (noc_clk),
    .noc_rst_n          (slot_rst_n_2),
    .west_in_flit       (west_in_flit_2),
    .west_in_valid      (west_in_valid_2),
    .west_out_credit    (west_out_credit_2),
    .west_out_flit      (west_out_flit_2),
    .west_out_valid     (west_out_valid_2),
    .west_in_credit     (west_in_credit_2),
    .east_in_flit       (east_in_flit_2),
    .east_in_valid      (east_in_valid_2),
    .east_out_credit    (east_out_credit_2),
    .east_out_flit      (east_out_flit_2),
    .east_out_valid     (east_out_valid_2),
    .east_in_credit     (east_in_credit_2),
    .yp_in_flit         (yp_in_flit_2),
    .yp_in_valid        (yp_in_valid_2),
    .yp_out_credit      (yp_out_credit_2),
    .yp_out_flit        (yp_out_flit_2),
    .yp_out_valid       (yp_out_valid_2),
    .yp_in_credit       (yp_in_credit_2),
    .ym_in_flit         (ym_in_flit_2),
    .ym_in_valid        (ym_in_valid_2),
    .ym_out_credit      (ym_out_credit_2),
    .ym_out_flit        (ym_out_flit_2),
    .ym_out_valid       (ym_out_valid_2),
    .ym_in_credit       (ym_in_credit_2),
    .lcl_in_valid       (lcl_in_valid_2),
    .lcl_in_ready       (lcl_in_ready_2),
    .lcl_in_head        (lcl_in_head_2),
    .lcl_in_tail        (lcl_in_tail_2),
    .lcl_in_user        (lcl_in_user_2),
    .lcl_in_data        (lcl_in_data_2),
    .lcl_out_valid      (lcl_out_valid_2),
    .lcl_out_ready      (lcl_out_ready_2),
    .lcl_out_head       (lcl_out_head_2),
    .lcl_out_tail       (lcl_out_tail_2),
    .lcl_out_mark       (lcl_out_mark_2),
    .lcl_out_user       (lcl_out_user_2),
    .lcl_out_data       (lcl_out_data_2),
    .cfg_configured     (slot_cfg_2[44]),
    .cfg_x              (slot_cfg_2[43:41]),
    .cfg_y              (slot_cfg_2[40:38]),
    .cfg_mark_threshold (slot_cfg_2[37:35]),
    .cfg_mark_window    (slot_cfg_2[34:27]),
    .cfg_window_limit   (slot_cfg_2[26:21]),
    .cfg_decrease_shift (slot_cfg_2[20:19]),
    .cfg_increase_step  (slot_cfg_2[18:16]),
    .cfg_timer_period   (slot_cfg_2[15:0]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain_0),
    .scan_out           (scan_chain_2)
  );

  noc_tile u_tile_3 (
    .noc_clk            (noc_clk),
    .noc_rst_n          (slot_rst_n_3),
    .west_in_flit       (west_in_flit_3),
    .west_in_valid      (west_in_valid_3),
    .west_out_credit    (west_out_credit_3),
    .west_out_flit      (west_out_flit_3),
    .west_out_valid     (west_out_valid_3),
    .west_in_credit     (west_in_credit_3),
    .east_in_flit       (east_in_flit_3),
    .east_in_valid      (east_in_valid_3),
    .east_out_credit    (east_out_credit_3),
    .east_out_flit      (east_out_flit_3),
    .east_out_valid     (east_out_valid_3),
    .east_in_credit     (east_in_credit_3),
    .yp_in_flit         (yp_in_flit_3),
    .yp_in_valid        (yp_in_valid_3),
    .yp_out_credit      (yp_out_credit_3),
    .yp_out_flit        (yp_out_flit_3),
    .yp_out_valid       (yp_out_valid_3),
    .yp_in_credit       (yp_in_credit_3),
    .ym_in_flit         (ym_in_flit_3),
    .ym_in_valid        (ym_in_valid_3),
    .ym_out_credit      (ym_out_credit_3),
    .ym_out_flit        (ym_out_flit_3),
    .ym_out_valid       (ym_out_valid_3),
    .ym_in_credit       (ym_in_credit_3),
    .lcl_in_valid       (lcl_in_valid_3),
    .lcl_in_ready       (lcl_in_ready_3),
    .lcl_in_head        (lcl_in_head_3),
    .lcl_in_tail        (lcl_in_tail_3),
    .lcl_in_user        (lcl_in_user_3),
    .lcl_in_data        (lcl_in_data_3),
    .lcl_out_valid      (lcl_out_valid_3),
    .lcl_out_ready      (lcl_out_ready_3),
    .lcl_out_head       (lcl_out_head_3),
    .lcl_out_tail       (lcl_out_tail_3),
    .lcl_out_mark       (lcl_out_mark_3),
    .lcl_out_user       (lcl_out_user_3),
    .lcl_out_data       (lcl_out_data_3),
    .cfg_configured     (slot_cfg_3[44]),
    .cfg_x              (slot_cfg_3[43:41]),
    .cfg_y              (slot_cfg_3[40:38]),
    .cfg_mark_threshold (slot_cfg_3[37:35]),
    .cfg_mark_window    (slot_cfg_3[34:27]),
    .cfg_window_limit   (slot_cfg_3[26:21]),
    .cfg_decrease_shift (slot_cfg_3[20:19]),
    .cfg_increase_step  (slot_cfg_3[18:16]),
    .cfg_timer_period   (slot_cfg_3[15:0]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain_5),
    .scan_out           (scan_chain_3)
  );

  noc_tile u_tile_4 (
    .noc_clk            (noc_clk),
    .noc_rst_n          (slot_rst_n_4),
    .west_in_flit       (west_in_flit_4),
    .west_in_valid      (west_in_valid_4),
    .west_out_credit    (west_out_credit_4),
    .west_out_flit      (west_out_flit_4),
    .west_out_valid     (west_out_valid_4),
    .west_in_credit     (west_in_credit_4),
    .east_in_flit       (east_in_flit_4),
    .east_in_valid      (east_in_valid_4),
    .east_out_credit    (east_out_credit_4),
    .east_out_flit      (east_out_flit_4),
    .east_out_valid     (east_out_valid_4),
    .east_in_credit     (east_in_credit_4),
    .yp_in_flit         (yp_in_flit_4),
    .yp_in_valid        (yp_in_valid_4),
    .yp_out_credit      (yp_out_credit_4),
    .yp_out_flit        (yp_out_flit_4),
    .yp_out_valid       (yp_out_valid_4),
    .yp_in_credit       (yp_in_credit_4),
    .ym_in_flit         (ym_in_flit_4),
    .ym_in_valid        (ym_in_valid_4),
    .ym_out_credit      (ym_out_credit_4),
    .ym_out_flit        (ym_out_flit_4),
    .ym_out_valid       (ym_out_valid_4),
    .ym_in_credit       (ym_in_credit_4),
    .lcl_in_valid       (lcl_in_valid_4),
    .lcl_in_ready       (lcl_in_ready_4),
    .lcl_in_head        (lcl_in_head_4),
    .lcl_in_tail        (lcl_in_tail_4),
    .lcl_in_user        (lcl_in_user_4),
    .lcl_in_data        (lcl_in_data_4),
    .lcl_out_valid      (lcl_out_valid_4),
    .lcl_out_ready      (lcl_out_ready_4),
    .lcl_out_head       (lcl_out_head_4),
    .lcl_out_tail       (lcl_out_tail_4),
    .lcl_out_mark       (lcl_out_mark_4),
    .lcl_out_user       (lcl_out_user_4),
    .lcl_out_data       (lcl_out_data_4),
    .cfg_configured     (slot_cfg_4[44]),
    .cfg_x              (slot_cfg_4[43:41]),
    .cfg_y              (slot_cfg_4[40:38]),
    .cfg_mark_threshold (slot_cfg_4[37:35]),
    .cfg_mark_window    (slot_cfg_4[34:27]),
    .cfg_window_limit   (slot_cfg_4[26:21]),
    .cfg_decrease_shift (slot_cfg_4[20:19]),
    .cfg_increase_step  (slot_cfg_4[18:16]),
    .cfg_timer_period   (slot_cfg_4[15:0]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain_2),
    .scan_out           (scan_chain_4)
  );

  noc_tile u_tile_5 (
    .noc_clk            (noc_clk),
    .noc_rst_n          (slot_rst_n_5),
    .west_in_flit       (west_in_flit_5),
    .west_in_valid      (west_in_valid_5),
    .west_out_credit    (west_out_credit_5),
    .west_out_flit      (west_out_flit_5),
    .west_out_valid     (west_out_valid_5),
    .west_in_credit     (west_in_credit_5),
    .east_in_flit       (east_in_flit_5),
    .east_in_valid      (east_in_valid_5),
    .east_out_credit    (east_out_credit_5),
    .east_out_flit      (east_out_flit_5),
    .east_out_valid     (east_out_valid_5),
    .east_in_credit     (east_in_credit_5),
    .yp_in_flit         (yp_in_flit_5),
    .yp_in_valid        (yp_in_valid_5),
    .yp_out_credit      (yp_out_credit_5),
    .yp_out_flit        (yp_out_flit_5),
    .yp_out_valid       (yp_out_valid_5),
    .yp_in_credit       (yp_in_credit_5),
    .ym_in_flit         (ym_in_flit_5),
    .ym_in_valid        (ym_in_valid_5),
    .ym_out_credit      (ym_out_credit_5),
    .ym_out_flit        (ym_out_flit_5),
    .ym_out_valid       (ym_out_valid_5),
    .ym_in_credit       (ym_in_credit_5),
    .lcl_in_valid       (lcl_in_valid_5),
    .lcl_in_ready       (lcl_in_ready_5),
    .lcl_in_head        (lcl_in_head_5),
    .lcl_in_tail        (lcl_in_tail_5),
    .lcl_in_user        (lcl_in_user_5),
    .lcl_in_data        (lcl_in_data_5),
    .lcl_out_valid      (lcl_out_valid_5),
    .lcl_out_ready      (lcl_out_ready_5),
    .lcl_out_head       (lcl_out_head_5),
    .lcl_out_tail       (lcl_out_tail_5),
    .lcl_out_mark       (lcl_out_mark_5),
    .lcl_out_user       (lcl_out_user_5),
    .lcl_out_data       (lcl_out_data_5),
    .cfg_configured     (slot_cfg_5[44]),
    .cfg_x              (slot_cfg_5[43:41]),
    .cfg_y              (slot_cfg_5[40:38]),
    .cfg_mark_threshold (slot_cfg_5[37:35]),
    .cfg_mark_window    (slot_cfg_5[34:27]),
    .cfg_window_limit   (slot_cfg_5[26:21]),
    .cfg_decrease_shift (slot_cfg_5[20:19]),
    .cfg_increase_step  (slot_cfg_5[18:16]),
    .cfg_timer_period   (slot_cfg_5[15:0]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain_7),
    .scan_out           (scan_chain_5)
  );

  noc_tile u_tile_6 (
    .noc_clk            (noc_clk),
    .noc_rst_n          (slot_rst_n_6),
    .west_in_flit       (west_in_flit_6),
    .west_in_valid      (west_in_valid_6),
    .west_out_credit    (west_out_credit_6),
    .west_out_flit      (west_out_flit_6),
    .west_out_valid     (west_out_valid_6),
    .west_in_credit     (west_in_credit_6),
    .east_in_flit       (east_in_flit_6),
    .east_in_valid      (east_in_valid_6),
    .east_out_credit    (east_out_credit_6),
    .east_out_flit      (east_out_flit_6),
    .east_out_valid     (east_out_valid_6),
    .east_in_credit     (east_in_credit_6),
    .yp_in_flit         (yp_in_flit_6),
    .yp_in_valid        (yp_in_valid_6),
    .yp_out_credit      (yp_out_credit_6),
    .yp_out_flit        (yp_out_flit_6),
    .yp_out_valid       (yp_out_valid_6),
    .yp_in_credit       (yp_in_credit_6),
    .ym_in_flit         (ym_in_flit_6),
    .ym_in_valid        (ym_in_valid_6),
    .ym_out_credit      (ym_out_credit_6),
    .ym_out_flit        (ym_out_flit_6),
    .ym_out_valid       (ym_out_valid_6),
    .ym_in_credit       (ym_in_credit_6),
    .lcl_in_valid       (lcl_in_valid_6),
    .lcl_in_ready       (lcl_in_ready_6),
    .lcl_in_head        (lcl_in_head_6),
    .lcl_in_tail        (lcl_in_tail_6),
    .lcl_in_user        (lcl_in_user_6),
    .lcl_in_data        (lcl_in_data_6),
    .lcl_out_valid      (lcl_out_valid_6),
    .lcl_out_ready      (lcl_out_ready_6),
    .lcl_out_head       (lcl_out_head_6),
    .lcl_out_tail       (lcl_out_tail_6),
    .lcl_out_mark       (lcl_out_mark_6),
    .lcl_out_user       (lcl_out_user_6),
    .lcl_out_data       (lcl_out_data_6),
    .cfg_configured     (slot_cfg_6[44]),
    .cfg_x              (slot_cfg_6[43:41]),
    .cfg_y              (slot_cfg_6[40:38]),
    .cfg_mark_threshold (slot_cfg_6[37:35]),
    .cfg_mark_window    (slot_cfg_6[34:27]),
    .cfg_window_limit   (slot_cfg_6[26:21]),
    .cfg_decrease_shift (slot_cfg_6[20:19]),
    .cfg_increase_step  (slot_cfg_6[18:16]),
    .cfg_timer_period   (slot_cfg_6[15:0]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain_4),
    .scan_out           (scan_chain_6)
  );

  noc_tile u_tile_7 (
    .noc_clk            (noc_clk),
    .noc_rst_n          (slot_rst_n_7),
    .west_in_flit       (west_in_flit_7),
    .west_in_valid      (west_in_valid_7),
    .west_out_credit    (west_out_credit_7),
    .west_out_flit      (west_out_flit_7),
    .west_out_valid     (west_out_valid_7),
    .west_in_credit     (west_in_credit_7),
    .east_in_flit       (east_in_flit_7),
    .east_in_valid      (east_in_valid_7),
    .east_out_credit    (east_out_credit_7),
    .east_out_flit      (east_out_flit_7),
    .east_out_valid     (east_out_valid_7),
    .east_in_credit     (east_in_credit_7),
    .yp_in_flit         (yp_in_flit_7),
    .yp_in_valid        (yp_in_valid_7),
    .yp_out_credit      (yp_out_credit_7),
    .yp_out_flit        (yp_out_flit_7),
    .yp_out_valid       (yp_out_valid_7),
    .yp_in_credit       (yp_in_credit_7),
    .ym_in_flit         (ym_in_flit_7),
    .ym_in_valid        (ym_in_valid_7),
    .ym_out_credit      (ym_out_credit_7),
    .ym_out_flit        (ym_out_flit_7),
    .ym_out_valid       (ym_out_valid_7),
    .ym_in_credit       (ym_in_credit_7),
    .lcl_in_valid       (lcl_in_valid_7),
    .lcl_in_ready       (lcl_in_ready_7),
    .lcl_in_head        (lcl_in_head_7),
    .lcl_in_tail        (lcl_in_tail_7),
    .lcl_in_user        (lcl_in_user_7),
    .lcl_in_data        (lcl_in_data_7),
    .lcl_out_valid      (lcl_out_valid_7),
    .lcl_out_ready      (lcl_out_ready_7),
    .lcl_out_head       (lcl_out_head_7),
    .lcl_out_tail       (lcl_out_tail_7),
    .lcl_out_mark       (lcl_out_mark_7),
    .lcl_out_user       (lcl_out_user_7),
    .lcl_out_data       (lcl_out_data_7),
    .cfg_configured     (slot_cfg_7[44]),
    .cfg_x              (slot_cfg_7[43:41]),
    .cfg_y              (slot_cfg_7[40:38]),
    .cfg_mark_threshold (slot_cfg_7[37:35]),
    .cfg_mark_window    (slot_cfg_7[34:27]),
    .cfg_window_limit   (slot_cfg_7[26:21]),
    .cfg_decrease_shift (slot_cfg_7[20:19]),
    .cfg_increase_step  (slot_cfg_7[18:16]),
    .cfg_timer_period   (slot_cfg_7[15:0]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain_6),
    .scan_out           (scan_chain_7)
  );

  // X LINKS
  link_pipe u_link_0to2 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_0),
    .receiver_rst_n (slot_rst_n_2),
    .in_flit        (east_out_flit_0),
    .in_valid       (east_out_valid_0),
    .out_flit       (west_in_flit_2),
    .out_valid      (west_in_valid_2),
    .in_credit      (west_out_credit_2),
    .out_credit     (east_in_credit_0)
  );

  link_pipe u_link_2to0 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_2),
    .receiver_rst_n (slot_rst_n_0),
    .in_flit        (west_out_flit_2),
    .in_valid       (west_out_valid_2),
    .out_flit       (east_in_flit_0),
    .out_valid      (east_in_valid_0),
    .in_credit      (east_out_credit_0),
    .out_credit     (west_in_credit_2)
  );

  link_pipe u_link_1to3 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_1),
    .receiver_rst_n (slot_rst_n_3),
    .in_flit        (east_out_flit_1),
    .in_valid       (east_out_valid_1),
    .out_flit       (west_in_flit_3),
    .out_valid      (west_in_valid_3),
    .in_credit      (west_out_credit_3),
    .out_credit     (east_in_credit_1)
  );

  link_pipe u_link_3to1 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_3),
    .receiver_rst_n (slot_rst_n_1),
    .in_flit        (west_out_flit_3),
    .in_valid       (west_out_valid_3),
    .out_flit       (east_in_flit_1),
    .out_valid      (east_in_valid_1),
    .in_credit      (east_out_credit_1),
    .out_credit     (west_in_credit_3)
  );

  link_pipe u_link_2to4 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_2),
    .receiver_rst_n (slot_rst_n_4),
    .in_flit        (east_out_flit_2),
    .in_valid       (east_out_valid_2),
    .out_flit       (west_in_flit_4),
    .out_valid      (west_in_valid_4),
    .in_credit      (west_out_credit_4),
    .out_credit     (east_in_credit_2)
  );

  link_pipe u_link_4to2 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_4),
    .receiver_rst_n (slot_rst_n_2),
    .in_flit        (west_out_flit_4),
    .in_valid       (west_out_valid_4),
    .out_flit       (east_in_flit_2),
    .out_valid      (east_in_valid_2),
    .in_credit      (east_out_credit_2),
    .out_credit     (west_in_credit_4)
  );

  link_pipe u_link_3to5 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_3),
    .receiver_rst_n (slot_rst_n_5),
    .in_flit        (east_out_flit_3),
    .in_valid       (east_out_valid_3),
    .out_flit       (west_in_flit_5),
    .out_valid      (west_in_valid_5),
    .in_credit      (west_out_credit_5),
    .out_credit     (east_in_credit_3)
  );

  link_pipe u_link_5to3 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_5),
    .receiver_rst_n (slot_rst_n_3),
    .in_flit        (west_out_flit_5),
    .in_valid       (west_out_valid_5),
    .out_flit       (east_in_flit_3),
    .out_valid      (east_in_valid_3),
    .in_credit      (east_out_credit_3),
    .out_credit     (west_in_credit_5)
  );

  link_pipe u_link_4to6 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_4),
    .receiver_rst_n (slot_rst_n_6),
    .in_flit        (east_out_flit_4),
    .in_valid       (east_out_valid_4),
    .out_flit       (west_in_flit_6),
    .out_valid      (west_in_valid_6),
    .in_credit      (west_out_credit_6),
    .out_credit     (east_in_credit_4)
  );

  link_pipe u_link_6to4 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_6),
    .receiver_rst_n (slot_rst_n_4),
    .in_flit        (west_out_flit_6),
    .in_valid       (west_out_valid_6),
    .out_flit       (east_in_flit_4),
    .out_valid      (east_in_valid_4),
    .in_credit      (east_out_credit_4),
    .out_credit     (west_in_credit_6)
  );

  link_pipe u_link_5to7 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_5),
    .receiver_rst_n (slot_rst_n_7),
    .in_flit        (east_out_flit_5),
    .in_valid       (east_out_valid_5),
    .out_flit       (west_in_flit_7),
    .out_valid      (west_in_valid_7),
    .in_credit      (west_out_credit_7),
    .out_credit     (east_in_credit_5)
  );

  link_pipe u_link_7to5 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_7),
    .receiver_rst_n (slot_rst_n_5),
    .in_flit        (west_out_flit_7),
    .in_valid       (west_out_valid_7),
    .out_flit       (east_in_flit_5),
    .out_valid      (east_in_valid_5),
    .in_credit      (east_out_credit_5),
    .out_credit     (west_in_credit_7)
  );

  link_pipe u_link_0to1 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_0),
    .receiver_rst_n (slot_rst_n_1),
    .in_flit        (west_out_flit_0),
    .in_valid       (west_out_valid_0),
    .out_flit       (west_in_flit_1),
    .out_valid      (west_in_valid_1),
    .in_credit      (west_out_credit_1),
    .out_credit     (west_in_credit_0)
  );

  link_pipe u_link_1to0 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_1),
    .receiver_rst_n (slot_rst_n_0),
    .in_flit        (west_out_flit_1),
    .in_valid       (west_out_valid_1),
    .out_flit       (west_in_flit_0),
    .out_valid      (west_in_valid_0),
    .in_credit      (west_out_credit_0),
    .out_credit     (west_in_credit_1)
  );

  link_pipe u_link_6to7 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_6),
    .receiver_rst_n (slot_rst_n_7),
    .in_flit        (east_out_flit_6),
    .in_valid       (east_out_valid_6),
    .out_flit       (east_in_flit_7),
    .out_valid      (east_in_valid_7),
    .in_credit      (east_out_credit_7),
    .out_credit     (east_in_credit_6)
  );

  link_pipe u_link_7to6 (
    .clk            (noc_clk),
    .sender_rst_n   (slot_rst_n_7),
    .receiver_rst_n (slot_rst_n_6),
    .in_flit        (east_out_flit_7),
    .in_valid       (east_out_valid_7),
    .out_flit       (east_in_flit_6),
    .out_valid      (east_in_valid_6),
    .in_credit      (east_out_credit_6),
    .out_credit     (east_in_credit_7)
  );

  // SCAN
  // The tile chains visit slots 0, 2, 4, 6, 7, 5, 3, 1, so every chain starts
  // and ends near the west edge, where the scan ports are. Chains 10 to 15 hold
  // the row's own flops and are stitched after synthesis.
  assign scan_out[9:0] = scan_chain_1;
  assign scan_out[15:10] = 6'd0;

endmodule
