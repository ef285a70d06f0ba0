// ------------------------------------------------------------------
// stamp_unit.sv
// Cycle counter, frame start stamps and lane frontiers
// ------------------------------------------------------------------

module stamp_unit
  import deint_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        stamp_load,
  input  logic [STAMP_BITS-1:0]       stamp_value,
  output logic [STAMP_BITS-1:0]       stamp_count,

  input  logic [LANES*SKEW_BITS-1:0]  lane_skew,
  output logic [LANES*STAMP_BITS-1:0] start_stamp,
  output logic [LANES*STAMP_BITS-1:0] frontier
);

  // The stamp is computed in the cycle of frm_start, START_LATENCY
  // cycles after sym_sof was sampled, and leaves from a register. The
  // reorderer registers frm_start as well and takes both together.
  localparam int                    START_DELAY  = START_LATENCY;
  localparam logic [STAMP_BITS-1:0] START_OFFSET = STAMP_BITS'(FRONTIER_MARGIN - START_DELAY - 1);

  if (START_OFFSET != STAMP_BITS'(1)) begin : g_offset_check
    $error("stamp_unit sends the frontier from the stamp register, one cycle ahead of the reorderer");
  end

  // ------------------------------------------------------------------
  // Counter
  // ------------------------------------------------------------------
  // The preset selects after the incrementer, so stamp_load reaches one
  // mux level and no carry chain.
  logic [STAMP_BITS-1:0] count;

  assign stamp_count = count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (stamp_load) begin
      count <= stamp_value;
    end else begin
      count <= count + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Per-lane stamp and frontier
  // ------------------------------------------------------------------
  // A stamp computed now is C - SKEW of this cycle, START_DELAY more
  // than the stamp proper, which no comparison sees. The frontier leaves
  // from the same register, and the reorderer's arrival register makes it
  // C - SKEW of two cycles back, which in the same terms is
  // FRONTIER_MARGIN below C. After a STAMP or SKEW write it follows one
  // cycle later, within the cycles whose order is free anyway.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [STAMP_BITS-1:0] lane_stamp;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_stamp <= '0;
      end else begin
        lane_stamp <= count - STAMP_BITS'(lane_skew[lane*SKEW_BITS +: SKEW_BITS]);
      end
    end

    assign frontier[lane*STAMP_BITS +: STAMP_BITS]    = lane_stamp;
    assign start_stamp[lane*STAMP_BITS +: STAMP_BITS] = lane_stamp;
  end

endmodule
