// Round-robin arbiter with a one-cycle grant and a registered priority mask.
module rr_arbiter #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] request,
  input  wire             advance,  // move priority past the current grant
  output wire [WIDTH-1:0] grant
);

  // Bit k of the mask is set when index k follows the last grant, so those
  // indices are served first. Bit 0 never follows a grant and is not stored.
  reg  [WIDTH-1:1] mask;
  wire [WIDTH-1:0] priority_high;
  wire [WIDTH-1:1] mask_next;

  assign priority_high = {mask, 1'b0};

  // GRANT
  // The precedence between every pair of indices comes from the mask flops
  // alone, so the request path is one AND-OR deep.
  genvar i;
  genvar j;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : slot
      wire [WIDTH-1:0] ahead;
      for (j = 0; j < WIDTH; j = j + 1) begin : pair
        if (j < i) begin : lower
          assign ahead[j] = priority_high[j] | ~priority_high[i];
        end else if (j > i) begin : upper
          assign ahead[j] = priority_high[j] & ~priority_high[i];
        end else begin : self
          assign ahead[j] = 1'b0;
        end
      end
      assign grant[i] = request[i] & ~|(request & ahead);
    end
  endgenerate

  // PRIORITY UPDATE
  generate
    for (i = 1; i < WIDTH; i = i + 1) begin : next
      assign mask_next[i] = |grant[i-1:0];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      mask <= {(WIDTH-1){1'b0}};
    end else if (advance) begin
      mask <= mask_next;
    end
  end

endmodule
