// One direction of a folded X link: two flit stages and one credit stage.
module link_pipe (
  input  wire         clk,
  input  wire         sender_rst_n,   // from the sender slot's cfg_pipe
  input  wire         receiver_rst_n, // from the receiver slot's cfg_pipe
  input  wire [135:0] in_flit,
  input  wire         in_valid,
  output wire [135:0] out_flit,
  output wire         out_valid,
  input  wire [2:0]   in_credit,      // from the receiver
  output wire [2:0]   out_credit      // to the sender
);

  reg [135:0] flit_stage1;            // beside the sender
  reg         valid_stage1;
  reg [135:0] flit_stage2;            // beside the receiver
  reg         valid_stage2;
  reg [2:0]   credit_stage1;          // beside the receiver

  // FLIT
  always @(posedge clk) begin
    flit_stage1 <= in_flit;
    flit_stage2 <= flit_stage1;
  end

  // Each register takes the reset of the slot it sits beside, so no reset
  // net crosses a tile. Every cfg_pipe has the same depth, so both resets
  // end in the same cycle.
  always @(posedge clk) begin
    if (!sender_rst_n) begin
      valid_stage1 <= 1'b0;
    end else begin
      valid_stage1 <= in_valid;
    end
  end

  always @(posedge clk) begin
    if (!receiver_rst_n) begin
      valid_stage2 <= 1'b0;
    end else begin
      valid_stage2 <= valid_stage1;
    end
  end

  // CREDIT
  // The sender tile registers its credit input, which is the second stage
  // of the credit return. The folded credit loop stays at 7 cycles.
  always @(posedge clk) begin
    credit_stage1[1:0] <= in_credit[1:0];
  end

  always @(posedge clk) begin
    if (!receiver_rst_n) begin
      credit_stage1[2] <= 1'b0;
    end else begin
      credit_stage1[2] <= in_credit[2];
    end
  end

  assign out_flit = flit_stage2;
  assign out_valid = valid_stage2;
  assign out_credit = credit_stage1;

endmodule
