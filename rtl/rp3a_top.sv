// ============================================================================
// rp3a_top.sv  RP3 message aggregator top level
// ============================================================================

module rp3a_top (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         phy_rst_n,
  input  logic         frame_pulse,

  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic [159:0] bb_in_data,
  input  logic         bb_in_valid,
  output logic         bb_in_ready,
  output logic [159:0] bb_out_data,
  output logic         bb_out_valid,
  input  logic         bb_out_ready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out,

  input  logic [3:0]   phy_rxp,
  input  logic [3:0]   phy_rxn,
  output logic [3:0]   phy_txp,
  output logic [3:0]   phy_txn
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic axi_clock;
  logic phy_word_clk;
  logic phy_clock;
  logic xbar_clk;
  logic core_reset_n;
  logic axi_reset_n;
  logic phy_reset_n;
  logic xbar_clock_enable;

  // Shift mode clocks the AXI and PHY domains from core_clk
  clock_mux u_axi_clock_mux (
    .clk0   (axi_clk),
    .clk1   (core_clk),
    .select (scan_mode),
    .clk    (axi_clock)
  );

  clock_mux u_phy_clock_mux (
    .clk0   (phy_word_clk),
    .clk1   (core_clk),
    .select (scan_mode),
    .clk    (phy_clock)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clock),
    .rst_n_in  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (axi_reset_n)
  );

  reset_sync u_phy_reset (
    .clk       (phy_clock),
    .rst_n_in  (phy_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (phy_reset_n)
  );

  clock_gate u_xbar_gate (
    .clk         (core_clk),
    .enable      (xbar_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (xbar_clk)
  );

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  logic [3:0]        link_enable;
  logic [3:0]        link_running;
  logic [3:0]        lane_power_down;
  logic [7:0]        link_rate;
  logic [3:0]        lane_sync;
  logic [3:0][6:0]   preset_word;
  logic [3:0][12:0]  preset_group;
  logic [31:0]       frame_count;
  logic [3:0][7:0]   frame_latency;
  logic [3:0]        frame_start_write;
  logic [3:0]        tx_overflow;
  logic [3:0]        tx_underflow;
  logic [3:0]        rx_overflow;

  logic [3:0]        reg_valid;
  logic              reg_write;
  logic [9:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic [3:0]        reg_ready;
  logic [3:0][31:0]  reg_rdata;
  logic [3:0]        reg_error;

  logic [3:0]        ft_tick;
  logic [3:0][6:0]   ft_word;
  logic [3:0][12:0]  ft_group;
  logic [3:0]        ft_frame_start;
  logic [3:0]        ft_group_last;
  logic [3:0][12:0]  ft_group_load;

  logic [3:0][31:0]  link_rx_data;
  logic [3:0][3:0]   link_rx_k;
  logic [3:0]        link_rx_valid;
  logic [3:0][31:0]  link_tx_data;
  logic [3:0][3:0]   link_tx_k;
  logic [3:0]        link_tx_valid;

  logic [3:0][159:0] egress_data;
  logic [3:0]        egress_valid;
  logic [3:0][159:0] ingress_data;
  logic [3:0]        ingress_valid;
  logic [3:0][7:0]   queue_almost_full;

  logic [159:0]      xbar_in_data;
  logic              xbar_in_valid;
  logic [2:0]        xbar_in_count;
  logic [159:0]      xbar_out_data;
  logic              xbar_out_valid;
  logic              xbar_out_pop;
  logic              port_idle;
  logic              accept_enable;
  logic [4:0][3:0]   drop_count;
  logic [5:0]        latency_sample;
  logic              latency_valid;

  logic [3:0][31:0]  phy_rx_data;
  logic [3:0][3:0]   phy_rx_k;
  logic [3:0]        phy_rx_valid;
  logic [3:0]        phy_rx_sync;
  logic [3:0]        phy_tx_load;
  logic [3:0][31:0]  phy_tx_data;
  logic [3:0][3:0]   phy_tx_k;
  logic [7:0]        phy_rate;
  logic [3:0]        phy_power_down;

  assign scan_out[47:32] = '0;

  // ==========================================================================
  // Register port
  // ==========================================================================

  register_port u_register_port (
    .axi_clk         (axi_clock),
    .axi_rst_n       (axi_reset_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .s_axi_awaddr    (s_axi_awaddr[15:2]),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr[15:2]),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ready       (reg_ready),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .link_enable     (link_enable),
    .lane_power_down (lane_power_down),
    .link_rate       (link_rate),
    .preset_word     (preset_word),
    .preset_group    (preset_group),
    .link_running    (link_running),
    .lane_sync       (lane_sync),
    .frame_count     (frame_count),
    .frame_latency   (frame_latency),
    .drop_count      (drop_count),
    .latency_sample  (latency_sample),
    .latency_valid   (latency_valid),
    .tx_overflow     (tx_overflow),
    .tx_underflow    (tx_underflow),
    .rx_overflow     (rx_overflow)
  );

  // ==========================================================================
  // Frame timing
  // ==========================================================================

  frame_timing u_frame_timing (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .frame_pulse       (frame_pulse),
    .link_rate         (link_rate),
    .preset_word       (preset_word),
    .preset_group      (preset_group),
    .frame_start_write (frame_start_write),
    .ft_tick           (ft_tick),
    .ft_word           (ft_word),
    .ft_group          (ft_group),
    .ft_frame_start    (ft_frame_start),
    .ft_group_last     (ft_group_last),
    .ft_group_load     (ft_group_load),
    .frame_count       (frame_count),
    .frame_latency     (frame_latency)
  );

  // ==========================================================================
  // Crossbar and baseband port
  // ==========================================================================

  message_crossbar u_crossbar (
    .core_clk          (core_clk),
    .xbar_clk          (xbar_clk),
    .core_rst_n        (core_reset_n),
    .link_enable       (link_enable),
    .link_running      (link_running),
    .frame_start       (ft_frame_start),
    .egress_data       (egress_data),
    .egress_valid      (egress_valid),
    .ingress_data      (ingress_data),
    .ingress_valid     (ingress_valid),
    .queue_almost_full (queue_almost_full),
    .bb_in_data        (xbar_in_data),
    .bb_in_valid       (xbar_in_valid),
    .bb_in_count       (xbar_in_count),
    .bb_out_data       (xbar_out_data),
    .bb_out_valid      (xbar_out_valid),
    .bb_out_pop        (xbar_out_pop),
    .port_idle         (port_idle),
    .clock_enable      (xbar_clock_enable),
    .accept_enable     (accept_enable),
    .drop_count        (drop_count),
    .latency_sample    (latency_sample),
    .latency_valid     (latency_valid)
  );

  baseband_port u_baseband_port (
    .xbar_clk       (xbar_clk),
    .core_rst_n     (core_reset_n),
    .accept_enable  (accept_enable),
    .bb_in_data     (bb_in_data),
    .bb_in_valid    (bb_in_valid),
    .bb_in_ready    (bb_in_ready),
    .bb_out_data    (bb_out_data),
    .bb_out_valid   (bb_out_valid),
    .bb_out_ready   (bb_out_ready),
    .xbar_in_data   (xbar_in_data),
    .xbar_in_valid  (xbar_in_valid),
    .xbar_in_count  (xbar_in_count),
    .xbar_out_data  (xbar_out_data),
    .xbar_out_valid (xbar_out_valid),
    .xbar_out_pop   (xbar_out_pop),
    .port_idle      (port_idle)
  );

  // ==========================================================================
  // PHY adapter and PHY
  // ==========================================================================

  phy_adapter u_phy_adapter (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .phy_clk           (phy_clock),
    .phy_rst_n         (phy_reset_n),
    .scan_en           (scan_en),
    .phy_rx_data       (phy_rx_data),
    .phy_rx_k          (phy_rx_k),
    .phy_rx_valid      (phy_rx_valid),
    .phy_rx_sync       (phy_rx_sync),
    .phy_tx_load       (phy_tx_load),
    .phy_tx_data       (phy_tx_data),
    .phy_tx_k          (phy_tx_k),
    .phy_rate          (phy_rate),
    .phy_power_down    (phy_power_down),
    .rx_data           (link_rx_data),
    .rx_k              (link_rx_k),
    .rx_valid          (link_rx_valid),
    .tx_data           (link_tx_data),
    .tx_k              (link_tx_k),
    .tx_valid          (link_tx_valid),
    .link_enable       (link_enable),
    .link_running      (link_running),
    .link_rate         (link_rate),
    .lane_power_down   (lane_power_down),
    .lane_sync         (lane_sync),
    .frame_start_write (frame_start_write),
    .tx_overflow       (tx_overflow),
    .tx_underflow      (tx_underflow),
    .rx_overflow       (rx_overflow)
  );

  serdes_phy u_phy (
    .word_clk   (phy_word_clk),
    .rx_data    (phy_rx_data),
    .rx_k       (phy_rx_k),
    .rx_valid   (phy_rx_valid),
    .rx_sync    (phy_rx_sync),
    .tx_data    (phy_tx_data),
    .tx_k       (phy_tx_k),
    .tx_load    (phy_tx_load),
    .rate       (phy_rate),
    .power_down (phy_power_down),
    .rxp        (phy_rxp),
    .rxn        (phy_rxn),
    .txp        (phy_txp),
    .txn        (phy_txn)
  );

  // ==========================================================================
  // Link partitions
  // ==========================================================================

  rp3a_link u_link0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .link_enable       (link_enable[0]),
    .link_running      (link_running[0]),
    .rx_data           (link_rx_data[0]),
    .rx_k              (link_rx_k[0]),
    .rx_valid          (link_rx_valid[0]),
    .tx_data           (link_tx_data[0]),
    .tx_k              (link_tx_k[0]),
    .tx_valid          (link_tx_valid[0]),
    .ft_tick           (ft_tick[0]),
    .ft_word           (ft_word[0]),
    .ft_group          (ft_group[0]),
    .ft_frame_start    (ft_frame_start[0]),
    .ft_group_last     (ft_group_last[0]),
    .ft_group_load     (ft_group_load[0]),
    .egress_data       (egress_data[0]),
    .egress_valid      (egress_valid[0]),
    .ingress_data      (ingress_data[0]),
    .ingress_valid     (ingress_valid[0]),
    .queue_almost_full (queue_almost_full[0]),
    .reg_valid         (reg_valid[0]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ready         (reg_ready[0]),
    .reg_rdata         (reg_rdata[0]),
    .reg_error         (reg_error[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  rp3a_link u_link1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .link_enable       (link_enable[1]),
    .link_running      (link_running[1]),
    .rx_data           (link_rx_data[1]),
    .rx_k              (link_rx_k[1]),
    .rx_valid          (link_rx_valid[1]),
    .tx_data           (link_tx_data[1]),
    .tx_k              (link_tx_k[1]),
    .tx_valid          (link_tx_valid[1]),
    .ft_tick           (ft_tick[1]),
    .ft_word           (ft_word[1]),
    .ft_group          (ft_group[1]),
    .ft_frame_start    (ft_frame_start[1]),
    .ft_group_last     (ft_group_last[1]),
    .ft_group_load     (ft_group_load[1]),
    .egress_data       (egress_data[1]),
    .egress_valid      (egress_valid[1]),
    .ingress_data      (ingress_data[1]),
    .ingress_valid     (ingress_valid[1]),
    .queue_almost_full (queue_almost_full[1]),
    .reg_valid         (reg_valid[1]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ready         (reg_ready[1]),
    .reg_rdata         (reg_rdata[1]),
    .reg_error         (reg_error[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  rp3a_link u_link2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .link_enable       (link_enable[2]),
    .link_running      (link_running[2]),
    .rx_data           (link_rx_data[2]),
    .rx_k              (link_rx_k[2]),
    .rx_valid          (link_rx_valid[2]),
    .tx_data           (link_tx_data[2]),
    .tx_k              (link_tx_k[2]),
    .tx_valid          (link_tx_valid[2]),
    .ft_tick           (ft_tick[2]),
    .ft_word           (ft_word[2]),
    .ft_group          (ft_group[2]),
    .ft_frame_start    (ft_frame_start[2]),
    .ft_group_last     (ft_group_last[2]),
    .ft_group_load     (ft_group_load[2]),
    .egress_data       (egress_data[2]),
    .egress_valid      (egress_valid[2]),
    .ingress_data      (ingress_data[2]),
    .ingress_valid     (ingress_valid[2]),
    .queue_almost_full (queue_almost_full[2]),
    .reg_valid         (reg_valid[2]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ready         (reg_ready[2]),
    .reg_rdata         (reg_rdata[2]),
    .reg_error         (reg_error[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  rp3a_link u_link3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .link_enable       (link_enable[3]),
    .link_running      (link_running[3]),
    .rx_data           (link_rx_data[3]),
    .rx_k              (link_rx_k[3]),
    .rx_valid          (link_rx_valid[3]),
    .tx_data           (link_tx_data[3]),
    .tx_k              (link_tx_k[3]),
    .tx_valid          (link_tx_valid[3]),
    .ft_tick           (ft_tick[3]),
    .ft_word           (ft_word[3]),
    .ft_group          (ft_group[3]),
    .ft_frame_start    (ft_frame_start[3]),
    .ft_group_last     (ft_group_last[3]),
    .ft_group_load     (ft_group_load[3]),
    .egress_data       (egress_data[3]),
    .egress_valid      (egress_valid[3]),
    .ingress_data      (ingress_data[3]),
    .ingress_valid     (ingress_valid[3]),
    .queue_almost_full (queue_almost_full[3]),
    .reg_valid         (reg_valid[3]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ready         (reg_ready[3]),
    .reg_rdata         (reg_rdata[3]),
    .reg_error         (reg_error[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

endmodule
