// ------------------------------------------------------------------
// reg_sync.sv
// Register crossing between pclk and clk_dp, event counters
// ------------------------------------------------------------------

module reg_sync
  import deint_pkg::*;
(
  input  logic                  pclk,
  input  logic                  rst_n_p,

  input  logic                  xfer_req,
  input  logic                  xfer_write,
  input  logic [11:0]           xfer_addr,
  // Bits 31:24 of the write data and the reserved bits of cfg_bus carry
  // nothing that clk_dp needs.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           xfer_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  xfer_done,
  output logic [31:0]           xfer_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [651:0]          cfg_bus,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  clk_dp,
  input  logic                  rst_n_dp,

  output logic [LANES-1:0]      lane_enable,
  output logic [LANES*2-1:0]    lane_group,
  output logic [LANES*18-1:0]   lane_seed,
  output logic [LANES*8-1:0]    lane_scale,
  output logic [LANES*16-1:0]   lane_skew,
  output logic [LANES*16-1:0]   lane_timeout,

  output logic                  stamp_load,
  output logic [23:0]           stamp_value,
  input  logic [23:0]           stamp_count,

  input  logic [LANES-1:0]      ev_overflow,
  input  logic [LANES-1:0]      ev_abort,
  input  logic [LANES-1:0]      ev_skip,
  input  logic [LANES-1:0]      ev_drop,
  input  logic [LANES-1:0]      ev_frame,
  output logic                  irq_dp
);

  // ------------------------------------------------------------------
  // Request side (pclk)
  // ------------------------------------------------------------------
  logic request_toggle;
  logic acknowledge_toggle;
  logic acknowledge_sync;
  logic acknowledge_seen;
  logic pending;

  sync_2ff u_sync_acknowledge (
    .clk   (pclk),
    .rst_n (rst_n_p),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign pending = request_toggle != acknowledge_seen;

  // xfer_req is still high in the cycle of xfer_done, so no new request
  // is taken in that cycle.
  always_ff @(posedge pclk or negedge rst_n_p) begin
    if (!rst_n_p) begin
      request_toggle   <= 1'b0;
      acknowledge_seen <= 1'b0;
      xfer_done        <= 1'b0;
    end else begin
      if (xfer_req && !pending && !xfer_done) begin
        request_toggle <= !request_toggle;
      end
      acknowledge_seen <= acknowledge_sync;
      xfer_done        <= acknowledge_sync != acknowledge_seen;
    end
  end

  // ------------------------------------------------------------------
  // Acknowledge side (clk_dp)
  // ------------------------------------------------------------------
  // xfer_write, xfer_addr, xfer_wdata and cfg_bus are held in pclk from
  // before the request toggles until xfer_done, so they are sampled
  // here only in the strobe cycle.
  logic request_sync;
  logic strobe;
  logic write_strobe;
  logic read_strobe;

  sync_2ff u_sync_request (
    .clk   (clk_dp),
    .rst_n (rst_n_dp),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign strobe       = request_sync != acknowledge_toggle;
  assign write_strobe = strobe && xfer_write;
  assign read_strobe  = strobe && !xfer_write;

  always_ff @(posedge clk_dp or negedge rst_n_dp) begin
    if (!rst_n_dp) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= request_sync;
    end
  end

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------
  localparam int KINDS = 5;
  localparam logic [KINDS*6-1:0] COUNTER_OFFSET = {OFFSET_FRAME,
                                                   OFFSET_DROP,
                                                   OFFSET_SKIP,
                                                   OFFSET_ABORT,
                                                   OFFSET_OVERFLOW};

  logic             lane_space;
  logic [1:0]       lane_index;
  logic [5:0]       lane_offset;
  logic             hit_stamp;
  logic             hit_irq_status;
  logic [KINDS-1:0] hit_counter;

  assign lane_space     = xfer_addr[11:8] == ADDR_LANE_BASE[11:8];
  assign lane_index     = xfer_addr[7:6];
  assign lane_offset    = xfer_addr[5:0];
  assign hit_stamp      = xfer_addr == ADDR_STAMP;
  assign hit_irq_status = xfer_addr == ADDR_IRQ_STATUS;

  for (genvar kind = 0; kind < KINDS; kind++) begin : g_hit
    assign hit_counter[kind] = lane_space && lane_offset == COUNTER_OFFSET[kind*6 +: 6];
  end

  // ------------------------------------------------------------------
  // Configuration copy
  // ------------------------------------------------------------------
  logic [11:0] irq_enable;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_config
    always_ff @(posedge clk_dp or negedge rst_n_dp) begin
      if (!rst_n_dp) begin
        lane_enable[lane]           <= 1'b0;
        lane_group[lane*2 +: 2]     <= '0;
        lane_seed[lane*18 +: 18]    <= SEED_RESET;
        lane_scale[lane*8 +: 8]     <= SCALE_RESET;
        lane_skew[lane*16 +: 16]    <= '0;
        lane_timeout[lane*16 +: 16] <= TIMEOUT_RESET;
      end else if (strobe) begin
        lane_enable[lane]           <= cfg_bus[lane*160];
        lane_group[lane*2 +: 2]     <= cfg_bus[lane*160+1 +: 2];
        lane_seed[lane*18 +: 18]    <= cfg_bus[lane*160+3 +: 18];
        lane_scale[lane*8 +: 8]     <= cfg_bus[lane*160+21 +: 8];
        lane_skew[lane*16 +: 16]    <= cfg_bus[lane*160+29 +: 16];
        lane_timeout[lane*16 +: 16] <= cfg_bus[lane*160+45 +: 16];
      end
    end
  end

  always_ff @(posedge clk_dp or negedge rst_n_dp) begin
    if (!rst_n_dp) begin
      irq_enable <= '0;
    end else if (strobe) begin
      irq_enable <= cfg_bus[651:640];
    end
  end

  // ------------------------------------------------------------------
  // Stamp preset
  // ------------------------------------------------------------------
  always_ff @(posedge clk_dp or negedge rst_n_dp) begin
    if (!rst_n_dp) begin
      stamp_load  <= 1'b0;
      stamp_value <= '0;
    end else begin
      stamp_load <= write_strobe && hit_stamp;
      if (write_strobe && hit_stamp) begin
        stamp_value <= xfer_wdata[23:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Event counters
  // ------------------------------------------------------------------
  // A write clears the counter, and an event in the same cycle counts as
  // the first after the clear. The clear is the last select, so that the
  // address decode meets no adder on its way in.

  // The increment is a plain AND chain, much smaller than the flow's
  // prefix adder, and it has the cycle to itself.
  function automatic logic [15:0] increment(logic [15:0] value);
    logic [15:0] result;
    logic        carry;
    carry = 1'b1;
    for (int index = 0; index < 16; index++) begin
      result[index] = value[index] ^ carry;
      carry         = carry && value[index];
    end
    return result;
  endfunction

  logic [KINDS-1:0][LANES-1:0]       event_pulse;
  logic [KINDS-1:0][LANES-1:0][15:0] event_count;

  assign event_pulse = {ev_frame, ev_drop, ev_skip, ev_abort, ev_overflow};

  for (genvar kind = 0; kind < KINDS; kind++) begin : g_kind
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic clear;
      logic saturated;

      assign clear     = write_strobe && hit_counter[kind] && lane_index == 2'(lane);
      assign saturated = event_count[kind][lane] == 16'hFFFF;

      always_ff @(posedge clk_dp or negedge rst_n_dp) begin
        if (!rst_n_dp) begin
          event_count[kind][lane] <= '0;
        end else if (clear) begin
          event_count[kind][lane] <= 16'(event_pulse[kind][lane]);
        end else if (event_pulse[kind][lane] && !saturated) begin
          event_count[kind][lane] <= increment(event_count[kind][lane]);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Interrupt status
  // ------------------------------------------------------------------
  // A new event wins over a write-one-to-clear of the same bit.
  logic [11:0] irq_set;
  logic [11:0] irq_clear;
  logic [11:0] irq_status;

  assign irq_set   = {ev_drop, ev_abort, ev_overflow};
  assign irq_clear = write_strobe && hit_irq_status ? xfer_wdata[11:0] : 12'd0;

  always_ff @(posedge clk_dp or negedge rst_n_dp) begin
    if (!rst_n_dp) begin
      irq_status <= '0;
      irq_dp     <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_dp     <= |(irq_status & irq_enable);
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------
  // xfer_rdata is this clk_dp register itself. It is steady from the
  // acknowledge toggle until the next request, and apb_regs takes it
  // only with xfer_done.
  logic [KINDS-1:0][15:0] counter_read;
  logic [31:0]            read_value;
  logic [31:0]            read_hold;

  for (genvar kind = 0; kind < KINDS; kind++) begin : g_read
    assign counter_read[kind] = hit_counter[kind] ? event_count[kind][lane_index] : 16'd0;
  end

  always_comb begin
    read_value = '0;
    if (hit_stamp) begin
      read_value[23:0] = stamp_count;
    end
    if (hit_irq_status) begin
      read_value[11:0] = irq_status;
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      read_value[15:0] = read_value[15:0] | counter_read[kind];
    end
  end

  always_ff @(posedge clk_dp or negedge rst_n_dp) begin
    if (!rst_n_dp) begin
      read_hold <= '0;
    end else if (read_strobe) begin
      read_hold <= read_value;
    end
  end

  assign xfer_rdata = read_hold;

endmodule
