// ============================================================================
// rp3a_tb_survivors_top.svh  Round-robin order at a link output
// ============================================================================

  // ==========================================================================
  // Arrival times at the crossbar
  // ==========================================================================
  // Link 0 sends every message to all other ports. Its baseband copy meets no
  // other traffic at the baseband output, so its bb_out cycle marks the cycle
  // in which both copies first request their outputs. A baseband message to
  // link 1 requests a fixed number of cycles after its transfer, the same as
  // a probe to the baseband that meets no other request, so both are given
  // in bb_out cycles.
  bit           order_watch;
  longint       order_probe [logic [151:0]];
  longint       order_probe_delay [$];
  longint       order_sent [$];
  longint       order_link [$];

  always @(core_sample) begin
    if (order_watch && core_rst_n) begin
      if (bb_in_valid && bb_in_ready) begin
        if (bb_in_data[159:155] == 5'b00010)
          order_sent.push_back(core_cycle);
        else if (bb_in_data[159:155] == 5'b10000)
          order_probe[bb_in_data[151:0]] = core_cycle;
      end
      if (bb_out_valid && bb_out_ready) begin
        if (bb_out_data[159:155] == 5'b00001)
          order_link.push_back(core_cycle);
        else if (bb_out_data[159:155] == 5'b10000 && order_probe.exists(bb_out_data[151:0])) begin
          order_probe_delay.push_back(core_cycle - order_probe[bb_out_data[151:0]]);
          order_probe.delete(bb_out_data[151:0]);
        end
      end
    end
  end

  // ==========================================================================
  // Round-robin order at link 1
  // ==========================================================================
  // A link copy that waits one grant reads one above the uncontended
  // XBAR_LATENCY_MAX. When link 0 and the baseband input first request link 1
  // in the same cycle, the arbiter serves the input after the one it granted
  // last: the baseband input after link 0, link 0 after the baseband input.
  task automatic link_output_order();
    localparam int TRIALS = 100;
    longint      window_from [$];
    longint      window_to [$];
    int          measured [$];
    logic [31:0] value;
    longint      delay, request, last_grant;
    int          expected, collisions, last_source;

    rx_use(0, 100, '{NODE_ALL});
    rx_resume(4'b0001);
    bb_stream        = 1'b0;
    bb_gap_percent   = 0;
    bb_ready_percent = 100;
    order_watch      = 1'b1;
    cycles(100);

    repeat (12) begin
      bb_send(5'b10000, 3'd0);
      cycles(12 + $urandom_range(0, 7));
    end
    cycles(20);

    repeat (TRIALS) begin
      write_register(REG_XBAR_LATENCY, 32'd0);
      cycles(10);
      window_from.push_back(core_cycle);
      cycles($urandom_range(0, 10));
      bb_send(5'b00010, 3'd6);
      cycles(30);
      window_to.push_back(core_cycle);
      read_register(REG_XBAR_LATENCY, value);
      measured.push_back(int'(value));
    end
    order_watch = 1'b0;

    if (order_probe_delay.size() == 0 || order_sent.size() != TRIALS || order_link.size() < TRIALS) begin
      fail($sformatf("round-robin order at link 1: %0d probes, %0d baseband messages and %0d link messages seen",
                     order_probe_delay.size(), order_sent.size(), order_link.size()));
    end else begin
      delay = order_probe_delay[0];
      foreach (order_probe_delay[i])
        if (order_probe_delay[i] < delay)
          delay = order_probe_delay[i];

      // Last grant at link 1 before each baseband request, from link 0 or
      // from the baseband input (one cycle later when it lost)
      collisions  = 0;
      last_source = -1;
      last_grant  = -1;
      for (int k = 0; k < TRIALS; k++) begin
        bit collided;
        int arrivals;
        request  = order_sent[k] + delay;
        collided = 1'b0;
        arrivals   = 0;
        foreach (order_link[i]) begin
          if (order_link[i] >= window_from[k] + 10 && order_link[i] <= window_to[k] - 15)
            arrivals++;
          if (order_link[i] < request && order_link[i] > last_grant) begin
            last_grant  = order_link[i];
            last_source = 0;
          end
          if (order_link[i] == request)
            collided = 1'b1;
        end
        expected = CROSSBAR_LINK_CYCLES;
        if (collided) begin
          collisions++;
          if (last_source == 0)
            expected = CROSSBAR_LINK_CYCLES + 1;
        end
        if (request < window_from[k] + 5 || request > window_to[k] - 15)
          fail($sformatf("round-robin order at link 1: trial %0d baseband request outside its window", k));
        else if (arrivals > 0 && measured[k] != expected)
          fail($sformatf("round-robin arbiter of link 1 (Crossbar inputs): XBAR_LATENCY_MAX reads %0d, expected %0d, %s after a grant to %s",
                         measured[k], expected, collided ? "link 0 and the baseband input requested together"
                                                         : "no link 0 request met the baseband message",
                         last_source == 0 ? "link 0" : "the baseband input"));
        if (collided && expected == CROSSBAR_LINK_CYCLES + 1) begin
          last_grant  = request + 1;
          last_source = 0;
        end else begin
          last_grant  = collided ? request + 1 : request;
          last_source = BASEBAND;
        end
      end
      note($sformatf("round-robin order at link 1: %0d trials, %0d with link 0 and the baseband input together",
                     TRIALS, collisions));
    end

    rx_quiet(4'b0001);
    drain(3000);
    account("round-robin order at link 1");
  endtask
