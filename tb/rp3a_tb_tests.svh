// ============================================================================
// rp3a_tb_tests.svh  Test programs of the message aggregator bench
// ============================================================================

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic void rx_resume(logic [3:0] links);
    for (int n = 0; n < 4; n++)
      if (links[n] && far[n].armed)
        far[n].traffic = 1'b1;
  endfunction

  function automatic void set_rates(output logic [1:0] rates [4], input logic [1:0] r0, r1, r2, r3);
    rates[0] = r0;
    rates[1] = r1;
    rates[2] = r2;
    rates[3] = r3;
  endfunction

  // Wait for the first word of a receive group to reach the design.
  task automatic wait_group_word(int lane);
    longint start;
    start = serdes_phy_pkg::receive_presented[lane];
    while ((serdes_phy_pkg::receive_presented[lane] - far[lane].group_phase) % WORDS_PER_GROUP != 0
           || serdes_phy_pkg::receive_presented[lane] == start)
      @(posedge core_clk);
  endtask

  task automatic wait_pulse();
    int count;
    count = pulses_sent;
    while (pulses_sent == count)
      @(posedge core_clk);
  endtask

  // FRAME_LATENCY against the contract, and against the frame start seen at
  // the PHY, which trails the crossing FIFO write by the start level.
  task automatic check_frame_latency(logic [3:0] links, output int largest, output realtime port_delay [4]);
    logic [31:0] value;
    realtime pulse_at, seen_at, delay, earliest, latest;
    largest = 0;
    wait_pulse();
    pulse_at = pulse_times[$];
    cycles(60);
    for (int n = 0; n < 4; n++) begin
      port_delay[n] = -1.0;
      if (!links[n])
        continue;
      read_register(REG_FRAME_LATENCY + 16'(4 * n), value);
      if (value > largest)
        largest = value;
      if (value != FRAME_LATENCY_CYCLES)
        fail($sformatf("FRAME_LATENCY %0d reads %0d cycles, the stage count gives %0d", n, value,
                       FRAME_LATENCY_CYCLES));
      seen_at = tx[n].frame_after(pulse_at);
      if (seen_at < 0) begin
        fail($sformatf("link %0d sent no frame start after the pulse at %0.3f ns", n, pulse_at));
        continue;
      end
      delay = seen_at - pulse_at;
      port_delay[n] = delay;
      note($sformatf("link %0d: FRAME_LATENCY %0d cycles, frame start at the PHY %0.1f cycles after the pulse",
                     n, value, delay / period_ns));
      earliest = frame_start_earliest_ns(word_ns(n), serdes_phy_pkg::word_period_ns, period_ns);
      latest   = frame_start_latest_ns(word_ns(n), serdes_phy_pkg::word_period_ns, period_ns);
      if (delay < value * period_ns + earliest || delay > value * period_ns + latest)
        fail($sformatf("link %0d frame start reached the PHY %0.1f cycles after the pulse, FRAME_LATENCY says %0d and the start level %0.2f to %0.2f more",
                       n, delay / period_ns, value, earliest / period_ns, latest / period_ns));
    end
  endtask

  task automatic check_frame_lengths(logic [3:0] links);
    for (int n = 0; n < 4; n++)
      if (links[n] && tx[n].last_frame_length() != PULSE_SPACING * words_per_125_cycles(lane_rate[n]) / 125 / WORDS_PER_GROUP)
        fail($sformatf("link %0d sent %0d groups between frame starts, expected %0d", n, tx[n].last_frame_length(),
                       PULSE_SPACING * words_per_125_cycles(lane_rate[n]) / 125 / WORDS_PER_GROUP));
  endtask

  // Until the words already queued for the design have arrived
  task automatic rx_settle(logic [3:0] links);
    realtime longest;
    longest = 0;
    for (int n = 0; n < 4; n++)
      if (links[n] && (serdes_phy_pkg::receive_words[n].size() + far[n].line.size() / 4 + 110) * word_ns(n) > longest)
        longest = (serdes_phy_pkg::receive_words[n].size() + far[n].line.size() / 4 + 110) * word_ns(n);
    #(longest);
    cycles(60);
  endtask

  // RX_EMPTY is read at both ends of a window while the lanes carry full
  // groups of unrouted messages, so that the count is at rest when read.
  task automatic check_empty_counters(logic [3:0] links, int fill);
    logic [31:0] at_start [4];
    logic [31:0] at_end [4];
    int          sent [4];
    int          old_fill [4];
    logic [7:0]  old_nodes [4][$];

    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        old_fill[n]  = far[n].fill_percent;
        old_nodes[n] = far[n].nodes;
        rx_use(n, 100, '{NODE_MISS});
      end
    rx_resume(links);
    rx_settle(links);
    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        read_register(link_address(n, LINK_RX_EMPTY), at_start[n]);
        sent[n]             = far[n].empty_sent;
        far[n].fill_percent = fill;
      end
    cycles(PULSE_SPACING / 2);
    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        far[n].fill_percent = 100;
        sent[n]             = far[n].empty_sent - sent[n];
      end
    rx_settle(links);
    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        read_register(link_address(n, LINK_RX_EMPTY), at_end[n]);
        if (at_end[n] - at_start[n] != sent[n])
          fail($sformatf("link %0d RX_EMPTY rose by %0d over a window with %0d empty messages", n,
                         at_end[n] - at_start[n], sent[n]));
        if (sent[n] == 0)
          fail($sformatf("link %0d received no empty message in the RX_EMPTY window", n));
        rx_use(n, old_fill[n], old_nodes[n]);
        far[n].traffic = 1'b0;
      end
  endtask

  // ==========================================================================
  // workload: all links at 4x, every slot filled both ways
  // ==========================================================================
  task automatic test_workload();
    logic [1:0]  rates [4];
    logic [31:0] value;
    realtime     port_delay [4];
    int          frame_latency, crossbar_latency;
    real         worst, interval;

    start_up();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_4X, RATE_4X, RATE_4X, RATE_4X);
    write_rates(rates);

    // Every received message is used: six in seven go to the baseband, the
    // seventh to the next link in class 7, three per group on every link.
    for (int n = 0; n < 4; n++) begin
      write_route(n, NODE_BASEBAND, route_entry(5'b10000, 3'(n)));
      write_route(n, NODE_NEXT, route_entry(5'(1 << ((n + 1) % 4)), 3'd7));
      rx_use(n, 100, '{NODE_BASEBAND, NODE_BASEBAND, NODE_BASEBAND, NODE_BASEBAND, NODE_BASEBAND, NODE_BASEBAND,
                       NODE_NEXT});
      far[n].nodes_in_order = 1'b1;
    end

    // The baseband fills the other 18 slots of each group. Masks go round the
    // links in turn, so the input waits on whichever class 2 queue is almost
    // full while the other three, which drain at the same rate, stay near it.
    bb_use('{5'b00001, 5'b00010, 5'b00100, 5'b01000}, '{3'd2});
    bb_rotate = 1'b1;
    links_up(4'hF, 1'b1);
    for (int n = 0; n < 4; n++)
      board.slot_check[n] = 1'b1;
    bb_stream = 1'b1;
    cycles(PULSE_SPACING);

    write_register(REG_XBAR_LATENCY, 32'd0);
    board.measure_on = 1'b1;
    cycles(3 * PULSE_SPACING);
    board.measure_on = 1'b0;

    worst = 0.0;
    for (int series = 0; series < 8; series++) begin
      interval = board.fit_slope(series) / period_ns;
      if (interval < 0.0) begin
        fail($sformatf("too few messages measured on link %0d %s", series % 4, series < 4 ? "transmit" : "receive"));
        continue;
      end
      note($sformatf("link %0d %s: one message per %0.4f core cycles over %0.0f messages", series % 4,
                     series < 4 ? "transmit" : "receive", interval, board.fit_count[series]));
      if (interval > worst)
        worst = interval;
    end
    for (int n = 0; n < 4; n++)
      if (tx[n].window_empty > 0)
        fail($sformatf("link %0d sent %0d empty messages during the sustained window", n, tx[n].window_empty));

    check_frame_latency(4'hF, frame_latency, port_delay);
    read_register(REG_XBAR_LATENCY, value);
    crossbar_latency = value;
    if (crossbar_latency < CROSSBAR_LINK_CYCLES)
      fail($sformatf("XBAR_LATENCY_MAX reads %0d, below the %0d cycles of an uncontended link-to-link copy",
                     crossbar_latency, CROSSBAR_LINK_CYCLES));
    check_frame_lengths(4'hF);

    rx_quiet(4'hF);
    drain(6000);
    account("workload");
    if (xbar_drop_total + queue_drop_total != 0)
      fail($sformatf("the sustained workload dropped %0d copies", xbar_drop_total + queue_drop_total));
    check_receive_counters(4'hF);
    check_transmit_counters(4'hF);

    $display("FIGURE cycles_per_message %0.4f", worst);
    $display("FIGURE frame_latency_cycles %0d", frame_latency);
    $display("FIGURE crossbar_latency_cycles %0d", crossbar_latency);
  endtask

  // ==========================================================================
  // rates: mixed rates, rate changes in traffic, lane control crossing
  // ==========================================================================
  task automatic test_rates();
    logic [1:0] rates [4];

    start_up();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_1X, RATE_2X, RATE_4X, RATE_2X);
    write_rates(rates);
    standard_routes(4'hF);
    for (int n = 0; n < 4; n++)
      rx_use(n, 60, '{NODE_BASEBAND, NODE_NEXT, NODE_MULTI});
    bb_use('{5'b00001, 5'b00010, 5'b00100, 5'b01000, 5'b10001, 5'b00110, 5'b10000}, '{3'd0, 3'd3, 3'd6});
    bb_ready_percent = 80;
    links_up(4'hF);
    bb_stream = 1'b1;
    cycles(2 * PULSE_SPACING);
    check_frame_lengths(4'hF);

    // Link 1 to 4x and link 2 to 1x in traffic; their frames restart. A rate
    // change is only defined on a disabled link, so their FIFO flags are left
    // unchecked until the next frame start.
    check_fifo_flags("before rate change");
    flag_watch[2:1] = 2'b00;
    for (int n = 1; n <= 2; n++) begin
      flush_dest(n, 0);
      set_dest(n, TRANSITION);
      tx[n].strict = 1'b0;
    end
    set_rates(rates, RATE_1X, RATE_4X, RATE_1X, RATE_2X);
    write_rates(rates);
    cycles(2 * PULSE_SPACING);
    for (int n = 1; n <= 2; n++) begin
      set_dest(n, LIVE);
      tx[n].strict_next_frame = 1'b1;
    end
    check_fifo_flags("after rate change");
    flag_watch[2:1] = 2'b11;
    cycles(2 * PULSE_SPACING);
    check_frame_lengths(4'b0111);
    rx_quiet(4'hF);
    drain(6000);
    account("rates in traffic");
    check_receive_counters(4'hF);
    check_empty_counters(4'hF, 50);

    // Lane control words changed together on every lane, at random spacing,
    // with lanes 2 and 3 taken down so that their rate and power may change.
    rx_resume(4'b0011);
    bb_use('{5'b00001, 5'b00010, 5'b10000}, '{3'd1});
    bb_stream = 1'b1;
    link_down(2);
    link_down(3);
    for (int i = 0; i < 24; i++) begin
      if ($urandom_range(0, 1)) begin
        rates[2] = 2'($urandom);
        rates[3] = 2'($urandom);
        write_rates(rates);
      end else begin
        write_link_ctrl(reg_enable, {2'($urandom), reg_power_down[1:0]});
      end
      cycles($urandom_range(0, 12));
    end
    check_lane_control("after lane control writes");
    if (serdes_phy_pkg::lane_control_changes < 10)
      fail($sformatf("the lane control pins changed only %0d times", serdes_phy_pkg::lane_control_changes));
    rx_quiet(4'b0011);
    drain(6000);
    account("lane control");
  endtask

  // ==========================================================================
  // Route-table accesses in traffic
  // ==========================================================================
  // Spare entries are written with a valid mask and read back between the
  // lookups of running links, so that a lookup and an access that take each
  // other's entry show as a misrouted message or a wrong read.
  bit route_probe_on;
  bit route_probe_busy;

  task automatic probe_routes();
    int turn;
    route_probe_busy = 1'b1;
    turn = 0;
    while (route_probe_on) begin
      int         link;
      logic [7:0] spare, used;
      link  = turn % 4;
      spare = 8'h80 | 8'(turn / 4);
      used  = NODE_BASEBAND + 8'(turn / 4 % 7);
      write_route(link, spare, route_entry(5'b11111, 3'(turn)));
      expect_register(route_address(link, spare), route_table[link][spare]);
      expect_register(route_address(link, used), route_table[link][used]);
      turn++;
    end
    route_probe_busy = 1'b0;
  endtask

  task automatic route_probe_stop();
    route_probe_on = 1'b0;
    while (route_probe_busy)
      cycles(10);
  endtask

  // ==========================================================================
  // multicast: masks, route misses, errors, latency, a disabled link named
  // ==========================================================================
  task automatic test_multicast();
    logic [1:0]  rates [4];
    logic [31:0] value;
    int          accepted, delivered_zero;

    start_up();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_4X, RATE_4X, RATE_4X, RATE_4X);
    write_rates(rates);
    standard_routes(4'hF);
    links_up(4'hF);

    // Lone copies: link to baseband, then link to link.
    rx_use(0, 3, '{NODE_BASEBAND});
    rx_resume(4'b0001);
    write_register(REG_XBAR_LATENCY, 32'd0);
    cycles(PULSE_SPACING);
    rx_quiet(4'b0001);
    expect_register(REG_XBAR_LATENCY, CROSSBAR_BASEBAND_CYCLES);
    rx_use(0, 3, '{NODE_NEXT});
    rx_resume(4'b0001);
    write_register(REG_XBAR_LATENCY, 32'd0);
    cycles(PULSE_SPACING);
    rx_quiet(4'b0001);
    expect_register(REG_XBAR_LATENCY, CROSSBAR_LINK_CYCLES);
    drain(2000);
    account("lone copies");

    // Full multicast with misses and line errors.
    for (int n = 0; n < 4; n++)
      rx_use(n, 70, '{NODE_BASEBAND, NODE_NEXT, NODE_MULTI, NODE_ALL, NODE_SELF, NODE_MISS, NODE_ZERO});
    rx_resume(4'hF);
    bb_use('{5'b11111, 5'b10101, 5'b01010, 5'b00011, 5'b10000, 5'b01100}, '{3'd0, 3'd2, 3'd5});
    bb_stream        = 1'b1;
    bb_ready_percent = 90;
    far[1].code_errors   = 3;
    far[2].missing_idles = 1;
    route_probe_on       = 1'b1;
    fork
      probe_routes();
    join_none
    cycles(PULSE_SPACING);
    far[2].missing_idles = 1;
    far[3].code_errors   = 1;
    cycles(PULSE_SPACING);
    route_probe_stop();
    rx_quiet(4'hF);
    drain(6000);
    account("multicast");
    check_receive_counters(4'hF);
    check_transmit_counters(4'hF);
    overload_under_baseband();
    stream_over_baseband_class();
    stream_beside_overloaded_class();
    traffic_before_frame_start();

    // Link 2 disabled while multicasts name it.
    rx_resume(4'b1011);
    bb_stream_percent = 8;
    bb_stream         = 1'b1;
    bb_longest_stall  = 0;
    link_down(2);
    accepted       = bb_accepted;
    delivered_zero = board.delivered_count[0];
    cycles(2 * PULSE_SPACING);
    if (bb_accepted - accepted < 100)
      fail($sformatf("baseband input took only %0d messages while link 2 was disabled", bb_accepted - accepted));
    if (board.delivered_count[0] - delivered_zero < 100)
      fail($sformatf("link 0 sent only %0d messages while link 2 was disabled", board.delivered_count[0] - delivered_zero));
    if (bb_longest_stall > 60)
      fail($sformatf("bb_in_ready stayed low for %0d cycles while link 2 was disabled", bb_longest_stall));
    rx_quiet(4'b1011);
    drain(6000);
    account("link 2 disabled");
    if (xbar_drop_total == 0)
      fail("no copy for the disabled link 2 was counted in XBAR_DROP");
    if (queue_drop_total != 0)
      fail($sformatf("%0d copies dropped at the link limit without overload", queue_drop_total));
    test_loss_counted(0);
    test_slip(0);
  endtask

  // ==========================================================================
  // overflow: link limit, baseband head below almost-full, full baseband FIFO
  // ==========================================================================
  task automatic test_overflow();
    logic [1:0]  rates [4];
    logic [31:0] level;
    int          highest, lowest_peak;

    start_up();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_1X, RATE_4X, RATE_4X, RATE_4X);
    write_rates(rates);
    write_route(1, NODE_QUEUE, route_entry(5'b00001, 3'd3));
    write_route(2, NODE_QUEUE, route_entry(5'b00001, 3'd6));
    write_route(2, NODE_BASEBAND, route_entry(5'b10000, 3'd0));
    links_up(4'b0111, 1'b1);

    // Links 1 and 2 at 4x into link 0 classes 3 and 6 at 1x.
    rx_use(1, 100, '{NODE_QUEUE});
    rx_use(2, 100, '{NODE_QUEUE});
    rx_resume(4'b0110);
    bb_use('{5'b00100}, '{3'd1});
    bb_stream_percent = 10;
    bb_stream = 1'b1;
    cycles(400);
    highest = 0;
    lowest_peak = 99;
    repeat (20) begin
      read_register(link_address(0, LINK_QUEUE_LEVEL + 12'(4 * 3)), level);
      if (level > highest)
        highest = level;
      if (level > LINK_LIMIT)
        fail($sformatf("link 0 class 3 holds %0d entries from a link, above the link limit of %0d", level,
                       LINK_LIMIT));
      cycles(37);
    end
    if (highest < LINK_LIMIT - 2)
      fail($sformatf("link 0 class 3 reached only %0d entries under a 4x overload", highest));

    // Class 6 goes first, so it is emptied before the baseband needs class 3.
    rx_quiet(4'b0100);
    cycles(LINK_LIMIT * 40);

    // Baseband messages to the same class pass while it holds fewer than 24.
    bb_use('{5'b00001, 5'b00100}, '{3'd3});
    bb_stream_percent = 4;
    bb_longest_stall = 0;
    cycles(2 * PULSE_SPACING);
    repeat (10) begin
      read_register(link_address(0, LINK_QUEUE_LEVEL + 12'(4 * 3)), level);
      if (level > QUEUE_DEPTH)
        fail($sformatf("link 0 class 3 holds %0d entries", level));
      cycles(50);
    end
    if (bb_longest_stall > 80)
      fail($sformatf("bb_in_ready stayed low for %0d cycles with the class queue below almost-full",
                     bb_longest_stall));
    rx_quiet(4'b0010);
    drain(8000);
    account("link limit");
    if (queue_drop[0][3] == 0 || queue_drop[0][6] == 0)
      fail($sformatf("link limit drops of link 0: %0d in class 3, %0d in class 6", queue_drop[0][3],
                     queue_drop[0][6]));
    if (queue_drop_total != queue_drop[0][3] + queue_drop[0][6] || xbar_drop_total != 0)
      fail($sformatf("drops outside link 0 classes 3 and 6: queues %0d, crossbar %0d",
                     queue_drop_total - queue_drop[0][3] - queue_drop[0][6], xbar_drop_total));

    // Baseband FIFO full: link copies dropped, baseband copies held.
    rx_use(2, 100, '{NODE_BASEBAND});
    rx_resume(4'b0100);
    bb_use('{5'b10000, 5'b10001}, '{3'd6});
    bb_stream_percent = 100;
    bb_stream         = 1'b1;
    bb_ready_percent  = 0;
    bb_longest_stall  = 0;
    cycles(800);
    if (bb_out_valid !== 1'b1)
      fail("bb_out_valid low with the baseband FIFO full and bb_out_ready low");
    if (bb_longest_stall < 200)
      fail($sformatf("bb_in_ready fell for only %0d cycles with the baseband FIFO full", bb_longest_stall));
    bb_ready_percent = 30;
    cycles(1500);
    bb_ready_percent = 100;
    rx_quiet(4'b0100);
    drain(6000);
    account("baseband FIFO full");
    if (xbar_drop[2] == 0)
      fail("no link 2 copy was counted as dropped at the full baseband FIFO");
    if (xbar_drop[4] != 0)
      fail($sformatf("XBAR_DROP 4 counts %0d baseband copies", xbar_drop[4]));
  endtask

  // ==========================================================================
  // Slot rule patterns
  // ==========================================================================
  // Pattern 0 nests the ranges. In even groups rule r covers slots 0 to r,
  // and in odd groups rule 21 + i covers slots 20 - i to 20, so each slot
  // goes to the lowest of several matching rules. Pattern 1 gives each rule a
  // slot of its own in reverse order, selected by group bit 1. Neighbouring
  // rules differ in class, and in pattern 1 no rule names class 7, which is
  // where a slot goes without a rule.
  function automatic slot_rule_t pattern_rule(int pattern, int link, int r);
    slot_rule_t rule;
    int         i;
    rule        = '0;
    rule.enable = 1'b1;
    i           = r - MESSAGES_PER_GROUP;
    if (pattern == 0) begin
      rule.class_index = 3'(3 * r + link);
      rule.mask        = 13'd1;
      if (r < MESSAGES_PER_GROUP) begin
        rule.enable = r != 0;
        rule.last   = 5'(r);
      end else begin
        rule.first = 5'(20 - i);
        rule.last  = 5'd20;
        rule.match = 13'd1;
      end
    end else begin
      rule.class_index = 3'((r + link) % 7);
      rule.mask        = 13'd2;
      if (r < MESSAGES_PER_GROUP) begin
        rule.first = 5'(20 - r);
        rule.last  = 5'(20 - r);
      end else begin
        rule.first = 5'(i);
        rule.last  = 5'(i);
        rule.match = 13'd2;
      end
    end
    return rule;
  endfunction

  // Every enabled rule must have decided at least one checked slot.
  function automatic void check_rule_coverage(int link, int pattern);
    int missed;
    missed = 0;
    for (int r = 0; r < SLOT_RULES; r++)
      if (slot_rules[link][r].enable && !board.rules_checked[link][r])
        missed++;
    if (missed > 0)
      fail($sformatf("link %0d: %0d enabled rules of pattern %0d decided no checked slot", link, missed, pattern));
  endfunction

  // ==========================================================================
  // bursts: 200 baseband messages to one class, slot rules, back-pressure
  // ==========================================================================
  task automatic test_bursts();
    logic [1:0] rates [4];

    start_up();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_4X, RATE_4X, RATE_4X, RATE_1X);
    write_rates(rates);
    standard_routes(4'hF);
    links_up(4'hF, 1'b1);
    rx_use(1, 30, '{NODE_BASEBAND});
    rx_use(2, 30, '{NODE_BASEBAND});
    rx_resume(4'b0110);
    bb_ready_percent = 60;
    bb_gap_percent   = 40;

    for (int burst = 0; burst < 2; burst++) begin
      int link;
      link = burst == 0 ? 0 : 3;
      repeat (200)
        bb_send(5'(1 << link), burst == 0 ? 3'd4 : 3'd2);
      while (bb_queue.size() > 0)
        cycles(20);
      rx_quiet(4'b0110);
      drain(12000);
      account($sformatf("burst of 200 to link %0d", link));
      rx_resume(4'b0110);
      if (queue_drop_total != 0 || xbar_drop[4] != 0)
        fail($sformatf("burst to link %0d: %0d queue drops, %0d baseband crossbar drops", link, queue_drop_total,
                       xbar_drop[4]));
    end

    rule_rewritten_in_traffic();

    // Slot rules on every link. The baseband keeps entries in every class of
    // every link, below almost-full, so each slot is checked against its rule.
    bb_gap_percent = 0;
    bb_use('{5'b00001, 5'b00010, 5'b00100, 5'b01000}, '{3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7});
    bb_balance = 1'b1;
    bb_stream  = 1'b1;
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int n = 0; n < 4; n++)
        board.slot_check[n] = 1'b0;
      for (int n = 0; n < 4; n++)
        for (int r = 0; r < SLOT_RULES; r++)
          write_rule(n, r, pattern_rule(pattern, n, r));
      cycles(400);
      for (int n = 0; n < 4; n++) begin
        board.rules_checked[n] = '0;
        board.slot_check[n]    = 1'b1;
      end
      cycles(PULSE_SPACING);
      for (int n = 0; n < 4; n++)
        check_rule_coverage(n, pattern);
    end
    for (int n = 0; n < 4; n++)
      board.slot_check[n] = 1'b0;
    bb_balance = 1'b0;
    rx_quiet(4'b0110);
    drain(12000);
    account("slot rules");
    if (queue_drop_total != 0 || xbar_drop[4] != 0)
      fail($sformatf("slot rules: %0d queue drops, %0d baseband crossbar drops", queue_drop_total, xbar_drop[4]));
  endtask

  // ==========================================================================
  // enable: disable at each cycle offset, idle a link, restart behind a wait
  // ==========================================================================
  task automatic test_enable();
    logic [1:0] rates [4];

    start_up();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_4X, RATE_4X, RATE_4X, RATE_4X);
    write_rates(rates);
    standard_routes(4'hF);
    for (int n = 0; n < 4; n++)
      rx_use(n, 80, '{NODE_BASEBAND, NODE_NEXT, NODE_MULTI});
    bb_use('{5'b00001, 5'b00010, 5'b00100, 5'b01000, 5'b10011, 5'b01100, 5'b10000}, '{3'd0, 3'd3});
    bb_ready_percent = 90;
    links_up(4'hF);
    bb_stream = 1'b1;
    cycles(PULSE_SPACING / 2);

    // Each link is disabled a chosen number of core cycles after a group
    // start, so over ten rounds every offset in a message period is hit.
    for (int offset = 0; offset < 10; offset++) begin
      for (int n = 0; n < 4; n++) begin
        check_fifo_flags($sformatf("link %0d disable at offset %0d", n, offset));
        wait_group_word(n);
        cycles(offset);
        link_down(n, 1'b1);
      end
      cycles(20);
      links_up(4'hF);
      cycles(200);
    end

    // Link 1 idled mid-message for two frames, far end back at another phase.
    check_fifo_flags("link 1 idle");
    wait_group_word(1);
    cycles(5);
    link_down(1, 1'b1);
    write_link_ctrl(reg_enable, reg_power_down | 4'b0010);
    serdes_phy_pkg::far_end_on[1] = 1'b0;
    serdes_phy_pkg::receive_words[1].delete();
    far[1].line.delete();
    far[1].shift_bytes = 3;
    far[1].group_phase = 0;
    far[1].group       = 5;
    cycles(2 * PULSE_SPACING);
    links_up(4'b0010);
    cycles(PULSE_SPACING);
    rx_quiet(4'hF);
    drain(6000);
    account("enable and disable");

    restart_behind_waiting_head();
    test_stray_idle(0);
    test_third_idle(0);
  endtask

  // ==========================================================================
  // hunt_crowded: a listed miss, outside the sign-off list
  // ==========================================================================
  // Two unchecked idle bytes fill the hunt before the first clean idle byte
  // comes, so group sync comes a group late (specification, section 1.4).
  // Cases 12 and 13 of the third idle test run on link 0 at 4x. Then come
  // idle pairs behind an unpaired and a stray K28.5, drawn from the seed,
  // eight at each rate: link 1 at 1x, link 2 at 2x and link 0 at 4x.
  localparam int HUNT_PAIR_CASES = 8;

  task automatic test_hunt_crowded();
    logic [1:0] rates [4];
    hunt_pair_t pairs [$];
    int         pair_links [3] = '{1, 2, 0};

    // Drawn before any traffic, so that a seed gives the same cases on any design
    foreach (pair_links[r]) begin
      string text;
      text = "";
      repeat (HUNT_PAIR_CASES) begin
        pairs.push_back(draw_hunt_pair());
        text = {text, $sformatf(" %0d/%0d/%0d", pairs[$].idle_lane, pairs[$].stray, pairs[$].gap)};
      end
      note($sformatf("idle pairs on link %0d as lane/a/d:%s", pair_links[r], text));
    end

    start_up();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_4X, RATE_1X, RATE_2X, RATE_4X);
    write_rates(rates);
    standard_routes(4'hF);
    for (int n = 0; n < 4; n++)
      rx_use(n, 80, '{NODE_BASEBAND, NODE_NEXT, NODE_MULTI});
    links_up(4'hF);
    cycles(PULSE_SPACING / 2);
    test_third_idle(0, HUNT_KEPT_CASES, 13);
    foreach (pair_links[r])
      test_hunt_pair(pair_links[r], pairs[HUNT_PAIR_CASES * r : HUNT_PAIR_CASES * r + HUNT_PAIR_CASES - 1]);
  endtask

  // Baseband messages for links 0 and 1 are accepted while link 1 is
  // disabled and wait behind a head held by the full baseband output FIFO.
  // Link 1 runs again before they move, and their copies for it must still
  // be dropped and counted.
  task automatic restart_behind_waiting_head();
    localparam int WAITING = 4;
    int ready_percent;

    link_down(1);

    // The fabric stops taking messages. The output FIFO and the three
    // registers of the port after it fill, and the next message for the
    // baseband waits at the head.
    ready_percent    = bb_ready_percent;
    bb_ready_percent = 0;
    cycles(2);
    repeat (BASEBAND_FIFO_DEPTH + 4)
      bb_send(5'b10000, 3'd3);
    while (bb_queue.size() > 0)
      cycles(1);
    cycles(10);
    repeat (WAITING)
      bb_send(5'b00011, 3'd3);
    while (bb_queue.size() > 0)
      cycles(1);

    links_up(4'b0010);
    if (board.pending[0][BASEBAND][3].size() != WAITING)
      fail($sformatf("bench fault: %0d class 3 copies reached link 0 before link 1 ran again, so the head did not wait",
                     WAITING - board.pending[0][BASEBAND][3].size()));
    bb_ready_percent = ready_percent;

    rx_quiet(4'b0010);
    drain(2000);
    account("link 1 restarted behind a waiting baseband head");
    if (xbar_drop[4] != WAITING)
      fail($sformatf("XBAR_DROP 4 reads %0d, but %0d copies for link 1 were accepted while it was disabled",
                     xbar_drop[4], WAITING));
  endtask

  // ==========================================================================
  // idle: lanes powered down between traffic periods
  // ==========================================================================
  // Link copies stay below every link's rate, so the baseband classes 1 and
  // 4 drain behind classes 6 and 7 and the baseband head never waits for
  // good. Per core cycle, link 1 takes 0.038 from link 0 against 0.108, link
  // 2 (2x) 0.027 from link 1 against 0.054, link 0 0.023 from links 2 and 3,
  // and link 3 (1x) none against 0.027. The baseband sends 0.05, of which
  // each link gets at most 0.02.
  function automatic void idle_traffic();
    rx_use(0, 70, '{NODE_BASEBAND, NODE_NEXT});
    rx_use(1, 50, '{NODE_BASEBAND, NODE_NEXT});
    rx_use(2, 50, '{NODE_BASEBAND, NODE_MULTI});
    rx_use(3, 70, '{NODE_BASEBAND, NODE_NEXT});
    bb_use('{5'b00001, 5'b00010, 5'b00100, 5'b01000, 5'b00011}, '{3'd1, 3'd4});
    bb_stream_percent = 5;
  endfunction

  task automatic test_idle();
    logic [1:0]  rates [4];
    logic [31:0] value;
    realtime     idle_from;

    start_up();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_4X, RATE_4X, RATE_2X, RATE_1X);
    write_rates(rates);
    standard_routes(4'hF);
    idle_traffic();
    links_up(4'hF);
    bb_stream = 1'b1;
    cycles(2 * PULSE_SPACING);

    // Idle entry with messages in the baseband FIFO and bb_out_ready low.
    bb_ready_percent = 0;
    cycles(200);
    bb_stream = 1'b0;
    while (bb_queue.size() > 0)
      cycles(10);
    rx_quiet(4'hF);
    if (bb_out_valid !== 1'b1)
      fail("no message waits at bb_out before idle entry");
    for (int n = 0; n < 4; n++)
      link_down(n);
    write_link_ctrl(4'h0, 4'hF);
    for (int n = 0; n < 4; n++)
      serdes_phy_pkg::far_end_on[n] = 1'b0;
    cycles(200);
    if (bb_out_valid !== 1'b1)
      fail("bb_out_valid fell at idle entry with messages still in the baseband FIFO");
    if (bb_in_ready !== 1'b0)
      fail("bb_in_ready high with no link enabled");
    bb_ready_percent = 25;
    while (bb_out_valid === 1'b1)
      cycles(10);
    bb_ready_percent = 100;
    drain(2000);
    account("idle entry");

    idle_from = $realtime;
    note("idle window begins");
    cycles(2 * PULSE_SPACING);
    note($sformatf("idle window ends, %0.1f ns long", $realtime - idle_from));
    if (bb_in_ready !== 1'b0)
      fail("bb_in_ready high at idle");
    expect_register(REG_FRAME_COUNT, pulses_sent);
    expect_register(REG_LINK_STATUS, 32'd0, 32'h0000000F);
    expect_register(route_address(2, NODE_MULTI), route_table[2][NODE_MULTI], 32'h80FF);

    // Wake and run again.
    idle_traffic();
    links_up(4'hF);
    bb_stream = 1'b1;
    cycles(2 * PULSE_SPACING);
    rx_quiet(4'hF);
    drain(6000);
    account("after wake");
    expect_register(REG_FRAME_COUNT, pulses_sent);
    link_output_order();
  endtask

  // ==========================================================================
  // frames: pulses early, late and missing, presets
  // ==========================================================================
  task automatic test_frames();
    logic [1:0]  rates [4];
    realtime     port_delay [4];
    realtime     advance_at_start [4];
    realtime     pulse_at, seen_at, expected, delay;
    int          latency, frames_before [4];

    start_up();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_4X, RATE_2X, RATE_1X, RATE_4X);
    write_rates(rates);
    standard_routes(4'hF);
    for (int n = 0; n < 4; n++)
      rx_use(n, 25, '{NODE_BASEBAND, NODE_NEXT});
    bb_use('{5'b00001, 5'b00100, 5'b01000}, '{3'd2});
    bb_stream_percent = 5;
    links_up(4'hF);
    bb_stream = 1'b1;
    cycles(PULSE_SPACING);
    check_frame_latency(4'hF, latency, port_delay);
    advance_at_start = tick_advance_ns;
    cycles(PULSE_SPACING);
    check_frame_lengths(4'hF);
    rx_quiet(4'hF);
    drain(6000);
    account("aligned pulses");
    check_receive_counters(4'hF);
    check_transmit_counters(4'hF);

    // Early pulse in mid-group, traffic quiet so no message is cut.
    pulse_period = 0;
    cycles(1000);
    // A pulse that cuts a group may upset the transmit FIFOs until they recentre.
    for (int n = 0; n < 4; n++)
      tx[n].strict = 1'b0;
    send_pulse();
    pulse_at = pulse_times[$];
    cycles(400);
    // Each pulse off the tick phase lengthens the FIFO delay measured at the aligned pulse.
    for (int n = 0; n < 4; n++) begin
      seen_at = tx[n].frame_after(pulse_at);
      delay   = port_delay[n] + tick_advance_ns[n] - advance_at_start[n];
      if (seen_at < 0 || port_delay[n] < 0 || seen_at - pulse_at > delay + 2 * word_ns(n) + 2 * period_ns
          || seen_at - pulse_at < delay - 2 * word_ns(n) - 2 * period_ns)
        fail($sformatf("link %0d: frame start %0.1f cycles after an early pulse, expected %0.1f", n,
                       (seen_at - pulse_at) / period_ns, delay / period_ns));
    end
    expect_register(REG_FRAME_LATENCY, FRAME_LATENCY_CYCLES);

    // Presets two groups short of the frame end: the frame starts two groups
    // after the pulse, then no other start comes without a pulse.
    for (int n = 0; n < 4; n++) begin
      reg_preset[n] = {3'd0, 13'(groups_per_frame(lane_rate[n]) - 2), 16'd0};
      write_register(REG_FRAME_PRESET + 16'(4 * n), reg_preset[n]);
    end
    for (int n = 0; n < 4; n++)
      expect_register(REG_FRAME_PRESET + 16'(4 * n), reg_preset[n], 32'h1FFF007F);
    send_pulse();
    pulse_at = pulse_times[$];
    for (int n = 0; n < 4; n++)
      frames_before[n] = tx[n].frame_times.size();
    cycles(3 * PULSE_SPACING / 2);
    for (int n = 0; n < 4; n++) begin
      expected = port_delay[n] + tick_advance_ns[n] - advance_at_start[n] + 2 * WORDS_PER_GROUP * word_ns(n);
      seen_at  = tx[n].frame_after(pulse_at + 2 * period_ns);
      if (seen_at < 0 || seen_at - pulse_at > expected + 2 * word_ns(n) + 2 * period_ns
          || seen_at - pulse_at < expected - 2 * word_ns(n) - 2 * period_ns)
        fail($sformatf("link %0d: frame start %0.1f cycles after a pulse with preset two groups short, expected %0.1f",
                       n, (seen_at - pulse_at) / period_ns, expected / period_ns));
      if (tx[n].frame_times.size() - frames_before[n] != 1)
        fail($sformatf("link %0d: %0d frame starts after one pulse with no further pulse", n,
                       tx[n].frame_times.size() - frames_before[n]));
    end

    // Late pulse, well after the counters wrapped on their own.
    send_pulse();
    pulse_at = pulse_times[$];
    cycles(PULSE_SPACING);
    for (int n = 0; n < 4; n++) begin
      expected = port_delay[n] + tick_advance_ns[n] - advance_at_start[n] + 2 * WORDS_PER_GROUP * word_ns(n);
      seen_at  = tx[n].frame_after(pulse_at + 2 * period_ns);
      if (seen_at < 0 || seen_at - pulse_at > expected + 2 * word_ns(n) + 2 * period_ns
          || seen_at - pulse_at < expected - 2 * word_ns(n) - 2 * period_ns)
        fail($sformatf("link %0d: frame start %0.1f cycles after a late pulse, expected %0.1f", n,
                       (seen_at - pulse_at) / period_ns, expected / period_ns));
    end

    // Preset in mid-group: the frame starts at the end of that group.
    for (int n = 0; n < 4; n++) begin
      reg_preset[n] = {3'd0, 13'(groups_per_frame(lane_rate[n]) - 1), 9'd0, 7'd50};
      write_register(REG_FRAME_PRESET + 16'(4 * n), reg_preset[n]);
    end
    send_pulse();
    pulse_at = pulse_times[$];
    cycles(PULSE_SPACING / 2);
    for (int n = 0; n < 4; n++) begin
      expected = port_delay[n] + tick_advance_ns[n] - advance_at_start[n] + 50 * word_ns(n);
      seen_at  = tx[n].frame_after(pulse_at + 2 * period_ns);
      if (seen_at < 0 || seen_at - pulse_at > expected + 2 * word_ns(n) + 2 * period_ns
          || seen_at - pulse_at < expected - 2 * word_ns(n) - 2 * period_ns)
        fail($sformatf("link %0d: frame start %0.1f cycles after a pulse with preset word 50, expected %0.1f", n,
                       (seen_at - pulse_at) / period_ns, expected / period_ns));
    end
    expect_register(REG_FRAME_COUNT, pulses_sent);

    // Back to aligned pulses with traffic.
    for (int n = 0; n < 4; n++) begin
      reg_preset[n] = 32'd0;
      write_register(REG_FRAME_PRESET + 16'(4 * n), 32'd0);
    end
    start_pulses(PULSE_SPACING);
    cycles(PULSE_SPACING);
    for (int n = 0; n < 4; n++)
      tx[n].strict_next_frame = 1'b1;
    rx_resume(4'hF);
    bb_stream = 1'b1;
    cycles(2 * PULSE_SPACING);
    check_frame_lengths(4'hF);
    rx_quiet(4'hF);
    drain(6000);
    account("pulses restored");
    expect_register(REG_FRAME_COUNT, pulses_sent);

    preset_slot_zero(4'hF);
    late_preset_loads();
    rx_quiet(4'hF);
    drain(6000);
    account("slot 0 after preset loads");
    route_write_in_message(0);
  endtask

  // ==========================================================================
  // registers: every route entry and slot rule, responses, sweep hazard
  // ==========================================================================
  task automatic write_read_same_cycle(logic [15:0] address, logic [31:0] data, logic [31:0] mask);
    bit write_done, read_done;
    int waited;
    axi_hold = 1'b1;
    while (axi_busy || axi_requests.size() > 0)
      @(posedge axi_clk);
    axi_drive_point();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    while (!(write_done && read_done) && waited < AXI_LIMIT) begin
      bit address_taken, data_taken, read_taken;
      @(axi_sample);
      waited++;
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken    = s_axi_wvalid && s_axi_wready;
      read_taken    = s_axi_arvalid && s_axi_arready;
      if (s_axi_bvalid && s_axi_bready) begin
        write_done = 1'b1;
        if (s_axi_bresp !== OKAY)
          fail($sformatf("write offered with a read to %04h answered %02b", address, s_axi_bresp));
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_done = 1'b1;
        if (s_axi_rresp !== OKAY || (s_axi_rdata & mask) !== (data & mask))
          fail($sformatf("read offered with a write to %04h returned %08h (%02b), the write goes first: %08h",
                         address, s_axi_rdata, s_axi_rresp, data & mask));
      end
      axi_drive_point();
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
      if (read_taken)
        s_axi_arvalid = 1'b0;
      if (write_done)
        s_axi_bready = 1'b0;
      if (read_done)
        s_axi_rready = 1'b0;
    end
    if (waited >= AXI_LIMIT)
      fail($sformatf("write and read offered together to %04h did not complete", address));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    axi_hold = 1'b0;
  endtask

  task automatic expect_slverr(logic [15:0] address, bit write_access, logic [3:0] strobe = 4'hF);
    logic [1:0]  response;
    logic [31:0] data;
    if (write_access) begin
      axi_write(address, $urandom, response, strobe);
      if (response !== SLVERR)
        fail($sformatf("write to %04h with strobe %04b answered %02b, expected SLVERR", address, strobe, response));
    end else begin
      axi_read(address, data, response);
      if (response !== SLVERR || data !== 32'd0)
        fail($sformatf("read of unmapped %04h answered %02b with %08h, expected SLVERR and 0", address, response,
                       data));
    end
  endtask

  task automatic sweep_registers(int link);
    logic [31:0] written [256];
    logic [31:0] word0 [SLOT_RULES];
    logic [31:0] word1 [SLOT_RULES];
    for (int e = 0; e < 256; e++) begin
      written[e] = $urandom;
      route_table[link][e] = written[e][15:0] & 16'h80FF;
      write_register(route_address(link, e), written[e]);
    end
    for (int e = 0; e < 256; e++)
      expect_register(route_address(link, e), written[e] & 32'h80FF);
    // Word 1 goes first, so that a write that disturbs the other word of its
    // rule is not hidden by the later write of that word.
    for (int r = 0; r < SLOT_RULES; r++) begin
      word0[r] = $urandom | 32'd1;
      word1[r] = $urandom;
      slot_rules[link][r] = rule_from_words(word0[r], word1[r]);
      write_register(rule_address(link, r, 1), word1[r]);
      write_register(rule_address(link, r, 0), word0[r]);
    end
    for (int r = 0; r < SLOT_RULES; r++) begin
      expect_register(rule_address(link, r, 0), word0[r] & 32'h3FFF);
      expect_register(rule_address(link, r, 1), word1[r] & 32'h1FFF1FFF);
    end
    expect_slverr(rule_address(link, SLOT_RULES, 0), 1'b0);
    expect_slverr(rule_address(link, SLOT_RULES + 5, 1), 1'b1);
    expect_slverr(link_address(link, 12'h7FC), 1'b0);
    expect_slverr(link_address(link, 12'hC00), 1'b0);
    expect_slverr(link_address(link, 12'h028), 1'b1);
    expect_slverr(route_address(link, 17), 1'b1, 4'b0111);
    expect_register(route_address(link, 17), written[17] & 32'h80FF);
  endtask

  // Group sync needs two idle bytes 100 words apart, and the restart makes
  // the deframer hunt. A link whose far end stayed silent since its restart,
  // or one read sooner than 100 words after the enable write, shows no sync.
  task automatic expect_no_group_sync(int link, string phase, bit running, realtime since = -1.0);
    logic [31:0] status;
    read_register(link_address(link, LINK_STATUS), status);
    if (status[3] !== running || status[2] !== 1'b1)
      fail($sformatf("%s: link %0d STATUS reads %01h, expected running %0b and route sweep done", phase, link,
                     status[3:0], running));
    if (since >= 0.0 && $realtime >= since + WORDS_PER_GROUP * word_ns(link))
      return;
    if (status[0] !== 1'b0)
      fail($sformatf("%s: link %0d STATUS reads %01h, group sync set with no two idle bytes received since the restart",
                     phase, link, status[3:0]));
  endtask

  task automatic test_registers();
    logic [1:0]  rates [4];
    logic [1:0]  response;
    logic [15:0] entries [4];
    logic [31:0] value;
    int          nodes [$];

    // Route writes during the post-reset sweep.
    port_checks = 1'b0;
    core_reset_effects();
    cycles(12);
    port_checks = 1'b1;
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    phy_rst_n  = 1'b1;
    core_in_reset = 1'b0;
    serdes_phy_pkg::lane_control_check = 1'b1;
    set_dest(BASEBAND, LIVE);
    set_source(BASEBAND, LIVE);
    cycles(20);
    entries = '{route_entry(5'b10000, 3'd3), route_entry(5'b00100, 3'd1), route_entry(5'b10001, 3'd6),
                route_entry(5'b01000, 3'd2)};
    write_route(0, 200, entries[0]);
    write_route(0, 255, entries[1]);
    write_route(1, 201, entries[2]);
    write_route(2, 254, entries[3]);
    write_route(3, 250, entries[0]);
    wait_sweep();
    expect_register(route_address(0, 200), entries[0]);
    expect_register(route_address(0, 255), entries[1]);
    expect_register(route_address(1, 201), entries[2]);
    expect_register(route_address(2, 254), entries[3]);
    expect_register(route_address(3, 250), entries[0]);
    expect_register(route_address(0, 199), 32'd0);

    set_rates(rates, RATE_4X, RATE_4X, RATE_2X, RATE_4X);
    write_rates(rates);
    start_pulses(PULSE_SPACING);
    rx_use(0, 60, '{8'd200, 8'd255});
    rx_use(1, 60, '{8'd201});
    links_up(4'b0111);
    cycles(PULSE_SPACING);
    rx_quiet(4'b0111);
    drain(6000);
    account("entries written in the sweep");
    check_receive_counters(4'b0011);

    // Links 2 and 3 disabled while 0 and 1 run, then idle for 0 and 1.
    link_down(2);
    sweep_registers(2);
    sweep_registers(3);
    link_down(0);
    link_down(1);
    write_link_ctrl(4'h0, 4'hF);
    for (int n = 0; n < 4; n++)
      serdes_phy_pkg::far_end_on[n] = 1'b0;
    cycles(100);
    sweep_registers(0);
    sweep_registers(1);

    // Top registers
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_LINK_CTRL, {20'd0, reg_power_down, 4'd0, reg_enable});
    expect_register(REG_LINK_RATE, {24'd0, reg_rate});
    for (int n = 0; n < 4; n++) begin
      value = $urandom;
      reg_preset[n] = value;
      write_register(REG_FRAME_PRESET + 16'(4 * n), value);
    end
    for (int n = 0; n < 4; n++)
      expect_register(REG_FRAME_PRESET + 16'(4 * n), reg_preset[n] & 32'h1FFF007F);
    for (int n = 0; n < 4; n++) begin
      reg_preset[n] = 32'd0;
      write_register(REG_FRAME_PRESET + 16'(4 * n), 32'd0);
    end
    expect_slverr(16'h0058, 1'b0);
    expect_slverr(16'h0074, 1'b0);
    expect_slverr(16'h0FFC, 1'b1);
    expect_slverr(16'h5000, 1'b0);
    expect_slverr(16'hF004, 1'b1);
    expect_slverr(REG_LINK_RATE, 1'b1, 4'b1110);
    expect_register(REG_LINK_RATE, {24'd0, reg_rate});
    expect_slverr(REG_FRAME_PRESET, 1'b1, 4'b0000);
    expect_register(REG_FRAME_PRESET, 32'd0);
    write_read_same_cycle(REG_FRAME_PRESET + 16'd8, 32'h0123_0045, 32'h1FFF007F);
    write_read_same_cycle(route_address(1, 77), 32'h0000_80A3, 32'h80FF);
    route_table[1][77] = 16'h80A3;
    reg_preset[2] = 32'h0123_0045;

    // Random tables, then routing checked against them.
    for (int n = 0; n < 4; n++) begin
      nodes.delete();
      for (int i = 0; i < 12; i++) begin
        int node;
        node = $urandom_range(0, 255);
        nodes.push_back(node);
        if ($urandom_range(0, 3) != 0)
          write_route(n, node, {1'b1, 7'd0, 3'($urandom), 5'($urandom)});
        else
          write_route(n, node, {1'b0, 7'd0, 3'($urandom), 5'($urandom)});
      end
      far[n].nodes.delete();
      foreach (nodes[i])
        far[n].nodes.push_back(nodes[i]);
      far[n].fill_percent = 50;
    end
    for (int n = 0; n < 4; n++)
      for (int r = 0; r < SLOT_RULES; r++)
        write_rule(n, r, '0);
    for (int n = 0; n < 4; n++)
      write_register(REG_FRAME_PRESET + 16'(4 * n), 32'd0);

    // Silent far ends, enabled and then disabled
    links_start(4'hF);
    for (int n = 0; n < 4; n++)
      expect_no_group_sync(n, "enabled with a silent far end", 1'b1);
    cycles(2 * WORDS_PER_GROUP * 8);
    for (int n = 0; n < 4; n++)
      expect_no_group_sync(n, "running with a silent far end", 1'b1);
    for (int n = 0; n < 4; n++)
      link_down(n);
    for (int n = 0; n < 4; n++)
      expect_no_group_sync(n, "disabled after a silent far end", 1'b0);

    // The lanes are already powered, so each far end has words ready
    for (int n = 0; n < 4; n++) begin
      far[n].generate_group(word_ns(n), period_ns);
      serdes_phy_pkg::far_end_on[n] = 1'b1;
    end
    clear_receive_counters(4'hF);
    links_start(4'hF);
    for (int n = 0; n < 4; n++)
      expect_no_group_sync(n, "enable", 1'b1, link_enabled_at[n]);
    links_sync(4'hF);
    cycles(2 * PULSE_SPACING);
    rx_quiet(4'hF);
    drain(8000);
    account("routing from random tables");
    check_receive_counters(4'hF);
  endtask

  // ==========================================================================
  // reset_alone: each reset alone in traffic, lane control after resets
  // ==========================================================================
  task automatic toggle_lane_three(int count);
    for (int i = 0; i < count; i++) begin
      write_link_ctrl(reg_enable, reg_power_down ^ 4'b1000);
      cycles($urandom_range(2, 20));
    end
  endtask

  task automatic relive_after_phy_reset(logic [3:0] links);
    cycles(2 * PULSE_SPACING);
    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        wait_group_sync(n);
        set_source(n, LIVE);
        set_dest(n, LIVE);
        tx[n].strict_next_frame = 1'b1;
      end
  endtask

  task automatic traffic_setup(logic [3:0] links, logic [1:0] rates [4]);
    write_rates(rates);
    standard_routes(4'hF);
    for (int n = 0; n < 4; n++)
      rx_use(n, 60, '{NODE_BASEBAND, NODE_NEXT, NODE_MULTI});
    links_up(links);
    bb_stream = 1'b1;
  endtask

  task automatic test_reset_alone();
    logic [1:0]  rates [4];
    logic [1:0]  response;
    logic [31:0] value, old_value, new_value;
    int          tag;

    start_up();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_4X, RATE_4X, RATE_2X, RATE_1X);
    bb_use('{5'b00001, 5'b00010, 5'b00100, 5'b10011, 5'b10000}, '{3'd0, 3'd5});
    traffic_setup(4'b0111, rates);
    cycles(PULSE_SPACING);

    // AXI reset alone, in a read, with traffic running on.
    fork
      begin
        axi_read(REG_FRAME_COUNT, value, response);
        if (response !== NONE && response !== OKAY)
          fail($sformatf("read cut by axi_rst_n answered %02b", response));
      end
    join_none
    axi_cycles(2);
    pulse_axi_reset(4);
    axi_read(REG_ID, value, response);
    if (response !== OKAY || value !== ID_VALUE)
      fail($sformatf("first read after axi_rst_n returned %08h (%02b)", value, response));
    expect_register(REG_LINK_CTRL, {20'd0, reg_power_down, 4'd0, reg_enable});
    expect_register(REG_LINK_RATE, {24'd0, reg_rate});

    // AXI reset just before a core edge while a write is handed over: the
    // core takes all of it or none.
    for (int k = 1; k <= 12; k++) begin
      logic [15:0] address;
      logic [31:0] mask;
      bit          lane_word;
      lane_word = k % 3 == 0;
      if (lane_word) begin
        address   = REG_LINK_CTRL;
        mask      = 32'h00000F0F;
        old_value = {20'd0, reg_power_down, 4'd0, reg_enable};
        new_value = {20'd0, reg_power_down ^ 4'b1000, 4'd0, reg_enable};
        serdes_phy_pkg::lane_control_allow({new_value[11:8], reg_rate});
      end else begin
        address   = REG_FRAME_PRESET + 16'd12;
        mask      = 32'h1FFF007F;
        old_value = reg_preset[3];
        new_value = $urandom & mask;
      end
      tag = axi_submit(1'b1, address, new_value);
      wait (axi_started > tag);
      repeat (k - 1) @(posedge core_clk);
      #(period_ns - DRIVE_NS - 0.1);
      axi_rst_n = 1'b0;
      axi_cycles(4);
      axi_rst_n = 1'b1;
      axi_wait(tag, value, response);
      if (response !== NONE && response !== OKAY)
        fail($sformatf("write cut by axi_rst_n answered %02b", response));
      axi_cycles(2);
      axi_read(address, value, response);
      if (response !== OKAY || ((value & mask) !== (old_value & mask) && (value & mask) !== (new_value & mask)))
        fail($sformatf("axi_rst_n %0d core edges into a write of %08h to %04h (was %08h) left %08h (%02b)", k,
                       new_value, address, old_value, value, response));
      if (lane_word) begin
        reg_power_down = value[11:8];
        lane_control_expect();
        if (value[3:0] !== reg_enable)
          fail($sformatf("link enables %04b after a cut write, expected %04b", value[3:0], reg_enable));
      end else begin
        reg_preset[3] = value;
      end
      expect_register(REG_LINK_RATE, {24'd0, reg_rate});
      expect_register(REG_FRAME_PRESET, reg_preset[0], 32'h1FFF007F);
      expect_register(REG_LINK_CTRL, {20'd0, reg_power_down, 4'd0, reg_enable});
    end

    // PHY reset alone in traffic, after an odd and an even number of lane
    // control writes.
    for (int parity = 1; parity <= 2; parity++) begin
      toggle_lane_three(parity);
      cycles(40);
      pulse_phy_reset(4);
      axi_read(link_address(0, LINK_STATUS), value, response);
      if (response !== OKAY)
        fail($sformatf("first read after phy_rst_n answered %02b", response));
      check_lane_control($sformatf("after phy_rst_n following %0d lane control writes", parity));
      relive_after_phy_reset(4'b0111);
    end
    rx_quiet(4'b0111);
    drain(6000);
    account("axi and phy resets");

    // Core reset alone in traffic, with a read open.
    rx_resume(4'b0111);
    bb_stream = 1'b1;
    cycles(500);
    for (int parity = 1; parity <= 2; parity++) begin
      toggle_lane_three(parity);
      cycles(40);
      fork
        begin
          logic [31:0] data;
          logic [1:0]  answer;
          axi_read(REG_LINK_RATE, data, answer);
          if (answer === OKAY && data !== {24'd0, reg_rate} && data !== 32'd0)
            fail($sformatf("read cut by core_rst_n returned %08h", data));
        end
      join_none
      cycles(3);
      pulse_core_reset(8);
      axi_read(REG_ID, value, response);
      if (!(response === SLVERR || (response === OKAY && value === ID_VALUE)))
        fail($sformatf("first read after core_rst_n returned %08h (%02b)", value, response));
      do begin
        axi_read(REG_ID, value, response);
      end while (response === SLVERR);
      check_lane_control($sformatf("after core_rst_n following %0d lane control writes", parity));
      expect_register(REG_LINK_CTRL, LINK_CTRL_RESET);
      wait_sweep();
      traffic_setup(4'b0111, rates);
      cycles(PULSE_SPACING);
    end
    rx_quiet(4'b0111);
    drain(6000);
    account("core resets");
  endtask

  // ==========================================================================
  // reset_transfer: minimum-length resets in each cycle of a transfer
  // ==========================================================================
  task automatic min_reset(int kind);
    fork
      if (kind == 0 || kind == 3) begin
        core_rst_n    = 1'b0;
        core_in_reset = 1'b1;
        core_reset_effects();
        cycles(8);
        core_rst_n = 1'b1;
      end
      if (kind == 1 || kind == 3) begin
        axi_rst_n = 1'b0;
        axi_cycles(4);
        axi_rst_n = 1'b1;
      end
      if (kind == 2 || kind == 3) begin
        phy_rst_n = 1'b0;
        phy_reset_effects();
        #(4 * serdes_phy_pkg::word_period_ns);
        phy_rst_n = 1'b1;
      end
    join
  endtask

  task automatic test_reset_transfer();
    logic [1:0]  rates [4];
    logic [1:0]  response, first_response;
    logic [31:0] value, old_value, new_value, first_value;
    string       kinds [4] = '{"core_rst_n", "axi_rst_n", "phy_rst_n", "all resets"};
    int          tag, first_tag;
    bit          written;

    start_up();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_4X, RATE_1X, RATE_1X, RATE_1X);
    bb_use('{5'b00001, 5'b10000}, '{3'd3});
    traffic_setup(4'b0001, rates);
    cycles(500);

    for (int kind = 0; kind < 4; kind++)
      for (int write_access = 0; write_access < 2; write_access++)
        for (int k = 0; k < 10; k++) begin
          realtime offset;
          old_value = reg_preset[1];
          new_value = $urandom & 32'h1FFF007F;

          // Phy resets cut a lane control transfer instead.
          if (kind == 2) begin
            reg_rate[7:6] = 2'($urandom);
            lane_control_expect();
            tag = axi_submit(1'b1, REG_LINK_RATE, {24'd0, reg_rate});
          end else begin
            tag = axi_submit(write_access, REG_FRAME_PRESET + 16'd4, new_value);
          end
          wait (axi_started > tag);
          repeat (k) @(posedge core_clk);
          offset = real'($urandom_range(0, 99)) * period_ns / 100.0;
          #(offset);
          min_reset(kind);

          // An access in the first cycle after the reset ends.
          first_tag = axi_submit(1'b0, REG_FRAME_PRESET + 16'd4, 32'd0);
          axi_wait(tag, value, response);
          axi_wait(first_tag, first_value, first_response);
          written = write_access || kind == 2;
          if (kind != 1 && kind != 2 && response === OKAY && !written && value !== (old_value & 32'h1FFF007F)
              && value !== 32'd0)
            fail($sformatf("%s %0d cycles into a read: data %08h, expected %08h", kinds[kind], k, value, old_value));
          if (kind == 1 && !written && response === OKAY && value !== (old_value & 32'h1FFF007F))
            fail($sformatf("%s %0d cycles into a read: data %08h, expected %08h", kinds[kind], k, value, old_value));
          if (kind == 1 && response !== NONE && response !== OKAY)
            fail($sformatf("%s %0d cycles into a transfer: answered %02b", kinds[kind], k, response));
          if (kind == 2 && response !== OKAY)
            fail($sformatf("%s %0d cycles into a lane control write: answered %02b", kinds[kind], k, response));
          if (first_response !== OKAY && first_response !== SLVERR)
            fail($sformatf("first access after %s answered %02b", kinds[kind], first_response));
          if (first_response === SLVERR && kind != 0 && kind != 3)
            fail($sformatf("first access after %s answered SLVERR with the core running", kinds[kind]));

          // The register holds the old value, the new one, or its reset value.
          do begin
            axi_read(REG_FRAME_PRESET + 16'd4, value, response);
          end while (response === SLVERR);
          if (written && kind != 2) begin
            if (value !== (old_value & 32'h1FFF007F) && value !== new_value
                && !((kind == 0 || kind == 3) && value === 32'd0))
              fail($sformatf("%s %0d cycles into a write of %08h (was %08h): register holds %08h", kinds[kind], k,
                             new_value, old_value, value));
          end else if (kind == 1 || kind == 2) begin
            if (value !== (old_value & 32'h1FFF007F))
              fail($sformatf("%s %0d cycles into a read changed the register to %08h", kinds[kind], k, value));
          end
          if (first_response === OKAY && first_value !== value)
            fail($sformatf("first read after %s returned %08h, the register holds %08h", kinds[kind], first_value,
                           value));
          reg_preset[1] = value;
          if (kind == 0 || kind == 3)
            reg_preset = '{32'd0, value, 32'd0, 32'd0};
          check_lane_control($sformatf("%s %0d cycles into a transfer", kinds[kind], k));
        end

    // Recovery with traffic.
    wait_sweep();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_4X, RATE_2X, RATE_1X, RATE_4X);
    bb_use('{5'b00001, 5'b00010, 5'b00100, 5'b01000, 5'b10000}, '{3'd1, 3'd7});
    traffic_setup(4'hF, rates);
    cycles(PULSE_SPACING);
    rx_quiet(4'hF);
    drain(6000);
    account("after minimum resets");
  endtask

  // ==========================================================================
  // reset_all: all resets together from random states in traffic
  // ==========================================================================
  task automatic test_reset_all();
    logic [1:0]  rates [4];
    logic [1:0]  response;
    logic [31:0] value;
    logic [3:0]  links;

    start_up();
    start_pulses(PULSE_SPACING);
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 4; n++)
        rates[n] = 2'($urandom_range(0, 2));
      links = 4'($urandom_range(3, 15));
      bb_use('{5'b00001, 5'b00010, 5'b00100, 5'b01000, 5'b10000, 5'b11111}, '{3'($urandom_range(0, 7)), 3'($urandom_range(0, 7))});
      bb_ready_percent = $urandom_range(30, 100);
      traffic_setup(links, rates);
      cycles($urandom_range(PULSE_SPACING / 2, PULSE_SPACING));
      if (round < 2) begin
        rx_quiet(links);
        drain(6000);
        account($sformatf("round %0d before reset", round));
        rx_resume(links);
        bb_stream = 1'b1;
        cycles($urandom_range(100, 400));
      end

      // All three together, released at their minimum lengths or later.
      fork
        begin
          logic [31:0] data;
          logic [1:0]  answer;
          axi_read(REG_LINK_CTRL, data, answer);
        end
      join_none
      cycles($urandom_range(0, 5));
      if (round == 0) begin
        min_reset(3);
      end else begin
        fork
          begin
            core_rst_n    = 1'b0;
            core_in_reset = 1'b1;
            core_reset_effects();
            cycles(8 + $urandom_range(0, 20));
            core_rst_n = 1'b1;
          end
          begin
            axi_rst_n = 1'b0;
            axi_cycles(4 + $urandom_range(0, 10));
            axi_rst_n = 1'b1;
          end
          begin
            phy_rst_n = 1'b0;
            phy_reset_effects();
            #((4 + $urandom_range(0, 10)) * serdes_phy_pkg::word_period_ns);
            phy_rst_n = 1'b1;
          end
        join
      end
      axi_read(REG_ID, value, response);
      if (!(response === SLVERR || (response === OKAY && value === ID_VALUE)))
        fail($sformatf("first read after all resets returned %08h (%02b)", value, response));
      cycles(4);
      expect_register(REG_LINK_CTRL, LINK_CTRL_RESET);
      expect_register(REG_LINK_RATE, 32'd0);
      expect_register(REG_LINK_STATUS, 32'd0, 32'h0000000F);
      for (int p = 0; p < 5; p++)
        expect_register(REG_XBAR_DROP + 16'(4 * p), 32'd0);
      check_lane_control("after all resets");
      wait_sweep();
      expect_register(route_address(round, NODE_NEXT), 32'd0);
      clear_drop_counters();
      for (int n = 0; n < 4; n++) begin
        far[n].expected_rx_messages = 0;
        far[n].expected_route_miss  = 0;
        far[n].expected_sync_errors = 0;
      end
    end
    links = 4'hF;
    traffic_setup(links, rates);
    cycles(PULSE_SPACING);
    rx_quiet(links);
    drain(6000);
    account("after all resets");
    check_receive_counters(links);
  endtask

  // ==========================================================================
  // Slot 0 after a preset load
  // ==========================================================================
  // Presets at word 0 of group 5 load at every pulse, so the first slot 0
  // after each load is that of group 5, which is neither group 0 nor the
  // group after the last one sent. Rule 0 gives slot 0 of group 5 class 2,
  // rule 1 every other slot 0 class 1. The baseband keeps classes 1, 2 and
  // 7 filled, so every slot 0 is checked against its rule.
  localparam int PRESET_GROUP = 5;

  task automatic preset_slot_zero(logic [3:0] links);
    slot_rule_t chosen, other;
    logic [4:0] masks [$];
    int         stream_percent;

    chosen             = '0;
    chosen.enable      = 1'b1;
    chosen.class_index = 3'd2;
    chosen.mask        = 13'h1FFF;
    chosen.match       = 13'(PRESET_GROUP);
    other              = '0;
    other.enable       = 1'b1;
    other.class_index  = 3'd1;
    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        write_rule(n, 0, chosen);
        write_rule(n, 1, other);
        masks.push_back(5'(1 << n));
      end
    bb_use(masks, '{3'd1, 3'd2, 3'd7});
    stream_percent    = bb_stream_percent;
    bb_stream_percent = 100;
    bb_balance        = 1'b1;
    bb_stream         = 1'b1;
    cycles(400);

    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        reg_preset[n] = {3'd0, 13'(PRESET_GROUP), 16'd0};
        write_register(REG_FRAME_PRESET + 16'(4 * n), reg_preset[n]);
      end
    wait_pulse();
    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        board.rules_checked[n] = '0;
        board.slot_check[n]    = 1'b1;
      end
    cycles(3 * PULSE_SPACING);
    for (int n = 0; n < 4; n++)
      board.slot_check[n] = 1'b0;
    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        if (!board.rules_checked[n][0])
          fail($sformatf("link %0d: no slot 0 of group %0d was checked after a preset load", n, PRESET_GROUP));
        if (!board.rules_checked[n][1])
          fail($sformatf("link %0d: no slot 0 of another group was checked after a preset load", n));
      end

    for (int n = 0; n < 4; n++)
      if (links[n]) begin
        reg_preset[n] = 32'd0;
        write_register(REG_FRAME_PRESET + 16'(4 * n), 32'd0);
        write_rule(n, 0, '0);
        write_rule(n, 1, '0);
      end
    bb_balance        = 1'b0;
    bb_stream_percent = stream_percent;
    wait_pulse();
    cycles(PULSE_SPACING / 2);
  endtask

  // ==========================================================================
  // slot_zero: first slot 0 after a preset load, at 4x, 2x and 1x
  // ==========================================================================
  task automatic test_slot_zero();
    logic [1:0] rates [4];

    start_up();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_4X, RATE_2X, RATE_1X, RATE_4X);
    write_rates(rates);
    standard_routes(4'hF);
    for (int n = 0; n < 4; n++)
      rx_use(n, 25, '{NODE_BASEBAND, NODE_NEXT});
    links_up(4'hF);
    cycles(PULSE_SPACING);
    preset_slot_zero(4'hF);
    rx_quiet(4'hF);
    drain(6000);
    account("slot 0 after preset loads");
  endtask

  // ==========================================================================
  // fifo_margin: all links at 4x, started at several pulse phases
  // ==========================================================================
  // The level of a transmit FIFO is set when its first frame-start word
  // arrives, by where the ticks and the word clock stand at that pulse. Each
  // start moves the pulses by one more core cycle, and the word clock phase
  // and offset come from the run's plusargs.
  task automatic test_fifo_margin();
    logic [1:0] rates [4];
    int         starts;

    starts = 4;
    void'($value$plusargs("starts=%d", starts));
    start_up();
    start_pulses(PULSE_SPACING);
    set_rates(rates, RATE_4X, RATE_4X, RATE_4X, RATE_4X);
    write_rates(rates);
    for (int n = 0; n < 4; n++) begin
      write_route(n, NODE_BASEBAND, route_entry(5'b10000, 3'(n)));
      write_route(n, NODE_NEXT, route_entry(5'(1 << ((n + 1) % 4)), 3'd7));
      rx_use(n, 100, '{NODE_BASEBAND, NODE_BASEBAND, NODE_BASEBAND, NODE_BASEBAND, NODE_BASEBAND, NODE_BASEBAND,
                       NODE_NEXT});
      far[n].nodes_in_order = 1'b1;
    end
    bb_use('{5'b00001, 5'b00010, 5'b00100, 5'b01000}, '{3'd2});
    bb_rotate = 1'b1;

    for (int start = 0; start < starts; start++) begin
      pulse_period = 0;
      cycles(start + 1);
      start_pulses(PULSE_SPACING);
      links_up(4'hF, 1'b1);
      bb_stream = 1'b1;
      cycles(4 * PULSE_SPACING);
      rx_quiet(4'hF);
      drain(6000);
      account($sformatf("start %0d, pulses moved %0d cycles", start, start + 1));
      for (int n = 0; n < 4; n++)
        link_down(n);
    end
    note($sformatf("flags over all starts: TX_FIFO_STATUS %02h, RX_FIFO_STATUS %01h", tx_flags_seen, rx_flags_seen));
  endtask
