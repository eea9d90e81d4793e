// ============================================================================
// rp3a_link.sv  Link partition, one per RP3 link
// ============================================================================

module rp3a_link #(
  parameter int SLOT_RULES = 36
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         link_enable,
  output logic         link_running,

  input  logic [31:0]  rx_data,
  input  logic [3:0]   rx_k,
  input  logic         rx_valid,

  output logic [31:0]  tx_data,
  output logic [3:0]   tx_k,
  output logic         tx_valid,

  input  logic         ft_tick,
  input  logic [6:0]   ft_word,
  input  logic [12:0]  ft_group,
  input  logic         ft_frame_start,
  input  logic         ft_group_last,
  input  logic [12:0]  ft_group_load,

  output logic [159:0] egress_data,
  output logic         egress_valid,

  input  logic [159:0] ingress_data,
  input  logic         ingress_valid,
  output logic [7:0]   queue_almost_full,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ready,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SEQUENCE_CYCLES = 16;

  typedef enum logic [1:0] {
    OFF,
    RESTART,
    RUN,
    DRAIN
  } link_state_t;

  // ==========================================================================
  // Enable sequence (ungated clock)
  // ==========================================================================

  link_state_t state;
  link_state_t state_next;
  logic [3:0]  sequence_count;
  logic        enable_held;
  logic        root_enable;
  logic        regs_enable;
  logic        restart;
  logic        running;
  logic        deliver;
  logic        sweep_done;
  logic        regs_busy;

  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (enable_held && sweep_done) begin
          state_next = RESTART;
        end
      end

      RESTART: begin
        if (!enable_held) begin
          state_next = DRAIN;
        end else if (sequence_count == 4'(SEQUENCE_CYCLES - 1)) begin
          state_next = RUN;
        end
      end

      RUN: begin
        if (!enable_held) begin
          state_next = DRAIN;
        end
      end

      default: begin
        if (sequence_count == 4'(SEQUENCE_CYCLES - 1)) begin
          state_next = OFF;
        end
      end
    endcase
  end

  // The units stay in restart while draining, so that every event pulse is
  // cleared before the root gate closes and cannot be counted twice. The root
  // gate is open while core_rst_n is asserted, so that the gated registers see
  // clock edges during reset; it closes on the first edge after the release.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_held    <= 1'b0;
      state          <= OFF;
      sequence_count <= 4'd0;
      root_enable    <= 1'b1;
      restart        <= 1'b0;
      running        <= 1'b0;
      regs_enable    <= 1'b1;
    end else begin
      enable_held    <= link_enable;
      state          <= state_next;
      sequence_count <= (state_next != state) ? 4'd0 : sequence_count + 4'd1;
      root_enable    <= (state_next != OFF);
      restart        <= (state_next == RESTART) | (state_next == DRAIN);
      running        <= (state_next == RUN);
      regs_enable    <= (state_next != OFF) | reg_valid | regs_busy | ~sweep_done;
    end
  end

  assign link_running = running;
  assign deliver      = enable_held & running;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic link_clk;
  logic regs_clk;

  clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  clock_gate u_regs_gate (
    .clk         (core_clk),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // ==========================================================================
  // Receive path
  // ==========================================================================

  logic        lookup_valid;
  logic [7:0]  lookup_node;
  logic        lookup_valid_entry;
  logic [2:0]  lookup_class;
  logic [4:0]  lookup_mask;
  logic        group_sync;
  logic        frame_sync;
  logic        count_message;
  logic        count_empty;
  logic        count_route_miss;
  logic        count_missing_idle;
  logic        count_code_error;

  link_deframer u_deframer (
    .clk                (link_clk),
    .rst_n              (core_rst_n),
    .restart            (restart),
    .deliver            (deliver),
    .rx_data            (rx_data),
    .rx_k               (rx_k),
    .rx_valid           (rx_valid),
    .lookup_valid       (lookup_valid),
    .lookup_node        (lookup_node),
    .route_valid        (lookup_valid_entry),
    .route_class        (lookup_class),
    .route_mask         (lookup_mask),
    .egress_data        (egress_data),
    .egress_valid       (egress_valid),
    .group_sync         (group_sync),
    .frame_sync         (frame_sync),
    .count_message      (count_message),
    .count_empty        (count_empty),
    .count_route_miss   (count_route_miss),
    .count_missing_idle (count_missing_idle),
    .count_code_error   (count_code_error)
  );

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_index;
  logic [15:0] access_wdata;
  logic        access_done;
  logic [15:0] access_rdata;

  link_route u_route (
    .clk                (regs_clk),
    .rst_n              (core_rst_n),
    .lookup_valid       (lookup_valid),
    .lookup_node        (lookup_node),
    .lookup_valid_entry (lookup_valid_entry),
    .lookup_class       (lookup_class),
    .lookup_mask        (lookup_mask),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_index       (access_index),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .sweep_done         (sweep_done)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  logic         read_valid;
  logic [2:0]   read_class;
  logic [151:0] read_data;
  logic         pop_valid;
  logic [2:0]   pop_class;
  logic [7:0]   nonempty;
  logic [7:0]   single;
  logic [47:0]  levels;
  logic [7:0]   count_drop;

  link_queues u_queues (
    .clk           (link_clk),
    .rst_n         (core_rst_n),
    .restart       (restart),
    .ingress_data  (ingress_data),
    .ingress_valid (ingress_valid),
    .almost_full   (queue_almost_full),
    .read_valid    (read_valid),
    .read_class    (read_class),
    .read_data     (read_data),
    .pop_valid     (pop_valid),
    .pop_class     (pop_class),
    .nonempty      (nonempty),
    .single        (single),
    .levels        (levels),
    .count_drop    (count_drop)
  );

  logic [SLOT_RULES-1:0]    rule_enable;
  logic [3*SLOT_RULES-1:0]  rule_class;
  logic [5*SLOT_RULES-1:0]  rule_first;
  logic [5*SLOT_RULES-1:0]  rule_last;
  logic [13*SLOT_RULES-1:0] rule_mask;
  logic [13*SLOT_RULES-1:0] rule_match;
  logic                     query_valid;
  logic [1:0]               query_tag;
  logic [4:0]               query_slot;
  logic [12:0]              query_group;
  logic                     result_valid;
  logic [1:0]               result_tag;
  logic                     result_hit;
  logic [2:0]               result_class;

  link_slot_rules #(
    .SLOT_RULES (SLOT_RULES)
  ) u_slot_rules (
    .clk          (link_clk),
    .rst_n        (core_rst_n),
    .rule_enable  (rule_enable),
    .rule_class   (rule_class),
    .rule_first   (rule_first),
    .rule_last    (rule_last),
    .rule_mask    (rule_mask),
    .rule_match   (rule_match),
    .query_valid  (query_valid),
    .query_tag    (query_tag),
    .query_slot   (query_slot),
    .query_group  (query_group),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_hit   (result_hit),
    .result_class (result_class)
  );

  logic count_tx_message;
  logic count_tx_empty;

  link_framer u_framer (
    .clk            (link_clk),
    .rst_n          (core_rst_n),
    .restart        (restart),
    .deliver        (deliver),
    .ft_tick        (ft_tick),
    .ft_word        (ft_word),
    .ft_group       (ft_group),
    .ft_frame_start (ft_frame_start),
    .ft_group_last  (ft_group_last),
    .ft_group_load  (ft_group_load),
    .tx_data        (tx_data),
    .tx_k           (tx_k),
    .tx_valid       (tx_valid),
    .query_valid    (query_valid),
    .query_tag      (query_tag),
    .query_slot     (query_slot),
    .query_group    (query_group),
    .result_valid   (result_valid),
    .result_tag     (result_tag),
    .result_hit     (result_hit),
    .result_class   (result_class),
    .nonempty       (nonempty),
    .single         (single),
    .almost_full    (queue_almost_full),
    .count_drop     (count_drop),
    .read_valid     (read_valid),
    .read_class     (read_class),
    .read_data      (read_data),
    .pop_valid      (pop_valid),
    .pop_class      (pop_class),
    .count_message  (count_tx_message),
    .count_empty    (count_tx_empty)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  link_regs #(
    .SLOT_RULES (SLOT_RULES)
  ) u_regs (
    .clk                (regs_clk),
    .rst_n              (core_rst_n),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ready          (reg_ready),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .busy               (regs_busy),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_index       (access_index),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .group_sync         (group_sync),
    .frame_sync         (frame_sync),
    .sweep_done         (sweep_done),
    .running            (running),
    .count_message      (count_message),
    .count_empty        (count_empty),
    .count_route_miss   (count_route_miss),
    .count_missing_idle (count_missing_idle),
    .count_code_error   (count_code_error),
    .count_tx_message   (count_tx_message),
    .count_tx_empty     (count_tx_empty),
    .count_drop         (count_drop),
    .levels             (levels),
    .rule_enable        (rule_enable),
    .rule_class         (rule_class),
    .rule_first         (rule_first),
    .rule_last          (rule_last),
    .rule_mask          (rule_mask),
    .rule_match         (rule_match)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 8'd0;

endmodule
