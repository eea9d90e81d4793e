// ============================================================================
// sg13g2_slgcp_1.v  Clock gate cell model for gate-level power runs
// ============================================================================

// The cell's Liberty view describes it by a state table, which the model
// generator skips, so the gate is written here from that table.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;

  /* verilator tracing_off */
  reg enable;
  /* verilator tracing_on */

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
