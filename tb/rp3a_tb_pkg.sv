// ============================================================================
// rp3a_tb_pkg.sv  Scoreboard, far ends and transmit monitors of the bench
// ============================================================================

package rp3a_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import rp3a_model_pkg::*;

  // ==========================================================================
  // Reports
  // ==========================================================================
  int error_count;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 60)
      $display("BENCH ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  localparam int DEAD       = 0;
  localparam int TRANSITION = 1;
  localparam int LIVE       = 2;
  localparam int WAITING    = 3;

  // Message bytes, transmit FIFO and pipeline words behind a cut
  localparam int CUT_WORDS = 16;

  // Baseband input entries and granted link stages, specification 4.2 and 4.3
  localparam int BASEBAND_INPUT_ENTRIES = 6;
  localparam int GRANTED_STAGES         = 3;

  localparam int REQUIRED  = 0;
  localparam int OPTIONAL  = 1;
  localparam int FORBIDDEN = 2;
  localparam int COUNTED   = 3;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // A copy is judged by the state of its source and destination when it
  // entered the crossbar: both live means it must arrive, a dead one means it
  // must not, and near a change either is allowed. A link that runs but has
  // not sent its first frame start is waiting: a baseband copy for it must
  // arrive or be counted as dropped.
  typedef struct {
    realtime at;
    int      state;
  } phase_t;

  typedef struct {
    int      id;
    int      dest;
    int      source;
    int      class_index;
    realtime injected;
    realtime margin;
    realtime deadline;
    bit      optional_copy;
    bit      delivered;
    bit      missing;
  } copy_t;

  class scoreboard;
    // Arrays of queues are sized in powers of two: Verilator applies a
    // push_back on an element of any other size to a copy.
    phase_t   source_phase [8][$];
    phase_t   dest_phase   [8][$];
    copy_t    copies [$];
    int       copy_of [longint];
    int       pending [8][8][8][$];
    message_t sent_messages [int];
    int       sequence_number [5];

    int       required_link_missing;
    int       optional_missing;
    int       forbidden_missing;
    int       counted_missing;
    int       queue_missing [4][8][4];
    int       source_missing [8][4];
    int       baseband_missing [8];
    int       delivered_count [5];
    int       delivered_from [5];

    bit       slot_check [4];
    bit [7:0] slot_also [4];
    logic [SLOT_RULES-1:0] rules_checked [4];
    realtime  bb_message_times [$];
    int       bb_message_index [4];
    int       bb_copy_messages [4][$];
    int       bb_copy_classes [4][$];
    bit       bb_copy_checked [4][int];
    int       bb_copy_index [4];
    int       bb_settled_index [4];
    int       bb_settled [4][8];
    int       bb_transmitted [4][8];
    int       bb_accepted [4][8];

    bit       measure_on;
    int       report_missing;
    realtime  garbage_until;
    int       garbage_seen;
    real      fit_count [9];
    real      fit_x [9];
    real      fit_y [9];
    real      fit_xx [9];
    real      fit_xy [9];

    function void set_source(int port, int state);
      phase_t item;
      item.at    = $realtime;
      item.state = state;
      source_phase[port].push_back(item);
    endfunction

    function void set_dest(int port, int state);
      phase_t item;
      item.at    = $realtime;
      item.state = state;
      dest_phase[port].push_back(item);
    endfunction

    function void framer_started(int port);
      if (dest_phase[port].size() > 0 && dest_phase[port][$].state == WAITING)
        set_dest(port, LIVE);
    endfunction

    function int phase_at(bit dest, int port, realtime at, realtime margin);
      int state;
      state = DEAD;
      if (dest) begin
        for (int i = 0; i < dest_phase[port].size(); i++) begin
          if (dest_phase[port][i].at <= at)
            state = dest_phase[port][i].state;
          if (dest_phase[port][i].at >= at - margin && dest_phase[port][i].at <= at + margin)
            return TRANSITION;
        end
      end else begin
        for (int i = 0; i < source_phase[port].size(); i++) begin
          if (source_phase[port][i].at <= at)
            state = source_phase[port][i].state;
          if (source_phase[port][i].at >= at - margin && source_phase[port][i].at <= at + margin)
            return TRANSITION;
        end
      end
      return state;
    endfunction

    function int new_id(int source);
      int id;
      id = (source << 21) | (sequence_number[source] & 32'h1FFFFF);
      sequence_number[source]++;
      return id;
    endfunction

    function message_t traffic_message(int source, logic [7:0] node);
      message_t message;
      int id;
      id = new_id(source);
      message = make_message({node, 5'($urandom)}, 5'($urandom_range(0, 30)), 6'($urandom),
                             tag_payload(source, id & 32'h1FFFFF, {$urandom, $urandom, $urandom}));
      sent_messages[id] = message;
      return message;
    endfunction

    function void add_copy(int id, int dest, int source, int class_index, realtime injected, realtime margin);
      copy_t item;
      int    index;
      item.id          = id;
      item.dest        = dest;
      item.source      = source;
      item.class_index = class_index;
      item.injected    = injected;
      item.margin      = margin;
      copies.push_back(item);
      index = copies.size() - 1;
      copy_of[longint'(id) * 8 + dest] = index;
      pending[dest][source][class_index].push_back(index);
    endfunction

    function int copy_kind(int index);
      int source_state, dest_state;
      if (copies[index].optional_copy)
        return OPTIONAL;
      source_state = phase_at(0, copies[index].source, copies[index].injected, copies[index].margin);
      dest_state   = phase_at(1, copies[index].dest, copies[index].injected, copies[index].margin);
      if (source_state == DEAD || dest_state == DEAD)
        return FORBIDDEN;
      if (source_state == TRANSITION || dest_state == TRANSITION)
        return OPTIONAL;
      if (dest_state == WAITING && copies[index].source == BASEBAND)
        return COUNTED;
      return REQUIRED;
    endfunction

    function void copy_missing(int index);
      int kind;
      copies[index].missing = 1'b1;
      kind = copy_kind(index);
      source_missing[copies[index].source][kind]++;
      if (copies[index].source < 4 && copies[index].dest < 4)
        queue_missing[copies[index].dest][copies[index].class_index][kind]++;
      if (copies[index].source < 4 && copies[index].dest == BASEBAND && kind == REQUIRED)
        baseband_missing[copies[index].source]++;
      if (copies[index].source == BASEBAND && copies[index].dest < 4)
        transmit_baseband(copies[index].dest, copies[index].id, copies[index].class_index);
      if (kind == REQUIRED && copies[index].source == BASEBAND)
        fail($sformatf("baseband message %06h to port %0d class %0d was accepted and lost",
                       copies[index].id, copies[index].dest, copies[index].class_index));
      else if (kind == REQUIRED) begin
        required_link_missing++;
        if (required_link_missing <= report_missing)
          note($sformatf("link message %06h to port %0d class %0d, sent %0.1f ns, did not arrive", copies[index].id,
                         copies[index].dest, copies[index].class_index, copies[index].injected));
      end
      else if (kind == OPTIONAL)
        optional_missing++;
      else if (kind == COUNTED)
        counted_missing++;
      else
        forbidden_missing++;
    endfunction

    // Returns the class of the copy, or -1 when the message is not expected.
    function int deliver(int dest, int source_port, int class_index, message_t message);
      int     id, index, source, expected_class;
      longint key;
      id = message_id(message);
      if (id < 0 || !sent_messages.exists(id) || sent_messages[id] !== message) begin
        // Words lost in a PHY reset leave the deframer misaligned until it
        // misses three idle bytes, so its output is not checked meanwhile.
        if ($realtime < garbage_until) begin
          garbage_seen++;
          return -1;
        end
        if (id < 0 || !sent_messages.exists(id))
          fail($sformatf("port %0d delivered a message that was never sent: %038h", dest, message));
        else
          fail($sformatf("port %0d delivered message %06h corrupted: %038h, sent %038h", dest, id, message,
                         sent_messages[id]));
        return -1;
      end
      source = id_source(id);
      if (source_port >= 0 && source_port != source)
        fail($sformatf("message %06h from port %0d is marked as from port %0d", id, source, source_port));
      key = longint'(id) * 8 + dest;
      if (!copy_of.exists(key)) begin
        fail($sformatf("message %06h from port %0d reached port %0d, which is not in its mask", id, source, dest));
        return -1;
      end
      index = copy_of[key];
      expected_class = copies[index].class_index;
      if (copies[index].delivered) begin
        fail($sformatf("message %06h from port %0d delivered twice to port %0d", id, source, dest));
        return expected_class;
      end
      if (copies[index].missing) begin
        fail($sformatf("message %06h from port %0d reached port %0d out of order (class %0d)", id, source, dest,
                       expected_class));
        copies[index].delivered = 1'b1;
        return expected_class;
      end
      if (class_index >= 0 && class_index != expected_class)
        fail($sformatf("message %06h reached port %0d in class %0d, expected %0d", id, dest, class_index,
                       expected_class));
      if (copy_kind(index) == FORBIDDEN)
        fail($sformatf("message %06h from port %0d reached port %0d though one of them was disabled when it was sent",
                       id, source, dest));
      if (copies[index].deadline > 0 && $realtime > copies[index].deadline)
        fail($sformatf("stale message %06h from port %0d reached port %0d after its queue was cleared", id, source,
                       dest));
      while (pending[dest][source][expected_class].size() > 0) begin
        int head;
        head = pending[dest][source][expected_class].pop_front();
        if (head == index)
          break;
        copy_missing(head);
      end
      copies[index].delivered = 1'b1;
      delivered_count[dest]++;
      delivered_from[source]++;
      if (measure_on && source < 4 && dest == BASEBAND)
        fit_add(4 + source, real'(id & 32'h1FFFFF), $realtime);
      return expected_class;
    endfunction

    // Everything still expected now will never come.
    function void close_pending();
      for (int d = 0; d < 5; d++)
        for (int s = 0; s < 5; s++)
          for (int c = 0; c < 8; c++)
            while (pending[d][s][c].size() > 0)
              copy_missing(pending[d][s][c].pop_front());
    endfunction

    // Copies waiting for a port whose queues are cleared may be lost, and
    // must not appear after the deadline.
    function void flush_dest(int dest, realtime deadline);
      for (int s = 0; s < 5; s++)
        for (int c = 0; c < 8; c++)
          for (int i = 0; i < pending[dest][s][c].size(); i++) begin
            copies[pending[dest][s][c][i]].optional_copy = 1'b1;
            if (deadline > 0)
              copies[pending[dest][s][c][i]].deadline = deadline;
          end
    endfunction

    function void loosen_source(int source);
      for (int d = 0; d < 5; d++)
        for (int c = 0; c < 8; c++)
          for (int i = 0; i < pending[d][source][c].size(); i++)
            copies[pending[d][source][c][i]].optional_copy = 1'b1;
    endfunction

    function int pending_total();
      int total;
      total = 0;
      for (int d = 0; d < 5; d++)
        for (int s = 0; s < 5; s++)
          for (int c = 0; c < 8; c++)
            total += pending[d][s][c].size();
      return total;
    endfunction

    function int delivered_total();
      return delivered_count[0] + delivered_count[1] + delivered_count[2] + delivered_count[3] + delivered_count[4];
    endfunction

    function void clear_tallies();
      required_link_missing = 0;
      optional_missing      = 0;
      forbidden_missing     = 0;
      counted_missing       = 0;
      for (int p = 0; p < 5; p++) begin
        baseband_missing[p] = 0;
        for (int k = 0; k < 4; k++)
          source_missing[p][k] = 0;
      end
      for (int d = 0; d < 4; d++)
        for (int c = 0; c < 8; c++)
          for (int k = 0; k < 4; k++)
            queue_missing[d][c][k] = 0;
    endfunction

    // Baseband copies, in order of acceptance for the slot check
    function void accept_baseband(message_t message, logic [4:0] mask, logic [2:0] class_index, realtime margin);
      int id;
      id = message_id(message);
      for (int d = 0; d < 5; d++)
        if (mask[d]) begin
          add_copy(id, d, BASEBAND, class_index, $realtime, margin);
          if (d < 4 && slot_check[d]) begin
            bb_copy_messages[d].push_back(bb_message_times.size());
            bb_copy_classes[d].push_back(class_index);
            bb_accepted[d][class_index]++;
            bb_copy_checked[d][id] = 1'b1;
          end
        end
      bb_message_times.push_back($realtime);
    endfunction

    function void transmit_baseband(int lane, int id, int class_index);
      if (bb_copy_checked[lane].exists(id)) begin
        bb_transmitted[lane][class_index]++;
        bb_copy_checked[lane].delete(id);
      end
    endfunction

    // The framer's choice is checked only where the bench can prove which
    // classes held an entry. The framer chose the slot after the limit, a
    // full window before the slot was seen. The baseband input keeps its
    // order, and a head may wait there for any time on an almost-full flag,
    // so of the copies accepted before the limit only the last ones can still
    // be on their way: those of the last 6 messages accepted, which may still
    // be in the input, and 3 more granted but not yet written. A class in
    // slot_also is accepted in any slot of its lane.
    function void check_slot(int lane, deframed_t item, int class_index, realtime window);
      logic [7:0] sure;
      int rule, winner, highest;
      bit may_be_almost_full;
      realtime limit;
      limit = item.time_ns - window;

      while (bb_message_index[lane] < bb_message_times.size() && bb_message_times[bb_message_index[lane]] <= limit)
        bb_message_index[lane]++;
      while (bb_copy_index[lane] < bb_copy_messages[lane].size()
             && bb_copy_messages[lane][bb_copy_index[lane]] < bb_message_index[lane] - BASEBAND_INPUT_ENTRIES)
        bb_copy_index[lane]++;
      while (bb_settled_index[lane] < bb_copy_index[lane] - GRANTED_STAGES) begin
        bb_settled[lane][bb_copy_classes[lane][bb_settled_index[lane]]]++;
        bb_settled_index[lane]++;
      end

      for (int c = 0; c < 8; c++)
        sure[c] = bb_settled[lane][c] - bb_transmitted[lane][c] >= 1;
      rule    = rule_class(lane, item.slot, item.group);
      winner  = rule_number(lane, item.slot, item.group);

      // A lower class that holds 24 entries may go first after an overrun of
      // the highest class, which the bench does not follow. Link copies add at
      // most the link limit to the baseband copies not yet sent.
      may_be_almost_full = class_index >= 0
                           && bb_accepted[lane][class_index] - bb_transmitted[lane][class_index] + LINK_LIMIT
                              >= ALMOST_FULL;
      highest = -1;
      for (int c = 7; c >= 0; c--)
        if (sure[c] && highest < 0)
          highest = c;
      if (class_index < 0) begin
        if (highest >= 0)
          fail($sformatf("link %0d sent an empty message in group %0d slot %0d while class %0d held entries",
                         lane, item.group, item.slot, highest));
      end else if (rule >= 0 && sure[rule]) begin
        rules_checked[lane][winner] = 1'b1;
        if (class_index != rule && !slot_also[lane][class_index])
          fail($sformatf("link %0d slot %0d of group %0d carried class %0d, its rule gives class %0d",
                         lane, item.slot, item.group, class_index, rule));
      end else if (highest >= 0 && class_index < highest && class_index != rule && !slot_also[lane][class_index]
                   && !may_be_almost_full) begin
        fail($sformatf("link %0d slot %0d of group %0d carried class %0d while class %0d held entries",
                       lane, item.slot, item.group, class_index, highest));
      end
    endfunction

    // Least-squares slope of time against message number.
    function void fit_add(int series, real x, real y);
      fit_count[series] += 1.0;
      fit_x[series]     += x;
      fit_y[series]     += y;
      fit_xx[series]    += x * x;
      fit_xy[series]    += x * y;
    endfunction

    function real fit_slope(int series);
      real n;
      n = fit_count[series];
      if (n < 20.0)
        return -1.0;
      return (n * fit_xy[series] - fit_x[series] * fit_y[series])
             / (n * fit_xx[series] - fit_x[series] * fit_x[series]);
    endfunction
  endclass

  // ==========================================================================
  // Far end of a receive lane
  // ==========================================================================
  class far_end;
    int         lane;
    scoreboard  board;
    deframer    model;
    line_byte_t line [$];
    bit         traffic;
    bit         model_on;
    bit         arm_request;
    bit         armed;
    int         fill_percent = 100;
    logic [7:0] nodes [$];
    logic [MESSAGES_PER_GROUP-1:0] used_slots = '1;
    bit         nodes_in_order;
    int         node_turn;
    int         group;
    int         frame_groups = 16;
    int         code_errors;
    int         missing_idles;
    int         shift_bytes;
    line_byte_t lead_bytes [$];
    line_byte_t replaced_bytes [int];
    logic [7:0] missing_idle_value = 8'h4A;
    longint     group_phase;
    int         expected_rx_messages;
    int         expected_route_miss;
    int         expected_sync_errors;
    int         empty_sent;

    function new(int lane_index, scoreboard scores);
      lane  = lane_index;
      board = scores;
      model = new();
    endfunction

    function void disarm();
      traffic  = 1'b0;
      model_on = 1'b0;
      armed    = 1'b0;
    endfunction

    function void clear_expected();
      expected_rx_messages = 0;
      expected_route_miss  = 0;
      expected_sync_errors = 0;
    endfunction

    function void register_message(deframed_t item, realtime margin, realtime pipeline);
      int id;
      logic [4:0] mask;
      id = message_id(item.message);
      if (id < 0)
        return;
      mask = route_mask(lane, item.message);
      if (mask == 5'd0) begin
        expected_route_miss++;
        return;
      end
      expected_rx_messages++;
      for (int d = 0; d < 5; d++)
        if (mask[d])
          board.add_copy(id, d, lane, route_class(lane, item.message), item.time_ns + pipeline, margin);
    endfunction

    // One group of 400 bytes onto the lane, registered with the model
    // deframer at the times its words will reach the design.
    function void generate_group(realtime word_ns, realtime period_ns);
      message_t   messages [MESSAGES_PER_GROUP];
      line_byte_t bytes [$];
      int         backlog, error_slot;
      realtime    base, margin;

      if (arm_request) begin
        model.reset();
        model.assume_sync_at_group_start();
        model_on    = 1'b1;
        traffic     = 1'b1;
        armed       = 1'b1;
        arm_request = 1'b0;
      end

      error_slot = -1;
      for (int m = 0; m < MESSAGES_PER_GROUP; m++) begin
        messages[m] = empty_message();
        if (traffic && nodes.size() > 0 && used_slots[m] && $urandom_range(1, 100) <= fill_percent) begin
          if (nodes_in_order) begin
            messages[m] = board.traffic_message(lane, nodes[node_turn % nodes.size()]);
            node_turn++;
          end else begin
            messages[m] = board.traffic_message(lane, nodes[$urandom_range(0, nodes.size() - 1)]);
          end
          if (error_slot < 0 && code_errors > 0)
            error_slot = m;
        end
        if (is_empty(messages[m]))
          empty_sent++;
      end
      frame_group(bytes, messages, group == 0);
      group = (group + 1) % frame_groups;

      if (missing_idles > 0) begin
        bytes[0] = {1'b0, missing_idle_value};
        missing_idles--;
        if (model_on)
          expected_sync_errors++;
      end
      if (error_slot >= 0) begin
        bytes[1 + BYTES_PER_MESSAGE * error_slot + 7][8] = 1'b1;
        code_errors--;
        if (model_on)
          expected_sync_errors++;
      end

      // Bytes set by the test, indexed from the idle byte
      foreach (replaced_bytes[b])
        bytes[b] = replaced_bytes[b];
      replaced_bytes.delete();

      while (shift_bytes > 0) begin
        bytes.push_front({1'b0, 8'h3C});
        shift_bytes--;
      end
      while (lead_bytes.size() > 0)
        bytes.push_front(lead_bytes.pop_back());
      group_phase = (serdes_phy_pkg::receive_presented[lane] + serdes_phy_pkg::receive_words[lane].size()
                     + (line.size() + bytes.size() - BYTES_PER_GROUP) / 4) % WORDS_PER_GROUP;

      backlog = serdes_phy_pkg::receive_words[lane].size() + line.size() / 4;
      base    = $realtime;
      margin  = 80 * period_ns + 8 * word_ns;
      foreach (bytes[b]) begin
        line.push_back(bytes[b]);
        if (model_on) begin
          model.push_byte(bytes[b], base + (backlog + 1 + b / 4) * word_ns);
          while (model.out.size() > 0)
            register_message(model.out.pop_front(), margin, 12 * period_ns);
        end
      end
      while (line.size() >= 4) begin
        serdes_phy_pkg::receive_words[lane].push_back(word_of_bytes(line[0], line[1], line[2], line[3]));
        repeat (4) void'(line.pop_front());
      end
    endfunction
  endclass

  // ==========================================================================
  // Transmit lane monitor
  // ==========================================================================
  class transmit_side;
    int        lane;
    scoreboard board;
    deframer   model;
    bit        live;
    bit        strict;
    bit        strict_next_frame;
    int        sync_errors_seen;
    int        messages_seen;
    int        empty_seen;
    int        window_empty;
    realtime   frame_times [$];
    int        frame_groups [$];
    realtime   cut_from [$];
    realtime   cut_until [$];
    int        cut_words [$];
    int        cut_seen;
    realtime   mark_from [$];
    realtime   mark_until [$];
    int        mark_group [$];
    bit        mark_align [$];

    function new(int lane_index, scoreboard scores);
      lane  = lane_index;
      board = scores;
      model = new();
      model.keep_empty = 1'b1;
    endfunction

    // A disable or a core reset stops the lane in mid-message, so the one
    // message on the line then may end in other bytes. A core reset also
    // powers the lane down, and the rest of that message comes only when the
    // lane loads words again, so the allowance lasts until the end time has
    // passed and the lane has loaded enough words to finish any message.
    function void cut(realtime start_ns, realtime end_ns);
      cut_from.push_back(start_ns);
      cut_until.push_back(end_ns);
      cut_words.push_back(0);
    endfunction

    function void cut_expire(realtime at);
      while (cut_until.size() > 0 && at > cut_until[0] && cut_words[0] >= CUT_WORDS) begin
        void'(cut_from.pop_front());
        void'(cut_until.pop_front());
        void'(cut_words.pop_front());
      end
    endfunction

    function void cut_count(realtime at);
      foreach (cut_from[i])
        if (at >= cut_from[i])
          cut_words[i]++;
      cut_expire(at);
    endfunction

    function bit cut_message(deframed_t item);
      int id;
      cut_expire(item.time_ns);
      id = message_id(item.message);
      if (cut_from.size() == 0 || item.time_ns < cut_from[0] || id < 0
          || (board.sent_messages.exists(id) && board.sent_messages[id] === item.message))
        return 1'b0;
      note($sformatf("link %0d message %06h cut on the line at %0.1f ns, sent %038h, seen %038h", lane, id,
                     item.time_ns, board.sent_messages.exists(id) ? board.sent_messages[id] : 'x, item.message));
      void'(cut_from.pop_front());
      void'(cut_until.pop_front());
      void'(cut_words.pop_front());
      cut_seen++;
      return 1'b1;
    endfunction

    function void handle(deframed_t item, realtime window);
      int class_index, id;
      class_index = -1;
      if (item.empty) begin
        empty_seen++;
        if (board.measure_on)
          window_empty++;
      end else if ((!live || !strict) && message_id(item.message) < 0) begin
        // Lines of disabled links, and frames cut by a pulse or a rate change,
        // carry no defined messages; tagged ones are still checked.
        return;
      end else if (cut_message(item)) begin
        return;
      end else begin
        messages_seen++;
        class_index = board.deliver(lane, -1, -1, item.message);
        id = message_id(item.message);
        if (class_index >= 0 && id_source(id) == BASEBAND)
          board.transmit_baseband(lane, id, class_index);
        if (board.measure_on)
          board.fit_add(lane, real'(messages_seen), item.time_ns);
      end
      if (board.slot_check[lane] && item.frame_group && strict)
        board.check_slot(lane, item, class_index, window);
    endfunction

    // A preset load to word 0 of group g renumbers the groups, and no K28.7
    // comes to show it. The group start that the PHY takes within the window
    // after the pulse is numbered g. A load to another word cuts the group
    // before it, so with align the lane is taken as aligned at that group
    // start, whatever the model saw before, and checked strictly from there.
    function void expect_group(realtime from_ns, realtime until_ns, int group, bit align = 1'b0);
      mark_from.push_back(from_ns);
      mark_until.push_back(until_ns);
      mark_group.push_back(group);
      mark_align.push_back(align);
    endfunction

    function void renumber(lane_word_t word, realtime at);
      while (mark_until.size() > 0 && mark_until[0] < at) begin
        void'(mark_from.pop_front());
        void'(mark_until.pop_front());
        void'(mark_group.pop_front());
        void'(mark_align.pop_front());
      end
      if (mark_from.size() > 0 && at >= mark_from[0] && mark_align[0] && word[35:32] == 4'b0001
          && (word[7:0] == K28_5 || word[7:0] == K28_7)) begin
        model.assume_sync_at_group_start();
        strict            = 1'b1;
        strict_next_frame = 1'b0;
        sync_errors_seen  = model.sync_errors;
      end
      if (mark_from.size() > 0 && at >= mark_from[0] && model.in_sync && model.position == 0
          && word[35:32] == 4'b0001 && (word[7:0] == K28_5 || (mark_align[0] && word[7:0] == K28_7))) begin
        model.group      = mark_group[0] - 1;
        model.frame_sync = 1'b1;
        void'(mark_from.pop_front());
        void'(mark_until.pop_front());
        void'(mark_group.pop_front());
        void'(mark_align.pop_front());
      end
    endfunction

    // A frame-start word is taken as aligned, so a restarted framer is
    // followed at once.
    function void consume(realtime window);
      while (serdes_phy_pkg::transmit_words[lane].size() > 0) begin
        lane_word_t word;
        realtime    at;
        int         frames;
        word = serdes_phy_pkg::transmit_words[lane].pop_front();
        at   = serdes_phy_pkg::transmit_times[lane].pop_front();
        if (word[35:32] == 4'b0001 && word[7:0] == K28_7 && (!model.in_sync || model.position != 0))
          model.assume_sync_at_group_start();
        frames = model.frame_count;
        renumber(word, at);
        cut_count(at);
        model.push_word(word, at);
        if (model.frame_count != frames) begin
          frame_groups.push_back(model.group_count);
          frame_times.push_back(at);
          board.framer_started(lane);
          if (strict_next_frame) begin
            strict            = 1'b1;
            strict_next_frame = 1'b0;
            sync_errors_seen  = model.sync_errors;
          end
        end
        while (model.out.size() > 0)
          handle(model.out.pop_front(), window);
        if (strict && model.sync_errors != sync_errors_seen)
          fail($sformatf("link %0d transmit framing broken at word %09h (missing idle byte or K character in a message)",
                         lane, word));
        sync_errors_seen = model.sync_errors;
      end
    endfunction

    function int last_frame_length();
      int count;
      count = frame_groups.size();
      if (count < 2)
        return -1;
      return frame_groups[count - 1] - frame_groups[count - 2];
    endfunction

    function realtime frame_after(realtime at);
      foreach (frame_times[i])
        if (frame_times[i] >= at)
          return frame_times[i];
      return -1.0;
    endfunction
  endclass
endpackage
