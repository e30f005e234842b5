// AHB-Lite slave holding the row's configuration registers.
module ahb_regs (
  input  wire        hclk,
  input  wire        rst_n,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire [31:0] ahb_hrdata,
  output wire [64:0] register_image,  // ROW_Y, SLOT_X, MARK, THROTTLE, TIMER
  output wire        commit,
  input  wire        status_busy,
  input  wire        status_configured
);

  localparam [31:0] ID_VALUE = 32'h4E4F_C001;

  localparam [2:0] INDEX_ID       = 3'd0;
  localparam [2:0] INDEX_ROW_Y    = 3'd1;
  localparam [2:0] INDEX_SLOT_X   = 3'd2;
  localparam [2:0] INDEX_MARK     = 3'd3;
  localparam [2:0] INDEX_THROTTLE = 3'd4;
  localparam [2:0] INDEX_TIMER    = 3'd5;
  localparam [2:0] INDEX_COMMIT   = 3'd6;
  localparam [2:0] INDEX_STATUS   = 3'd7;

  reg         ready_out;
  reg         write_phase;
  reg         read_phase;
  reg         error_first;
  reg         error_second;
  reg         phase_mapped;           // address below 0x20
  reg  [2:0]  phase_index;
  reg  [2:0]  row_y;
  reg  [23:0] slot_x;
  reg  [2:0]  mark_threshold;
  reg  [7:0]  mark_window;
  reg  [5:0]  window_limit;
  reg  [1:0]  decrease_shift;
  reg  [2:0]  increase_step;
  reg  [15:0] timer_period;
  reg  [31:0] read_word;

  // ADDRESS PHASE
  // The slave takes no transfer until its own HREADYOUT is high, so nothing
  // is accepted in the cycles after reset while HREADY comes from elsewhere.
  wire transfer = ahb_hsel & ahb_htrans[1] & ahb_hready & ready_out;
  wire aligned = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  wire accept = transfer & aligned;
  wire reject = transfer & ~aligned;

  always @(posedge hclk) begin
    if (!rst_n) begin
      ready_out <= 1'b0;
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      ready_out <= ~reject;
      write_phase <= accept & ahb_hwrite;
      read_phase <= accept & ~ahb_hwrite;
      error_first <= reject;
      error_second <= error_first;
    end
  end

  always @(posedge hclk) begin
    if (accept) begin
      phase_mapped <= (ahb_haddr[11:5] == 7'd0);
      phase_index <= ahb_haddr[4:2];
    end
  end

  assign ahb_hreadyout = ready_out;
  assign ahb_hresp = error_first | error_second;

  // REGISTER WRITES
  wire write_row_y = write_phase & phase_mapped & (phase_index == INDEX_ROW_Y);
  wire write_slot_x = write_phase & phase_mapped & (phase_index == INDEX_SLOT_X);
  wire write_mark = write_phase & phase_mapped & (phase_index == INDEX_MARK);
  wire write_throttle = write_phase & phase_mapped & (phase_index == INDEX_THROTTLE);
  wire write_timer = write_phase & phase_mapped & (phase_index == INDEX_TIMER);
  wire write_commit = write_phase & phase_mapped & (phase_index == INDEX_COMMIT);

  always @(posedge hclk) begin
    if (!rst_n) begin
      row_y <= 3'd0;
    end else if (write_row_y) begin
      row_y <= ahb_hwdata[2:0];
    end
  end

  always @(posedge hclk) begin
    if (!rst_n) begin
      slot_x <= 24'h8E_AC78;
    end else if (write_slot_x) begin
      slot_x <= ahb_hwdata[23:0];
    end
  end

  always @(posedge hclk) begin
    if (!rst_n) begin
      mark_threshold <= 3'd0;
      mark_window <= 8'd8;
    end else if (write_mark) begin
      mark_threshold <= ahb_hwdata[2:0];
      mark_window <= ahb_hwdata[15:8];
    end
  end

  always @(posedge hclk) begin
    if (!rst_n) begin
      window_limit <= 6'd32;
      decrease_shift <= 2'd1;
      increase_step <= 3'd1;
    end else if (write_throttle) begin
      window_limit <= ahb_hwdata[5:0];
      decrease_shift <= ahb_hwdata[9:8];
      increase_step <= ahb_hwdata[18:16];
    end
  end

  always @(posedge hclk) begin
    if (!rst_n) begin
      timer_period <= 16'd256;
    end else if (write_timer) begin
      timer_period <= ahb_hwdata[15:0];
    end
  end

  assign commit = write_commit & ahb_hwdata[0];

  assign register_image = {row_y, slot_x, mark_threshold, mark_window,
                           window_limit, decrease_shift, increase_step, timer_period};

  // READ DATA
  always @(*) begin
    case (phase_index)
      INDEX_ID:       read_word = ID_VALUE;
      INDEX_ROW_Y:    read_word = {29'd0, row_y};
      INDEX_SLOT_X:   read_word = {8'd0, slot_x};
      INDEX_MARK:     read_word = {16'd0, mark_window, 5'd0, mark_threshold};
      INDEX_THROTTLE: read_word = {13'd0, increase_step, 6'd0, decrease_shift, 2'd0, window_limit};
      INDEX_TIMER:    read_word = {16'd0, timer_period};
      INDEX_STATUS:   read_word = {30'd0, status_configured, status_busy};
      default:        read_word = 32'd0;
    endcase
  end

  assign ahb_hrdata = (read_phase & phase_mapped) ? read_word : 32'd0;

endmodule
