// ============================================================================
// link_regs.sv  Link registers, counters and slot rule storage
// ============================================================================

module link_regs #(
  parameter int SLOT_RULES = 36
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [9:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ready,
  output logic [31:0]               reg_rdata,
  output logic                      reg_error,
  output logic                      busy,

  output logic                      access_valid,
  output logic                      access_write,
  output logic [7:0]                access_index,
  output logic [15:0]               access_wdata,
  input  logic                      access_done,
  input  logic [15:0]               access_rdata,

  input  logic                      group_sync,
  input  logic                      frame_sync,
  input  logic                      sweep_done,
  input  logic                      running,

  input  logic                      count_message,
  input  logic                      count_empty,
  input  logic                      count_route_miss,
  input  logic                      count_missing_idle,
  input  logic                      count_code_error,
  input  logic                      count_tx_message,
  input  logic                      count_tx_empty,
  input  logic [7:0]                count_drop,
  input  logic [47:0]               levels,

  output logic [SLOT_RULES-1:0]     rule_enable,
  output logic [3*SLOT_RULES-1:0]   rule_class,
  output logic [5*SLOT_RULES-1:0]   rule_first,
  output logic [5*SLOT_RULES-1:0]   rule_last,
  output logic [13*SLOT_RULES-1:0]  rule_mask,
  output logic [13*SLOT_RULES-1:0]  rule_match
);

  localparam int COUNTERS = 14;

  // Counter numbers
  localparam int RX_MESSAGES = 0;
  localparam int RX_EMPTY    = 1;
  localparam int ROUTE_MISS  = 2;
  localparam int SYNC_ERRORS = 3;
  localparam int TX_MESSAGES = 4;
  localparam int TX_EMPTY    = 5;
  localparam int QUEUE_DROP  = 6;

  // Word addresses
  localparam logic [9:0] ADDR_STATUS  = 10'h000;
  localparam logic [9:0] ADDR_COUNTER = 10'h004;
  localparam logic [9:0] ADDR_DROP    = 10'h010;
  localparam logic [9:0] ADDR_LEVEL   = 10'h018;
  localparam logic [9:0] ADDR_RULE    = 10'h040;
  localparam logic [9:0] ADDR_ROUTE   = 10'h200;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SELECT,
    ROUTE,
    RESPOND
  } access_state_t;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  access_state_t state;
  logic [9:0]    addr;
  logic          write;
  logic [28:0]   wdata;
  logic [3:0]    unused_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr  <= 10'd0;
      write <= 1'b0;
      wdata <= 29'd0;
    end else if (state == IDLE && reg_valid && !reg_ready) begin
      addr  <= reg_addr;
      write <= reg_write;
      wdata <= reg_wdata[28:0];
    end
  end

  assign unused_wdata = {reg_wdata[31:29], wdata[14]};

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       is_status;
  logic       is_counter;
  logic       is_level;
  logic       is_rule;
  logic       is_route;
  logic [3:0] counter_index;
  logic [5:0] rule_index;
  logic [6:0] rule_offset;
  logic [2:0] level_index;
  logic       counter_found;
  logic [3:0] counter_found_index;

  always_comb begin
    counter_found       = 1'b0;
    counter_found_index = 4'd0;
    if (addr >= ADDR_COUNTER && addr < ADDR_COUNTER + 10'd6) begin
      counter_found       = 1'b1;
      counter_found_index = 4'(addr - ADDR_COUNTER);
    end
    if (addr >= ADDR_DROP && addr < ADDR_DROP + 10'd8) begin
      counter_found       = 1'b1;
      counter_found_index = 4'(QUEUE_DROP) + {1'b0, addr[2:0]};
    end
  end

  // Rule words lie at 0x40 to 0x87, so adding 0x40 modulo 128 subtracts the base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_status     <= 1'b0;
      is_counter    <= 1'b0;
      is_level      <= 1'b0;
      is_rule       <= 1'b0;
      is_route      <= 1'b0;
      counter_index <= 4'd0;
      rule_offset   <= 7'd0;
    end else if (state == DECODE) begin
      is_status     <= (addr == ADDR_STATUS);
      is_counter    <= counter_found;
      is_level      <= (addr >= ADDR_LEVEL) && (addr < ADDR_LEVEL + 10'd8);
      is_rule       <= (addr >= ADDR_RULE) && (addr < ADDR_RULE + 10'(2 * SLOT_RULES));
      is_route      <= (addr >= ADDR_ROUTE) && (addr < ADDR_ROUTE + 10'd256);
      counter_index <= counter_found_index;
      rule_offset   <= addr[6:0] + 7'h40;
    end
  end

  assign rule_index  = rule_offset[6:1];
  assign level_index = addr[2:0];

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [15:0] counter_low   [COUNTERS];
  logic [15:0] counter_high  [COUNTERS];
  logic        counter_carry [COUNTERS];
  logic [16:0] low_sum       [COUNTERS];
  logic [1:0]  counter_event [COUNTERS];
  logic        clear_counter;
  logic        carry_pending;
  logic        sync_loss;

  assign clear_counter = (state == SELECT) & write & is_counter & ~carry_pending;

  // The missing idle byte that ends group sync clears group_sync at the same
  // edge, so it is counted once more as the loss.
  assign sync_loss = count_missing_idle & ~group_sync;

  always_comb begin
    counter_event[RX_MESSAGES] = {1'b0, count_message};
    counter_event[RX_EMPTY]    = {1'b0, count_empty};
    counter_event[ROUTE_MISS]  = {1'b0, count_route_miss};
    counter_event[SYNC_ERRORS] = 2'(count_missing_idle) + 2'(sync_loss) + 2'(count_code_error);
    counter_event[TX_MESSAGES] = {1'b0, count_tx_message};
    counter_event[TX_EMPTY]    = {1'b0, count_tx_empty};
    for (int c = 0; c < 8; c++) begin
      counter_event[QUEUE_DROP + c] = {1'b0, count_drop[c]};
    end
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      low_sum[i] = {1'b0, counter_low[i]} + {15'd0, counter_event[i]};
    end
  end

  // The upper half takes the carry one cycle later, so a read waits while
  // that carry is pending. A clear and an event in the same cycle leave the
  // event counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_low[i]   <= 16'd0;
        counter_high[i]  <= 16'd0;
        counter_carry[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (clear_counter && counter_index == 4'(i)) begin
          counter_low[i]   <= {14'd0, counter_event[i]};
          counter_high[i]  <= 16'd0;
          counter_carry[i] <= 1'b0;
        end else begin
          counter_low[i]   <= low_sum[i][15:0];
          counter_high[i]  <= counter_high[i] + {15'd0, counter_carry[i]};
          counter_carry[i] <= low_sum[i][16];
        end
      end
    end
  end

  always_comb begin
    carry_pending = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_index == 4'(i) && counter_carry[i]) begin
        carry_pending = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Slot rules
  // ==========================================================================

  logic write_rule;

  assign write_rule = (state == SELECT) & write & is_rule;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_enable <= '0;
      rule_class  <= '0;
      rule_first  <= '0;
      rule_last   <= '0;
      rule_mask   <= '0;
      rule_match  <= '0;
    end else if (write_rule) begin
      for (int r = 0; r < SLOT_RULES; r++) begin
        if (rule_index == 6'(r)) begin
          if (!addr[0]) begin
            rule_enable[r]        <= wdata[0];
            rule_class[3*r +: 3]  <= wdata[3:1];
            rule_first[5*r +: 5]  <= wdata[8:4];
            rule_last[5*r +: 5]   <= wdata[13:9];
          end else begin
            rule_mask[13*r +: 13]  <= wdata[12:0];
            rule_match[13*r +: 13] <= wdata[28:16];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Read selection
  // ==========================================================================

  logic [31:0] rule_word [2*SLOT_RULES];
  logic [31:0] selected;
  logic        selected_error;

  always_comb begin
    for (int r = 0; r < SLOT_RULES; r++) begin
      rule_word[2*r]   = {18'd0, rule_last[5*r +: 5], rule_first[5*r +: 5], rule_class[3*r +: 3], rule_enable[r]};
      rule_word[2*r+1] = {3'd0, rule_match[13*r +: 13], 3'd0, rule_mask[13*r +: 13]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected       <= 32'd0;
      selected_error <= 1'b0;
    end else if (state == SELECT) begin
      selected_error <= ~(is_status | is_counter | is_level | is_rule | is_route);
      if (is_status) begin
        selected <= {28'd0, running, sweep_done, frame_sync, group_sync};
      end else if (is_counter) begin
        selected <= 32'd0;
        for (int i = 0; i < COUNTERS; i++) begin
          if (counter_index == 4'(i)) begin
            selected <= {counter_high[i], counter_low[i]};
          end
        end
      end else if (is_level) begin
        selected <= {26'd0, levels[6*level_index +: 6]};
      end else if (is_rule) begin
        selected <= 32'd0;
        for (int w = 0; w < 2 * SLOT_RULES; w++) begin
          if (rule_offset == 7'(w)) begin
            selected <= rule_word[w];
          end
        end
      end else begin
        selected <= 32'd0;
      end
    end else if (state == ROUTE && access_done) begin
      selected <= {16'd0, access_rdata};
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_index <= 8'd0;
      access_wdata <= 16'd0;
      reg_ready    <= 1'b0;
      reg_rdata    <= 32'd0;
      reg_error    <= 1'b0;
    end else begin
      reg_ready <= 1'b0;
      case (state)
        IDLE: begin
          if (reg_valid && !reg_ready) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= SELECT;
        end

        SELECT: begin
          if (is_route) begin
            state        <= ROUTE;
            access_valid <= 1'b1;
            access_write <= write;
            access_index <= addr[7:0];
            access_wdata <= {wdata[15], 7'd0, wdata[7:0]};
          end else if (!(is_counter && carry_pending)) begin
            state <= RESPOND;
          end
        end

        ROUTE: begin
          if (access_done) begin
            access_valid <= 1'b0;
            state        <= RESPOND;
          end
        end

        default: begin
          state     <= IDLE;
          reg_ready <= 1'b1;
          reg_rdata <= selected_error ? 32'd0 : selected;
          reg_error <= selected_error;
        end
      endcase
    end
  end

  assign busy = (state != IDLE) | reg_ready;

endmodule
