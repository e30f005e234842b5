// Snapshot of the configuration registers and its handshake into noc_clk.
module cfg_cdc (
  // hclk side
  input  wire        hclk,
  input  wire        hclk_rst_n,
  input  wire        commit,
  input  wire [64:0] register_image,
  output wire        status_busy,
  output wire        status_configured,

  // noc_clk side
  input  wire        noc_clk,
  input  wire        noc_rst_n,
  output wire [65:0] shadow              // {configured, register image}
);

  localparam [64:0] RESET_IMAGE = {3'd0, 24'h8E_AC78, 3'd0, 8'd8, 6'd32, 2'd1, 3'd1, 16'd256};

  reg         request;                  // hclk, never reset by hresetn
  reg         pending;
  reg  [65:0] snapshot;
  wire        ack_hclk;
  wire        armed_hclk;
  wire        want_hclk;
  reg         ack;                      // noc_clk
  reg         armed;
  reg         loaded;
  reg         want;
  reg  [65:0] shadow_value;
  wire        request_noc;

  // HCLK SIDE
  sync_cell u_sync_ack (
    .clk (hclk),
    .d   (ack),
    .q   (ack_hclk)
  );

  sync_cell u_sync_armed (
    .clk (hclk),
    .d   (armed),
    .q   (armed_hclk)
  );

  sync_cell u_sync_want (
    .clk (hclk),
    .d   (want),
    .q   (want_hclk)
  );

  // A commit still pending when hresetn arrives is dropped, not loaded.
  wire idle = ~request & ~ack_hclk;
  wire load = idle & armed_hclk & pending & hclk_rst_n;
  wire start = idle & armed_hclk & ((pending & hclk_rst_n) | want_hclk);

  always @(posedge hclk) begin
    if (request & ack_hclk) begin
      request <= 1'b0;
    end else if (!armed_hclk) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (!hclk_rst_n) begin
      pending <= 1'b0;
    end else if (commit) begin
      pending <= 1'b1;
    end else if (load) begin
      pending <= 1'b0;
    end
  end

  // The request and the snapshot ignore hresetn while a handshake is live,
  // so a commit reaches the network whole or not at all.
  always @(posedge hclk) begin
    if (load) begin
      snapshot <= {1'b1, register_image};
    end else if (!hclk_rst_n && idle) begin
      snapshot <= {1'b0, RESET_IMAGE};
    end
  end

  assign status_busy = pending | request | ack_hclk;
  assign status_configured = snapshot[65];

  // NOC_CLK SIDE
  sync_cell u_sync_request (
    .clk (noc_clk),
    .d   (request),
    .q   (request_noc)
  );

  wire capture = armed & request_noc & ~ack;
  wire armed_next = armed | ~request_noc;
  wire loaded_next = loaded | capture;

  always @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      armed <= 1'b0;
      loaded <= 1'b0;
      want <= 1'b0;
      ack <= 1'b0;
    end else begin
      armed <= armed_next;
      loaded <= loaded_next;
      want <= armed_next & ~loaded_next;
      if (capture) begin
        ack <= 1'b1;
      end else if (!request_noc) begin
        ack <= 1'b0;
      end
    end
  end

  // Qualified crossing: the snapshot is stable whenever the synchronized
  // request enables this capture.
  always @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      shadow_value <= {1'b0, RESET_IMAGE};
    end else if (capture) begin
      shadow_value <= snapshot;
    end
  end

  assign shadow = shadow_value;

endmodule
