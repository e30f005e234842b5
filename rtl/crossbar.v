// Five-port flit crossbar without U-turn paths.
module crossbar (
  input  wire [669:0] in_flit,       // input p at p*134, flits without the VC field
  input  wire [19:0]  select,        // output o, one-hot over the other four inputs
  output wire [669:0] out_flit       // output o at o*134
);

  // Select bit o*4+q picks input q below output o and input q+1 above it.
  genvar o;
  genvar q;
  generate
    for (o = 0; o < 5; o = o + 1) begin : output_port
      wire [133:0] terms [0:3];

      for (q = 0; q < 4; q = q + 1) begin : slot
        localparam INPUT = (q < o) ? q : q + 1;

        assign terms[q] = {134{select[o*4+q]}} & in_flit[INPUT*134 +: 134];
      end

      assign out_flit[o*134 +: 134] = terms[0] | terms[1] | terms[2] | terms[3];
    end
  endgenerate

endmodule
