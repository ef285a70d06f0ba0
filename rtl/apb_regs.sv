// ------------------------------------------------------------------
// apb_regs.sv
// APB slave, configuration registers and clock mode
// ------------------------------------------------------------------

module apb_regs
  import deint_pkg::*;
(
  input  logic          pclk,
  input  logic          rst_n_p,
  input  logic          presetn_p,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq,

  output logic          mode,
  input  logic          active_w,
  input  logic          active_n,

  output logic          xfer_req,
  output logic          xfer_write,
  output logic [11:0]   xfer_addr,
  output logic [31:0]   xfer_wdata,
  input  logic          xfer_done,
  input  logic [31:0]   xfer_rdata,
  output logic [651:0]  cfg_bus,
  input  logic          irq_dp
);

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------
  logic [1:0] active_seen;

  sync_2ff #(.WIDTH(2)) u_sync_active (
    .clk   (pclk),
    .rst_n (rst_n_p),
    .d     ({active_n, active_w}),
    .q     (active_seen)
  );

  sync_2ff u_sync_irq (
    .clk   (pclk),
    .rst_n (rst_n_p),
    .d     (irq_dp),
    .q     (apb_irq)
  );

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------
  logic       lane_space;
  logic [1:0] lane_index;
  logic [5:0] lane_offset;

  assign lane_space  = apb_paddr[11:8] == ADDR_LANE_BASE[11:8];
  assign lane_index  = apb_paddr[7:6];
  assign lane_offset = apb_paddr[5:0];

  logic hit_id;
  logic hit_mode;
  logic hit_status;
  logic hit_stamp;
  logic hit_irq_status;
  logic hit_irq_enable;
  logic hit_ctrl;
  logic hit_seed;
  logic hit_scale;
  logic hit_skew;
  logic hit_timeout;
  logic hit_counter;
  logic mapped;
  logic needs_crossing;

  assign hit_id         = apb_paddr == ADDR_ID;
  assign hit_mode       = apb_paddr == ADDR_MODE;
  assign hit_status     = apb_paddr == ADDR_STATUS;
  assign hit_stamp      = apb_paddr == ADDR_STAMP;
  assign hit_irq_status = apb_paddr == ADDR_IRQ_STATUS;
  assign hit_irq_enable = apb_paddr == ADDR_IRQ_ENABLE;
  assign hit_ctrl       = lane_space && lane_offset == OFFSET_LANE_CTRL;
  assign hit_seed       = lane_space && lane_offset == OFFSET_SEED;
  assign hit_scale      = lane_space && lane_offset == OFFSET_SCALE;
  assign hit_skew       = lane_space && lane_offset == OFFSET_SKEW;
  assign hit_timeout    = lane_space && lane_offset == OFFSET_TIMEOUT;
  assign hit_counter    = lane_space && (lane_offset == OFFSET_OVERFLOW
                                      || lane_offset == OFFSET_ABORT
                                      || lane_offset == OFFSET_SKIP
                                      || lane_offset == OFFSET_DROP
                                      || lane_offset == OFFSET_FRAME);

  assign mapped = hit_id || hit_mode || hit_status || hit_stamp || hit_irq_status || hit_irq_enable
               || hit_ctrl || hit_seed || hit_scale || hit_skew || hit_timeout || hit_counter;

  // Every mapped write but MODE, and reads of clk_dp values, go through reg_sync
  assign needs_crossing = apb_pwrite ? mapped && !hit_mode
                                     : hit_stamp || hit_irq_status || hit_counter;

  // ------------------------------------------------------------------
  // Transfer control
  // ------------------------------------------------------------------
  // The transfer logic is also held in reset by rst_n_p, so that pready
  // stays low and an access waits while the registers are in reset.
  logic transfer_rst_n;
  logic access_phase;
  logic local_done;
  logic launch;
  logic launched;
  logic crossing_done;
  logic [31:0] local_rdata;

  assign transfer_rst_n = presetn_p && rst_n_p;

  assign access_phase  = apb_psel && apb_penable && !apb_pready;
  assign local_done    = access_phase && !needs_crossing;
  assign launch        = access_phase && needs_crossing && !launched && !xfer_req;
  assign crossing_done = access_phase && launched && xfer_done;

  // launched marks this access as owner of the crossing. After presetn a
  // new access waits for xfer_req to fall, so the crossing that presetn
  // interrupted finishes first and its xfer_done is not taken as ours.
  always_ff @(posedge pclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      launched    <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      if (launch) begin
        launched <= 1'b1;
      end else if (xfer_done) begin
        launched <= 1'b0;
      end

      apb_pready  <= local_done || crossing_done;
      apb_pslverr <= local_done && !mapped;

      if (local_done && !apb_pwrite) begin
        apb_prdata <= local_rdata;
      end else if (crossing_done && !apb_pwrite) begin
        apb_prdata <= xfer_rdata;
      end else begin
        apb_prdata <= '0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Crossing request
  // ------------------------------------------------------------------
  always_ff @(posedge pclk or negedge rst_n_p) begin
    if (!rst_n_p) begin
      xfer_req   <= 1'b0;
      xfer_write <= 1'b0;
      xfer_addr  <= '0;
      xfer_wdata <= '0;
    end else if (launch) begin
      xfer_req   <= 1'b1;
      xfer_write <= apb_pwrite;
      xfer_addr  <= apb_paddr;
      xfer_wdata <= apb_pwdata;
    end else if (xfer_done) begin
      xfer_req   <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Clock mode
  // ------------------------------------------------------------------
  // mode follows the MODE register only while the switch has settled on
  // the source that mode selects. A second change within a running
  // switch could otherwise let both gates open.
  logic mode_value;
  logic mode_write;
  logic mode_next;
  logic settled;
  logic mode_active;
  logic switch_busy;

  assign mode_write  = local_done && apb_pwrite && hit_mode;
  assign mode_next   = mode_write ? apb_pwdata[0] : mode_value;
  assign settled     = (active_seen[0] != active_seen[1]) && active_seen[1] == mode;
  assign mode_active = active_seen[1];
  assign switch_busy = active_seen[0] == active_seen[1] || mode_value != active_seen[1];

  always_ff @(posedge pclk or negedge rst_n_p) begin
    if (!rst_n_p) begin
      mode_value <= 1'b0;
      mode       <= 1'b0;
    end else begin
      mode_value <= mode_next;
      if (settled) begin
        mode <= mode_next;
      end
    end
  end

  // ------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------
  // Written when the crossing is launched, so that cfg_bus holds still
  // whenever reg_sync may copy it.
  logic                   config_write;
  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0][1:0]  lane_group;
  logic [LANES-1:0][17:0] lane_seed;
  logic [LANES-1:0][7:0]  lane_scale;
  logic [LANES-1:0][15:0] lane_skew;
  logic [LANES-1:0][15:0] lane_timeout;
  logic [11:0]            irq_enable;

  assign config_write = launch && apb_pwrite;

  always_ff @(posedge pclk or negedge rst_n_p) begin
    if (!rst_n_p) begin
      irq_enable <= '0;
    end else if (config_write && hit_irq_enable) begin
      irq_enable <= apb_pwdata[11:0];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_hit;

    assign lane_hit = config_write && lane_index == 2'(lane);

    always_ff @(posedge pclk or negedge rst_n_p) begin
      if (!rst_n_p) begin
        lane_enable[lane]  <= 1'b0;
        lane_group[lane]   <= '0;
        lane_seed[lane]    <= SEED_RESET;
        lane_scale[lane]   <= SCALE_RESET;
        lane_skew[lane]    <= '0;
        lane_timeout[lane] <= TIMEOUT_RESET;
      end else begin
        if (lane_hit && hit_ctrl) begin
          lane_enable[lane] <= apb_pwdata[0];
          lane_group[lane]  <= apb_pwdata[5:4];
        end
        if (lane_hit && hit_seed) begin
          lane_seed[lane] <= apb_pwdata[17:0];
        end
        if (lane_hit && hit_scale) begin
          lane_scale[lane] <= apb_pwdata[7:0];
        end
        if (lane_hit && hit_skew) begin
          lane_skew[lane] <= apb_pwdata[15:0];
        end
        if (lane_hit && hit_timeout) begin
          lane_timeout[lane] <= apb_pwdata[15:0];
        end
      end
    end

    assign cfg_bus[lane*160 +: 160] = {99'd0,
                                       lane_timeout[lane],
                                       lane_skew[lane],
                                       lane_scale[lane],
                                       lane_seed[lane],
                                       lane_group[lane],
                                       lane_enable[lane]};
  end

  assign cfg_bus[651:640] = irq_enable;

  // ------------------------------------------------------------------
  // Local read data
  // ------------------------------------------------------------------
  always_comb begin
    local_rdata = '0;
    if (hit_id) begin
      local_rdata = ID_VALUE;
    end
    if (hit_mode) begin
      local_rdata[0] = mode_value;
    end
    if (hit_status) begin
      local_rdata[1:0] = {switch_busy, mode_active};
    end
    if (hit_irq_enable) begin
      local_rdata[11:0] = irq_enable;
    end
    if (hit_ctrl) begin
      local_rdata[5:4] = lane_group[lane_index];
      local_rdata[0]   = lane_enable[lane_index];
    end
    if (hit_seed) begin
      local_rdata[17:0] = lane_seed[lane_index];
    end
    if (hit_scale) begin
      local_rdata[7:0] = lane_scale[lane_index];
    end
    if (hit_skew) begin
      local_rdata[15:0] = lane_skew[lane_index];
    end
    if (hit_timeout) begin
      local_rdata[15:0] = lane_timeout[lane_index];
    end
  end

endmodule
