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
    $error("stamp_unit takes the frontier from the stamp of the previous cycle");
  end

  // ------------------------------------------------------------------
  // Counter
  // ------------------------------------------------------------------
  // count_ahead always holds C + 1, so that the next count is a plain
  // select between the preset and a register, and each lane stamp is one
  // adder behind that select.
  logic [STAMP_BITS-1:0] count;
  logic [STAMP_BITS-1:0] count_ahead;
  logic [STAMP_BITS-1:0] count_next;

  assign count_next  = stamp_load ? stamp_value : count_ahead;
  assign stamp_count = count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count       <= '0;
      count_ahead <= STAMP_BITS'(1);
    end else begin
      count       <= count_next;
      count_ahead <= stamp_load ? stamp_value + 1'b1 : count_ahead + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Per-lane frontier and stamp
  // ------------------------------------------------------------------
  // Stamps and frontiers both leave out FRONTIER_MARGIN and one more,
  // which no comparison sees. A stamp computed now, START_DELAY cycles
  // after its sym_sof, is C - SKEW of the next cycle. The frontier is
  // START_OFFSET less, which for a counting C is the stamp register of
  // the previous cycle, so it takes no adder of its own. After a STAMP or
  // SKEW write it follows one cycle later, within the cycles whose order
  // is free anyway.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [STAMP_BITS-1:0] lane_frontier;
    logic [STAMP_BITS-1:0] lane_stamp;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_frontier <= '0;
        lane_stamp    <= '0;
      end else begin
        lane_frontier <= lane_stamp;
        lane_stamp    <= count_next - STAMP_BITS'(lane_skew[lane*SKEW_BITS +: SKEW_BITS]);
      end
    end

    assign frontier[lane*STAMP_BITS +: STAMP_BITS]    = lane_frontier;
    assign start_stamp[lane*STAMP_BITS +: STAMP_BITS] = lane_stamp;
  end

endmodule
