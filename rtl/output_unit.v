// Output port of the router with downstream credit counters and congestion marking.
module output_unit #(
  parameter OUTPUT_REGISTER = 1,   // register the outgoing flit
  parameter CREDITS_VC0     = 5,
  parameter CREDITS_VC1     = 5,
  parameter CREDITS_VC2     = 2,
  parameter CREDITS_VC3     = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire [2:0]   cfg_mark_threshold,
  input  wire [7:0]   cfg_mark_window,

  // credits
  input  wire [2:0]   in_credit,
  input  wire [3:0]   credit_dec,     // a flit won this output VC in switch allocation
  output wire [3:0]   credit_ok,

  // switch traversal
  input  wire [133:0] xbar_flit,      // flit without its VC field
  output wire [135:0] out_flit,
  output wire         out_valid
);

  localparam [11:0] CREDITS = {CREDITS_VC3[2:0], CREDITS_VC2[2:0], CREDITS_VC1[2:0], CREDITS_VC0[2:0]};

  reg  [2:0]   credit_return;
  wire [3:0]   increment;
  wire [1:0]   mark_ready;
  reg  [3:0]   st_vc;                 // one-hot output VC of the flit in traversal
  wire         st_valid;
  wire [1:0]   st_vc_index;
  wire         mark_now;
  wire [135:0] st_flit;

  // CREDIT INPUT
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 3'd0;
    end else begin
      credit_return <= in_credit;
    end
  end

  // CREDIT COUNTERS
  // The decrement is the late switch allocator grant, so it only selects
  // between two precomputed next values. A returned credit is usable in the
  // cycle it is counted.
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : vc
      localparam [2:0] INITIAL = CREDITS[k*3 +: 3];

      reg  [2:0] count;
      reg        nonzero;
      wire [2:0] count_plus;
      wire       more_than_one;

      assign increment[k] = credit_return[2] & (credit_return[1:0] == k);
      assign count_plus = count + {2'b00, increment[k]};
      assign more_than_one = (count > 3'd1) | ((count == 3'd1) & increment[k]);

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= INITIAL;
          nonzero <= (INITIAL != 3'd0);
        end else if (credit_dec[k]) begin
          count <= count_plus - 3'd1;
          nonzero <= more_than_one;
        end else begin
          count <= count_plus;
          nonzero <= nonzero | increment[k];
        end
      end

      assign credit_ok[k] = nonzero | increment[k];

      // data VC marking
      if (k < 2) begin : marking
        reg  [7:0] run;
        wire       below;

        assign below = (count < cfg_mark_threshold);

        always @(posedge clk) begin
          if (!rst_n) begin
            run <= 8'd0;
          end else if (!below) begin
            run <= 8'd0;
          end else if (run != 8'd255) begin
            run <= run + 8'd1;
          end
        end

        assign mark_ready[k] = below & (run >= cfg_mark_window);
      end
    end
  endgenerate

  // SWITCH TRAVERSAL
  always @(posedge clk) begin
    if (!rst_n) begin
      st_vc <= 4'd0;
    end else begin
      st_vc <= credit_dec;
    end
  end

  assign st_valid = |st_vc;
  assign st_vc_index = {st_vc[3] | st_vc[2], st_vc[3] | st_vc[1]};
  assign mark_now = |(st_vc[1:0] & mark_ready);
  assign st_flit = {xbar_flit[133:131], xbar_flit[130] | mark_now, xbar_flit[129:128], st_vc_index, xbar_flit[127:0]};

  // OUTPUT
  generate
    if (OUTPUT_REGISTER) begin : registered_out
      wire         gated_clk;
      reg  [135:0] flit_reg;
      reg          valid_reg;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (st_valid),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        flit_reg <= st_flit;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_reg <= 1'b0;
        end else begin
          valid_reg <= st_valid;
        end
      end

      assign out_flit = flit_reg;
      assign out_valid = valid_reg;
    end else begin : direct_out
      assign out_flit = st_flit;
      assign out_valid = st_valid;
    end
  endgenerate

endmodule
