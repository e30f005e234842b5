// Synchronizer for an active-low reset input.
module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n_out
);

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_out)
  );

endmodule
