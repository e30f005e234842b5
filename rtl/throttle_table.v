// Per-destination injection window and in-flight count with the recovery timer.
module throttle_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        initialize,        // tile not yet configured
  input  wire [5:0]  window_limit,
  input  wire [1:0]  decrease_shift,
  input  wire [2:0]  increase_step,
  input  wire [15:0] timer_period,
  input  wire        timer_off,         // period of 0

  // injection
  input  wire [5:0]  inject_dest,       // {dest_y, dest_x}
  output wire        inject_allowed,
  input  wire        inject,

  // notification
  input  wire        notify,
  input  wire [5:0]  notify_source,     // {src_y, src_x}
  input  wire        notify_mark
);

  wire [383:0] window_flat;
  wire [383:0] count_flat;
  reg  [15:0]  timer;                  // cycles since the last step
  reg  [5:0]   pointer;

  // LOOKUP
  wire [5:0] inject_window = window_flat[inject_dest*6 +: 6];
  wire [5:0] inject_count = count_flat[inject_dest*6 +: 6];
  wire [5:0] notify_window = window_flat[notify_source*6 +: 6];
  wire [5:0] notify_count = count_flat[notify_source*6 +: 6];
  wire [5:0] pointer_window = window_flat[pointer*6 +: 6];

  assign inject_allowed = (inject_count < inject_window) & (inject_count < window_limit);

  // TIMER
  // The compare for the next cycle is registered, so the step reaches the
  // 64 entry enables from a flop. A new period therefore decides steps from
  // the cycle after it arrives, except that a period of 0 stops them at once.
  reg         step_due;
  wire        step = step_due & ~initialize & ~timer_off;
  wire [15:0] timer_next = (initialize | timer_off | step) ? 16'd0 : timer + 16'd1;
  wire [16:0] timer_next_plus_one = {1'b0, timer_next} + 17'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      timer <= 16'd0;
      step_due <= 1'b0;
    end else begin
      timer <= timer_next;
      step_due <= ~timer_off & (timer_next_plus_one >= {1'b0, timer_period});
    end
  end

  always @(posedge clk) begin
    if (!rst_n || initialize) begin
      pointer <= 6'd0;
    end else if (step) begin
      pointer <= pointer + 6'd1;
    end
  end

  // COUNT UPDATE
  // An injection and a notification on the same entry cancel, which also
  // covers a count of zero.
  wire same_entry = inject & (inject_dest == notify_source);
  wire [5:0] count_raised = inject_count + 6'd1;
  wire [5:0] count_lowered = (same_entry | (notify_count == 6'd0)) ? notify_count : notify_count - 6'd1;

  // WINDOW UPDATE
  // W - (W >> shift) is at least 1 unless W is 0 or the shift is 0, so the
  // floor of 1 is a select rather than a compare.
  wire [5:0] window_shifted = notify_window >> decrease_shift;
  wire       floor_one = (notify_window == 6'd0) | (decrease_shift == 2'd0);
  wire [5:0] window_decreased = floor_one ? 6'd1 : notify_window - window_shifted;
  wire [6:0] increase_sum = {1'b0, pointer_window} + {4'd0, increase_step};
  wire [5:0] window_increased = (increase_sum > {1'b0, window_limit}) ? window_limit : increase_sum[5:0];

  // ENTRIES
  genvar e;
  generate
    for (e = 0; e < 64; e = e + 1) begin : entry
      localparam [5:0] INDEX = e;
      wire       hit_inject = inject & (inject_dest == INDEX);
      wire       hit_notify = notify & (notify_source == INDEX);
      wire       hit_timer = step & (pointer == INDEX);
      wire       count_enable = initialize | hit_inject | hit_notify;
      wire       window_enable = initialize | hit_timer | (hit_notify & notify_mark);
      wire       count_clk;
      wire       window_clk;
      reg  [5:0] count;
      reg  [5:0] window;

      clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
      );

      clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_enable),
        .test_enable (test_enable),
        .gated_clk   (window_clk)
      );

      always @(posedge count_clk) begin
        if (initialize) begin
          count <= 6'd0;
        end else if (hit_notify) begin
          count <= count_lowered;
        end else begin
          count <= count_raised;
        end
      end

      // A marked notification wins over a timer step on the same entry, and
      // that step is lost. Applying both would chain a subtract and an add
      // behind the lookup, which does not fit the cycle at SS.
      always @(posedge window_clk) begin
        if (initialize) begin
          window <= window_limit;
        end else if (hit_notify & notify_mark) begin
          window <= window_decreased;
        end else begin
          window <= window_increased;
        end
      end

      assign count_flat[e*6 +: 6] = count;
      assign window_flat[e*6 +: 6] = window;
    end
  endgenerate

endmodule
