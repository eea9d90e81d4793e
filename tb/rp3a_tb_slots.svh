// ============================================================================
// rp3a_tb_slots.svh  Slot choice, preset load and restart checks
// ============================================================================

  task automatic wait_cycle(longint cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  // A pulse sampled at the core edge of the given time
  task automatic pulse_at(realtime sampled_at);
    while ($realtime + 2.5 * period_ns < sampled_at)
      @(posedge core_clk);
    #(DRIVE_NS);
    pulse_request = 1'b1;
    wait_pulse();
    if (pulse_times[$] < sampled_at - 0.5 * period_ns || pulse_times[$] > sampled_at + 0.5 * period_ns)
      fail($sformatf("bench fault: pulse sampled at %0.3f ns, wanted at %0.3f ns", pulse_times[$], sampled_at));
  endtask

  // ==========================================================================
  // Class overloaded by links, baseband class below it
  // ==========================================================================
  // Links 1 and 3 send every slot to link 0 class 7, twice what link 0
  // drains, so class 7 stays at the link limit and never empties. The
  // baseband sends alternately to link 0 class 0 and to itself. Class 0
  // reaches almost-full and must then get slots, so that it drains below 24
  // and the baseband input keeps moving, while class 7 keeps every other
  // slot at least.
  localparam logic [7:0] NODE_OVERLOAD   = 8'h0B;
  localparam int         OVERLOAD_CYCLES = 2100;
  localparam int         BASEBAND_WAIT   = 1000;

  task automatic overload_under_baseband();
    logic [31:0] level;
    int          delivered, waited, on_lane, from_link;
    int          fill [4];
    logic [7:0]  nodes [4][$];
    logic [4:0]  masks [$];
    logic [2:0]  classes [$];
    int          stream_percent, ready_percent;

    fill[1]        = far[1].fill_percent;
    fill[3]        = far[3].fill_percent;
    nodes[1]       = far[1].nodes;
    nodes[3]       = far[3].nodes;
    masks          = bb_masks;
    classes        = bb_classes;
    stream_percent = bb_stream_percent;
    ready_percent  = bb_ready_percent;

    write_route(1, NODE_OVERLOAD, route_entry(5'b00001, 3'd7));
    write_route(3, NODE_OVERLOAD, route_entry(5'b00001, 3'd7));
    rx_use(1, 100, '{NODE_OVERLOAD});
    rx_use(3, 100, '{NODE_OVERLOAD});
    rx_resume(4'b1010);
    cycles(400);

    bb_use('{5'b00001, 5'b10000}, '{3'd0, 3'd2, 3'd0, 3'd6});
    bb_rotate         = 1'b1;
    bb_stream_percent = 100;
    bb_ready_percent  = 100;
    bb_stream         = 1'b1;
    bb_longest_stall  = 0;
    cycles(OVERLOAD_CYCLES / 3);
    delivered = board.delivered_count[BASEBAND];
    on_lane   = board.delivered_count[0];
    from_link = board.delivered_from[1] + board.delivered_from[3];
    cycles(OVERLOAD_CYCLES - OVERLOAD_CYCLES / 3);
    delivered = board.delivered_count[BASEBAND] - delivered;
    on_lane   = board.delivered_count[0] - on_lane;
    from_link = board.delivered_from[1] + board.delivered_from[3] - from_link;
    note($sformatf("link 0 class 7 overloaded: %0d baseband messages left in %0d cycles, longest wait at bb_in %0d cycles; lane 0 sent %0d messages, %0d of them class 7",
                   delivered, OVERLOAD_CYCLES - OVERLOAD_CYCLES / 3, bb_longest_stall, on_lane, from_link));
    if (bb_longest_stall > BASEBAND_WAIT)
      fail($sformatf("bb_in_ready stayed low for %0d cycles while links overloaded link 0 class 7: the baseband class 0 at almost-full must get slots and drain below 24 (rule b)",
                     bb_longest_stall));
    if (delivered < 50)
      fail($sformatf("only %0d baseband messages reached bb_out in %0d cycles while links overloaded link 0 class 7",
                     delivered, OVERLOAD_CYCLES - OVERLOAD_CYCLES / 3));
    if (2 * from_link + 2 < on_lane)
      fail($sformatf("the overloaded link 0 class 7 took only %0d of the %0d slots that lane 0 filled beside the baseband's class 0: it keeps every other slot at least (section 1.3)",
                     from_link, on_lane));

    // Once the baseband stops, class 0 ends below almost-full, where the
    // overloaded class 7 takes every slot again.
    bb_stream = 1'b0;
    bb_rotate = 1'b0;
    waited    = 0;
    while (bb_queue.size() > 0 && waited < 500) begin
      cycles(10);
      waited += 10;
    end
    cycles(300);
    read_register(link_address(0, LINK_QUEUE_LEVEL), level);
    if (level >= ALMOST_FULL)
      fail($sformatf("link 0 class 0 holds %0d entries, at almost-full, after the baseband stopped while links overloaded class 7 (rule b: it must drain below 24)",
                     level));

    rx_quiet(4'b1010);
    drain(8000);
    account("link 0 class 7 overloaded under baseband class 0");
    if (queue_drop[0][7] == 0)
      fail("no link copy was dropped at the link limit of link 0 class 7 under a double overload");

    rx_use(1, fill[1], nodes[1]);
    rx_use(3, fill[3], nodes[3]);
    bb_use(masks, classes);
    bb_stream_percent = stream_percent;
    bb_ready_percent  = ready_percent;
  endtask

  // ==========================================================================
  // Link stream above a baseband class at almost-full
  // ==========================================================================
  // Link 0 sends three messages a group, in slots 2, 9 and 16, to link 2
  // class 7, and link 2 has 21 slots a group at the same rate. The baseband
  // offers a message in every cycle, four in five for link 2 class 0, which
  // therefore stays at almost-full. No slot rule is enabled. The baseband
  // input can wait and the link cannot, so every stream message must leave
  // on lane 2 and none may be dropped at the link limit. Links 0 and 2 run
  // at 1x and then at 4x.
  localparam logic [7:0]                    NODE_STREAM   = 8'h0C;
  localparam logic [MESSAGES_PER_GROUP-1:0] STREAM_SLOTS  = 21'h010204;
  localparam int                            STREAM_GROUPS = 60;
  localparam int                            SETTLE_GROUPS = 10;

  // Links whose rate differs are restarted at the new one. Arming a far end
  // resumes its own traffic, which is let through before the caller goes on.
  task automatic restart_at_rates(logic [1:0] rates [4]);
    logic [3:0] links;
    links = 4'h0;
    for (int n = 0; n < 4; n++)
      if (lane_rate[n] != rates[n])
        links[n] = 1'b1;
    if (links == 4'h0)
      return;
    for (int n = 0; n < 4; n++)
      if (links[n])
        link_down(n);
    write_rates(rates);
    links_up(links, 1'b1);
    rx_quiet(links);
    drain(3000);
  endtask

  task automatic stream_over_baseband_class();
    logic [1:0]  stream_rates [2] = '{RATE_1X, RATE_4X};
    logic [1:0]  saved_rates [4];
    logic [1:0]  rates [4];
    logic [31:0] drops, level_zero, level_seven;
    logic [15:0] route;
    logic [7:0]  nodes [$];
    logic [4:0]  masks [$];
    logic [2:0]  classes [$];
    int          fill, stream_percent, ready_percent, gap_percent, group_cycles;
    int          sent, delivered, baseband;
    bit          rotate;

    saved_rates    = lane_rate;
    fill           = far[0].fill_percent;
    nodes          = far[0].nodes;
    route          = route_table[0][NODE_STREAM];
    masks          = bb_masks;
    classes        = bb_classes;
    rotate         = bb_rotate;
    stream_percent = bb_stream_percent;
    ready_percent  = bb_ready_percent;
    gap_percent    = bb_gap_percent;

    for (int r = 0; r < SLOT_RULES; r++)
      if (slot_rules[2][r].enable)
        fail($sformatf("bench fault: link 2 rule %0d is enabled, the stream check needs every rule off", r));
    write_route(0, NODE_STREAM, route_entry(5'b00100, 3'd7));
    bb_use('{5'b00100, 5'b00100, 5'b00100, 5'b00100, 5'b10000}, '{3'd0});
    bb_stream_percent = 100;
    bb_ready_percent  = 100;
    bb_gap_percent    = 0;

    foreach (stream_rates[i]) begin
      rates    = lane_rate;
      rates[0] = stream_rates[i];
      rates[2] = stream_rates[i];
      restart_at_rates(rates);

      rx_use(0, 100, '{NODE_STREAM});
      far[0].used_slots = STREAM_SLOTS;
      group_cycles = int'(cycles_per_message(lane_rate[2]) * MESSAGES_PER_GROUP);
      sent         = far[0].expected_rx_messages;
      delivered    = board.delivered_from[0];
      baseband     = board.delivered_count[2];
      rx_resume(4'b0001);
      bb_rotate = 1'b1;
      bb_stream = 1'b1;
      cycles(STREAM_GROUPS / 2 * group_cycles);
      read_register(link_address(2, LINK_QUEUE_LEVEL), level_zero);
      read_register(link_address(2, LINK_QUEUE_LEVEL + 12'(4 * 7)), level_seven);
      cycles(STREAM_GROUPS / 2 * group_cycles);

      bb_stream      = 1'b0;
      bb_rotate      = 1'b0;
      far[0].traffic = 1'b0;
      cycles(SETTLE_GROUPS * group_cycles);
      read_register(link_address(2, LINK_QUEUE_DROP + 12'(4 * 7)), drops);
      sent      = far[0].expected_rx_messages - sent;
      delivered = board.delivered_from[0] - delivered;
      baseband  = board.delivered_count[2] - baseband - delivered;
      note($sformatf("link 0 stream to link 2 class 7 at %0dx: %0d of %0d messages left on lane 2, QUEUE_DROP 7 of link 2 reads %0d, %0d baseband messages left on lane 2, mid-run levels %0d in class 0 and %0d in class 7",
                     rate_multiple(lane_rate[2]), delivered, sent, drops, baseband, level_zero, level_seven));
      if (level_zero < ALMOST_FULL - 4)
        fail($sformatf("bench fault: link 2 class 0 held only %0d entries mid-run, the baseband did not keep it at almost-full",
                       level_zero));
      if (sent < (STREAM_GROUPS - 2) * $countones(STREAM_SLOTS))
        fail($sformatf("bench fault: link 0 sent only %0d stream messages in %0d groups", sent, STREAM_GROUPS));
      if (delivered != sent || drops != 0)
        fail($sformatf("link 2 at %0dx: %0d of %0d messages of a link 0 stream to class 7 (3 a group of 21) never left on lane 2 and QUEUE_DROP 7 of link 2 reads %0d, while the baseband kept class 0 at almost-full: no stream message may be dropped while the link has room for it, the baseband must wait (rule b)",
                       rate_multiple(lane_rate[2]), sent - delivered, sent, drops));
      if (baseband < STREAM_GROUPS * (MESSAGES_PER_GROUP - $countones(STREAM_SLOTS)) / 2)
        fail($sformatf("link 2 at %0dx: only %0d baseband messages left on lane 2 in %0d group times beside a stream of 3 a group",
                       rate_multiple(lane_rate[2]), baseband, STREAM_GROUPS + SETTLE_GROUPS));

      drain(8000);
      account($sformatf("link 0 stream over link 2 class 0 at %0dx", rate_multiple(lane_rate[2])));
      far[0].used_slots = '1;
      rx_use(0, fill, nodes);
    end

    restart_at_rates(saved_rates);
    write_route(0, NODE_STREAM, route);
    bb_use(masks, classes);
    bb_rotate         = rotate;
    bb_stream_percent = stream_percent;
    bb_ready_percent  = ready_percent;
    bb_gap_percent    = gap_percent;
  endtask

  // ==========================================================================
  // Link stream beside an overloaded class, baseband class below both
  // ==========================================================================
  // Links 0 and 1 send every slot to link 2 class 5, twice what link 2
  // drains, and link 3 sends 13 slots a group to link 2 class 7, which fits.
  // No slot rule is enabled. Once class 5 overruns, the baseband offers a
  // message in every cycle, every other one for link 2 class 0. Class 7
  // keeps its slots and loses nothing, and class 0 at almost-full takes
  // every other one of the remaining slots from class 5, so that it drains
  // below 24 and the baseband input keeps moving.
  localparam logic [7:0]                    NODE_FLOOD     = 8'h0D;
  localparam logic [7:0]                    NODE_STEADY    = 8'h0E;
  localparam logic [MESSAGES_PER_GROUP-1:0] STEADY_SLOTS   = 21'h15555F;
  localparam int                            FLOOD_LEAD     = 2000;
  localparam int                            BESIDE_SETTLE  = 5000;
  localparam int                            BESIDE_WINDOW  = 15000;
  localparam int                            SHARE_MARGIN   = 2;

  task automatic stream_beside_overloaded_class();
    logic [1:0]  saved_rates [4];
    logic [1:0]  rates [4];
    logic [15:0] routes [3];
    logic [7:0]  nodes [4][$];
    logic [MESSAGES_PER_GROUP-1:0] slots;
    logic [4:0]  masks [$];
    logic [2:0]  classes [$];
    logic [31:0] level, flood_drops, steady_drops, value;
    int          fill [4];
    int          stream_percent, ready_percent, gap_percent;
    int          shared, group_cycles, groups, free_slots, polls, below, lowest, highest, longest_stall;
    int          sent, steady, window_steady, window_flood, window_baseband;
    bit          rotate;
    longint      started;

    saved_rates = lane_rate;
    foreach (fill[n]) begin
      fill[n]  = far[n].fill_percent;
      nodes[n] = far[n].nodes;
    end
    slots          = far[3].used_slots;
    routes[0]      = route_table[0][NODE_FLOOD];
    routes[1]      = route_table[1][NODE_FLOOD];
    routes[2]      = route_table[3][NODE_STEADY];
    masks          = bb_masks;
    classes        = bb_classes;
    rotate         = bb_rotate;
    stream_percent = bb_stream_percent;
    ready_percent  = bb_ready_percent;
    gap_percent    = bb_gap_percent;

    for (int r = 0; r < SLOT_RULES; r++)
      if (slot_rules[2][r].enable)
        fail($sformatf("bench fault: link 2 rule %0d is enabled, the check needs every rule off", r));
    if (pulse_period == 0)
      fail("bench fault: frame pulses are stopped, the framers need them to run");
    set_rates(rates, RATE_4X, RATE_4X, RATE_4X, RATE_4X);
    restart_at_rates(rates);

    write_route(0, NODE_FLOOD, route_entry(5'b00100, 3'd5));
    write_route(1, NODE_FLOOD, route_entry(5'b00100, 3'd5));
    write_route(3, NODE_STEADY, route_entry(5'b00100, 3'd7));
    read_register(link_address(2, LINK_QUEUE_DROP + 12'(4 * 5)), flood_drops);
    read_register(link_address(2, LINK_QUEUE_DROP + 12'(4 * 7)), steady_drops);

    // Both floods and the stream start together
    rx_use(0, 100, '{NODE_FLOOD});
    rx_use(1, 100, '{NODE_FLOOD});
    rx_use(3, 100, '{NODE_STEADY});
    far[3].used_slots = STEADY_SLOTS;
    sent    = far[3].expected_rx_messages;
    steady  = board.delivered_from[3];
    started = core_cycle;
    rx_resume(4'b1011);
    cycles(FLOOD_LEAD);

    bb_use('{5'b00100, 5'b10000}, '{3'd0});
    bb_rotate         = 1'b1;
    bb_stream_percent = 100;
    bb_ready_percent  = 100;
    bb_gap_percent    = 0;
    bb_longest_stall  = 0;
    bb_stream         = 1'b1;
    cycles(BESIDE_SETTLE);

    // Class 0 level polled through the window
    window_flood    = board.delivered_from[0] + board.delivered_from[1];
    window_steady   = board.delivered_from[3];
    window_baseband = board.delivered_count[2];
    polls   = 0;
    below   = 0;
    lowest  = QUEUE_DEPTH;
    highest = 0;
    while (core_cycle < started + FLOOD_LEAD + BESIDE_SETTLE + BESIDE_WINDOW) begin
      read_register(link_address(2, LINK_QUEUE_LEVEL), level);
      polls++;
      if (level < ALMOST_FULL)
        below++;
      if (level < lowest)
        lowest = level;
      if (level > highest)
        highest = level;
    end
    window_flood    = board.delivered_from[0] + board.delivered_from[1] - window_flood;
    window_steady   = board.delivered_from[3] - window_steady;
    window_baseband = board.delivered_count[2] - window_baseband - window_flood - window_steady;
    longest_stall   = bb_longest_stall;

    group_cycles = int'(cycles_per_message(lane_rate[2]) * MESSAGES_PER_GROUP);
    groups       = int'(core_cycle - started) / group_cycles;
    bb_stream    = 1'b0;
    bb_rotate    = 1'b0;
    rx_quiet(4'b1011);
    drain(8000);
    read_register(link_address(2, LINK_QUEUE_DROP + 12'(4 * 5)), value);
    flood_drops = value - flood_drops;
    read_register(link_address(2, LINK_QUEUE_DROP + 12'(4 * 7)), value);
    steady_drops = value - steady_drops;
    sent   = far[3].expected_rx_messages - sent;
    steady = board.delivered_from[3] - steady;

    note($sformatf("link 3 stream to link 2 class 7 beside links 0 and 1 overloading class 5: %0d of %0d stream messages left on lane 2, QUEUE_DROP 7 of link 2 reads %0d and QUEUE_DROP 5 reads %0d",
                   steady, sent, steady_drops, flood_drops));
    note($sformatf("last %0d cycles: lane 2 sent %0d class 7, %0d class 5 and %0d baseband class 0 messages, longest wait at bb_in %0d cycles, class 0 level %0d to %0d, below %0d in %0d of %0d reads",
                   BESIDE_WINDOW, window_steady, window_flood, window_baseband, longest_stall, lowest, highest,
                   ALMOST_FULL, below, polls));

    // Bench faults
    if (sent < (groups - 2) * $countones(STEADY_SLOTS))
      fail($sformatf("bench fault: link 3 sent only %0d stream messages in %0d groups", sent, groups));
    if (flood_drops == 0)
      fail("bench fault: QUEUE_DROP 5 of link 2 reads 0, links 0 and 1 did not overload class 5");
    if (highest < ALMOST_FULL)
      fail($sformatf("bench fault: link 2 class 0 held at most %0d entries, the baseband did not bring it to almost-full",
                     highest));

    // Design checks
    if (steady != sent || steady_drops != 0)
      fail($sformatf("%0d of %0d messages of a link 3 stream to link 2 class 7 (13 a group of 21) never left on lane 2 and QUEUE_DROP 7 of link 2 reads %0d, while links overloaded class 5 and the baseband kept class 0 at almost-full: a class that its links keep below the link limit is never passed over for the baseband (rule b)",
                     sent - steady, sent, steady_drops));

    // Class 7 leaves 8 slots a group and class 0 gets every other one, about
    // 4 a group (one in 49 cycles at 4x). A head for class 0 thus waits well
    // under a group, even across the stream's run of 5 slots. The checks
    // allow two groups of waiting and half of that count.
    free_slots = MESSAGES_PER_GROUP - $countones(STEADY_SLOTS);
    if (longest_stall > 2 * group_cycles)
      fail($sformatf("bb_in_ready stayed low for %0d cycles, more than %0d, while links 0 and 1 overloaded link 2 class 5 beside a class 7 stream: the baseband class 0 at almost-full must get every other slot that class 7 leaves (rule b)",
                     longest_stall, 2 * group_cycles));
    if (window_baseband < BESIDE_WINDOW / group_cycles * free_slots / 4)
      fail($sformatf("only %0d baseband messages left on lane 2 in %0d cycles, fewer than %0d, while links 0 and 1 overloaded link 2 class 5 beside a class 7 stream (rule b)",
                     window_baseband, BESIDE_WINDOW, BESIDE_WINDOW / group_cycles * free_slots / 4));
    if (below == 0)
      fail($sformatf("link 2 class 0 never read below %0d entries in %0d reads over %0d cycles of an overload of class 5 (lowest %0d): it must drain below almost-full and let the baseband input move (rule b)",
                     ALMOST_FULL, polls, BESIDE_WINDOW, lowest));
    shared = window_flood + window_baseband;
    if (window_baseband > window_flood + SHARE_MARGIN)
      fail($sformatf("the overloaded link 2 class 5 took only %0d of the %0d slots that it shared with the baseband's class 0: it keeps every other slot at least (section 1.3)",
                     window_flood, shared));

    account("link 3 stream beside link 2 class 5 overloaded, baseband class 0");
    far[3].used_slots = slots;
    rx_use(0, fill[0], nodes[0]);
    rx_use(1, fill[1], nodes[1]);
    rx_use(3, fill[3], nodes[3]);
    write_route(0, NODE_FLOOD, routes[0]);
    write_route(1, NODE_FLOOD, routes[1]);
    write_route(3, NODE_STEADY, routes[2]);
    restart_at_rates(saved_rates);
    bb_use(masks, classes);
    bb_rotate         = rotate;
    bb_stream_percent = stream_percent;
    bb_ready_percent  = ready_percent;
    bb_gap_percent    = gap_percent;
  endtask

  // ==========================================================================
  // Baseband traffic while a restarted link waits for its frame start
  // ==========================================================================
  // Link 0 runs again while the frame pulses are held back, so its framer
  // waits for a frame start. 30 baseband messages go to its class 5, more
  // than almost-full, then messages for the baseband and for link 2. These
  // must keep moving until link 0 starts. A copy for link 0 that the
  // crossbar removes in that time must be counted in XBAR_DROP 4.
  localparam int WAITING_LINK   = 0;
  localparam int FLOWING_LINK   = 2;
  localparam int WAITING_COPIES = 30;
  localparam int WAITING_CYCLES = 1500;

  task automatic traffic_before_frame_start();
    int         delivered [5];
    int         missing, stream_percent, ready_percent;
    logic [4:0] masks [$];
    logic [2:0] classes [$];

    masks          = bb_masks;
    classes        = bb_classes;
    stream_percent = bb_stream_percent;
    ready_percent  = bb_ready_percent;
    pulse_period   = 0;
    link_down(WAITING_LINK);
    links_start(4'(1 << WAITING_LINK));

    repeat (WAITING_COPIES)
      bb_send(5'(1 << WAITING_LINK), 3'd5);
    bb_use('{5'b10000, 5'b10000 | 5'(1 << FLOWING_LINK)}, '{3'd1});
    bb_stream_percent = 33;
    bb_ready_percent  = 100;
    bb_stream         = 1'b1;
    bb_longest_stall  = 0;
    delivered         = board.delivered_count;

    // Pulses resume at their old spacing, so the other links' counters are
    // already aligned to them.
    while (next_pulse <= core_cycle + WAITING_CYCLES)
      next_pulse += PULSE_SPACING;
    wait_cycle(next_pulse - 4);
    for (int d = 0; d < 5; d++)
      delivered[d] = board.delivered_count[d] - delivered[d];
    note($sformatf("link %0d waiting for its frame start: %0d messages reached the baseband and %0d link %0d, longest wait at bb_in %0d cycles",
                   WAITING_LINK, delivered[BASEBAND], delivered[FLOWING_LINK], FLOWING_LINK, bb_longest_stall));
    if (bb_longest_stall > 500)
      fail($sformatf("bb_in_ready stayed low for %0d cycles while link %0d ran and waited for its first frame start: a link whose framer has not started must not hold the baseband head",
                     bb_longest_stall, WAITING_LINK));
    if (delivered[BASEBAND] < WAITING_CYCLES / 10 || delivered[FLOWING_LINK] < WAITING_CYCLES / 30)
      fail($sformatf("while link %0d waited for its first frame start, only %0d baseband messages reached the baseband and %0d link %0d",
                     WAITING_LINK, delivered[BASEBAND], delivered[FLOWING_LINK], FLOWING_LINK));

    pulse_period = PULSE_SPACING;
    wait_pulse();
    links_sync(4'(1 << WAITING_LINK));
    bb_stream = 1'b0;
    rx_quiet(4'(1 << WAITING_LINK));
    drain(6000);

    // Every copy for the waiting link that did not arrive was removed and counted.
    board.close_pending();
    missing = 0;
    for (int kind = 0; kind < 4; kind++)
      missing += board.source_missing[BASEBAND][kind];
    account($sformatf("link %0d restarted, baseband traffic before its frame start", WAITING_LINK));
    if (xbar_drop[BASEBAND] != missing)
      fail($sformatf("XBAR_DROP 4 reads %0d, but %0d baseband copies for link %0d did not arrive", xbar_drop[BASEBAND],
                     missing, WAITING_LINK));
    if (missing > WAITING_COPIES - ALMOST_FULL)
      fail($sformatf("%0d of %0d copies for link %0d class 5 were removed, though only copies above almost-full may be",
                     missing, WAITING_COPIES, WAITING_LINK));

    bb_use(masks, classes);
    bb_stream_percent = stream_percent;
    bb_ready_percent  = ready_percent;
  endtask

  // ==========================================================================
  // Slot rule rewritten while slots are decided
  // ==========================================================================
  // Rule 0 of link 0 is written again and again between {enabled, class 4,
  // slots 0 to 20} and {disabled, class 2}, while the baseband keeps classes
  // 2, 4 and 7 filled. Each slot follows one value or the other, so it
  // carries class 4, or with the rule off class 7, and never class 2.
  localparam int REWRITE_PAIRS = 100;

  task automatic rule_rewritten_in_traffic();
    slot_rule_t enabled, disabled;
    int         errors;

    enabled             = '0;
    enabled.enable      = 1'b1;
    enabled.class_index = 3'd4;
    enabled.last        = 5'd20;
    disabled             = '0;
    disabled.class_index = 3'd2;

    write_rule(0, 0, enabled);
    bb_use('{5'b00001}, '{3'd2, 3'd4, 3'd7});
    bb_balance = 1'b1;
    bb_stream  = 1'b1;
    cycles(400);

    errors                 = error_count;
    board.slot_also[0]     = 8'h80;
    board.rules_checked[0] = '0;
    board.slot_check[0]    = 1'b1;
    repeat (REWRITE_PAIRS) begin
      write_register(rule_address(0, 0, 0), rule_word0(disabled));
      write_register(rule_address(0, 0, 0), rule_word0(enabled));
    end
    cycles(200);
    board.slot_check[0] = 1'b0;
    board.slot_also[0]  = 8'h00;
    if (error_count != errors)
      fail("link 0 rule 0 written between {enabled, class 4, slots 0 to 20} and {disabled, class 2}: a slot carried class 2, which neither value gives");
    if (!board.rules_checked[0][0])
      fail("no slot of link 0 was checked while its rule 0 was rewritten");

    write_rule(0, 0, '0);
    bb_balance = 1'b0;
    bb_stream  = 1'b0;
  endtask

  // ==========================================================================
  // Slot 0 after a preset load to word 96 to 99
  // ==========================================================================
  // Slot 0 of a group is prepared at the commit of word 95, which a load to
  // word 96 to 99 skips. In each round every link's preset names one of these
  // words, before word 95 of the group in which a pulse then loads it, and the
  // first slot 0 after the load is checked against its rule. Rule 0 gives
  // slot 0 of the groups 5 mod 8 class 2, rule 1 that of group 0 class 3 and
  // rule 2 every other slot 0 class 1. The baseband keeps these classes and
  // class 7 filled. In the last round link 0 is loaded twice, at word 96 of
  // group 2 and at the group boundary with word 0 of group 0, which rule 1
  // then gives class 1 like group 3, the group the count would have reached.
  // Every preset must be at word 0 of group 0 and loaded by the last pulse.
  // Periodic pulses stop here, and every counter ends at word 0 of group 0
  // from the last pulse again.
  localparam int FIRST_LOAD   = 2500;
  localparam int LOAD_SPACING = 1050;
  localparam int LATE_ROUNDS  = 4;

  function automatic slot_rule_t slot_zero_rule(logic [2:0] class_index, logic [12:0] mask, logic [12:0] match);
    slot_rule_t rule;
    rule             = '0;
    rule.enable      = 1'b1;
    rule.class_index = class_index;
    rule.mask        = mask;
    rule.match       = match;
    return rule;
  endfunction

  // Cycles from a load of the given word to the tick of the next word 0
  function automatic int cycles_to_group_start(int link, int word);
    int sum, count, words;
    sum   = 0;
    count = 0;
    words = WORDS_PER_GROUP - word;
    while (words > 0) begin
      count++;
      sum += words_per_125_cycles(lane_rate[link]);
      if (sum >= 125) begin
        sum -= 125;
        words--;
      end
    end
    return count;
  endfunction

  // A load in mid-group cuts the message in flight, which may then be lost.
  // A checked lane is followed again from the group start that a mark gives,
  // the others are no longer checked for framing.
  function automatic void allow_load_cut(int link);
    tx[link].strict            = 1'b0;
    tx[link].strict_next_frame = 1'b0;
    tx[link].cut($realtime, $realtime + 400 * period_ns);
    flush_dest(link, 0);
  endfunction

  task automatic preset_late_words(logic [3:0] links);
    int         first_group [LATE_ROUNDS] = '{5, 13, 0, 21};
    int         word [4];
    int         group_before, rule, errors, distance, tag, starts;
    longint     loaded_at;
    logic [4:0] masks [$];
    logic [31:0] unused;
    logic [1:0] response;
    realtime    first_at, second_at, started_at;
    int         stream_percent;

    // The counters run on from the last pulse, so the first load comes
    // FIRST_LOAD cycles after it or after a multiple of the pulse spacing.
    pulse_period = 0;
    loaded_at    = core_cycle - longint'(($realtime - pulse_times[$]) / period_ns + 0.5);
    for (int round = 0; round < LATE_ROUNDS; round++) begin
      for (int n = 0; n < 4; n++)
        if (links[n]) begin
          word[n]       = WORDS_PER_GROUP - 4 + (n + round) % 4;
          group_before  = first_group[round] == 0 ? groups_per_frame(lane_rate[n]) - 1 : first_group[round] - 1;
          reg_preset[n] = {3'd0, 13'(group_before), 9'd0, 7'(word[n])};
          write_register(REG_FRAME_PRESET + 16'(4 * n), reg_preset[n]);
        end
      if (round == 0) begin
        for (int n = 0; n < 4; n++)
          if (links[n]) begin
            write_rule(n, 0, slot_zero_rule(3'd2, 13'h0007, 13'd5));
            write_rule(n, 1, slot_zero_rule(3'd3, 13'h1FFF, 13'd0));
            write_rule(n, 2, slot_zero_rule(3'd1, 13'h0000, 13'd0));
            masks.push_back(5'(1 << n));
          end
        bb_use(masks, '{3'd1, 3'd2, 3'd3, 3'd7});
        stream_percent    = bb_stream_percent;
        bb_stream_percent = 100;
        bb_balance        = 1'b1;
        bb_stream         = 1'b1;
        loaded_at += FIRST_LOAD - LOAD_SPACING;
        while (loaded_at + LOAD_SPACING < core_cycle + 400)
          loaded_at += PULSE_SPACING;
        for (int n = 0; n < 4; n++)
          board.slot_check[n] = links[n];
      end
      wait_cycle(loaded_at + LOAD_SPACING - 2);
      errors = error_count;
      for (int n = 0; n < 4; n++)
        if (tx[n].live)
          allow_load_cut(n);
      for (int n = 0; n < 4; n++)
        if (links[n]) begin
          board.rules_checked[n] = '0;
          tx[n].expect_group($realtime + FRAME_LATENCY_CYCLES * period_ns,
                             $realtime + (FRAME_LATENCY_CYCLES + 6) * period_ns + (WORDS_PER_GROUP + 4 - word[n]) * word_ns(n)
                             + tick_advance_ns[n] + frame_start_latest_ns(word_ns(n), serdes_phy_pkg::word_period_ns, period_ns),
                             first_group[round], 1'b1);
        end
      send_pulse();
      loaded_at = core_cycle;
      cycles(250);
      rule = first_group[round] == 0 ? 1 : 0;
      for (int n = 0; n < 4; n++)
        if (links[n] && !board.rules_checked[n][rule] && error_count == errors)
          fail($sformatf("link %0d: slot 0 of group %0d after a preset load to word %0d was not checked", n,
                         first_group[round], word[n]));
      if (error_count != errors)
        fail($sformatf("round %0d of preset loads to words 96 to 99: the first slot 0 after a load must carry the class of its rule for its group, or of the highest non-empty class",
                       round));
    end

    // Link 0 loaded twice. The second preset is written in the group the
    // first load cut short: the write starts with the first pulse and takes
    // effect a few cycles after that load, before the second, which comes
    // with the tick of word 0. The frame starts seen afterwards confirm it.
    write_rule(0, 1, slot_zero_rule(3'd1, 13'h1FFF, 13'd0));
    for (int n = 0; n < 4; n++)
      if (reg_preset[n] != 32'd0 || n == 0) begin
        reg_preset[n] = n == 0 ? {3'd0, 13'd2, 9'd0, 7'd96} : 32'd0;
        write_register(REG_FRAME_PRESET + 16'(4 * n), reg_preset[n]);
      end
    distance = cycles_to_group_start(0, 96);
    wait_cycle(loaded_at + LOAD_SPACING - 2);
    errors = error_count;
    for (int n = 0; n < 4; n++)
      if (tx[n].live)
        allow_load_cut(n);
    board.rules_checked[0]  = '0;
    tx[0].strict_next_frame = 1'b1;
    while (axi_busy || axi_requests.size() > 0)
      @(posedge core_clk);
    core_drive_point();
    started_at    = $realtime;
    reg_preset[0] = 32'd0;
    tag           = axi_submit(1'b1, REG_FRAME_PRESET, 32'd0);
    pulse_request = 1'b1;
    repeat (distance)
      @(posedge core_clk);
    #(DRIVE_NS);
    pulse_request = 1'b1;
    axi_wait(tag, unused, response);
    if (response !== OKAY)
      fail($sformatf("preset write between two loads answered %02b", response));
    cycles(300);
    first_at  = pulse_times[pulse_times.size() - 2];
    second_at = pulse_times[pulse_times.size() - 1];
    starts = 0;
    foreach (tx[0].frame_times[i])
      if (tx[0].frame_times[i] >= first_at)
        starts++;
    if (first_at < started_at || second_at - first_at > (distance + 0.5) * period_ns || starts != 1)
      fail($sformatf("bench fault: link 0 shows %0d frame starts after two loads %0.1f cycles apart, expected one from the second",
                     starts, (second_at - first_at) / period_ns));
    if (!board.rules_checked[0][1] && error_count == errors)
      fail("link 0: slot 0 of group 0 after a load to word 96 and one at the group boundary was not checked");
    if (error_count != errors)
      fail("a load to word 96 followed at the group boundary by a load to word 0 of group 0: slot 0 of group 0 must carry its rule's class, that of group 3, or the highest non-empty class");

    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        board.slot_check[n] = 1'b0;
        for (int r = 0; r < 3; r++) begin
          slot_rules[n][r].enable = 1'b0;
          write_register(rule_address(n, r, 0), rule_word0(slot_rules[n][r]));
        end
      end
    bb_balance        = 1'b0;
    bb_stream_percent = stream_percent;
  endtask

  // Link 0 at each rate: with the run's rates first, then again at 2x and at
  // 1x, each time started by a pulse of its own. The other links are
  // disabled for these, so that their transmit FIFOs do not take every load.
  task automatic late_preset_loads();
    logic [1:0] rates [4];
    logic [1:0] next_rates [2] = '{RATE_2X, RATE_1X};

    preset_late_words(4'hF);
    foreach (next_rates[i]) begin
      if (lane_rate[0] == next_rates[i])
        continue;

      // Copies cut on the line or cleared by the restart are closed, so the
      // slot check counts link 0 from empty queues.
      bb_stream = 1'b0;
      drain(6000);
      for (int n = 0; n < 4; n++)
        if (reg_enable[n])
          link_down(n);
      account($sformatf("slot 0 after loads to words 96 to 99, link 0 at %0dx", rate_multiple(lane_rate[0])));
      rates    = lane_rate;
      rates[0] = next_rates[i];
      write_rates(rates);
      links_start(4'b0001);
      pulse_at($realtime + 20 * period_ns);
      preset_late_words(4'b0001);
    end
  endtask
