// ============================================================================
// reset_x_tb.sv  Four-state check of control outputs after reset
// ============================================================================

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // 24 core cycles also span 12 axi cycles and 12 word clocks, above every minimum
  localparam realtime CORE_PERIOD_NS = 6.667;
  localparam int      RESET_CYCLES   = 24;
  localparam int      SETTLE_CYCLES  = 24;
  localparam int      CHECK_CYCLES   = 32;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         core_clk      = 1'b0;
  logic         axi_clk       = 1'b0;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         phy_rst_n;
  logic         frame_pulse   = 1'b0;

  logic [15:0]  s_axi_awaddr  = 'x;
  logic [2:0]   s_axi_awprot  = 'x;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata   = 'x;
  logic [3:0]   s_axi_wstrb   = 'x;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b1;
  logic [15:0]  s_axi_araddr  = 'x;
  logic [2:0]   s_axi_arprot  = 'x;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b1;

  logic [159:0] bb_in_data    = 'x;
  logic         bb_in_valid   = 1'b0;
  logic         bb_in_ready;
  logic [159:0] bb_out_data;
  logic         bb_out_valid;
  logic         bb_out_ready  = 1'b1;

  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [47:0]  scan_in       = '0;
  logic [47:0]  scan_out;

  logic [3:0]   phy_rxp       = 4'b0000;
  logic [3:0]   phy_rxn       = 4'b1111;
  logic [3:0]   phy_txp;
  logic [3:0]   phy_txn;

  rp3a_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // axi_clk toggles on every core_clk rise, so both rise in the same step.
  initial begin
    #(3.0);
    forever begin
      core_clk = 1'b1;
      axi_clk  = !axi_clk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  localparam int SIGNALS = 12;

  string names [SIGNALS] = '{
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp",  "bb_in_ready",
    "bb_out_valid",  "scan_out",     "u_phy.rate",   "u_phy.power_down"
  };

  logic [47:0] values [SIGNALS];
  int          unknown_count [SIGNALS];
  realtime     first_unknown [SIGNALS];
  logic [47:0] first_value   [SIGNALS];
  int          checked_cycles;

  // The PHY pins are taken as the model last sampled them at a word clock edge
  function automatic void sample_outputs();
    logic [11:0] lane_control;
    lane_control = serdes_phy_pkg::lane_control_seen;
    values[0]  = 48'(s_axi_awready);
    values[1]  = 48'(s_axi_wready);
    values[2]  = 48'(s_axi_bvalid);
    values[3]  = 48'(s_axi_bresp);
    values[4]  = 48'(s_axi_arready);
    values[5]  = 48'(s_axi_rvalid);
    values[6]  = 48'(s_axi_rresp);
    values[7]  = 48'(bb_in_ready);
    values[8]  = 48'(bb_out_valid);
    values[9]  = scan_out;
    values[10] = 48'(lane_control[7:0]);
    values[11] = 48'(lane_control[11:8]);
  endfunction

  // Sampled at the falling edge, away from every launching edge
  task automatic check_outputs(int count);
    repeat (count) begin
      @(negedge core_clk);
      sample_outputs();
      checked_cycles++;
      for (int index = 0; index < SIGNALS; index++)
        if ($isunknown(values[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
            first_value[index]   = values[index];
          end
          unknown_count[index]++;
        end
    end
  endtask

  // ==========================================================================
  // Reset sequence
  // ==========================================================================
  // +skip_reset=core, axi or phy leaves that reset released from time 0, so the
  // check can be seen to fail.
  string skip_reset = "";

  initial begin
    int failures;

    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset != "" && skip_reset != "core" && skip_reset != "axi" && skip_reset != "phy")
      $fatal(1, "reset_x: unknown +skip_reset=%s", skip_reset);

    core_rst_n = (skip_reset == "core");
    axi_rst_n  = (skip_reset == "axi");
    phy_rst_n  = (skip_reset == "phy");

    // Hold the resets
    repeat (RESET_CYCLES) @(posedge core_clk);

    // Release the resets
    #(1.0);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    phy_rst_n  = 1'b1;
    $display("reset_x: resets released at %0.3f ns%s", $realtime,
             skip_reset == "" ? "" : {", ", skip_reset, "_rst_n never asserted"});

    // Check after release
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    check_outputs(CHECK_CYCLES);

    // Verdict
    failures = 0;
    for (int index = 0; index < SIGNALS; index++)
      if (unknown_count[index] > 0) begin
        failures++;
        $display("reset_x: %s unknown in %0d of %0d cycles, first at %0.3f ns as %0h",
                 names[index], unknown_count[index], checked_cycles, first_unknown[index],
                 first_value[index]);
      end

    if (failures > 0) begin
      $display("reset_x: FAIL  %0d of %0d control outputs unknown after reset", failures, SIGNALS);
      $fatal(1, "reset_x: control outputs unknown after reset");
    end
    $display("reset_x: PASS  %0d control outputs known for %0d cycles after reset", SIGNALS,
             checked_cycles);
    $finish;
  end

  // A hung run is a failure
  initial begin
    #(10us);
    $fatal(1, "reset_x: FAIL  run did not end");
  end

endmodule
