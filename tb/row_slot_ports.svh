// SLOT SIGNALS
// Index 0 of the Y arrays is yp_, index 1 ym_.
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

initial
  for (int slot = 0; slot < 8; slot++) begin
    for (int side = 0; side < 2; side++) begin
      y_in_flit[side][slot] = '0;
      y_in_valid[side][slot] = 1'b0;
      y_in_credit[side][slot] = '0;
    end
    lcl_in_valid[slot] = 1'b0;
    lcl_in_head[slot] = 1'b0;
    lcl_in_tail[slot] = 1'b0;
    lcl_in_user[slot] = '0;
    lcl_in_data[slot] = '0;
    lcl_out_ready[slot] = 1'b1;
  end

// SLOT PORTS
`define ROW_SLOT_PORTS(s) \
    .yp_in_flit_``s (y_in_flit[0][s]), \
    .yp_in_valid_``s (y_in_valid[0][s]), \
    .yp_out_credit_``s (y_out_credit[0][s]), \
    .yp_out_flit_``s (y_out_flit[0][s]), \
    .yp_out_valid_``s (y_out_valid[0][s]), \
    .yp_in_credit_``s (y_in_credit[0][s]), \
    .ym_in_flit_``s (y_in_flit[1][s]), \
    .ym_in_valid_``s (y_in_valid[1][s]), \
    .ym_out_credit_``s (y_out_credit[1][s]), \
    .ym_out_flit_``s (y_out_flit[1][s]), \
    .ym_out_valid_``s (y_out_valid[1][s]), \
    .ym_in_credit_``s (y_in_credit[1][s]), \
    .lcl_in_valid_``s (lcl_in_valid[s]), \
    .lcl_in_ready_``s (lcl_in_ready[s]), \
    .lcl_in_head_``s (lcl_in_head[s]), \
    .lcl_in_tail_``s (lcl_in_tail[s]), \
    .lcl_in_user_``s (lcl_in_user[s]), \
    .lcl_in_data_``s (lcl_in_data[s]), \
    .lcl_out_valid_``s (lcl_out_valid[s]), \
    .lcl_out_ready_``s (lcl_out_ready[s]), \
    .lcl_out_head_``s (lcl_out_head[s]), \
    .lcl_out_tail_``s (lcl_out_tail[s]), \
    .lcl_out_mark_``s (lcl_out_mark[s]), \
    .lcl_out_user_``s (lcl_out_user[s]), \
    .lcl_out_data_``s (lcl_out_data[s])
