// ============================================================================
// scan_top_tb.sv  Scan flush of the routed top with its partitions
// ============================================================================

module scan_top_tb #(
  parameter int CHAINS = 48
);
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Ports
  // ==========================================================================
  // scan_mode clocks every domain from core_clk and passes the port resets
  // straight to the registers, which stay released. Functional inputs stay
  // unknown, so that any path from them into a chain shows as X.
  logic              core_clk;
  logic              axi_clk       = 1'b0;
  logic              core_rst_n    = 1'b1;
  logic              axi_rst_n     = 1'b1;
  logic              phy_rst_n     = 1'b1;
  logic              frame_pulse   = 'x;

  logic [15:0]       s_axi_awaddr  = 'x;
  logic [2:0]        s_axi_awprot  = 'x;
  logic              s_axi_awvalid = 'x;
  logic              s_axi_awready;
  logic [31:0]       s_axi_wdata   = 'x;
  logic [3:0]        s_axi_wstrb   = 'x;
  logic              s_axi_wvalid  = 'x;
  logic              s_axi_wready;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_bvalid;
  logic              s_axi_bready  = 'x;
  logic [15:0]       s_axi_araddr  = 'x;
  logic [2:0]        s_axi_arprot  = 'x;
  logic              s_axi_arvalid = 'x;
  logic              s_axi_arready;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic              s_axi_rvalid;
  logic              s_axi_rready  = 'x;

  logic [159:0]      bb_in_data    = 'x;
  logic              bb_in_valid   = 'x;
  logic              bb_in_ready;
  logic [159:0]      bb_out_data;
  logic              bb_out_valid;
  logic              bb_out_ready  = 'x;

  logic              scan_en;
  logic              scan_mode     = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [3:0]        phy_rxp       = 'x;
  logic [3:0]        phy_rxn       = 'x;
  logic [3:0]        phy_txp;
  logic [3:0]        phy_txn;

  rp3a_top dut (.*);

  scan_flush #(.CHAINS(CHAINS)) flush (.*);

  // A hung run is a failure
  initial begin
    #(100us);
    $fatal(1, "scan: FAIL  run did not end");
  end

endmodule
