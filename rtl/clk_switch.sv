// ------------------------------------------------------------------
// clk_switch.sv
// Glitch-free clk_w and clk_n switch with scan clock mux
// ------------------------------------------------------------------

module clk_switch (
  input  logic clk_w,
  input  logic clk_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n_w,
  input  logic rst_n_n,
  input  logic mode,
  output logic clk_dp,
  output logic active_w,
  output logic active_n
);

  // ------------------------------------------------------------------
  // Synchronizer clocks
  // ------------------------------------------------------------------
  // The select synchronizers run on the falling edge of their source,
  // and on scan_clk in test mode so that they shift like every flop.
  logic clk_w_inverted;
  logic clk_n_inverted;
  logic fall_clk_w;
  logic fall_clk_n;

  sg13g2_inv_1 u_fall_inv_w (
    .A (clk_w),
    .Y (clk_w_inverted)
  );

  sg13g2_mux2_1 u_fall_mux_w (
    .A0 (clk_w_inverted),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (fall_clk_w)
  );

  sg13g2_inv_1 u_fall_inv_n (
    .A (clk_n),
    .Y (clk_n_inverted)
  );

  sg13g2_mux2_1 u_fall_mux_n (
    .A0 (clk_n_inverted),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (fall_clk_n)
  );

  // ------------------------------------------------------------------
  // Select synchronizers
  // ------------------------------------------------------------------
  // A side may open only once the other side's enable, seen through
  // this synchronizer, is low. mode must stay put until the switch has
  // settled, which apb_regs ensures.
  logic select_w;
  logic select_n;

  assign select_w = !mode && !active_n;
  assign select_n = mode && !active_w;

  sync_2ff u_sync_w (
    .clk   (fall_clk_w),
    .rst_n (rst_n_w),
    .d     (select_w),
    .q     (active_w)
  );

  sync_2ff u_sync_n (
    .clk   (fall_clk_n),
    .rst_n (rst_n_n),
    .d     (select_n),
    .q     (active_n)
  );

  // ------------------------------------------------------------------
  // Source gates
  // ------------------------------------------------------------------
  logic gated_w;
  logic gated_n;

  sg13g2_lgcp_1 u_gate_w (
    .CLK  (clk_w),
    .GATE (active_w),
    .GCLK (gated_w)
  );

  sg13g2_lgcp_1 u_gate_n (
    .CLK  (clk_n),
    .GATE (active_n),
    .GCLK (gated_n)
  );

  // ------------------------------------------------------------------
  // OR of the gated clocks
  // ------------------------------------------------------------------
  // Inverting stages only, so that the rise and fall delays of
  // successive stages largely cancel and clk_dp keeps the source duty.
  logic gated_w_inverted;
  logic gated_n_inverted;
  logic clk_func;

  sg13g2_inv_2 u_inv_w (
    .A (gated_w),
    .Y (gated_w_inverted)
  );

  sg13g2_inv_2 u_inv_n (
    .A (gated_n),
    .Y (gated_n_inverted)
  );

  sg13g2_nand2_2 u_or (
    .A (gated_w_inverted),
    .B (gated_n_inverted),
    .Y (clk_func)
  );

  // ------------------------------------------------------------------
  // Test mux
  // ------------------------------------------------------------------
  logic test_mode_inverted;
  logic func_inverted;
  logic scan_inverted;

  sg13g2_inv_1 u_test_inv (
    .A (test_mode),
    .Y (test_mode_inverted)
  );

  sg13g2_nand2_1 u_test_func (
    .A (clk_func),
    .B (test_mode_inverted),
    .Y (func_inverted)
  );

  sg13g2_nand2_1 u_test_scan (
    .A (scan_clk),
    .B (test_mode),
    .Y (scan_inverted)
  );

  sg13g2_nand2_2 u_test_mux (
    .A (func_inverted),
    .B (scan_inverted),
    .Y (clk_dp)
  );

endmodule
