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

  localparam int                    START_DELAY   = START_LATENCY + 1;
  localparam logic [STAMP_BITS-1:0] START_OFFSET  = STAMP_BITS'(START_DELAY);
  localparam logic [STAMP_BITS-1:0] MARGIN_OFFSET = STAMP_BITS'(FRONTIER_MARGIN - START_DELAY);

  // ------------------------------------------------------------------
  // Counter
  // ------------------------------------------------------------------
  logic [STAMP_BITS-1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (stamp_load) begin
      count <= stamp_value;
    end else begin
      count <= count + 1'b1;
    end
  end

  assign stamp_count = count;

  // ------------------------------------------------------------------
  // Per-lane stamp and frontier
  // ------------------------------------------------------------------
  // The reorderer registers frm_start and takes the stamp one cycle
  // later, START_LATENCY + 1 cycles after sym_sof was sampled.
  // The frontier is count - FRONTIER_MARGIN - SKEW, registered, so one
  // cycle older than that, which only adds to the margin.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [STAMP_BITS-1:0] skew;
    logic [STAMP_BITS-1:0] lane_frontier;

    assign skew = STAMP_BITS'(lane_skew[lane*SKEW_BITS +: SKEW_BITS]);

    assign start_stamp[lane*STAMP_BITS +: STAMP_BITS] = count - START_OFFSET - skew;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_frontier <= '0;
      end else begin
        lane_frontier <= start_stamp[lane*STAMP_BITS +: STAMP_BITS] - MARGIN_OFFSET;
      end
    end

    assign frontier[lane*STAMP_BITS +: STAMP_BITS] = lane_frontier;
  end

endmodule
