// ============================================================================
// sg13g2_mux2_2.v  Clock mux cell model for RTL runs of the bench
// ============================================================================

// The RTL instantiates this cell by name in the clock mux; the bench outside
// the sign-off command takes this behavioural model of it.
module sg13g2_mux2_2 (A0, A1, S, X);
  input  A0;
  input  A1;
  input  S;
  output X;

  assign X = S ? A1 : A0;
endmodule
