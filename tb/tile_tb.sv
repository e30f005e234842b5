`timescale 1ns/1ps

module tile_tb;
  import noc_model_pkg::*;

  // SETTINGS

  localparam int LINKS        = 4;
  localparam int LOCAL        = 4;
  localparam int NOTIFY_DEPTH = 2;
  localparam int RESET_CYCLES = 16;

  int     data_vc_depth = 6;            // default DATA_VC_DEPTH of noc_tile
  real    period_ns     = 0.709;
  string  test_name     = "workload";
  int     seed          = 1;
  bit     random_start  = 0;
  bit     trace         = 0;            // print every flit at the tile's pins
  longint cycle_limit   = 20000;

  // DUT PORTS

  logic         noc_clk   = 1'b0;
  logic         noc_rst_n = 1'b0;
  logic         scan_en   = 1'b0;
  logic [9:0]   scan_in   = 10'd0;
  wire  [9:0]   scan_out;

  logic [135:0] in_flit   [LINKS];
  logic         in_valid  [LINKS];
  logic [2:0]   in_credit [LINKS];
  wire  [135:0] out_flit   [LINKS];
  wire          out_valid  [LINKS];
  wire  [2:0]   out_credit [LINKS];

  logic         lcl_in_valid  = 1'b0;
  wire          lcl_in_ready;
  logic         lcl_in_head   = 1'b0;
  logic         lcl_in_tail   = 1'b0;
  logic [2:0]   lcl_in_user   = 3'd0;
  logic [127:0] lcl_in_data   = 128'd0;
  wire          lcl_out_valid;
  logic         lcl_out_ready = 1'b0;
  wire          lcl_out_head;
  wire          lcl_out_tail;
  wire          lcl_out_mark;
  wire  [2:0]   lcl_out_user;
  wire  [127:0] lcl_out_data;

  logic         cfg_configured     = 1'b0;
  logic [2:0]   cfg_x              = 3'd0;
  logic [2:0]   cfg_y              = 3'd0;
  logic [2:0]   cfg_mark_threshold = 3'd0;
  logic [7:0]   cfg_mark_window    = 8'd8;
  logic [5:0]   cfg_window_limit   = 6'd32;
  logic [1:0]   cfg_decrease_shift = 2'd1;
  logic [2:0]   cfg_increase_step  = 3'd1;
  logic [15:0]  cfg_timer_period   = 16'd256;

  noc_tile dut (
    .noc_clk            (noc_clk),
    .noc_rst_n          (noc_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .cfg_configured     (cfg_configured),
    .cfg_x              (cfg_x),
    .cfg_y              (cfg_y),
    .cfg_mark_threshold (cfg_mark_threshold),
    .cfg_mark_window    (cfg_mark_window),
    .cfg_window_limit   (cfg_window_limit),
    .cfg_decrease_shift (cfg_decrease_shift),
    .cfg_increase_step  (cfg_increase_step),
    .cfg_timer_period   (cfg_timer_period),
    .west_in_flit       (in_flit[0]),
    .west_in_valid      (in_valid[0]),
    .west_out_credit    (out_credit[0]),
    .west_out_flit      (out_flit[0]),
    .west_out_valid     (out_valid[0]),
    .west_in_credit     (in_credit[0]),
    .east_in_flit       (in_flit[1]),
    .east_in_valid      (in_valid[1]),
    .east_out_credit    (out_credit[1]),
    .east_out_flit      (out_flit[1]),
    .east_out_valid     (out_valid[1]),
    .east_in_credit     (in_credit[1]),
    .yp_in_flit         (in_flit[2]),
    .yp_in_valid        (in_valid[2]),
    .yp_out_credit      (out_credit[2]),
    .yp_out_flit        (out_flit[2]),
    .yp_out_valid       (out_valid[2]),
    .yp_in_credit       (in_credit[2]),
    .ym_in_flit         (in_flit[3]),
    .ym_in_valid        (in_valid[3]),
    .ym_out_credit      (out_credit[3]),
    .ym_out_flit        (out_flit[3]),
    .ym_out_valid       (out_valid[3]),
    .ym_in_credit       (in_credit[3]),
    .lcl_in_valid       (lcl_in_valid),
    .lcl_in_ready       (lcl_in_ready),
    .lcl_in_head        (lcl_in_head),
    .lcl_in_tail        (lcl_in_tail),
    .lcl_in_user        (lcl_in_user),
    .lcl_in_data        (lcl_in_data),
    .lcl_out_valid      (lcl_out_valid),
    .lcl_out_ready      (lcl_out_ready),
    .lcl_out_head       (lcl_out_head),
    .lcl_out_tail       (lcl_out_tail),
    .lcl_out_mark       (lcl_out_mark),
    .lcl_out_user       (lcl_out_user),
    .lcl_out_data       (lcl_out_data)
  );

  // CONFIGURATION PORTS

  typedef struct {
    bit        configured;
    bit [2:0]  x;
    bit [2:0]  y;
    bit [2:0]  mark_threshold;
    bit [7:0]  mark_window;
    bit [5:0]  window_limit;
    bit [1:0]  decrease_shift;
    bit [2:0]  increase_step;
    bit [15:0] timer_period;
  } tile_cfg_t;

  // THROTTLE RULES
  // When a marked notification and a timer step act on one entry in one cycle, W keeps the decrease and
  // the step is lost. noc_model_pkg still applies the step after the decrease, so W is put back here.

  class throttle_rules extends throttle_model;

    function void cycle(bit inj, bit [5:0] inj_dest, bit notif, bit [5:0] notif_src, bit notif_mark,
                        bit configured = 1'b1);
      bit       lost = configured && configured_before && notif && notif_mark && period != 0 &&
                       timer + 1 >= period && pointer == notif_src;
      bit [5:0] decreased = window[notif_src] - (window[notif_src] >> shift);

      super.cycle(inj, inj_dest, notif, notif_src, notif_mark, configured);
      if (lost)
        window[notif_src] = decreased == 6'd0 ? 6'd1 : decreased;
    endfunction

  endclass

  class tile_bench;

    // PORT TIMING
    // Cycle counts seen from the tile's pins. An X neighbour sits behind two link registers for flits and one
    // for credits, and registers its credit input. A Y neighbour is a tile with registered outputs, flit inputs
    // and credit inputs.

    function bit is_x(int port);
      return port == DIR_WEST || port == DIR_EAST;
    endfunction

    // from a credit arriving at the tile to the first flit out of the tile that may use it
    function int credit_use_lag(int port);
      return is_x(port) ? 2 : 3;
    endfunction

    // from a credit leaving the tile to the first flit that the upstream neighbour can send with it
    function int credit_reuse_lag(int port);
      return is_x(port) ? 5 : 3;
    endfunction

    // from a flit leaving the tile to the downstream neighbour's earliest switch allocation of it
    function int drain_lag(int port);
      return is_x(port) ? 3 : 2;
    endfunction

    // from the downstream neighbour's switch allocation to its credit at the tile
    function int credit_return_lag(int port);
      return is_x(port) ? 2 : 1;
    endfunction

    function int vc_depth(int vc);
      return vc < 2 ? data_vc_depth : NOTIFY_DEPTH;
    endfunction

    function string port_name(int port);
      case (port)
        0: return "west";
        1: return "east";
        2: return "yp";
        3: return "ym";
        default: return "local";
      endcase
    endfunction

    // BENCH STATE

    longint    cycle = 0;
    bit        reset_now = 0;
    bit        reset_before = 0;
    bit        started = 0;
    longint    release_cycle = -1;        // first cycle after a reset, when a test times an access for it
    bit [11:0] access_pair = 0;
    noc_packet access_exit;
    bit [2:0]  route_x = 0;               // coordinates that expectations are computed with
    bit [2:0]  route_y = 0;
    scoreboard board = new();
    int unsigned next_id = 1;

    // configuration as sampled in this and the previous cycle
    bit        seen_configured = 0;
    bit [2:0]  seen_threshold = 0;
    bit [7:0]  seen_window = 0;
    bit [2:0]  previous_threshold = 0;
    bit [7:0]  previous_window = 0;
    longint    threshold_change_cycle = 0;

    // upstream senders into the tile's link inputs
    flit_t     send_queue [LINKS][4][$];
    int        input_credit [LINKS][4];
    longint    reuse_cycle [LINKS][$];
    int        reuse_vc [LINKS][$];
    longint    unreturned [LINKS][4][$];  // arrival cycles of flits the tile has not credited
    longint    forced_cycle [LINKS][$];
    flit_t     forced_flit [LINKS][$];
    int        send_percent [LINKS];
    int        last_send_vc [LINKS];
    bit        garbage_in_reset = 1'b1;

    // downstream neighbours behind the tile's link outputs
    int        tile_credit [LINKS][4];     // the tile's count as its port timing allows it to be
    longint    delivered_cycle [LINKS][$];
    int        delivered_vc [LINKS][$];
    longint    buffer_ready [LINKS][4][$];
    bit        hold_vc [LINKS][4];
    int        release_count [LINKS][4];
    int        drain_percent [LINKS];
    longint    due_cycle [LINKS][$];
    int        due_vc [LINKS][$];
    int        last_drain_vc [LINKS];
    mark_model mark_now [LINKS];           // credit returns counted in the cycle switch allocation may use them
    mark_model mark_late [LINKS];          // credit returns counted one cycle later
    int        exact_marks = 0;
    int        exact_marked = 0;
    int        loose_marks = 0;

    // compute tile
    flit_t     local_queue[$];
    bit        local_offer = 0;
    int        local_percent = 0;
    int        ready_percent = 100;
    longint    local_offer_cycle = -1;     // offer the next flit in exactly this cycle
    int        local_gap = 0;              // cycles from one transfer to the next offer
    longint    last_local_transfer = -100;
    int        local_max_length = 4;
    longint    configured_cycle = -1;
    longint    ready_rise_cycle = -1;
    bit        keep_compute_tile = 0;      // the compute tile is not reset with the tile
    longint    local_in_cycles[$];         // transfer cycles, while record_transfers is set
    bit        local_in_heads[$];
    bit        record_transfers = 0;
    longint    local_out_cycles[$];        // lcl_out transfers and ready, while record_transfers is set
    longint    ready_high_cycles[$];

    // traffic into the link inputs
    bit        traffic_on [LINKS];
    bit        local_on = 0;
    int        max_length = 4;
    int        notify_percent = 15;
    int        marked_percent = 5;
    bit [11:0] pair_list [LINKS][$];       // {src_y, src_x, dest_y, dest_x} of routes that enter on the port

    // network replies to the tile's own packets
    bit        auto_notify = 1'b1;
    int        extra_mark_percent = 0;
    longint    reply_cycle[$];
    int        reply_port[$];
    flit_t     reply_flit[$];

    // measurements
    bit        measuring = 0;
    longint    measured_cycles = 0;
    longint    accepted_flits = 0;
    longint    link_in_flits [LINKS];
    longint    link_out_flits [LINKS];
    longint    vc_out_flits [LINKS][4];
    longint    local_in_flits = 0;
    longint    credit_returns = 0;
    int        departed_total = 0;
    longint    local_out_flits = 0;
    longint    own_notifications = 0;
    longint    last_local_head_exit = -1;
    longint    last_local_head_accept = -1;
    longint    first_accept = -1;          // first compute tile transfer after a reset
    longint    last_exit_cycle [LINKS + 1];
    longint    notification_exit_cycle [LINKS];
    bit        record_exits = 0;
    int        exit_entry[$];             // entry port of each data flit out of a link output, while recorded
    longint    exit_cycle[$];
    bit [1:0]  notification_exit_vc [LINKS];
    int        vc_case_count [2][5];       // X and Y: wrap output, start crossing, start, continue over wrap, continue
    int        eject_count [LINKS + 1];

    // stability of registered outputs between the falling and the rising edge
    bit           capture_valid = 0;
    logic         captured_valid [LINKS];
    logic [2:0]   captured_credit [LINKS];
    logic [135:0] captured_flit [LINKS];
    logic         captured_ready = 0;
    logic         captured_out_valid = 0;
    logic [134:0] captured_out_flit = 0;
    bit           lcl_out_waiting = 0;
    logic [134:0] lcl_out_waiting_flit = 0;

    // values that the module drives onto the tile's inputs
    logic         drive_rst_n = 1'b0;
    tile_cfg_t    drive_cfg;
    logic [135:0] drive_flit [LINKS];
    logic         drive_valid [LINKS];
    logic [2:0]   drive_credit [LINKS];
    logic         drive_local_valid = 1'b0;
    flit_t        drive_local_flit = 136'd0;

    // drive values for the next cycle
    logic [135:0] next_flit [LINKS];
    logic         next_valid [LINKS];
    logic [2:0]   next_credit [LINKS];
    flit_t        local_flit = 0;
    bit           next_local_valid = 0;
    bit           next_out_ready = 0;

    // CHECKS

    function void fail(string message);
      noc_fail($sformatf("cycle %0d: %s", cycle, message));
    endfunction

    function bit [127:0] random_data();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function bit chance(int percent);
      return $urandom_range(99) < percent;
    endfunction

    // ROUTES THROUGH THE TILE

    function bit [1:0] pick_lane(bit [1:0] mask);
      if (mask == 2'b11)
        return 2'($urandom_range(1));
      return mask[1] ? 2'd1 : 2'd0;
    endfunction

    // Follows a packet from its source until it reaches the tile, choosing a permitted VC at every hop.
    function bit walk(bit [2:0] src_x, bit [2:0] src_y, bit [2:0] dest_x, bit [2:0] dest_y, bit notification,
                                output int arrive_port, output bit [1:0] arrive_vc);
      bit [2:0] x = src_x;
      bit [2:0] y = src_y;
      port_e    in_port = DIR_LOCAL;
      bit [1:0] vc = {notification, 1'b0};
      port_e    out_port;
      bit       positive;

      arrive_port = LOCAL;
      arrive_vc = 2'd0;
      for (int hop = 0; hop < 16; hop++) begin
        if (hop > 0 && x == route_x && y == route_y) begin
          arrive_port = int'(in_port);
          arrive_vc = vc;
          return 1'b1;
        end
        out_port = route_port(x, y, dest_x, dest_y);
        if (out_port == DIR_LOCAL)
          return 1'b0;
        vc = {notification, pick_lane(allowed_vcs(in_port, out_port, x, y, dest_x, dest_y, vc))[0]};
        if (is_x_port(out_port)) begin
          positive = out_port == xplus_port(x);
          x = positive ? x + 3'd1 : x - 3'd1;
          in_port = positive ? xminus_port(x) : xplus_port(x);
        end else begin
          positive = out_port == DIR_YP;
          y = positive ? y + 3'd1 : y - 3'd1;
          in_port = positive ? DIR_YM : DIR_YP;
        end
      end
      return 1'b0;
    endfunction

    function void find_pairs();
      int       port;
      bit [1:0] vc;

      for (int link = 0; link < LINKS; link++)
        pair_list[link].delete();
      for (int src = 0; src < 64; src++)
        for (int dest = 0; dest < 64; dest++)
          if (src != dest && walk(3'(src), 3'(src >> 3), 3'(dest), 3'(dest >> 3), 1'b0, port, vc))
            pair_list[port].push_back({6'(src), 6'(dest)});
    endfunction

    // Which row of the VC class table applies to a packet leaving on out_port.
    function void count_vc_case(int in_port, int out_port, bit [2:0] dest_x, bit [2:0] dest_y);
      bit       dimension_y = !is_x(out_port);
      bit       positive;
      bit [2:0] here;
      bit [2:0] there;
      bit       starts;
      bit       over_wrap;
      int       row;

      if (out_port == LOCAL) begin
        eject_count[in_port]++;
        return;
      end
      if (dimension_y) begin
        positive  = out_port == DIR_YP;
        here      = route_y;
        there     = dest_y;
        starts    = !(in_port == DIR_YP || in_port == DIR_YM);
        over_wrap = positive ? (route_y == 0 && in_port == DIR_YM) : (route_y == 7 && in_port == DIR_YP);
      end else begin
        positive  = out_port == int'(xplus_port(route_x));
        here      = route_x;
        there     = dest_x;
        starts    = in_port == LOCAL;
        over_wrap = positive ? (route_x == 0 && in_port == int'(xminus_port(route_x)))
                             : (route_x == 7 && in_port == int'(xplus_port(route_x)));
      end
      if (positive ? here == 7 : here == 0)
        row = 0;
      else if (starts)
        row = (positive ? there < here : there > here) ? 1 : 2;
      else
        row = over_wrap ? 3 : 4;
      vc_case_count[dimension_y][row]++;
    endfunction

    // PACKETS

    function noc_packet new_packet(int entry, bit [2:0] src_x, bit [2:0] src_y, bit [2:0] dest_x,
                                             bit [2:0] dest_y, int length, bit [1:0] vc, int mark_percent);
      noc_packet  packet = new();
      bit [127:0] data;
      bit         mark;
      port_e      exit_port;

      packet.id          = next_id;
      next_id            = next_id + 1;
      packet.src_x       = src_x;
      packet.src_y       = src_y;
      packet.dest_x      = dest_x;
      packet.dest_y      = dest_y;
      packet.entry_port  = entry;
      packet.entry_vc    = vc;
      packet.start_cycle = cycle;
      packet.src_open    = 1'b0;
      for (int index = 0; index < length; index++) begin
        data = random_data();
        if (index == 0) begin
          data[43:12] = packet.id;
          data = with_route(data, dest_x, dest_y, src_x, src_y);
        end
        mark = chance(mark_percent);
        packet.flits.push_back(pack_flit(data, vc, index == 0, index == length - 1, mark, 3'($urandom)));
        packet.marked_in.push_back(mark);
      end
      exit_port = route_port_from(port_e'(entry), route_x, route_y, dest_x, dest_y);
      packet.exit_channel = int'(exit_port);
      packet.exit_vcs = allowed_vcs(port_e'(entry), exit_port, route_x, route_y, dest_x, dest_y, vc);
      board.expect_packet(packet);
      count_vc_case(entry, int'(exit_port), dest_x, dest_y);
      return packet;
    endfunction

    // A packet of length flits from src to dest entering on a link, on the VC its route gives it there.
    function void send_packet(bit [11:0] pair, int length, int mark_percent, int force_vc = -1);
      bit [2:0]  src_x  = pair[8:6];
      bit [2:0]  src_y  = pair[11:9];
      bit [2:0]  dest_x = pair[2:0];
      bit [2:0]  dest_y = pair[5:3];
      int        port;
      bit [1:0]  vc;
      noc_packet packet;

      if (!walk(src_x, src_y, dest_x, dest_y, 1'b0, port, vc)) begin
        fail($sformatf("bench: no route from (%0d,%0d) to (%0d,%0d) through the tile", src_x, src_y, dest_x, dest_y));
        return;
      end
      if (force_vc >= 0)
        vc = 2'(force_vc);
      packet = new_packet(port, src_x, src_y, dest_x, dest_y, length, vc, mark_percent);
      foreach (packet.flits[index])
        send_queue[port][vc].push_back(packet.flits[index]);
    endfunction

    // A notification from node src to node dest that passes the tile or ends in it. With junk set, its
    // bits 127:12 and user bits are random, and it must leave the tile with zeros there.
    function void send_notification(bit [11:0] pair, bit mark, int force_vc = -1, bit junk = 1'b0,
                                    int force_port = -1);
      bit [2:0] src_x  = pair[8:6];
      bit [2:0] src_y  = pair[11:9];
      bit [2:0] dest_x = pair[2:0];
      bit [2:0] dest_y = pair[5:3];
      int       port;
      bit [1:0] vc;
      port_e    exit_port;
      flit_t    flit;

      if (force_port >= 0) begin
        port = force_port;
        vc = 2'd2;
      end else if (!walk(src_x, src_y, dest_x, dest_y, 1'b1, port, vc)) begin
        fail($sformatf("bench: no route for a notification from (%0d,%0d) to (%0d,%0d)", src_x, src_y, dest_x, dest_y));
        return;
      end
      if (force_vc >= 0)
        vc = 2'(force_vc);
      exit_port = route_port_from(port_e'(port), route_x, route_y, dest_x, dest_y);
      if (exit_port != DIR_LOCAL) begin
        board.expect_notification(int'(exit_port), {dest_y, dest_x}, {src_y, src_x}, mark,
                                  allowed_vcs(port_e'(port), exit_port, route_x, route_y, dest_x, dest_y, vc));
        count_vc_case(port, int'(exit_port), dest_x, dest_y);
      end
      flit = notification_flit(dest_x, dest_y, src_x, src_y, mark, vc);
      if (junk) begin
        flit[127:12] = random_data();
        flit[135:133] = 3'($urandom_range(7, 1));
      end
      send_queue[port][vc].push_back(flit);
    endfunction

    // A packet from the compute tile. Its head carries junk in the source fields, which the tile replaces.
    // The compute tile never addresses its own tile, whose outcome is undefined.
    function void offer_packet(bit [5:0] dest, int length);
      noc_packet packet;
      flit_t     flit;

      if (dest == {route_y, route_x}) begin
        fail($sformatf("bench: the compute tile addressed its own tile (%0d,%0d)", route_x, route_y));
        return;
      end
      packet = new_packet(LOCAL, route_x, route_y, dest[2:0], dest[5:3], length, 2'd0, 0);
      foreach (packet.flits[index]) begin
        flit = packet.flits[index];
        if (index == 0)
          flit[11:6] = 6'($urandom);
        local_queue.push_back(flit);
      end
    endfunction

    function bit [5:0] random_dest();
      bit [5:0] dest;
      do
        dest = 6'($urandom);
      while (dest == {route_y, route_x});
      return dest;
    endfunction

    function void top_up_traffic();
      int queued;
      int pick;

      for (int port = 0; port < LINKS; port++) begin
        if (!traffic_on[port] || pair_list[port].size() == 0)
          continue;
        queued = 0;
        for (int vc = 0; vc < 4; vc++)
          queued += send_queue[port][vc].size();
        if (queued >= 6)
          continue;
        pick = $urandom_range(pair_list[port].size() - 1);
        if (chance(notify_percent) && pair_list[port][pick][5:0] != {route_y, route_x})
          send_notification(pair_list[port][pick], chance(30));
        else
          send_packet(pair_list[port][pick], $urandom_range(max_length, 1), marked_percent);
      end
      if (local_on && local_queue.size() < 8)
        offer_packet(random_dest(), $urandom_range(local_max_length, 1));
    endfunction

    // The reply that the network sends back when one of the tile's own packets has left it.
    function void schedule_reply(noc_packet packet);
      int       port;
      bit [1:0] vc;
      bit       mark = packet.delivered_mark | chance(extra_mark_percent);

      if (!walk(packet.dest_x, packet.dest_y, route_x, route_y, 1'b1, port, vc)) begin
        fail("bench: no route back to the tile");
        return;
      end
      reply_cycle.push_back(cycle + longint'($urandom_range(40, 8)));
      reply_port.push_back(port);
      reply_flit.push_back(notification_flit(route_x, route_y, packet.dest_x, packet.dest_y, mark, vc));
    endfunction

    function void release_replies();
      int index = 0;
      while (index < reply_cycle.size()) begin
        if (reply_cycle[index] <= cycle) begin
          send_queue[reply_port[index]][flit_vc(reply_flit[index])].push_back(reply_flit[index]);
          reply_cycle.delete(index);
          reply_port.delete(index);
          reply_flit.delete(index);
        end else begin
          index++;
        end
      end
    endfunction

    // A flit on a link input in exactly the given cycle, ahead of the queues.
    function void force_flit(int port, flit_t flit, longint when);
      forced_cycle[port].push_back(when);
      forced_flit[port].push_back(flit);
    endfunction

    // RESET OF THE MODELS
    // The neighbours and the compute tile take the same network reset as the tile, and every packet
    // in flight is lost.

    function void clear_bench();
      for (int port = 0; port < LINKS; port++) begin
        for (int vc = 0; vc < 4; vc++) begin
          send_queue[port][vc].delete();
          unreturned[port][vc].delete();
          buffer_ready[port][vc].delete();
          input_credit[port][vc] = vc_depth(vc);
          tile_credit[port][vc]  = vc_depth(vc);
          release_count[port][vc] = 0;
        end
        reuse_cycle[port].delete();
        reuse_vc[port].delete();
        delivered_cycle[port].delete();
        delivered_vc[port].delete();
        due_cycle[port].delete();
        due_vc[port].delete();
        forced_cycle[port].delete();
        forced_flit[port].delete();
        mark_now[port].reset();
        mark_late[port].reset();
      end
      if (!keep_compute_tile) begin
        local_queue.delete();
        local_offer = 1'b0;
      end
      local_offer_cycle = -1;
      reply_cycle.delete();
      reply_port.delete();
      reply_flit.delete();
      lcl_out_waiting = 1'b0;
      board.clear();
    endfunction

    // OUTPUT SIDE

    // Number of credits for a VC that the neighbour has delivered in one cycle.
    function int delivered_in(int port, int vc, longint when);
      int total = 0;
      for (int index = 0; index < delivered_cycle[port].size(); index++)
        if (delivered_cycle[port][index] == when && delivered_vc[port][index] == vc)
          total++;
      return total;
    endfunction

    function void take_link_output(int port);
      flit_t     flit = out_flit[port];
      bit [1:0]  vc = flit_vc(flit);
      int        lag = credit_use_lag(port);
      int        count_late [2];
      int        count_now [2];
      noc_packet packet;
      noc_packet finished;
      int        index;
      bit        marked_in;
      bit        want_now;
      bit        want_late;
      bit [2:0]  threshold;
      bit [7:0]  window;

      // credits that the tile may have used for this flit
      while (delivered_cycle[port].size() > 0 && delivered_cycle[port][0] <= cycle - lag) begin
        tile_credit[port][delivered_vc[port][0]]++;
        void'(delivered_cycle[port].pop_front());
        void'(delivered_vc[port].pop_front());
      end

      // the marking models look at the cycle of the crossbar traversal, one before a registered output
      threshold = is_x(port) ? seen_threshold : previous_threshold;
      window = is_x(port) ? seen_window : previous_window;
      mark_now[port].set_cfg(threshold, window);
      mark_late[port].set_cfg(threshold, window);

      if (out_valid[port] === 1'b1) begin
        if ($isunknown(flit)) begin
          fail($sformatf("%s output flit has unknown bits: %h", port_name(port), flit));
          return;
        end
        tile_credit[port][vc]--;
        if (tile_credit[port][vc] < 0) begin
          fail($sformatf("%s output: flit on VC %0d sent without a credit", port_name(port), vc));
          return;
        end
        buffer_ready[port][vc].push_back(cycle + drain_lag(port));
        link_out_flits[port]++;
        vc_out_flits[port][vc]++;
        if (!vc[1])
          last_exit_cycle[port] = cycle;
      end

      for (int lane = 0; lane < 2; lane++) begin
        count_late[lane] = tile_credit[port][lane];
        count_now[lane]  = count_late[lane] + delivered_in(port, lane, cycle - lag + 1);
      end

      if (out_valid[port] === 1'b1) begin
        if (vc[1]) begin
          notification_exit_cycle[port] = cycle;
          notification_exit_vc[port] = vc;
          board.observe_notification(port, flit, cycle);
          if (head_src(flit_data(flit)) == {route_y, route_x} && measuring)
            own_notifications++;
        end else begin
          if (flit_head(flit)) begin
            packet = board.expected.exists(scoreboard::id_of(flit)) ? board.expected[scoreboard::id_of(flit)] : null;
            index = 0;
          end else begin
            packet = board.packet_on(port, vc[0]);
            index = board.next_flit[port][vc[0]];
          end
          finished = board.observe_data(port, flit, cycle);
          if (record_exits && packet != null) begin
            exit_entry.push_back(packet.entry_port);
            exit_cycle.push_back(cycle);
          end
          if (packet != null && index < packet.marked_in.size()) begin
            marked_in = packet.marked_in[index];
            want_now  = marked_in | mark_now[port].decide(vc[0], count_now[vc[0]]);
            want_late = marked_in | mark_late[port].decide(vc[0], count_late[vc[0]]);
            if (want_now == want_late) begin
              exact_marks++;
              if (want_now && !marked_in)
                exact_marked++;
              if (flit_mark(flit) != want_now)
                fail($sformatf("%s output: packet %0d flit %0d mark %0d, expected %0d (credits %0d, threshold %0d)",
                               port_name(port), packet.id, index, flit_mark(flit), want_now, count_late[vc[0]],
                               mark_now[port].threshold));
            end else begin
              loose_marks++;
            end
            if (index == 0 && packet.entry_port == LOCAL)
              local_head_left(packet);
          end
          if (finished != null && finished.entry_port == LOCAL && auto_notify)
            schedule_reply(finished);
        end
      end

      mark_now[port].cycle(count_now[0], count_now[1]);
      mark_late[port].cycle(count_late[0], count_late[1]);
    endfunction

    // Downstream neighbour: at most one switch allocation per cycle, then the credit goes back.
    function void drain_neighbour(int port);
      int vc;
      for (int step = 1; step <= 4; step++) begin
        vc = (last_drain_vc[port] + step) % 4;
        if (buffer_ready[port][vc].size() == 0 || buffer_ready[port][vc][0] > cycle)
          continue;
        if (hold_vc[port][vc] && release_count[port][vc] == 0)
          continue;
        if (!chance(drain_percent[port]))
          return;
        if (hold_vc[port][vc])
          release_count[port][vc]--;
        void'(buffer_ready[port][vc].pop_front());
        due_cycle[port].push_back(cycle + credit_return_lag(port));
        due_vc[port].push_back(vc);
        last_drain_vc[port] = vc;
        return;
      end
    endfunction

    function void take_local_output();
      flit_t     flit;
      noc_packet packet;
      int        index;
      noc_packet finished;
      port_e     exit_port;
      bit [2:0]  src_x;
      bit [2:0]  src_y;

      if (lcl_out_waiting && (lcl_out_valid !== 1'b1 ||
          {lcl_out_head, lcl_out_tail, lcl_out_mark, lcl_out_user, lcl_out_data} !== lcl_out_waiting_flit))
        fail("lcl_out changed its flit or dropped valid before the transfer");
      lcl_out_waiting = lcl_out_valid === 1'b1 && lcl_out_ready !== 1'b1;
      lcl_out_waiting_flit = {lcl_out_head, lcl_out_tail, lcl_out_mark, lcl_out_user, lcl_out_data};
      if (record_transfers && lcl_out_ready === 1'b1)
        ready_high_cycles.push_back(cycle);
      if (!(lcl_out_valid === 1'b1 && lcl_out_ready === 1'b1))
        return;
      if (record_transfers)
        local_out_cycles.push_back(cycle);

      flit = pack_flit(lcl_out_data, 2'd0, lcl_out_head, lcl_out_tail, lcl_out_mark, lcl_out_user);
      if ($isunknown({lcl_out_head, lcl_out_tail, lcl_out_mark, lcl_out_user, lcl_out_data})) begin
        fail("lcl_out flit has unknown bits");
        return;
      end
      local_out_flits++;
      last_exit_cycle[LOCAL] = cycle;
      if (lcl_out_head && lcl_out_tail && lcl_out_data[127:12] == 0)
        fail("a notification reached the compute tile");

      // the local output's own buffer depth is not visible, so its marks are judged only with marking off
      if (lcl_out_head)
        packet = board.expected.exists(scoreboard::id_of(flit)) ? board.expected[scoreboard::id_of(flit)] : null;
      else
        packet = board.packet_on(LOCAL, 0);
      index = lcl_out_head ? 0 : board.next_flit[LOCAL][0];
      if (packet != null && index < packet.marked_in.size() && seen_threshold == 0 &&
          cycle - threshold_change_cycle > 20 && lcl_out_mark != packet.marked_in[index])
        fail($sformatf("lcl_out: packet %0d flit %0d mark %0d with marking off", packet.id, index, lcl_out_mark));
      finished = board.observe_data(LOCAL, flit, cycle);
      if (finished == null)
        return;

      // the tile owes the source a notification
      src_x = head_src_x(flit_data(finished.seen_head));
      src_y = head_src_y(flit_data(finished.seen_head));
      exit_port = route_port(route_x, route_y, src_x, src_y);
      board.expect_notification(int'(exit_port), {src_y, src_x}, {route_y, route_x}, finished.delivered_mark,
                                allowed_vcs(DIR_LOCAL, exit_port, route_x, route_y, src_x, src_y, 2'd2));
    endfunction

    // INPUT SIDE

    function void take_returned_credits(int port);
      bit [1:0] vc = out_credit[port][1:0];
      if (out_credit[port][2] !== 1'b1)
        return;
      if (unreturned[port][vc].size() == 0) begin
        fail($sformatf("%s credit output returned VC %0d with no flit in its buffer", port_name(port), vc));
        return;
      end
      if (unreturned[port][vc][0] > cycle - 2)
        fail($sformatf("%s credit output returned VC %0d two cycles after the flit arrived at the earliest",
                       port_name(port), vc));
      void'(unreturned[port][vc].pop_front());
      credit_returns++;
      reuse_cycle[port].push_back(cycle + credit_reuse_lag(port));
      reuse_vc[port].push_back(vc);
    endfunction

    // The flit for the next cycle on a link input.
    function void choose_link_input(int port);
      longint when = cycle + 1;
      int     vc;
      flit_t  flit;

      next_valid[port] = 1'b0;
      next_flit[port]  = 136'd0;
      while (reuse_cycle[port].size() > 0 && reuse_cycle[port][0] <= when) begin
        input_credit[port][reuse_vc[port][0]]++;
        void'(reuse_cycle[port].pop_front());
        void'(reuse_vc[port].pop_front());
      end

      if (forced_cycle[port].size() > 0 && forced_cycle[port][0] <= when) begin
        flit = forced_flit[port][0];
        vc = flit_vc(flit);
        void'(forced_cycle[port].pop_front());
        void'(forced_flit[port].pop_front());
        if (input_credit[port][vc] == 0) begin
          fail($sformatf("bench: no credit for a timed flit on %s VC %0d", port_name(port), vc));
          return;
        end
      end else begin
        if (!chance(send_percent[port]))
          return;
        vc = -1;
        for (int step = 1; step <= 4; step++) begin
          int candidate = (last_send_vc[port] + step) % 4;
          if (send_queue[port][candidate].size() > 0 && input_credit[port][candidate] > 0) begin
            vc = candidate;
            break;
          end
        end
        if (vc < 0)
          return;
        flit = send_queue[port][vc].pop_front();
        last_send_vc[port] = vc;
      end

      input_credit[port][vc]--;
      unreturned[port][vc].push_back(when);
      next_valid[port] = 1'b1;
      next_flit[port]  = flit;
      if (measuring) begin
        link_in_flits[port]++;
        accepted_flits++;
      end
      if (flit_vc(flit) >= 2 && head_dest(flit_data(flit)) == {route_y, route_x})
        notification_arrives(when, head_src(flit_data(flit)), flit_mark(flit));
    endfunction

    function flit_t garbage_flit();
      flit_t flit = {8'($urandom), random_data()};
      flit[43] = 1'b1;                       // an id that no packet has
      return flit;
    endfunction

    // COMPUTE TILE

    function void take_local_input();
      if (!(lcl_in_valid === 1'b1 && lcl_in_ready === 1'b1) || reset_now)
        return;
      if (!local_offer) begin
        fail("bench: lcl_in transfer with nothing offered");
        return;
      end
      local_offer = 1'b0;
      last_local_transfer = cycle;
      local_in_flits++;
      if (record_transfers) begin
        local_in_cycles.push_back(cycle);
        local_in_heads.push_back(local_flit[130]);
      end
      if (measuring)
        accepted_flits++;
      if (first_accept < 0)
        first_accept = cycle;
      if (local_flit[130]) begin
        last_local_head_accept = cycle;
        head_accepted(cycle, local_flit[5:0]);
      end
    endfunction

    function void choose_local_input();
      if (local_offer)
        return;
      if (local_queue.size() == 0)
        return;
      if (local_offer_cycle >= 0) begin
        if (local_offer_cycle != cycle + 1)
          return;
        local_offer_cycle = -1;
      end else if (!chance(local_percent) || cycle + 1 - last_local_transfer < local_gap) begin
        return;
      end
      local_flit = local_queue.pop_front();
      local_offer = 1'b1;
    endfunction

    // THROTTLE CHECK
    // The injection queue and the throttle table are inside the tile. Three fixed latencies tie them to the
    // pins: from a head leaving the queue to its flit at an X output (lag_leave), from a transfer into an
    // empty queue to the head's first check (lag_queue), and from a notification at a link input to its
    // update of the table (lag_notify). The run measures them first, then checks the table cycle by cycle,
    // lag_leave cycles behind the bench. A head that follows another closely may meet contention on its way
    // out, which is not specified, so its departure is only known to lie between an early and a late bound.

    throttle_rules throttle = new();
    throttle_model timer_probe = new();
    bit        throttle_exact = 0;
    int        lag_leave = 0;
    int        lag_queue = 0;
    int        lag_notify = 0;
    bit        hist_configured [256];
    bit [5:0]  hist_limit [256];
    bit [1:0]  hist_shift [256];
    bit [2:0]  hist_step [256];
    bit [15:0] hist_period [256];
    bit        hist_ready [256];
    bit        hist_reset [256];
    longint    accept_cycle[$];          // every head taken from the compute tile since the last reset
    bit [5:0]  accept_dest[$];
    longint    leave_early[$];           // every departure seen at an output, in order
    longint    leave_late[$];
    bit [5:0]  leave_dest[$];
    longint    notify_cycle[$];
    bit [5:0]  notify_src[$];
    bit        notify_mark[$];
    int        model_leaves = 0;         // departures that the model has taken
    int        occupancy_accepts = 0;    // pointers of the delayed queue check
    int        occupancy_early = 0;
    int        occupancy_late = 0;
    longint    last_output = -100;
    longint    last_model_leave = -100;
    longint    throttle_cleared = -1;
    bit        front_blocked = 0;
    int        front_waits = 0;
    int        departures [64];
    int        throttle_checks = 0;

    function void clear_throttle();
      accept_cycle.delete();
      accept_dest.delete();
      leave_early.delete();
      leave_late.delete();
      leave_dest.delete();
      notify_cycle.delete();
      notify_src.delete();
      notify_mark.delete();
      model_leaves = 0;
      occupancy_accepts = 0;
      occupancy_early = 0;
      occupancy_late = 0;
      front_blocked = 0;
      front_waits = 0;
    endfunction

    function void head_accepted(longint when, bit [5:0] dest);
      if (!throttle_exact)
        return;
      accept_cycle.push_back(when);
      accept_dest.push_back(dest);
    endfunction

    function void local_head_left(noc_packet packet);
      bit [5:0] dest = {packet.dest_y, packet.dest_x};
      int       index = leave_late.size();
      longint   late = cycle - lag_leave;
      longint   early = late;

      last_local_head_exit = cycle;
      departures[dest]++;
      departed_total++;
      if (!throttle_exact)
        return;
      if (!is_x(packet.exit_channel)) begin
        fail("bench: the throttle check needs every local packet to leave on an X output");
        return;
      end
      if (index >= accept_cycle.size() || accept_dest[index] != dest) begin
        fail($sformatf("a head for entry %0d left the injection queue out of order", dest));
        return;
      end
      if (late < accept_cycle[index] + lag_queue)
        fail($sformatf("a head for entry %0d left the injection queue %0d cycles after its transfer", dest,
                       late - accept_cycle[index]));
      if (cycle - last_output < 6) begin
        early = accept_cycle[index] + lag_queue;
        if (index > 0 && leave_early[index - 1] + 1 > early)
          early = leave_early[index - 1] + 1;
        if (early > late)
          early = late;
      end
      last_output = cycle;
      leave_early.push_back(early);
      leave_late.push_back(late);
      leave_dest.push_back(dest);
    endfunction

    function void notification_arrives(longint when, bit [5:0] src, bit mark);
      if (!throttle_exact)
        return;
      notify_cycle.push_back(when + lag_notify);
      notify_src.push_back(src);
      notify_mark.push_back(mark);
    endfunction

    // The local unit registers its cfg_ inputs, so the model takes the constants of the cycle before. Only
    // the hold of the table follows cfg_configured at the pin (table_running).
    function void record_history();
      int slot = int'(cycle & 255);
      int prior = int'((cycle - 1) & 255);
      hist_configured[slot] = cfg_configured === 1'b1 && !reset_now;
      hist_limit[slot]      = cfg_window_limit;
      hist_shift[slot]      = cfg_decrease_shift;
      hist_step[slot]       = cfg_increase_step;
      hist_period[slot]     = cfg_timer_period;
      hist_ready[slot]      = lcl_in_ready === 1'b1;
      hist_reset[slot]      = reset_now;
      timer_probe.set_cfg(hist_limit[prior], hist_shift[prior], hist_step[prior], hist_period[prior]);
      timer_probe.cycle(1'b0, 6'd0, 1'b0, 6'd0, 1'b0, table_running(cycle));
    endfunction

    // The table is held in the cycle in which cfg_configured rises and in the cycle after it, so the model
    // is told that the tile is configured only from the second cycle on.
    function bit table_running(longint when);
      return hist_configured[int'(when & 255)] && hist_configured[int'((when - 1) & 255)];
    endfunction

    // The first cycle after now in which the timer steps on the entry.
    function longint next_timer_step(bit [5:0] entry, longint after);
      longint period = longint'(timer_probe.period);
      longint first;
      longint when;

      if (period == 0)
        return 64'h7fff_ffff_ffff_ffff;
      first = cycle + ((timer_probe.timer + 1 >= period) ? 1 : period - longint'(timer_probe.timer));
      when = first + longint'(6'(entry - timer_probe.pointer)) * period;
      while (when < after)
        when += 64 * period;
      return when;
    endfunction

    function void check_throttle();
      longint   model_cycle = cycle - lag_leave;
      int       slot = int'(model_cycle & 255);
      int       prior = int'((model_cycle - 1) & 255);
      bit       running = table_running(model_cycle);
      bit       settled;
      bit       inject = 1'b0;
      bit       exact = 1'b0;
      bit [5:0] inject_dest = 6'd0;
      bit       notify = 1'b0;
      bit [5:0] src = 6'd0;
      bit       mark = 1'b0;
      bit       eligible;
      bit       allowed;
      bit       strict;
      string    when_exact = "";
      string    when_latest = " at the latest";

      if (!throttle_exact || model_cycle < 2)
        return;
      if (hist_reset[slot]) begin
        clear_throttle();
        throttle_cleared = model_cycle;
        throttle.cycle(1'b0, 6'd0, 1'b0, 6'd0, 1'b0, 1'b0);
        return;
      end
      throttle.set_cfg(hist_limit[prior], hist_shift[prior], hist_step[prior], hist_period[prior]);
      settled = running && throttle.configured_before;

      if (model_leaves < leave_late.size() && leave_late[model_leaves] == model_cycle) begin
        inject = 1'b1;
        inject_dest = leave_dest[model_leaves];
        exact = leave_early[model_leaves] == model_cycle;
        if (model_leaves + 1 < leave_late.size() && leave_late[model_leaves + 1] == model_cycle)
          fail($sformatf("two heads left the injection queue in cycle %0d", model_cycle));
      end
      if (notify_cycle.size() > 0 && notify_cycle[0] == model_cycle) begin
        notify = 1'b1;
        src = notify_src[0];
        mark = notify_mark[0];
        void'(notify_cycle.pop_front());
        void'(notify_src.pop_front());
        void'(notify_mark.pop_front());
      end

      eligible = settled && model_leaves < accept_cycle.size() && accept_cycle[model_leaves] + lag_queue <= model_cycle;
      allowed  = eligible && throttle.can_inject(accept_dest[model_leaves]);
      if (inject) begin
        throttle_checks++;
        if (!settled || !throttle.can_inject(inject_dest))
          fail($sformatf("head for entry %0d left the injection queue in cycle %0d%s with C %0d, W %0d, limit %0d",
                         inject_dest, model_cycle, exact ? when_exact : when_latest, throttle.get_count(inject_dest),
                         throttle.get_window(inject_dest), throttle.limit));
      end

      // A head that the table releases after it had to wait must leave in that cycle. Otherwise a few
      // cycles of grace cover the unspecified contention on the way out.
      if (allowed && !inject) begin
        strict = front_blocked && model_cycle - last_model_leave > 8;
        front_waits++;
        if (strict || front_waits > 6)
          fail($sformatf("head for entry %0d waited in cycle %0d with C %0d, W %0d, limit %0d",
                         accept_dest[model_leaves], model_cycle, throttle.get_count(accept_dest[model_leaves]),
                         throttle.get_window(accept_dest[model_leaves]), throttle.limit));
      end
      front_blocked = eligible && !allowed;
      if (inject) begin
        model_leaves++;
        front_waits = 0;
        front_blocked = 1'b0;
        last_model_leave = model_cycle;
      end

      throttle.cycle(inject, inject_dest, notify, src, mark, running);
      check_queue(model_cycle - 8);
    endfunction

    // The queue holds two flits at most, and lcl_in_ready is low only while it holds two. Departures that are
    // only known within bounds give a lower and an upper bound of the number queued.
    function void check_queue(longint when);
      int slot = int'(when & 255);
      int most;
      int least;

      if (when <= throttle_cleared || hist_reset[slot] || !table_running(when))
        return;
      while (occupancy_accepts < accept_cycle.size() && accept_cycle[occupancy_accepts] <= when)
        occupancy_accepts++;
      while (occupancy_early < leave_early.size() && leave_early[occupancy_early] <= when)
        occupancy_early++;
      while (occupancy_late < leave_late.size() && leave_late[occupancy_late] <= when)
        occupancy_late++;
      least = occupancy_accepts - occupancy_early;
      most = occupancy_accepts - occupancy_late;
      if (least > 2)
        fail($sformatf("the injection queue held %0d flits in cycle %0d", least, when));
      if (most < 2 && !hist_ready[int'((when + 1) & 255)] && !hist_reset[int'((when + 1) & 255)])
        fail($sformatf("lcl_in_ready low in cycle %0d with at most %0d flits in the injection queue", when + 1, most));
    endfunction

    // EVERY CYCLE

    function void show_pins();
      for (int port = 0; port < LINKS; port++) begin
        if (in_valid[port] === 1'b1)
          $display("%0d %s in  %h", cycle, port_name(port), in_flit[port]);
        if (out_valid[port] === 1'b1)
          $display("%0d %s out %h", cycle, port_name(port), out_flit[port]);
        if (out_credit[port][2] === 1'b1)
          $display("%0d %s credit out VC %0d", cycle, port_name(port), out_credit[port][1:0]);
        if (in_credit[port][2] === 1'b1)
          $display("%0d %s credit in VC %0d", cycle, port_name(port), in_credit[port][1:0]);
      end
      if (lcl_in_valid === 1'b1 && lcl_in_ready !== 1'b1)
        $display("%0d local waits", cycle);
      if (lcl_in_valid === 1'b1 && lcl_in_ready === 1'b1)
        $display("%0d local in  %h", cycle, {lcl_in_user, 1'b0, lcl_in_tail, lcl_in_head, 2'b00, lcl_in_data});
      if (lcl_out_valid === 1'b1 && lcl_out_ready === 1'b1)
        $display("%0d local out %h", cycle,
                 {lcl_out_user, lcl_out_mark, lcl_out_tail, lcl_out_head, 2'b00, lcl_out_data});
    endfunction

    function void check_stable();
      if (!capture_valid)
        return;
      for (int port = 0; port < LINKS; port++) begin
        if (out_valid[port] !== captured_valid[port] || out_credit[port] !== captured_credit[port])
          fail($sformatf("%s valid or credit output changed after the falling edge, so it depends on an input",
                         port_name(port)));
        else if (out_valid[port] === 1'b1 && out_flit[port] !== captured_flit[port])
          fail($sformatf("%s output flit changed after the falling edge (bits %h), so it depends on an input",
                         port_name(port), out_flit[port] ^ captured_flit[port]));
      end
      if (lcl_in_ready !== captured_ready || lcl_out_valid !== captured_out_valid ||
          (lcl_out_valid === 1'b1 &&
           {lcl_out_head, lcl_out_tail, lcl_out_mark, lcl_out_user, lcl_out_data} !== captured_out_flit))
        fail("local port outputs changed after the falling edge: they must come from registers");
    endfunction

    function void check_quiet();
      for (int port = 0; port < LINKS; port++)
        if (out_valid[port] !== 1'b0 || out_credit[port][2] !== 1'b0)
          fail($sformatf("%s port active during reset", port_name(port)));
      if (lcl_in_ready !== 1'b0 || lcl_out_valid !== 1'b0)
        fail("local port active during reset");
    endfunction

    function void monitor();
      cycle++;
      if (cycle > cycle_limit) begin
        fail("watchdog: the run did not finish");
        return;
      end
      reset_before = reset_now;
      reset_now = noc_rst_n !== 1'b1;

      previous_threshold = seen_threshold;
      previous_window = seen_window;
      if (cfg_mark_threshold != seen_threshold)
        threshold_change_cycle = cycle;
      seen_configured = cfg_configured === 1'b1;
      seen_threshold = cfg_mark_threshold;
      seen_window = cfg_mark_window;
      record_history();

      if (reset_now)
        started = 1'b1;
      if (!started) begin
        drive_reset();
        return;
      end
      check_stable();
      if (reset_before)
        check_quiet();
      if (!reset_now && !reset_before) begin
        for (int port = 0; port < LINKS; port++)
          if ($isunknown({out_valid[port], out_credit[port][2]}))
            fail($sformatf("%s valid or credit output unknown", port_name(port)));
        if ($isunknown({lcl_in_ready, lcl_out_valid}))
          fail("local port handshake output unknown");
      end

      if (!seen_configured || reset_now)
        configured_cycle = -1;
      else if (configured_cycle < 0)
        configured_cycle = cycle;
      if (lcl_in_ready === 1'b1 && ready_rise_cycle < 0)
        ready_rise_cycle = cycle;
      if (reset_now || !seen_configured)
        ready_rise_cycle = -1;

      if (reset_now) begin
        first_accept = -1;
        clear_bench();
        drive_reset();
        if (cycle + 1 == release_cycle)
          first_access();
        check_throttle();
        return;
      end

      if (measuring)
        measured_cycles++;
      if (trace)
        show_pins();
      for (int port = 0; port < LINKS; port++) begin
        take_returned_credits(port);
        take_link_output(port);
        drain_neighbour(port);
      end
      take_local_input();
      take_local_output();
      release_replies();
      top_up_traffic();

      for (int port = 0; port < LINKS; port++) begin
        choose_link_input(port);
        next_credit[port] = 3'd0;
        if (due_cycle[port].size() > 0 && due_cycle[port][0] <= cycle + 1) begin
          if (due_cycle[port][0] < cycle + 1)
            fail("bench: neighbour credit missed its cycle");
          next_credit[port] = {1'b1, 2'(due_vc[port][0])};
          delivered_cycle[port].push_back(cycle + 1);
          delivered_vc[port].push_back(due_vc[port][0]);
          void'(due_cycle[port].pop_front());
          void'(due_vc[port].pop_front());
        end
      end
      choose_local_input();
      next_local_valid = local_offer;
      next_out_ready = chance(ready_percent);
      check_throttle();
    endfunction

    // Idle inputs for the cycle after a reset cycle. If that cycle is still in reset, junk replaces them at the
    // falling edge.
    function void drive_reset();
      for (int port = 0; port < LINKS; port++) begin
        next_valid[port]  = 1'b0;
        next_flit[port]   = 136'd0;
        next_credit[port] = 3'd0;
      end
      next_local_valid = 1'b0;
      local_flit = 136'd0;
      next_out_ready = chance(50);
    endfunction

    // A link flit and a compute tile flit in the first cycle after the reset ends.
    function void first_access();
      int        port;
      bit [1:0]  vc;
      noc_packet packet;

      void'(walk(access_pair[8:6], access_pair[11:9], access_pair[2:0], access_pair[5:3], 1'b0, port, vc));
      packet = new_packet(port, access_pair[8:6], access_pair[11:9], access_pair[2:0], access_pair[5:3], 1, vc, 0);
      force_flit(port, packet.flits[0], cycle + 1);
      choose_link_input(port);
      offer_packet(random_dest(), 1);
      local_offer_cycle = cycle + 1;
      choose_local_input();
      next_local_valid = local_offer;
      access_exit = packet;
    endfunction

    function void capture();
      for (int port = 0; port < LINKS; port++) begin
        captured_valid[port]  = out_valid[port];
        captured_credit[port] = out_credit[port];
        captured_flit[port]   = out_flit[port];
      end
      captured_ready = lcl_in_ready;
      captured_out_valid = lcl_out_valid;
      captured_out_flit = {lcl_out_head, lcl_out_tail, lcl_out_mark, lcl_out_user, lcl_out_data};
      capture_valid = cycle > 0;
    endfunction

    // Inputs for the tile in this cycle, once the tasks have had their say at the falling edge.
    function void choose_inputs();
      if (garbage_in_reset && (noc_rst_n !== 1'b1 || (random_start && !started))) begin
        // the neighbours and the compute tile keep sending junk, which the tile must ignore
        for (int port = 0; port < LINKS; port++) begin
          drive_flit[port]   = garbage_flit();
          drive_valid[port]  = chance(70);
          drive_credit[port] = 3'($urandom);
        end
        drive_local_valid = 1'b1;
        drive_local_flit = garbage_flit();
        drive_local_flit[5:0] = ~{drive_cfg.y, drive_cfg.x};
      end else begin
        for (int port = 0; port < LINKS; port++) begin
          drive_flit[port]   = next_flit[port];
          drive_valid[port]  = next_valid[port];
          drive_credit[port] = next_credit[port];
        end
        drive_local_valid = next_local_valid;
        drive_local_flit = local_flit;
      end
    endfunction

    // CONTROL

    task wait_cycles(int count);
      repeat (count) @(negedge noc_clk);
    endtask

    function tile_cfg_t default_cfg(bit [2:0] x, bit [2:0] y);
      tile_cfg_t values;
      values.configured     = 1'b1;
      values.x              = x;
      values.y              = y;
      values.mark_threshold = 3'd0;
      values.mark_window    = 8'd8;
      values.window_limit   = 6'd32;
      values.decrease_shift = 2'd1;
      values.increase_step  = 3'd1;
      values.timer_period   = 16'd256;
      return values;
    endfunction

    // The row's configuration registers are cleared by the network reset, so nothing is configured in reset.
    function void set_cfg_ports(tile_cfg_t values);
      drive_cfg = values;
      if (drive_rst_n !== 1'b1)
        drive_cfg.configured = 1'b0;
    endfunction

    // All ports change together, in the cycle in which a commit reaches the tile.
    task commit(tile_cfg_t values);
      @(negedge noc_clk);
      set_cfg_ports(values);
    endtask

    // The new values are set at the falling edge and reach the ports after the next rising edge.
    task commit_at(tile_cfg_t values, longint when);
      while (cycle < when - 2)
        @(negedge noc_clk);
      if (cycle != when - 2)
        fail("bench: a commit missed its cycle");
      set_cfg_ports(values);
    endtask

    function tile_cfg_t current_cfg();
      return drive_cfg;
    endfunction

    function void use_position(bit [2:0] x, bit [2:0] y);
      route_x = x;
      route_y = y;
      find_pairs();
    endfunction

    task reset_tile(int length);
      @(negedge noc_clk);
      drive_rst_n = 1'b0;
      drive_cfg.configured = 1'b0;
      repeat (length) @(negedge noc_clk);
      drive_rst_n = 1'b1;
    endtask

    task start(bit [2:0] x, bit [2:0] y);
      use_position(x, y);
      reset_tile(RESET_CYCLES);
      wait_cycles(2);
      commit(default_cfg(x, y));
      wait_cycles(2);
    endtask

    function void all_traffic(bit on);
      for (int port = 0; port < LINKS; port++) begin
        traffic_on[port] = on;
        send_percent[port] = 100;
        drain_percent[port] = 100;
      end
      local_on = on;
      local_percent = 100;
    endfunction

    function int queued_flits();
      int total = local_queue.size() + (local_offer ? 1 : 0) + reply_cycle.size();
      for (int port = 0; port < LINKS; port++)
        for (int vc = 0; vc < 4; vc++)
          total += send_queue[port][vc].size() + unreturned[port][vc].size() + buffer_ready[port][vc].size();
      return total;
    endfunction

    function bit open_packets();
      for (int channel = 0; channel <= LOCAL; channel++)
        for (int lane = 0; lane < 2; lane++)
          if (board.packet_on(channel, lane) != null)
            return 1'b1;
      return 1'b0;
    endfunction

    // Stop new traffic and wait until every packet, notification and credit is back.
    task drain(string where, int limit = 3000);
      int waited = 0;
      all_traffic(1'b0);
      for (int port = 0; port < LINKS; port++)
        for (int vc = 0; vc < 4; vc++)
          hold_vc[port][vc] = 1'b0;
      ready_percent = 100;
      while (queued_flits() > 0 || !board.empty() || open_packets()) begin
        wait_cycles(1);
        waited++;
        if (waited > limit) begin
          board.report_missing($sformatf("%s: drain after %0d cycles, %0d flits still queued", where, limit,
                                         queued_flits()));
          return;
        end
      end
      wait_cycles(12);
      for (int port = 0; port < LINKS; port++)
        for (int vc = 0; vc < 4; vc++)
          if (tile_credit[port][vc] != vc_depth(vc))
            fail($sformatf("%s: %s VC %0d credits not all returned to the tile", where, port_name(port), vc));
    endtask

    function void clear_counters();
      measured_cycles = 0;
      accepted_flits = 0;
      credit_returns = 0;
      local_in_flits = 0;
      local_out_flits = 0;
      own_notifications = 0;
      for (int port = 0; port < LINKS; port++) begin
        link_in_flits[port] = 0;
        link_out_flits[port] = 0;
        for (int vc = 0; vc < 4; vc++)
          vc_out_flits[port][vc] = 0;
      end
    endfunction

    // RUNS

    // Saturation is the number of flits taken in by the tile on its five inputs per cycle, as a percent of one
    // flit per input and cycle, over 4,000 cycles after a warm-up of 300. Link inputs count every flit sent,
    // since the tile never refuses one. The local input counts the compute tile's flits and the tile's own
    // notifications, which share the crossbar's local input.
    task run_workload();
      real saturation;

      start(3'd3, 3'd6);
      ready_percent = 100;
      all_traffic(1'b1);
      wait_cycles(300);
      clear_counters();
      measuring = 1'b1;
      wait_cycles(4000);
      measuring = 1'b0;
      saturation = 100.0 * real'(accepted_flits + own_notifications) / (5.0 * real'(measured_cycles));
      for (int port = 0; port < LINKS; port++)
        $display("%s: %0d flits in, %0d out (VC0 %0d, VC1 %0d, VC2 %0d, VC3 %0d)", port_name(port), link_in_flits[port],
                 link_out_flits[port], vc_out_flits[port][0], vc_out_flits[port][1], vc_out_flits[port][2],
                 vc_out_flits[port][3]);
      $display("local: %0d flits in, %0d out, %0d notifications sent", local_in_flits, local_out_flits,
               own_notifications);
      drain("workload");
      if (local_out_flits == 0 || own_notifications == 0)
        fail("workload: no packet was ejected or notified");
      $display("FIGURE saturation_pct %0.1f", saturation);
    endtask

    // Uncontended head flits and body flits, from each input port to each output it can reach.
    int latency_worst_hop = 0;

    task measure_latency(bit [11:0] pair, bit body, output int head_cycles, output int body_cycles);
      int        port;
      bit [1:0]  vc;
      noc_packet packet;
      longint    sent;
      int        exit_port;

      head_cycles = -1;
      body_cycles = -1;
      if (!walk(pair[8:6], pair[11:9], pair[2:0], pair[5:3], 1'b0, port, vc)) begin
        fail("bench: latency route misses the tile");
        return;
      end
      packet = new_packet(port, pair[8:6], pair[11:9], pair[2:0], pair[5:3], body ? 2 : 1, vc, 0);
      exit_port = packet.exit_channel;
      last_exit_cycle[exit_port] = -1;
      sent = cycle + 3;
      force_flit(port, packet.flits[0], sent);
      wait_cycles(20);
      head_cycles = int'(last_exit_cycle[exit_port] - sent);
      if (!body)
        return;
      last_exit_cycle[exit_port] = -1;
      sent = cycle + 3;
      force_flit(port, packet.flits[1], sent);
      wait_cycles(20);
      body_cycles = int'(last_exit_cycle[exit_port] - sent);
    endtask

    task run_latency();
      int        head_cycles;
      int        body_cycles;
      int        want;
      int        checked = 0;
      int        exit_port;
      bit        seen [LINKS][LOCAL + 1];
      bit [11:0] pair;
      // destinations {y, x} from the tile at (2, 3): east, west, Y+ and Y-
      bit [5:0]  local_dest [4] = '{{3'd3, 3'd5}, {3'd3, 3'd0}, {3'd5, 3'd2}, {3'd1, 3'd2}};

      start(3'd2, 3'd3);
      for (int in_port = 0; in_port < LINKS; in_port++)
        for (int out_port = 0; out_port <= LOCAL; out_port++)
          seen[in_port][out_port] = 1'b0;

      for (int in_port = 0; in_port < LINKS; in_port++) begin
        for (int index = 0; index < pair_list[in_port].size(); index++) begin
          pair = pair_list[in_port][index];
          exit_port = int'(route_port(route_x, route_y, pair[2:0], pair[5:3]));
          if (seen[in_port][exit_port])
            continue;
          seen[in_port][exit_port] = 1'b1;
          measure_latency(pair, 1'b1, head_cycles, body_cycles);
          // X output in cycle 5, Y output register in cycle 6, lcl_out behind the ejection buffer in cycle 7,
          // each one cycle later from a Y input, which is registered at the port
          want = (is_x(exit_port) ? 4 : (exit_port == LOCAL ? 6 : 5)) + (is_x(in_port) ? 0 : 1);
          $display("latency %s -> %s: head %0d cycles, body %0d cycles", port_name(in_port), port_name(exit_port),
                   head_cycles, body_cycles);
          if (head_cycles != want)
            fail($sformatf("head flit from %s input in cycle 1 left on %s in cycle %0d, expected cycle %0d",
                           port_name(in_port), port_name(exit_port), head_cycles + 1, want + 1));
          if (body_cycles != want - 2)
            fail($sformatf("body flit from %s input took %0d cycles to %s, expected %0d", port_name(in_port),
                           body_cycles, port_name(exit_port), want - 2));
          // to the next router's FIFO write: two link registers after an X output, the next row's port
          // register after a Y output
          if (exit_port != LOCAL && head_cycles + (is_x(exit_port) ? 3 : 2) > latency_worst_hop)
            latency_worst_hop = head_cycles + (is_x(exit_port) ? 3 : 2);
          checked++;
        end
      end
      if (checked < 9)
        fail($sformatf("latency: only %0d input and output pairs reached", checked));

      // From the local input, counted from the lcl_in transfer in cycle 1: an X output in cycle 6 and the Y output
      // register in cycle 7, so that the hop to the next router's FIFO write is 8 cycles as from a Y input
      local_percent = 100;
      foreach (local_dest[index]) begin
        last_local_head_exit = -1;
        last_local_head_accept = -1;
        offer_packet(local_dest[index], 1);
        wait_cycles(30);
        exit_port = int'(route_port(route_x, route_y, local_dest[index][2:0], local_dest[index][5:3]));
        head_cycles = int'(last_local_head_exit - last_local_head_accept);
        want = is_x(exit_port) ? 5 : 6;
        $display("latency local -> %s: head %0d cycles from the transfer", port_name(exit_port), head_cycles);
        if (last_local_head_accept < 0 || last_local_head_exit < 0)
          fail($sformatf("local head for %s was not taken or did not leave", port_name(exit_port)));
        else if (head_cycles != want)
          fail($sformatf("head flit taken from lcl_in in cycle 1 left on %s in cycle %0d, expected cycle %0d",
                         port_name(exit_port), head_cycles + 1, want + 1));
        if (last_local_head_exit >= 0 && last_local_head_accept >= 0 &&
            head_cycles + (is_x(exit_port) ? 3 : 2) > latency_worst_hop)
          latency_worst_hop = head_cycles + (is_x(exit_port) ? 3 : 2);
        drain("latency");
      end

      $display("FIGURE hop_latency_cycles %0d", latency_worst_hop);
    endtask

    // One stream that crosses the tile from one X input to the opposite X output.
    task link_stream(bit [2:0] x, bit [2:0] src_x, bit [2:0] dest_x, bit both_vcs, int window, output real rate);
      bit [11:0] pair = {3'd4, src_x, 3'd4, dest_x};
      int        in_port;
      int        out_port;
      bit [1:0]  vc;
      longint    counted;
      int        per_vc [2];

      use_position(x, 3'd4);
      commit(default_cfg(x, 3'd4));
      wait_cycles(2);
      if (!walk(src_x, 3'd4, dest_x, 3'd4, 1'b0, in_port, vc)) begin
        fail("bench: link stream misses the tile");
        return;
      end
      out_port = int'(route_port(x, 3'd4, dest_x, 3'd4));

      // the tile must start with the neighbour's full depth on each data VC
      clear_counters();
      for (int lane = 0; lane < 4; lane++)
        hold_vc[out_port][lane] = 1'b1;
      for (int packet = 0; packet < 2 * data_vc_depth + 4; packet++)
        send_packet(pair, 1, 0, both_vcs ? packet % 2 : 0);
      wait_cycles(60);
      per_vc[0] = int'(vc_out_flits[out_port][0]);
      per_vc[1] = int'(vc_out_flits[out_port][1]);
      if (per_vc[0] != data_vc_depth || per_vc[1] != (both_vcs ? data_vc_depth : 0))
        fail($sformatf("link: with no credit returned the tile sent %0d flits on VC0 and %0d on VC1, depth %0d",
                       per_vc[0], per_vc[1], data_vc_depth));
      drain("link start");

      // Long packets keep the head flits' routing cycles out of the measurement, so only the credit loop
      // limits the rate.
      clear_counters();
      send_packet(pair, both_vcs ? 300 : 500, 0, 0);
      if (both_vcs)
        send_packet(pair, 300, 0, 1);
      wait_cycles(60);
      counted = link_out_flits[out_port];
      wait_cycles(window);
      rate = 100.0 * real'(link_out_flits[out_port] - counted) / real'(window);
      $display("link %0d -> %0d at x=%0d: %0.1f%% of cycles carry a flit (VC0 %0d, VC1 %0d flits)", src_x, dest_x, x,
               rate, vc_out_flits[out_port][0], vc_out_flits[out_port][1]);
      if (!both_vcs && vc_out_flits[out_port][1] != 0)
        fail("link: a stream with the wrap link ahead left on VC1");
      drain("link");
    endtask

    task run_link();
      real both;
      real single;
      real want_both = 100.0 * ((2 * data_vc_depth >= 7) ? 1.0 : real'(2 * data_vc_depth) / 7.0);
      real want_single = 100.0 * ((data_vc_depth >= 7) ? 1.0 : real'(data_vc_depth) / 7.0);

      use_position(3'd2, 3'd4);
      reset_tile(RESET_CYCLES);
      wait_cycles(2);
      all_traffic(1'b0);

      // node 1 to node 4 through node 2, with no wrap link ahead, so either data VC
      link_stream(3'd2, 3'd1, 3'd4, 1'b1, 400, both);

      // node 4 to node 0 through node 5, with the wrap link ahead, so VC0 only
      link_stream(3'd5, 3'd4, 3'd0, 1'b0, 420, single);

      if (both < want_both - 1.0)
        fail($sformatf("link: both data VCs carried %0.1f%%, expected %0.1f%%", both, want_both));
      if (single < want_single - 2.0 || single > want_single + 2.0)
        fail($sformatf("link: one data VC carried %0.1f%%, expected %0.1f%%", single, want_single));
      $display("FIGURE xlink_rate_pct %0.1f", both);
    endtask

    // MARKING RUN

    // The east neighbour holds every credit, then lets them back one at a time.
    task starve_east(int hold_cycles, int trickle_cycles, int gap);
      int chosen;

      for (int lane = 0; lane < 4; lane++)
        hold_vc[DIR_EAST][lane] = 1'b1;
      wait_cycles(hold_cycles);
      for (int turn = 0; turn < trickle_cycles / gap; turn++) begin
        chosen = $urandom_range(1);
        release_count[DIR_EAST][chosen]++;
        chosen = 2 + $urandom_range(1);
        if (chance(40))
          release_count[DIR_EAST][chosen]++;
        wait_cycles(gap);
      end
      for (int lane = 0; lane < 4; lane++)
        hold_vc[DIR_EAST][lane] = 1'b0;
    endtask

    task run_marking();
      tile_cfg_t values;
      int        marked_before;
      int        windows [4] = '{4, 9, 20, 1};

      start(3'd2, 3'd3);
      values = current_cfg();
      ready_percent = 80;

      // streams through the tile towards X+ (east) and into Y, and packets for the compute tile
      all_traffic(1'b0);
      traffic_on[DIR_WEST] = 1'b1;
      traffic_on[DIR_YM] = 1'b1;
      send_percent[DIR_YM] = 40;
      notify_percent = 25;
      marked_percent = 10;

      // threshold 0 turns marking off however long the credits stay low
      starve_east(80, 120, 6);
      wait_cycles(40);
      if (exact_marked != 0)
        fail("marking: flits marked with the threshold at 0");

      // threshold 3 with several windows, changed while the stream runs
      values.mark_threshold = 3'd3;
      foreach (windows[index]) begin
        values.mark_window = 8'(windows[index]);
        commit(values);
        marked_before = exact_marked;
        starve_east(70, 150, 5);
        wait_cycles(60);
        drain_percent[DIR_YP] = 50;
        starve_east(30, 60, 3);
        drain_percent[DIR_YP] = 100;
        wait_cycles(40);
        if (exact_marked == marked_before)
          fail($sformatf("marking: no flit marked with window %0d", windows[index]));
      end

      // light traffic with marking on: notifications through the tile keep their mark bit
      values.mark_threshold = 3'd7;
      values.mark_window = 8'd0;
      commit(values);
      send_percent[DIR_WEST] = 20;
      notify_percent = 60;
      wait_cycles(300);
      drain("marking");
      $display("marking: %0d flits judged exactly (%0d marked by the tile), %0d where the credit timing decides",
               exact_marks, exact_marked, loose_marks);
      if (loose_marks * 10 > exact_marks)
        fail("marking: too few flits could be judged exactly");
    endtask

    // THROTTLE RUN

    // A notification from node entry to the tile, on a link input in exactly the given cycle.
    function void notify_at(bit [5:0] entry, bit mark, longint when, bit junk = 1'b0);
      int       port;
      bit [1:0] vc;
      flit_t    flit;
      if (!walk(entry[2:0], entry[5:3], route_x, route_y, 1'b1, port, vc)) begin
        fail("bench: no route for the notification");
        return;
      end
      flit = notification_flit(route_x, route_y, entry[2:0], entry[5:3], mark, vc);
      if (junk) begin
        flit[127:12] = random_data();
        flit[135:133] = 3'($urandom_range(7, 1));
      end
      force_flit(port, flit, when);
    endfunction

    function void offer_heads(bit [5:0] dest, int count);
      for (int index = 0; index < count; index++)
        offer_packet(dest, 1);
    endfunction

    function void expect_departures(bit [5:0] dest, int count, string where);
      if (departures[dest] != count)
        fail($sformatf("throttle, %s: %0d heads for entry %0d left, expected %0d", where, departures[dest], dest,
                       count));
    endfunction

    task wait_until(longint when);
      while (cycle < when)
        wait_cycles(1);
    endtask

    // Waits until the entry's next timer step is at least gap cycles away.
    task wait_for_gap(bit [5:0] entry, int gap);
      while (next_timer_step(entry, cycle) - cycle < gap)
        wait_cycles(1);
    endtask

    // Notifications from dest, one at a time, until the compute tile has no head left in the tile.
    task empty_queue(bit [5:0] dest);
      int guard = 0;
      local_percent = 0;
      while ((local_queue.size() > 0 || local_offer || departed_total < int'(local_in_flits)) && guard < 40) begin
        notify_at(dest, 1'b0, cycle + 3);
        wait_cycles(25);
        guard++;
      end
      local_percent = 100;
    endtask

    task wait_for_total(int count, int limit);
      int waited = 0;
      while (departed_total < count && waited < limit) begin
        wait_cycles(1);
        waited++;
      end
    endtask

    task run_throttle();
      tile_cfg_t values;
      bit [5:0]  first = {3'd0, 3'd3};
      bit [5:0]  second = {3'd0, 3'd5};
      bit [5:0]  third = {3'd0, 3'd1};
      longint    sent;
      longint    step;
      longint    when;
      int        leave_delay;
      int        notify_delay;
      int        timer_delay;
      int        expected;
      longint    previous_exit;

      use_position(3'd2, 3'd0);
      reset_tile(RESET_CYCLES);
      auto_notify = 1'b0;
      all_traffic(1'b0);
      ready_percent = 100;
      local_percent = 100;
      wait_cycles(2);
      values = default_cfg(3'd2, 3'd0);
      values.window_limit = 6'd2;
      values.timer_period = 16'd60;
      commit(values);
      wait_cycles(6);
      if (ready_rise_cycle < 0 || ready_rise_cycle - configured_cycle > 2)
        fail($sformatf("lcl_in_ready rose %0d cycles after configuration", ready_rise_cycle - configured_cycle));

      // LATENCY OF THE INJECTION PATH
      offer_heads(first, 1);
      wait_cycles(30);
      leave_delay = int'(last_local_head_exit - last_local_head_accept);

      // the window of two fills, then the queue
      offer_heads(first, 4);
      wait_cycles(40);
      expect_departures(first, 2, "window fill");
      if (local_in_flits != 4 || lcl_in_ready !== 1'b0)
        fail($sformatf("throttle: %0d flits taken with the window full, expected 4, and lcl_in_ready low",
                       local_in_flits));

      // an unmarked notification lets one head go
      sent = cycle + 2;
      notify_at(first, 1'b0, sent);
      wait_cycles(40);
      expect_departures(first, 3, "notification");
      notify_delay = int'(last_local_head_exit - sent);

      // a marked one cuts the window to 1, and the entry's timer step lets the next head go
      notify_at(first, 1'b1, cycle + 2);
      step = next_timer_step(first, cycle + 30);
      wait_until(step + 40);
      expect_departures(first, 4, "timer step");
      timer_delay = int'(last_local_head_exit - step);

      lag_leave = timer_delay - 1;
      lag_notify = notify_delay - timer_delay;
      lag_queue = leave_delay - lag_leave;
      $display("throttle: a head leaves the queue %0d cycles after its transfer and %0d before its X output",
               lag_queue, lag_leave);
      $display("throttle: a notification acts on the table %0d cycles after it arrives", lag_notify);
      if (lag_leave < 1 || lag_queue < 0 || lag_notify < 0)
        fail("throttle: the measured latencies are inconsistent with the throttle rules");

      // EXACT CHECK FROM A FRESH CONFIGURATION
      reset_tile(RESET_CYCLES);
      foreach (departures[entry])
        departures[entry] = 0;
      departed_total = 0;
      local_in_flits = 0;
      throttle_exact = 1'b1;
      local_gap = 6;
      wait_cycles(3);
      values.window_limit = 6'd5;
      values.decrease_shift = 2'd1;
      values.increase_step = 3'd2;
      values.timer_period = 16'd4;
      commit(values);
      wait_cycles(4);

      // five heads go, two wait in the queue and one at the port
      offer_heads(first, 8);
      wait_cycles(90);
      expect_departures(first, 5, "limit 5");
      if (lcl_in_ready !== 1'b0)
        fail("throttle: lcl_in_ready high with the injection queue full");
      notify_at(first, 1'b0, cycle + 2);
      wait_cycles(30);
      expect_departures(first, 6, "one notification");

      // a marked notification takes W from 5 to 3 and C to 4, and two unmarked ones let one head go
      wait_for_gap(first, 120);
      notify_at(first, 1'b1, cycle + 2);
      notify_at(first, 1'b0, cycle + 12);
      notify_at(first, 1'b0, cycle + 22);
      wait_cycles(50);
      expect_departures(first, 7, "marked notification");

      // the entry's timer step raises W by 2 to 5, so two more go
      offer_heads(first, 2);
      step = next_timer_step(first, cycle + 20);
      wait_until(step + 30);
      expect_departures(first, 9, "timer increase");
      empty_queue(first);

      // notifications from an entry with nothing in flight keep C at 0, and a marked one still cuts W,
      // here by a quarter: 5 to 4
      values.decrease_shift = 2'd2;
      commit(values);
      wait_for_gap(third, 150);
      notify_at(third, 1'b0, cycle + 2);
      notify_at(third, 1'b1, cycle + 8);
      wait_cycles(30);
      offer_heads(third, 6);
      wait_cycles(60);
      expect_departures(third, 4, "marked notification at C 0");
      step = next_timer_step(third, cycle);
      wait_until(step + 30);
      expect_departures(third, 5, "timer step after a cut");
      empty_queue(third);
      values.decrease_shift = 2'd1;
      commit(values);

      // An injection, a marked notification and a timer step meet on one entry in one cycle. The injection
      // sees the old C and W, C ends unchanged at 4, and W takes the cut to 3 while the step is lost.
      offer_heads(second, 4);
      wait_cycles(40);
      expect_departures(second, 4, "four in flight");
      step = next_timer_step(second, cycle + 60);
      local_percent = 0;
      offer_heads(second, 1);
      local_offer_cycle = step - lag_queue;
      notify_at(second, 1'b1, step - lag_notify);
      wait_until(step + 30);
      if (last_local_head_accept != step - lag_queue)
        fail("bench: the timed head was not taken in its cycle");
      expect_departures(second, 5, "injection, notification and timer step together");
      local_percent = 100;
      offer_heads(second, 4);
      wait_cycles(40);
      expect_departures(second, 5, "after the meeting");
      step = next_timer_step(second, cycle);
      wait_until(step + 30);
      expect_departures(second, 6, "first timer step after the meeting");

      // A lower limit acts from the cycle after its commit. A head checked in the commit cycle still goes
      // under the old limit of 5 with C at 3, and the next one waits until C is below 3.
      empty_queue(second);
      notify_at(second, 1'b0, cycle + 2);
      notify_at(second, 1'b0, cycle + 6);
      wait_cycles(30);
      wait_for_gap(second, 200);
      when = cycle + 20;
      local_percent = 0;
      offer_heads(second, 1);
      local_offer_cycle = when - lag_queue;
      values.window_limit = 6'd3;
      commit_at(values, when);
      wait_cycles(30);
      if (last_local_head_accept != when - lag_queue)
        fail("bench: the timed head was not taken in its cycle");
      expect_departures(second, 10, "head checked in the cycle of a lower limit");
      local_percent = 100;
      offer_heads(second, 1);
      wait_cycles(30);
      expect_departures(second, 10, "lowered limit");
      notify_at(second, 1'b0, cycle + 2);
      notify_at(second, 1'b0, cycle + 8);
      wait_cycles(30);
      expect_departures(second, 11, "below the lowered limit");

      // W meets the lower limit at the entry's timer step, and a raised limit reaches W only at the next
      step = next_timer_step(second, cycle);
      wait_until(step + 10);
      values.window_limit = 6'd6;
      commit(values);
      local_percent = 100;
      offer_heads(second, 3);
      wait_cycles(30);
      expect_departures(second, 11, "raised limit before the timer step");
      step = next_timer_step(second, cycle);
      wait_until(step + 30);
      expect_departures(second, 13, "raised limit after the timer step");
      empty_queue(second);

      // a shift of 0 takes W to its floor of 1
      values.decrease_shift = 2'd0;
      commit(values);
      wait_for_gap(first, 150);
      expected = departures[first];
      notify_at(first, 1'b1, cycle + 2);
      wait_cycles(20);
      offer_heads(first, 2);
      wait_cycles(30);
      expect_departures(first, expected, "window at its floor");
      for (int count = 0; count < 4; count++)
        notify_at(first, 1'b0, cycle + 2 + 6 * count);
      wait_cycles(50);
      expect_departures(first, expected + 1, "window of 1");
      empty_queue(first);
      $display("throttle: %0d departures checked against the model", throttle_checks);

      // EVERY ENTRY
      // The exact check is turned off here because some of these heads leave on a Y output.
      reset_tile(RESET_CYCLES);
      throttle_exact = 1'b0;
      foreach (departures[entry])
        departures[entry] = 0;
      departed_total = 0;
      local_in_flits = 0;
      local_gap = 0;
      local_percent = 100;
      wait_cycles(3);
      values.window_limit = 6'd1;
      values.timer_period = 16'd0;
      commit(values);
      wait_cycles(4);

      // a limit of 1 lets one head go to each destination
      for (int entry = 0; entry < 64; entry++)
        if (entry != {route_y, route_x})
          offer_heads(6'(entry), 1);
      wait_for_total(63, 1500);
      for (int entry = 0; entry < 64; entry++)
        if (entry != {route_y, route_x})
          expect_departures(6'(entry), 1, "first head with a limit of 1");

      // The second head waits for a notification from its destination. It is watched for 70 cycles, longer
      // than a 6-bit count needs to wrap.
      for (int entry = 0; entry < 64; entry++)
        if (entry != {route_y, route_x}) begin
          offer_heads(6'(entry), 1);
          wait_cycles(70);
          expect_departures(6'(entry), 1, "second head before its notification");
          notify_at(6'(entry), 1'b0, cycle + 2);
          wait_cycles(25);
          expect_departures(6'(entry), 2, "second head after its notification");
        end

      // A raised limit reaches W only at the entry's next timer step. With C and W at 1 everywhere, the third
      // head of each entry waits for that step. The steps visit the entries in order 20 cycles apart, and a
      // head that follows the one before within 14 cycles went ahead of its step.
      values.window_limit = 6'd2;
      values.timer_period = 16'd20;
      commit(values);
      for (int entry = 0; entry < 64; entry++)
        if (entry != {route_y, route_x})
          offer_heads(6'(entry), 1);
      previous_exit = -1;
      for (int entry = 0; entry < 64; entry++)
        if (entry != {route_y, route_x}) begin
          for (int waited = 0; departures[entry] < 3 && waited < 100; waited++)
            wait_cycles(1);
          expect_departures(6'(entry), 3, "third head after its timer step");
          if (departures[entry] == 3 && previous_exit >= 0 && last_local_head_exit - previous_exit < 14)
            fail($sformatf("throttle: the head for entry %0d left %0d cycles after the one before, ahead of its timer step",
                           entry, last_local_head_exit - previous_exit));
          previous_exit = last_local_head_exit;
        end
      $display("throttle: %0d heads left over the 63 entries at limits of 1 and 2, by cycle %0d", departed_total, cycle);
      drain("throttle");
    endtask

    // VC CLASS RULE RUN

    // A head that came over the X wrap link on VC 1 turns into Y at node 0 of row 6, while an earlier packet
    // from row 5 holds VC held_vc of yp with its tail withheld (-1 for none). Towards row 1 the Y route
    // crosses the Y dateline, so the head must take VC 0 and wait while VC 0 is held. Towards row 7 it may
    // take either VC, so it must take the free one at once.
    task turn_after_wrap(bit [2:0] dest_y, int held_vc);
      noc_packet holder = null;
      noc_packet turning;
      int        port;
      bit [1:0]  vc;
      bit        must_wait = dest_y == 3'd1 && held_vc == 0;
      longint    arrival;
      string     where = $sformatf("vc_rule turn to (0,%0d) with yp VC %0d held", dest_y, held_vc);

      if (held_vc >= 0) begin
        holder = new_packet(DIR_YM, 3'd0, 3'd5, 3'd0, dest_y, 2, 2'(held_vc), 0);
        send_queue[DIR_YM][held_vc].push_back(holder.flits[0]);
        wait_cycles(15);
        if (holder.head_exit_cycle == 0 || flit_vc(holder.seen_head) != 2'(held_vc)) begin
          fail($sformatf("%s: the earlier packet's head did not leave on yp VC %0d", where, held_vc));
          return;
        end
      end

      if (!walk(3'd7, 3'd6, 3'd0, dest_y, 1'b0, port, vc) || port != DIR_WEST) begin
        fail("bench: the turning packet does not come in over the X wrap link");
        return;
      end
      turning = new_packet(DIR_WEST, 3'd7, 3'd6, 3'd0, dest_y, 2, 2'd1, 0);
      arrival = cycle + 3;
      force_flit(DIR_WEST, turning.flits[0], arrival);
      force_flit(DIR_WEST, turning.flits[1], arrival + 1);
      wait_cycles(40);

      // uncontended, the head reaches the yp output register in cycle 6 after the input in cycle 1
      if (must_wait) begin
        if (turning.head_exit_cycle != 0)
          fail($sformatf("%s: head from west VC 1 left in cycle %0d while VC 0 was held, expected to wait", where,
                         turning.head_exit_cycle));
      end else if (turning.head_exit_cycle != arrival + 5) begin
        fail($sformatf("%s: head from west VC 1 in cycle %0d left yp in cycle %0d, expected cycle %0d", where,
                       arrival, turning.head_exit_cycle, arrival + 5));
      end else if (held_vc >= 0 && flit_vc(turning.seen_head) == 2'(held_vc)) begin
        fail($sformatf("%s: head left on the held VC", where));
      end

      if (holder != null) begin
        send_queue[DIR_YM][held_vc].push_back(holder.flits[1]);
        wait_cycles(30);
        if (turning.head_exit_cycle == 0)
          fail($sformatf("%s: head still waiting 30 cycles after the earlier packet's tail", where));
      end
      $display("%s: head left yp on VC %0d in cycle %0d, %0d cycles after its arrival", where,
               flit_vc(turning.seen_head), turning.head_exit_cycle, turning.head_exit_cycle - arrival);
      drain(where);
    endtask

    task run_vc_rule();
      bit [2:0] positions_x [6] = '{3'd0, 3'd7, 3'd3, 3'd4, 3'd6, 3'd1};
      bit [2:0] positions_y [6] = '{3'd0, 3'd7, 3'd5, 3'd2, 3'd0, 3'd7};

      use_position(3'd0, 3'd6);
      reset_tile(RESET_CYCLES);
      wait_cycles(2);
      commit(default_cfg(3'd0, 3'd6));
      wait_cycles(2);
      all_traffic(1'b0);
      turn_after_wrap(3'd1, -1);
      turn_after_wrap(3'd1, 0);
      turn_after_wrap(3'd7, -1);
      turn_after_wrap(3'd7, 1);
      turn_after_wrap(3'd7, 0);

      foreach (positions_x[index]) begin
        use_position(positions_x[index], positions_y[index]);
        commit(default_cfg(positions_x[index], positions_y[index]));
        wait_cycles(2);
        all_traffic(1'b1);
        notify_percent = 20;
        max_length = 3;
        ready_percent = 70;
        for (int port = 0; port < LINKS; port++)
          drain_percent[port] = 60;
        wait_cycles(450);
        drain($sformatf("vc_rule at (%0d,%0d)", positions_x[index], positions_y[index]));
      end
      for (int dimension = 0; dimension < 2; dimension++)
        for (int row = 0; row < 5; row++) begin
          $display("VC rule %s case %0d: %0d packets", dimension ? "Y" : "X", row, vc_case_count[dimension][row]);
          if (vc_case_count[dimension][row] == 0)
            fail($sformatf("vc_rule: no packet covered case %0d in %s", row, dimension ? "Y" : "X"));
        end
      for (int port = 0; port < LINKS; port++)
        if (eject_count[port] == 0)
          fail($sformatf("vc_rule: no packet ejected from the %s input", port_name(port)));
    endtask

    // RESET RUN

    // A link flit and a compute tile flit arrive in the first cycle after the reset ends, and the row reloads
    // the configuration reload_delay cycles later.
    task reset_with_access(longint begin_cycle, int length, int reload_delay, bit keep_configured,
                                     tile_cfg_t values);
      while (cycle < begin_cycle - 2)
        @(negedge noc_clk);
      drive_rst_n = 1'b0;
      if (!keep_configured)
        drive_cfg.configured = 1'b0;
      access_pair = pair_list[DIR_WEST][$urandom_range(pair_list[DIR_WEST].size() - 1)];
      release_cycle = begin_cycle + length;
      while (cycle < release_cycle - 2)
        @(negedge noc_clk);
      drive_rst_n = 1'b1;
      if (!keep_configured)
        commit_at(values, release_cycle + reload_delay);
      wait_cycles(8);
      if (ready_rise_cycle < 0 || ready_rise_cycle > configured_cycle + 2)
        fail($sformatf("lcl_in_ready not high two cycles after the configuration (configured in %0d, ready in %0d)",
                       configured_cycle, ready_rise_cycle));
      if (first_accept != ready_rise_cycle)
        fail($sformatf("the compute tile's first flit was taken in cycle %0d, lcl_in_ready rose in %0d", first_accept,
                       ready_rise_cycle));
      wait_cycles(12);
      if (is_x(access_exit.exit_channel) && reload_delay == 0 && access_exit.head_exit_cycle != release_cycle + 4)
        fail($sformatf("the flit taken in the first cycle after reset left in cycle %0d, expected %0d",
                       access_exit.head_exit_cycle, release_cycle + 4));
    endtask

    task run_reset();
      tile_cfg_t values;
      tile_cfg_t changed;
      int        per_vc [4];
      bit [11:0] pair;
      bit [11:0] straight [3] = '{{3'd1, 3'd7, 3'd1, 3'd5}, {3'd0, 3'd6, 3'd3, 3'd6}, {3'd2, 3'd6, 3'd0, 3'd6}};
      longint    when;
      int        sent = 0;

      if (random_start) begin
        // junk on every input before the first reset, with the tile's registers at random values
        drive_rst_n = 1'b1;
        drive_cfg.configured = 1'b1;
        repeat (12) begin
          @(negedge noc_clk);
          drive_cfg.x = 3'($urandom);
          drive_cfg.mark_threshold = 3'($urandom);
        end
      end
      start(3'd6, 3'd1);
      values = current_cfg();
      all_traffic(1'b1);
      ready_percent = 80;

      // mid-traffic at the minimum length, with configured held through the first and dropped as the row does
      wait_cycles(250);
      reset_with_access(cycle + 2, RESET_CYCLES, 0, 1'b1, values);
      wait_cycles(250);
      reset_with_access(cycle + 2, RESET_CYCLES, 0, 1'b0, values);
      wait_cycles(250);
      reset_with_access(cycle + 2, RESET_CYCLES, 7, 1'b0, values);

      // reset in the cycle of a commit, and one cycle either side of it
      for (int offset = -1; offset <= 1; offset++) begin
        wait_cycles(150);
        changed = values;
        changed.mark_threshold = 3'($urandom_range(4));
        changed.mark_window = 8'($urandom_range(12));
        changed.window_limit = 6'($urandom_range(40, 2));
        when = cycle + 10;
        fork
          commit_at(changed, when);
          reset_with_access(when + offset, RESET_CYCLES, 3, 1'b0, changed);
        join
        values = changed;
      end
      wait_cycles(200);
      drain("reset");

      // After a last reset the tile counts the full depth of every downstream VC. Each output gets more
      // packets per VC than the depth, on routes that keep the VC they came in on: straight through node 6
      // in X and straight through row 1 in Y, in both directions.
      all_traffic(1'b0);
      reset_tile(RESET_CYCLES);
      wait_cycles(2);
      commit(values);
      wait_cycles(2);
      clear_counters();
      for (int port = 0; port < LINKS; port++)
        for (int lane = 0; lane < 4; lane++)
          hold_vc[port][lane] = 1'b1;
      for (int index = 0; index < pair_list[DIR_EAST].size(); index++) begin
        pair = pair_list[DIR_EAST][index];
        if (pair[2:0] == 3'd7) begin
          send_packet(pair, 1, 0, sent % 2);
          send_notification(pair, 1'b0, 2 + sent % 2);
          sent++;
        end
      end
      foreach (straight[route])
        for (int lane = 0; lane < 4; lane++)
          for (int count = 0; count <= vc_depth(lane); count++)
            if (lane < 2)
              send_packet(straight[route], 1, 0, lane);
            else
              send_notification(straight[route], 1'b0, lane);
      wait_cycles(80);
      for (int port = 0; port < LINKS; port++) begin
        for (int lane = 0; lane < 4; lane++)
          per_vc[lane] = int'(vc_out_flits[port][lane]);
        if (per_vc[0] != data_vc_depth || per_vc[1] != data_vc_depth || per_vc[2] != NOTIFY_DEPTH ||
            per_vc[3] != NOTIFY_DEPTH)
          fail($sformatf("reset: %s output sent %0d, %0d, %0d and %0d flits on VC0 to VC3, expected %0d, %0d, 2 and 2",
                         port_name(port), per_vc[0], per_vc[1], per_vc[2], per_vc[3], data_vc_depth, data_vc_depth));
      end
      drain("reset credits");
    endtask

    // CONFIGURATION RUN

    task run_config();
      tile_cfg_t values = default_cfg(3'd5, 3'd2);

      // before the first commit, flits wait in the input buffers and the compute tile is not served
      use_position(3'd5, 3'd2);
      reset_tile(RESET_CYCLES);
      wait_cycles(2);
      all_traffic(1'b0);
      notify_percent = 0;
      for (int port = 0; port < LINKS; port++)
        for (int count = 0; count < 2; count++)
          send_packet(pair_list[port][$urandom_range(pair_list[port].size() - 1)], 2, 0);
      offer_packet(random_dest(), 2);
      clear_counters();
      wait_cycles(80);
      for (int port = 0; port < LINKS; port++)
        if (link_out_flits[port] != 0)
          fail($sformatf("config: %s output sent a flit before the tile was configured", port_name(port)));
      if (local_out_flits != 0 || local_in_flits != 0 || lcl_in_ready !== 1'b0)
        fail("config: the local port moved a flit before the tile was configured");
      if (credit_returns != 0)
        fail("config: a credit came back before the tile was configured");

      commit(values);
      wait_cycles(60);
      if (local_in_flits == 0)
        fail("config: the compute tile was not served after the commit");

      // marking and throttle constants change while traffic runs
      all_traffic(1'b1);
      notify_percent = 15;
      extra_mark_percent = 20;
      ready_percent = 60;
      for (int port = 0; port < LINKS; port++)
        drain_percent[port] = 70;
      for (int turn = 0; turn < 8; turn++) begin
        wait_cycles(150);
        values.mark_threshold = 3'($urandom_range(5));
        values.mark_window = 8'($urandom_range(10));
        values.window_limit = 6'($urandom_range(8, 1));
        values.decrease_shift = 2'($urandom);
        values.increase_step = 3'($urandom);
        values.timer_period = 16'($urandom_range(40));
        commit(values);
      end
      wait_cycles(150);
      drain("config");
    endtask

    // Y INPUT RUN

    // A head on a Y input whose dest_x is not the tile's own X, sent on the given input and VC.
    function noc_packet y_input_packet(int port, bit [2:0] dest_x, bit [2:0] dest_y, int length, bit [1:0] vc);
      bit [2:0]  src_x = 3'($urandom);
      bit [2:0]  src_y = port == DIR_YP ? route_y + 3'($urandom_range(3, 1)) : route_y - 3'($urandom_range(3, 1));
      noc_packet packet = new_packet(port, src_x, src_y, dest_x, dest_y, length, vc, 0);
      foreach (packet.flits[index])
        send_queue[port][vc].push_back(packet.flits[index]);
      return packet;
    endfunction

    task run_y_input();
      tile_cfg_t values;
      bit [5:0]  below = {3'd0, 3'd2};      // reached over ym
      bit [5:0]  above = {3'd6, 3'd2};      // reached over yp
      int        sent;
      bit [11:0] pair;
      bit [2:0]  dest_x;
      bit [2:0]  dest_y;

      start(3'd2, 3'd3);
      values = current_cfg();
      all_traffic(1'b0);
      for (int port = 0; port < LINKS; port++) begin
        send_percent[port] = 100;
        drain_percent[port] = 100;
      end

      // notifications with junk in bits 127:12 and the user bits leave with zeros there
      for (int port = 0; port < LINKS; port++)
        for (int count = 0; count < 12; count++) begin
          pair = pair_list[port][$urandom_range(pair_list[port].size() - 1)];
          if (pair[5:0] != {route_y, route_x})
            send_notification(pair, 1'($urandom), -1, 1'b1);
        end
      wait_cycles(200);
      drain("y_input notifications with junk");
      $display("y_input: %0d notifications with junk bits checked at the outputs", board.delivered_notifications);

      // The throttle takes window changes from notifications with junk, on both Y inputs. At a limit of 2 a
      // marked one takes W to 1, so the head after it waits for one more.
      auto_notify = 1'b0;
      values.window_limit = 6'd2;
      values.timer_period = 16'd0;
      reset_tile(RESET_CYCLES);
      wait_cycles(2);
      commit(values);
      wait_cycles(4);
      foreach (departures[entry])
        departures[entry] = 0;
      local_percent = 100;
      for (int round = 0; round < 2; round++) begin
        bit [5:0] entry = round ? above : below;
        string    where = $sformatf("junk notifications from (%0d,%0d)", entry[2:0], entry[5:3]);
        offer_heads(entry, 3);
        wait_cycles(40);
        expect_departures(entry, 2, {where, ", window full"});
        notify_at(entry, 1'b0, cycle + 2, 1'b1);
        wait_cycles(30);
        expect_departures(entry, 3, {where, ", unmarked"});
        notify_at(entry, 1'b1, cycle + 2, 1'b1);
        wait_cycles(20);
        offer_heads(entry, 1);
        wait_cycles(30);
        expect_departures(entry, 3, {where, ", marked"});
        notify_at(entry, 1'b0, cycle + 2, 1'b1);
        wait_cycles(30);
        expect_departures(entry, 4, {where, ", after the marked one"});
        empty_queue(entry);
      end
      drain("y_input throttle");
      values.window_limit = 6'd32;
      values.timer_period = 16'd256;
      reset_tile(RESET_CYCLES);
      wait_cycles(2);
      commit(values);
      wait_cycles(2);
      auto_notify = 1'b1;

      // heads on Y inputs whose dest_x is not the tile's, with junk notifications among them
      sent = 0;
      for (int round = 0; round < 24; round++) begin
        int port = round % 2 ? DIR_YM : DIR_YP;
        do
          dest_x = 3'($urandom);
        while (dest_x == route_x);
        if (round % 3 == 0)
          dest_y = route_y;
        else if (port == DIR_YP)
          dest_y = route_y - 3'($urandom_range(3, 1));
        else
          dest_y = route_y + 3'($urandom_range(4, 1));
        if (round % 4 == 3) begin
          send_notification({route_y + 3'd4, 3'($urandom), dest_y, dest_x}, 1'b0, 2 + round % 2, 1'b1, port);
        end else begin
          void'(y_input_packet(port, dest_x, dest_y, $urandom_range(4, 1), 2'(round % 2)));
          sent++;
        end
        wait_cycles($urandom_range(12, 1));
      end
      wait_cycles(100);
      drain("y_input heads for another column");
      $display("y_input: %0d packets with another dest_x left on a Y output or lcl_out", sent);

      // the same under random traffic from every input
      all_traffic(1'b1);
      ready_percent = 70;
      for (int round = 0; round < 30; round++) begin
        do
          dest_x = 3'($urandom);
        while (dest_x == route_x);
        if (round % 3 == 0)
          dest_y = route_y;
        else
          dest_y = round % 2 ? route_y + 3'($urandom_range(4, 1)) : route_y - 3'($urandom_range(3, 1));
        void'(y_input_packet(round % 2 ? DIR_YM : DIR_YP, dest_x, dest_y, $urandom_range(3, 1),
                             2'($urandom_range(1))));
        wait_cycles(10);
      end
      drain("y_input under traffic");
    endtask

    // LOCAL PORT RUN

    // The compute tile is not reset with the tile and goes on with the packet it was sending: first the rest
    // of that packet, which the tile must drop, then whole packets. sent_before flits of a packet of length
    // flits are taken before the reset, so length - sent_before flits are dropped after it.
    task compute_tile_across_reset(int length, int sent_before, bit single_next, string where);
      tile_cfg_t values = current_cfg();
      int        leftover;
      int        waited = 0;
      longint    first;
      int        kept = single_next ? 1 : 3;

      all_traffic(1'b0);
      local_percent = 100;
      local_gap = 4;
      local_in_flits = 0;
      offer_packet(random_dest(), length);
      while (local_in_flits < sent_before && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      keep_compute_tile = 1'b1;
      reset_tile(RESET_CYCLES);
      wait_cycles(2);
      keep_compute_tile = 1'b0;
      leftover = local_queue.size() + (local_offer ? 1 : 0);
      if (leftover != length - sent_before)
        fail($sformatf("bench: %s: %0d flits left to drop, expected %0d", where, leftover, length - sent_before));
      local_gap = 0;
      offer_packet(random_dest(), kept);
      offer_packet(random_dest(), 1);
      local_in_cycles.delete();
      local_in_heads.delete();
      record_transfers = 1'b1;
      commit(values);
      wait_cycles(30);
      record_transfers = 1'b0;

      // every flit is taken in the cycle it is offered, because dropped flits take no queue entry
      if (ready_rise_cycle < 0 || ready_rise_cycle > configured_cycle + 2)
        fail($sformatf("%s: lcl_in_ready not high two cycles after the configuration", where));
      if (local_in_cycles.size() < leftover + 1) begin
        fail($sformatf("%s: %0d flits taken after the reset, expected at least %0d", where, local_in_cycles.size(),
                       leftover + 1));
      end else begin
        first = local_in_cycles[0];
        if (first != ready_rise_cycle)
          fail($sformatf("%s: first flit after the reset taken in cycle %0d, lcl_in_ready rose in %0d", where, first,
                         ready_rise_cycle));
        for (int index = 0; index <= leftover; index++)
          if (local_in_cycles[index] != first + index)
            fail($sformatf("%s: flit %0d after the reset taken in cycle %0d, expected %0d (lcl_in_ready dropped)",
                           where, index, local_in_cycles[index], first + index));
        if (!local_in_heads[leftover])
          fail($sformatf("bench: %s: the flit after the dropped ones is not a head", where));
      end
      wait_cycles(60);
      drain(where);
      $display("%s: %0d flits dropped after the reset, the next packets delivered", where, leftover);
    endtask

    // lcl_out must carry a flit in every cycle with lcl_out_ready high while the tile holds flits for it. The
    // packet comes from yp, whose single VC sustains a flit per cycle, and the tile first fills up behind a
    // stall of stall_cycles. pattern 0 keeps ready high after the stall, 1 drops it one cycle in five, 2 is random.
    task eject_stream(int length, int stall_cycles, int pattern, string where);
      noc_packet packet;
      int        gaps = 0;
      int        index = 0;
      int        waited = 0;
      longint    last_cycle;

      all_traffic(1'b0);
      ready_percent = 0;
      local_out_cycles.delete();
      ready_high_cycles.delete();
      packet = new_packet(DIR_YP, route_x, route_y + 3'd3, route_x, route_y, length, 2'd0, 0);
      foreach (packet.flits[flit])
        send_queue[DIR_YP][0].push_back(packet.flits[flit]);
      wait_cycles(stall_cycles);
      record_transfers = 1'b1;
      while (board.expected.exists(packet.id) || board.packet_on(LOCAL, 0) == packet) begin
        case (pattern)
          0: ready_percent = 100;
          1: ready_percent = (waited % 5 == 4) ? 0 : 100;
          default: ready_percent = 50;
        endcase
        wait_cycles(1);
        waited++;
        if (waited > 20 * length) begin
          fail($sformatf("%s: packet not delivered", where));
          break;
        end
      end
      record_transfers = 1'b0;
      ready_percent = 100;

      // from the first cycle with ready high after the stall up to the tail, every such cycle moves a flit
      foreach (ready_high_cycles[position]) begin
        longint when = ready_high_cycles[position];
        if (local_out_cycles.size() > 0 && when > local_out_cycles[local_out_cycles.size() - 1])
          break;
        while (index < local_out_cycles.size() && local_out_cycles[index] < when)
          index++;
        if (index >= local_out_cycles.size() || local_out_cycles[index] != when)
          gaps++;
      end
      if (local_out_cycles.size() != length)
        fail($sformatf("%s: %0d flits delivered while watched, expected %0d", where, local_out_cycles.size(), length));
      if (gaps != 0)
        fail($sformatf("%s: lcl_out_ready high in %0d cycles without a transfer while the tile held flits", where, gaps));
      last_cycle = local_out_cycles.size() > 0 ? local_out_cycles[local_out_cycles.size() - 1] : 0;
      $display("%s: %0d flits in %0d cycles with lcl_out_ready high, %0d missed", where, local_out_cycles.size(),
               ready_high_cycles.size(), gaps);
      drain(where);
    endtask

    // Tails wait at lcl_out while the tile's notifications cannot leave, and none may be lost.
    // Tails wait at lcl_out while the tile's notifications cannot leave, and none may be lost. Two-flit
    // packets come from sources in the tile's own row, whose notifications all leave on X outputs, and the
    // notification VCs of both X outputs are held until the notification queue has long been full.
    task notification_room(string where);
      longint    delivered_before;
      bit [11:0] own_row [$];

      all_traffic(1'b0);
      for (int port = 0; port < 2; port++)
        foreach (pair_list[port][index])
          if (pair_list[port][index][5:0] == {route_y, route_x} && pair_list[port][index][11:9] == route_y)
            own_row.push_back(pair_list[port][index]);
      for (int lane = 2; lane < 4; lane++) begin
        hold_vc[DIR_WEST][lane] = 1'b1;
        hold_vc[DIR_EAST][lane] = 1'b1;
      end
      delivered_before = local_out_flits;
      ready_percent = 60;
      for (int turn = 0; turn < 100; turn++) begin
        send_packet(own_row[$urandom_range(own_row.size() - 1)], 2, 0);
        wait_cycles(4);
      end
      wait_cycles(50);
      $display("%s: %0d flits delivered to the compute tile with the notification VCs of both X outputs held", where,
               local_out_flits - delivered_before);
      drain(where);
    endtask

    // The local output marks like any other. With threshold 7 its credit count is always below, so a flit
    // is marked once the output has been idle for the window, counted from the end of a reset.
    task local_marking(string where);
      tile_cfg_t values = current_cfg();
      noc_packet packet;
      bit [11:0] pair = 12'd0;

      foreach (pair_list[DIR_WEST][index])
        if (pair_list[DIR_WEST][index][5:0] == {route_y, route_x})
          pair = pair_list[DIR_WEST][index];
      all_traffic(1'b0);
      ready_percent = 100;
      values.mark_threshold = 3'd7;
      values.mark_window = 8'd200;
      commit(values);
      wait_cycles(300);
      reset_tile(RESET_CYCLES);
      wait_cycles(2);
      commit(values);
      threshold_change_cycle = cycle;
      for (int round = 0; round < 2; round++) begin
        int unsigned id = next_id;
        if (round == 1)
          wait_cycles(200);
        send_packet(pair, 1, 0);
        packet = board.expected[id];
        wait_cycles(30);
        if (packet.head_exit_cycle == 0)
          fail($sformatf("%s: the packet was not delivered", where));
        else if (flit_mark(packet.seen_head) != round[0])
          fail($sformatf("%s: a flit delivered %0d cycles after the reset has mark %0d, window 200", where,
                         packet.head_exit_cycle - threshold_change_cycle, flit_mark(packet.seen_head)));
      end
      values.mark_threshold = 3'd0;
      values.mark_window = 8'd8;
      commit(values);
      drain(where);
    endtask

    task run_local_port();
      int        head_cycles;
      int        body_cycles;
      bit [11:0] pair;

      start(3'd2, 3'd3);
      auto_notify = 1'b1;

      // the compute tile keeps sending across noc_rst_n
      compute_tile_across_reset(8, 3, 1'b0, "local_port: reset after 3 of 8 flits");
      compute_tile_across_reset(5, 4, 1'b1, "local_port: reset before the tail, then a head-tail flit");
      compute_tile_across_reset(2, 1, 1'b0, "local_port: reset after a head");
      compute_tile_across_reset(3, 3, 1'b0, "local_port: reset after a whole packet");
      all_traffic(1'b1);
      ready_percent = 80;
      wait_cycles(300);
      drain("local_port: traffic after the resets");

      // one flit a cycle at lcl_out, after stalls and between them
      eject_stream(30, 60, 0, "local_port: ready high after a stall");
      eject_stream(60, 30, 1, "local_port: ready low one cycle in five");
      eject_stream(60, 30, 2, "local_port: random ready");

      // uncontended latency to lcl_out with ready high, from X and Y inputs
      ready_percent = 100;
      all_traffic(1'b0);
      foreach (pair_list[port]) begin
        pair = 12'd0;
        foreach (pair_list[port][index])
          if (pair_list[port][index][5:0] == {route_y, route_x})
            pair = pair_list[port][index];
        if (pair == 12'd0)
          continue;
        measure_latency(pair, 1'b1, head_cycles, body_cycles);
        if (head_cycles != (is_x(port) ? 6 : 7) || body_cycles != (is_x(port) ? 4 : 5))
          fail($sformatf("local_port: head and body from %s reached lcl_out after %0d and %0d cycles, expected %0d and %0d",
                         port_name(port), head_cycles, body_cycles, is_x(port) ? 6 : 7, is_x(port) ? 4 : 5));
      end
      drain("local_port latency");

      // random stalls under full traffic, with the notification room rule for tails
      notification_room("local_port: notifications held");
      local_marking("local_port: marking at lcl_out");
      all_traffic(1'b1);
      ready_percent = 35;
      wait_cycles(600);
      drain("local_port: random stalls");
    endtask

    // ORDER RUN

    vc_choice  choices [LOCAL + 1][4];
    bit        local_data_second = 0;      // data VC of the next head on the crossbar's local input
    bit        local_notification_second = 0;
    int        choice_checks = 0;

    function void reset_choices();
      foreach (choices[port, vc])
        choices[port][vc].reset();
      local_data_second = 0;
      local_notification_second = 0;
    endfunction

    function bit [1:0] lane_mask(bit [1:0] vc);
      return vc[0] ? 2'b10 : 2'b01;
    endfunction

    function void judge_choice(int port, bit [1:0] in_vc, bit [1:0] want, bit seen, bit [1:0] out_vc, string what);
      choice_checks++;
      if (!seen) begin
        fail($sformatf("order: %s from %s VC %0d did not leave", what, port_name(port), in_vc));
        return;
      end
      if (lane_mask(out_vc) != want)
        fail($sformatf("order: %s from %s VC %0d left on VC %0d, expected VC %0d", what, port_name(port), in_vc,
                       out_vc, {in_vc[1], want[1]}));
      choices[port][in_vc].granted(out_vc[0]);
    endfunction

    // One packet or notification through the idle tile from a link input. Of two free VCs that the class
    // rule allows, it must take the one that the choice model gives.
    task choice_probe(int port, bit [1:0] in_vc, bit [2:0] src_x, bit [2:0] src_y, bit [2:0] dest_x,
                      bit [2:0] dest_y);
      port_e     exit_port = route_port_from(port_e'(port), route_x, route_y, dest_x, dest_y);
      bit [1:0]  mask = allowed_vcs(port_e'(port), exit_port, route_x, route_y, dest_x, dest_y, in_vc);
      bit [1:0]  want = choices[port][in_vc].choose(mask);
      noc_packet packet;
      string     what = $sformatf("head for (%0d,%0d) at (%0d,%0d)", dest_x, dest_y, route_x, route_y);

      if (in_vc[1]) begin
        notification_exit_cycle[exit_port] = -1;
        send_notification({src_y, src_x, dest_y, dest_x}, 1'b0, in_vc, 1'b0, port);
        wait_cycles(25);
        judge_choice(port, in_vc, want, notification_exit_cycle[exit_port] >= 0, notification_exit_vc[exit_port], what);
      end else begin
        packet = new_packet(port, src_x, src_y, dest_x, dest_y, 2, in_vc, 0);
        foreach (packet.flits[index])
          send_queue[port][in_vc].push_back(packet.flits[index]);
        wait_cycles(25);
        judge_choice(port, in_vc, want, packet.head_exit_cycle != 0, flit_vc(packet.seen_head), what);
      end
    endtask

    // A packet from the compute tile. The local unit puts successive heads on alternate data VCs of the
    // crossbar's local input, VC 0 first.
    task local_choice_probe(bit [2:0] dest_x, bit [2:0] dest_y);
      port_e     exit_port = route_port(route_x, route_y, dest_x, dest_y);
      bit [1:0]  in_vc = {1'b0, local_data_second};
      bit [1:0]  want = choices[LOCAL][in_vc].choose(allowed_vcs(DIR_LOCAL, exit_port, route_x, route_y, dest_x,
                                                                  dest_y, in_vc));
      int unsigned id = next_id;
      noc_packet packet;

      offer_packet({dest_y, dest_x}, 2);
      packet = board.expected[id];
      wait_cycles(25);
      judge_choice(LOCAL, in_vc, want, packet.head_exit_cycle != 0, flit_vc(packet.seen_head),
                   $sformatf("compute tile head for (%0d,%0d)", dest_x, dest_y));
      local_data_second = !local_data_second;
    endtask

    // A packet from a link input delivered to the compute tile, and the notification that the tile then
    // returns to its source. Notifications also alternate on the local input, VC 2 first.
    task notification_choice_probe(int port, bit [1:0] in_vc, bit [2:0] src_x, bit [2:0] src_y);
      port_e     exit_port = route_port(route_x, route_y, src_x, src_y);
      bit [1:0]  local_vc = {1'b1, local_notification_second};
      bit [1:0]  want = choices[LOCAL][local_vc].choose(allowed_vcs(DIR_LOCAL, exit_port, route_x, route_y, src_x,
                                                                     src_y, local_vc));
      noc_packet packet = new_packet(port, src_x, src_y, route_x, route_y, 2, in_vc, 0);

      foreach (packet.flits[index])
        send_queue[port][in_vc].push_back(packet.flits[index]);
      notification_exit_cycle[exit_port] = -1;
      wait_cycles(30);
      choices[port][in_vc].granted(1'b0);
      judge_choice(LOCAL, local_vc, want, notification_exit_cycle[exit_port] >= 0, notification_exit_vc[exit_port],
                   $sformatf("notification for (%0d,%0d)", src_x, src_y));
      local_notification_second = !local_notification_second;
    endtask

    task restart_at(bit [2:0] x, bit [2:0] y);
      use_position(x, y);
      reset_tile(RESET_CYCLES);
      wait_cycles(2);
      commit(default_cfg(x, y));
      wait_cycles(2);
      reset_choices();
    endtask

    // Heads and body flits from west and east for yp. VC allocation and the output's switch arbiter serve
    // requests of one cycle in port order after the last winner.
    task arbitration_order();
      localparam int LENGTH = 14;
      round_robin va_first = new(8);
      round_robin output_yp = new(4);
      noc_packet  from_west;
      noc_packet  from_east;
      longint     when;
      int         winner;
      bit [1:0]   sending;
      int         checked = 0;

      restart_at(3'd2, 3'd3);
      from_west = new_packet(DIR_WEST, 3'd1, 3'd3, 3'd2, 3'd5, LENGTH, 2'd0, 0);
      from_east = new_packet(DIR_EAST, 3'd4, 3'd3, 3'd2, 3'd6, LENGTH, 2'd0, 0);
      when = cycle + 3;
      force_flit(DIR_WEST, from_west.flits[0], when);
      force_flit(DIR_EAST, from_east.flits[0], when);
      wait_cycles(20);

      // both heads ask for yp VC 0, from request slots 0 (west VC 0) and 2 (east VC 0)
      winner = va_first.pick(8'b0000_0101);
      va_first.advance(winner);
      if (from_west.head_exit_cycle == 0 || from_east.head_exit_cycle == 0)
        fail("order: heads from west and east did not both leave on yp");
      else if (flit_vc(from_west.seen_head) != (winner == 0 ? 2'd0 : 2'd1) ||
               flit_vc(from_east.seen_head) != (winner == 0 ? 2'd1 : 2'd0))
        fail($sformatf("order: heads from west and east in one cycle took yp VC %0d and %0d, expected %s on VC 0",
                       flit_vc(from_west.seen_head), flit_vc(from_east.seen_head), winner == 0 ? "west" : "east"));
      output_yp.advance(from_west.head_exit_cycle < from_east.head_exit_cycle ? 0 : 1);
      output_yp.advance(from_west.head_exit_cycle < from_east.head_exit_cycle ? 1 : 0);

      // body flits from one or both inputs in one cycle
      begin
        int next_west = 1;
        int next_east = 1;
        while (next_west < LENGTH || next_east < LENGTH) begin
          sending = 2'($urandom_range(3, 1));
          if (next_west >= LENGTH)
            sending[0] = 1'b0;
          if (next_east >= LENGTH)
            sending[1] = 1'b0;
          if (sending == 2'b00)
            sending = next_west < LENGTH ? 2'b01 : 2'b10;
          when = cycle + 3;
          if (sending[0])
            force_flit(DIR_WEST, from_west.flits[next_west++], when);
          if (sending[1])
            force_flit(DIR_EAST, from_east.flits[next_east++], when);
          exit_entry.delete();
          exit_cycle.delete();
          record_exits = 1'b1;
          wait_cycles(12);
          record_exits = 1'b0;
          if (exit_entry.size() != (sending == 2'b11 ? 2 : 1)) begin
            fail($sformatf("order: %0d body flits left yp, expected %0d", exit_entry.size(), sending == 2'b11 ? 2 : 1));
            break;
          end
          if (sending == 2'b11) begin
            winner = output_yp.pick(4'b0011);
            checked++;
            if (exit_entry[0] != winner || exit_cycle[1] != exit_cycle[0] + 1)
              fail($sformatf("order: body flits from west and east in one cycle left yp from %s first, expected %s",
                             port_name(exit_entry[0]), port_name(winner)));
            output_yp.advance(winner);
            output_yp.advance(1 - winner);
          end else begin
            output_yp.advance(sending[0] ? 0 : 1);
          end
        end
      end
      drain("order: arbitration");
      $display("order: %0d switch arbitrations between west and east checked", checked);
    endtask

    // A compute tile head that waits in VC allocation while both data VCs of its output are held by packets
    // from the west input. When the first of them frees its VC (its tail wins switch allocation), the head
    // takes that VC at once, so it leaves 2 cycles after that tail however long it waited.
    task local_va_wait(int hold_cycles);
      noc_packet first;
      noc_packet second;
      longint    when;
      longint    tail_exit = -1;
      longint    head_exit = -1;

      restart_at(3'd2, 3'd3);
      first = new_packet(DIR_WEST, 3'd1, 3'd3, 3'd5, 3'd3, 3, 2'd0, 0);
      second = new_packet(DIR_WEST, 3'd1, 3'd3, 3'd5, 3'd3, 3, 2'd1, 0);
      when = cycle + 3;
      force_flit(DIR_WEST, first.flits[0], when);
      force_flit(DIR_WEST, second.flits[0], when + 1);
      force_flit(DIR_WEST, first.flits[1], when + 2);
      force_flit(DIR_WEST, second.flits[1], when + 3);
      wait_cycles(12);
      offer_packet({3'd3, 3'd5}, 1);
      wait_cycles(8 + hold_cycles);
      exit_entry.delete();
      exit_cycle.delete();
      record_exits = 1'b1;
      force_flit(DIR_WEST, first.flits[2], cycle + 3);
      wait_cycles(16);
      record_exits = 1'b0;
      foreach (exit_entry[index])
        if (exit_entry[index] == DIR_WEST && tail_exit < 0)
          tail_exit = exit_cycle[index];
        else if (exit_entry[index] == LOCAL && head_exit < 0)
          head_exit = exit_cycle[index];
      if (last_local_head_accept < 0 || tail_exit < 0 || head_exit < 0)
        fail($sformatf("order: after a wait of %0d cycles the west tail (cycle %0d) or the compute tile's head (cycle %0d) did not leave east",
                       hold_cycles, tail_exit, head_exit));
      else if (head_exit != tail_exit + 2)
        fail($sformatf("order: a compute tile head that waited %0d cycles more for an east VC left %0d cycles after the tail that freed it, expected 2",
                       hold_cycles, head_exit - tail_exit));
      force_flit(DIR_WEST, second.flits[2], cycle + 3);
      drain("order: local head waiting in VC allocation");
    endtask

    task run_order();
      foreach (choices[port, vc])
        choices[port][vc] = new();
      all_traffic(1'b0);
      for (int port = 0; port < LINKS; port++) begin
        send_percent[port] = 100;
        drain_percent[port] = 100;
      end
      ready_percent = 100;
      auto_notify = 1'b0;

      // turns from X into Y with either VC allowed, on every VC of both X inputs
      restart_at(3'd2, 3'd3);
      for (int round = 0; round < 3; round++)
        for (int vc = 0; vc < 4; vc++) begin
          choice_probe(DIR_WEST, 2'(vc), 3'd1, 3'd3, 3'd2, round % 2 ? 3'd1 : 3'd5);
          choice_probe(DIR_EAST, 2'(vc), 3'd4, 3'd3, 3'd2, round % 2 ? 3'd5 : 3'd1);
        end

      // the compute tile's packets, which start X or Y with either VC allowed
      restart_at(3'd2, 3'd3);
      for (int round = 0; round < 8; round++)
        case (round % 3)
          0: local_choice_probe(3'd5, 3'd3);
          1: local_choice_probe(3'd0, 3'd3);
          default: local_choice_probe(3'd2, 3'd5);
        endcase

      // the tile's own notifications
      restart_at(3'd2, 3'd3);
      for (int round = 0; round < 8; round++)
        if (round % 2)
          notification_choice_probe(DIR_YM, 2'(round % 4 == 1), 3'd2, 3'd1);
        else
          notification_choice_probe(DIR_WEST, 2'(round % 4 == 2), 3'd1, 3'd3);

      // the wrap links, where either VC is allowed for packets that go on in their dimension, which come in
      // on the first VC because their route crosses the wrap link
      restart_at(3'd2, 3'd7);
      for (int round = 0; round < 3; round++)
        for (int vc = 0; vc < 4; vc += 2)
          choice_probe(DIR_YM, 2'(vc), 3'd2, 3'd6, 3'd2, 3'd1);
      restart_at(3'd2, 3'd0);
      for (int round = 0; round < 3; round++)
        for (int vc = 0; vc < 4; vc += 2)
          choice_probe(DIR_YP, 2'(vc), 3'd2, 3'd1, 3'd2, 3'd6);
      restart_at(3'd7, 3'd4);
      for (int round = 0; round < 3; round++)
        for (int vc = 0; vc < 4; vc += 2)
          choice_probe(DIR_EAST, 2'(vc), 3'd6, 3'd4, 3'd1, 3'd4);
      restart_at(3'd0, 3'd4);
      for (int round = 0; round < 3; round++)
        for (int vc = 0; vc < 4; vc += 2)
          choice_probe(DIR_EAST, 2'(vc), 3'd1, 3'd4, 3'd6, 3'd4);
      drain("order");
      $display("order: %0d free VC choices checked against the model", choice_checks);
      arbitration_order();
      for (int hold_cycles = 0; hold_cycles < 4; hold_cycles++)
        local_va_wait(hold_cycles);

      // a data VC of the local input holds DATA_VC_DEPTH flits behind a held output
      restart_at(3'd2, 3'd3);
      auto_notify = 1'b1;
      local_percent = 100;
      local_in_flits = 0;
      for (int lane = 0; lane < 4; lane++)
        hold_vc[DIR_YP][lane] = 1'b1;
      offer_packet({3'd1, 3'd2}, 2);
      offer_packet({3'd5, 3'd2}, 30);
      wait_cycles(150);
      if (local_in_flits != 4 + 2 * data_vc_depth || lcl_in_ready !== 1'b0)
        fail($sformatf("order: the tile took %0d flits with the long packet's output held, expected %0d and lcl_in_ready low",
                       local_in_flits, 4 + 2 * data_vc_depth));
      drain("order: local input depth");

      // notifications for two entries, on yp and ym in one cycle, each let one waiting head go
      begin
        tile_cfg_t values = default_cfg(3'd2, 3'd3);
        bit [5:0]  above = {3'd6, 3'd2};
        bit [5:0]  below = {3'd0, 3'd2};
        longint    when;

        auto_notify = 1'b0;
        values.window_limit = 6'd2;
        values.timer_period = 16'd0;
        reset_tile(RESET_CYCLES);
        wait_cycles(2);
        commit(values);
        wait_cycles(4);
        foreach (departures[entry])
          departures[entry] = 0;
        for (int index = 0; index < 3; index++) begin
          offer_heads(above, 1);
          offer_heads(below, 1);
        end
        wait_cycles(60);
        expect_departures(above, 2, "paired notifications, window full");
        expect_departures(below, 2, "paired notifications, window full");
        when = cycle + 3;
        notify_at(above, 1'b0, when);
        notify_at(below, 1'b0, when);
        wait_cycles(40);
        expect_departures(above, 3, "paired notifications");
        expect_departures(below, 3, "paired notifications");
        empty_queue(above);
        drain("order: paired notifications");
      end
    endtask

    // RUN SELECTION

    function new();
      drive_cfg = default_cfg(3'd0, 3'd0);
      drive_cfg.configured = 1'b0;
      for (int port = 0; port < LINKS; port++) begin
        next_flit[port] = 136'd0;
        next_valid[port] = 1'b0;
        next_credit[port] = 3'd0;
        drive_flit[port] = 136'd0;
        drive_valid[port] = 1'b0;
        drive_credit[port] = 3'd0;
        captured_valid[port] = 1'b0;
        captured_credit[port] = 3'd0;
        captured_flit[port] = 136'd0;
        mark_now[port] = new();
        mark_late[port] = new();
        send_percent[port] = 0;
        drain_percent[port] = 0;
        traffic_on[port] = 1'b0;
        last_send_vc[port] = 0;
        last_drain_vc[port] = 0;
        for (int vc = 0; vc < 4; vc++) begin
          hold_vc[port][vc] = 1'b0;
          release_count[port][vc] = 0;
        end
      end
      for (int port = 0; port <= LOCAL; port++) begin
        last_exit_cycle[port] = -1;
        eject_count[port] = 0;
      end
      for (int port = 0; port < LINKS; port++) begin
        notification_exit_cycle[port] = -1;
        notification_exit_vc[port] = 2'd0;
      end
      for (int row = 0; row < 5; row++) begin
        vc_case_count[0][row] = 0;
        vc_case_count[1][row] = 0;
      end
      for (int slot = 0; slot < 256; slot++) begin
        hist_configured[slot] = 1'b0;
        hist_limit[slot] = 6'd0;
        hist_shift[slot] = 2'd0;
        hist_step[slot] = 3'd0;
        hist_period[slot] = 16'd0;
        hist_ready[slot] = 1'b0;
        hist_reset[slot] = 1'b1;
      end
      foreach (departures[entry])
        departures[entry] = 0;
      local_flit = 136'd0;
      clear_bench();
      clear_counters();
      all_traffic(1'b0);
    endfunction

    task run();
      case (test_name)
        "workload": begin cycle_limit = 12000;  run_workload(); end
        "latency":  begin cycle_limit = 6000;   run_latency(); end
        "link":     begin cycle_limit = 6000;   run_link(); end
        "marking":  begin cycle_limit = 12000;  run_marking(); end
        "throttle": begin cycle_limit = 16000;  run_throttle(); end
        "vc_rule":  begin cycle_limit = 12000;  run_vc_rule(); end
        "reset":    begin cycle_limit = 12000;  run_reset(); end
        "config":   begin cycle_limit = 8000;   run_config(); end
        "y_input":  begin cycle_limit = 12000;  run_y_input(); end
        "local_port": begin cycle_limit = 12000; run_local_port(); end
        "order":    begin cycle_limit = 12000;  run_order(); end
        default:    fail($sformatf("unknown test %s", test_name));
      endcase
      wait_cycles(2);
    endtask

  endclass

  // MAIN

  tile_bench bench;

  // Only module code drives the tile, because the simulator does not always wake the design for a write
  // from a class. The reset and the configuration come from registers in the row, so they change just after
  // the rising edge. The link and local inputs arrive later in the cycle, at the falling edge, so an output
  // that follows them within the cycle shows up.
  always @(posedge noc_clk) begin
    if (bench != null) begin
      bench.monitor();
      #0.001;
      noc_rst_n          = bench.drive_rst_n;
      cfg_configured     = bench.drive_cfg.configured;
      cfg_x              = bench.drive_cfg.x;
      cfg_y              = bench.drive_cfg.y;
      cfg_mark_threshold = bench.drive_cfg.mark_threshold;
      cfg_mark_window    = bench.drive_cfg.mark_window;
      cfg_window_limit   = bench.drive_cfg.window_limit;
      cfg_decrease_shift = bench.drive_cfg.decrease_shift;
      cfg_increase_step  = bench.drive_cfg.increase_step;
      cfg_timer_period   = bench.drive_cfg.timer_period;
    end
  end

  always @(negedge noc_clk) begin
    if (bench != null) begin
      bench.capture();
      #0.001;
      bench.choose_inputs();
      for (int port = 0; port < LINKS; port++) begin
        in_flit[port]   = bench.drive_flit[port];
        in_valid[port]  = bench.drive_valid[port];
        in_credit[port] = bench.drive_credit[port];
      end
      lcl_in_valid  = bench.drive_local_valid;
      lcl_in_head   = bench.drive_local_flit[130];
      lcl_in_tail   = bench.drive_local_flit[131];
      lcl_in_user   = bench.drive_local_flit[135:133];
      lcl_in_data   = bench.drive_local_flit[127:0];
      lcl_out_ready = bench.next_out_ready;
    end
  end

  initial begin
    int period_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("data_vc_depth=%d", data_vc_depth));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    random_start = $test$plusargs("start=random");
    noc_rst_n = random_start;
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    for (int port = 0; port < LINKS; port++) begin
      in_flit[port] = 136'd0;
      in_valid[port] = 1'b0;
      in_credit[port] = 3'd0;
    end
    bench = new();

    fork
      forever begin
        #(real'(period_ps / 2) / 1000.0) noc_clk = 1'b1;
        #(real'(period_ps - period_ps / 2) / 1000.0) noc_clk = 1'b0;
      end
    join_none

    bench.run();
    if (error_count == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
