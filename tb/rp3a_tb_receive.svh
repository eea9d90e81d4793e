// ============================================================================
// rp3a_tb_receive.svh  Receive group sync and sync error tests
// ============================================================================

  // ==========================================================================
  // Raw receive stream
  // ==========================================================================
  localparam logic [7:0] FILL_BYTE        = 8'h3C;
  localparam int         SYNC_EARLY_WORDS = 45;
  localparam int         SYNC_LATE_WORDS  = 20;

  // A group whose idle byte must give group sync, and its messages
  typedef struct {
    string  name;
    longint idle_byte;
    int     first_number;
    int     messages;
  } sync_case_t;

  sync_case_t sync_cases [$];
  int         saved_fill;
  logic [7:0] saved_nodes [$];
  bit         saved_traffic;

  // Lane index of the next byte the far end sends
  function automatic longint lane_byte_count(int lane);
    return 4 * (serdes_phy_pkg::receive_presented[lane] + longint'(serdes_phy_pkg::receive_words[lane].size()))
           + far[lane].line.size();
  endfunction

  task automatic wait_lane_word(int lane, longint word_index);
    while (serdes_phy_pkg::receive_presented[lane] <= word_index)
      @(posedge core_clk);
  endtask

  function automatic string byte_count_text(int count);
    if (count == 1)
      return "1 byte";
    return $sformatf("%0d bytes", count);
  endfunction

  function automatic void push_fill(ref line_byte_t bytes [$], input int count);
    repeat (count)
      bytes.push_back({1'b0, FILL_BYTE});
  endfunction

  // One group behind the given bytes, returning the lane index of its idle byte
  function automatic longint send_group(int lane, line_byte_t lead [$], bit missing_idle = 1'b0);
    longint idle_byte;
    idle_byte = lane_byte_count(lane) + lead.size();
    far[lane].lead_bytes    = lead;
    far[lane].missing_idles = missing_idle;
    far[lane].generate_group(word_ns(lane), period_ns);
    return idle_byte;
  endfunction

  // The far end model is armed for this group alone, so its messages are
  // expected exactly when group sync comes at its idle byte.
  function automatic longint send_sync_group(int lane, string name);
    sync_case_t item;
    line_byte_t none [$];
    item.name         = name;
    item.first_number = board.sequence_number[lane];
    far[lane].arm_request = 1'b1;
    item.idle_byte = send_group(lane, none);
    item.messages  = board.sequence_number[lane] - item.first_number;
    far[lane].disarm();
    sync_cases.push_back(item);
    return item.idle_byte;
  endfunction

  // Full groups of baseband messages, far end model off between cases
  task automatic receive_stream_begin(int lane);
    saved_fill    = far[lane].fill_percent;
    saved_nodes   = far[lane].nodes;
    saved_traffic = far[lane].traffic;
    if (!route_hit(route_table[lane][NODE_BASEBAND]))
      write_route(lane, NODE_BASEBAND, route_entry(5'b10000, 3'd1));

    // Misaligned empty messages decode with node field 0
    if (route_hit(route_table[lane][0]))
      write_route(lane, 0, 16'd0);
    rx_use(lane, 100, '{NODE_BASEBAND});
    far[lane].code_errors = 0;
    far[lane].disarm();
    sync_cases.delete();
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic check_sync_status(int lane, int index);
    logic [31:0] status;
    longint      idle_word;
    idle_word = sync_cases[index].idle_byte / 4;
    if (serdes_phy_pkg::receive_presented[lane] > idle_word - SYNC_EARLY_WORDS)
      fail($sformatf("bench fault: link %0d %s checked too late", lane, sync_cases[index].name));
    wait_lane_word(lane, idle_word - SYNC_EARLY_WORDS);
    read_register(link_address(lane, LINK_STATUS), status);
    if (status[0] !== 1'b0)
      fail($sformatf("link %0d %s: STATUS reads %01h, group sync set before the second of two idle bytes 400 bytes apart",
                     lane, sync_cases[index].name, status[3:0]));
    wait_lane_word(lane, idle_word + SYNC_LATE_WORDS);
    read_register(link_address(lane, LINK_STATUS), status);
    if (status[0] !== 1'b1) begin
      string seen;
      find_late_sync(lane, sync_cases[index].idle_byte, seen);
      fail($sformatf("link %0d %s: STATUS reads %01h, group sync not set %0d words after two idle bytes 400 bytes apart, %s",
                     lane, sync_cases[index].name, status[3:0], SYNC_LATE_WORDS, seen));
    end
  endtask

  // STATUS is read again until group sync shows or a further group has
  // passed. Byte counts are taken at the start of the last clear read and at
  // the end of the first set one, so they bracket the sync.
  task automatic find_late_sync(input int lane, input longint idle_byte, output string seen);
    logic [31:0] status;
    longint      clear_byte, read_byte;
    clear_byte = 4 * (idle_byte / 4 + SYNC_LATE_WORDS);
    status     = '0;
    while (status[0] !== 1'b1
           && serdes_phy_pkg::receive_presented[lane] < idle_byte / 4 + WORDS_PER_GROUP + SYNC_LATE_WORDS) begin
      read_byte = 4 * serdes_phy_pkg::receive_presented[lane];
      read_register(link_address(lane, LINK_STATUS), status);
      if (status[0] !== 1'b1)
        clear_byte = read_byte;
    end
    read_byte = 4 * serdes_phy_pkg::receive_presented[lane];
    if (status[0] === 1'b1)
      seen = $sformatf("read clear %0d and set %0d bytes after that idle byte", clear_byte - idle_byte,
                       read_byte - idle_byte);
    else
      seen = $sformatf("still clear %0d bytes after that idle byte", read_byte - idle_byte);
  endtask

  // The idle pair's group must reach the baseband whole.
  function automatic void check_sync_messages(int lane);
    foreach (sync_cases[i]) begin
      int expected, arrived;
      expected = 0;
      arrived  = 0;
      for (int m = 0; m < sync_cases[i].messages; m++) begin
        longint key;
        key = longint'((lane << 21) | ((sync_cases[i].first_number + m) & 32'h1FFFFF)) * 8 + BASEBAND;
        if (board.copy_of.exists(key)) begin
          expected++;
          if (board.copies[board.copy_of[key]].delivered)
            arrived++;
        end
      end
      if (expected != MESSAGES_PER_GROUP)
        fail($sformatf("bench fault: link %0d %s: %0d messages expected from the group", lane, sync_cases[i].name,
                       expected));
      else if (arrived != expected)
        fail($sformatf("link %0d %s: %0d of %0d messages arrived from the group whose idle byte completes the first idle pair",
                       lane, sync_cases[i].name, arrived, expected));
    end
  endfunction

  task automatic receive_stream_end(int lane);
    foreach (sync_cases[i])
      check_sync_status(lane, i);
    wait_lane_word(lane, sync_cases[$].idle_byte / 4 + WORDS_PER_GROUP + 20);
    drain(4000);
    check_sync_messages(lane);
    board.loosen_source(lane);
    sync_cases.delete();
    rx_use(lane, saved_fill, saved_nodes);
    far[lane].missing_idle_value = 8'h4A;
    rx_arm(lane);
    far[lane].traffic = saved_traffic;
  endtask

  // ==========================================================================
  // Stray idle byte while hunting
  // ==========================================================================
  // Two missing idle bytes and a third one on the first fill byte make the
  // deframer hunt. A stray K28.5 or K28.7 follows on the chosen lane at least
  // 12 bytes later, with no idle byte 400 bytes after it, and then clean
  // groups whose first idle byte lies gap bytes after the stray one. A gap
  // above 400 puts that idle byte just after the stray byte's failed check.
  task automatic test_stray_idle(int lane);
    int         stray_lanes  [10] = '{0, 3, 1, 2, 0, 1, 3, 3, 0, 2};
    int         gaps         [10] = '{2, 3, 5, 8, 12, 250, 399, 401, 407, 403};
    logic [7:0] stray_values [10] = '{K28_5, K28_5, K28_7, K28_5, K28_5, K28_7, K28_5, K28_5, K28_5, K28_7};
    line_byte_t none [$];

    receive_stream_begin(lane);
    foreach (gaps[c]) begin
      line_byte_t lead [$];
      longint     loss_byte;
      int         offset;
      string      name;
      void'(send_group(lane, none, 1'b1));
      void'(send_group(lane, none, 1'b1));
      loss_byte = lane_byte_count(lane);
      offset    = 12 + (stray_lanes[c] - int'((loss_byte + 12) % 4) + 4) % 4;
      push_fill(lead, offset);
      lead.push_back({1'b1, stray_values[c]});
      push_fill(lead, gaps[c] - 1);
      void'(send_group(lane, lead));
      if (gaps[c] < BYTES_PER_GROUP)
        name = $sformatf("stray %s on lane %0d while hunting, clean idle bytes from %s after it",
                         stray_values[c] == K28_7 ? "K28.7" : "K28.5", stray_lanes[c], byte_count_text(gaps[c]));
      else
        name = $sformatf("stray %s on lane %0d failed its check, clean idle bytes from %s after the checked byte",
                         stray_values[c] == K28_7 ? "K28.7" : "K28.5", stray_lanes[c],
                         byte_count_text(gaps[c] - BYTES_PER_GROUP));
      void'(send_sync_group(lane, name));
    end
    receive_stream_end(lane);
  endtask

  // ==========================================================================
  // Third idle byte within a group while hunting
  // ==========================================================================
  // The hunt starts as in the stray idle test and meets an unpaired K28.5 on
  // the chosen lane. Clean groups with traffic follow, the first idle byte
  // gap bytes after it. Strays lie at the given offsets from that idle byte,
  // negative ones among the fill bytes before it and positive ones in
  // messages of the first group, all before the check of the unpaired byte.
  // None has an idle byte 400 bytes after it, so group sync must still come
  // at the second clean idle byte. The next case starts from group sync, so
  // a clean group closes each case.
  // Cases 0 to 11 hold at most two unchecked idle bytes when the first clean
  // one comes, and the hunt keeps two; cases 12 and 13 hold three (section
  // 1.4) and run in the hunt_crowded test, a listed miss. Cases 10 and 11 put
  // the unpaired byte, the first clean one and, in case 10, the stray in one
  // word, where the second kept byte is the one after the first.
  localparam int HUNT_KEPT_CASES = 12;

  task automatic test_third_idle(int lane, int first_case = 0, int last_case = HUNT_KEPT_CASES - 1);
    int         idle_lanes [14]    = '{0, 1, 2, 3, 1, 2, 3, 0, 2, 1, 0, 0, 0, 3};
    int         gaps       [14]    = '{357, 251, 316, 240, 120, 2, 380, 64, 199, 300, 1, 2, 210, 45};
    int         offsets    [14][3] = '{'{3, 0, 0}, '{94, 0, 0}, '{9, 0, 0}, '{40, 0, 0},
                                       '{36, 201, 0}, '{2, 300, 0}, '{4, 9, 0},
                                       '{8, 130, 255}, '{1, 100, 150}, '{20, 21, 77},
                                       '{2, 0, 0}, '{4, 0, 0},
                                       '{-150, -3, 60}, '{-44, 5, 320}};
    logic [7:0] values     [14][3] = '{'{K28_5, 0, 0}, '{K28_5, 0, 0}, '{K28_5, 0, 0}, '{K28_5, 0, 0},
                                       '{K28_5, K28_7, 0}, '{K28_7, K28_5, 0}, '{K28_5, K28_7, 0},
                                       '{K28_5, K28_7, K28_5}, '{K28_5, K28_5, K28_7}, '{K28_7, K28_5, K28_5},
                                       '{K28_5, 0, 0}, '{K28_7, 0, 0},
                                       '{K28_5, K28_7, K28_5}, '{K28_7, K28_5, K28_5}};
    line_byte_t none [$];

    receive_stream_begin(lane);
    for (int c = first_case; c <= last_case; c++) begin
      line_byte_t lead [$];
      longint     loss_byte;
      int         offset, count;
      string      strays;
      void'(send_group(lane, none, 1'b1));
      void'(send_group(lane, none, 1'b1));
      loss_byte = lane_byte_count(lane);
      offset    = 12 + (idle_lanes[c] - int'((loss_byte + 12) % 4) + 4) % 4;
      push_fill(lead, offset);
      lead.push_back({1'b1, K28_5});
      push_fill(lead, gaps[c] - 1);

      // Strays
      count = 0;
      while (count < 3 && offsets[c][count] != 0)
        count++;
      strays = "strays";
      if (count == 1)
        strays = "stray";
      for (int s = 0; s < count; s++) begin
        if (offsets[c][s] <= -gaps[c] || gaps[c] + offsets[c][s] >= BYTES_PER_GROUP)
          fail($sformatf("bench fault: stray at %0d bytes from the first clean idle byte lies outside the hunt",
                         offsets[c][s]));
        if (offsets[c][s] < 0)
          lead[lead.size() + offsets[c][s]] = {1'b1, values[c][s]};
        else
          far[lane].replaced_bytes[offsets[c][s]] = {1'b1, values[c][s]};
        if (s == 0)
          strays = {strays, " "};
        else if (s == count - 1)
          strays = {strays, " and "};
        else
          strays = {strays, ", "};
        strays = {strays, values[c][s] == K28_7 ? "K28.7" : "K28.5", offsets[c][s] > 0 ? " at +" : " at -",
                  $sformatf("%0d", offsets[c][s] > 0 ? offsets[c][s] : -offsets[c][s])};
      end

      far[lane].traffic = 1'b1;
      void'(send_group(lane, lead));
      far[lane].traffic = 1'b0;
      void'(send_sync_group(lane, $sformatf("unpaired K28.5 on lane %0d, clean idle bytes from %s after it, %s bytes from the first of them",
                                            idle_lanes[c], byte_count_text(gaps[c]), strays)));
      void'(send_group(lane, none));
    end
    receive_stream_end(lane);
  endtask

  // ==========================================================================
  // Idle pair behind two unchecked idle bytes
  // ==========================================================================
  // The hunt starts as in the stray idle test and meets an unpaired K28.5 at
  // byte P on the chosen lane and a stray K28.5 at P + a. Clean groups with
  // traffic follow, their idle bytes at P + d, P + d + 400 and on, with
  // a < d < 400, so no idle byte lies 400 bytes after either K28.5. Group
  // sync must come at P + d + 400 and that group's messages must arrive. A
  // hunt that keeps two candidates drops P + d (section 1.4), so these cases
  // run in the hunt_crowded test, a listed miss.
  typedef struct {
    int idle_lane;
    int stray;
    int gap;
  } hunt_pair_t;

  function automatic hunt_pair_t draw_hunt_pair();
    hunt_pair_t item;
    item.idle_lane = $urandom_range(0, 3);
    item.gap       = $urandom_range(2, BYTES_PER_GROUP - 1);
    item.stray     = $urandom_range(1, item.gap - 1);
    return item;
  endfunction

  task automatic test_hunt_pair(int lane, hunt_pair_t pairs [$]);
    line_byte_t none [$];

    receive_stream_begin(lane);
    foreach (pairs[c]) begin
      line_byte_t lead [$];
      longint     loss_byte;
      int         offset;
      void'(send_group(lane, none, 1'b1));
      void'(send_group(lane, none, 1'b1));
      loss_byte = lane_byte_count(lane);
      offset    = 12 + (pairs[c].idle_lane - int'((loss_byte + 12) % 4) + 4) % 4;
      push_fill(lead, offset);
      lead.push_back({1'b1, K28_5});
      push_fill(lead, pairs[c].gap - 1);
      lead[offset + pairs[c].stray] = {1'b1, K28_5};

      far[lane].traffic = 1'b1;
      void'(send_group(lane, lead));
      far[lane].traffic = 1'b0;
      void'(send_sync_group(lane, $sformatf("at %0dx, unpaired K28.5 on lane %0d at byte P, stray K28.5 at P + %0d, clean idle bytes from P + %0d",
                                            rate_multiple(lane_rate[lane]), pairs[c].idle_lane, pairs[c].stray,
                                            pairs[c].gap)));
      void'(send_group(lane, none));
    end
    receive_stream_end(lane);
  endtask

  // ==========================================================================
  // Slip in group sync
  // ==========================================================================
  // The lane slips by s bytes at a group start, so three idle bytes are
  // missing and the new ones lie s bytes later. Group sync must come back at
  // the third new idle byte's partner, one group after the loss. Slips from
  // lane L with L + s < 8 are taken first, chained so that each ends on the
  // lane the next one needs, then one slip of 9 bytes.
  task automatic test_slip(int lane);
    int         slips [$];
    line_byte_t none [$];
    int         start;

    receive_stream_begin(lane);
    start = int'(lane_byte_count(lane) % 4);
    if (start != 0)
      slips.push_back(4 - start);
    slips = {slips, 7, 4, 3, 5, 2, 6, 1, 9};
    foreach (slips[c]) begin
      line_byte_t lead [$];
      int         from;
      from = int'(lane_byte_count(lane) % 4);
      push_fill(lead, slips[c]);
      void'(send_group(lane, lead));
      void'(send_group(lane, none));
      void'(send_group(lane, none));
      void'(send_sync_group(lane, $sformatf("slip of %s from lane %0d after three missing idle bytes",
                                            byte_count_text(slips[c]), from)));
      void'(send_group(lane, none));
    end
    receive_stream_end(lane);
  endtask

  // ==========================================================================
  // Loss counted in SYNC_ERRORS
  // ==========================================================================
  task automatic test_loss_counted(int lane);
    logic [31:0] status, errors_before, errors_after;
    line_byte_t  none [$];
    longint      idle_byte;

    read_register(link_address(lane, LINK_STATUS), status);
    if (status[0] !== 1'b1)
      fail($sformatf("bench fault: link %0d not in group sync before the loss count check", lane));
    far[lane].code_errors = 0;
    read_register(link_address(lane, LINK_SYNC_ERRORS), errors_before);
    far[lane].missing_idle_value = 8'h55;
    repeat (3)
      void'(send_group(lane, none, 1'b1));
    repeat (2)
      idle_byte = send_group(lane, none);
    far[lane].missing_idle_value = 8'h4A;
    if (far[lane].model_on)
      far[lane].expected_sync_errors++;
    wait_lane_word(lane, idle_byte / 4 + SYNC_LATE_WORDS);
    read_register(link_address(lane, LINK_STATUS), status);
    if (status[0] !== 1'b1)
      fail($sformatf("link %0d: STATUS reads %01h, group sync not set after two clean idle bytes 400 bytes apart",
                     lane, status[3:0]));
    read_register(link_address(lane, LINK_SYNC_ERRORS), errors_after);
    if (errors_after - errors_before != 4)
      fail($sformatf("link %0d: SYNC_ERRORS rose by %0d over three idle positions holding 8'h55 without a K flag, expected 4 (three missing idle bytes and one loss of group sync)",
                     lane, errors_after - errors_before));
  endtask
