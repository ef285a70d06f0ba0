// ------------------------------------------------------------------
// deint_pkg.sv
// Shared sizes, store geometry and register map
// ------------------------------------------------------------------

package deint_pkg;

  // ------------------------------------------------------------------
  // Sizing
  // ------------------------------------------------------------------
  localparam int LANE_FIFO_DEPTH = 38;
  localparam int LANES           = 4;

  // ------------------------------------------------------------------
  // Frame store
  // ------------------------------------------------------------------
  localparam int QUADS           = 5;
  localparam int BANKS_PER_QUAD  = 4;
  localparam int BANKS           = QUADS * BANKS_PER_QUAD;
  localparam int BANK_ADDR_BITS  = 10;
  localparam int WORD_BITS       = 64;
  localparam int PAGES           = 160;
  localparam int PAGE_BITS       = 8;
  localparam int FRAME_PAGES     = 32;
  localparam int WORD_INDEX_BITS = 12;
  localparam int NORMAL_WORDS    = 4050;
  localparam int NORMAL_BEATS    = 2025;
  localparam int SHORT_BEATS     = 507;

  // ------------------------------------------------------------------
  // Time stamps
  // ------------------------------------------------------------------
  localparam int STAMP_BITS      = 24;
  localparam int SKEW_BITS       = 16;
  localparam int START_LATENCY   = 2;
  localparam int FRONTIER_MARGIN = 4;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_MODE           = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_STAMP          = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h014;
  localparam logic [11:0] ADDR_LANE_BASE      = 12'h100;

  localparam logic [5:0]  OFFSET_LANE_CTRL    = 6'h00;
  localparam logic [5:0]  OFFSET_SEED         = 6'h04;
  localparam logic [5:0]  OFFSET_SCALE        = 6'h08;
  localparam logic [5:0]  OFFSET_SKEW         = 6'h0C;
  localparam logic [5:0]  OFFSET_TIMEOUT      = 6'h10;
  localparam logic [5:0]  OFFSET_OVERFLOW     = 6'h14;
  localparam logic [5:0]  OFFSET_ABORT        = 6'h18;
  localparam logic [5:0]  OFFSET_SKIP         = 6'h1C;
  localparam logic [5:0]  OFFSET_DROP         = 6'h20;
  localparam logic [5:0]  OFFSET_FRAME        = 6'h24;

  localparam logic [31:0] ID_VALUE            = 32'h4449_4E54;
  localparam logic [17:0] SEED_RESET          = 18'h00001;
  localparam logic [7:0]  SCALE_RESET         = 8'h10;
  localparam logic [15:0] TIMEOUT_RESET       = 16'h1000;

endpackage
