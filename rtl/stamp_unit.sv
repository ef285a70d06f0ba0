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
    $error("stamp_unit forms the frontier as the stamp less one");
  end

  // ------------------------------------------------------------------
  // Counter
  // ------------------------------------------------------------------
  // count_ahead always holds C + 1, so that the next count is a plain
  // select between the preset and a register and the lane sums below
  // need one adder behind that select.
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
  // after its sym_sof, is C - SKEW of the next cycle, and the frontier is
  // START_OFFSET less. With START_OFFSET at 1 the frontier is the sum
  // with the inverted SKEW, so each register is one adder behind the
  // counter select.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [STAMP_BITS-1:0] skew;
    logic [STAMP_BITS-1:0] frontier_next;
    logic [STAMP_BITS-1:0] stamp_next;
    logic [STAMP_BITS-1:0] lane_frontier;
    logic [STAMP_BITS-1:0] lane_stamp;

    assign skew          = STAMP_BITS'(lane_skew[lane*SKEW_BITS +: SKEW_BITS]);
    assign stamp_next    = count_next - skew;
    assign frontier_next = count_next + ~skew;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_frontier <= '0;
        lane_stamp    <= '0;
      end else begin
        lane_frontier <= frontier_next;
        lane_stamp    <= stamp_next;
      end
    end

    assign frontier[lane*STAMP_BITS +: STAMP_BITS]    = lane_frontier;
    assign start_stamp[lane*STAMP_BITS +: STAMP_BITS] = lane_stamp;
  end

endmodule
