// ============================================================================
// scan_link_tb.sv  Scan flush of the routed link partition
// ============================================================================

module scan_link_tb #(
  parameter int CHAINS = 8
);
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Ports
  // ==========================================================================
  // Functional inputs stay unknown, so that any path from them into a chain
  // shows as X at scan_out.
  logic              core_clk;
  logic              core_rst_n        = 1'b1;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic              ft_frame_start    = 'x;
  logic              ft_tick           = 'x;
  logic [12:0]       ft_group          = 'x;
  logic [6:0]        ft_word           = 'x;
  logic [12:0]       ft_group_load     = 'x;
  logic              ft_group_last     = 'x;
  logic              link_enable       = 'x;
  logic              link_running;
  logic              rx_valid          = 'x;
  logic [31:0]       rx_data           = 'x;
  logic [3:0]        rx_k              = 'x;
  logic              tx_valid;
  logic [31:0]       tx_data;
  logic [3:0]        tx_k;
  logic              egress_valid;
  logic [159:0]      egress_data;
  logic              ingress_valid     = 'x;
  logic [159:0]      ingress_data      = 'x;
  logic [7:0]        queue_almost_full;
  logic              reg_valid         = 'x;
  logic              reg_write         = 'x;
  logic [9:0]        reg_addr          = 'x;
  logic [31:0]       reg_wdata         = 'x;
  logic              reg_ready;
  logic [31:0]       reg_rdata;
  logic              reg_error;

  rp3a_link dut (.*);

  scan_flush #(.CHAINS(CHAINS)) flush (.*);

  // A hung run is a failure
  initial begin
    #(100us);
    $fatal(1, "scan: FAIL  run did not end");
  end

endmodule
