// Register pipe carrying the network reset and one slot's configuration.
module cfg_pipe (
  input  wire        clk,
  input  wire        rst_n_in,
  input  wire [44:0] cfg_in,
  output wire        rst_n_out,
  output wire [44:0] cfg_out
);

  // Every slot has the same number of stages, so all tiles and link
  // registers leave reset and take a new configuration in the same cycle.
  // The stages carry values only and have no reset of their own.
  reg [45:0] stage1;
  reg [45:0] stage2;
  reg [45:0] stage3;
  reg [45:0] stage4;

  always @(posedge clk) begin
    stage1 <= {rst_n_in, cfg_in};
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign rst_n_out = stage4[45];
  assign cfg_out = stage4[44:0];

endmodule
