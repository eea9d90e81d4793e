// ============================================================================
// link_slot_rules.sv  Slot rule matching with lowest-rule priority
// ============================================================================

module link_slot_rules #(
  parameter int SLOT_RULES = 36
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [SLOT_RULES-1:0]     rule_enable,
  input  logic [3*SLOT_RULES-1:0]   rule_class,
  input  logic [5*SLOT_RULES-1:0]   rule_first,
  input  logic [5*SLOT_RULES-1:0]   rule_last,
  input  logic [13*SLOT_RULES-1:0]  rule_mask,
  input  logic [13*SLOT_RULES-1:0]  rule_match,

  input  logic                      query_valid,
  input  logic [1:0]                query_tag,
  input  logic [4:0]                query_slot,
  input  logic [12:0]               query_group,

  output logic                      result_valid,
  output logic [1:0]                result_tag,
  output logic                      result_hit,
  output logic [2:0]                result_class
);

  // Balanced tree over a fixed 64 leaves, which covers the largest rule count
  localparam int LEAVES      = 64;
  localparam int GROUPS      = 8;
  localparam int GROUP_RULES = LEAVES / GROUPS;
  localparam int GROUPS_USED = (SLOT_RULES + GROUP_RULES - 1) / GROUP_RULES;

  // ==========================================================================
  // Rule match and lowest rule in each group of eight
  // ==========================================================================

  // The classes are picked in the match cycle from the same rule words as the
  // match, so a rule written between the two cycles counts whole, old or new.
  // Only the group winners are held for the second cycle.
  logic [SLOT_RULES-1:0] hit;
  logic                  node_hit     [GROUPS-1:2*LEAVES-2];
  logic [2:0]            node_class   [GROUPS-1:2*LEAVES-2];
  logic                  group_hit    [GROUPS_USED];
  logic [2:0]            group_class  [GROUPS_USED];
  logic                  match_valid;
  logic [1:0]            match_tag;

  always_comb begin
    for (int r = 0; r < SLOT_RULES; r++) begin
      hit[r] = rule_enable[r]
             & (rule_first[5*r +: 5] <= query_slot)
             & (query_slot <= rule_last[5*r +: 5])
             & ((query_group & rule_mask[13*r +: 13]) == rule_match[13*r +: 13]);
    end
  end

  // Heap order: node i has children 2i+1 and 2i+2, the left one lower in rule number
  always_comb begin
    for (int n = 0; n < LEAVES; n++) begin
      if (n < SLOT_RULES) begin
        node_hit[LEAVES-1+n]   = hit[n];
        node_class[LEAVES-1+n] = rule_class[3*n +: 3];
      end else begin
        node_hit[LEAVES-1+n]   = 1'b0;
        node_class[LEAVES-1+n] = 3'd0;
      end
    end
    for (int n = LEAVES - 2; n >= GROUPS - 1; n--) begin
      node_hit[n]   = node_hit[2*n+1] | node_hit[2*n+2];
      node_class[n] = node_hit[2*n+1] ? node_class[2*n+1] : node_class[2*n+2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS_USED; g++) begin
        group_hit[g]   <= 1'b0;
        group_class[g] <= 3'd0;
      end
      match_valid <= 1'b0;
      match_tag   <= 2'd0;
    end else begin
      for (int g = 0; g < GROUPS_USED; g++) begin
        group_hit[g]   <= node_hit[GROUPS-1+g];
        group_class[g] <= node_class[GROUPS-1+g];
      end
      match_valid <= query_valid;
      match_tag   <= query_tag;
    end
  end

  // ==========================================================================
  // Lowest matching group
  // ==========================================================================

  logic       top_hit   [2*GROUPS-1];
  logic [2:0] top_class [2*GROUPS-1];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      if (g < GROUPS_USED) begin
        top_hit[GROUPS-1+g]   = group_hit[g];
        top_class[GROUPS-1+g] = group_class[g];
      end else begin
        top_hit[GROUPS-1+g]   = 1'b0;
        top_class[GROUPS-1+g] = 3'd0;
      end
    end
    for (int n = GROUPS - 2; n >= 0; n--) begin
      top_hit[n]   = top_hit[2*n+1] | top_hit[2*n+2];
      top_class[n] = top_hit[2*n+1] ? top_class[2*n+1] : top_class[2*n+2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_tag   <= 2'd0;
      result_hit   <= 1'b0;
      result_class <= 3'd0;
    end else begin
      result_valid <= match_valid;
      result_tag   <= match_tag;
      result_hit   <= top_hit[0];
      result_class <= top_class[0];
    end
  end

endmodule
