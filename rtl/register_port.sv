// ============================================================================
// register_port.sv  AXI4-Lite register port and register bus
// ============================================================================

module register_port (
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic [15:2]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [15:2]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,

  output logic [3:0]       reg_valid,
  output logic             reg_write,
  output logic [9:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_ready,
  input  logic [3:0][31:0] reg_rdata,
  input  logic [3:0]       reg_error,

  output logic [3:0]       link_enable,
  output logic [3:0]       lane_power_down,
  output logic [7:0]       link_rate,
  output logic [3:0][6:0]  preset_word,
  output logic [3:0][12:0] preset_group,
  input  logic [3:0]       link_running,
  input  logic [3:0]       lane_sync,
  input  logic [31:0]      frame_count,
  input  logic [3:0][7:0]  frame_latency,
  input  logic [4:0][3:0]  drop_count,
  input  logic [5:0]       latency_sample,
  input  logic             latency_valid,
  input  logic [3:0]       tx_overflow,
  input  logic [3:0]       tx_underflow,
  input  logic [3:0]       rx_overflow
);

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] ID     = 32'h5250_3341;

  // ==========================================================================
  // Reset views for the hand-over registers
  // ==========================================================================

  logic axi_sees_axi_reset_n;
  logic axi_sees_core_reset_n;
  logic core_sees_core_reset_n;
  logic core_sees_axi_reset_n;
  logic axi_clear;
  logic core_clear;
  logic core_in_reset;

  sync_bit #(.RESET_VALUE(1'b0)) u_axi_axi_reset (
    .clk   (axi_clk),
    .rst_n (1'b1),
    .d     (axi_rst_n),
    .q     (axi_sees_axi_reset_n)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_axi_core_reset (
    .clk   (axi_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (axi_sees_core_reset_n)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_core_core_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_sees_core_reset_n)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_core_axi_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (axi_rst_n),
    .q     (core_sees_axi_reset_n)
  );

  assign core_in_reset = !axi_sees_core_reset_n;
  assign axi_clear     = !(axi_sees_axi_reset_n & axi_sees_core_reset_n);
  assign core_clear    = !(core_sees_core_reset_n & core_sees_axi_reset_n);

  // ==========================================================================
  // AXI side
  // ==========================================================================

  typedef enum logic [2:0] {
    AXI_IDLE,
    AXI_WRITE_ACCEPT,
    AXI_READ_ACCEPT,
    AXI_WAIT,
    AXI_WRITE_RESPONSE,
    AXI_READ_RESPONSE
  } axi_state_t;

  axi_state_t  axi_state;
  logic        axi_live;
  logic        axi_open;
  logic        accept_write;
  logic        accept_read;
  logic        issue;
  logic [1:0]  request_tag;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_wdata;
  logic [1:0]  response_tag;
  logic [31:0] response_data;
  logic        response_error;

  // The request tag is cleared two cycles after the state machine leaves reset, and a request
  // issued in between would find the response tag equal and complete with stale data
  assign axi_open     = axi_sees_axi_reset_n & axi_live;
  assign accept_write = axi_state == AXI_IDLE && s_axi_awvalid && s_axi_wvalid && axi_open;
  assign accept_read  = axi_state == AXI_IDLE && s_axi_arvalid && axi_open && !accept_write;
  assign issue        = (axi_state == AXI_WRITE_ACCEPT && s_axi_wstrb == 4'hF && !axi_clear)
                      | (axi_state == AXI_READ_ACCEPT && !axi_clear);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_live      <= 1'b0;
      axi_state     <= AXI_IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= OKAY;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= OKAY;
      s_axi_rdata   <= '0;
    end else begin
      axi_live <= 1'b1;
      case (axi_state)
        AXI_IDLE: begin
          if (accept_write) begin
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
            axi_state     <= AXI_WRITE_ACCEPT;
          end else if (accept_read) begin
            s_axi_arready <= 1'b1;
            axi_state     <= AXI_READ_ACCEPT;
          end
        end

        AXI_WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          if (issue) begin
            axi_state <= AXI_WAIT;
          end else begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= SLVERR;
            axi_state    <= AXI_WRITE_RESPONSE;
          end
        end

        AXI_READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          if (issue) begin
            axi_state <= AXI_WAIT;
          end else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= SLVERR;
            s_axi_rdata  <= '0;
            axi_state    <= AXI_READ_RESPONSE;
          end
        end

        AXI_WAIT: begin
          if (core_in_reset || response_tag == request_tag) begin
            if (request_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= (core_in_reset || response_error) ? SLVERR : OKAY;
              axi_state    <= AXI_WRITE_RESPONSE;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= (core_in_reset || response_error) ? SLVERR : OKAY;
              s_axi_rdata  <= core_in_reset ? 32'd0 : response_data;
              axi_state    <= AXI_READ_RESPONSE;
            end
          end
        end

        AXI_WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            axi_state    <= AXI_IDLE;
          end
        end

        AXI_READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            axi_state    <= AXI_IDLE;
          end
        end

        default: begin
          axi_state <= AXI_IDLE;
        end
      endcase
    end
  end

  // Hand-over request, cleared on its own edge while either side is in reset.
  // The request loads as the transfer is accepted, and the tag steps one edge
  // later from a state that axi_rst_n clears at once. A reset before the load
  // edge has then stopped the step, and one just before the step edge finds the
  // request settled, so the core takes all of it or none.
  always_ff @(posedge axi_clk) begin
    if (axi_clear) begin
      request_tag <= '0;
    end else if (issue) begin
      request_tag <= request_tag + 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (accept_write) begin
      request_write   <= 1'b1;
      request_address <= s_axi_awaddr;
      request_wdata   <= s_axi_wdata;
    end else if (accept_read) begin
      request_write   <= 1'b0;
      request_address <= s_axi_araddr;
    end
  end

  // ==========================================================================
  // Core side access engine
  // ==========================================================================

  logic [1:0]  current_tag;
  logic        detect;
  logic        busy;
  logic        stale;
  logic        response_ready;
  logic        top_access;
  logic        unmapped_access;
  logic        complete;
  logic [31:0] complete_data;
  logic        complete_error;
  logic [31:0] top_rdata;
  logic        top_error;

  assign detect = !core_clear && !busy && request_tag != current_tag;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy            <= 1'b0;
      stale           <= 1'b0;
      top_access      <= 1'b0;
      unmapped_access <= 1'b0;
      reg_valid       <= '0;
    end else if (detect) begin
      busy            <= 1'b1;
      stale           <= 1'b0;
      top_access      <= request_address[15:12] == 4'd0;
      unmapped_access <= request_address[15:12] > 4'd4;
      for (int n = 0; n < 4; n++) begin
        reg_valid[n] <= request_address[15:12] == 4'(n + 1);
      end
    end else begin
      if (core_clear && busy) begin
        stale <= 1'b1;
      end
      if (complete) begin
        busy            <= 1'b0;
        top_access      <= 1'b0;
        unmapped_access <= 1'b0;
      end
      reg_valid <= reg_valid & ~reg_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (detect) begin
      reg_write      <= request_write;
      reg_addr       <= request_address[11:2];
      reg_wdata      <= request_wdata;
    end
  end

  always_comb begin
    complete       = top_access | unmapped_access | (|(reg_valid & reg_ready));
    complete_data  = '0;
    complete_error = unmapped_access;
    if (top_access) begin
      complete_data  = top_rdata;
      complete_error = top_error;
    end
    for (int n = 0; n < 4; n++) begin
      if (reg_valid[n] && reg_ready[n]) begin
        complete_data  = reg_rdata[n];
        complete_error = reg_error[n];
      end
    end
  end

  // The response tag steps one edge after the data load, from a flag that
  // core_rst_n clears at once, so the AXI side never takes data that the reset
  // upset. The clear leaves an error, because an open request whose tag the
  // cleared tag matches must end with SLVERR.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_ready <= 1'b0;
    end else begin
      response_ready <= complete && !stale && !core_clear;
    end
  end

  // A completion that began before a reset of either side is dropped
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      current_tag    <= '0;
      response_tag   <= '0;
      response_data  <= '0;
      response_error <= 1'b1;
    end else begin
      if (detect) begin
        current_tag <= request_tag;
      end
      if (complete && !stale) begin
        response_data  <= complete_data;
        response_error <= complete_error;
      end
      if (response_ready) begin
        response_tag <= current_tag;
      end
    end
  end

  // ==========================================================================
  // Top registers
  // ==========================================================================

  logic [11:0]      offset;
  logic             top_write;
  logic [4:0][31:0] drop_counter;
  logic [5:0]       latency_maximum;
  logic [7:0]       tx_status;
  logic [3:0]       rx_status;

  assign offset    = {reg_addr, 2'b00};
  assign top_write = top_access & reg_write;

  always_comb begin
    top_rdata = '0;
    top_error = 1'b0;
    case (offset)
      12'h000: top_rdata = ID;
      12'h004: top_rdata = {20'd0, lane_power_down, 4'd0, link_enable};
      12'h008: top_rdata = {24'd0, link_rate};
      12'h00C: top_rdata = {20'd0, lane_sync, 4'd0, link_running};
      12'h010: top_rdata = {3'd0, preset_group[0], 9'd0, preset_word[0]};
      12'h014: top_rdata = {3'd0, preset_group[1], 9'd0, preset_word[1]};
      12'h018: top_rdata = {3'd0, preset_group[2], 9'd0, preset_word[2]};
      12'h01C: top_rdata = {3'd0, preset_group[3], 9'd0, preset_word[3]};
      12'h020: top_rdata = frame_count;
      12'h030: top_rdata = drop_counter[0];
      12'h034: top_rdata = drop_counter[1];
      12'h038: top_rdata = drop_counter[2];
      12'h03C: top_rdata = drop_counter[3];
      12'h040: top_rdata = drop_counter[4];
      12'h050: top_rdata = {24'd0, tx_status};
      12'h054: top_rdata = {28'd0, rx_status};
      12'h060: top_rdata = {24'd0, frame_latency[0]};
      12'h064: top_rdata = {24'd0, frame_latency[1]};
      12'h068: top_rdata = {24'd0, frame_latency[2]};
      12'h06C: top_rdata = {24'd0, frame_latency[3]};
      12'h070: top_rdata = {26'd0, latency_maximum};
      default: top_error = 1'b1;
    endcase
  end

  // Control registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_enable     <= '0;
      lane_power_down <= 4'hF;
      link_rate       <= '0;
      preset_word     <= '0;
      preset_group    <= '0;
    end else if (top_write) begin
      case (offset)
        12'h004: begin
          link_enable     <= reg_wdata[3:0];
          lane_power_down <= reg_wdata[11:8];
        end
        12'h008: link_rate <= reg_wdata[7:0];
        12'h010: {preset_group[0], preset_word[0]} <= {reg_wdata[28:16], reg_wdata[6:0]};
        12'h014: {preset_group[1], preset_word[1]} <= {reg_wdata[28:16], reg_wdata[6:0]};
        12'h018: {preset_group[2], preset_word[2]} <= {reg_wdata[28:16], reg_wdata[6:0]};
        12'h01C: {preset_group[3], preset_word[3]} <= {reg_wdata[28:16], reg_wdata[6:0]};
        default: ;
      endcase
    end
  end

  // Counters and flags; a clearing write keeps the event of its own cycle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_counter    <= '0;
      latency_maximum <= '0;
      tx_status       <= '0;
      rx_status       <= '0;
    end else begin
      for (int p = 0; p < 5; p++) begin
        if (top_write && offset == 12'h030 + 12'(4 * p)) begin
          drop_counter[p] <= 32'(drop_count[p]);
        end else begin
          drop_counter[p] <= drop_counter[p] + 32'(drop_count[p]);
        end
      end

      if (top_write && offset == 12'h070) begin
        latency_maximum <= latency_valid ? latency_sample : 6'd0;
      end else if (latency_valid && latency_sample > latency_maximum) begin
        latency_maximum <= latency_sample;
      end

      if (top_write && offset == 12'h050) begin
        tx_status <= (tx_status & ~reg_wdata[7:0]) | {tx_underflow, tx_overflow};
      end else begin
        tx_status <= tx_status | {tx_underflow, tx_overflow};
      end

      if (top_write && offset == 12'h054) begin
        rx_status <= (rx_status & ~reg_wdata[3:0]) | rx_overflow;
      end else begin
        rx_status <= rx_status | rx_overflow;
      end
    end
  end

endmodule
