`timescale 1ns/1ps

module row_tb;
  import noc_model_pkg::*;
  import row_bench_pkg::*;

  // PLUSARGS

  string  test_name = "workload";
  real    period_ns = 0.709;
  int     hclk_phase_ps = 300;
  int     seed = 1;
  int     window_cycles = 2000;
  longint watchdog_cycles = 40000;

  // CLOCKS AND RESETS

  logic noc_clk = 0;
  logic hclk = 0;
  logic noc_rst_n = 0;
  logic hresetn = 0;
  int   noc_period_ps;
  longint hclk_edges = 0;

  // AHB

  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hready = ahb_hreadyout;  // the slave is alone on its bus

  // SCAN

  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  wire  [15:0] scan_out;

  // LINK AND LOCAL PORTS

  logic [135:0] y_in_flit [2][8];
  logic         y_in_valid [2][8];
  logic [2:0]   y_in_credit [2][8];
  wire  [135:0] y_out_flit [2][8];
  wire          y_out_valid [2][8];
  wire  [2:0]   y_out_credit [2][8];

  logic         lcl_in_valid [8];
  wire          lcl_in_ready [8];
  logic         lcl_in_head [8];
  logic         lcl_in_tail [8];
  logic [2:0]   lcl_in_user [8];
  logic [127:0] lcl_in_data [8];
  wire          lcl_out_valid [8];
  logic         lcl_out_ready [8];
  wire          lcl_out_head [8];
  wire          lcl_out_tail [8];
  wire          lcl_out_mark [8];
  wire  [2:0]   lcl_out_user [8];
  wire  [127:0] lcl_out_data [8];

  // DESIGN

  noc_row dut (
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    // slot 0
    .yp_in_flit_0(y_in_flit[0][0]),
    .yp_in_valid_0(y_in_valid[0][0]),
    .yp_out_credit_0(y_out_credit[0][0]),
    .yp_out_flit_0(y_out_flit[0][0]),
    .yp_out_valid_0(y_out_valid[0][0]),
    .yp_in_credit_0(y_in_credit[0][0]),
    .ym_in_flit_0(y_in_flit[1][0]),
    .ym_in_valid_0(y_in_valid[1][0]),
    .ym_out_credit_0(y_out_credit[1][0]),
    .ym_out_flit_0(y_out_flit[1][0]),
    .ym_out_valid_0(y_out_valid[1][0]),
    .ym_in_credit_0(y_in_credit[1][0]),
    .lcl_in_valid_0(lcl_in_valid[0]),
    .lcl_in_ready_0(lcl_in_ready[0]),
    .lcl_in_head_0(lcl_in_head[0]),
    .lcl_in_tail_0(lcl_in_tail[0]),
    .lcl_in_user_0(lcl_in_user[0]),
    .lcl_in_data_0(lcl_in_data[0]),
    .lcl_out_valid_0(lcl_out_valid[0]),
    .lcl_out_ready_0(lcl_out_ready[0]),
    .lcl_out_head_0(lcl_out_head[0]),
    .lcl_out_tail_0(lcl_out_tail[0]),
    .lcl_out_mark_0(lcl_out_mark[0]),
    .lcl_out_user_0(lcl_out_user[0]),
    .lcl_out_data_0(lcl_out_data[0]),
    // slot 1
    .yp_in_flit_1(y_in_flit[0][1]),
    .yp_in_valid_1(y_in_valid[0][1]),
    .yp_out_credit_1(y_out_credit[0][1]),
    .yp_out_flit_1(y_out_flit[0][1]),
    .yp_out_valid_1(y_out_valid[0][1]),
    .yp_in_credit_1(y_in_credit[0][1]),
    .ym_in_flit_1(y_in_flit[1][1]),
    .ym_in_valid_1(y_in_valid[1][1]),
    .ym_out_credit_1(y_out_credit[1][1]),
    .ym_out_flit_1(y_out_flit[1][1]),
    .ym_out_valid_1(y_out_valid[1][1]),
    .ym_in_credit_1(y_in_credit[1][1]),
    .lcl_in_valid_1(lcl_in_valid[1]),
    .lcl_in_ready_1(lcl_in_ready[1]),
    .lcl_in_head_1(lcl_in_head[1]),
    .lcl_in_tail_1(lcl_in_tail[1]),
    .lcl_in_user_1(lcl_in_user[1]),
    .lcl_in_data_1(lcl_in_data[1]),
    .lcl_out_valid_1(lcl_out_valid[1]),
    .lcl_out_ready_1(lcl_out_ready[1]),
    .lcl_out_head_1(lcl_out_head[1]),
    .lcl_out_tail_1(lcl_out_tail[1]),
    .lcl_out_mark_1(lcl_out_mark[1]),
    .lcl_out_user_1(lcl_out_user[1]),
    .lcl_out_data_1(lcl_out_data[1]),
    // slot 2
    .yp_in_flit_2(y_in_flit[0][2]),
    .yp_in_valid_2(y_in_valid[0][2]),
    .yp_out_credit_2(y_out_credit[0][2]),
    .yp_out_flit_2(y_out_flit[0][2]),
    .yp_out_valid_2(y_out_valid[0][2]),
    .yp_in_credit_2(y_in_credit[0][2]),
    .ym_in_flit_2(y_in_flit[1][2]),
    .ym_in_valid_2(y_in_valid[1][2]),
    .ym_out_credit_2(y_out_credit[1][2]),
    .ym_out_flit_2(y_out_flit[1][2]),
    .ym_out_valid_2(y_out_valid[1][2]),
    .ym_in_credit_2(y_in_credit[1][2]),
    .lcl_in_valid_2(lcl_in_valid[2]),
    .lcl_in_ready_2(lcl_in_ready[2]),
    .lcl_in_head_2(lcl_in_head[2]),
    .lcl_in_tail_2(lcl_in_tail[2]),
    .lcl_in_user_2(lcl_in_user[2]),
    .lcl_in_data_2(lcl_in_data[2]),
    .lcl_out_valid_2(lcl_out_valid[2]),
    .lcl_out_ready_2(lcl_out_ready[2]),
    .lcl_out_head_2(lcl_out_head[2]),
    .lcl_out_tail_2(lcl_out_tail[2]),
    .lcl_out_mark_2(lcl_out_mark[2]),
    .lcl_out_user_2(lcl_out_user[2]),
    .lcl_out_data_2(lcl_out_data[2]),
    // slot 3
    .yp_in_flit_3(y_in_flit[0][3]),
    .yp_in_valid_3(y_in_valid[0][3]),
    .yp_out_credit_3(y_out_credit[0][3]),
    .yp_out_flit_3(y_out_flit[0][3]),
    .yp_out_valid_3(y_out_valid[0][3]),
    .yp_in_credit_3(y_in_credit[0][3]),
    .ym_in_flit_3(y_in_flit[1][3]),
    .ym_in_valid_3(y_in_valid[1][3]),
    .ym_out_credit_3(y_out_credit[1][3]),
    .ym_out_flit_3(y_out_flit[1][3]),
    .ym_out_valid_3(y_out_valid[1][3]),
    .ym_in_credit_3(y_in_credit[1][3]),
    .lcl_in_valid_3(lcl_in_valid[3]),
    .lcl_in_ready_3(lcl_in_ready[3]),
    .lcl_in_head_3(lcl_in_head[3]),
    .lcl_in_tail_3(lcl_in_tail[3]),
    .lcl_in_user_3(lcl_in_user[3]),
    .lcl_in_data_3(lcl_in_data[3]),
    .lcl_out_valid_3(lcl_out_valid[3]),
    .lcl_out_ready_3(lcl_out_ready[3]),
    .lcl_out_head_3(lcl_out_head[3]),
    .lcl_out_tail_3(lcl_out_tail[3]),
    .lcl_out_mark_3(lcl_out_mark[3]),
    .lcl_out_user_3(lcl_out_user[3]),
    .lcl_out_data_3(lcl_out_data[3]),
    // slot 4
    .yp_in_flit_4(y_in_flit[0][4]),
    .yp_in_valid_4(y_in_valid[0][4]),
    .yp_out_credit_4(y_out_credit[0][4]),
    .yp_out_flit_4(y_out_flit[0][4]),
    .yp_out_valid_4(y_out_valid[0][4]),
    .yp_in_credit_4(y_in_credit[0][4]),
    .ym_in_flit_4(y_in_flit[1][4]),
    .ym_in_valid_4(y_in_valid[1][4]),
    .ym_out_credit_4(y_out_credit[1][4]),
    .ym_out_flit_4(y_out_flit[1][4]),
    .ym_out_valid_4(y_out_valid[1][4]),
    .ym_in_credit_4(y_in_credit[1][4]),
    .lcl_in_valid_4(lcl_in_valid[4]),
    .lcl_in_ready_4(lcl_in_ready[4]),
    .lcl_in_head_4(lcl_in_head[4]),
    .lcl_in_tail_4(lcl_in_tail[4]),
    .lcl_in_user_4(lcl_in_user[4]),
    .lcl_in_data_4(lcl_in_data[4]),
    .lcl_out_valid_4(lcl_out_valid[4]),
    .lcl_out_ready_4(lcl_out_ready[4]),
    .lcl_out_head_4(lcl_out_head[4]),
    .lcl_out_tail_4(lcl_out_tail[4]),
    .lcl_out_mark_4(lcl_out_mark[4]),
    .lcl_out_user_4(lcl_out_user[4]),
    .lcl_out_data_4(lcl_out_data[4]),
    // slot 5
    .yp_in_flit_5(y_in_flit[0][5]),
    .yp_in_valid_5(y_in_valid[0][5]),
    .yp_out_credit_5(y_out_credit[0][5]),
    .yp_out_flit_5(y_out_flit[0][5]),
    .yp_out_valid_5(y_out_valid[0][5]),
    .yp_in_credit_5(y_in_credit[0][5]),
    .ym_in_flit_5(y_in_flit[1][5]),
    .ym_in_valid_5(y_in_valid[1][5]),
    .ym_out_credit_5(y_out_credit[1][5]),
    .ym_out_flit_5(y_out_flit[1][5]),
    .ym_out_valid_5(y_out_valid[1][5]),
    .ym_in_credit_5(y_in_credit[1][5]),
    .lcl_in_valid_5(lcl_in_valid[5]),
    .lcl_in_ready_5(lcl_in_ready[5]),
    .lcl_in_head_5(lcl_in_head[5]),
    .lcl_in_tail_5(lcl_in_tail[5]),
    .lcl_in_user_5(lcl_in_user[5]),
    .lcl_in_data_5(lcl_in_data[5]),
    .lcl_out_valid_5(lcl_out_valid[5]),
    .lcl_out_ready_5(lcl_out_ready[5]),
    .lcl_out_head_5(lcl_out_head[5]),
    .lcl_out_tail_5(lcl_out_tail[5]),
    .lcl_out_mark_5(lcl_out_mark[5]),
    .lcl_out_user_5(lcl_out_user[5]),
    .lcl_out_data_5(lcl_out_data[5]),
    // slot 6
    .yp_in_flit_6(y_in_flit[0][6]),
    .yp_in_valid_6(y_in_valid[0][6]),
    .yp_out_credit_6(y_out_credit[0][6]),
    .yp_out_flit_6(y_out_flit[0][6]),
    .yp_out_valid_6(y_out_valid[0][6]),
    .yp_in_credit_6(y_in_credit[0][6]),
    .ym_in_flit_6(y_in_flit[1][6]),
    .ym_in_valid_6(y_in_valid[1][6]),
    .ym_out_credit_6(y_out_credit[1][6]),
    .ym_out_flit_6(y_out_flit[1][6]),
    .ym_out_valid_6(y_out_valid[1][6]),
    .ym_in_credit_6(y_in_credit[1][6]),
    .lcl_in_valid_6(lcl_in_valid[6]),
    .lcl_in_ready_6(lcl_in_ready[6]),
    .lcl_in_head_6(lcl_in_head[6]),
    .lcl_in_tail_6(lcl_in_tail[6]),
    .lcl_in_user_6(lcl_in_user[6]),
    .lcl_in_data_6(lcl_in_data[6]),
    .lcl_out_valid_6(lcl_out_valid[6]),
    .lcl_out_ready_6(lcl_out_ready[6]),
    .lcl_out_head_6(lcl_out_head[6]),
    .lcl_out_tail_6(lcl_out_tail[6]),
    .lcl_out_mark_6(lcl_out_mark[6]),
    .lcl_out_user_6(lcl_out_user[6]),
    .lcl_out_data_6(lcl_out_data[6]),
    // slot 7
    .yp_in_flit_7(y_in_flit[0][7]),
    .yp_in_valid_7(y_in_valid[0][7]),
    .yp_out_credit_7(y_out_credit[0][7]),
    .yp_out_flit_7(y_out_flit[0][7]),
    .yp_out_valid_7(y_out_valid[0][7]),
    .yp_in_credit_7(y_in_credit[0][7]),
    .ym_in_flit_7(y_in_flit[1][7]),
    .ym_in_valid_7(y_in_valid[1][7]),
    .ym_out_credit_7(y_out_credit[1][7]),
    .ym_out_flit_7(y_out_flit[1][7]),
    .ym_out_valid_7(y_out_valid[1][7]),
    .ym_in_credit_7(y_in_credit[1][7]),
    .lcl_in_valid_7(lcl_in_valid[7]),
    .lcl_in_ready_7(lcl_in_ready[7]),
    .lcl_in_head_7(lcl_in_head[7]),
    .lcl_in_tail_7(lcl_in_tail[7]),
    .lcl_in_user_7(lcl_in_user[7]),
    .lcl_in_data_7(lcl_in_data[7]),
    .lcl_out_valid_7(lcl_out_valid[7]),
    .lcl_out_ready_7(lcl_out_ready[7]),
    .lcl_out_head_7(lcl_out_head[7]),
    .lcl_out_tail_7(lcl_out_tail[7]),
    .lcl_out_mark_7(lcl_out_mark[7]),
    .lcl_out_user_7(lcl_out_user[7]),
    .lcl_out_data_7(lcl_out_data[7])
  );

  // BENCH STATE

  row_env    env;
  reg_model  regs;
  bit        ports_on = 0;
  bit        garbage_on = 0;
  bit        expect_not_ready = 0;
  bit        expect_no_output = 0;
  bit        traffic_on = 0;
  int        local_max_length = 4;
  int        y_max_length = 4;
  int        y_mix_to_row = 40;
  int        y_mix_through = 40;
  noc_cfg_t  cfg_a;
  noc_cfg_t  cfg_b;

  initial begin
    for (int slot = 0; slot < 8; slot++) begin
      for (int side = 0; side < 2; side++) begin
        y_in_flit[side][slot] = 0;
        y_in_valid[side][slot] = 0;
        y_in_credit[side][slot] = 0;
      end
      lcl_in_valid[slot] = 0;
      lcl_in_head[slot] = 0;
      lcl_in_tail[slot] = 0;
      lcl_in_user[slot] = 0;
      lcl_in_data[slot] = 0;
      lcl_out_ready[slot] = 0;
    end
  end

  // CLOCK GENERATION

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    noc_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((noc_period_ps - noc_period_ps / 2) / 1000.0) noc_clk = 1;
      #((noc_period_ps / 2) / 1000.0) noc_clk = 0;
    end
  end

  initial begin
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    #(hclk_phase_ps / 1000.0);
    forever begin
      #1.0 hclk = 1;
      #1.0 hclk = 0;
    end
  end

  always @(posedge hclk)
    hclk_edges++;

  // PORT MODELS

  always @(posedge noc_clk) begin
    bit       valid;
    flit_t    flit;
    bit       ready;
    bit [2:0] credit;

    env.cycle++;
    check_reset_outputs();

    for (int slot = 0; slot < 8; slot++) begin
      env.tiles[slot].step(lcl_in_ready[slot], lcl_out_valid[slot],
                           pack_flit(lcl_out_data[slot], 2'd0, lcl_out_head[slot], lcl_out_tail[slot],
                                     lcl_out_mark[slot], lcl_out_user[slot]),
                           valid, flit, ready);
      lcl_in_valid[slot]  <= valid;
      lcl_in_head[slot]   <= flit_head(flit);
      lcl_in_tail[slot]   <= flit_tail(flit);
      lcl_in_user[slot]   <= flit_user(flit);
      lcl_in_data[slot]   <= flit_data(flit);
      lcl_out_ready[slot] <= ready;
    end

    for (int side = 0; side < 2; side++)
      for (int slot = 0; slot < 8; slot++) begin
        if (ports_on) begin
          env.ports[side][slot].step(y_out_valid[side][slot], y_out_flit[side][slot], y_out_credit[side][slot],
                                     valid, flit, credit);
        end else begin
          valid  = garbage_on && $urandom_range(1);
          flit   = {$urandom, $urandom, $urandom, $urandom, $urandom};
          credit = garbage_on ? 3'($urandom) : 3'd0;
        end
        y_in_valid[side][slot]  <= valid;
        y_in_flit[side][slot]   <= flit;
        y_in_credit[side][slot] <= credit;
      end

    env.end_cycle();
    if (traffic_on)
      top_up();
    if (env.cycle > watchdog_cycles)
      noc_fail($sformatf("watchdog: test %s still running after %0d noc_clk cycles", test_name, watchdog_cycles));
  end

  // Outputs in reset and before configuration
  function automatic void check_reset_outputs();
    for (int slot = 0; slot < 8; slot++) begin
      if (expect_not_ready && lcl_in_ready[slot] !== 1'b0)
        noc_fail($sformatf("cycle %0d: lcl_in_ready_%0d is %b in reset or before configuration", env.cycle, slot,
                           lcl_in_ready[slot]));
      if (expect_no_output && lcl_out_valid[slot] !== 1'b0)
        noc_fail($sformatf("cycle %0d: lcl_out_valid_%0d is %b in reset or before configuration", env.cycle, slot,
                           lcl_out_valid[slot]));
      for (int side = 0; side < 2; side++)
        if (expect_no_output && (y_out_valid[side][slot] !== 1'b0 || y_out_credit[side][slot][2] !== 1'b0))
          noc_fail($sformatf("cycle %0d: %s_out_valid or _out_credit of slot %0d active in reset or before configuration",
                             env.cycle, side == SIDE_YP ? "yp" : "ym", slot));
      if (env.checking && $isunknown({lcl_in_ready[slot], lcl_out_valid[slot], y_out_valid[0][slot], y_out_valid[1][slot],
                                      y_out_credit[0][slot][2], y_out_credit[1][slot][2]}))
        noc_fail($sformatf("cycle %0d: unknown control output at slot %0d", env.cycle, slot));
    end
  endfunction

  // TRAFFIC

  function automatic void random_y_packet(int side, int slot);
    int choice = $urandom_range(99);
    if (choice < y_mix_to_row)
      void'(env.y_packet(slot, side, 1'b0, 1'b1, random_range(1, y_max_length)));
    else if (choice < y_mix_to_row + y_mix_through)
      void'(env.y_packet(slot, side, 1'b0, 1'b0, random_range(1, y_max_length)));
    else
      void'(env.y_packet(slot, side, 1'b1, 1'b0, 1));
  endfunction

  function automatic void set_rates(int offer_percent, int send_percent, int drain_percent, int ready_percent);
    for (int slot = 0; slot < 8; slot++) begin
      env.tiles[slot].offer_percent = offer_percent;
      env.tiles[slot].ready_percent = ready_percent;
      for (int side = 0; side < 2; side++) begin
        env.ports[side][slot].send_percent = send_percent;
        env.ports[side][slot].drain_percent = drain_percent;
      end
    end
  endfunction

  task automatic wait_noc(int cycles);
    repeat (cycles) @(posedge noc_clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic drain(string where, int timeout = 3000);
    longint start = env.cycle;
    traffic_on = 0;
    env.release_notifications();
    while (!env.idle() && env.cycle - start < timeout)
      @(posedge noc_clk);
    if (!env.idle())
      env.board.report_missing(where);
    wait_noc(4);
  endtask

  task automatic run_traffic(int cycles);
    traffic_on = 1;
    wait_noc(cycles);
    traffic_on = 0;
  endtask

  // AHB MASTER

  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [2:0] size, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    int data_cycles;
    bit first_response;

    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= size;
    @(posedge hclk);
    while (ahb_hready !== 1'b1)
      @(posedge hclk);

    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? data : 32'd0;
    @(posedge hclk);
    data_cycles = 1;
    first_response = ahb_hresp;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
      data_cycles++;
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;

    if (reg_model::is_error(address, size)) begin
      if (!error || data_cycles != 2 || !first_response)
        noc_fail($sformatf("AHB %s at %03h size %0d: expected a two-cycle ERROR, got hresp %b after %0d cycles",
                           write ? "write" : "read", address, size, error, data_cycles));
    end else begin
      if (error || data_cycles != 1)
        noc_fail($sformatf("AHB %s at %03h: hresp %b after %0d data cycles, expected OKAY with no wait state",
                           write ? "write" : "read", address, error, data_cycles));
      if (write)
        regs.write(address, data);
    end
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit        error;
    ahb_access(1'b1, address, 3'd2, data, ignored, error);
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    ahb_access(1'b0, address, 3'd2, 32'd0, data, error);
  endtask

  task automatic ahb_check(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      noc_fail($sformatf("%s: read %08h from %03h, expected %08h", what, data, address, expected));
  endtask

  // CONFIGURATION

  function automatic noc_cfg_t make_cfg(bit [2:0] row_y, bit [23:0] slot_x, bit [2:0] threshold, bit [7:0] window,
                                        bit [5:0] limit, bit [1:0] shift, bit [2:0] step, bit [15:0] period);
    noc_cfg_t cfg;
    cfg.configured     = 1;
    cfg.row_y          = row_y;
    cfg.slot_x         = slot_x;
    cfg.mark_threshold = threshold;
    cfg.mark_window    = window;
    cfg.window_limit   = limit;
    cfg.decrease_shift = shift;
    cfg.increase_step  = step;
    cfg.timer_period   = period;
    return cfg;
  endfunction

  // Folded order numbered backwards, which also fits the links
  function automatic bit [23:0] mirrored_slot_x();
    bit [23:0] result;
    for (int slot = 0; slot < 8; slot++)
      result[3 * slot +: 3] = 3'd7 - x_of_slot(3'(slot));
    return result;
  endfunction

  task automatic write_cfg(noc_cfg_t cfg);
    ahb_write(ADDR_ROW_Y, {29'd0, cfg.row_y});
    ahb_write(ADDR_SLOT_X, {8'd0, cfg.slot_x});
    ahb_write(ADDR_MARK, {16'd0, cfg.mark_window, 5'd0, cfg.mark_threshold});
    ahb_write(ADDR_THROTTLE, {13'd0, cfg.increase_step, 6'd0, cfg.decrease_shift, 2'd0, cfg.window_limit});
    ahb_write(ADDR_TIMER, {16'd0, cfg.timer_period});
  endtask

  task automatic write_commit();
    ahb_write(ADDR_COMMIT, 32'd1);
  endtask

  task automatic wait_not_busy(output int cycles, input string where);
    bit [31:0] status;
    longint    start = hclk_edges;
    int        polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    cycles = int'(hclk_edges - start);
    if (status[0])
      noc_fail($sformatf("%s: STATUS.busy still set after %0d reads", where, polls));
  endtask

  task automatic commit_cfg(noc_cfg_t cfg, string where);
    bit [31:0] status;
    int        cycles;
    write_commit();
    ahb_read(ADDR_STATUS, status);
    if (!status[0])
      noc_fail($sformatf("%s: STATUS.busy not set right after the COMMIT write", where));
    wait_not_busy(cycles, where);
    ahb_check(ADDR_STATUS, STATUS_CONFIGURED, {where, ": STATUS after the commit"});
    wait_noc(16);
    env.set_cfg(cfg);
  endtask

  task automatic configure(noc_cfg_t cfg, string where);
    write_cfg(cfg);
    commit_cfg(cfg, where);
  endtask

  task automatic wait_ready(string where, int timeout = 600);
    longint start = env.cycle;
    bit     all_ready;
    do begin
      @(posedge noc_clk);
      all_ready = 1;
      for (int slot = 0; slot < 8; slot++)
        all_ready &= lcl_in_ready[slot] === 1'b1;
    end while (!all_ready && env.cycle - start < timeout);
    if (!all_ready)
      noc_fail($sformatf("%s: local ports not ready %0d cycles after the reset", where, timeout));
  endtask

  // RESETS

  function automatic real random_fraction(int period_ps);
    return (period_ps / 10 + $urandom_range(period_ps * 8 / 10)) / 1000.0;
  endfunction

  task automatic both_resets_pulse(string where);
    #(random_fraction(noc_period_ps));
    noc_rst_n = 0;
    hresetn = 0;
    enter_network_reset();
    regs.hreset();
    fork
      hold_noc_reset(16);
      hold_ahb_reset();
    join
    first_ahb_access(where);
  endtask

  function automatic void enter_network_reset();
    ports_on = 0;
    traffic_on = 0;
    env.checking = 0;
    env.flush();
  endfunction

  // Random flits and credits go onto every Y input from the last cycle of the reset to the first edge
  // after it, while the synchronizer still holds the row in reset, and must leave no trace.
  task automatic hold_noc_reset(int length);
    #((length - 1) * noc_period_ps / 1000.0);
    expect_not_ready = 1;
    expect_no_output = 1;
    env.power_on = 0;
    garbage_on = 1;
    #(noc_period_ps / 1000.0);
    noc_rst_n = 1;
    fork
      begin
        @(posedge noc_clk);
        garbage_on = 0;
      end
    join_none
  endtask

  task automatic hold_ahb_reset();
    #32.0;
    hresetn = 1;
  endtask

  task automatic noc_reset_pulse(int length = 16);
    #(random_fraction(noc_period_ps));
    noc_rst_n = 0;
    enter_network_reset();
    hold_noc_reset(length);
  endtask

  // The Y neighbours leave reset with the row. They take flits at once but send only after the row's
  // synchronizer and distribution stages, which the minimum reset length covers.
  task automatic resume_network(bit configured, string where);
    wait_noc(2);
    expect_not_ready = !configured;
    expect_no_output = !configured;
    env.checking = 1;
    env.y_sending = 0;
    ports_on = 1;
    wait_noc(30);
    env.y_sending = 1;
    if (configured)
      wait_ready(where);
  endtask

  task automatic ahb_reset_pulse(string where);
    #(random_fraction(2000));
    hresetn = 0;
    regs.hreset();
    hold_ahb_reset();
    first_ahb_access(where);
  endtask

  // hreadyout must rise after the third rising edge with hresetn high, and the address phase offered from
  // the release is taken at the next edge.
  task automatic first_ahb_access(string where);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= ADDR_ID;
    ahb_hwrite <= 1'b0;
    ahb_hsize  <= 3'd2;
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      @(posedge hclk);
      if (ahb_hreadyout !== (edge_number == 4))
        noc_fail($sformatf("%s: ahb_hreadyout is %b before rising edge %0d after hresetn ends", where, ahb_hreadyout,
                           edge_number));
    end
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== ID_VALUE)
      noc_fail($sformatf("%s: first read after hresetn gave %08h (hreadyout %b, hresp %b)", where, ahb_hrdata,
                         ahb_hreadyout, ahb_hresp));
  endtask

  // The first AHB access outlasts the row's reset stages, so the neighbours may send after it.
  task automatic release_resets(bit offer_early);
    #(random_fraction(noc_period_ps));
    fork
      hold_noc_reset(16);
      hold_ahb_reset();
    join
    first_ahb_access("power-up");
    env.checking = 1;
    ports_on = 1;
    if (offer_early)
      for (int slot = 0; slot < 8; slot++) begin
        random_y_packet(SIDE_YP, slot);
        random_y_packet(SIDE_YM, slot);
      end
  endtask

  task automatic first_commit(noc_cfg_t cfg, string where);
    int cycles;
    write_cfg(cfg);
    write_commit();
    expect_not_ready = 0;
    expect_no_output = 0;
    wait_not_busy(cycles, where);
    ahb_check(ADDR_STATUS, STATUS_CONFIGURED, {where, ": STATUS"});
    wait_ready(where);
    env.set_cfg(cfg);
  endtask

  // With offer_early the compute tiles offer from the first cycle and the neighbours send before the first
  // commit, and nothing may move until it.
  task automatic power_up(noc_cfg_t cfg, bit offer_early);
    env.set_cfg(cfg);
    if (offer_early)
      for (int slot = 0; slot < 8; slot++)
        env.random_local_packet(slot, local_max_length);
    release_resets(offer_early);
    if (offer_early)
      wait_noc(100);
    first_commit(cfg, "power-up");
  endtask

  // TRAFFIC PATTERNS

  localparam int TRAFFIC_RANDOM   = 0;
  localparam int TRAFFIC_LINK     = 1;
  localparam int TRAFFIC_DATELINE = 2;
  localparam int TRAFFIC_MARKING  = 3;

  int traffic_mode = TRAFFIC_RANDOM;

  function automatic void top_up();
    case (traffic_mode)
      TRAFFIC_LINK:     top_up_link();
      TRAFFIC_DATELINE: top_up_dateline();
      TRAFFIC_MARKING:  top_up_marking();
      default:          top_up_random();
    endcase
  endfunction

  function automatic void top_up_random();
    for (int slot = 0; slot < 8; slot++) begin
      if (env.tiles[slot].queue.size() < 4)
        env.random_local_packet(slot, local_max_length);
      for (int side = 0; side < 2; side++)
        if (ports_on && env.ports[side][slot].pool.size() < 2)
          random_y_packet(side, slot);
    end
  endfunction

  // Node 3 to node 4 (slot 6 to slot 7) and node 7 to node 0 over the wrap (slot 1 to slot 0), each then
  // turning into Y. Packets no longer than a data VC let consecutive packets alternate between the two VCs.
  // Four flits at most keep the returning notifications within what the source's local unit takes.
  function automatic void top_up_link();
    int length = env.data_depth < 4 ? env.data_depth : 4;
    if (env.tiles[6].queue.size() < 8)
      void'(env.local_packet(6, 3'd4, env.cfg.row_y + 3'(random_range(1, 4)), length));
    if (env.tiles[1].queue.size() < 8)
      void'(env.local_packet(1, 3'd0, env.cfg.row_y - 3'(random_range(1, 3)), length));
  endfunction

  // X dateline crossings in both directions, then turns into Y
  function automatic void top_up_dateline();
    bit [2:0] sources[8] = '{3'd4, 3'd5, 3'd6, 3'd7, 3'd0, 3'd1, 3'd2, 3'd0};
    bit [2:0] targets[8] = '{3'd0, 3'd1, 3'd2, 3'd3, 3'd5, 3'd6, 3'd7, 3'd6};
    for (int index = 0; index < 8; index++) begin
      int slot = env.slot_of_node[sources[index]];
      if (env.tiles[slot].queue.size() < 24)
        void'(env.local_packet(slot, targets[index], env.cfg.row_y + 3'(random_range(0, 4)), random_range(8, 24)));
    end
    for (int slot = 0; slot < 8; slot++)
      for (int side = 0; side < 2; side++)
        if (env.ports[side][slot].pool.size() < 1)
          void'(env.y_packet(slot, side, 1'b0, $urandom_range(3) == 0, random_range(4, 16)));
  endfunction

  // Straight into Y+, with through traffic
  function automatic void top_up_marking();
    for (int slot = 0; slot < 8; slot++) begin
      if (env.tiles[slot].queue.size() < 4)
        void'(env.local_packet(slot, env.node_of_slot[slot], env.cfg.row_y + 3'(random_range(1, 4)),
                               random_range(2, 6)));
      if (env.ports[SIDE_YM][slot].pool.size() < 1)
        void'(env.y_packet(slot, SIDE_YM, 1'b0, 1'b0, random_range(2, 6)));
    end
  endfunction

  // WORKLOAD

  // saturation_pct: flits taken in at the 24 input ports of the row over the window (lcl_in transfers and
  // flits sent on yp_in and ym_in), plus the notifications that the local units put on their crossbar
  // inputs (one per data packet delivered at lcl_out), per port and cycle, in percent of one flit per cycle.
  task automatic test_workload();
    longint local_start;
    longint local_end;
    longint y_start[4];
    longint y_end[4];
    longint out_start[2][8][4];
    longint notes_start;
    longint notes_end;
    real    saturation;

    power_up(make_cfg(3'd3, RESET_SLOT_X, 3'd0, 8'd8, 6'd32, 2'd1, 3'd1, 16'd256), 1'b0);
    traffic_mode = TRAFFIC_RANDOM;
    env.mark_in_percent = 10;
    set_rates(100, 100, 100, 100);
    run_traffic(400);
    traffic_on = 1;

    local_start = 0;
    foreach (y_start[vc])
      y_start[vc] = 0;
    for (int slot = 0; slot < 8; slot++) begin
      local_start += env.tiles[slot].accepted_flits;
      for (int side = 0; side < 2; side++)
        for (int vc = 0; vc < 4; vc++) begin
          y_start[vc] += env.ports[side][slot].sent[vc];
          out_start[side][slot][vc] = env.y_out_flits[side][slot][vc];
        end
    end
    notes_start = env.local_notifications;

    wait_noc(window_cycles);

    local_end = 0;
    foreach (y_end[vc])
      y_end[vc] = 0;
    for (int slot = 0; slot < 8; slot++) begin
      local_end += env.tiles[slot].accepted_flits;
      for (int side = 0; side < 2; side++)
        for (int vc = 0; vc < 4; vc++)
          y_end[vc] += env.ports[side][slot].sent[vc];
    end
    notes_end = env.local_notifications;
    drain("workload");

    saturation = 100.0 * real'((local_end - local_start) + (y_end[0] - y_start[0]) + (y_end[1] - y_start[1])
                              + (y_end[2] - y_start[2]) + (y_end[3] - y_start[3]) + (notes_end - notes_start))
                 / real'(24 * window_cycles);
    $display("window %0d cycles: lcl_in %0d data flits, Y inputs %0d data and %0d notification flits, local units %0d notifications",
             window_cycles, local_end - local_start, (y_end[0] - y_start[0]) + (y_end[1] - y_start[1]),
             (y_end[2] - y_start[2]) + (y_end[3] - y_start[3]), notes_end - notes_start);
    for (int side = 0; side < 2; side++)
      for (int slot = 0; slot < 8; slot++)
        $display("VC use %s: %0d %0d %0d %0d flits on VC 0 to 3", channel_name(y_channel(side, slot)),
                 env.y_out_flits[side][slot][0] - out_start[side][slot][0],
                 env.y_out_flits[side][slot][1] - out_start[side][slot][1],
                 env.y_out_flits[side][slot][2] - out_start[side][slot][2],
                 env.y_out_flits[side][slot][3] - out_start[side][slot][3]);
    $display("delivered %0d packets, %0d flits, %0d notifications at the row's outputs", env.board.delivered_packets,
             env.board.delivered_flits, env.board.delivered_notifications);
    $display("FIGURE saturation_pct %0.1f", saturation);
  endtask

  // LINK RATE

  task automatic test_link();
    longint start_a;
    longint start_b;
    longint flits_a;
    longint flits_b;
    real    rate_a;
    real    rate_b;
    real    sustained;

    power_up(make_cfg(3'd3, RESET_SLOT_X, 3'd0, 8'd8, 6'd32, 2'd1, 3'd1, 16'd256), 1'b0);
    set_rates(100, 100, 100, 100);
    traffic_mode = TRAFFIC_LINK;
    run_traffic(300);
    traffic_on = 1;
    start_a = env.y_out_flits[SIDE_YP][7][0] + env.y_out_flits[SIDE_YP][7][1];
    start_b = env.y_out_flits[SIDE_YM][0][0] + env.y_out_flits[SIDE_YM][0][1];
    wait_noc(window_cycles);
    flits_a = env.y_out_flits[SIDE_YP][7][0] + env.y_out_flits[SIDE_YP][7][1] - start_a;
    flits_b = env.y_out_flits[SIDE_YM][0][0] + env.y_out_flits[SIDE_YM][0][1] - start_b;
    drain("link");

    rate_a = 100.0 * real'(flits_a) / real'(window_cycles);
    rate_b = 100.0 * real'(flits_b) / real'(window_cycles);
    sustained = 100.0 * (2.0 * env.data_depth / 7.0 > 1.0 ? 1.0 : 2.0 * env.data_depth / 7.0);
    $display("link slot 6 to slot 7: %0.1f%%, VC use at yp_out_7 %0d %0d", rate_a, env.y_out_flits[SIDE_YP][7][0],
             env.y_out_flits[SIDE_YP][7][1]);
    $display("wrap link slot 1 to slot 0: %0.1f%%, VC use at ym_out_0 %0d %0d", rate_b, env.y_out_flits[SIDE_YM][0][0],
             env.y_out_flits[SIDE_YM][0][1]);
    $display("FIGURE xlink_rate_pct %0.1f", rate_a < rate_b ? rate_a : rate_b);
    if ((rate_a < rate_b ? rate_a : rate_b) < 0.99 * sustained)
      noc_fail($sformatf("link rate %0.1f%% is below the %0.1f%% that two data VCs of depth %0d sustain",
                         rate_a < rate_b ? rate_a : rate_b, sustained, env.data_depth));
  endtask

  // LATENCY

  // Port-to-port latency of one head flit
  task automatic send_alone(input int slot, input bit [2:0] dest_x, input bit [2:0] dest_y, output longint latency);
    row_packet packet = env.local_packet(slot, dest_x, dest_y, 1);
    longint    start = env.cycle;
    while (!env.latency_cycles.exists(packet.id) && env.cycle - start < 200)
      @(posedge noc_clk);
    latency = env.latency_cycles.exists(packet.id) ? env.latency_cycles[packet.id] : -1;
    drain("latency probe");
  endtask

  // Tail after a gap, so that it waits at no router
  task automatic send_late_tail(input int slot, input bit [2:0] dest_x, input bit [2:0] dest_y, output longint latency);
    row_packet packet = env.local_packet(slot, dest_x, dest_y, 2);
    flit_t     tail = env.tiles[slot].queue.pop_back();
    longint    tail_taken;
    longint    start;
    void'(env.tiles[slot].queue_packet.pop_back());
    while (!env.tiles[slot].idle())
      @(posedge noc_clk);
    wait_noc(12);
    env.tiles[slot].queue.push_back(tail);
    env.tiles[slot].queue_packet.push_back(null);
    while (!env.tiles[slot].idle())
      @(posedge noc_clk);
    tail_taken = env.tiles[slot].last_accept_cycle;
    start = env.cycle;
    while (!env.idle() && env.cycle - start < 200)
      @(posedge noc_clk);
    latency = env.tail_exit_cycle - tail_taken;
    drain("latency probe");
  endtask

  // hop_latency_cycles: the interface counts a hop from the cycle in which a flit arrives at a router's input
  // port to the end of the cycle in which the next router writes it, so a hop is one cycle more than the
  // step between the arrival times at consecutive routers. The step is the slope of the port-to-port
  // latency of a head flit over the number of X hops.
  task automatic test_latency();
    longint latency[8];
    longint y_latency[5];
    longint body[5];
    real    steps;
    int     step_count;
    real    y_hop = 0;
    real    local_hop = 0;
    real    hop;
    bit [2:0] row;

    // Threshold 6 and window 1 mark no flit that is alone on its links
    power_up(make_cfg(3'd2, RESET_SLOT_X, 3'd6, 8'd1, 6'd32, 2'd1, 3'd1, 16'd256), 1'b0);
    env.expect_unmarked = 1;
    row = env.cfg.row_y;
    set_rates(100, 100, 100, 100);
    steps = 0;
    step_count = 0;

    // X+ from node 4 over the wrap, X+ and X- from node 0
    for (int hops = 1; hops <= 4; hops++)
      send_alone(env.slot_of_node[4], 3'(4 + hops), row, latency[hops]);
    check_steps("X+ from node 4", latency, 4, 6, steps, step_count);
    for (int hops = 1; hops <= 4; hops++)
      send_alone(env.slot_of_node[0], 3'(hops), row, latency[hops]);
    check_steps("X+ from node 0", latency, 4, 6, steps, step_count);
    for (int hops = 1; hops <= 3; hops++)
      send_alone(env.slot_of_node[0], 3'(8 - hops), row, latency[hops]);
    check_steps("X- from node 0", latency, 3, 6, steps, step_count);

    // X hops, then out on Y
    for (int hops = 0; hops <= 4; hops++)
      send_alone(env.slot_of_node[0], 3'(hops), row + 3'd1, y_latency[hops]);
    for (int hops = 0; hops <= 4; hops++)
      latency[hops + 1] = y_latency[hops];
    check_steps("X+ then Y+", latency, 5, 6, steps, step_count);

    // From the local input, counted from the lcl_in transfer: a head for the slot's own column leaves on its Y
    // output register 6 cycles after the transfer, and the next row writes it after its own port register
    local_hop = y_latency[0] + 2.0;
    if (y_latency[0] != 6)
      noc_fail($sformatf("local hop at slot %0d: head took %0d cycles from the lcl_in transfer to yp_out, expected 6",
                         env.slot_of_node[0], y_latency[0]));

    // Through the row in Y: from ym_in to yp_out and back
    for (int slot = 0; slot < 8; slot += 3)
      for (int side = 0; side < 2; side++) begin
        row_packet packet = env.y_packet(slot, side, 1'b0, 1'b0, 1);
        longint    start = env.cycle;
        while (!env.latency_cycles.exists(packet.id) && env.cycle - start < 200)
          @(posedge noc_clk);
        if (!env.latency_cycles.exists(packet.id) || env.latency_cycles[packet.id] != 6)
          noc_fail($sformatf("Y hop at slot %0d: head took %0d cycles from %s_in to the opposite output, expected 6",
                             slot, env.latency_cycles.exists(packet.id) ? env.latency_cycles[packet.id] : -1,
                             side == SIDE_YP ? "yp" : "ym"));
        // the next row writes the flit after its own port register
        if (env.latency_cycles.exists(packet.id) && env.latency_cycles[packet.id] + 2.0 > y_hop)
          y_hop = env.latency_cycles[packet.id] + 2.0;
        drain("Y hop");
      end

    // Notifications alone, from every tile back over one to four X hops to a column of another row. They are
    // head flits, so each added hop adds the same step as for a data head.
    for (int slot = 0; slot < 8; slot++)
      for (int direction = 0; direction < 2; direction++) begin
        real note_sum = 0;
        int  note_count = 0;
        for (int hops = 1; hops <= 4 - direction; hops++) begin
          bit [2:0] column = direction ? env.node_of_slot[slot] - 3'(hops) : env.node_of_slot[slot] + 3'(hops);
          void'(env.y_packet(slot, SIDE_YM, 1'b0, 1'b1, 1, column));
          drain("notification probe", 300);
          latency[hops] = env.notification_exit_cycle - env.tail_exit_cycle;
        end
        check_steps($sformatf("notifications X%s from slot %0d", direction ? "-" : "+", slot), latency, 4 - direction, 6,
                    note_sum, note_count);
      end

    // A late tail gains two cycles a hop on its head and can cross an output within the head's credit loop,
    // where the counter may mark it
    env.expect_unmarked = 0;

    // Body flits that do not wait
    for (int hops = 1; hops <= 4; hops++)
      send_late_tail(env.slot_of_node[0], 3'(hops), row, body[hops]);
    for (int hops = 1; hops <= 4; hops++)
      latency[hops] = body[hops];
    begin
      real unused_sum = 0;
      int  unused_count = 0;
      check_steps("body flits X+ from node 0", latency, 4, 4, unused_sum, unused_count);
    end

    $display("X hop: %0.2f cycles between arrivals at consecutive routers", steps / step_count);
    $display("Y hop: %0.2f cycles from a Y input to the next row's FIFO write", y_hop);
    $display("local hop: %0.2f cycles from the lcl_in transfer to the next row's FIFO write", local_hop);
    hop = y_hop > steps / step_count + 1.0 ? y_hop : steps / step_count + 1.0;
    if (local_hop > hop)
      hop = local_hop;
    $display("FIGURE hop_latency_cycles %0.2f", hop);
    if (steps / step_count + 1.0 != 7.0)
      noc_fail($sformatf("hop latency %0.2f cycles, the interface gives 7", steps / step_count + 1.0));
  endtask

  task automatic check_steps(input string what, input longint latency[8], input int last, input int expected,
                             inout real sum, inout int count);
    string line = $sformatf("%s latency by hops:", what);
    for (int hops = 1; hops <= last; hops++)
      line = {line, $sformatf(" %0d", latency[hops])};
    $display("%s", line);
    for (int hops = 2; hops <= last; hops++) begin
      if (latency[hops] - latency[hops - 1] != expected)
        noc_fail($sformatf("%s: hop %0d adds %0d cycles, expected %0d", what, hops, latency[hops] - latency[hops - 1],
                           expected));
      sum += latency[hops] - latency[hops - 1];
      count++;
    end
  endtask

  // REGISTERS

  task automatic check_all_registers(string where);
    for (int address = 0; address < 32; address += 4)
      if (address != int'(ADDR_STATUS))
        ahb_check(12'(address), regs.read(12'(address)), where);
  endtask

  task automatic test_registers();
    bit [11:0] rw_address[5] = '{ADDR_ROW_Y, ADDR_SLOT_X, ADDR_MARK, ADDR_THROTTLE, ADDR_TIMER};
    bit [31:0] rw_mask[5] = '{MASK_ROW_Y, MASK_SLOT_X, MASK_MARK, MASK_THROTTLE, MASK_TIMER};
    bit [11:0] unmapped[6] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    bit [31:0] data;
    bit        error;
    noc_cfg_t  merged;
    int        cycles;

    cfg_a = make_cfg(3'd4, RESET_SLOT_X, 3'd0, 8'd8, 6'd32, 2'd1, 3'd1, 16'd256);
    env.set_cfg(cfg_a);
    release_resets(1'b0);

    // Reset values
    check_all_registers("reset value");
    ahb_check(ADDR_STATUS, 32'd0, "STATUS after reset");

    // Unmapped addresses
    foreach (unmapped[index]) begin
      ahb_write(unmapped[index], $urandom);
      ahb_check(unmapped[index], 32'd0, "unmapped address");
    end
    check_all_registers("after writes to unmapped addresses");

    // Writable bits
    foreach (rw_address[index]) begin
      ahb_write(rw_address[index], 32'hFFFF_FFFF);
      ahb_check(rw_address[index], rw_mask[index], "all ones written");
      ahb_write(rw_address[index], 32'd0);
      ahb_check(rw_address[index], 32'd0, "zeros written");
      data = $urandom;
      ahb_write(rw_address[index], data);
      ahb_check(rw_address[index], data & rw_mask[index], "random value written");
    end

    // Read-only registers
    ahb_write(ADDR_ID, 32'h1234_5678);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_COMMIT, 32'hFFFF_FFFE);
    ahb_check(ADDR_ID, ID_VALUE, "ID after a write");
    ahb_check(ADDR_STATUS, 32'd0, "STATUS after writes that commit nothing");
    ahb_check(ADDR_COMMIT, 32'd0, "COMMIT reads 0");

    // ERROR responses
    for (int size = 0; size < 8; size++)
      for (int offset = 0; offset < 4; offset++)
        if (reg_model::is_error(12'(offset), 3'(size))) begin
          ahb_access(1'b1, ADDR_ROW_Y + 12'(offset), 3'(size), 32'hFFFF_FFFF, data, error);
          ahb_access(1'b1, ADDR_COMMIT + 12'(offset), 3'(size), 32'hFFFF_FFFF, data, error);
          ahb_access(1'b0, ADDR_SLOT_X + 12'(offset), 3'(size), 32'd0, data, error);
        end
    check_all_registers("after ERROR responses");
    ahb_check(ADDR_STATUS, 32'd0, "STATUS after ERROR responses");

    // First commit
    first_commit(cfg_a, "first commit");
    set_rates(80, 100, 100, 85);
    run_traffic(200);
    drain("first configuration");

    // COMMIT during a commit
    cfg_b = make_cfg(3'd1, mirrored_slot_x(), 3'd0, 8'd8, 6'd16, 2'd2, 3'd2, 16'd300);
    merged = cfg_b;
    merged.row_y = 3'd6;
    write_cfg(cfg_b);
    write_commit();
    ahb_write(ADDR_ROW_Y, 32'd6);
    write_commit();
    ahb_check(ADDR_STATUS, STATUS_BUSY | STATUS_CONFIGURED, "STATUS during merged commits");
    wait_not_busy(cycles, "merged commits");
    wait_noc(16);
    env.set_cfg(merged);
    run_traffic(200);
    drain("merged commit");

    // Register written after a commit
    ahb_write(ADDR_ROW_Y, 32'd3);
    ahb_write(ADDR_SLOT_X, RESET_SLOT_X);
    wait_noc(100);
    run_traffic(200);
    drain("registers written after the commit");
    check_all_registers("registers after the commit");
    ahb_check(ADDR_STATUS, STATUS_CONFIGURED, "STATUS when idle");
  endtask

  // THROTTLE AND MARKING

  function automatic int model_inject(throttle_model model, bit [5:0] dest, int waiting);
    int injected = 0;
    while (injected < waiting && model.can_inject(dest)) begin
      model.cycle(1'b1, dest, 1'b0, 6'd0, 1'b0);
      injected++;
    end
    return injected;
  endfunction

  task automatic check_window(string what, int expected);
    wait_noc(150);
    $display("throttle %s: %0d packets out, model %0d", what, env.data_to_y[SIDE_YP][2], expected);
    if (env.data_to_y[SIDE_YP][2] != expected)
      noc_fail($sformatf("throttle %s: %0d packets left, the model allows %0d", what, env.data_to_y[SIDE_YP][2], expected));
  endtask

  typedef longint cycle_list_t[$];

  // First release of each group that one timer step opens
  function automatic cycle_list_t bursts(cycle_list_t releases);
    cycle_list_t starts;
    foreach (releases[index])
      if (index == 0 || releases[index] - releases[index - 1] > 8)
        starts.push_back(releases[index]);
    return starts;
  endfunction

  task automatic release_one(throttle_model model, bit [5:0] dest, bit mark, inout int expected, inout int waiting);
    int injected;
    void'(env.release_one(mark));
    model.cycle(1'b0, 6'd0, 1'b1, dest, mark);
    injected = model_inject(model, dest, waiting);
    expected += injected;
    waiting -= injected;
  endtask

  // THROTTLE SWEEP

  throttle_model sweep_models[8];
  bit [5:0]      sweep_queue[8][$];
  int            sweep_expected[8][64];

  // Heads that each tile's throttle lets go now, every queue taken in order as the local unit takes it
  function automatic void sweep_inject();
    foreach (sweep_queue[slot])
      while (sweep_queue[slot].size() > 0 && sweep_models[slot].can_inject(sweep_queue[slot][0])) begin
        sweep_models[slot].cycle(1'b1, sweep_queue[slot][0], 1'b0, 6'd0, 1'b0);
        sweep_expected[slot][sweep_queue[slot][0]]++;
        void'(sweep_queue[slot].pop_front());
      end
  endfunction

  function automatic void sweep_offer(bit [5:0] dests[$]);
    foreach (dests[index])
      for (int slot = 0; slot < 8; slot++) begin
        void'(env.local_packet(slot, dests[index][2:0], dests[index][5:3], 1));
        sweep_queue[slot].push_back(dests[index]);
      end
  endfunction

  // Waits for the packets that the model lets out, then compares every source and destination. A packet
  // that leaves too early is seen at the latest in the next comparison.
  task automatic sweep_check(string what, int timeout);
    longint start = env.cycle;
    longint wanted = 0;
    longint seen;
    foreach (sweep_expected[slot, dest])
      wanted += sweep_expected[slot][dest];
    do begin
      @(posedge noc_clk);
      seen = 0;
      foreach (env.data_to_y[side, slot])
        seen += env.data_to_y[side][slot];
    end while (seen < wanted && env.cycle - start < timeout);
    foreach (sweep_expected[slot, dest])
      if (env.pair_exits[slot][dest] != sweep_expected[slot][dest]) begin
        noc_fail($sformatf("throttle sweep, %s: %0d packets from slot %0d to (%0d,%0d) left, the model allows %0d",
                           what, env.pair_exits[slot][dest], slot, dest % 8, dest / 8, sweep_expected[slot][dest]));
        return;
      end
  endtask

  // Every entry of every tile at a window limit of 2. Two packets go to every node of the other rows, and a
  // third to each waits at the head of its queue until one notification from its destination is let through.
  // A fourth then waits for two marked ones, which leave W at 1. The queues are taken in order, so every
  // entry comes to the head in turn.
  task automatic sweep_entries(noc_cfg_t cfg);
    bit [5:0] dests[$];

    env.hold_notifications = 1;
    foreach (sweep_models[slot]) begin
      sweep_models[slot] = new();
      sweep_models[slot].reset_cfg(cfg.window_limit, cfg.decrease_shift, cfg.increase_step, cfg.timer_period);
      sweep_models[slot].cycle(1'b0, 6'd0, 1'b0, 6'd0, 1'b0, 1'b0);
      sweep_models[slot].cycle(1'b0, 6'd0, 1'b0, 6'd0, 1'b0, 1'b1);
      sweep_queue[slot].delete();
    end
    foreach (sweep_expected[slot, dest])
      sweep_expected[slot][dest] = 0;
    for (int dest = 0; dest < 64; dest++)
      if (dest[5:3] != env.cfg.row_y)
        dests.push_back(6'(dest));

    // First packets
    for (int round = 0; round < 3; round++)
      sweep_offer(dests);
    sweep_inject();
    sweep_check("first packets", 1500);

    // One destination at a time
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        sweep_offer(dests);
      foreach (dests[index]) begin
        for (int slot = 0; slot < 8; slot++)
          for (int count = 0; count <= pass; count++) begin
            env.release_for({env.cfg.row_y, env.node_of_slot[slot]}, dests[index], pass == 1);
            sweep_models[slot].cycle(1'b0, 6'd0, 1'b1, dests[index], pass == 1);
          end
        sweep_inject();
        sweep_check($sformatf("%s from (%0d,%0d)", pass == 1 ? "two marked notifications" : "one notification",
                              dests[index][2:0], dests[index][5:3]), 150);
      end
    end
    wait_noc(60);
    sweep_check("after the last destination", 0);
    drain("throttle sweep", 6000);
  endtask

  // Entries of the own row, whose notifications come from the row's local units and cannot be held at a Y
  // port. Every tile sends one packet more than the limit to the node the given hops on, while every
  // compute tile holds lcl_out_ready low, so no notification is sent. In the first cycles after the
  // destinations take again exactly the limit must arrive, because the next packet needs a notification
  // to come back and then crosses the same hops itself.
  task automatic own_row_windows(noc_cfg_t cfg);
    localparam int HOLD_CYCLES = 120;
    localparam int TAKE_CYCLES = 12;
    longint taken_before[8];
    int     arrived;
    int     source;

    for (int hops = 1; hops < 8; hops++) begin
      set_rates(100, 100, 100, 0);
      for (int slot = 0; slot < 8; slot++)
        for (int index = 0; index <= int'(cfg.window_limit); index++)
          void'(env.local_packet(slot, env.node_of_slot[slot] + 3'(hops), cfg.row_y, 1));
      wait_noc(HOLD_CYCLES);

      for (int slot = 0; slot < 8; slot++)
        taken_before[slot] = env.tiles[slot].ejected_packets;
      set_rates(100, 100, 100, 100);
      wait_noc(TAKE_CYCLES);

      for (int slot = 0; slot < 8; slot++) begin
        arrived = int'(env.tiles[slot].ejected_packets - taken_before[slot]);
        source = env.slot_of_node[env.node_of_slot[slot] - 3'(hops)];
        if (arrived != int'(cfg.window_limit))
          noc_fail($sformatf("throttle, own row: %0d packets from slot %0d to (%0d,%0d) left before a notification, limit %0d",
                             arrived, source, env.node_of_slot[slot], cfg.row_y, cfg.window_limit));
      end
      drain($sformatf("own row, %0d hops", hops));
    end
    $display("throttle own row: %0d entries held to a window of %0d", 8 * 7, cfg.window_limit);
  endtask

  task automatic test_throttle();
    bit [2:0]      row = 3'd4;
    throttle_model model = new();
    noc_cfg_t      cfg;
    bit [5:0]      dest;
    int            expected;
    int            waiting;
    cycle_list_t   release_cycle;
    cycle_list_t   model_release;
    longint        seen;

    // Every entry, limit 2
    cfg = make_cfg(row, RESET_SLOT_X, 3'd0, 8'd8, 6'd2, 2'd1, 3'd1, 16'd0);
    power_up(cfg, 1'b0);
    set_rates(100, 100, 100, 100);
    sweep_entries(cfg);
    own_row_windows(cfg);

    // Notifications inside the row, still at limit 2, so the third and fourth packets to a node wait for them
    for (int round = 0; round < 4; round++)
      for (int slot = 0; slot < 8; slot++)
        for (int hops = 1; hops < 8; hops++)
          void'(env.local_packet(slot, env.node_of_slot[slot] + 3'(hops), row, random_range(1, 3)));
    drain("notifications inside the row", 3000);

    // Light traffic, threshold 3, after a network reset that reloads every window
    cfg = make_cfg(row, RESET_SLOT_X, 3'd3, 8'd8, 6'd8, 2'd2, 3'd2, 16'd256);
    configure(cfg, "light traffic");
    noc_reset_pulse(16);
    resume_network(1'b1, "reload for light traffic");
    local_max_length = 2;
    y_max_length = 2;
    set_rates(8, 8, 100, 100);
    run_traffic(1500);
    drain("light traffic");
    $display("light traffic: %0d notifications and %0d data flits marked on Y, %0d notifications checked",
             env.notifications_marked, env.marks_seen, env.board.delivered_notifications);
    if (env.notifications_marked != 0)
      noc_fail($sformatf("light traffic with threshold 3: %0d notifications arrived marked", env.notifications_marked));

    // Windows, with the neighbour row holding notifications
    noc_reset_pulse(16);
    resume_network(1'b1, "reload for the window checks");
    model.reset_cfg(6'd8, 2'd2, 3'd2, 16'd256);
    model.cycle(1'b0, 6'd0, 1'b0, 6'd0, 1'b0, 1'b0);
    model.cycle(1'b0, 6'd0, 1'b0, 6'd0, 1'b0, 1'b1);
    cfg = make_cfg(row, RESET_SLOT_X, 3'd0, 8'd8, 6'd8, 2'd2, 3'd2, 16'd0);
    configure(cfg, "throttle constants");
    model.set_cfg(cfg.window_limit, cfg.decrease_shift, cfg.increase_step, cfg.timer_period);
    set_rates(100, 100, 100, 100);
    env.hold_notifications = 1;
    env.data_to_y[SIDE_YP][2] = 0;
    dest = {row + 3'd1, env.node_of_slot[2]};
    waiting = 40;
    for (int index = 0; index < waiting; index++)
      void'(env.local_packet(2, dest[2:0], dest[5:3], 1));
    expected = model_inject(model, dest, waiting);
    waiting -= expected;
    check_window("limit 8", expected);
    release_one(model, dest, 1'b0, expected, waiting);
    check_window("one notification", expected);
    for (int index = 0; index < 4; index++) begin
      release_one(model, dest, 1'b1, expected, waiting);
      check_window($sformatf("marked notification %0d", index + 1), expected);
    end
    release_one(model, dest, 1'b0, expected, waiting);
    release_one(model, dest, 1'b0, expected, waiting);
    check_window("two more notifications", expected);

    // Timer steps
    cfg.timer_period = 16'd2;
    configure(cfg, "timer period");
    model.set_cfg(cfg.window_limit, cfg.decrease_shift, cfg.increase_step, cfg.timer_period);
    seen = env.data_to_y[SIDE_YP][2];
    for (int cycle = 0; cycle < 600; cycle++) begin
      if (model.can_inject(dest) && waiting > 0) begin
        model.cycle(1'b1, dest, 1'b0, 6'd0, 1'b0);
        model_release.push_back(cycle);
        expected++;
        waiting--;
      end else begin
        model.cycle(1'b0, 6'd0, 1'b0, 6'd0, 1'b0);
      end
      @(posedge noc_clk);
      if (env.data_to_y[SIDE_YP][2] != seen) begin
        seen = env.data_to_y[SIDE_YP][2];
        release_cycle.push_back(env.cycle);
      end
    end
    release_cycle = bursts(release_cycle);
    model_release = bursts(model_release);
    $display("timer: %0d windows raised, %0d in the model", release_cycle.size(), model_release.size());
    if (release_cycle.size() != model_release.size())
      noc_fail($sformatf("timer: %0d windows raised, the model raises %0d", release_cycle.size(), model_release.size()));
    else if (release_cycle.size() > 1 && release_cycle[1] - release_cycle[0] != model_release[1] - model_release[0])
      noc_fail($sformatf("timer: windows raised %0d cycles apart, the model gives %0d", release_cycle[1] - release_cycle[0],
                         model_release[1] - model_release[0]));
    check_window("timer steps", expected);

    // Lower limit
    cfg.window_limit = 6'd2;
    cfg.timer_period = 16'd0;
    configure(cfg, "lower limit");
    model.set_cfg(cfg.window_limit, cfg.decrease_shift, cfg.increase_step, cfg.timer_period);
    while (model.get_count(dest) > 2)
      release_one(model, dest, 1'b0, expected, waiting);
    check_window("limit lowered to 2", expected);
    release_one(model, dest, 1'b0, expected, waiting);
    check_window("limit 2, one more notification", expected);
    release_one(model, dest, 1'b1, expected, waiting);
    check_window("limit 2, marked notification", expected);
    cfg.timer_period = 16'd2;
    configure(cfg, "timer on again");
    model.set_cfg(cfg.window_limit, cfg.decrease_shift, cfg.increase_step, cfg.timer_period);
    for (int cycle = 0; cycle < 300; cycle++) begin
      int injected = model_inject(model, dest, waiting);
      expected += injected;
      waiting -= injected;
      model.cycle(1'b0, 6'd0, 1'b0, 6'd0, 1'b0);
    end
    check_window("limit 2 after timer steps", expected);

    // The stored window keeps the lower limit
    cfg.window_limit = 6'd8;
    cfg.timer_period = 16'd0;
    configure(cfg, "limit raised again");
    model.set_cfg(cfg.window_limit, cfg.decrease_shift, cfg.increase_step, cfg.timer_period);
    while (env.held_notifications() > 0)
      release_one(model, dest, 1'b0, expected, waiting);
    check_window("limit raised to 8", expected);
    drain("throttle");

    // Marking under congestion
    cfg = make_cfg(row, RESET_SLOT_X, 3'd3, 8'd4, 6'd32, 2'd1, 3'd1, 16'd64);
    configure(cfg, "marking");
    for (int slot = 0; slot < 8; slot++)
      env.ports[SIDE_YP][slot].drain_percent = 35;
    env.check_marks = 1;
    traffic_mode = TRAFFIC_MARKING;
    run_traffic(1500);
    for (int slot = 0; slot < 8; slot++)
      env.ports[SIDE_YP][slot].drain_percent = 100;
    drain("marking", 6000);
    env.check_marks = 0;
    $display("marking: %0d flits checked against the model, %0d of them marked, %0d left unchecked at a timing boundary",
             env.marks_checked, env.marks_expected, env.marks_unchecked);
    if (env.marks_expected == 0 || env.marks_checked < 200)
      noc_fail("marking: the congested run did not exercise marking");
  endtask

  // DATELINES

  task automatic test_dateline();
    bit [2:0] rows[3] = '{3'd6, 3'd0, 3'd7};
    power_up(make_cfg(rows[0], RESET_SLOT_X, 3'd0, 8'd8, 6'd32, 2'd1, 3'd1, 16'd256), 1'b0);
    env.mark_in_percent = 10;
    set_rates(100, 100, 100, 85);
    foreach (rows[index]) begin
      if (index > 0)
        configure(make_cfg(rows[index], RESET_SLOT_X, 3'd0, 8'd8, 6'd32, 2'd1, 3'd1, 16'd256), "dateline row");
      traffic_mode = TRAFFIC_DATELINE;
      run_traffic(1000);
      drain($sformatf("dateline traffic in row %0d", rows[index]), 8000);
      $display("row %0d: %0d packets and %0d notifications delivered so far", rows[index], env.board.delivered_packets,
               env.board.delivered_notifications);
    end

    // Every output held while long packets queue behind it
    set_rates(100, 100, 0, 0);
    run_traffic(300);
    set_rates(100, 100, 100, 85);
    drain("outputs held", 8000);

    // Every Y+ output held while a short and a long packet from its own tile wait for it, so that the long one
    // fills one data VC of the local input. The second round starts with two short packets, and the long one
    // then takes the other data VC.
    for (int round = 0; round < 2; round++) begin
      for (int slot = 0; slot < 8; slot++) begin
        env.ports[SIDE_YP][slot].drain_percent = 0;
        for (int index = 0; index <= round; index++)
          void'(env.local_packet(slot, env.node_of_slot[slot], env.cfg.row_y + 3'd1, 2));
        void'(env.local_packet(slot, env.node_of_slot[slot], env.cfg.row_y + 3'd1, 20));
      end
      wait_noc(150);
      for (int slot = 0; slot < 8; slot++)
        env.ports[SIDE_YP][slot].drain_percent = 100;
      drain("Y+ outputs held", 3000);
    end
    for (int side = 0; side < 2; side++)
      for (int slot = 0; slot < 8; slot++)
        $display("VC use %s: %0d %0d %0d %0d flits on VC 0 to 3", channel_name(y_channel(side, slot)),
                 env.y_out_flits[side][slot][0], env.y_out_flits[side][slot][1], env.y_out_flits[side][slot][2],
                 env.y_out_flits[side][slot][3]);
  endtask

  // RESETS

  function automatic void offer_everywhere();
    for (int slot = 0; slot < 8; slot++)
      env.random_local_packet(slot, local_max_length);
  endfunction

  task automatic test_noc_reset();
    int cycles;
    int commit_noc_cycles;
    int step = 1;
    noc_cfg_t next;
    noc_cfg_t current;

    void'($value$plusargs("sweep_step=%d", step));
    cfg_a = make_cfg(3'd2, RESET_SLOT_X, 3'd0, 8'd8, 6'd32, 2'd1, 3'd1, 16'd256);
    cfg_b = make_cfg(3'd5, mirrored_slot_x(), 3'd0, 8'd8, 6'd32, 2'd1, 3'd1, 16'd256);
    power_up(cfg_a, 1'b0);
    set_rates(100, 100, 100, 100);

    // Alone in mid-traffic
    for (int round = 0; round < 3; round++) begin
      traffic_mode = TRAFFIC_RANDOM;
      traffic_on = 1;
      wait_noc(random_range(100, 300));
      noc_reset_pulse(16);
      offer_everywhere();
      resume_network(1'b1, "noc_rst_n mid-traffic");
      run_traffic(150);
      drain("after noc_rst_n");
    end

    // Between a register write and its commit
    write_cfg(cfg_b);
    noc_reset_pulse(16);
    offer_everywhere();
    resume_network(1'b1, "noc_rst_n before a commit");
    run_traffic(150);
    drain("noc_rst_n before a commit");
    write_commit();
    wait_not_busy(cycles, "commit after noc_rst_n");
    wait_noc(16);
    env.set_cfg(cfg_b);
    run_traffic(150);
    drain("commit after noc_rst_n");

    // In each noc_clk cycle of a commit
    commit_noc_cycles = cycles * 2000 / noc_period_ps + 8;
    current = cfg_b;
    for (int offset = 0; offset <= commit_noc_cycles; offset += step) begin
      next = same_cfg(current, cfg_a) ? cfg_b : cfg_a;
      write_cfg(next);
      write_commit();
      wait_noc(offset);
      noc_reset_pulse(16);
      env.set_cfg(next);
      offer_everywhere();
      resume_network(1'b1, $sformatf("noc_rst_n %0d cycles into a commit", offset));
      wait_not_busy(cycles, "commit with noc_rst_n");
      run_traffic(40);
      drain($sformatf("noc_rst_n %0d cycles into a commit", offset));
      current = next;
    end
    $display("noc_rst_n swept over %0d cycles of a commit", commit_noc_cycles + 1);

    // second COMMIT while the first waits for the noc side or is in progress
    for (int variant = 0; variant < 4; variant++) begin
      noc_cfg_t first = same_cfg(current, cfg_a) ? cfg_b : cfg_a;
      noc_cfg_t second = cfg_c_for(first);
      commit_in_reset(variant, current, first, second, next);
      current = next;
    end
  endtask

  // A third configuration, which differs from the given one in row and window limit
  function automatic noc_cfg_t cfg_c_for(noc_cfg_t base);
    noc_cfg_t cfg = base;
    cfg.row_y = base.row_y + 3'd1;
    cfg.window_limit = 6'd3;
    return cfg;
  endfunction

  // A COMMIT written while noc_rst_n is asserted stays pending until the noc side leaves reset, and then
  // loads the registers as they are. A second COMMIT merges with it, or follows a live handshake. Variant 0
  // commits twice in the reset, 1 writes other registers before the second, 2 commits before the reset
  // and again in it, and 3 commits again while the handshake after the reset is live.
  task automatic commit_in_reset(int variant, noc_cfg_t old_cfg, noc_cfg_t first, noc_cfg_t second,
                                 output noc_cfg_t result);
    string     where = $sformatf("second COMMIT, variant %0d", variant);
    bit [31:0] status;
    int        outcome;
    int        cycles;

    if (variant == 2) begin
      write_cfg(first);
      write_commit();
    end
    fork
      noc_reset_pulse(120);
      begin
        wait_hclk(3);
        if (variant != 2) begin
          write_cfg(first);
          write_commit();
        end
        if (variant == 1)
          write_cfg(second);
        if (variant != 3)
          write_commit();
        ahb_read(ADDR_STATUS, status);
        if (!status[0])
          noc_fail($sformatf("%s: STATUS.busy is 0 with a commit waiting for the network reset", where));
      end
    join
    expect_not_ready = 0;
    expect_no_output = 0;
    result = variant == 1 ? second : first;
    if (variant == 3) begin
      ahb_write(ADDR_ROW_Y, {29'd0, second.row_y});
      write_commit();
      result.row_y = second.row_y;
    end
    wait_not_busy(cycles, where);
    ahb_check(ADDR_STATUS, STATUS_CONFIGURED, {where, ": STATUS"});
    env.set_cfg(result);
    offer_everywhere();
    resume_network(1'b1, where);
    drain(where);
    probe_config(old_cfg, result, where, outcome);
    if (outcome != 1)
      noc_fail($sformatf("%s: the network kept the configuration from before the reset", where));
  endtask

  // Probe packets with open exits tell the two configurations apart by source fields, exit and window
  // limit. outcome is 1 for the new one.
  task automatic probe_config(input noc_cfg_t old_cfg, input noc_cfg_t new_cfg, input string where, output int outcome);
    row_packet route_probes[$];
    row_packet limit_probes[$];
    noc_cfg_t  candidates[2];
    int        votes[2];
    int        delivered;
    bit        fits;

    candidates[0] = old_cfg;
    candidates[1] = new_cfg;
    env.hold_notifications = 1;
    for (int slot = 0; slot < 8; slot++)
      route_probes.push_back(open_probe(slot, 3'd3, 3'd0));
    for (int index = 0; index < 5; index++)
      limit_probes.push_back(open_probe(0, 3'd6, 3'd0));
    wait_noc(250);

    votes = '{0, 0};
    foreach (route_probes[slot]) begin
      row_packet probe = route_probes[slot];
      if (probe.seen_channel < 0) begin
        noc_fail($sformatf("%s: probe from slot %0d never left the row", where, slot));
        continue;
      end
      fits = 0;
      foreach (candidates[which])
        if (head_src(flit_data(probe.seen_head)) == {candidates[which].row_y, slot_field(candidates[which].slot_x, slot)}
            && probe.seen_channel == exit_for(candidates[which], 3'd3, 3'd0)) begin
          votes[which]++;
          fits = 1;
        end
      if (!fits)
        noc_fail($sformatf("%s: probe from slot %0d left on %s with source (%0d,%0d), which fits neither configuration",
                           where, slot, channel_name(probe.seen_channel), head_src_x(flit_data(probe.seen_head)),
                           head_src_y(flit_data(probe.seen_head))));
    end
    outcome = votes[1] > votes[0] ? 1 : 0;
    if (votes[outcome] != 8)
      noc_fail($sformatf("%s: slots disagree on the configuration (%0d old, %0d new)", where, votes[0], votes[1]));

    delivered = 0;
    foreach (limit_probes[index])
      delivered += limit_probes[index].seen_channel >= 0;
    if (delivered != (candidates[outcome].window_limit < 5 ? candidates[outcome].window_limit : 5))
      noc_fail($sformatf("%s: %0d of 5 held packets left, the %s configuration has window limit %0d", where, delivered,
                         outcome ? "new" : "old", candidates[outcome].window_limit));
    env.set_cfg(candidates[outcome]);
    drain(where);
  endtask

  function automatic row_packet open_probe(int slot, bit [2:0] dest_x, bit [2:0] dest_y);
    row_packet probe = env.local_packet(slot, dest_x, dest_y, 1);
    probe.exit_channel = -1;
    probe.src_open = 1;
    probe.exit_vcs = 2'b11;
    probe.seen_channel = -1;
    return probe;
  endfunction

  function automatic int exit_for(noc_cfg_t cfg, bit [2:0] dest_x, bit [2:0] dest_y);
    int slot = 0;
    for (int index = 0; index < 8; index++)
      if (slot_field(cfg.slot_x, index) == dest_x)
        slot = index;
    if (dest_y == cfg.row_y)
      return local_channel(slot);
    return y_channel(goes_positive(cfg.row_y, dest_y) ? SIDE_YP : SIDE_YM, slot);
  endfunction

  task automatic test_ahb_reset();
    int       outcome;
    int       outcomes[2];
    int       commit_cycles;
    noc_cfg_t merged;

    cfg_a = make_cfg(3'd2, RESET_SLOT_X, 3'd0, 8'd8, 6'd32, 2'd1, 3'd1, 16'd256);
    cfg_b = make_cfg(3'd5, mirrored_slot_x(), 3'd0, 8'd8, 6'd3, 2'd1, 3'd1, 16'd0);
    power_up(cfg_a, 1'b0);
    set_rates(100, 100, 100, 100);

    // Alone in mid-traffic
    traffic_mode = TRAFFIC_RANDOM;
    traffic_on = 1;
    wait_noc(150);
    ahb_write(ADDR_ROW_Y, 32'd6);
    ahb_reset_pulse("hresetn mid-traffic");
    check_all_registers("after hresetn");
    ahb_check(ADDR_STATUS, 32'd0, "STATUS after hresetn");
    wait_noc(200);
    drain("hresetn mid-traffic");

    // Then noc_rst_n, with the reset snapshot
    noc_reset_pulse(16);
    offer_everywhere();
    resume_network(1'b0, "noc_rst_n after hresetn");
    wait_noc(400);
    first_commit(cfg_a, "commit after hresetn and noc_rst_n");
    run_traffic(150);
    drain("after the new commit");

    // In each hclk cycle of a commit
    write_cfg(cfg_a);
    write_commit();
    wait_not_busy(commit_cycles, "reference commit");
    outcomes = '{0, 0};
    for (int offset = 0; offset <= commit_cycles + 2; offset++) begin
      write_cfg(cfg_b);
      write_commit();
      wait_hclk(offset);
      ahb_reset_pulse($sformatf("hresetn %0d cycles into a commit", offset));
      settle_after_ahb_reset();
      probe_config(cfg_a, cfg_b, $sformatf("hresetn %0d cycles into a commit", offset), outcome);
      outcomes[outcome]++;
      configure(cfg_a, "restore");
    end
    $display("hresetn in each hclk cycle of a commit: %0d old, %0d new", outcomes[0], outcomes[1]);

    // In each hclk cycle of a commit pending behind another
    merged = cfg_a;
    merged.row_y = cfg_b.row_y;
    outcomes = '{0, 0};
    for (int offset = 0; offset <= commit_cycles + 2; offset++) begin
      write_commit();
      ahb_write(ADDR_ROW_Y, {29'd0, merged.row_y});
      write_commit();
      wait_hclk(offset);
      ahb_reset_pulse($sformatf("hresetn %0d cycles into a pending commit", offset));
      settle_after_ahb_reset();
      probe_config(cfg_a, merged, $sformatf("hresetn %0d cycles into a pending commit", offset), outcome);
      outcomes[outcome]++;
      configure(cfg_a, "restore");
    end
    $display("hresetn in each hclk cycle of a pending commit: %0d old, %0d new", outcomes[0], outcomes[1]);
  endtask

  task automatic settle_after_ahb_reset();
    int cycles;
    wait_not_busy(cycles, "commit with hresetn");
    ahb_check(ADDR_STATUS, 32'd0, "STATUS after hresetn during a commit");
    check_all_registers("registers after hresetn during a commit");
    wait_noc(32);
  endtask

  task automatic test_both_resets();
    noc_cfg_t next;
    cfg_a = make_cfg(3'd1, RESET_SLOT_X, 3'd0, 8'd8, 6'd32, 2'd1, 3'd1, 16'd256);
    cfg_b = make_cfg(3'd6, mirrored_slot_x(), 3'd0, 8'd8, 6'd32, 2'd1, 3'd1, 16'd256);
    power_up(cfg_a, 1'b1);
    set_rates(100, 100, 100, 100);
    run_traffic(200);
    drain("power-up traffic");

    for (int round = 0; round < 3; round++) begin
      next = round % 2 ? cfg_a : cfg_b;
      traffic_mode = TRAFFIC_RANDOM;
      traffic_on = 1;
      wait_noc(random_range(50, 250));
      ahb_write(ADDR_ROW_Y, $urandom);
      both_resets_pulse("both resets");
      check_all_registers("after both resets");
      ahb_check(ADDR_STATUS, 32'd0, "STATUS after both resets");
      env.set_cfg(next);
      offer_everywhere();
      resume_network(1'b0, "both resets");
      for (int slot = 0; slot < 8; slot++) begin
        random_y_packet(SIDE_YP, slot);
        random_y_packet(SIDE_YM, slot);
      end
      wait_noc(300);
      first_commit(next, "commit after both resets");
      run_traffic(150);
      drain("after both resets");
    end
    reset_orders();
  endtask

  // Both resets in several overlapping orders, from a configured snapshot with its handshake idle or live,
  // as after a power-up whose snapshot flops came up configured. The network must stay unconfigured until
  // the next commit.
  task automatic reset_order(int order, bit live, noc_cfg_t next, string where);
    real noc_at;
    real ahb_at;
    int  noc_cycles;
    int  ahb_cycles;
    int  cycles;

    case (order)
      0:       begin noc_at = 0.0;  ahb_at = 0.0;  noc_cycles = 16; ahb_cycles = 16; end
      1:       begin noc_at = 16.0; ahb_at = 0.0;  noc_cycles = 40; ahb_cycles = 16; end
      2:       begin noc_at = 0.0;  ahb_at = 10.0; noc_cycles = 80; ahb_cycles = 16; end
      3:       begin noc_at = 0.0;  ahb_at = 20.0; noc_cycles = 40; ahb_cycles = 16; end
      4:       begin noc_at = 30.0; ahb_at = 0.0;  noc_cycles = 16; ahb_cycles = 40; end
      default: begin noc_at = 16.0; ahb_at = 0.0;  noc_cycles = 16; ahb_cycles = 16; end
    endcase
    if (live) begin
      write_cfg(cfg_b);
      write_commit();
    end
    traffic_on = 0;
    #(random_fraction(noc_period_ps));
    fork
      begin
        #(noc_at);
        noc_rst_n = 0;
        enter_network_reset();
        hold_noc_reset(noc_cycles);
      end
      begin
        #(ahb_at);
        hresetn = 0;
        regs.hreset();
        #(ahb_cycles * 2.0);
        hresetn = 1;
        first_ahb_access(where);
      end
    join

    wait_not_busy(cycles, where);
    check_all_registers(where);
    ahb_check(ADDR_STATUS, 32'd0, {where, ": STATUS"});
    env.set_cfg(next);
    offer_everywhere();
    resume_network(1'b0, where);
    for (int slot = 0; slot < 8; slot++) begin
      random_y_packet(SIDE_YP, slot);
      random_y_packet(SIDE_YM, slot);
    end
    wait_noc(250);
    first_commit(next, {where, ": first commit"});
    run_traffic(100);
    drain(where);
  endtask

  task automatic reset_orders();
    noc_cfg_t next;
    for (int order = 0; order < 6; order++)
      for (int live = 0; live < 2; live++) begin
        next = (order + live) % 2 ? cfg_a : cfg_b;
        reset_order(order, live[0], next, $sformatf("reset order %0d from a %s snapshot", order,
                                                    live ? "live" : "configured"));
      end
  endtask

  // ORDER

  // Per tile, a data VC of the local input holds DATA_VC_DEPTH flits. After a network reset each compute
  // tile sends a short packet down, which goes, then a long one up into its held yp output. That one takes
  // the local input's second data VC, and the tile takes the short packet, the long one's flits that the
  // output's credits let out, a full VC and the two-flit queue, and no more.
  task automatic local_input_depth(noc_cfg_t cfg);
    localparam int LONG = 30;
    longint taken_before[8];
    int     expected = 2 + env.data_depth + env.data_depth + 2;

    noc_reset_pulse(16);
    resume_network(1'b1, "local input depth");
    for (int slot = 0; slot < 8; slot++) begin
      env.ports[SIDE_YP][slot].drain_percent = 0;
      taken_before[slot] = env.tiles[slot].accepted_flits;
      void'(env.local_packet(slot, env.node_of_slot[slot], cfg.row_y - 3'd1, 2));
      void'(env.local_packet(slot, env.node_of_slot[slot], cfg.row_y + 3'd1, LONG));
    end
    wait_noc(200);
    for (int slot = 0; slot < 8; slot++) begin
      longint taken = env.tiles[slot].accepted_flits - taken_before[slot];
      if (taken != expected || lcl_in_ready[slot] !== 1'b0)
        noc_fail($sformatf("local input depth: slot %0d took %0d flits behind its held yp output, expected %0d and lcl_in_ready low",
                           slot, taken, expected));
      env.ports[SIDE_YP][slot].drain_percent = 100;
    end
    drain("local input depth");
  endtask

  // Notifications for one tile from its yp and ym neighbours in the same cycle both reach its local unit, and
  // the throttle must count both. Window limit 2: two packets go to the node above
  // and two to the node below, the third to each waits, and one notification from each lets both go.
  task automatic paired_notifications(noc_cfg_t cfg);
    bit [5:0] up[8];
    bit [5:0] down[8];

    configure(cfg, "paired notifications");
    noc_reset_pulse(16);
    resume_network(1'b1, "paired notifications");
    env.hold_notifications = 1;
    foreach (env.pair_exits[slot, dest])
      env.pair_exits[slot][dest] = 0;
    for (int slot = 0; slot < 8; slot++) begin
      up[slot] = {cfg.row_y + 3'd1, env.node_of_slot[slot]};
      down[slot] = {cfg.row_y - 3'd1, env.node_of_slot[slot]};
      for (int index = 0; index < 3; index++) begin
        void'(env.local_packet(slot, up[slot][2:0], up[slot][5:3], 1));
        void'(env.local_packet(slot, down[slot][2:0], down[slot][5:3], 1));
      end
    end
    wait_noc(150);
    for (int slot = 0; slot < 8; slot++)
      if (env.pair_exits[slot][up[slot]] != 2 || env.pair_exits[slot][down[slot]] != 2)
        noc_fail($sformatf("paired notifications: slot %0d sent %0d up and %0d down at limit 2", slot,
                           env.pair_exits[slot][up[slot]], env.pair_exits[slot][down[slot]]));
    @(negedge noc_clk);
    for (int slot = 0; slot < 8; slot++) begin
      bit [5:0] own = {cfg.row_y, env.node_of_slot[slot]};
      env.release_for(own, up[slot], 1'b0);
      env.release_for(own, down[slot], 1'b0);
    end
    wait_noc(100);
    for (int slot = 0; slot < 8; slot++)
      if (env.pair_exits[slot][up[slot]] != 3 || env.pair_exits[slot][down[slot]] != 3)
        noc_fail($sformatf("paired notifications: slot %0d sent %0d up and %0d down after one notification from each",
                           slot, env.pair_exits[slot][up[slot]], env.pair_exits[slot][down[slot]]));
    drain("paired notifications", 4000);
  endtask

  // Single-flit probes whose heads meet in one router, all in the configured row:
  //   0  compute tile of slot 1 (node 7) to node 6 above, on slot 3's west VC 0
  //   1  ym neighbour of slot 3 on VC 0, on through slot 3's yp
  //   2  compute tile of slot 5 (node 5) to node 6 above, on slot 3's east input
  //   3  compute tile of slot 0 (node 0) to node 6 above, over the wrap link, so on slot 3's west VC 1
  //   4  compute tile of slot 5 to node 6 below
  //   5  yp neighbour of slot 4 (node 2) on VC 1, on through its ym
  //   6  compute tile of slot 4 to node 2 below, on its ym
  function automatic row_packet probe(int kind);
    bit [2:0]  row = env.cfg.row_y;
    row_packet packet;
    case (kind)
      0: packet = env.local_packet(1, 3'd6, row + 3'd1, 1);
      1: begin
        packet = env.y_packet(3, SIDE_YM, 1'b0, 1'b0, 1);
        packet.force_lane = 0;
      end
      2: packet = env.local_packet(5, 3'd6, row + 3'd1, 1);
      3: packet = env.local_packet(0, 3'd6, row + 3'd1, 1);
      4: packet = env.local_packet(5, 3'd6, row - 3'd1, 1);
      5: begin
        packet = env.y_packet(4, SIDE_YP, 1'b0, 1'b0, 1);
        packet.force_lane = 1;
      end
      default: packet = env.local_packet(4, 3'd2, row - 3'd1, 1);
    endcase
    return packet;
  endfunction

  task automatic probe_alone(input int kind, output longint latency, input string where);
    row_packet packet;
    longint    offered;
    @(negedge noc_clk);
    offered = env.cycle;
    packet = probe(kind);
    while (packet.head_exit_cycle == 0 && env.cycle - offered < 100)
      @(posedge noc_clk);
    latency = packet.head_exit_cycle - offered;
    if (packet.head_exit_cycle == 0)
      noc_fail($sformatf("%s: probe %0d did not leave", where, kind));
    drain(where);
  endtask

  // After a network reset the earlier probes go one at a time, and then probes a and b are offered so that
  // their heads reach the router in one cycle, as their latencies alone give.
  task automatic meeting(input int earlier[$], input int a, input int b, output row_packet first,
                         output row_packet second, input string where);
    longint latency_a;
    longint latency_b;
    longint ignored;
    int     lead;

    noc_reset_pulse(16);
    resume_network(1'b1, where);
    probe_alone(a, latency_a, where);
    probe_alone(b, latency_b, where);
    noc_reset_pulse(16);
    resume_network(1'b1, where);
    foreach (earlier[index])
      probe_alone(earlier[index], ignored, where);
    lead = int'(latency_a - latency_b);
    @(negedge noc_clk);
    if (lead >= 0) begin
      first = probe(a);
      repeat (lead) @(negedge noc_clk);
      second = probe(b);
    end else begin
      second = probe(b);
      repeat (-lead) @(negedge noc_clk);
      first = probe(a);
    end
    wait_noc(60);
    if (first.head_exit_cycle == 0 || second.head_exit_cycle == 0)
      noc_fail($sformatf("%s: a probe did not leave", where));
    $display("%s: probes %0d and %0d took %0d and %0d cycles alone, left on VC %0d in cycle %0d and VC %0d in cycle %0d",
             where, a, b, latency_a, latency_b, flit_vc(first.seen_head), first.head_exit_cycle,
             flit_vc(second.seen_head), second.head_exit_cycle);
    drain(where);
  endtask

  // VC allocation at slot 3's yp VC 0 after the head from west VC 1 (request slot 1) had it. Round robin
  // serves slots 2 to 7 next, so ym VC 0 (slot 4) goes ahead of west VC 0 (slot 0), and east VC 1 (slot 3)
  // ahead of ym VC 0. The ym probe can only take VC 0, and the others take VC 1 when they lose.
  // Switch allocation at slot 4's ym output, whose arbiter keeps its place over idle cycles: after yp
  // (request slot 2) was served, the local input (slot 3) goes ahead of yp.
  task automatic allocation_order();
    row_packet  west;
    row_packet  ym;
    row_packet  east;
    row_packet  local_head;
    row_packet  yp;
    round_robin yp_first;
    round_robin ym_output;

    yp_first = new(8);
    yp_first.advance(1);
    meeting('{3}, 0, 1, west, ym, "yp VC 0 of slot 3, west VC 0 against ym VC 0");
    if (yp_first.pick(8'b0001_0001) != 4 || flit_vc(ym.seen_head) != 2'd0 || flit_vc(west.seen_head) != 2'd1)
      noc_fail("allocation order: ym VC 0 did not take yp VC 0 ahead of west VC 0 after west VC 1");

    yp_first = new(8);
    yp_first.advance(1);
    meeting('{4, 4, 3}, 2, 1, east, ym, "yp VC 0 of slot 3, east VC 1 against ym VC 0");
    if (yp_first.pick(8'b0001_1000) != 3 || flit_vc(east.seen_head) != 2'd0 || east.head_exit_cycle >= ym.head_exit_cycle)
      noc_fail("allocation order: east VC 1 did not take yp VC 0 ahead of ym VC 0 after west VC 1");

    ym_output = new(4);
    ym_output.advance(2);
    meeting('{5}, 6, 5, local_head, yp, "ym output of slot 4, local against yp");
    if (ym_output.pick(4'b1100) != 3 || local_head.head_exit_cycle + 1 != yp.head_exit_cycle)
      noc_fail("allocation order: the local input did not go ahead of yp at ym after yp was served");
  endtask

  // A timer step raises the window of its own entry only. Entry 9 (node 1 of row 1) is cut to 1 by two
  // marked notifications soon after the configuration, and its second head then waits for the pointer to
  // reach entry 9, at step 10 of the timer.
  task automatic timer_entry(noc_cfg_t cfg);
    localparam int PERIOD = 40;
    bit [5:0] entry = {3'd1, 3'd1};
    longint   configured_at;

    cfg.window_limit = 6'd2;
    cfg.timer_period = 16'(PERIOD);
    configure(cfg, "timer entry");
    noc_reset_pulse(16);
    resume_network(1'b1, "timer entry");
    configured_at = env.cycle;
    env.hold_notifications = 1;
    foreach (env.pair_exits[slot, dest])
      env.pair_exits[slot][dest] = 0;
    for (int slot = 0; slot < 8; slot++)
      for (int index = 0; index < 2; index++)
        void'(env.local_packet(slot, entry[2:0], entry[5:3], 1));
    wait_noc(40);
    @(negedge noc_clk);
    for (int slot = 0; slot < 8; slot++)
      for (int index = 0; index < 2; index++)
        env.release_for({cfg.row_y, env.node_of_slot[slot]}, entry, 1'b1);
    wait_noc(40);
    for (int slot = 0; slot < 8; slot++)
      for (int index = 0; index < 2; index++)
        void'(env.local_packet(slot, entry[2:0], entry[5:3], 1));
    while (env.cycle < configured_at + 8 * PERIOD)
      @(posedge noc_clk);
    for (int slot = 0; slot < 8; slot++)
      if (env.pair_exits[slot][entry] != 3)
        noc_fail($sformatf("timer entry: slot %0d sent %0d packets to entry 9 before its timer step, expected 3", slot,
                           env.pair_exits[slot][entry]));
    while (env.cycle < configured_at + 12 * PERIOD)
      @(posedge noc_clk);
    for (int slot = 0; slot < 8; slot++)
      if (env.pair_exits[slot][entry] != 4)
        noc_fail($sformatf("timer entry: slot %0d sent %0d packets to entry 9 after its timer step, expected 4", slot,
                           env.pair_exits[slot][entry]));
    drain("timer entry", 4000);
  endtask

  task automatic test_order();
    noc_cfg_t cfg = make_cfg(3'd4, RESET_SLOT_X, 3'd0, 8'd8, 6'd2, 2'd1, 3'd1, 16'd0);

    power_up(make_cfg(3'd4, RESET_SLOT_X, 3'd0, 8'd8, 6'd32, 2'd1, 3'd1, 16'd256), 1'b0);
    set_rates(100, 100, 100, 100);
    local_input_depth(env.cfg);
    allocation_order();
    paired_notifications(cfg);
    timer_entry(cfg);
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($value$plusargs("max_errors=%d", error_limit));
    void'($urandom(seed));
    env = new();
    regs = new();
    $display("test %s, seed %0d, noc_clk %0d ps, hclk phase %0d ps, data VC depth %0d", test_name, seed,
             $rtoi(period_ns * 1000.0 + 0.5), hclk_phase_ps, env.data_depth);

    case (test_name)
      "workload":    test_workload();
      "link":        test_link();
      "latency":     test_latency();
      "registers":   test_registers();
      "throttle":    test_throttle();
      "dateline":    test_dateline();
      "noc_reset":   test_noc_reset();
      "ahb_reset":   test_ahb_reset();
      "both_resets": test_both_resets();
      "order":       test_order();
      default:       noc_fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end of test");
    $display("%0d packets, %0d flits and %0d notifications checked in %0d noc_clk cycles",
             env.board.delivered_packets, env.board.delivered_flits, env.board.delivered_notifications, env.cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
