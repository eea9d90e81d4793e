// ============================================================================
// message_crossbar.sv  Five-port multicast message crossbar
// ============================================================================

module message_crossbar #(
  parameter int LINK_DEPTH     = 2,
  parameter int BASEBAND_DEPTH = 6,
  parameter int OUTPUT_DEPTH   = 16
) (
  input  logic              core_clk,
  input  logic              xbar_clk,
  input  logic              core_rst_n,

  input  logic [3:0]        link_enable,
  input  logic [3:0]        link_running,
  input  logic [3:0]        frame_start,

  input  logic [3:0][159:0] egress_data,
  input  logic [3:0]        egress_valid,
  output logic [3:0][159:0] ingress_data,
  output logic [3:0]        ingress_valid,
  input  logic [3:0][7:0]   queue_almost_full,

  input  logic [159:0]      bb_in_data,
  input  logic              bb_in_valid,
  output logic [2:0]        bb_in_count,
  output logic [159:0]      bb_out_data,
  output logic              bb_out_valid,
  input  logic              bb_out_pop,

  input  logic              port_idle,
  output logic              clock_enable,
  output logic              accept_enable,

  output logic [4:0][3:0]   drop_count,
  output logic [5:0]        latency_sample,
  output logic              latency_valid
);

  localparam int PORTS = 5;
  localparam int BB    = 4;

  // ==========================================================================
  // Link status
  // ==========================================================================

  logic [3:0] active;
  logic [3:0] sending;

  // A framer sends nothing from the rise of link_running up to its first
  // frame start. The framer samples ft_frame_start at the same edge as this
  // register, so sending rises in the cycle that sends the first word.
  always_ff @(posedge xbar_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active  <= '0;
      sending <= '0;
    end else begin
      active  <= link_enable & link_running;
      sending <= link_enable & link_running & (sending | frame_start);
    end
  end

  // ==========================================================================
  // Egress pipeline register
  // ==========================================================================

  logic [3:0]        egress_stage_valid;
  logic [3:0][159:0] egress_stage_data;
  logic [3:0]        egress_accept;

  assign egress_accept = egress_valid & link_enable & link_running;

  always_ff @(posedge xbar_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      egress_stage_valid <= '0;
    end else begin
      egress_stage_valid <= egress_accept;
    end
  end

  // The data is read only with egress_stage_valid, so it needs no enable
  always_ff @(posedge xbar_clk) begin
    egress_stage_data <= egress_data;
  end

  // ==========================================================================
  // Arrival stamps
  // ==========================================================================

  // Each link message is stamped in the cycle its egress_valid is high at the
  // partition port, and the stamp travels with its copies up to the port or
  // FIFO they are written to. No link message waits 30 cycles, so the stamp's
  // distance to the count needs no wrap.
  logic [4:0]      cycle_count;
  logic [3:0][4:0] egress_stamp;

  always_ff @(posedge xbar_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 5'd1;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_egress_stamp
    always_ff @(posedge xbar_clk) begin
      if (egress_valid[n]) begin
        egress_stamp[n] <= cycle_count;
      end
    end
  end

  // ==========================================================================
  // Input buffers
  // ==========================================================================

  logic [PORTS-1:0]            in_valid;
  logic [PORTS-1:0][159:0]     in_data;
  logic [PORTS-1:0]            head_valid;
  logic [PORTS-1:0][154:0]     head_message;
  logic [3:0][4:0]             head_stamp;
  logic [PORTS-1:0][PORTS-1:0] pending;
  logic [PORTS-1:0][PORTS-1:0] pending_next;
  logic [PORTS-1:0][PORTS-1:0] taken;
  logic [PORTS-1:0][PORTS-1:0] dropped;
  logic [PORTS-1:0]            pop;
  logic [PORTS-1:0]            overflow;
  logic [3:0]                  bb_head_lost;

  assign in_valid = {bb_in_valid, egress_stage_valid};
  assign in_data  = {bb_in_data, egress_stage_data};

  for (genvar i = 0; i < PORTS; i++) begin : g_input
    localparam int DEPTH     = (i == BB) ? BASEBAND_DEPTH : LINK_DEPTH;
    localparam int FILL_BITS = $clog2(DEPTH + 1);

    logic [DEPTH-1:0][159:0] entry_data;
    logic [DEPTH-1:0]        write_entry;
    logic [DEPTH-1:0]        read_entry;
    logic [DEPTH-1:0]        second_entry;
    logic [FILL_BITS-1:0]    fill;
    logic                    full;
    logic                    second_valid;
    logic                    accept;
    logic                    head_write;
    logic [159:0]            head_data;
    logic [4:0]              second_mask;
    logic [4:0]              next_mask;

    // Circular buffer with one-hot pointers
    assign full         = fill == FILL_BITS'(DEPTH);
    assign second_valid = fill > FILL_BITS'(1);
    assign second_entry = {read_entry[DEPTH-2:0], read_entry[DEPTH-1]};
    assign accept       = in_valid[i] & (!full | pop[i]);
    assign head_write   = in_valid[i] & (pop[i] ? !second_valid : !head_valid[i]);

    always_ff @(posedge xbar_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        fill        <= '0;
        write_entry <= DEPTH'(1);
        read_entry  <= DEPTH'(1);
      end else begin
        fill <= fill + FILL_BITS'(accept) - FILL_BITS'(pop[i]);
        if (accept) begin
          write_entry <= {write_entry[DEPTH-2:0], write_entry[DEPTH-1]};
        end
        if (pop[i]) begin
          read_entry <= second_entry;
        end
      end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      always_ff @(posedge xbar_clk) begin
        if (accept && write_entry[k]) begin
          entry_data[k] <= in_data[i];
        end
      end
    end

    always_comb begin
      head_data   = '0;
      second_mask = '0;
      for (int k = 0; k < DEPTH; k++) begin
        if (read_entry[k]) begin
          head_data = head_data | entry_data[k];
        end
        if (second_entry[k]) begin
          second_mask = second_mask | entry_data[k][159:155];
        end
      end
    end

    // A full link buffer loses the arriving message, whose copies are counted as dropped
    assign overflow[i] = in_valid[i] & full & !pop[i];

    if (i == BB) begin : g_fill
      assign bb_in_count = fill;
    end

    // Links inactive while a baseband entry waited
    if (i == BB) begin : g_lost
      logic [DEPTH-1:0][3:0] entry_lost;

      // A baseband message can wait behind a blocked head through a whole
      // disable and restart of a link. Its copy for that link is marked
      // here and dropped at the head, as only the head's mask is pruned.
      for (genvar k = 0; k < DEPTH; k++) begin : g_entry_lost
        always_ff @(posedge xbar_clk or negedge core_rst_n) begin
          if (!core_rst_n) begin
            entry_lost[k] <= '0;
          end else if (accept && write_entry[k]) begin
            entry_lost[k] <= ~active;
          end else begin
            entry_lost[k] <= entry_lost[k] | ~active;
          end
        end
      end

      always_comb begin
        bb_head_lost = '0;
        for (int k = 0; k < DEPTH; k++) begin
          if (read_entry[k]) begin
            bb_head_lost = bb_head_lost | entry_lost[k];
          end
        end
      end
    end

    assign head_valid[i]   = fill != '0;
    assign head_message[i] = head_data[154:0];

    // Destinations still owed by the head
    assign next_mask = second_valid ? second_mask : in_data[i][159:155];

    always_ff @(posedge xbar_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pending[i] <= '0;
      end else if (pop[i]) begin
        pending[i] <= (second_valid | in_valid[i]) ? next_mask : '0;
      end else if (head_write) begin
        pending[i] <= in_data[i][159:155];
      end else begin
        pending[i] <= pending_next[i];
      end
    end

    assign pending_next[i] = pending[i] & ~(taken[i] | dropped[i]);
    assign pop[i]          = head_valid[i] & ~|pending_next[i];

    // Arrival stamps for the latency monitor
    if (i < 4) begin : g_stamp
      logic [DEPTH-1:0][4:0] entry_stamp;

      for (genvar k = 0; k < DEPTH; k++) begin : g_entry_stamp
        always_ff @(posedge xbar_clk) begin
          if (accept && write_entry[k]) begin
            entry_stamp[k] <= egress_stamp[i];
          end
        end
      end

      always_comb begin
        head_stamp[i] = '0;
        for (int k = 0; k < DEPTH; k++) begin
          if (read_entry[k]) begin
            head_stamp[i] = head_stamp[i] | entry_stamp[k];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Requests and removed copies
  // ==========================================================================

  logic                        output_full;
  logic [3:0]                  class_almost_full;
  logic                        baseband_blocked;
  logic [PORTS-1:0][PORTS-1:0] request;
  logic [3:0]                  bb_live;
  logic [3:0]                  bb_take;

  for (genvar o = 0; o < 4; o++) begin : g_class_full
    assign class_almost_full[o] = queue_almost_full[o][head_message[BB][154:152]];
  end

  // A link that is not sending yet drains nothing, so the baseband head
  // drops its copy for an almost-full class instead of waiting for it.
  assign bb_live = active & ~bb_head_lost;
  assign bb_take = bb_live & (sending | ~class_almost_full);

  assign baseband_blocked = |(pending[BB][3:0] & bb_live & sending & class_almost_full)
                          | (pending[BB][BB] & output_full);

  for (genvar i = 0; i < 4; i++) begin : g_link_request
    assign request[i]    = pending[i] & {!output_full, active};
    assign dropped[i]    = pending[i] & {output_full, ~active};
  end

  assign request[BB] = baseband_blocked ? '0 : pending[BB] & {!output_full, bb_take};
  assign dropped[BB] = {1'b0, pending[BB][3:0] & ~bb_take};

  // ==========================================================================
  // Round-robin arbiters
  // ==========================================================================

  logic [PORTS-1:0][PORTS-1:0] grant;
  logic [PORTS-1:0][PORTS-1:0] priority_mask;

  for (genvar o = 0; o < PORTS; o++) begin : g_arbiter
    logic [PORTS-1:0] column;
    logic [PORTS-1:0] upper;

    for (genvar i = 0; i < PORTS; i++) begin : g_column
      assign column[i]   = request[i][o];
      assign taken[i][o] = grant[o][i];
    end

    assign upper    = column & priority_mask[o];
    assign grant[o] = (|upper) ? (upper & (~upper + 1'b1)) : (column & (~column + 1'b1));

    always_ff @(posedge xbar_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        priority_mask[o] <= '1;
      end else if (|grant[o]) begin
        priority_mask[o] <= ~(grant[o] | (grant[o] - 1'b1));
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic [PORTS-1:0]            out_valid;
  logic [PORTS-1:0][159:0]     out_data;
  logic [PORTS-1:0][4:0]       out_stamp;

  for (genvar o = 0; o < PORTS; o++) begin : g_output
    logic [154:0] selected_message;
    logic [4:0]   selected_stamp;

    always_comb begin
      selected_message = '0;
      selected_stamp   = '0;
      for (int i = 0; i < PORTS; i++) begin
        if (grant[o][i]) begin
          selected_message = selected_message | head_message[i];
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (grant[o][i]) begin
          selected_stamp = selected_stamp | head_stamp[i];
        end
      end
    end

    always_ff @(posedge xbar_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        out_valid[o] <= 1'b0;
      end else begin
        out_valid[o] <= |grant[o];
      end
    end

    // Without a grant the selection is zero and out_valid low
    always_ff @(posedge xbar_clk) begin
      out_data[o] <= {grant[o], selected_message};
    end

    always_ff @(posedge xbar_clk) begin
      if (|grant[o]) begin
        out_stamp[o] <= selected_stamp;
      end
    end
  end

  // ==========================================================================
  // Ingress pipeline register
  // ==========================================================================

  always_ff @(posedge xbar_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ingress_valid <= '0;
    end else begin
      ingress_valid <= out_valid[3:0] & active;
    end
  end

  logic [3:0][4:0] ingress_stamp;

  for (genvar n = 0; n < 4; n++) begin : g_ingress
    always_ff @(posedge xbar_clk) begin
      if (out_valid[n]) begin
        ingress_data[n]  <= out_data[n];
        ingress_stamp[n] <= out_stamp[n];
      end
    end
  end

  // ==========================================================================
  // Baseband output FIFO
  // ==========================================================================

  localparam int OUTPUT_BITS = $clog2(OUTPUT_DEPTH);

  logic [OUTPUT_DEPTH-1:0][159:0] fifo_data;
  logic [OUTPUT_BITS:0]           fifo_write_pointer;
  logic [OUTPUT_BITS:0]           fifo_read_pointer;
  logic [OUTPUT_BITS:0]           fifo_reserved;

  always_ff @(posedge xbar_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
    end else begin
      if (out_valid[BB]) begin
        fifo_write_pointer <= fifo_write_pointer + 1'b1;
      end
      if (bb_out_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 1'b1;
      end
    end
  end

  for (genvar k = 0; k < OUTPUT_DEPTH; k++) begin : g_fifo
    always_ff @(posedge xbar_clk) begin
      if (out_valid[BB] && fifo_write_pointer[OUTPUT_BITS-1:0] == k) begin
        fifo_data[k] <= out_data[BB];
      end
    end
  end

  // Entries held or already granted, so a grant never finds the FIFO full
  always_ff @(posedge xbar_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_reserved <= '0;
    end else begin
      fifo_reserved <= fifo_reserved + (|grant[BB]) - bb_out_pop;
    end
  end

  assign output_full  = fifo_reserved[OUTPUT_BITS];
  assign bb_out_valid = fifo_write_pointer != fifo_read_pointer;
  assign bb_out_data  = fifo_data[fifo_read_pointer[OUTPUT_BITS-1:0]];

  // ==========================================================================
  // Drop counts
  // ==========================================================================

  function automatic logic [3:0] copies(input logic [4:0] mask);
    return 4'(mask[0]) + 4'(mask[1]) + 4'(mask[2]) + 4'(mask[3]) + 4'(mask[4]);
  endfunction

  for (genvar i = 0; i < PORTS; i++) begin : g_drop
    always_ff @(posedge xbar_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        drop_count[i] <= '0;
      end else begin
        drop_count[i] <= copies(dropped[i]) + (overflow[i] ? copies(in_data[i][159:155]) : 4'd0);
      end
    end
  end

  // ==========================================================================
  // Latency monitor
  // ==========================================================================

  logic [PORTS-1:0]      candidate_valid;
  logic [PORTS-1:0][5:0] candidate;
  logic                  pair_valid;
  logic [2:0][5:0]       pair_maximum;

  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [PORTS-1:0]      measured;
  logic [PORTS-1:0][4:0] distance;

  // Copies from link inputs are measured at the strobes that write them: ingress_valid at the
  // destination port, whose partition writes the queue two cycles later, and the baseband FIFO
  // write, which takes effect at the next edge. The source partition's egress register adds one.
  for (genvar n = 0; n < 4; n++) begin : g_link_measure
    assign measured[n] = ingress_valid[n] & !ingress_data[n][159];
    assign distance[n] = cycle_count - ingress_stamp[n];
  end

  assign measured[BB] = out_valid[BB] & !out_data[BB][159];
  assign distance[BB] = cycle_count - out_stamp[BB];

  always_ff @(posedge xbar_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      candidate_valid <= '0;
      pair_valid      <= 1'b0;
      latency_valid   <= 1'b0;
    end else begin
      candidate_valid <= measured;
      pair_valid      <= |candidate_valid;
      latency_valid   <= pair_valid;
    end
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_candidate
    always_ff @(posedge xbar_clk) begin
      candidate[o] <= measured[o] ? {1'b0, distance[o]} + ((o == BB) ? 6'd2 : 6'd3) : 6'd0;
    end
  end

  // Maximum in two steps to keep the comparators apart
  always_ff @(posedge xbar_clk) begin
    pair_maximum[0] <= larger(candidate[0], candidate[1]);
    pair_maximum[1] <= larger(candidate[2], candidate[3]);
    pair_maximum[2] <= candidate[BB];
    if (pair_valid) begin
      latency_sample <= larger(larger(pair_maximum[0], pair_maximum[1]), pair_maximum[2]);
    end
  end

  // ==========================================================================
  // Idle control
  // ==========================================================================

  logic any_enable;
  logic all_empty;
  logic buffers_empty;

  always_comb begin
    buffers_empty = 1'b1;
    for (int i = 0; i < PORTS; i++) begin
      if (head_valid[i] || drop_count[i] != 4'd0) begin
        buffers_empty = 1'b0;
      end
    end
  end

  assign all_empty = buffers_empty
                   & ~|egress_stage_valid
                   & ~|out_valid
                   & ~|ingress_valid
                   & ~|candidate_valid
                   & !pair_valid
                   & !latency_valid
                   & !bb_out_valid
                   & port_idle;

  // The baseband port refuses first, and the gate closes only on empty buffers and registers.
  // The gate stays open in reset so that the gated registers also take their reset on clock
  // edges, as a simulator that starts every register at zero sees no falling reset edge.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      any_enable    <= 1'b0;
      clock_enable  <= 1'b1;
      accept_enable <= 1'b0;
    end else begin
      any_enable <= |link_enable;
      if (any_enable) begin
        clock_enable  <= 1'b1;
        accept_enable <= clock_enable;
      end else begin
        accept_enable <= 1'b0;
        if (!accept_enable && all_empty) begin
          clock_enable <= 1'b0;
        end
      end
    end
  end

endmodule
