// ============================================================================
// phy_adapter.sv  PHY lane crossing FIFOs and lane control
// ============================================================================

module phy_adapter (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             phy_clk,
  input  logic             phy_rst_n,
  input  logic             scan_en,

  input  logic [3:0][31:0] phy_rx_data,
  input  logic [3:0][3:0]  phy_rx_k,
  input  logic [3:0]       phy_rx_valid,
  input  logic [3:0]       phy_rx_sync,
  input  logic [3:0]       phy_tx_load,
  output logic [3:0][31:0] phy_tx_data,
  output logic [3:0][3:0]  phy_tx_k,
  output logic [7:0]       phy_rate,
  output logic [3:0]       phy_power_down,

  output logic [3:0][31:0] rx_data,
  output logic [3:0][3:0]  rx_k,
  output logic [3:0]       rx_valid,
  input  logic [3:0][31:0] tx_data,
  input  logic [3:0][3:0]  tx_k,
  input  logic [3:0]       tx_valid,

  input  logic [3:0]       link_enable,
  input  logic [3:0]       link_running,
  input  logic [7:0]       link_rate,
  input  logic [3:0]       lane_power_down,

  output logic [3:0]       lane_sync,
  output logic [3:0]       frame_start_write,
  output logic [3:0]       tx_overflow,
  output logic [3:0]       tx_underflow,
  output logic [3:0]       rx_overflow
);

  localparam int TX_DEPTH    = 16;
  localparam int START_LEVEL = 6;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [4:0] to_gray5(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] from_gray5(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ==========================================================================
  // Crossing clears
  // ==========================================================================

  // Both sides clear on their own edge when either reset asserts, so no pointer jumps mid-cycle
  logic core_sees_core_reset_n;
  logic core_sees_phy_reset_n;
  logic phy_sees_core_reset_n;
  logic phy_sees_phy_reset_n;
  logic core_clear;
  logic phy_clear;

  sync_bit #(.RESET_VALUE(1'b0)) u_core_core_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_sees_core_reset_n)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_core_phy_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (phy_rst_n),
    .q     (core_sees_phy_reset_n)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_phy_core_reset (
    .clk   (phy_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (phy_sees_core_reset_n)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_phy_phy_reset (
    .clk   (phy_clk),
    .rst_n (1'b1),
    .d     (phy_rst_n),
    .q     (phy_sees_phy_reset_n)
  );

  assign core_clear = !(core_sees_core_reset_n & core_sees_phy_reset_n);
  assign phy_clear  = !(phy_sees_core_reset_n & phy_sees_phy_reset_n);

  // ==========================================================================
  // Link restart
  // ==========================================================================

  logic [3:0] core_restart;
  logic [3:0] phy_restart;
  logic [3:0] core_lane_clear;
  logic [3:0] phy_lane_clear;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_restart <= '0;
    end else begin
      core_restart <= link_enable & ~link_running;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_restart
    sync_bit #(.RESET_VALUE(1'b0)) u_restart (
      .clk   (phy_clk),
      .rst_n (phy_rst_n),
      .d     (core_restart[n]),
      .q     (phy_restart[n])
    );
  end

  assign core_lane_clear = {4{core_clear}} | core_restart;
  assign phy_lane_clear  = {4{phy_clear}} | phy_restart;

  // ==========================================================================
  // Idle clock gates
  // ==========================================================================

  logic       core_gate_enable;
  logic       phy_gate_enable;
  logic       fifo_core_clk;
  logic       fifo_phy_clk;
  logic [3:0] core_busy;
  logic [3:0] capture_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_gate_enable <= 1'b1;
    end else begin
      core_gate_enable <= core_clear | (|link_enable) | (|link_running) | (|core_busy);
    end
  end

  always_ff @(posedge phy_clk or negedge phy_rst_n) begin
    if (!phy_rst_n) begin
      phy_gate_enable <= 1'b1;
    end else begin
      phy_gate_enable <= phy_clear | (|phy_restart) | ~&phy_power_down | (|capture_valid);
    end
  end

  clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (fifo_core_clk)
  );

  clock_gate u_phy_gate (
    .clk         (phy_clk),
    .enable      (phy_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (fifo_phy_clk)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar n = 0; n < 4; n++) begin : g_lane

    // ------------------------------------------------------------------------
    // Receive capture, ungated
    // ------------------------------------------------------------------------

    logic [35:0] capture_word;
    logic [3:0]  rx_read_gray;
    logic [4:0]  tx_read_gray;

    always_ff @(posedge phy_clk or negedge phy_rst_n) begin
      if (!phy_rst_n) begin
        capture_valid[n] <= 1'b0;
      end else begin
        capture_valid[n] <= phy_rx_valid[n];
      end
    end

    always_ff @(posedge phy_clk) begin
      capture_word <= {phy_rx_k[n], phy_rx_data[n]};
    end

    // ------------------------------------------------------------------------
    // Receive FIFO, write side
    // ------------------------------------------------------------------------

    logic [7:0][36:0] rx_storage;
    logic [3:0]       rx_write_pointer;
    logic [3:0]       rx_write_gray;
    logic [3:0]       rx_read_gray_sync;
    logic [3:0]       rx_write_level;
    logic             rx_full;
    logic             rx_dropped;

    for (genvar b = 0; b < 4; b++) begin : g_rx_read_sync
      sync_bit #(.RESET_VALUE(1'b0)) u_sync (
        .clk   (phy_clk),
        .rst_n (phy_rst_n),
        .d     (rx_read_gray[b]),
        .q     (rx_read_gray_sync[b])
      );
    end

    assign rx_write_level = rx_write_pointer - from_gray(rx_read_gray_sync);
    assign rx_full        = rx_write_level == 4'd8;

    // A word lost on full is marked on the next word written (bit 36), so the
    // loss reaches the core side through the storage and needs no synchronizer
    always_ff @(posedge fifo_phy_clk) begin
      if (phy_lane_clear[n]) begin
        rx_write_pointer <= '0;
        rx_write_gray    <= '0;
        rx_dropped       <= 1'b0;
      end else if (capture_valid[n]) begin
        if (rx_full) begin
          rx_dropped <= 1'b1;
        end else begin
          rx_write_pointer <= rx_write_pointer + 1'b1;
          rx_write_gray    <= to_gray(rx_write_pointer + 1'b1);
          rx_dropped       <= 1'b0;
        end
      end
    end

    always_ff @(posedge fifo_phy_clk) begin
      if (capture_valid[n] && !rx_full) begin
        rx_storage[rx_write_pointer[2:0]] <= {rx_dropped, capture_word};
      end
    end

    // ------------------------------------------------------------------------
    // Receive FIFO, read side
    // ------------------------------------------------------------------------

    logic [3:0] rx_read_pointer;
    logic [3:0] rx_write_gray_sync;
    logic       rx_empty;

    for (genvar b = 0; b < 4; b++) begin : g_rx_write_sync
      sync_bit #(.RESET_VALUE(1'b0)) u_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (rx_write_gray[b]),
        .q     (rx_write_gray_sync[b])
      );
    end

    assign rx_empty = from_gray(rx_write_gray_sync) == rx_read_pointer;

    // Losses count only for a running link, since a disabled link's FIFO is
    // not read while the block is idle and is cleared at its restart
    always_ff @(posedge fifo_core_clk) begin
      if (core_lane_clear[n]) begin
        rx_read_pointer <= '0;
        rx_read_gray    <= '0;
        rx_valid[n]     <= 1'b0;
        rx_overflow[n]  <= 1'b0;
      end else begin
        rx_valid[n]    <= !rx_empty;
        rx_overflow[n] <= !rx_empty && rx_storage[rx_read_pointer[2:0]][36] && link_running[n];
        if (!rx_empty) begin
          rx_read_pointer <= rx_read_pointer + 1'b1;
          rx_read_gray    <= to_gray(rx_read_pointer + 1'b1);
        end
      end
    end

    always_ff @(posedge fifo_core_clk) begin
      if (!rx_empty) begin
        {rx_k[n], rx_data[n]} <= rx_storage[rx_read_pointer[2:0]][35:0];
      end
    end

    // ------------------------------------------------------------------------
    // Transmit pipeline registers
    // ------------------------------------------------------------------------

    logic        tx_pipe_valid;
    logic [35:0] tx_pipe_word;
    logic        tx_last_valid;
    logic [36:0] tx_last_word;

    always_ff @(posedge fifo_core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tx_pipe_valid <= 1'b0;
        tx_last_valid <= 1'b0;
      end else begin
        tx_pipe_valid <= tx_valid[n];
        tx_last_valid <= tx_pipe_valid;
      end
    end

    // Bit 36 marks the frame-start word (byte 0 is K28.7)
    always_ff @(posedge fifo_core_clk) begin
      if (tx_valid[n]) begin
        tx_pipe_word <= {tx_k[n], tx_data[n]};
      end
      if (tx_pipe_valid) begin
        tx_last_word <= {tx_pipe_word[32] && tx_pipe_word[7:0] == 8'hFC, tx_pipe_word};
      end
    end

    assign core_busy[n] = tx_pipe_valid | tx_last_valid | rx_valid[n];

    // ------------------------------------------------------------------------
    // Transmit FIFO, write side
    // ------------------------------------------------------------------------

    logic [TX_DEPTH-1:0][36:0] tx_storage;
    logic [4:0]                tx_write_pointer;
    logic [4:0]                tx_write_gray;
    logic [4:0]                tx_read_gray_sync;
    logic [4:0]                tx_write_level;
    logic                      tx_full;
    logic                      tx_skipping;
    logic                      tx_write;
    logic                      tx_resync;

    for (genvar b = 0; b < 5; b++) begin : g_tx_read_sync
      sync_bit #(.RESET_VALUE(1'b0)) u_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (tx_read_gray[b]),
        .q     (tx_read_gray_sync[b])
      );
    end

    assign tx_write_level = tx_write_pointer - from_gray5(tx_read_gray_sync);
    assign tx_full        = tx_write_level == 5'(TX_DEPTH);
    assign tx_write       = tx_last_valid & !tx_full & (!tx_skipping | tx_last_word[36]);

    // The frame latency monitor stops on the write itself
    assign frame_start_write[n] = tx_write & tx_last_word[36];

    // After an overflow, words are dropped up to the next frame-start word, where the read side restarts
    always_ff @(posedge fifo_core_clk) begin
      if (core_lane_clear[n]) begin
        tx_write_pointer <= '0;
        tx_write_gray    <= '0;
        tx_skipping      <= 1'b0;
        tx_resync        <= 1'b0;
        tx_overflow[n]   <= 1'b0;
      end else begin
        tx_overflow[n] <= tx_last_valid & tx_full & !tx_skipping;
        if (tx_write) begin
          tx_write_pointer <= tx_write_pointer + 1'b1;
          tx_write_gray    <= to_gray5(tx_write_pointer + 1'b1);
        end
        if (tx_last_valid && tx_full && !tx_skipping) begin
          tx_skipping <= 1'b1;
          tx_resync   <= !tx_resync;
        end else if (tx_write && tx_last_word[36]) begin
          tx_skipping <= 1'b0;
        end
      end
    end

    always_ff @(posedge fifo_core_clk) begin
      if (tx_write) begin
        tx_storage[tx_write_pointer[3:0]] <= tx_last_word;
      end
    end

    // ------------------------------------------------------------------------
    // Transmit FIFO, read side and launch registers
    // ------------------------------------------------------------------------

    logic [4:0]  tx_read_pointer;
    logic [4:0]  tx_write_gray_sync;
    logic [4:0]  tx_read_level;
    logic        tx_empty;
    logic [36:0] tx_head;
    logic        tx_running;
    logic        tx_resync_sync;
    logic        tx_resync_seen;
    logic        tx_underflow_toggle;
    logic        tx_pop;

    for (genvar b = 0; b < 5; b++) begin : g_tx_write_sync
      sync_bit #(.RESET_VALUE(1'b0)) u_sync (
        .clk   (phy_clk),
        .rst_n (phy_rst_n),
        .d     (tx_write_gray[b]),
        .q     (tx_write_gray_sync[b])
      );
    end

    sync_bit #(.RESET_VALUE(1'b0)) u_resync_sync (
      .clk   (phy_clk),
      .rst_n (phy_rst_n),
      .d     (tx_resync),
      .q     (tx_resync_sync)
    );

    assign tx_read_level = from_gray5(tx_write_gray_sync) - tx_read_pointer;
    assign tx_empty      = tx_read_level == 5'd0;
    assign tx_head       = tx_storage[tx_read_pointer[3:0]];

    // Waiting: words ahead of a frame-start word are discarded, which then waits for the start level
    always_comb begin
      if (tx_resync_sync != tx_resync_seen || tx_empty) begin
        tx_pop = 1'b0;
      end else if (tx_running) begin
        tx_pop = phy_tx_load[n];
      end else if (!tx_head[36]) begin
        tx_pop = 1'b1;
      end else begin
        tx_pop = phy_tx_load[n] && tx_read_level >= 5'(START_LEVEL);
      end
    end

    always_ff @(posedge fifo_phy_clk) begin
      if (phy_lane_clear[n]) begin
        tx_read_pointer     <= '0;
        tx_read_gray        <= '0;
        tx_running          <= 1'b0;
        tx_resync_seen      <= tx_resync_sync;
        tx_underflow_toggle <= 1'b0;
        {phy_tx_k[n], phy_tx_data[n]} <= '0;
      end else begin
        tx_resync_seen <= tx_resync_sync;
        if (tx_pop) begin
          tx_read_pointer <= tx_read_pointer + 1'b1;
          tx_read_gray    <= to_gray5(tx_read_pointer + 1'b1);
        end
        if (tx_resync_sync != tx_resync_seen) begin
          tx_running <= 1'b0;
        end else if (tx_running && phy_tx_load[n] && tx_empty) begin
          tx_running          <= 1'b0;
          tx_underflow_toggle <= !tx_underflow_toggle;
        end else if (tx_pop && tx_head[36]) begin
          tx_running <= 1'b1;
        end
        if (phy_tx_load[n]) begin
          if (tx_pop && (tx_running || tx_head[36])) begin
            {phy_tx_k[n], phy_tx_data[n]} <= tx_head[35:0];
          end else begin
            {phy_tx_k[n], phy_tx_data[n]} <= '0;
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Underflow event to the core
    // ------------------------------------------------------------------------

    logic underflow_sync;
    logic underflow_seen;

    sync_bit #(.RESET_VALUE(1'b0)) u_underflow_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (tx_underflow_toggle),
      .q     (underflow_sync)
    );

    // A disabled link whose lane stays powered runs its FIFO empty, which is not a fault
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        underflow_seen  <= 1'b0;
        tx_underflow[n] <= 1'b0;
      end else begin
        underflow_seen  <= underflow_sync;
        tx_underflow[n] <= underflow_sync != underflow_seen && !core_clear && link_running[n];
      end
    end

    // ------------------------------------------------------------------------
    // Lane status
    // ------------------------------------------------------------------------

    sync_bit #(.RESET_VALUE(1'b0)) u_lane_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (phy_rx_sync[n]),
      .q     (lane_sync[n])
    );
  end

  // ==========================================================================
  // Lane control word
  // ==========================================================================

  // Rate and power-down cross as one held word announced by a toggle
  logic [11:0] control_wanted;
  logic [11:0] control_hold;
  logic        control_load;
  logic        control_expect;
  logic        control_announce;
  logic        control_toggle;
  logic        control_busy;
  logic        control_sent;
  logic        control_ack;
  logic        control_toggle_sync;
  logic        control_seen;

  assign control_wanted = {lane_power_down, link_rate};
  assign control_load   = !control_busy && (!control_sent || control_wanted != control_hold);

  // No reset of its own, so core_rst_n cannot end the wait for the PHY early
  sync_bit #(.RESET_VALUE(1'b0)) u_control_ack (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (control_seen),
    .q     (control_ack)
  );

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      control_hold   <= {4'hF, 8'h00};
      control_expect <= 1'b0;
      control_toggle <= 1'b0;
      control_busy   <= 1'b0;
      control_sent   <= 1'b0;
    end else begin
      if (control_announce) begin
        control_toggle <= control_expect;
      end
      if (control_busy) begin
        if (control_ack == control_expect) begin
          control_busy <= 1'b0;
        end
      end else if (control_load) begin
        control_hold   <= control_wanted;
        control_expect <= !control_expect;
        control_busy   <= 1'b1;
        control_sent   <= 1'b1;
      end
    end
  end

  // Rate and power-down clear at once on core_rst_n, which can upset the load of
  // the word. The toggle therefore steps one edge later, from a flag that the
  // reset also clears at once. A reset before the load edge has then stopped the
  // step, and one just before the step edge finds the word settled.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control_announce <= 1'b0;
    end else begin
      control_announce <= control_load && !core_clear;
    end
  end

  sync_bit #(.RESET_VALUE(1'b0)) u_control_toggle (
    .clk   (phy_clk),
    .rst_n (phy_rst_n),
    .d     (control_toggle),
    .q     (control_toggle_sync)
  );

  always_ff @(posedge phy_clk) begin
    if (phy_clear) begin
      control_seen <= 1'b0;
    end else begin
      control_seen <= control_toggle_sync;
    end
  end

  always_ff @(posedge phy_clk or negedge phy_rst_n) begin
    if (!phy_rst_n) begin
      phy_power_down <= 4'hF;
      phy_rate       <= 8'h00;
    end else if (!phy_clear && control_toggle_sync != control_seen) begin
      {phy_power_down, phy_rate} <= control_hold;
    end
  end

endmodule
