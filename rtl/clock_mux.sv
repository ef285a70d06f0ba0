// ------------------------------------------------------------------
// clock_mux.sv
// Test clock mux at a clock root
// ------------------------------------------------------------------

module clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic root_clk
);

  // A kit cell, so that the constraints can name its pins and the flow
  // does not restructure a clock path
  sg13g2_mux2_2 u_mux (
    .A0 (functional_clk),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (root_clk)
  );

endmodule
