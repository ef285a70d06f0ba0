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

  // ------------------------------------------------------------------
  // Counter
  // ------------------------------------------------------------------
  logic [STAMP_BITS-1:0] count;
  logic [STAMP_BITS-1:0] count_next;

  assign count_next  = stamp_load ? stamp_value : count + 1'b1;
  assign stamp_count = count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // ------------------------------------------------------------------
  // Per-lane frontier and stamp
  // ------------------------------------------------------------------
  // Stamps and frontiers both leave out the subtraction of
  // FRONTIER_MARGIN, which no comparison sees. The frontier is then
  // C - SKEW of the current cycle, and a stamp computed now, START_DELAY
  // cycles after its sym_sof, is the frontier's next value plus
  // START_OFFSET.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [STAMP_BITS-1:0] frontier_next;
    logic [STAMP_BITS-1:0] lane_frontier;
    logic [STAMP_BITS-1:0] lane_stamp;

    assign frontier_next = count_next - STAMP_BITS'(lane_skew[lane*SKEW_BITS +: SKEW_BITS]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_frontier <= '0;
        lane_stamp    <= '0;
      end else begin
        lane_frontier <= frontier_next;
        lane_stamp    <= frontier_next + START_OFFSET;
      end
    end

    assign frontier[lane*STAMP_BITS +: STAMP_BITS]    = lane_frontier;
    assign start_stamp[lane*STAMP_BITS +: STAMP_BITS] = lane_stamp;
  end

endmodule
