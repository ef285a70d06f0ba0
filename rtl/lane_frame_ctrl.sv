// ------------------------------------------------------------------
// lane_frame_ctrl.sv
// Lane port register, PLS decode and frame bookkeeping
// ------------------------------------------------------------------

module lane_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  sym_i,
  input  logic [7:0]  sym_q,
  input  logic        sym_valid,
  input  logic        sym_sof,
  input  logic [7:0]  sym_pls,
  input  logic        cfg_enable,
  input  logic        enable,
  input  logic [15:0] timeout,

  input  logic        fifo_full,
  input  logic        terminal_taken,
  output logic        fifo_write,
  output logic [7:0]  fifo_i,
  output logic [7:0]  fifo_q,
  output logic [4:0]  fifo_modcod,
  output logic        fifo_short,
  output logic        fifo_sof,
  output logic        fifo_pilot,
  output logic        fifo_last,
  output logic        fifo_abort,

  output logic        frm_start,
  output logic [7:0]  frm_pls,
  output logic        frm_skip,
  output logic        frm_abort,
  output logic        frm_overflow,
  output logic        idle
);

  // ------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------
  logic       port_valid;
  logic       port_sof;
  logic [7:0] port_i;
  logic [7:0] port_q;
  logic [7:0] port_pls;

  // The capture is masked with the raw enable, so a symbol and the
  // registered enable seen beside it always come from the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sof   <= 1'b0;
      port_i     <= '0;
      port_q     <= '0;
      port_pls   <= '0;
    end else begin
      port_valid <= sym_valid & cfg_enable;
      port_sof   <= sym_sof;
      port_i     <= sym_i;
      port_q     <= sym_q;
      port_pls   <= sym_pls;
    end
  end

  // ------------------------------------------------------------------
  // PLS decode
  // ------------------------------------------------------------------
  logic [4:0]  modcod;
  logic        short_frame;
  logic        pilots;
  logic        supported;
  logic [15:0] length_less_one;

  assign modcod      = port_pls[6:2];
  assign short_frame = port_pls[1];
  assign pilots      = port_pls[0];

  always_comb begin
    supported = !port_pls[7] && (modcod != 5'd0) && (modcod <= 5'd23);
    if (short_frame && (modcod == 5'd11 || modcod == 5'd17 || modcod == 5'd23)) begin
      supported = 1'b0;
    end
  end

  // Frame length after the PLHEADER, less one
  always_comb begin
    if (modcod <= 5'd11) begin
      unique case ({short_frame, pilots})
        2'b00:   length_less_one = 16'd32399;
        2'b01:   length_less_one = 16'd33191;
        2'b10:   length_less_one = 16'd8099;
        default: length_less_one = 16'd8279;
      endcase
    end else if (modcod <= 5'd17) begin
      unique case ({short_frame, pilots})
        2'b00:   length_less_one = 16'd21599;
        2'b01:   length_less_one = 16'd22103;
        2'b10:   length_less_one = 16'd5399;
        default: length_less_one = 16'd5507;
      endcase
    end else begin
      unique case ({short_frame, pilots})
        2'b00:   length_less_one = 16'd16199;
        2'b01:   length_less_one = 16'd16595;
        2'b10:   length_less_one = 16'd4049;
        default: length_less_one = 16'd4121;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Frames awaiting their terminal
  // ------------------------------------------------------------------
  // A frame counts from its start until the write port takes its
  // wr_last or wr_abort. A supported sym_sof that finds two such frames
  // is skipped, so the store never sees a third.
  logic [1:0] started_frames;
  logic [1:0] started_left;
  logic       start_allowed;

  assign started_left  = started_frames - 2'(terminal_taken);
  assign start_allowed = supported && started_left < 2'd2;

  // ------------------------------------------------------------------
  // Frame state
  // ------------------------------------------------------------------
  logic        open;
  logic        pending_abort;
  logic        pilots_on;
  logic [15:0] remaining;
  logic [10:0] period_position;
  logic [15:0] quiet_cycles;

  logic        sof_seen;
  logic        symbol_seen;
  logic        start;
  logic        sof_lost;
  logic        skip;
  logic        symbol_kept;
  logic        symbol_lost;
  logic        timed_out;
  logic        disabled;
  logic        abort_now;
  logic        abort_owed;
  logic        write_marker;
  logic        last_symbol;
  logic        pilot_symbol;
  logic [15:0] quiet_next;

  assign sof_seen    = port_valid & port_sof;
  assign symbol_seen = port_valid & !port_sof & open;

  assign start       = sof_seen & start_allowed & !fifo_full;
  assign sof_lost    = sof_seen & start_allowed & fifo_full;
  assign skip        = sof_seen & !start_allowed;
  assign symbol_kept = symbol_seen & !fifo_full;
  assign symbol_lost = symbol_seen & fifo_full;

  assign quiet_next  = quiet_cycles + 16'd1;
  assign timed_out   = open & !port_valid & (timeout != 16'd0) & (quiet_next >= timeout);
  assign disabled    = open & !enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_frames <= '0;
    end else begin
      started_frames <= started_left + 2'(start);
    end
  end

  // Early sym_sof, timeout, disable and a lost symbol all end the open frame
  assign abort_now    = open & (sof_seen | timed_out | disabled | symbol_lost);
  assign abort_owed   = abort_now | pending_abort;
  assign write_marker = abort_owed & !start & !fifo_full;

  assign last_symbol  = (remaining == 16'd1);
  assign pilot_symbol = pilots_on & (period_position >= 11'd1440);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open          <= 1'b0;
      pending_abort <= 1'b0;
    end else begin
      open          <= start | (open & !abort_now & !(symbol_kept & last_symbol));
      pending_abort <= abort_owed & !start & !write_marker;
    end
  end

  // ------------------------------------------------------------------
  // Symbol, pilot and quiet-cycle counters
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilots_on       <= 1'b0;
      remaining       <= '0;
      period_position <= '0;
      quiet_cycles    <= '0;
    end else if (start) begin
      pilots_on       <= pilots;
      remaining       <= length_less_one;
      period_position <= 11'd1;
      quiet_cycles    <= '0;
    end else if (symbol_kept) begin
      remaining       <= remaining - 16'd1;
      quiet_cycles    <= '0;
      if (period_position == 11'd1475) begin
        period_position <= '0;
      end else begin
        period_position <= period_position + 11'd1;
      end
    end else if (open && !port_valid) begin
      quiet_cycles    <= quiet_next;
    end
  end

  // ------------------------------------------------------------------
  // FIFO entry
  // ------------------------------------------------------------------
  assign fifo_write  = start | symbol_kept | write_marker;
  assign fifo_i      = port_i;
  assign fifo_q      = port_q;
  assign fifo_modcod = modcod;
  assign fifo_short  = short_frame;
  assign fifo_sof    = start;
  assign fifo_pilot  = symbol_kept & pilot_symbol;
  assign fifo_last   = symbol_kept & last_symbol;
  assign fifo_abort  = abort_owed & !symbol_kept;

  // ------------------------------------------------------------------
  // Frame events
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_start    <= 1'b0;
      frm_pls      <= '0;
      frm_skip     <= 1'b0;
      frm_abort    <= 1'b0;
      frm_overflow <= 1'b0;
    end else begin
      frm_start    <= start;
      frm_skip     <= skip;
      frm_abort    <= abort_now;
      frm_overflow <= sof_lost | symbol_lost;
      if (start) begin
        frm_pls    <= port_pls;
      end
    end
  end

  // A symbol outside a frame is dropped without effect, so only a held
  // sym_sof keeps the port busy
  assign idle = !(port_valid & port_sof) & !open & !pending_abort;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !fifo_write || !fifo_full)
    else $error("ingress write into a full FIFO");

  assert property (@(posedge clk) disable iff (!rst_n) !(open && pending_abort))
    else $error("abort pending while a frame is open");

  assert property (@(posedge clk) disable iff (!rst_n) !terminal_taken || started_frames != '0)
    else $error("terminal taken for a frame that was never started");

endmodule
