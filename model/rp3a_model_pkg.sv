// ============================================================================
// rp3a_model_pkg.sv  Reference model of the message path
// ============================================================================

package rp3a_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int LINKS               = 4;
  localparam int PORTS               = 5;
  localparam int BASEBAND            = 4;
  localparam int CLASSES             = 8;
  localparam int QUEUE_DEPTH         = 32;
  localparam int LINK_LIMIT          = 16;
  localparam int ALMOST_FULL         = 24;
  localparam int BASEBAND_FIFO_DEPTH = 16;
  localparam int SLOT_RULES          = 36;
  localparam int RESTART_CYCLES      = 16;
  localparam int SWEEP_CYCLES        = 256;

  localparam int MESSAGES_PER_GROUP  = 21;
  localparam int WORDS_PER_GROUP     = 100;
  localparam int BYTES_PER_GROUP     = 400;
  localparam int BYTES_PER_MESSAGE   = 19;

  localparam logic [7:0] K28_5      = 8'hBC;
  localparam logic [7:0] K28_7      = 8'hFC;
  localparam logic [4:0] EMPTY_TYPE = 5'b11111;

  localparam logic [1:0] RATE_1X = 2'b00;
  localparam logic [1:0] RATE_2X = 2'b01;
  localparam logic [1:0] RATE_4X = 2'b10;

  typedef logic [151:0] message_t;
  typedef logic [159:0] crossbar_word_t;
  typedef logic [35:0]  lane_word_t;
  typedef logic [8:0]   line_byte_t;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_LINK_CTRL      = 16'h0004;
  localparam logic [15:0] REG_LINK_RATE      = 16'h0008;
  localparam logic [15:0] REG_LINK_STATUS    = 16'h000C;
  localparam logic [15:0] REG_FRAME_PRESET   = 16'h0010;
  localparam logic [15:0] REG_FRAME_COUNT    = 16'h0020;
  localparam logic [15:0] REG_XBAR_DROP      = 16'h0030;
  localparam logic [15:0] REG_TX_FIFO_STATUS = 16'h0050;
  localparam logic [15:0] REG_RX_FIFO_STATUS = 16'h0054;
  localparam logic [15:0] REG_FRAME_LATENCY  = 16'h0060;
  localparam logic [15:0] REG_XBAR_LATENCY   = 16'h0070;

  localparam logic [11:0] LINK_STATUS        = 12'h000;
  localparam logic [11:0] LINK_RX_MESSAGES   = 12'h010;
  localparam logic [11:0] LINK_RX_EMPTY      = 12'h014;
  localparam logic [11:0] LINK_ROUTE_MISS    = 12'h018;
  localparam logic [11:0] LINK_SYNC_ERRORS   = 12'h01C;
  localparam logic [11:0] LINK_TX_MESSAGES   = 12'h020;
  localparam logic [11:0] LINK_TX_EMPTY      = 12'h024;
  localparam logic [11:0] LINK_QUEUE_DROP    = 12'h040;
  localparam logic [11:0] LINK_QUEUE_LEVEL   = 12'h060;
  localparam logic [11:0] LINK_RULE          = 12'h100;
  localparam logic [11:0] LINK_ROUTE         = 12'h800;

  localparam logic [31:0] ID_VALUE           = 32'h52503341;
  localparam logic [31:0] LINK_CTRL_RESET    = 32'h00000F00;

  function automatic logic [15:0] link_address(int link, logic [11:0] offset);
    return 16'(32'h1000 * (link + 1)) | 16'(offset);
  endfunction

  function automatic logic [15:0] rule_address(int link, int rule, int word);
    return link_address(link, LINK_RULE + 12'(8 * rule + 4 * word));
  endfunction

  function automatic logic [15:0] route_address(int link, int entry);
    return link_address(link, LINK_ROUTE + 12'(4 * entry));
  endfunction

  // ==========================================================================
  // Rates
  // ==========================================================================
  function automatic int rate_multiple(logic [1:0] code);
    case (code)
      RATE_2X: return 2;
      RATE_4X: return 4;
      default: return 1;
    endcase
  endfunction

  function automatic int words_per_125_cycles(logic [1:0] code);
    return 16 * rate_multiple(code);
  endfunction

  function automatic int groups_per_frame(logic [1:0] code);
    return 1920 * rate_multiple(code);
  endfunction

  function automatic real cycles_per_message(logic [1:0] code);
    return 125.0 * WORDS_PER_GROUP / (words_per_125_cycles(code) * MESSAGES_PER_GROUP);
  endfunction

  // ==========================================================================
  // Message fields
  // ==========================================================================
  function automatic message_t make_message(logic [12:0] address, logic [4:0] kind,
                                            logic [5:0] timestamp, logic [127:0] payload);
    return {address, kind, timestamp, payload};
  endfunction

  function automatic message_t empty_message();
    return make_message(13'd0, EMPTY_TYPE, 6'd0, 128'd0);
  endfunction

  function automatic logic [7:0] node_of(message_t message);
    return message[151:144];
  endfunction

  function automatic bit is_empty(message_t message);
    return message[138:134] == EMPTY_TYPE;
  endfunction

  function automatic logic [7:0] message_byte(message_t message, int index);
    return message[151 - 8 * index -: 8];
  endfunction

  // Traffic payload: marker, source port, sequence number, then random bits.
  // The bench keeps every message it sends, so a delivered one is compared whole.
  localparam logic [7:0] TAG_MARKER = 8'hA5;

  function automatic logic [127:0] tag_payload(int source, int number, logic [95:0] filler);
    return {TAG_MARKER, 3'(source), 21'(number), filler};
  endfunction

  function automatic int message_id(message_t message);
    if (message[127:120] != TAG_MARKER)
      return -1;
    return int'({message[119:117], message[116:96]});
  endfunction

  function automatic int id_source(int id);
    return id >> 21;
  endfunction

  // ==========================================================================
  // Framing
  // ==========================================================================
  // Bytes on the line in order, each {K flag, byte}.
  function automatic void frame_group(ref line_byte_t line [$], input message_t messages [MESSAGES_PER_GROUP],
                                      input bit frame_start);
    line.push_back({1'b1, frame_start ? K28_7 : K28_5});
    for (int m = 0; m < MESSAGES_PER_GROUP; m++)
      for (int j = 0; j < BYTES_PER_MESSAGE; j++)
        line.push_back({1'b0, message_byte(messages[m], j)});
  endfunction

  function automatic lane_word_t word_of_bytes(line_byte_t b0, line_byte_t b1, line_byte_t b2, line_byte_t b3);
    return {b3[8], b2[8], b1[8], b0[8], b3[7:0], b2[7:0], b1[7:0], b0[7:0]};
  endfunction

  // ==========================================================================
  // Deframing
  // ==========================================================================
  typedef struct {
    message_t message;
    int       group;
    int       slot;
    realtime  time_ns;
    bit       frame_group;
    bit       empty;
  } deframed_t;

  // Byte-level deframer as the contract describes it: hunt for idle bytes at
  // any alignment, keeping the two oldest not yet checked, group sync on a
  // second idle 400 bytes after a kept one, lose sync after
  // three missing idle bytes in a row, drop empty messages and those with a K
  // character. Groups are numbered from the latest K28.7.
  class deframer;
    bit          in_sync;
    bit          frame_sync;
    longint      candidates [$];
    int          position;
    int          missing;
    int          group;
    longint      byte_count;
    line_byte_t  message_bytes [$];
    bit          message_bad;
    int          slot;

    int          sync_errors;
    int          code_errors;
    int          sync_losses;
    int          empty_count;
    int          message_count;
    int          group_count;
    int          frame_count;
    bit          keep_empty;
    deframed_t   out [$];
    realtime     frame_times [$];

    function new();
      reset();
    endfunction

    function void reset();
      in_sync    = 0;
      frame_sync = 0;
      candidates.delete();
      position   = 0;
      missing    = 0;
      group      = 0;
      slot       = 0;
      message_bytes.delete();
    endfunction

    // Skip hunting when the stream is known to be aligned here.
    function void assume_sync_at_group_start();
      in_sync  = 1;
      position = 0;
      missing  = 0;
    endfunction

    function void push_byte(line_byte_t value, realtime time_ns);
      bit idle;
      idle = value[8] && (value[7:0] == K28_5 || value[7:0] == K28_7);
      byte_count++;
      if (!in_sync) begin
        if (candidates.size() > 0 && byte_count - candidates[0] == BYTES_PER_GROUP) begin
          if (idle) begin
            in_sync  = 1;
            position = 0;
            missing  = 0;
            candidates.delete();
          end else begin
            void'(candidates.pop_front());
          end
        end
        if (!in_sync) begin
          if (idle && candidates.size() < 2)
            candidates.push_back(byte_count);
          return;
        end
      end

      if (position == 0) begin
        group_count++;
        if (idle) begin
          missing = 0;
          if (value[7:0] == K28_7) begin
            frame_sync = 1;
            group = 0;
            frame_count++;
            frame_times.push_back(time_ns);
          end else begin
            group++;
          end
        end else begin
          missing++;
          sync_errors++;
          group++;
          if (missing >= 3) begin
            in_sync    = 0;
            frame_sync = 0;
            sync_losses++;
            candidates.delete();
            return;
          end
        end
        slot = 0;
        message_bytes.delete();
        message_bad = 0;
      end else begin
        message_bytes.push_back(value);
        if (value[8])
          message_bad = 1;
        if (message_bytes.size() == BYTES_PER_MESSAGE) begin
          message_t message;
          for (int j = 0; j < BYTES_PER_MESSAGE; j++)
            message[151 - 8 * j -: 8] = message_bytes[j][7:0];
          if (message_bad) begin
            code_errors++;
            sync_errors++;
          end else if (is_empty(message) && !keep_empty) begin
            empty_count++;
          end else begin
            deframed_t item;
            item.message     = message;
            item.group       = group;
            item.slot        = slot;
            item.time_ns     = time_ns;
            item.frame_group = frame_sync;
            item.empty       = is_empty(message);
            out.push_back(item);
            if (item.empty)
              empty_count++;
            else
              message_count++;
          end
          slot++;
          message_bytes.delete();
          message_bad = 0;
        end
      end
      position = (position + 1) % BYTES_PER_GROUP;
    endfunction

    function void push_word(lane_word_t word, realtime time_ns);
      for (int b = 0; b < 4; b++)
        push_byte({word[32 + b], word[8 * b +: 8]}, time_ns);
    endfunction
  endclass

  // ==========================================================================
  // Route table
  // ==========================================================================
  logic [15:0] route_table [LINKS][256];

  function automatic logic [15:0] route_entry(logic [4:0] mask, logic [2:0] class_index);
    return {1'b1, 7'd0, class_index, mask};
  endfunction

  function automatic bit route_hit(logic [15:0] entry);
    return entry[15] && entry[4:0] != 5'd0;
  endfunction

  function automatic logic [4:0] route_mask(int link, message_t message);
    logic [15:0] entry;
    entry = route_table[link][node_of(message)];
    return route_hit(entry) ? entry[4:0] : 5'd0;
  endfunction

  function automatic logic [2:0] route_class(int link, message_t message);
    return route_table[link][node_of(message)][7:5];
  endfunction

  // ==========================================================================
  // Crossbar
  // ==========================================================================
  // Copies to a link that is disabled or restarting are removed and counted.
  function automatic logic [4:0] crossbar_copies(logic [4:0] mask, logic [3:0] running);
    return mask & {1'b1, running};
  endfunction

  function automatic int crossbar_removed(logic [4:0] mask, logic [3:0] running);
    return $countones(mask & ~{1'b1, running});
  endfunction

  // ==========================================================================
  // Class queues
  // ==========================================================================
  function automatic bit queue_accepts(int fill, int source);
    return source == BASEBAND ? fill < QUEUE_DEPTH : fill < LINK_LIMIT;
  endfunction

  function automatic bit queue_almost_full(int fill);
    return fill >= ALMOST_FULL;
  endfunction

  // ==========================================================================
  // Slot rules
  // ==========================================================================
  typedef struct packed {
    logic        enable;
    logic [2:0]  class_index;
    logic [4:0]  first;
    logic [4:0]  last;
    logic [12:0] mask;
    logic [12:0] match;
  } slot_rule_t;

  slot_rule_t slot_rules [LINKS][SLOT_RULES];

  function automatic logic [31:0] rule_word0(slot_rule_t rule);
    return {18'd0, rule.last, rule.first, rule.class_index, rule.enable};
  endfunction

  function automatic logic [31:0] rule_word1(slot_rule_t rule);
    return {3'd0, rule.match, 3'd0, rule.mask};
  endfunction

  function automatic slot_rule_t rule_from_words(logic [31:0] word0, logic [31:0] word1);
    slot_rule_t rule;
    rule.enable      = word0[0];
    rule.class_index = word0[3:1];
    rule.first       = word0[8:4];
    rule.last        = word0[13:9];
    rule.mask        = word1[12:0];
    rule.match       = word1[28:16];
    return rule;
  endfunction

  // Lowest enabled rule that matches the slot, -1 for none
  function automatic int rule_number(int link, int slot, int group);
    for (int r = 0; r < SLOT_RULES; r++) begin
      slot_rule_t rule;
      rule = slot_rules[link][r];
      if (rule.enable && rule.first <= slot && slot <= rule.last
          && (13'(group) & rule.mask) == rule.match)
        return r;
    end
    return -1;
  endfunction

  function automatic int rule_class(int link, int slot, int group);
    int r;
    r = rule_number(link, slot, group);
    return r < 0 ? -1 : int'(slot_rules[link][r].class_index);
  endfunction

  // Class the framer takes for a slot, -1 for an empty message. An almost-full
  // class goes ahead of the highest non-empty class only while that class has
  // an overrun: it was sent in a slot and then still dropped a link message at
  // the link limit. Each class keeps its own overrun until a lower almost-full
  // class takes a slot in its place or its queue empties.
  function automatic int slot_class(int link, int slot, int group, logic [7:0] non_empty,
                                    logic [7:0] almost_full, logic [7:0] overrun);
    int chosen, top;
    chosen = rule_class(link, slot, group);
    if (chosen >= 0 && non_empty[chosen])
      return chosen;
    top = -1;
    for (int c = CLASSES - 1; c >= 0 && top < 0; c--)
      if (non_empty[c])
        top = c;
    if (top >= 0 && overrun[top])
      for (int c = CLASSES - 1; c >= 0; c--)
        if (almost_full[c])
          return c;
    return top;
  endfunction

  // ==========================================================================
  // Frame timing
  // ==========================================================================
  localparam int FRAME_LATENCY_CYCLES     = 10;
  localparam int CROSSBAR_LINK_CYCLES     = 7;
  localparam int CROSSBAR_BASEBAND_CYCLES = 5;

  // ==========================================================================
  // Transmit crossing FIFO
  // ==========================================================================
  localparam int TX_START_LEVEL = 6;

  // Window after the FIFO write of the frame-start word in which the PHY
  // takes it, from the start level and the crossing's timing facts (word time,
  // phy_clk period, one core cycle of tick placement).
  function automatic realtime frame_start_earliest_ns(realtime word_ns, realtime phy_ns, realtime period_ns);
    return TX_START_LEVEL * word_ns + 2 * phy_ns - period_ns;
  endfunction

  function automatic realtime frame_start_latest_ns(realtime word_ns, realtime phy_ns, realtime period_ns);
    return (TX_START_LEVEL + 1) * word_ns + 2 * phy_ns + period_ns;
  endfunction
endpackage
