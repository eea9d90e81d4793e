// ============================================================================
// scan_flush.sv  Shift clock, chain patterns and flush verdict
// ============================================================================

module scan_flush #(
  parameter int      CHAINS       = 8,
  parameter int      MAX_LENGTH   = 1000,
  parameter int      MARGIN       = 64,
  parameter int      SHIFT_CYCLES = 2 * MAX_LENGTH + MARGIN,
  parameter realtime PERIOD_NS    = 20.0,
  parameter realtime SAMPLE_NS    = 2.0
) (
  output logic              core_clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Patterns and captures
  // ==========================================================================
  logic [SHIFT_CYCLES-1:0] pattern  [CHAINS];
  logic [SHIFT_CYCLES-1:0] captured [CHAINS];

  int unsigned seed   = 1;
  string       report = "scan_chains.tsv";

  function automatic void make_patterns();
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
        pattern[chain][cycle] = $urandom_range(1, 0);
  endfunction

  // ==========================================================================
  // Chain length
  // ==========================================================================
  // The length is the smallest delay at which every later output bit repeats
  // the input, so no X and no changed bit may follow it. At least MARGIN bits
  // must be compared, which makes a chance match of a wrong delay negligible.
  function automatic int flush_delay(int chain, bit inverted);
    for (int delay = 0; delay <= SHIFT_CYCLES - MARGIN; delay++) begin
      bit matched = 1;
      for (int cycle = delay; cycle < SHIFT_CYCLES && matched; cycle++)
        if (captured[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverted))
          matched = 0;
      if (matched)
        return delay;
    end
    return -1;
  endfunction

  function automatic int last_unknown(int chain);
    for (int cycle = SHIFT_CYCLES - 1; cycle >= 0; cycle--)
      if ($isunknown(captured[chain][cycle]))
        return cycle;
    return -1;
  endfunction

  function automatic string failure_cause(int chain);
    int unknown;
    int ones;
    int inverted_delay;

    unknown = last_unknown(chain);
    if (unknown >= MAX_LENGTH)
      return $sformatf("X at cycle %0d of %0d", unknown, SHIFT_CYCLES);

    ones = $countones(captured[chain][SHIFT_CYCLES-1 -: MARGIN]);
    if (ones == 0)
      return "stuck at 0";
    if (ones == MARGIN)
      return "stuck at 1";

    inverted_delay = flush_delay(chain, 1);
    if (inverted_delay >= 0)
      return $sformatf("inverted after %0d cycles", inverted_delay);
    return "no delay repeats the input";
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // scan_in changes at the falling edge and scan_out is sampled SAMPLE_NS
  // before the rising edge, so a chain of n registers shows its input n cycles
  // later and a plain wire would show it at once.
  initial begin
    int     length;
    int     failures;
    int     longest;
    int     file;
    string  result;
    string  cause;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("report=%s", report));
    make_patterns();

    core_clk = 1'b0;
    scan_en  = 1'b1;

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD_NS / 2.0 - SAMPLE_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        captured[chain][cycle] = scan_out[chain];
      #(SAMPLE_NS);
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end

    // Verdict
    file = $fopen(report, "w");
    if (file == 0)
      $fatal(1, "scan: FAIL  cannot write %s", report);
    $fdisplay(file, "bit\tlength\tresult");

    failures = 0;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = flush_delay(chain, 0);
      if (length < 0) begin
        cause  = failure_cause(chain);
        result = {"FAIL ", cause};
        $display("scan: chain %0d does not flush: %s", chain, cause);
      end
      else if (length > MAX_LENGTH) begin
        result = $sformatf("FAIL above %0d", MAX_LENGTH);
        $display("scan: chain %0d holds %0d registers, above %0d", chain, length, MAX_LENGTH);
      end
      else begin
        result = "pass";
        $display("scan: chain %0d flushes through %0d registers", chain, length);
      end

      if (result != "pass")
        failures++;
      if (length > longest)
        longest = length;
      $fdisplay(file, "%0d\t%0d\t%s", chain, length, result);
    end
    $fclose(file);

    if (failures > 0) begin
      $display("scan: FAIL  %0d of %0d chains, %0d shift cycles", failures, CHAINS, SHIFT_CYCLES);
      $fatal(1, "scan: chains do not flush");
    end
    $display("scan: PASS  %0d chains flush over %0d cycles, longest %0d", CHAINS, SHIFT_CYCLES,
             longest);
    $finish;
  end

endmodule
