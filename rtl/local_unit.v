// Local port of the router: injection under the throttle, ejection and notifications.
module local_unit #(
  parameter DATA_VC_DEPTH = 5
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,            // scan_en, for clock gates
  input  wire         cfg_configured,
  input  wire [2:0]   cfg_x,
  input  wire [2:0]   cfg_y,
  input  wire [5:0]   cfg_window_limit,
  input  wire [1:0]   cfg_decrease_shift,
  input  wire [2:0]   cfg_increase_step,
  input  wire [15:0]  cfg_timer_period,
  input  wire         lcl_in_valid,
  output wire         lcl_in_ready,
  input  wire         lcl_in_head,
  input  wire         lcl_in_tail,
  input  wire [2:0]   lcl_in_user,
  input  wire [127:0] lcl_in_data,
  output wire         lcl_out_valid,
  input  wire         lcl_out_ready,
  output wire         lcl_out_head,
  output wire         lcl_out_tail,
  output wire         lcl_out_mark,
  output wire [2:0]   lcl_out_user,
  output wire [127:0] lcl_out_data,
  output wire [135:0] inj_flit,
  output wire         inj_valid,
  input  wire [2:0]   inj_credit,
  input  wire [135:0] ej_flit,
  input  wire         ej_valid,
  output wire [2:0]   ej_credit
);

  localparam EJECT_DATA_DEPTH = 6;
  localparam EJECT_NOTIF_DEPTH = 2;
  localparam EJECT_QUEUE_DEPTH = EJECT_DATA_DEPTH - 2;  // the delivery buffer holds two more
  localparam OUT_SELECT_SPAN = 15;      // flit bits behind one copy of the delivery read select
  localparam OUT_SELECT_COPIES = (134 + OUT_SELECT_SPAN - 1) / OUT_SELECT_SPAN;
  localparam [2:0] DATA_CREDITS = DATA_VC_DEPTH;
  localparam [2:0] NOTIF_CREDITS = 3'd2;

  // CONFIGURATION
  // The configuration is registered here, so every throttle path starts at a
  // local flop. The local unit acts as if a commit arrived one cycle later.
  reg        configured;
  reg        configured_delayed;
  reg [2:0]  own_x;
  reg [2:0]  own_y;
  reg [5:0]  window_limit;
  reg [1:0]  decrease_shift;
  reg [2:0]  increase_step;
  reg [15:0] timer_period;
  reg        timer_off;                 // period of 0

  always @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
      configured_delayed <= 1'b0;
    end else begin
      configured <= cfg_configured;
      configured_delayed <= configured;
    end
  end

  always @(posedge clk) begin
    own_x <= cfg_x;
    own_y <= cfg_y;
    window_limit <= cfg_window_limit;
    decrease_shift <= cfg_decrease_shift;
    increase_step <= cfg_increase_step;
    timer_period <= cfg_timer_period;
    timer_off <= (cfg_timer_period == 16'd0);
  end

  // The throttle table is rewritten in the first configured cycle as well,
  // so it starts from the committed window limit.
  wire initialize = ~rst_n | ~configured | ~configured_delayed;

  // INJECTION QUEUE
  // The entry at the write select takes the bus in every cycle in which the
  // queue is ready, so lcl_in_valid reaches no clock gate. Only a taken flit
  // moves the write select on, so the entry stays free otherwise.
  reg          in_ready;
  reg          in_head_seen;            // a head has been taken since reset
  reg  [1:0]   in_occupancy;            // thermometer
  reg          in_write_select;
  reg          in_read_select;
  reg  [132:0] in_flit0;                // {user, tail, head, data}
  reg  [132:0] in_flit1;
  wire         in_gated_clk0;
  wire         in_gated_clk1;
  reg  [5:0]   queue_dest;              // head entry's dest field, for the throttle lookup
  wire         data_send;

  wire accept = lcl_in_valid & in_ready;
  wire [127:0] accept_data = lcl_in_head ? {lcl_in_data[127:12], own_y, own_x, lcl_in_data[5:0]} : lcl_in_data;

  // A compute tile that kept running through the reset can still be sending
  // the rest of a packet. Flits before the first head are accepted and
  // dropped, because a body flit with no route would block its VC for good.
  wire take = accept & (lcl_in_head | in_head_seen);

  clock_gate u_in_gate0 (
    .clk         (clk),
    .enable      (in_ready & ~in_write_select),
    .test_enable (test_enable),
    .gated_clk   (in_gated_clk0)
  );

  clock_gate u_in_gate1 (
    .clk         (clk),
    .enable      (in_ready & in_write_select),
    .test_enable (test_enable),
    .gated_clk   (in_gated_clk1)
  );

  always @(posedge in_gated_clk0) begin
    in_flit0 <= {lcl_in_user, lcl_in_tail, lcl_in_head, accept_data};
  end

  always @(posedge in_gated_clk1) begin
    in_flit1 <= {lcl_in_user, lcl_in_tail, lcl_in_head, accept_data};
  end

  wire [132:0] queue_flit = in_read_select ? in_flit1 : in_flit0;
  wire [5:0]   queue_second_dest = in_read_select ? in_flit0[5:0] : in_flit1[5:0];
  wire         queue_nonempty = in_occupancy[0];
  wire         queue_head = queue_flit[128];

  always @(posedge clk) begin
    if (data_send) begin
      queue_dest <= in_occupancy[1] ? queue_second_dest : lcl_in_data[5:0];
    end else if (!in_occupancy[0]) begin
      queue_dest <= lcl_in_data[5:0];
    end
  end

  // The compute tile drives lcl_in_valid late in the cycle, so it only
  // enters the last gate before the ready register.
  wire in_full_next = ~data_send & (in_occupancy[1] | (in_occupancy[0] & take));

  always @(posedge clk) begin
    if (!rst_n) begin
      in_occupancy <= 2'b00;
      in_write_select <= 1'b0;
      in_read_select <= 1'b0;
      in_ready <= 1'b0;
      in_head_seen <= 1'b0;
    end else begin
      if (take & ~data_send) begin
        in_occupancy <= {in_occupancy[0], 1'b1};
      end else if (data_send & ~take) begin
        in_occupancy <= {1'b0, in_occupancy[1]};
      end
      in_write_select <= in_write_select ^ take;
      in_read_select <= in_read_select ^ data_send;
      in_ready <= configured & ~in_full_next;
      in_head_seen <= in_head_seen | (accept & lcl_in_head);
    end
  end

  assign lcl_in_ready = in_ready;

  // INJECTION CREDITS
  reg  [2:0] credit0;
  reg  [2:0] credit1;
  reg  [2:0] credit2;
  reg  [2:0] credit3;
  wire [3:0] credit_ok = {credit3 != 3'd0, credit2 != 3'd0, credit1 != 3'd0, credit0 != 3'd0};
  wire       send;
  wire [1:0] send_vc;

  wire [3:0] credit_spent = {4{send}} & (4'b0001 << send_vc);
  wire [3:0] credit_back = {4{inj_credit[2]}} & (4'b0001 << inj_credit[1:0]);

  always @(posedge clk) begin
    if (!rst_n) begin
      credit0 <= DATA_CREDITS;
      credit1 <= DATA_CREDITS;
      credit2 <= NOTIF_CREDITS;
      credit3 <= NOTIF_CREDITS;
    end else begin
      credit0 <= credit0 + {2'd0, credit_back[0]} - {2'd0, credit_spent[0]};
      credit1 <= credit1 + {2'd0, credit_back[1]} - {2'd0, credit_spent[1]};
      credit2 <= credit2 + {2'd0, credit_back[2]} - {2'd0, credit_spent[2]};
      credit3 <= credit3 + {2'd0, credit_back[3]} - {2'd0, credit_spent[3]};
    end
  end

  // DATA VC CHOICE
  // A head takes the data VC not used by the previous packet when it has a
  // credit, so that both buffers of input unit 4 stay in use.
  reg  data_vc;
  wire inject_allowed;

  wire head_vc = credit_ok[{1'b0, ~data_vc}] ? ~data_vc : data_vc;
  wire data_vc_choice = queue_head ? head_vc : data_vc;
  wire data_credit = queue_head ? (credit_ok[0] | credit_ok[1]) : credit_ok[{1'b0, data_vc}];
  wire data_ready = queue_nonempty & data_credit & (~queue_head | inject_allowed);

  always @(posedge clk) begin
    if (!rst_n) begin
      data_vc <= 1'b1;
    end else if (data_send & queue_head) begin
      data_vc <= head_vc;
    end
  end

  // EJECTION NOTIFICATION BUFFER
  // Notifications are consumed one per cycle as they arrive. The second entry
  // covers the credit in flight.
  reg  [EJECT_NOTIF_DEPTH-1:0] notice_occupancy;   // thermometer
  reg  [6:0]                   notice_first;       // {mark, src_y, src_x}
  reg  [6:0]                   notice_second;

  wire       arrive_notification = ej_valid & (ej_flit[129:128] == 2'd2);
  wire [6:0] arrive_notice = {ej_flit[132], ej_flit[11:6]};
  wire       consume = notice_occupancy[0];
  wire       first_load = consume ? (notice_occupancy[1] | arrive_notification) : (arrive_notification & ~notice_occupancy[0]);
  wire       second_load = arrive_notification & (consume ? notice_occupancy[1] : notice_occupancy[0]);

  always @(posedge clk) begin
    if (first_load) begin
      notice_first <= notice_occupancy[1] ? notice_second : arrive_notice;
    end
    if (second_load) begin
      notice_second <= arrive_notice;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      notice_occupancy <= 2'b00;
    end else if (arrive_notification & ~consume) begin
      notice_occupancy <= {notice_occupancy[0], 1'b1};
    end else if (consume & ~arrive_notification) begin
      notice_occupancy <= {1'b0, notice_occupancy[1]};
    end
  end

  // THROTTLE
  throttle_table u_throttle_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .initialize         (initialize),
    .window_limit       (window_limit),
    .decrease_shift     (decrease_shift),
    .increase_step      (increase_step),
    .timer_period       (timer_period),
    .timer_off          (timer_off),
    .inject_dest        (queue_dest),
    .inject_allowed     (inject_allowed),
    .inject             (data_send & queue_head),
    .notify             (notice_occupancy[0]),
    .notify_source      (notice_first[5:0]),
    .notify_mark        (notice_first[6])
  );

  // NOTIFICATION QUEUE
  reg  [1:0] notification_occupancy;    // thermometer
  reg        notification_write_select;
  reg        notification_read_select;
  reg  [6:0] notification_entry0;       // {mark, dest_y, dest_x}
  reg  [6:0] notification_entry1;
  reg        notification_vc;
  wire       notification_push;
  wire [6:0] notification_new;
  wire       notification_send;

  wire [6:0] notification_head = notification_read_select ? notification_entry1 : notification_entry0;
  wire       notification_vc_choice = credit_ok[{1'b1, ~notification_vc}] ? ~notification_vc : notification_vc;
  wire       notification_ready = notification_occupancy[0] & (credit_ok[2] | credit_ok[3]);

  always @(posedge clk) begin
    if (notification_push & ~notification_write_select) begin
      notification_entry0 <= notification_new;
    end
    if (notification_push & notification_write_select) begin
      notification_entry1 <= notification_new;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      notification_occupancy <= 2'b00;
      notification_write_select <= 1'b0;
      notification_read_select <= 1'b0;
      notification_vc <= 1'b1;
    end else begin
      if (notification_push & ~notification_send) begin
        notification_occupancy <= {notification_occupancy[0], 1'b1};
      end else if (notification_send & ~notification_push) begin
        notification_occupancy <= {1'b0, notification_occupancy[1]};
      end
      notification_write_select <= notification_write_select ^ notification_push;
      notification_read_select <= notification_read_select ^ notification_send;
      if (notification_send) begin
        notification_vc <= notification_vc_choice;
      end
    end
  end

  // INJECTION ARBITRATION
  reg notification_turn;

  assign notification_send = notification_ready & (~data_ready | notification_turn);
  assign data_send = data_ready & ~notification_send;
  assign send = data_send | notification_send;
  assign send_vc = notification_send ? {1'b1, notification_vc_choice} : {1'b0, data_vc_choice};

  always @(posedge clk) begin
    if (!rst_n) begin
      notification_turn <= 1'b0;
    end else if (send) begin
      notification_turn <= data_send;
    end
  end

  // INJECTION
  // The flit that wins the send goes straight to input unit 4, whose VC
  // buffer writes it at the end of this cycle as an X input's buffer writes
  // a flit at the end of its arrival cycle.
  wire [135:0] data_flit = {queue_flit[132:130], 1'b0, queue_flit[129:128], send_vc, queue_flit[127:0]};
  wire [135:0] notification_flit = {3'd0, notification_head[6], 2'b11, send_vc, 116'd0, own_y, own_x, notification_head[5:0]};

  assign inj_flit = notification_send ? notification_flit : data_flit;
  assign inj_valid = send;

  // EJECTION QUEUE
  // Output unit 4 has data credits for VC 0 only.
  reg  [EJECT_QUEUE_DEPTH-1:0] eject_write_ptr;     // one-hot
  reg  [EJECT_QUEUE_DEPTH-1:0] eject_read_ptr;      // one-hot
  reg  [EJECT_QUEUE_DEPTH-1:0] eject_occupancy;     // thermometer
  reg  [133:0]                 eject_head_flit;
  wire [EJECT_QUEUE_DEPTH*134-1:0] eject_storage;
  wire                         eject_push;
  wire                         eject_pop;
  integer                      k;

  wire arrive_data = ej_valid & (ej_flit[129:128] == 2'd0);
  wire [133:0] arrive_flit = {ej_flit[135:130], ej_flit[127:0]};   // {user, mark, tail, head, data}

  genvar e;
  generate
    for (e = 0; e < EJECT_QUEUE_DEPTH; e = e + 1) begin : eject_entry
      wire         gated_clk;
      reg  [133:0] flit;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (eject_push & eject_write_ptr[e]),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        flit <= arrive_flit;
      end

      assign eject_storage[e*134 +: 134] = flit;
    end
  endgenerate

  always @(*) begin
    eject_head_flit = 134'd0;
    for (k = 0; k < EJECT_QUEUE_DEPTH; k = k + 1) begin
      eject_head_flit = eject_head_flit | ({134{eject_read_ptr[k]}} & eject_storage[k*134 +: 134]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      eject_write_ptr <= {{(EJECT_QUEUE_DEPTH-1){1'b0}}, 1'b1};
      eject_read_ptr <= {{(EJECT_QUEUE_DEPTH-1){1'b0}}, 1'b1};
      eject_occupancy <= {EJECT_QUEUE_DEPTH{1'b0}};
    end else begin
      if (eject_push) begin
        eject_write_ptr <= {eject_write_ptr[EJECT_QUEUE_DEPTH-2:0], eject_write_ptr[EJECT_QUEUE_DEPTH-1]};
      end
      if (eject_pop) begin
        eject_read_ptr <= {eject_read_ptr[EJECT_QUEUE_DEPTH-2:0], eject_read_ptr[EJECT_QUEUE_DEPTH-1]};
      end
      if (eject_push & ~eject_pop) begin
        eject_occupancy <= {eject_occupancy[EJECT_QUEUE_DEPTH-2:0], 1'b1};
      end else if (eject_pop & ~eject_push) begin
        eject_occupancy <= {1'b0, eject_occupancy[EJECT_QUEUE_DEPTH-1:1]};
      end
    end
  end

  // DELIVERY BUFFER
  // lcl_out_ready arrives late, so it only reaches the read selects, the
  // occupancy, the valid register and the delivered flag. A flit is written
  // only into an entry that is free at the start of the cycle, so the write
  // and its clock gates do not wait for the ready, and the second entry keeps
  // one flit a cycle going while the first is delivered.
  reg  [1:0]   out_occupancy;           // thermometer
  reg          out_write_select;
  reg  [OUT_SELECT_COPIES-1:0] out_select0;    // entry 0 is offered
  reg  [OUT_SELECT_COPIES-1:0] out_select1;    // entry 1 is offered
  reg          out_valid;
  reg  [133:0] out_entry0;              // {user, mark, tail, head, data}
  reg  [133:0] out_entry1;
  reg          delivered;
  reg          delivered_head;
  reg          delivered_tail;
  reg          delivered_mark;
  reg  [5:0]   delivered_source;
  wire         out_gated_clk0;
  wire         out_gated_clk1;

  wire [133:0] out_flit;
  wire         out_tail = out_flit[129];
  wire         behind_tail = out_select1[0] ? out_entry0[129] : out_entry1[129];

  // The lcl_out pins leave room for about one gate after a flop. The read
  // select is therefore held in copies of both polarities, each for 15 bits,
  // so that the output mux needs no buffer tree.
  genvar b;
  generate
    for (b = 0; b < 134; b = b + 1) begin : out_mux
      assign out_flit[b] = (out_select0[b / OUT_SELECT_SPAN] & out_entry0[b]) | (out_select1[b / OUT_SELECT_SPAN] & out_entry1[b]);
    end
  endgenerate

  wire         deliver = out_valid & lcl_out_ready;
  wire         eject_nonempty = eject_occupancy[0];
  wire [133:0] load_flit = eject_nonempty ? eject_head_flit : arrive_flit;
  wire         load_tail = load_flit[129];
  wire         load = ~out_occupancy[1] & (eject_nonempty | arrive_data);

  assign eject_pop = load & eject_nonempty;
  assign eject_push = arrive_data & (eject_nonempty | out_occupancy[1]);

  // A tail is offered only when the notification queue has room for its
  // notification. Only delivered tails fill that queue, so the room stays
  // until the transfer. Sends from the queue in this cycle are not counted.
  // The next valid is worked out for both outcomes of the offer, and the
  // ready only picks one.
  wire [1:0] notification_reserved = {1'b0, notification_occupancy[1]} + {1'b0, notification_occupancy[0]} + {1'b0, delivered & delivered_tail};
  wire       room_if_held = (notification_reserved == 2'd0) | (notification_reserved == 2'd1);
  wire       room_if_delivered = (notification_reserved == 2'd0) | ((notification_reserved == 2'd1) & ~out_tail);

  wire valid_if_held = out_occupancy[0] ? (out_valid | ~out_tail | room_if_held)
                                        : (load & (~load_tail | room_if_held));
  wire valid_if_delivered = out_occupancy[1] ? (~behind_tail | room_if_delivered)
                                             : (load & (~load_tail | room_if_delivered));

  clock_gate u_out_gate0 (
    .clk         (clk),
    .enable      (load & ~out_write_select),
    .test_enable (test_enable),
    .gated_clk   (out_gated_clk0)
  );

  clock_gate u_out_gate1 (
    .clk         (clk),
    .enable      (load & out_write_select),
    .test_enable (test_enable),
    .gated_clk   (out_gated_clk1)
  );

  always @(posedge out_gated_clk0) begin
    out_entry0 <= load_flit;
  end

  always @(posedge out_gated_clk1) begin
    out_entry1 <= load_flit;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_occupancy <= 2'b00;
      out_write_select <= 1'b0;
      out_select0 <= {OUT_SELECT_COPIES{1'b1}};
      out_select1 <= {OUT_SELECT_COPIES{1'b0}};
      out_valid <= 1'b0;
      delivered <= 1'b0;
    end else begin
      if (load & ~deliver) begin
        out_occupancy <= {out_occupancy[0], 1'b1};
      end else if (deliver & ~load) begin
        out_occupancy <= {1'b0, out_occupancy[1]};
      end
      out_write_select <= out_write_select ^ load;
      out_select0 <= out_select0 ^ {OUT_SELECT_COPIES{deliver}};
      out_select1 <= out_select1 ^ {OUT_SELECT_COPIES{deliver}};
      out_valid <= deliver ? valid_if_delivered : valid_if_held;
      delivered <= deliver;
    end
  end

  always @(posedge clk) begin
    delivered_head <= out_flit[128];
    delivered_tail <= out_flit[129];
    delivered_mark <= out_flit[130];
    delivered_source <= out_flit[11:6];
  end

  assign lcl_out_valid = out_valid;
  assign lcl_out_head = out_flit[128];
  assign lcl_out_tail = out_flit[129];
  assign lcl_out_mark = out_flit[130];
  assign lcl_out_user = out_flit[133:131];
  assign lcl_out_data = out_flit[127:0];

  // NOTIFICATION OF DELIVERED PACKETS
  reg [5:0] packet_source;
  reg       packet_mark;

  always @(posedge clk) begin
    if (delivered) begin
      if (delivered_head) begin
        packet_source <= delivered_source;
        packet_mark <= delivered_mark;
      end else begin
        packet_mark <= packet_mark | delivered_mark;
      end
    end
  end

  assign notification_push = delivered & delivered_tail;
  assign notification_new = delivered_head ? {delivered_mark, delivered_source} : {packet_mark | delivered_mark, packet_source};

  // EJECTION CREDITS
  // Both buffers can free a slot in one cycle, but one credit goes back per
  // cycle. The owed counts stay within the buffer depths because output
  // unit 4 sends no flit without a credit.
  reg [2:0] data_owed;                  // up to EJECT_DATA_DEPTH
  reg [1:0] notification_owed;          // up to EJECT_NOTIF_DEPTH
  reg       credit_turn;
  reg [2:0] eject_credit;

  wire data_due = (data_owed != 3'd0) | delivered;
  wire notification_due = (notification_owed != 2'd0) | consume;
  wire return_notification = notification_due & (~data_due | credit_turn);
  wire return_data = data_due & ~return_notification;

  always @(posedge clk) begin
    if (!rst_n) begin
      data_owed <= 3'd0;
      notification_owed <= 2'd0;
      credit_turn <= 1'b0;
      eject_credit <= 3'd0;
    end else begin
      data_owed <= data_owed + {2'd0, delivered} - {2'd0, return_data};
      notification_owed <= notification_owed + {1'b0, consume} - {1'b0, return_notification};
      if (return_data | return_notification) begin
        credit_turn <= return_data;
      end
      eject_credit <= {return_data | return_notification, return_notification, 1'b0};
    end
  end

  assign ej_credit = eject_credit;

endmodule
