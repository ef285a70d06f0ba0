// ------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// ------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the reset input drives the output directly, so the
  // tester controls every reset and both flops can sit in a scan chain.
  // A kit cell, so that the constraints can name its pins and the flow
  // does not restructure the reset path.
  sg13g2_mux2_2 u_bypass (
    .A0 (second_stage),
    .A1 (rst_n_async),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
