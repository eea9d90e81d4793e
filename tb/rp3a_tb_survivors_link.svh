// ============================================================================
// rp3a_tb_survivors_link.svh  Route entry taken at a message's first word
// ============================================================================

  // ==========================================================================
  // Route write inside a message
  // ==========================================================================
  localparam logic [7:0] NODE_SWITCHED  = 8'h60;
  localparam int         SWITCHED_SLOT  = 2;
  localparam int         SWITCH_DELAY   = 20;
  localparam int         SWITCH_TIMEOUT = 400;

  // Slot 2 of a group runs from the last byte of aligned word 9 to aligned
  // word 14, six words. The deframer passes on an aligned word when the next
  // lane word arrives, so at 1x the ROUTE write, started SWITCH_DELAY cycles
  // after the PHY presents the first word, lands about two word times after
  // the lookup and before the slot's next-to-last word leaves the deframer.
  task automatic route_write_in_message(int lane);
    logic [7:0] saved_nodes [$];
    logic [7:0] group_nodes [$];
    int         saved_fill, saved_turn, first_number, index, waited;
    bit         saved_order, saved_traffic;
    longint     idle_byte, first_word, last_word, key;

    if (lane_rate[lane] != RATE_1X || !reg_enable[lane] || far[lane].code_errors != 0
        || far[lane].missing_idles != 0) begin
      fail($sformatf("bench fault: link %0d is no clean enabled 1x lane for the route write check", lane));
      return;
    end
    if (!far[lane].armed)
      links_sync(4'(1 << lane));
    write_route(lane, NODE_SWITCHED, route_entry(5'b10000, 3'd2));

    // Lane words of the first and last bytes of the slot
    idle_byte  = lane_byte_count(lane);
    first_word = idle_byte / 4 + (1 + BYTES_PER_MESSAGE * SWITCHED_SLOT) / 4;
    last_word  = idle_byte / 4 + BYTES_PER_MESSAGE * (SWITCHED_SLOT + 1) / 4;

    // One group, registered against the old entry
    saved_nodes   = far[lane].nodes;
    saved_fill    = far[lane].fill_percent;
    saved_order   = far[lane].nodes_in_order;
    saved_turn    = far[lane].node_turn;
    saved_traffic = far[lane].traffic;
    for (int m = 0; m < MESSAGES_PER_GROUP; m++)
      group_nodes.push_back(m == SWITCHED_SLOT ? NODE_SWITCHED : NODE_BASEBAND);
    first_number             = board.sequence_number[lane];
    far[lane].nodes          = group_nodes;
    far[lane].fill_percent   = 100;
    far[lane].nodes_in_order = 1'b1;
    far[lane].node_turn      = 0;
    far[lane].traffic        = 1'b1;
    far[lane].generate_group(word_ns(lane), period_ns);
    far[lane].traffic        = saved_traffic;
    far[lane].nodes          = saved_nodes;
    far[lane].fill_percent   = saved_fill;
    far[lane].nodes_in_order = saved_order;
    far[lane].node_turn      = saved_turn;

    key = longint'((lane << 21) | ((first_number + SWITCHED_SLOT) & 32'h1FFFFF)) * 8 + BASEBAND;
    if (!board.copy_of.exists(key)) begin
      fail($sformatf("bench fault: link %0d slot %0d copy for the baseband was not registered", lane, SWITCHED_SLOT));
      return;
    end
    index = board.copy_of[key];

    // Entry made invalid after the first word
    while (axi_busy || axi_requests.size() > 0)
      @(posedge core_clk);
    if (serdes_phy_pkg::receive_presented[lane] > first_word) begin
      fail($sformatf("bench fault: link %0d slot %0d reached the lane before the route write check was ready", lane,
                     SWITCHED_SLOT));
      return;
    end
    wait_lane_word(lane, first_word);
    cycles(SWITCH_DELAY);
    write_route(lane, NODE_SWITCHED, 16'd0);
    // The answer trails the table write by the response path and the ready
    // draw, so it may come up to two words after the slot's last word.
    if (serdes_phy_pkg::receive_presented[lane] > last_word + 2)
      fail($sformatf("bench fault: link %0d ROUTE write answered more than two lane words after slot %0d", lane,
                     SWITCHED_SLOT));

    waited = 0;
    while (!board.copies[index].delivered && waited < SWITCH_TIMEOUT) begin
      cycles(10);
      waited += 10;
    end
    if (!board.copies[index].delivered)
      fail($sformatf("link %0d: slot %0d message did not reach the baseband by the entry it met at its first word; a ROUTE write during the message took effect, but the route read is issued with the first word",
                     lane, SWITCHED_SLOT));
  endtask
