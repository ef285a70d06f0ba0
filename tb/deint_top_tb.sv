// ------------------------------------------------------------------
// deint_top_tb.sv
// Self-checking testbench of deint_top
// ------------------------------------------------------------------

module deint_top_tb;

  import deint_ref_pkg::*;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_MODE        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_STAMP       = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] REG_LANE        = 12'h100;
  localparam logic [11:0] LANE_STRIDE     = 12'h040;
  localparam logic [11:0] OFF_CTRL        = 12'h00;
  localparam logic [11:0] OFF_SEED        = 12'h04;
  localparam logic [11:0] OFF_SCALE       = 12'h08;
  localparam logic [11:0] OFF_SKEW        = 12'h0C;
  localparam logic [11:0] OFF_TIMEOUT     = 12'h10;
  localparam logic [11:0] OFF_OVERFLOW    = 12'h14;
  localparam logic [11:0] OFF_ABORT       = 12'h18;
  localparam logic [11:0] OFF_SKIP        = 12'h1C;
  localparam logic [11:0] OFF_DROP        = 12'h20;
  localparam logic [11:0] OFF_FRAME       = 12'h24;

  localparam logic [31:0] ID_VALUE        = 32'h4449_4E54;
  localparam int          STAMP_WRAP      = 1 << 24;
  localparam int          LATENCY_LIMIT   = 24;
  localparam int          NORMAL_BEATS    = 2025;
  localparam real         SWITCH_LIMIT_NS = 200.0;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic         clk_w = 0;
  logic         clk_n = 0;
  logic         pclk = 0;
  logic         scan_clk = 0;
  // The resets are low at time 0, rise at 0.5 ns and fall again at 1 ns,
  // so that the simulator sees a falling edge, which an asynchronous
  // clear waits for, whatever the start state. A random start that holds
  // a reset at 0 already shows no edge at time 0, and clk_dp is stopped
  // during reset, so its domain would otherwise stay uncleared.
  logic         rst_n = 0;
  logic         presetn = 0;
  initial begin
    #0.5;
    rst_n   = 1;
    presetn = 1;
    #0.5;
    rst_n   = 0;
    presetn = 0;
  end

  logic [7:0]   sym_i     [4];
  logic [7:0]   sym_q     [4];
  logic [7:0]   sym_pls   [4];
  logic         sym_valid [4];
  logic         sym_sof   [4];

  logic [127:0] dec_data;
  logic         dec_valid;
  logic         dec_sof;
  logic         dec_eof;
  logic [1:0]   dec_lane;
  logic [7:0]   dec_pls;
  logic         dec_ready = 0;

  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  logic         clk_dp_out;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  deint_top dut (
    .clk_w        (clk_w),
    .clk_n        (clk_n),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .sym0_i       (sym_i[0]),
    .sym0_q       (sym_q[0]),
    .sym0_valid   (sym_valid[0]),
    .sym0_sof     (sym_sof[0]),
    .sym0_pls     (sym_pls[0]),
    .sym1_i       (sym_i[1]),
    .sym1_q       (sym_q[1]),
    .sym1_valid   (sym_valid[1]),
    .sym1_sof     (sym_sof[1]),
    .sym1_pls     (sym_pls[1]),
    .sym2_i       (sym_i[2]),
    .sym2_q       (sym_q[2]),
    .sym2_valid   (sym_valid[2]),
    .sym2_sof     (sym_sof[2]),
    .sym2_pls     (sym_pls[2]),
    .sym3_i       (sym_i[3]),
    .sym3_q       (sym_q[3]),
    .sym3_valid   (sym_valid[3]),
    .sym3_sof     (sym_sof[3]),
    .sym3_pls     (sym_pls[3]),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .dec_sof      (dec_sof),
    .dec_eof      (dec_eof),
    .dec_lane     (dec_lane),
    .dec_pls      (dec_pls),
    .dec_ready    (dec_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .clk_dp_out   (clk_dp_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------
  string        test_name = "workload";
  int unsigned  run_seed = 1;
  random_source random;
  int           errors = 0;
  int           cycle = 0;
  int           next_id = 0;
  bit           bench_active = 0;
  real          clk_w_period = 10.0;
  real          clk_n_period = 18.518;
  real          pclk_period = 20.0;

  // configuration as written
  bit           cfg_enable  [4];
  int           cfg_group   [4];
  logic [17:0]  cfg_seed    [4];
  logic [7:0]   cfg_scale   [4];
  int           cfg_skew    [4];
  int           cfg_timeout [4];
  logic [11:0]  cfg_irq_enable;
  bit           cfg_mode;
  longint       stamp_offset = 0;

  // expected events since the last clear
  int           expect_abort [4];
  int           expect_skip  [4];
  int           expect_frame [4];
  int           expect_vanish[4];
  int           expect_overflow[4];
  int           expect_either[4];
  logic [11:0]  expect_irq;
  int           dropped_log  [4][$];

  // stimulus and scoreboard
  logic [31:0]  burst_mask  [4];
  int           burst_slot  [4];
  logic [31:0]  input_window[4];
  int           input_peak  [4];
  lane_step     schedule    [4][$];
  frame_item    lane_frames [4][$];
  frame_item    group_last  [4];
  int           order_epoch = 0;

  // decoder port
  int           ready_per_mille = 1000;
  int           ready_beats = -1;
  bit           held_valid = 0;
  logic [139:0] held_beat;
  bit           in_frame = 0;
  frame_item    out_frame;
  int           out_beat = 0;
  int           out_mismatches = 0;
  bit           out_header_bad = 0;
  bit           verbose = 0;
  int           sof_presented_cycle = -1;
  int           eof_taken_cycle = -10;
  int           frame_cycles_worst = 0;
  int           frames_timed = 0;
  int           release_worst = -1;
  int           releases_timed = 0;

  // clock monitor
  realtime      clk_w_rise_time = 0;
  realtime      clk_n_rise_time = 0;
  realtime      dp_last_edge = -1;
  realtime      dp_rise_time = -1;
  bit           phase_window = 0;
  realtime      min_phase = 1.0e9;
  bit           switch_waiting = 0;
  bit           switch_target = 0;
  realtime      switch_start = 0;
  realtime      switch_ns = -1;
  realtime      switch_worst = -1;
  int           dp_odd_phases = 0;
  bit           phase_guard = 0;
  realtime      phase_guard_half = 5.0;

  // switch order monitor
  bit           order_from = 0;
  bit           order_to = 0;
  bit           order_new_seen = 0;
  realtime      order_old_fall = -1;
  realtime      order_gap = -1;
  int           order_errors = 0;

  // APB master
  bit           apb_lock = 0;
  bit           apb_cut = 0;
  realtime      apb_done_time = 0;
  realtime      apb_setup_time = 0;
  realtime      switch_setup_worst = -1;
  int           apb_wait_limit = 20000;

  // ------------------------------------------------------------------
  // Failures
  // ------------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] %s (cycle %0d, %0t)", test_name, message, cycle, $time);
    if (errors >= 40) begin
      print_figures();
      $display("BENCH FAIL [%s] too many errors, stopping", test_name);
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  real phase_w;
  real phase_n;
  real phase_p;

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", run_seed))
      ;
    if ($value$plusargs("period_ns=%f", clk_w_period))
      ;
    verbose = $test$plusargs("verbose");
    random = new(run_seed * 7919 + test_name.len() * 104729 + int'(test_name.getc(0)) * 31 + int'(test_name.getc(1)));
    phase_w = real'(random.below(10000)) / 1000.0;
    phase_n = real'(random.below(18000)) / 1000.0;
    phase_p = real'(random.below(20000)) / 1000.0;
  end

  initial begin
    #0.001;
    #(phase_w);
    forever begin
      clk_w = 1;
      #(clk_w_period / 2.0);
      clk_w = 0;
      #(clk_w_period / 2.0);
    end
  end

  initial begin
    #0.001;
    #(phase_n);
    forever begin
      clk_n = 1;
      #(clk_n_period / 2.0);
      clk_n = 0;
      #(clk_n_period / 2.0);
    end
  end

  initial begin
    #0.001;
    #(phase_p);
    forever begin
      pclk = 1;
      #(pclk_period / 2.0);
      pclk = 0;
      #(pclk_period / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------
  real watchdog_us = 3000.0;

  initial begin
    #3;
    #(watchdog_us * 1000.0);
    report_state();
    fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
    print_figures();
    $finish;
  end

  bit figures_printed = 0;

  function automatic void print_figures();
    if (figures_printed)
      return;
    figures_printed = 1;
    if (frames_timed != 0)
      $display("FIGURE frame_cycles %0d", frame_cycles_worst);
    if (releases_timed != 0)
      $display("FIGURE release_cycles %0d", release_worst);
    if (switch_worst >= 0) begin
      $display("FIGURE switch_ns %0.3f", switch_worst);
      $display("FIGURE min_phase_ns %0.3f", min_phase);
    end
  endfunction

  function automatic void report_state();
    for (int lane = 0; lane < 4; lane++) begin
      $display("state: lane %0d, %0d steps left, %0d frames kept", lane, schedule[lane].size(), lane_frames[lane].size());
      foreach (lane_frames[lane][k])
        if (pending(lane_frames[lane][k]))
          $display("state:   frame %0d %s stamp %0d sent %0d of %0d, started %0d, ended %0d", lane_frames[lane][k].id,
                   deint_ref::pls_name(lane_frames[lane][k].pls), lane_frames[lane][k].stamp,
                   lane_frames[lane][k].sent, lane_frames[lane][k].send_count, lane_frames[lane][k].sof_cycle,
                   lane_frames[lane][k].last_cycle);
    end
    $display("state: in_frame %0d, dec_valid %0b, dec_ready %0b, APB busy %0d, service busy %0d", in_frame, dec_valid,
             dec_ready, apb_lock, service_busy);
  endfunction

  // ------------------------------------------------------------------
  // clk_dp cycle count and forwarded clock monitor
  // ------------------------------------------------------------------
  always @(posedge clk_dp_out)
    cycle <= cycle + 1;

  always @(posedge clk_w)
    clk_w_rise_time = $realtime;

  always @(posedge clk_n)
    clk_n_rise_time = $realtime;

  function automatic void note_phase(realtime length, bit high);
    if (phase_window && length < min_phase)
      min_phase = length;
    if (phase_guard && (length < phase_guard_half - 0.01 || length > phase_guard_half + 0.01)) begin
      dp_odd_phases++;
      if (dp_odd_phases <= 3)
        fail($sformatf("clk_dp_out %s phase of %0.3f ns where the clock must not change", high ? "high" : "low", length));
    end
  endfunction

  // ------------------------------------------------------------------
  // Break-before-make order of the clock switch
  // ------------------------------------------------------------------
  function automatic void order_fail(string message);
    order_errors++;
    if (order_errors <= 3)
      fail(message);
  endfunction

  // Every clk_dp_out pulse in a switch must be one whole pulse of a single source, found by its width and
  // rising edge. The source rise times are read at the falling edge, because in a zero-delay run clk_dp_out
  // rises in the same time step as its source. The new gate opens only after the old gate's closed enable
  // has passed a two-flop synchronizer on the new source's falling edges, so the first new pulse must rise
  // at least one new period after the last old pulse falls.
  function automatic void note_switch_pulse(realtime rise, realtime high);
    bit      from_w;
    bit      from_n;
    bit      source;
    realtime period;
    from_w = high > clk_w_period / 2.0 - 0.2 && high < clk_w_period / 2.0 + 0.2 && rise >= clk_w_rise_time &&
             rise - clk_w_rise_time < 0.5;
    from_n = high > clk_n_period / 2.0 - 0.2 && high < clk_n_period / 2.0 + 0.2 && rise >= clk_n_rise_time &&
             rise - clk_n_rise_time < 0.5;
    if (from_w == from_n) begin
      order_fail($sformatf("clk_dp_out pulse from %0.3f ns, %0.3f ns high, is not a whole pulse of one source",
                           rise, high));
      return;
    end
    source = from_n;
    if (order_from == order_to)
      return;
    if (source == order_from) begin
      if (order_new_seen)
        order_fail($sformatf("clk_%s pulse on clk_dp_out at %0.3f ns after the first clk_%s pulse",
                             source ? "n" : "w", rise, source ? "w" : "n"));
      order_old_fall = $realtime;
    end else if (!order_new_seen) begin
      order_new_seen = 1;
      period = source ? clk_n_period : clk_w_period;
      if (order_old_fall >= 0) begin
        order_gap = rise - order_old_fall;
        if (order_gap < period)
          order_fail($sformatf("first clk_%s pulse on clk_dp_out %0.3f ns after the last clk_%s pulse, under a period",
                               source ? "n" : "w", order_gap, source ? "w" : "n"));
      end
    end
  endfunction

  always @(posedge clk_dp_out) begin
    if (verbose && phase_window)
      $display("note: %0.3f ns clk_dp_out rises, last clk_w rise %0.3f, last clk_n rise %0.3f", $realtime,
               clk_w_rise_time, clk_n_rise_time);
    if (dp_last_edge >= 0)
      note_phase($realtime - dp_last_edge, 0);
    dp_last_edge = $realtime;
    dp_rise_time = $realtime;
  end

  always @(negedge clk_dp_out) begin
    realtime high;
    realtime half;
    realtime source_rise;
    high = $realtime - dp_rise_time;
    if (dp_last_edge >= 0)
      note_phase(high, 1);
    dp_last_edge = $realtime;
    if (phase_window)
      note_switch_pulse(dp_rise_time, high);
    if (switch_waiting && dp_rise_time >= switch_start) begin
      half = switch_target ? clk_n_period / 2.0 : clk_w_period / 2.0;
      source_rise = switch_target ? clk_n_rise_time : clk_w_rise_time;
      if (high > half - 0.2 && high < half + 0.2 && dp_rise_time - source_rise < 0.5 && dp_rise_time >= source_rise) begin
        switch_ns = dp_rise_time - switch_start;
        switch_waiting = 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Symbol drivers
  // ------------------------------------------------------------------
  // Every port input is driven at the falling edge of clk_dp_out, half a cycle ahead of the edge that samples it.
  function automatic void register_frame(int lane, frame_item frame);
    frame.lane = lane;
    frame.sof_cycle = cycle;
    frame.skew = cfg_skew[lane];
    frame.group = cfg_group[lane];
    frame.epoch = order_epoch;
    frame.stamp = longint'(cycle) + stamp_offset - longint'(cfg_skew[lane]);
    if (!frame.computed) begin
      frame.seed = cfg_seed[lane];
      frame.scale = cfg_scale[lane];
      deint_ref::expect_words(frame);
    end
    if (!cfg_enable[lane])
      return;
    frame.registered = 1;
    frame.expect_release = frame.send_count == frame.shape.symbols && !frame.times_out && !frame.overflows;
    if (verbose)
      $display("note: cycle %0d lane %0d starts frame %0d (%s), stamp %0d, group %0d%s", cycle, lane, frame.id,
               deint_ref::pls_name(frame.pls), frame.stamp, frame.group, frame.expect_release ? "" : ", cut short");
    if (!frame.expect_release) begin
      expect_abort[lane]++;
      if (frame.skippable)
        expect_either[lane]++;
      else
        expect_irq[4 + lane] = 1;
    end
    if (frame.overflows) begin
      expect_overflow[lane]++;
      expect_irq[lane] = 1;
    end
    lane_frames[lane].push_back(frame);
  endfunction

  function automatic void drive_symbol(int lane, byte value_i, byte value_q, logic [7:0] pls, bit sof);
    sym_valid[lane] = 1;
    sym_sof[lane] = sof;
    sym_i[lane] = value_i;
    sym_q[lane] = value_q;
    sym_pls[lane] = sof ? pls : 8'(random.next());
  endfunction

  function automatic void drive_lane(int lane);
    lane_step  step;
    frame_item frame;
    logic [31:0] word;

    sym_valid[lane] = 0;
    sym_sof[lane] = 0;
    sym_i[lane] = 8'(random.next());
    sym_q[lane] = 8'(random.next());
    sym_pls[lane] = 8'(random.next());

    while (schedule[lane].size() != 0) begin
      step = schedule[lane][0];
      case (step.kind)
        STEP_UNTIL: begin
          if (cycle < step.target)
            return;
          void'(schedule[lane].pop_front());
        end

        STEP_IDLE, STEP_JUNK: begin
          if (step.done >= step.cycles) begin
            void'(schedule[lane].pop_front());
            continue;
          end
          step.done++;
          if (step.kind == STEP_JUNK && random.chance(step.rate))
            drive_symbol(lane, byte'(random.next()), byte'(random.next()), 8'h00, 0);
          return;
        end

        STEP_HEADER: begin
          drive_symbol(lane, byte'(random.next()), byte'(random.next()), step.pls, 1);
          if (cfg_enable[lane])
            expect_skip[lane]++;
          step.kind = STEP_JUNK;
          step.done = 0;
          return;
        end

        STEP_FRAME: begin
          frame = step.frame;
          if (burst_mask[lane] != 0) begin
            // a symbol goes out in each slot of the 32-cycle mask that is set, and the slots run on across frames
            burst_slot[lane] = (burst_slot[lane] + 1) % 32;
            if (!burst_mask[lane][burst_slot[lane]])
              return;
            if (frame.sent == 0)
              register_frame(lane, frame);
            drive_symbol(lane, frame.sym_i[frame.sent], frame.sym_q[frame.sent], frame.pls, frame.sent == 0);
          end else if (frame.sent == 0) begin
            register_frame(lane, frame);
            drive_symbol(lane, frame.sym_i[0], frame.sym_q[0], frame.pls, 1);
          end else if (frame.sent == frame.pause_at && frame.paused < frame.pause_cycles) begin
            // the symbol after a pause goes out at once, so that the gap is exactly pause_cycles long
            frame.paused++;
            if (frame.paused == frame.pause_cycles)
              frame.accumulator = 1000 - frame.rate;
            return;
          end else if (frame.gap_period != 0 && frame.sent % frame.gap_period == frame.gap_phase && !frame.gapped) begin
            // one empty cycle ahead of the symbol
            frame.gapped = 1;
            return;
          end else begin
            frame.accumulator += frame.rate;
            if (frame.accumulator < 1000)
              return;
            frame.accumulator -= 1000;
            drive_symbol(lane, frame.sym_i[frame.sent], frame.sym_q[frame.sent], frame.pls, 0);
          end
          frame.sent++;
          frame.gapped = 0;
          if (frame.sent >= frame.send_count) begin
            frame.last_cycle = cycle;
            if (frame.measure)
              check_oldest(frame);
            void'(schedule[lane].pop_front());
          end
          return;
        end

        STEP_STREAM: begin
          if (step.done >= step.stream.size()) begin
            void'(schedule[lane].pop_front());
            continue;
          end
          if (step.done != 0) begin
            step.accumulator += step.rate;
            if (step.accumulator < 1000)
              return;
            step.accumulator -= 1000;
          end
          word = step.stream[step.done];
          if (step.stream_frames.exists(step.done))
            register_frame(lane, step.stream_frames[step.done]);
          drive_symbol(lane, byte'(word[7:0]), byte'(word[15:8]), word[23:16], word[24]);
          step.done++;
          return;
        end

        default: begin
          void'(schedule[lane].pop_front());
        end
      endcase
    end
  endfunction

  // A measured frame must have nothing ahead of it at the decoder port
  function automatic void check_oldest(frame_item frame);
    if (in_frame)
      fail($sformatf("latency set-up: frame %0d ended while another frame was leaving", frame.id));
    for (int lane = 0; lane < 4; lane++)
      foreach (lane_frames[lane][k]) begin
        frame_item other;
        other = lane_frames[lane][k];
        if (other != frame && other.expect_release && !other.delivered && !other.dropped && other.last_cycle >= 0
            && other.last_cycle < frame.last_cycle)
          fail($sformatf("latency set-up: frame %0d ended while frame %0d waited", frame.id, other.id));
      end
  endfunction

  // Most symbols taken in any 32 consecutive cycles, for the runs that must stay within the input limit
  function automatic void note_input(int lane);
    input_window[lane] = {input_window[lane][30:0], sym_valid[lane]};
    if ($countones(input_window[lane]) > input_peak[lane])
      input_peak[lane] = $countones(input_window[lane]);
  endfunction

  function automatic void check_input_limit(string where);
    $display("note: %s, most symbols in 32 cycles on lanes 0 to 3: %0d %0d %0d %0d", where, input_peak[0],
             input_peak[1], input_peak[2], input_peak[3]);
    for (int lane = 0; lane < 4; lane++) begin
      if (input_peak[lane] > 29)
        fail($sformatf("%s set-up: lane %0d sent %0d symbols in 32 cycles, over the input limit of 29", where, lane,
                       input_peak[lane]));
      input_peak[lane] = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Decoder port
  // ------------------------------------------------------------------
  function automatic bit ahead(frame_item first, frame_item second);
    return first.stamp < second.stamp || (first.stamp == second.stamp && first.lane < second.lane);
  endfunction

  function automatic bit pending(frame_item frame);
    return frame.registered && frame.expect_release && !frame.delivered && !frame.dropped && !frame.lost;
  endfunction

  // A frame that may be missing and did not come: dropped for a full store or lost to an overflow
  function automatic void give_up(frame_item frame);
    if (frame.overflow_ok) begin
      frame.vanished = 1;
      frame.dropped = 1;
      frame.lost = 1;
      expect_vanish[frame.lane]++;
      expect_irq[frame.lane] = 1;
      expect_irq[4 + frame.lane] = 1;
      $display("note: frame %0d of lane %0d taken as lost to an overflow", frame.id, frame.lane);
    end else begin
      frame.dropped = 1;
      expect_irq[8 + frame.lane] = 1;
      $display("note: frame %0d of lane %0d taken as dropped", frame.id, frame.lane);
    end
  endfunction

  function automatic bit may_miss(frame_item frame);
    return frame.droppable || frame.overflow_ok;
  endfunction

  function automatic bit same_frame(frame_item frame, logic [7:0] pls, logic [127:0] data);
    return frame.pls == pls && frame.words[0] == data[63:0] && frame.words[1] == data[127:64];
  endfunction

  // The lane's next frame, by order and PLS; content only decides whether a frame that may be missing was skipped
  function automatic frame_item identify(int lane, logic [7:0] pls, logic [127:0] data);
    frame_item frame;
    frame_item later;
    frame_item head;
    head = null;
    foreach (lane_frames[lane][k]) begin
      frame = lane_frames[lane][k];
      if (!pending(frame))
        continue;
      if (head == null)
        head = frame;
      if (frame.pls == pls && (!may_miss(frame) || same_frame(frame, pls, data)))
        return frame;
      if (!may_miss(frame))
        break;
      if (frame.pls == pls) begin
        later = null;
        for (int n = k + 1; n < lane_frames[lane].size(); n++)
          if (pending(lane_frames[lane][n]) && same_frame(lane_frames[lane][n], pls, data))
            later = lane_frames[lane][n];
        if (later == null)
          return frame;
      end
      give_up(frame);
      head = null;
    end

    // not the next frame: find which one it is
    foreach (lane_frames[lane][k]) begin
      frame = lane_frames[lane][k];
      if (pending(frame) && frame != head && frame.pls == pls) begin
        fail($sformatf("lane %0d released frame %0d (%s, stamp %0d) ahead of its frame %0d (%s, stamp %0d)", lane,
                       frame.id, deint_ref::pls_name(pls), frame.stamp, head.id, deint_ref::pls_name(head.pls),
                       head.stamp));
        return frame;
      end
    end
    if (head != null)
      fail($sformatf("lane %0d released an unknown %s frame, expected frame %0d (%s) next", lane,
                     deint_ref::pls_name(pls), head.id, deint_ref::pls_name(head.pls)));
    else
      fail($sformatf("lane %0d released %s with no frame expected", lane, deint_ref::pls_name(pls)));
    return null;
  endfunction

  function automatic bit behind_other_epoch(frame_item frame);
    foreach (lane_frames[frame.lane][k]) begin
      if (lane_frames[frame.lane][k] == frame)
        return 0;
      if (pending(lane_frames[frame.lane][k]) && lane_frames[frame.lane][k].epoch != frame.epoch)
        return 1;
    end
    return 0;
  endfunction

  // Release order within a bonded group. A STAMP or SKEW write that leaves the order free starts a new
  // order epoch, and frames of two epochs are not compared. A frame held in its lane behind a frame of
  // another epoch can also be passed by younger frames of its own epoch.
  function automatic void check_order(frame_item frame);
    frame_item other;
    for (int lane = 0; lane < 4; lane++)
      foreach (lane_frames[lane][k]) begin
        other = lane_frames[lane][k];
        if (other == frame || !pending(other) || other.group != frame.group || other.epoch != frame.epoch
            || !ahead(other, frame))
          continue;
        if (behind_other_epoch(other)) begin
          other.overtaken = 1;
        end else if (may_miss(other)) begin
          give_up(other);
        end else begin
          fail($sformatf("order: frame %0d (lane %0d stamp %0d) left before frame %0d (lane %0d stamp %0d) of group %0d",
                         frame.id, frame.lane, frame.stamp, other.id, other.lane, other.stamp, frame.group));
        end
      end
    other = group_last[frame.group];
    if (other != null && other.epoch == frame.epoch && !frame.overtaken && !ahead(other, frame))
      fail($sformatf("order: frame %0d (lane %0d stamp %0d) left after the newer frame %0d (lane %0d stamp %0d)",
                     frame.id, frame.lane, frame.stamp, other.id, other.lane, other.stamp));
    group_last[frame.group] = frame;
  endfunction

  function automatic void start_output_frame();
    frame_item frame;
    int        latency;
    frame = identify(int'(dec_lane), dec_pls, dec_data);
    out_frame = frame;
    out_beat = 0;
    out_mismatches = 0;
    out_header_bad = 0;
    in_frame = 1;
    if (frame == null)
      return;
    check_order(frame);
    if (verbose)
      $display("note: cycle %0d lane %0d releases frame %0d (%s), stamp %0d, ended at %0d", cycle, frame.lane,
               frame.id, deint_ref::pls_name(frame.pls), frame.stamp, frame.last_cycle);
    frame.first_beat_cycle = cycle;
    frame.first_valid_cycle = sof_presented_cycle;
    if (frame.measure) begin
      latency = frame.first_valid_cycle - frame.last_cycle;
      releases_timed++;
      if (latency > release_worst)
        release_worst = latency;
      $display("note: frame %0d lane %0d %s release latency %0d cycles", frame.id, frame.lane,
               deint_ref::pls_name(frame.pls), latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("release latency of frame %0d is %0d cycles, over %0d", frame.id, latency, LATENCY_LIMIT));
    end
  endfunction

  function automatic void end_output_frame();
    frame_item frame;
    int        length;
    frame = out_frame;
    in_frame = 0;
    out_frame = null;
    if (frame == null)
      return;
    frame.delivered = 1;
    frame.last_beat_cycle = cycle;
    eof_taken_cycle = cycle;
    expect_frame[frame.lane]++;
    if (out_mismatches != 0)
      fail($sformatf("frame %0d lane %0d %s: %0d beats differ from the reference", frame.id, frame.lane,
                     deint_ref::pls_name(frame.pls), out_mismatches));
    if (!frame.shape.short_frame && !frame.stalled) begin
      length = frame.last_beat_cycle - frame.first_beat_cycle + 1;
      frames_timed++;
      if (length > frame_cycles_worst)
        frame_cycles_worst = length;
      if (length != NORMAL_BEATS)
        fail($sformatf("frame %0d took %0d cycles with dec_ready high, not %0d", frame.id, length, NORMAL_BEATS));
    end
  endfunction

  function automatic void take_beat();
    logic [63:0] expect_low;
    logic [63:0] expect_high;
    bit          last;
    if (!in_frame) begin
      if (!dec_sof) begin
        fail("protocol: beat without dec_sof outside a frame");
        return;
      end
      start_output_frame();
    end else if (dec_sof) begin
      fail("protocol: dec_sof inside a frame");
    end
    if (out_frame == null) begin
      if (dec_eof)
        in_frame = 0;
      return;
    end
    if ((int'(dec_lane) != out_frame.lane || dec_pls != out_frame.pls) && !out_header_bad) begin
      out_header_bad = 1;
      fail($sformatf("protocol: dec_lane or dec_pls changed inside frame %0d", out_frame.id));
    end
    expect_low = out_frame.words[2 * out_beat];
    expect_high = 2 * out_beat + 1 < out_frame.words.size() ? out_frame.words[2 * out_beat + 1] : '0;
    if (dec_data !== {expect_high, expect_low}) begin
      out_mismatches++;
      if (out_mismatches <= 3)
        $display("mismatch: frame %0d lane %0d beat %0d: %032h, expected %032h", out_frame.id, out_frame.lane,
                 out_beat, dec_data, {expect_high, expect_low});
    end
    last = out_beat == out_frame.shape.beats - 1;
    if (dec_eof !== last)
      fail($sformatf("protocol: dec_eof %0d on beat %0d of %0d in frame %0d", dec_eof, out_beat,
                     out_frame.shape.beats, out_frame.id));
    out_beat++;
    if (last || dec_eof)
      end_output_frame();
  endfunction

  function automatic void watch_output();
    bit ready;
    logic [139:0] beat;
    beat = {dec_data, dec_sof, dec_eof, dec_lane, dec_pls};
    if (held_valid) begin
      if (dec_valid !== 1'b1)
        fail("protocol: dec_valid fell before dec_ready");
      else if (beat !== held_beat)
        fail("protocol: beat changed while dec_valid waited for dec_ready");
    end
    if (dec_valid === 1'bx)
      fail("protocol: dec_valid unknown after reset");
    if (dec_valid === 1'b1 && dec_sof === 1'b1 && !held_valid) begin
      sof_presented_cycle = cycle;
      if (cycle == eof_taken_cycle + 1 && ready_per_mille >= 1000)
        fail("protocol: a frame started in the cycle after the previous frame's last beat");
    end
    ready = ready_per_mille >= 1000 ? 1'b1 : ready_per_mille <= 0 ? 1'b0 : random.chance(ready_per_mille);
    if (ready_beats == 0)
      ready = 0;
    dec_ready = ready;
    if (in_frame && !ready && out_frame != null)
      out_frame.stalled = 1;
    if (dec_valid === 1'b1 && ready) begin
      take_beat();
      if (ready_beats > 0)
        ready_beats--;
    end
    held_valid = dec_valid === 1'b1 && !ready;
    held_beat = beat;
  endfunction

  always @(negedge clk_dp_out) begin
    if (bench_active && rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        drive_lane(lane);
        note_input(lane);
      end
      watch_output();
    end
  end

  // dec_valid is 0 while rst_n is asserted
  always @(negedge rst_n) begin
    #1;
    if (bench_active && dec_valid !== 1'b0)
      fail("dec_valid not 0 in reset");
  end

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------
  // One process drives the bus, so that each access inlines only its request
  bit          apb_request = 0;
  bit          apb_answered = 0;
  bit          apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_answer_rdata;
  bit          apb_answer_error;
  bit          apb_answer_done;

  initial begin : apb_master
    int waited;
    forever begin
      wait (apb_request);
      apb_answer_done = 0;
      apb_answer_error = 0;
      apb_answer_rdata = '0;
      @(negedge pclk);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_addr;
      apb_pwdata = apb_request_wdata;
      @(posedge pclk);
      apb_setup_time = $realtime;
      @(negedge pclk);
      if (!apb_cut)
        apb_penable = 1;
      waited = 0;
      while (!apb_cut) begin
        if (apb_pready === 1'b1) begin
          apb_answer_done = 1;
          apb_answer_rdata = apb_prdata;
          apb_answer_error = apb_pslverr;
          break;
        end
        waited++;
        if (waited > apb_wait_limit) begin
          fail($sformatf("APB %s of 0x%03h: no pready after %0d cycles", apb_request_write ? "write" : "read",
                         apb_request_addr, waited));
          break;
        end
        @(negedge pclk);
      end
      if (apb_answer_done) begin
        @(posedge pclk);
        apb_done_time = $realtime;
        @(negedge pclk);
      end
      apb_psel = 0;
      apb_penable = 0;
      apb_request = 0;
      apb_answered = 1;
    end
  end

  // Idle bus: apb_psel low with the other inputs moving, which the slave must ignore
  random_source bus_noise;
  bit           noise_write_only = 0;
  int           noise_cycles = 0;

  function automatic logic [11:0] noise_address();
    int choice;
    choice = bus_noise.below(4);
    case (choice)
      0:       return 12'(bus_noise.next());
      1:       return 12'(bus_noise.range(0, 5) * 4);
      default: return REG_LANE + LANE_STRIDE * 12'(bus_noise.below(4)) + 12'(bus_noise.range(0, 9) * 4);
    endcase
  endfunction

  initial bus_noise = new(run_seed * 104723 + 7);

  always @(negedge pclk)
    if (!apb_request && !apb_psel) begin
      apb_penable = 0;
      apb_pwrite = noise_write_only || bus_noise.chance(600);
      apb_paddr = noise_address();
      apb_pwdata = bus_noise.next();
      noise_cycles++;
    end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit done);
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_answered = 0;
    apb_request = 1;
    wait (apb_answered);
    rdata = apb_answer_rdata;
    error = apb_answer_error;
    done = apb_answer_done;
    apb_lock = 0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    apb_transfer(1, addr, data, rdata, error, done);
    if (!done)
      fail($sformatf("APB write of 0x%03h did not complete", addr));
    else if (error)
      fail($sformatf("APB write of 0x%03h answered pslverr", addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit done;
    apb_transfer(0, addr, '0, data, error, done);
    if (!done)
      fail($sformatf("APB read of 0x%03h did not complete", addr));
    else if (error)
      fail($sformatf("APB read of 0x%03h answered pslverr", addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  function automatic logic [11:0] lane_reg(int lane, logic [11:0] offset);
    return REG_LANE + LANE_STRIDE * 12'(lane) + offset;
  endfunction

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------
  function automatic void reset_shadow();
    for (int lane = 0; lane < 4; lane++) begin
      cfg_enable[lane] = 0;
      cfg_group[lane] = 0;
      cfg_seed[lane] = 18'h1;
      cfg_scale[lane] = 8'h10;
      cfg_skew[lane] = 0;
      cfg_timeout[lane] = 16'h1000;
      expect_abort[lane] = 0;
      expect_skip[lane] = 0;
      expect_frame[lane] = 0;
      expect_vanish[lane] = 0;
      expect_overflow[lane] = 0;
      expect_either[lane] = 0;
      group_last[lane] = null;
    end
    cfg_irq_enable = '0;
    cfg_mode = 0;
    expect_irq = '0;
  endfunction

  task automatic lane_ctrl(int lane, bit enable, int group);
    reg_write(lane_reg(lane, OFF_CTRL), {26'd0, 2'(group), 3'd0, enable});
    cfg_enable[lane] = enable;
    cfg_group[lane] = group;
  endtask

  task automatic setup_body(int lane, bit enable, int group, logic [17:0] seed, logic [7:0] scale, int skew,
                            int timeout);
    reg_write(lane_reg(lane, OFF_SEED), {14'd0, seed});
    cfg_seed[lane] = seed;
    reg_write(lane_reg(lane, OFF_SCALE), {24'd0, scale});
    cfg_scale[lane] = scale;
    reg_write(lane_reg(lane, OFF_SKEW), {16'd0, 16'(skew)});
    cfg_skew[lane] = skew;
    reg_write(lane_reg(lane, OFF_TIMEOUT), {16'd0, 16'(timeout)});
    cfg_timeout[lane] = timeout;
    lane_ctrl(lane, enable, group);
  endtask

  function automatic logic [17:0] random_seed();
    logic [17:0] seed;
    seed = 18'(random.next());
    if (seed == 0)
      seed = 18'h1;
    return seed;
  endfunction

  function automatic logic [7:0] random_scale();
    int choice;
    choice = random.below(4);
    case (choice)
      0:       return 8'(random.range(1, 8));
      1:       return 8'(random.range(9, 40));
      2:       return 8'(random.range(41, 120));
      default: return 8'(random.range(121, 255));
    endcase
  endfunction

  task automatic lane_setup_random(int lane, int group, int skew = 0);
    lane_setup(lane, 1, group, random_seed(), random_scale(), skew);
  endtask

  // Track C so that bench stamps stay monotonic and equal to the counter modulo 2^24
  task automatic stamp_preset(int value);
    longint now;
    longint forward;
    reg_write(REG_STAMP, 32'(value));
    now = longint'(cycle) + stamp_offset;
    forward = (longint'(value) - now) % STAMP_WRAP;
    if (forward < 0)
      forward += STAMP_WRAP;
    stamp_offset += forward;
  endtask

  task automatic stamp_check_body(string what);
    logic [31:0] data;
    longint      expected;
    int          difference;
    reg_read(REG_STAMP, data);
    expected = (longint'(cycle) + stamp_offset) % STAMP_WRAP;
    difference = int'((longint'(data[23:0]) - expected) % STAMP_WRAP);
    if (difference > STAMP_WRAP / 2)
      difference -= STAMP_WRAP;
    if (difference < -STAMP_WRAP / 2)
      difference += STAMP_WRAP;
    if (data[31:24] != 0 || difference > 8 || difference < -64)
      fail($sformatf("%s: STAMP reads 0x%06h, counter near 0x%06h", what, data, expected));
  endtask

  // ------------------------------------------------------------------
  // Lane programs
  // ------------------------------------------------------------------
  function automatic logic [7:0] pls_of(int modcod, bit short_frame, bit pilots);
    return {1'b0, 5'(modcod), short_frame, pilots};
  endfunction

  function automatic int random_modcod(int bits, bit short_frame);
    int modcod;
    case (bits)
      2:       modcod = random.range(1, short_frame ? 10 : 11);
      3:       modcod = random.range(12, short_frame ? 16 : 17);
      default: modcod = random.range(18, short_frame ? 22 : 23);
    endcase
    return modcod;
  endfunction

  function automatic frame_item new_frame(logic [7:0] pls, int rate);
    frame_item frame;
    frame = new;
    frame.id = next_id++;
    frame.pls = pls;
    frame.rate = rate;
    deint_ref::make_symbols(frame, random);
    frame.send_count = frame.shape.symbols;
    return frame;
  endfunction

  function automatic frame_item queue_frame(int lane, logic [7:0] pls, int rate = 900, int count = -1);
    lane_step  step;
    frame_item frame;
    frame = new_frame(pls, rate);
    if (count >= 0)
      frame.send_count = count;
    step = new;
    step.kind = STEP_FRAME;
    step.frame = frame;
    schedule[lane].push_back(step);
    return frame;
  endfunction

  function automatic frame_item queue_random(int lane, int bits, bit short_frame, int rate = 900);
    return queue_frame(lane, pls_of(random_modcod(bits, short_frame), short_frame, random.chance(500)), rate);
  endfunction

  function automatic void queue_idle(int lane, int cycles, bit junk = 0, int rate = 900);
    lane_step step;
    step = new;
    step.kind = junk ? STEP_JUNK : STEP_IDLE;
    step.cycles = cycles;
    step.rate = rate;
    schedule[lane].push_back(step);
  endfunction

  function automatic void queue_until(int lane, int target);
    lane_step step;
    step = new;
    step.kind = STEP_UNTIL;
    step.target = target;
    schedule[lane].push_back(step);
  endfunction

  function automatic void queue_header(int lane, logic [7:0] pls, int junk_cycles);
    lane_step step;
    step = new;
    step.kind = STEP_HEADER;
    step.pls = pls;
    step.cycles = junk_cycles;
    step.rate = 900;
    schedule[lane].push_back(step);
  endfunction

  function automatic bit programs_busy();
    for (int lane = 0; lane < 4; lane++)
      if (schedule[lane].size() != 0)
        return 1;
    return 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk_dp_out);
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target)
      @(negedge clk_dp_out);
  endtask

  task automatic wait_programs(int limit = 400000);
    int waited;
    waited = 0;
    while (programs_busy()) begin
      @(negedge clk_dp_out);
      waited++;
      if (waited > limit) begin
        fail("stimulus did not finish");
        return;
      end
    end
  endtask

  task automatic wait_lane(int lane, int limit = 400000);
    int waited;
    waited = 0;
    while (schedule[lane].size() != 0) begin
      @(negedge clk_dp_out);
      waited++;
      if (waited > limit) begin
        fail($sformatf("stimulus of lane %0d did not finish", lane));
        return;
      end
    end
  endtask

  function automatic int frames_outstanding(bit with_droppable);
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++)
      foreach (lane_frames[lane][k])
        if (pending(lane_frames[lane][k]) && (with_droppable || !may_miss(lane_frames[lane][k])))
          count++;
    return count;
  endfunction

  function automatic void log_drops();
    for (int lane = 0; lane < 4; lane++)
      foreach (lane_frames[lane][k])
        if (lane_frames[lane][k].dropped && !lane_frames[lane][k].lost && !lane_frames[lane][k].vanished) begin
          lane_frames[lane][k].lost = 1;
          dropped_log[lane].push_back(lane_frames[lane][k].id);
        end
  endfunction

  function automatic void tidy_frames();
    log_drops();
    for (int lane = 0; lane < 4; lane++)
      while (lane_frames[lane].size() != 0 && !pending(lane_frames[lane][0]))
        void'(lane_frames[lane].pop_front());
  endfunction

  // Every expected frame out, then droppable frames that never came are dropped
  task automatic quiet_body(int limit);
    int waited;
    wait_programs();
    waited = 0;
    while (frames_outstanding(0) != 0 || in_frame) begin
      @(negedge clk_dp_out);
      waited++;
      if (waited > limit) begin
        for (int lane = 0; lane < 4; lane++)
          foreach (lane_frames[lane][k])
            if (pending(lane_frames[lane][k]) && !may_miss(lane_frames[lane][k]))
              fail($sformatf("frame %0d of lane %0d (%s, stamp %0d) never left", lane_frames[lane][k].id, lane,
                             deint_ref::pls_name(lane_frames[lane][k].pls), lane_frames[lane][k].stamp));
        report_state();
        print_figures();
        $display("BENCH FAIL [%s] %0d errors, stopped", test_name, errors);
        $finish;
      end
    end
    // frames that may be missing: wait until the port has been idle for 3000 cycles
    waited = 0;
    while (frames_outstanding(1) != 0 && waited < 3000) begin
      @(negedge clk_dp_out);
      waited = dec_valid === 1'b1 || in_frame ? 0 : waited + 1;
    end
    for (int lane = 0; lane < 4; lane++)
      foreach (lane_frames[lane][k])
        if (pending(lane_frames[lane][k]))
          give_up(lane_frames[lane][k]);
    wait_cycles(40);
    if (dec_valid === 1'b1)
      fail("dec_valid high with no frame expected");
    tidy_frames();
  endtask

  function automatic int dropped_frames(int lane);
    return dropped_log[lane].size();
  endfunction


  // ------------------------------------------------------------------
  // Counters and interrupts
  // ------------------------------------------------------------------
  task automatic counters_body(string where, bit clear);
    logic [31:0] data;
    logic [11:0] irq;
    log_drops();
    for (int lane = 0; lane < 4; lane++) begin
      // an overflowed frame loses one symbol, and the rest of it is discarded
      if (expect_vanish[lane] == 0) begin
        reg_expect(lane_reg(lane, OFF_OVERFLOW), 32'(expect_overflow[lane]),
                   $sformatf("%s: lane %0d OVERFLOW_COUNT", where, lane));
      end else begin
        reg_read(lane_reg(lane, OFF_OVERFLOW), data);
        $display("note: lane %0d lost %0d frames and %0d symbols to overflow", lane,
                 expect_vanish[lane] + expect_overflow[lane], data);
        if (data < expect_vanish[lane] + expect_overflow[lane])
          fail($sformatf("%s: lane %0d OVERFLOW_COUNT %0d with %0d frames lost", where, lane, data,
                         expect_vanish[lane] + expect_overflow[lane]));
      end
      if (expect_either[lane] == 0) begin
        reg_expect(lane_reg(lane, OFF_ABORT), 32'(expect_abort[lane] + expect_vanish[lane]),
                   $sformatf("%s: lane %0d ABORT_COUNT", where, lane));
        reg_expect(lane_reg(lane, OFF_SKIP), 32'(expect_skip[lane]), $sformatf("%s: lane %0d SKIP_COUNT", where, lane));
      end else begin
        // a start that found two frames awaiting their terminal is skipped, so each such start is one or the other
        int aborts;
        int skips;
        int definite;
        reg_read(lane_reg(lane, OFF_ABORT), data);
        aborts = int'(data);
        reg_read(lane_reg(lane, OFF_SKIP), data);
        skips = int'(data);
        definite = expect_abort[lane] + expect_vanish[lane] - expect_either[lane];
        $display("note: lane %0d, %0d starts abort or skip: ABORT_COUNT %0d, SKIP_COUNT %0d", lane,
                 expect_either[lane], aborts, skips);
        if (aborts + skips != definite + expect_either[lane] + expect_skip[lane] || aborts < definite
            || aborts > definite + expect_either[lane])
          fail($sformatf("%s: lane %0d ABORT_COUNT %0d and SKIP_COUNT %0d, expected %0d aborts, %0d skips and %0d of either",
                         where, lane, aborts, skips, definite, expect_skip[lane], expect_either[lane]));
        if (aborts > 0)
          expect_irq[4 + lane] = 1;
      end
      reg_expect(lane_reg(lane, OFF_DROP), 32'(dropped_frames(lane)), $sformatf("%s: lane %0d DROP_COUNT", where, lane));
      reg_expect(lane_reg(lane, OFF_FRAME), 32'(expect_frame[lane]), $sformatf("%s: lane %0d FRAME_COUNT", where, lane));
    end
    irq = expect_irq;
    reg_expect(REG_IRQ_STATUS, {20'd0, irq}, $sformatf("%s: IRQ_STATUS", where));
    repeat (4)
      @(negedge pclk);
    if (apb_irq !== |(irq & cfg_irq_enable))
      fail($sformatf("%s: apb_irq %0b with IRQ_STATUS 0x%03h and IRQ_ENABLE 0x%03h", where, apb_irq, irq, cfg_irq_enable));
    if (clear)
      clear_body(where);
  endtask

  task automatic clear_body(string where);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(lane_reg(lane, OFF_OVERFLOW), 32'h0);
      reg_write(lane_reg(lane, OFF_ABORT), 32'h0);
      reg_write(lane_reg(lane, OFF_SKIP), 32'hFFFF_FFFF);
      reg_write(lane_reg(lane, OFF_DROP), 32'h1);
      reg_write(lane_reg(lane, OFF_FRAME), 32'h0);
      expect_abort[lane] = 0;
      expect_skip[lane] = 0;
      expect_frame[lane] = 0;
      expect_vanish[lane] = 0;
      expect_overflow[lane] = 0;
      expect_either[lane] = 0;
      dropped_log[lane].delete();
    end
    reg_write(REG_IRQ_STATUS, 32'h0000_0FFF);
    expect_irq = '0;
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(lane_reg(lane, OFF_ABORT), 0, $sformatf("%s: lane %0d ABORT_COUNT after clear", where, lane));
      reg_expect(lane_reg(lane, OFF_FRAME), 0, $sformatf("%s: lane %0d FRAME_COUNT after clear", where, lane));
    end
    reg_expect(REG_IRQ_STATUS, 0, $sformatf("%s: IRQ_STATUS after clear", where));
  endtask

  function automatic void forget_order();
    for (int group = 0; group < 4; group++)
      group_last[group] = null;
  endfunction

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // Everything behind rst_n is lost: stimulus, frames in flight and counters
  function automatic void flush_bench();
    for (int lane = 0; lane < 4; lane++) begin
      schedule[lane].delete();
      foreach (lane_frames[lane][k])
        lane_frames[lane][k].lost = 1;
      lane_frames[lane].delete();
      dropped_log[lane].delete();
      sym_valid[lane] = 0;
      sym_sof[lane] = 0;
      burst_mask[lane] = '0;
      input_window[lane] = '0;
      input_peak[lane] = 0;
    end
    in_frame = 0;
    out_frame = null;
    held_valid = 0;
    reset_shadow();
  endfunction

  task automatic pulse_rst_n(real length_ns);
    rst_n = 0;
    flush_bench();
    #(length_ns);
    rst_n = 1;
    stamp_offset = stamp_offset + STAMP_WRAP - ((longint'(cycle) + stamp_offset) % STAMP_WRAP);
  endtask

  task automatic pulse_presetn(real length_ns);
    presetn = 0;
    apb_cut = 1;
    apb_psel = 0;
    apb_penable = 0;
    #1;
    if (apb_pready !== 1'b0 || apb_prdata !== 32'h0 || apb_pslverr !== 1'b0)
      fail("APB outputs not 0 while presetn is asserted");
    #(length_ns - 2.0);
    if (apb_pready !== 1'b0 || apb_prdata !== 32'h0 || apb_pslverr !== 1'b0)
      fail("APB outputs not 0 at the end of presetn");
    #1;
    presetn = 1;
    apb_cut = 0;
  endtask

  task automatic power_on();
    rst_n = 0;
    presetn = 0;
    flush_bench();
    #(200.0 + real'(random.below(50)));
    presetn = 1;
    #(real'(random.below(30)));
    rst_n = 1;
    stamp_offset = 0;
    bench_active = 1;
    wait_clk_dp(2000.0);
    wait_cycles(4);
    stamp_offset = -longint'(cycle);
  endtask

  task automatic wait_clk_dp(real limit_ns);
    int start;
    realtime began;
    start = cycle;
    began = $realtime;
    while (cycle < start + 3) begin
      #1;
      if ($realtime - began > limit_ns) begin
        fail("clk_dp_out does not run");
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Clock switch
  // ------------------------------------------------------------------
  task automatic switch_body(bit mode);
    logic [31:0] status;
    int          waited;
    switch_target = mode;
    order_from = cfg_mode;
    order_to = mode;
    order_new_seen = 0;
    order_old_fall = -1;
    order_gap = -1;
    order_errors = 0;
    phase_window = 1;
    reg_write(REG_MODE, {31'd0, mode});
    switch_start = apb_done_time;
    if (switch_start - apb_setup_time > 100.0)
      fail($sformatf("MODE write took %0.1f ns, it must complete at once", switch_start - apb_setup_time));
    if (verbose)
      $display("note: %0.3f ns MODE write of %0d completed", switch_start, mode);
    switch_ns = -1;
    switch_waiting = 1;
    cfg_mode = mode;
    #(SWITCH_LIMIT_NS * 2.0);
    if (switch_waiting) begin
      fail($sformatf("no full pulse of clk_%s on clk_dp_out within %0.0f ns of the MODE write", mode ? "n" : "w",
                     SWITCH_LIMIT_NS * 2.0));
      switch_waiting = 0;
    end else begin
      // the figure counts from pready; the limit is also held from the setup phase of the write
      $display("note: switch to %s took %0.3f ns from pready, %0.3f ns from the setup phase",
               mode ? "narrowband" : "wideband", switch_ns, switch_ns + switch_start - apb_setup_time);
      if (switch_ns > switch_worst)
        switch_worst = switch_ns;
      if (switch_ns + switch_start - apb_setup_time > switch_setup_worst)
        switch_setup_worst = switch_ns + switch_start - apb_setup_time;
      if (switch_ns + switch_start - apb_setup_time > SWITCH_LIMIT_NS)
        fail($sformatf("switch took %0.3f ns from the MODE write, over %0.0f ns",
                       switch_ns + switch_start - apb_setup_time, SWITCH_LIMIT_NS));
    end
    #100;
    phase_window = 0;
    if (order_from != order_to) begin
      if (!order_new_seen)
        fail($sformatf("no whole clk_%s pulse on clk_dp_out after the MODE write", mode ? "n" : "w"));
      else
        $display("note: %0.3f ns from the last old pulse to the first new pulse", order_gap);
    end
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited++;
    end while (status[1] && waited < 20);
    if (status !== {30'd0, 1'b0, mode})
      fail($sformatf("STATUS 0x%08h after switching to mode %0d", status, mode));
    reg_expect(REG_MODE, {31'd0, mode}, "MODE after switch");
  endtask

  // ------------------------------------------------------------------
  // Known-answer cases
  // ------------------------------------------------------------------
  typedef struct {
    string       name;
    logic [17:0] seed;
    logic [7:0]  scale;
    logic [31:0] stim[$];
    logic [31:0] frames[$];
    logic [63:0] words[$];
  } case_t;

  task automatic read_hex(string path, int digits, output logic [63:0] values[$], output bit found);
    int    handle;
    string line;
    logic [63:0] value;
    values.delete();
    handle = $fopen(path, "r");
    found = handle != 0;
    if (!found) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      if (line.len() < 1 || line.substr(0, 1) == "//" || line.getc(0) == "\n")
        continue;
      if ($sscanf(line, "%h", value) == 1)
        values.push_back(value);
    end
    $fclose(handle);
  endtask

  task automatic load_case(string name, output case_t known, output bit found);
    logic [63:0] values[$];
    bit          ok;
    known.name = name;
    known.stim.delete();
    known.frames.delete();
    known.words.delete();
    found = 1;
    read_hex({"tests/cases/", name, ".cfg.hex"}, 8, values, ok);
    found &= ok && values.size() >= 2;
    if (values.size() >= 2) begin
      known.seed = values[0][17:0];
      known.scale = values[1][7:0];
    end
    read_hex({"tests/cases/", name, ".stim.hex"}, 8, values, ok);
    found &= ok;
    foreach (values[k])
      known.stim.push_back(values[k][31:0]);
    read_hex({"tests/cases/", name, ".frames.hex"}, 8, values, ok);
    found &= ok;
    foreach (values[k])
      known.frames.push_back(values[k][31:0]);
    read_hex({"tests/cases/", name, ".words.hex"}, 16, values, ok);
    found &= ok;
    foreach (values[k])
      known.words.push_back(values[k]);
  endtask

  // The bench's own reading of a symbol stream: frames that complete, aborts and skips
  function automatic void parse_stream(ref case_t known, lane_step step, output int aborts, output int skips,
                                       output int completed);
    frame_item frame;
    shape_t    shape;
    int        start;
    int        got;
    logic [31:0] word;
    aborts = 0;
    skips = 0;
    completed = 0;
    frame = null;
    for (int index = 0; index < known.stim.size(); index++) begin
      word = known.stim[index];
      if (word[24]) begin
        if (frame != null)
          aborts++;
        frame = null;
        shape = deint_ref::shape_of(word[23:16]);
        if (!shape.supported) begin
          skips++;
          continue;
        end
        frame = new;
        frame.id = next_id++;
        frame.pls = word[23:16];
        frame.shape = shape;
        frame.seed = known.seed;
        frame.scale = known.scale;
        frame.sym_i = new[shape.symbols];
        frame.sym_q = new[shape.symbols];
        frame.send_count = shape.symbols;
        start = index;
        got = 0;
      end
      if (frame == null)
        continue;
      frame.sym_i[got] = byte'(word[7:0]);
      frame.sym_q[got] = byte'(word[15:8]);
      got++;
      if (got == frame.shape.symbols) begin
        deint_ref::expect_words(frame);
        step.stream_frames[start] = frame;
        completed++;
        frame = null;
      end
    end
    if (frame != null)
      aborts++;
  endfunction

  // Check the bench's reference against the file, then let the file's words stand for the frames
  function automatic bit compare_case(ref case_t known, lane_step step);
    int        offset;
    int        number;
    int        differ;
    frame_item frame;
    offset = 0;
    number = 0;
    if (step.stream_frames.size() != known.frames.size()) begin
      fail($sformatf("%s: the bench's reference finds %0d frames, the file lists %0d", known.name,
                     step.stream_frames.size(), known.frames.size()));
      return 0;
    end
    foreach (step.stream_frames[start]) begin
      frame = step.stream_frames[start];
      differ = 0;
      if (frame.pls != known.frames[number][7:0] || frame.shape.words != int'(known.frames[number][19:8])) begin
        fail($sformatf("%s frame %0d: reference pls 0x%02h %0d words, file 0x%02h %0d words", known.name, number,
                       frame.pls, frame.shape.words, known.frames[number][7:0], known.frames[number][19:8]));
        return 0;
      end
      if (offset + frame.shape.words > known.words.size()) begin
        fail($sformatf("%s: words file too short", known.name));
        return 0;
      end
      for (int w = 0; w < frame.shape.words; w++)
        if (frame.words[w] !== known.words[offset + w]) begin
          differ++;
          if (differ <= 3)
            $display("reference mismatch: %s frame %0d word %0d: bench %016h, file %016h", known.name, number, w,
                     frame.words[w], known.words[offset + w]);
        end
      if (differ != 0)
        fail($sformatf("%s frame %0d: %0d words of the bench's reference differ from the file", known.name, number,
                       differ));
      for (int w = 0; w < frame.shape.words; w++)
        frame.words[w] = known.words[offset + w];
      offset += frame.shape.words;
      number++;
    end
    if (offset != known.words.size())
      fail($sformatf("%s: words file holds %0d words, frames need %0d", known.name, known.words.size(), offset));
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // Services
  // ------------------------------------------------------------------
  // Long tasks run in one process each, so that a call inlines only its request
  typedef enum int {
    SERVE_QUIET,
    SERVE_COUNTERS,
    SERVE_CLEAR,
    SERVE_SETUP,
    SERVE_CONFIGURATION,
    SERVE_RESET_VALUES,
    SERVE_SWITCH,
    SERVE_STAMP
  } service_t;

  bit       service_busy = 0;
  bit       service_request = 0;
  bit       service_done = 0;
  service_t service_code;
  string    service_where;
  int       service_args[7];

  initial begin : service_process
    forever begin
      wait (service_request);
      case (service_code)
        SERVE_QUIET:         quiet_body(service_args[0]);
        SERVE_COUNTERS:      counters_body(service_where, service_args[0] != 0);
        SERVE_CLEAR:         clear_body(service_where);
        SERVE_SETUP:         setup_body(service_args[0], service_args[1] != 0, service_args[2], 18'(service_args[3]),
                                        8'(service_args[4]), service_args[5], service_args[6]);
        SERVE_CONFIGURATION: configuration_body(service_where);
        SERVE_RESET_VALUES:  reset_values_body(service_where);
        SERVE_SWITCH:        switch_body(service_args[0] != 0);
        default:             stamp_check_body(service_where);
      endcase
      service_request = 0;
      service_done = 1;
    end
  end

  task automatic serve(service_t code, string where, int arg0 = 0, int arg1 = 0, int arg2 = 0, int arg3 = 0,
                       int arg4 = 0, int arg5 = 0, int arg6 = 0);
    while (service_busy)
      @(negedge pclk);
    service_busy = 1;
    service_code = code;
    service_where = where;
    service_args = '{arg0, arg1, arg2, arg3, arg4, arg5, arg6};
    service_done = 0;
    service_request = 1;
    wait (service_done);
    service_busy = 0;
  endtask

  task automatic wait_quiet(int limit = 40000);
    serve(SERVE_QUIET, "", limit);
  endtask

  task automatic check_counters(string where, bit clear = 1);
    serve(SERVE_COUNTERS, where, clear);
  endtask

  task automatic clear_counters(string where);
    serve(SERVE_CLEAR, where);
  endtask

  task automatic lane_setup(int lane, bit enable, int group, logic [17:0] seed, logic [7:0] scale, int skew,
                            int timeout = 16'h1000);
    serve(SERVE_SETUP, "", lane, enable, group, int'(seed), int'(scale), skew, timeout);
  endtask

  task automatic check_configuration(string where);
    serve(SERVE_CONFIGURATION, where);
  endtask

  task automatic check_reset_values(string where);
    serve(SERVE_RESET_VALUES, where);
  endtask

  task automatic switch_mode(bit mode);
    serve(SERVE_SWITCH, "", mode);
  endtask

  task automatic stamp_check(string what);
    serve(SERVE_STAMP, what);
  endtask

  // ==================================================================
  // Tests
  // ==================================================================

  function automatic int duration(frame_item frame);
    return deint_ref::symbol_offset(frame.send_count - 1, frame.rate) + 1;
  endfunction

  function automatic int traffic_rate(int rate);
    return cfg_mode && rate > 833 ? 833 : rate;
  endfunction

  // ------------------------------------------------------------------
  // workload: four lanes at 0.9 symbols a cycle, bonded group of three
  // ------------------------------------------------------------------
  // The group carries 16APSK normal frames of every code rate with and without pilots, so its frame
  // durations lie between 18,000 and 18,440 cycles. Lane 3 is alone and mixes QPSK and 8PSK normal
  // frames. Store condition of the specification, section 10.2, at r = 0.9:
  //
  //   lane  frames                 SKEW   P + A    W_L    eta r W_L / 2025
  //   0     16APSK normal          0      32 + 7   740    1.32
  //   1     16APSK normal          37     32 + 7   703    1.25
  //   2     16APSK normal          300    32 + 7   440    0.78
  //   3     QPSK and 8PSK normal   0      32 + 4   0      0
  //   sum                                 153             3.35     156.4 pages, at most 160
  //
  // W_L = (300 + 18,440) - (SKEW_L + 18,000). An 8PSK or QPSK normal frame in the group at this rate
  // would make W_L of the 16APSK lanes about 6,560 or 18,880 cycles and the sum over 170 pages.
  task automatic test_workload();
    int start;
    lane_setup_random(0, 0, 0);
    lane_setup_random(1, 0, 37);
    lane_setup_random(2, 0, 300);
    lane_setup_random(3, 1, 0);
    clear_counters("workload start");
    ready_per_mille = 1000;
    start = cycle + 20;

    // group, first frames ending 500 to 1000 cycles apart
    queue_until(0, start);
    queue_until(1, start + 500);
    queue_until(2, start + 1000);
    for (int lane = 0; lane < 3; lane++)
      for (int k = 0; k < 4; k++) begin
        if (k != 0)
          queue_idle(lane, 90, 1);
        void'(queue_random(lane, 4, 0));
      end

    // lane 3 alone
    queue_until(3, start + 1450);
    void'(queue_random(3, 2, 0));
    queue_idle(3, 90, 1);
    void'(queue_frame(3, pls_of(12, 0, random.chance(500))));
    queue_idle(3, 90, 1);
    void'(queue_random(3, 3, 0));

    wait_quiet();
    check_counters("workload");
    if (frames_timed == 0)
      fail("no normal frame was timed");
  endtask

  // ------------------------------------------------------------------
  // release: latency of the oldest frame over parities and arbiter states
  // ------------------------------------------------------------------
  task automatic test_release();
    int        start;
    int        offsets[3];
    int        oldest;
    int        bits;
    frame_item frame;

    // normal 16APSK frames, tails in banks 0 and 1, ends in both parities
    for (int lane = 0; lane < 4; lane++)
      lane_setup_random(lane, lane, 0);
    clear_counters("release start");
    start = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      queue_until(lane, start + lane * 2150 + lane % 2);
      frame = queue_frame(lane, pls_of(random_modcod(4, 0), 0, 0));
      frame.measure = 1;
    end
    wait_quiet();

    // short frames of three bonded lanes ending within two cycles, each lane the oldest in turn
    for (int lane = 0; lane < 3; lane++)
      lane_setup_random(lane, 0, 0);
    lane_ctrl(3, 0, 3);
    forget_order();
    start = cycle + 20;
    for (int trial = 0; trial < 8; trial++) begin
      oldest = trial % 3;
      bits = trial < 6 ? 4 : 3;
      offsets[oldest] = 0;
      offsets[(oldest + 1) % 3] = trial % 2 == 0 ? 1 : 2;
      offsets[(oldest + 2) % 3] = trial % 2 == 0 ? 2 : 1;
      for (int lane = 0; lane < 3; lane++) begin
        queue_until(lane, start + offsets[lane] + (trial / 2) % 2);
        frame = queue_frame(lane, pls_of(random_modcod(bits, 1), 1, 0));
        frame.measure = lane == oldest;
      end
      start += duration(frame) + 8;
    end
    wait_quiet();
    check_counters("release");
    if (releases_timed == 0)
      fail("no release was timed");
  endtask

  // ------------------------------------------------------------------
  // order: equal stamps, open older frame, skew of 50,000 cycles
  // ------------------------------------------------------------------
  task automatic test_order();
    int        start;
    frame_item frame;

    // equal stamps, the higher lane's frame completes first
    lane_setup_random(0, 0, 0);
    lane_setup_random(1, 0, 0);
    lane_setup_random(2, 1, 0);
    lane_setup_random(3, 1, 0);
    clear_counters("order start");
    start = cycle + 20;
    queue_until(0, start);
    void'(queue_frame(0, pls_of(random_modcod(2, 1), 1, 1)));
    queue_until(1, start);
    void'(queue_frame(1, pls_of(random_modcod(4, 1), 1, 0)));
    queue_until(2, start + 3);
    void'(queue_frame(2, pls_of(random_modcod(3, 1), 1, 0)));
    queue_until(3, start + 3);
    void'(queue_frame(3, pls_of(random_modcod(4, 1), 1, 0)));
    wait_quiet();

    // lane 1 open frame A stamp 100, lane 2 frames from stamp 110, lane 0 frame B stamp 120
    lane_setup_random(0, 0, 0);
    lane_setup_random(1, 0, 0);
    lane_setup_random(2, 0, 0);
    lane_ctrl(3, 0, 2);
    forget_order();
    start = cycle + 20;
    queue_until(1, start + 100);
    void'(queue_frame(1, pls_of(random_modcod(2, 1), 1, 1), 500));
    queue_until(2, start + 110);
    for (int k = 0; k < 3; k++)
      void'(queue_frame(2, pls_of(random_modcod(4, 1), 1, 0)));
    queue_until(0, start + 120);
    void'(queue_frame(0, pls_of(random_modcod(4, 1), 1, 0)));
    wait_quiet();

    // lane 0 SKEW 50,000: its frame with the equal stamp starts 50,000 cycles later and leaves first
    lane_setup_random(0, 0, 50000);
    lane_setup_random(1, 0, 0);
    lane_ctrl(2, 0, 2);
    forget_order();
    wait_cycles(100);
    start = cycle + 20;
    queue_until(1, start);
    frame = queue_frame(1, pls_of(random_modcod(4, 1), 1, 0));
    queue_until(1, start + 4700);
    void'(queue_frame(1, pls_of(random_modcod(4, 1), 1, 0)));
    queue_until(0, start + 50000);
    void'(queue_frame(0, pls_of(random_modcod(4, 1), 1, 0)));
    queue_until(0, start + 54700);
    void'(queue_frame(0, pls_of(random_modcod(4, 1), 1, 0)));
    wait_until_cycle(start + 49000);
    if (frame.first_beat_cycle >= 0 || in_frame)
      fail("lane 1's frame left before lane 0's frame with the equal stamp had started");
    wait_quiet();

    // Lane 0's QPSK short frame at 0.3 symbols a cycle stays open while lanes 1 to 3 of its group
    // finish six short frames each. The 19 frames (152 pages) wait and then leave in stamp order.
    for (int lane = 0; lane < 4; lane++)
      lane_setup_random(lane, 0, 0);
    forget_order();
    wait_cycles(100);
    start = cycle + 20;
    queue_until(0, start);
    void'(queue_frame(0, pls_of(random_modcod(2, 1), 1, 0), 300));
    for (int lane = 1; lane < 4; lane++) begin
      queue_until(lane, start + 10 + 1500 * (lane - 1));
      for (int k = 0; k < 6; k++)
        void'(queue_frame(lane, pls_of(random_modcod(4, 1), 1, 0)));
    end
    wait_until_cycle(start + 26500);
    if (frames_outstanding(0) != 19 || in_frame)
      fail($sformatf("%0d frames left while lane 0's older frame was open", 19 - frames_outstanding(0)));
    wait_quiet();
    check_counters("order");
    order_after_writes();
    lane_behind_write(0);
    lane_behind_write(1);
  endtask

  task automatic skew_write(int lane, int skew);
    reg_write(lane_reg(lane, OFF_SKEW), {16'd0, 16'(skew)});
    cfg_skew[lane] = skew;
  endtask

  // STAMP, SKEW and GROUP writes that leave the order free. Each frame must leave once and whole.
  task automatic order_after_writes();
    int          start;
    longint      counter;
    logic [7:0]  pls;
    frame_item   frame;
    frame_item   open_frame;

    // STAMP preset about 8,200 cycles back, after lane 3's first frame has left
    for (int lane = 0; lane < 3; lane++)
      lane_ctrl(lane, 0, lane);
    lane_setup_random(3, 0, 0);
    clear_counters("order, STAMP write start");
    forget_order();
    stamp_preset(0);
    void'(queue_frame(3, pls_of(random_modcod(4, 1), 1, random.below(2))));
    wait_quiet();
    counter = (longint'(cycle) + stamp_offset) % STAMP_WRAP;
    wait_until_cycle(cycle + int'(5200 - counter));
    stamp_preset(24'hFFF447);
    forget_order();
    void'(queue_frame(3, pls_of(random_modcod(4, 1), 1, random.below(2))));
    wait_quiet();
    check_counters("order, STAMP written back");

    // SKEW of lane 0 raised between two frames, then lowered twice while the second is open. The
    // frames are QPSK, so that the lane's frontier has moved past the first frame's stamp when the
    // second frame passes.
    lane_ctrl(3, 0, 3);
    lane_setup_random(0, 0, 0);
    forget_order();
    pls = pls_of(random_modcod(2, 1), 1, random.below(2));
    void'(queue_frame(0, pls));
    wait_quiet();
    skew_write(0, 51334);
    forget_order();
    frame = queue_frame(0, pls);
    while (frame.sent < 1500)
      wait_cycles(1);
    skew_write(0, 20744);
    while (frame.sent < 3000)
      wait_cycles(1);
    skew_write(0, 12709);
    wait_quiet();
    check_counters("order, SKEW written");

    // Lane 1's first frame leaves alone in group 1 while lane 0's older frame is open. Lane 0 then
    // joins group 1 while frames of both lanes are open.
    lane_setup_random(0, 0, 0);
    lane_setup_random(1, 1, 0);
    forget_order();
    start = cycle + 20;
    queue_until(0, start);
    open_frame = queue_frame(0, pls_of(random_modcod(2, 1), 1, random.below(2)));
    queue_until(1, start + 500);
    frame = queue_frame(1, pls_of(random_modcod(4, 1), 1, 0));
    void'(queue_frame(1, pls_of(random_modcod(4, 1), 1, 0)));
    while (!frame.delivered && cycle < start + 7000)
      wait_cycles(1);
    if (!frame.delivered || open_frame.last_cycle >= 0)
      fail("GROUP set-up: lane 1's first frame did not leave while lane 0's frame was open");
    lane_ctrl(0, 1, 1);
    forget_order();
    wait_quiet();
    check_counters("order, GROUP written");
  endtask

  function automatic int stamp_of(frame_item frame);
    return int'(((frame.stamp % STAMP_WRAP) + STAMP_WRAP) % STAMP_WRAP);
  endfunction

  // Key order of the specification, section 7.1, on the counter's stamps
  function automatic bit key_before(frame_item first, frame_item second);
    int difference;
    difference = (stamp_of(first) - stamp_of(second) + STAMP_WRAP) % STAMP_WRAP;
    return difference >= STAMP_WRAP / 2 || (difference == 0 && first.lane < second.lane);
  endfunction

  // Lane 1's short frame A1 waits behind lane 3's open normal frame B1 while STAMP is set 40,000 cycles
  // back, or lane 1's SKEW is raised by 40,000. Lane 1's A2 and lane 3's B2 start after the write. A2 is
  // older than B2, and A1 is younger than B1 and B2, so A1 and then A2 leave after B2.
  task automatic lane_behind_write(bit by_skew);
    string       where;
    int          start;
    logic [31:0] data;
    frame_item   first_a;
    frame_item   second_a;
    frame_item   first_b;
    frame_item   second_b;

    where = by_skew ? "order, SKEW raised behind an open frame" : "order, STAMP set back behind an open frame";
    lane_ctrl(0, 0, 0);
    lane_ctrl(2, 0, 0);
    lane_setup_random(1, 0, 0);
    lane_setup_random(3, 0, by_skew ? 30000 : 0);
    clear_counters(where);
    ready_per_mille = 1000;
    forget_order();
    wait_cycles(20);
    start = cycle + 20;
    queue_until(3, start);
    first_b = queue_frame(3, pls_of(18, 0, 0));
    second_b = queue_frame(3, pls_of(random_modcod(4, 1), 1, 0));
    queue_until(1, start + 200);
    first_a = queue_frame(1, pls_of(random_modcod(4, 1), 1, 0));

    wait_until_cycle(start + 5400);
    if (first_a.last_cycle < 0 || first_a.first_beat_cycle >= 0 || in_frame)
      fail($sformatf("%s set-up: lane 1's first frame did not wait finished behind lane 3's", where));
    if (by_skew) begin
      skew_write(1, 40000);
    end else begin
      reg_read(REG_STAMP, data);
      stamp_preset(int'((longint'(data[23:0]) - 40000 + STAMP_WRAP) % STAMP_WRAP));
    end
    order_epoch++;
    queue_until(1, cycle + 60);
    second_a = queue_frame(1, pls_of(random_modcod(4, 1), 1, 0));
    if (!by_skew)
      stamp_check($sformatf("%s, STAMP after the write", where));
    wait_programs();

    $display("note: %s, stamps: A1 0x%06h, A2 0x%06h, B1 0x%06h, B2 0x%06h", where, stamp_of(first_a),
             stamp_of(second_a), stamp_of(first_b), stamp_of(second_b));
    if (!key_before(second_a, second_b) || !key_before(second_b, first_a) || !key_before(first_b, first_a))
      fail($sformatf("%s set-up: A2 is not older than B2, or A1 not younger than B1 and B2", where));
    wait_quiet();
    $display("note: %s, first beats: B1 %0d, B2 %0d, A1 %0d, A2 %0d", where, first_b.first_beat_cycle - start,
             second_b.first_beat_cycle - start, first_a.first_beat_cycle - start, second_a.first_beat_cycle - start);
    check_input_limit(where);
    check_counters(where);
  endtask

  // ------------------------------------------------------------------
  // wrap: stamps across 2^24 and a long dec_ready stall
  // ------------------------------------------------------------------
  task automatic test_wrap();
    int          start;
    logic [31:0] data;
    longint      counter;
    frame_item   frame;

    // Each busy lane is bonded with an idle one while bit 19 of the counter is set. Its frames pass on
    // the idle lane's frontier, so each leaves within the latency of an oldest frame.
    stamp_preset(32'h000C_0000 + random.below(32'h0001_0000));
    ready_per_mille = 1000;
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < 4; lane++)
        lane_setup_random(lane, lane / 2, lane % 2 == round ? random.below(1000) : 0);
      forget_order();
      start = cycle + 20;
      for (int group = 0; group < 2; group++) begin
        int busy;
        busy = 2 * group + 1 - round;
        queue_until(busy, start + 2300 * group);
        frame = queue_frame(busy, pls_of(random_modcod(4, 1), 1, 0));
        frame.measure = 1;
      end
      wait_quiet();
    end
    check_counters("wrap, idle lanes bonded");

    lane_setup_random(0, 0, 0);
    lane_setup_random(1, 0, 0);
    lane_setup_random(2, 0, 0);
    lane_setup_random(3, 1, 0);
    clear_counters("wrap start");
    wait_cycles(20);
    stamp_preset(STAMP_WRAP - 8000);
    stamp_check("after preset");
    ready_per_mille = 0;
    start = cycle + 20;

    // A before the wrap, open while B and C after the wrap complete
    queue_until(0, start + 1000);
    void'(queue_frame(0, pls_of(random_modcod(2, 1), 1, 1), 500));
    queue_until(3, start + 2000);
    void'(queue_frame(3, pls_of(random_modcod(4, 1), 1, 0)));
    queue_until(1, start + 9000);
    void'(queue_frame(1, pls_of(random_modcod(4, 1), 1, 0)));
    queue_until(2, start + 9500);
    void'(queue_frame(2, pls_of(random_modcod(3, 1), 1, 0)));
    queue_until(3, start + 9000);
    void'(queue_frame(3, pls_of(random_modcod(4, 1), 1, 1)));
    wait_until_cycle(start + 10000);
    reg_read(REG_STAMP, data);
    if (data[23:0] > 24'd4000)
      fail($sformatf("STAMP 0x%06h after the wrap point", data));
    wait_programs();

    // a stall longer than half the stamp range: the counter jumps 3/4 of it ahead while every frame waits
    wait_until_cycle(start + 20000);
    counter = (longint'(cycle) + stamp_offset) % STAMP_WRAP;
    stamp_preset(int'((counter + (STAMP_WRAP / 2) + (STAMP_WRAP / 4)) % STAMP_WRAP));
    stamp_check("after the jump");
    start = cycle + 100;
    queue_until(1, start);
    void'(queue_frame(1, pls_of(random_modcod(4, 1), 1, 0)));
    queue_until(2, start + 5);
    void'(queue_frame(2, pls_of(random_modcod(4, 1), 1, 0)));
    queue_until(0, start + 10);
    void'(queue_frame(0, pls_of(random_modcod(4, 1), 1, 0)));
    queue_until(3, start + 10);
    void'(queue_frame(3, pls_of(random_modcod(4, 1), 1, 0)));
    wait_programs();
    wait_cycles(4000);
    if (frames_outstanding(0) != 9)
      fail($sformatf("%0d frames left during the stall, none may", 9 - frames_outstanding(0)));
    ready_per_mille = 1000;
    wait_quiet();
    check_counters("wrap");
  endtask

  // ------------------------------------------------------------------
  // capacity: worst store load, skewed group at and beyond the limit
  // ------------------------------------------------------------------
  // Right behind a whole frame, a QPSK short frame on lane 0 is cut by TIMEOUT after 8 to 15 symbols,
  // once its first word is complete and before its second. The abort must leave nothing of the frame
  // in the store, so lane 0 stays idle with no page while the full store below takes twenty frames.
  task automatic cut_after_first_word();
    frame_item frame;

    lane_setup(0, 1, 0, random_seed(), random_scale(), 0, 100);
    clear_counters("capacity, cut after the first word start");
    ready_per_mille = 1000;
    queue_until(0, cycle + 20);
    void'(queue_frame(0, pls_of(random_modcod(4, 1), 1, 0)));
    frame = queue_frame(0, pls_of(random_modcod(2, 1), 1, 0), 900, random.range(8, 15));
    frame.times_out = 1;
    wait_quiet();
    check_counters("capacity, cut after the first word");
  endtask

  // Lanes 2 and 3 finish ten 16APSK short frames each (160 pages) behind an older frame of their
  // group, which waits after its first symbol on lane 0 and on lane 1. The store then holds twenty
  // finished frames. Lane 0's frame asks for a page and is dropped, so lane 2's frames leave and free
  // their pages. A QPSK short frame of lane 3 finishes while lane 3's ten frames still wait, and it
  // must leave after them once lane 1's frame is whole.
  task automatic full_store();
    int          start;
    int          length;
    int          resume;
    logic [31:0] data;
    frame_item   frame;
    frame_item   late;
    frame_item   held[2];

    lane_setup(0, 1, 0, random_seed(), random_scale(), 0, 65535);
    lane_setup(1, 1, 1, random_seed(), random_scale(), 0, 65535);
    lane_setup_random(2, 0, 0);
    lane_setup_random(3, 1, 0);
    clear_counters("capacity, full store start");
    ready_per_mille = 1000;
    start = cycle + 20;
    for (int lane = 0; lane < 2; lane++) begin
      queue_until(lane, start);
      held[lane] = queue_frame(lane, pls_of(random_modcod(4, 1), 1, 0));
      held[lane].pause_at = 1;
    end
    held[0].droppable = 1;
    for (int lane = 2; lane < 4; lane++) begin
      queue_until(lane, start + 10);
      for (int k = 0; k < 10; k++)
        frame = queue_frame(lane, pls_of(random_modcod(4, 1), 1, 0));
    end
    length = duration(frame);
    held[0].pause_cycles = 10 * length + 600;
    resume = start + 10 * length + 1500;
    queue_until(3, resume);
    late = queue_frame(3, pls_of(random_modcod(2, 1), 1, 0));
    held[1].pause_cycles = resume + duration(late) + 500 - start;

    wait_until_cycle(start + 10 * length + 1000);
    reg_read(lane_reg(0, OFF_DROP), data);
    if (data != 1)
      fail($sformatf("lane 0 DROP_COUNT %0d with twenty finished frames in the store, expected 1", data));
    wait_lane(3);
    if (frame.delivered || held[1].last_cycle >= 0)
      fail("full store set-up: lane 3's frames left before its QPSK frame had finished");
    wait_quiet(80000);
    check_counters("capacity, full store");
  endtask

  task automatic test_capacity();
    int          start;
    int          ysof;
    int          ycross;
    int          drops;
    logic [31:0] data;
    frame_item   frame;

    cut_after_first_word();
    full_store();

    // four lanes ending 16APSK normal frames in one cycle, then new frames at once
    lane_setup_random(0, 0, 0);
    lane_setup_random(1, 0, 0);
    lane_setup_random(2, 0, 0);
    lane_setup_random(3, 1, 0);
    clear_counters("capacity start");
    start = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      queue_until(lane, start);
      void'(queue_frame(lane, pls_of(random_modcod(4, 0), 0, 0)));
      void'(queue_frame(lane, pls_of(random_modcod(4, 0), 0, 0)));
    end
    wait_quiet();
    check_counters("capacity, four lanes ending together");

    // lane 0 SKEW 60,000 holds lanes 1 and 2 back: 160 pages fill, then frames are dropped
    lane_setup_random(0, 0, 60000);
    lane_setup_random(1, 0, 0);
    lane_setup_random(2, 0, 0);
    lane_ctrl(3, 0, 3);
    forget_order();
    wait_cycles(100);
    start = cycle + 20;
    queue_until(1, start);
    for (int k = 0; k < 10; k++)
      void'(queue_frame(1, pls_of(random_modcod(4, 1), 1, 0)));
    queue_until(2, start);
    for (int k = 0; k < 9; k++)
      frame = queue_frame(2, pls_of(random_modcod(4, 1), 1, 0));

    // Y takes its eighth page (word 896, symbol 7175) about 70 cycles after X finds one page left
    ysof = start + 9 * duration(frame);
    frame = queue_frame(2, pls_of(random_modcod(2, 1), 1, 0));
    ycross = ysof + deint_ref::symbol_offset(7175, frame.rate);
    queue_until(1, ycross - 70);
    frame = queue_frame(1, pls_of(random_modcod(3, 1), 1, 0));
    frame.droppable = 1;
    frame = queue_frame(2, pls_of(random_modcod(4, 1), 1, 0));
    frame.droppable = 1;
    wait_programs();
    wait_cycles(100);
    if (cycle > start + 60000)
      fail("capacity set-up: the held frames were released before the drops were read");
    reg_read(lane_reg(1, OFF_DROP), data);
    if (data != 1)
      fail($sformatf("lane 1 DROP_COUNT %0d with X dropped at the limit, expected 1", data));
    reg_read(lane_reg(2, OFF_DROP), data);
    if (data != 1)
      fail($sformatf("lane 2 DROP_COUNT %0d with the store full, expected 1", data));
    wait_quiet(120000);
    check_counters("capacity, skewed group");

    // QPSK normal bonded with two 16APSK normal lanes at equal rates, lane 3 alone. W_L is
    // 36,880 - 18,000 cycles for lanes 1 and 2 and 880 for lane 0, so the sum of section 10.2 is
    // (32 + 1 + 0.8) + 2 (32 + 7 + 33.6) + (32 + 7) = 218 pages. Any open frame may be dropped.
    lane_setup_random(0, 0, 0);
    lane_setup_random(1, 0, 0);
    lane_setup_random(2, 0, 0);
    lane_setup_random(3, 1, 0);
    forget_order();
    wait_cycles(100);
    start = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      queue_until(lane, start);
      for (int k = 0; k < (lane == 0 ? 1 : 2); k++) begin
        if (lane == 0)
          frame = queue_frame(0, pls_of(random_modcod(2, 0), 0, 1));
        else
          frame = queue_random(lane, 4, 0);
        frame.droppable = 1;
      end
    end
    wait_quiet();
    drops = 0;
    for (int lane = 0; lane < 4; lane++)
      drops += dropped_frames(lane);
    $display("note: %0d frames dropped beyond the store limit", drops);
    if (drops == 0)
      fail("no frame was dropped with the group beyond the store limit");
    check_counters("capacity, beyond the limit at equal rates");
    held_pages_after_cuts();
  endtask

  // A finished frame keeps every page it was granted until the reader frees it, also when the next
  // frame of its lane is cut and returns its pages. From rst_n the allocator grants pages from page 0
  // up, so with lane 1 holding page 0 in an open frame, lane 0's 16APSK short frames take pages 1 to 8,
  // 9 to 16 and so on to 57 to 64, and each is granted its highest page last. With dec_ready low, each
  // of the first seven is followed by a start cut before its first word. A return that also freed the
  // page granted last would let the next frame overwrite the finished frame's last words there.
  task automatic held_pages_after_cuts();
    pulse_rst_n(100.0);
    wait_clk_dp(2000.0);
    lane_setup(0, 1, 0, random_seed(), random_scale(), 0);
    lane_setup(1, 1, 1, random_seed(), random_scale(), 0, 0);
    ready_per_mille = 0;

    // lane 1 open on page 0
    void'(queue_frame(1, pls_of(random_modcod(2, 1), 1, 0), 900, 20));
    wait_lane(1);
    wait_cycles(100);

    // finished frames, each but the last followed by a cut start
    for (int k = 0; k < 8; k++) begin
      void'(queue_frame(0, pls_of(random_modcod(4, 1), 1, 0)));
      if (k < 7) begin
        void'(queue_frame(0, pls_of(random_modcod(2, 1), 1, 0), 900, 3));
        queue_idle(0, 100);
      end
    end
    wait_lane(0);
    wait_cycles(200);
    lane_ctrl(1, 0, 1);
    ready_per_mille = 1000;
    wait_quiet();
    check_counters("capacity, pages held behind cut starts");
  endtask

  // ------------------------------------------------------------------
  // errors: skipped frames, aborts, full store with dec_ready low, overflow
  // ------------------------------------------------------------------
  task automatic test_errors();
    int          start;
    int          ysof;
    int          ycross;
    int          limits[4];
    int          lags[4];
    int          lanes_done;
    logic [31:0] data;
    frame_item   frame;

    for (int lane = 0; lane < 4; lane++)
      lane_setup_random(lane, lane, 0);
    reg_write(lane_reg(2, OFF_TIMEOUT), 32'd300);
    cfg_timeout[2] = 300;
    clear_counters("errors start");
    ready_per_mille = 700;
    start = cycle + 20;

    // dummy and unsupported frames, symbols outside frames
    queue_until(0, start);
    queue_header(0, pls_of(0, 0, 0), 200);
    void'(queue_random(0, 4, 1));
    queue_header(0, 8'h80 | 8'(random.next()), 150);
    void'(queue_random(0, 3, 1));
    queue_header(0, pls_of(random.range(24, 31), random.below(2), random.below(2)), 100);
    void'(queue_random(0, 4, 1));
    queue_header(0, pls_of(11, 1, random.below(2)), 20);
    queue_header(0, pls_of(17, 1, random.below(2)), 20);
    queue_header(0, pls_of(23, 1, random.below(2)), 20);
    void'(queue_random(0, 2, 1));
    queue_header(0, pls_of(0, 1, 1), 0);

    // early sym_sof: right after the start, mid-frame, one symbol short, by an unsupported frame
    queue_until(1, start);
    void'(queue_frame(1, pls_of(random_modcod(4, 1), 1, 0), 900, 1));
    void'(queue_frame(1, pls_of(random_modcod(3, 1), 1, 1), 900, random.range(100, 3000)));
    frame = queue_random(1, 4, 1);
    frame.send_count = frame.shape.symbols - 1;
    void'(queue_random(1, 4, 1));
    void'(queue_frame(1, pls_of(random_modcod(2, 1), 1, 0), 900, 777));
    queue_header(1, pls_of(0, 0, 0), 50);
    void'(queue_random(1, 3, 1));

    // TIMEOUT 300: a gap of 280 cycles passes, a stop of 400 aborts
    queue_until(2, start);
    frame = queue_random(2, 4, 1);
    frame.pause_at = 1000;
    frame.pause_cycles = 280;
    void'(queue_frame(2, pls_of(random_modcod(4, 1), 1, 0), 900, 700));
    queue_idle(2, 400);
    void'(queue_random(2, 3, 1));

    // disable with a frame open at the port
    queue_until(3, start);
    void'(queue_frame(3, pls_of(random_modcod(4, 1), 1, 0), 900, 1500));
    wait_lane(3);
    wait_cycles(50);
    lane_ctrl(3, 0, 3);
    void'(queue_random(3, 4, 1));
    wait_lane(3);
    lane_ctrl(3, 1, 3);
    void'(queue_random(3, 4, 1));

    // TIMEOUT 0 never aborts
    wait_lane(2);
    reg_write(lane_reg(2, OFF_TIMEOUT), 32'd0);
    cfg_timeout[2] = 0;
    frame = queue_random(2, 4, 1);
    frame.pause_at = 2000;
    frame.pause_cycles = 5000;
    wait_quiet();
    check_counters("errors, aborts and skips");

    // Four supported starts 3 cycles apart, then a whole QPSK short frame. The first two frames are
    // aborted, and each later start is aborted or, if it finds two frames awaiting their terminal,
    // skipped. The whole frame follows 100 cycles later so that it never finds two.
    ready_per_mille = 1000;
    forget_order();
    start = cycle + 20;
    queue_until(0, start);
    for (int k = 0; k < 4; k++) begin
      frame = queue_frame(0, pls_of(random_modcod(2 + k % 3, 1), 1, random.below(2)), 900, 1);
      frame.skippable = k >= 2;
      queue_idle(0, 2);
    end
    queue_idle(0, 100);
    void'(queue_frame(0, pls_of(random_modcod(2, 1), 1, random.below(2))));
    wait_quiet();
    check_counters("errors, starts 3 cycles apart");

    // Whole frames end together with their last words queued, then come two starts cut before their
    // first word and, after 200 cycles, whole frames again
    start = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      queue_until(lane, start);
      void'(queue_frame(lane, pls_of(random_modcod(4, 0), 0, 0)));
      void'(queue_frame(lane, pls_of(random_modcod(2 + lane % 3, 0), 0, 0), 900, 3));
      frame = queue_frame(lane, pls_of(random_modcod(3, 1), 1, 0), 900, 3);
      frame.skippable = 1;
      queue_idle(lane, 200);
      void'(queue_random(lane, lane < 2 ? 4 : 3, 0));
    end
    wait_quiet();
    check_counters("errors, cut starts behind a whole frame");

    // full store with dec_ready low; X on lane 2 is dropped holding one word, Y takes the page it returns
    ready_per_mille = 0;
    forget_order();
    start = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      queue_until(lane, start);
      for (int k = 0; k < (lane == 1 ? 4 : 5); k++)
        frame = queue_frame(lane, pls_of(random_modcod(4, 1), 1, 0));
    end
    ysof = start + 4 * duration(frame);
    frame = queue_frame(1, pls_of(random_modcod(2, 1), 1, 0));
    ycross = ysof + deint_ref::symbol_offset(7175, frame.rate);
    queue_until(2, ycross - 69);
    frame = queue_frame(2, pls_of(random_modcod(3, 1), 1, 0));
    frame.droppable = 1;
    queue_until(3, ycross + 400);
    frame = queue_frame(3, pls_of(random_modcod(4, 1), 1, 0));
    frame.droppable = 1;
    wait_programs();
    wait_cycles(200);
    reg_expect(lane_reg(2, OFF_DROP), 1, "lane 2 DROP_COUNT with the store full");
    reg_expect(lane_reg(3, OFF_DROP), 1, "lane 3 DROP_COUNT with the store full");
    ready_per_mille = 1000;
    wait_quiet();
    check_counters("errors, full store");

    overflow_above_limit();
    stalls_within_limit();
    stalls_with_gaps();

    // A gap of TIMEOUT - 1 cycles without sym_valid keeps the frame, a gap of TIMEOUT cycles aborts it.
    // At TIMEOUT 2 the one-cycle gaps of the 0.9 rate must pass.
    forget_order();
    ready_per_mille = 1000;
    limits = '{2, 37, 64, 37};
    for (int lane = 0; lane < 4; lane++) begin
      lane_setup(lane, 1, lane, random_seed(), random_scale(), 0, limits[lane]);
      queue_gaps(lane, limits[lane]);
    end
    wait_lane(0);
    reg_write(lane_reg(0, OFF_TIMEOUT), 32'd700);
    cfg_timeout[0] = 700;
    queue_gaps(0, 700);
    wait_lane(3);
    reg_write(lane_reg(3, OFF_TIMEOUT), 32'd64);
    cfg_timeout[3] = 64;
    queue_gaps(3, 64);
    wait_quiet();
    check_counters("errors, TIMEOUT boundary");
    timeout_lowered();
    burst_aborts();

    // LANE_CTRL.enable cleared just after the last symbol, which follows a pause and is still at the
    // head of the pipeline. The frame is complete at the port and must leave, and the lane must work
    // again once it is enabled.
    for (int lane = 0; lane < 4; lane++)
      measure_enable_lag(lane, lags[lane]);
    for (int lane = 0; lane < 4; lane++)
      lane_setup_random(lane, lane);
    clear_counters("errors, disable lag");
    start = cycle + 20;
    lanes_done = 0;
    for (int k = 0; k < 4; k++) begin
      automatic int index = k;
      fork
        begin
          disable_after_last(index, lags[index], start + 1150 * index);
          lanes_done++;
        end
      join_none
    end
    while (lanes_done < 4)
      wait_cycles(100);
    wait_quiet();
    check_counters("errors, disable after the last symbol");

    late_aborts();
    disable_behind_start();
    youngest_lane_over_limit();
  endtask

  // Four 16APSK normal frames start in one cycle, lane 3's at one symbol a cycle and the others at
  // 0.95, all above the input limit. Lane 3 loses every bank tie on equal stamps. Each stall puts its
  // pipeline further behind, where the slower lanes come back into step with it, so the stalls repeat
  // and its FIFO overflows. That frame must lose one symbol, count as aborted and never leave. Lanes
  // 0 to 2 may overflow as well. The frames behind them are within the limit and must be whole.
  task automatic overflow_above_limit();
    int        start;
    frame_item frame;

    for (int lane = 0; lane < 4; lane++)
      lane_setup_random(lane, lane);
    clear_counters("errors, above the limit start");
    forget_order();
    ready_per_mille = 1000;
    start = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      queue_until(lane, start);
      frame = queue_frame(lane, pls_of(random_modcod(4, 0), 0, 0), lane == 3 ? 1000 : 950);
      if (lane == 3)
        frame.overflows = 1;
      else
        frame.overflow_ok = 1;
      queue_idle(lane, 100);
      void'(queue_random(lane, 4, 1));
    end
    wait_quiet();
    check_counters("errors, lane 3 above the limit");
  endtask

  // The same contention within the input limit, with lane 3 at 0.9 and lanes 0 to 2 at 0.895. Every
  // frame must be whole.
  task automatic stalls_within_limit();
    int start;

    for (int lane = 0; lane < 4; lane++)
      lane_setup_random(lane, lane);
    clear_counters("errors, within the limit start");
    forget_order();
    ready_per_mille = 1000;
    start = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      queue_until(lane, start);
      void'(queue_frame(lane, pls_of(random_modcod(4, 0), 0, 0), lane == 3 ? 900 : 895));
    end
    wait_quiet();
    check_counters("errors, lane 3 under contention within the limit");
  endtask

  // Four 16APSK normal frames start in one cycle, each with one empty cycle before every symbol 10
  // mod 16. That is 16 symbols in 17 cycles, above the input limit. Lanes 1 to 3 run at SKEW 1, so
  // lane 0's frame is the youngest at every bank and lane 0 loses every tie. Its pipeline stalls
  // right after the rows that complete the words of columns 1 and 3 (7 mod 16), with the empty cycle
  // in the demapper's first stage and a symbol in its second. An overflow is allowed, but every frame
  // that leaves must be bit-exact.
  task automatic stalls_with_gaps();
    int        start;
    frame_item frame;

    for (int lane = 0; lane < 4; lane++)
      lane_setup_random(lane, lane, lane == 0 ? 0 : 1);
    clear_counters("errors, gapped stalls start");
    forget_order();
    ready_per_mille = 1000;
    start = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      queue_until(lane, start);
      frame = queue_frame(lane, pls_of(random_modcod(4, 0), 0, 0), 1000);
      frame.gap_period = 16;
      frame.gap_phase = 10;
      frame.overflow_ok = 1;
    end
    wait_quiet();
    check_counters("errors, lane 0 stalled with a gap between its stages");
  endtask

  // Four 16APSK normal frames are cut together by an early sym_sof after 12,000 to 16,100 symbols, so
  // that each lane returns 24 to 32 pages while its next frame arrives. Every lane sends 29 symbols in
  // every 32 cycles, which is within the input limit, so no symbol may be lost and the frames after
  // the cut must be whole.
  task automatic burst_aborts();
    int          start;
    int          count;
    int          cut;
    logic [7:0]  first;
    logic [7:0]  second;

    for (int lane = 0; lane < 4; lane++)
      lane_setup_random(lane, lane);
    clear_counters("errors, aborts in bursts start");
    forget_order();
    ready_per_mille = 1000;
    first = pls_of(random_modcod(4, 0), 0, random.below(2));
    second = pls_of(random_modcod(4, 0), 0, random.below(2));
    count = random.range(12000, 16100);
    start = cycle + 20;
    cut = start + count / 29 * 32 + count % 29;
    for (int lane = 0; lane < 4; lane++) begin
      burst_mask[lane] = 32'h3FFF_FFFE;
      burst_slot[lane] = 0;
      queue_until(lane, start);
      void'(queue_frame(lane, first, 900, count));
      void'(queue_frame(lane, second));
      void'(queue_random(lane, 2 + lane % 3, 1));
    end

    // the page returns are over well before this
    wait_until_cycle(cut + 1000);
    for (int lane = 0; lane < 4; lane++)
      reg_expect(lane_reg(lane, OFF_OVERFLOW), 0, $sformatf("lane %0d OVERFLOW_COUNT after the cut at %0d symbols",
                                                           lane, count));
    wait_quiet();
    for (int lane = 0; lane < 4; lane++)
      burst_mask[lane] = '0;
    check_counters("errors, aborts in bursts");
  endtask

  // Four 16APSK normal frames at 30 symbols in every 32 cycles (slot mask 7FFFFFFE), one over the input
  // limit, with lane 0 starting one cycle after the others. From rst_n the lanes are granted their
  // pages in turn from page 0, so the same column of every lane writes the same bank of one quad at
  // nearly the same time. Lane 0's frame is the youngest at every bank, and its write port holds
  // wr_ready low long enough at many page crossings that the lane's pipeline stalls with every
  // demapper stage holding a symbol and the next symbol waiting in front of it. The held stages must
  // keep their symbols, so every frame is whole or, after an overflow, counted as aborted.
  //
  // At 29 symbols in 32 cycles the youngest lane's wr_ready stays low too briefly to stall its
  // pipeline, and at one symbol a cycle it stalls once in the frame, so the lanes send one symbol over
  // the limit.
  task automatic youngest_lane_over_limit();
    int        start;
    frame_item frame;

    pulse_rst_n(100.0);
    wait_clk_dp(2000.0);
    for (int lane = 0; lane < 4; lane++)
      lane_setup_random(lane, lane, 0);
    ready_per_mille = 1000;
    start = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      burst_mask[lane] = 32'h7FFF_FFFE;
      burst_slot[lane] = 0;
      queue_until(lane, lane == 0 ? start + 1 : start);
      frame = queue_frame(lane, pls_of(random_modcod(4, 0), 0, 0));
      frame.overflow_ok = 1;
    end
    wait_quiet();
    for (int lane = 0; lane < 4; lane++)
      burst_mask[lane] = '0;
    check_counters("errors, youngest lane at 30 symbols in 32 cycles");
  endtask

  // A short frame of lane 0 stops for 2,500 cycles under TIMEOUT 3000, and TIMEOUT is written about
  // 1,000 cycles into the gap. Lowered to 200, below the running count, it aborts the frame as soon as
  // it arrives. Lowered to 2000, it aborts the frame after 2,000 idle cycles, counted from the gap's
  // start.
  task automatic timeout_lowered();
    int          limits[2];
    int          gap_start;
    frame_item   frame;

    limits = '{200, 2000};
    for (int lane = 1; lane < 4; lane++)
      lane_ctrl(lane, 0, lane);
    lane_setup(0, 1, 0, random_seed(), random_scale(), 0, 3000);
    clear_counters("errors, TIMEOUT lowered start");
    forget_order();
    for (int k = 0; k < 2; k++) begin
      frame = queue_random(0, 4, 1);
      frame.pause_at = 101;
      frame.pause_cycles = 2500;
      frame.times_out = 1;
      while (frame.sent < frame.pause_at)
        wait_cycles(1);
      gap_start = cycle;
      wait_until_cycle(gap_start + 1000);
      reg_write(lane_reg(0, OFF_TIMEOUT), 32'(limits[k]));
      cfg_timeout[0] = limits[k];
      if (k == 0) begin
        wait_cycles(100);
        reg_expect(lane_reg(0, OFF_ABORT), 1, "lane 0 ABORT_COUNT 100 cycles after TIMEOUT fell to 200 in a gap");
      end else begin
        wait_until_cycle(gap_start + 1800);
        reg_expect(lane_reg(0, OFF_ABORT), 0, "lane 0 ABORT_COUNT 1,800 cycles into a gap under TIMEOUT 2000");
        wait_until_cycle(gap_start + 2200);
        reg_expect(lane_reg(0, OFF_ABORT), 1, "lane 0 ABORT_COUNT 2,200 cycles into a gap under TIMEOUT 2000");
      end
      wait_quiet();
      check_counters($sformatf("errors, TIMEOUT lowered to %0d", limits[k]));
      reg_write(lane_reg(0, OFF_TIMEOUT), 32'd3000);
      cfg_timeout[0] = 3000;
    end
  endtask

  // A normal frame of lane 0 cut just before its end returns 32 pages, and the returns hold wr_ready
  // low for about 34 cycles. The QPSK frame behind it fills its column queue in that time and stalls
  // the demapper with gaps of its 0.64 to 0.74 symbol rate in the pipeline. It must be whole.
  task automatic late_aborts();
    frame_item frame;
    for (int lane = 0; lane < 4; lane++)
      lane_setup_random(lane, lane);
    clear_counters("errors, late aborts start");
    forget_order();
    ready_per_mille = 1000;
    for (int k = 0; k < 3; k++) begin
      frame = queue_frame(0, pls_of(random_modcod(4 - k, 0), 0, 0));
      frame.send_count = frame.shape.symbols - random.range(40, 200);
      void'(queue_random(0, 2, 1, 640 + 50 * k));
    end

    // Behind the cut normal frame come a QPSK frame cut after 21 symbols (two words) and a whole QPSK
    // frame. The cut frame's abort waits out the returns, and the whole frame's first word is made in
    // that time. That word must stay in its own frame.
    frame = queue_frame(0, pls_of(random_modcod(4, 0), 0, 0));
    frame.send_count = frame.shape.symbols - random.range(40, 200);
    void'(queue_frame(0, pls_of(random_modcod(2, 1), 1, 0), 900, 21));
    void'(queue_random(0, 2, 1));
    wait_quiet();
    check_counters("errors, late aborts");
  endtask

  // A lone supported sym_sof on lane 0 in the cycles around the one in which the cleared
  // LANE_CTRL.enable arrives. A start taken just before the disable must be aborted while the lane is
  // disabled, and nothing may be left to count once the lane is enabled again. TIMEOUT is 100, so a
  // frame still open at the enable would be aborted before the counters are read.
  task automatic disable_behind_start();
    int          lag;
    int          issue;
    int          taken;
    logic [31:0] data;
    measure_enable_lag(0, lag);
    lane_setup(0, 1, 0, random_seed(), random_scale(), 0, 100);
    clear_counters("errors, disable sweep start");
    taken = 0;
    for (int offset = lag - 2; offset <= lag + 1; offset++) begin
      wait_cycles(200);
      if (cycle % 2 != 0)
        wait_cycles(1);
      issue = cycle + 2;
      queue_until(0, issue + offset);
      queue_header(0, pls_of(random_modcod(2 + offset % 3, 1), 1, 0), 0);
      wait_until_cycle(issue);
      lane_ctrl(0, 0, 0);
      wait_lane(0);
      wait_cycles(200);
      reg_read(lane_reg(0, OFF_ABORT), data);
      taken += int'(data);
      clear_counters($sformatf("errors, sym_sof %0d cycles after the disable is issued", offset));
      lane_ctrl(0, 1, 0);
      wait_cycles(200);
      reg_expect(lane_reg(0, OFF_ABORT), 0, $sformatf("lane 0 ABORT_COUNT once enabled again, sym_sof at offset %0d",
                                                      offset));
      reg_expect(lane_reg(0, OFF_SKIP), 0, $sformatf("lane 0 SKIP_COUNT once enabled again, sym_sof at offset %0d",
                                                     offset));
    end
    $display("note: lane 0 took %0d of 4 sym_sof around its disable", taken);
    if (taken == 0 || taken == 4)
      fail($sformatf("lane 0 took %0d of 4 sym_sof around its disable, so the sweep missed the last one", taken));
    void'(queue_random(0, 4, 1));
    wait_quiet();
    check_counters("errors, lane 0 enabled after a start at the disable");
  endtask

  // Cycles from issuing a LANE_CTRL write in an even cycle to the first sym_sof that the lane takes
  task automatic measure_enable_lag(int lane, output int lag);
    int          issue;
    logic [31:0] data;
    frame_item   frame;
    lane_setup(lane, 0, lane, random_seed(), random_scale(), 0, 12);
    lag = -1;
    for (int offset = 2; offset <= 20 && lag < 0; offset++) begin
      wait_cycles(1);
      if (cycle % 2 != 0)
        wait_cycles(1);
      issue = cycle + 2;
      queue_until(lane, issue + offset);
      frame = queue_frame(lane, pls_of(random_modcod(4, 1), 1, 0), 900, 2);
      wait_until_cycle(issue);
      lane_ctrl(lane, 1, lane);
      wait_cycles(60);
      lane_ctrl(lane, 0, lane);
      reg_read(lane_reg(lane, OFF_ABORT), data);
      if (data != 0) begin
        lag = offset;
        expect_irq[4 + lane] = 1;
      end
    end
    if (lag < 0)
      fail($sformatf("lane %0d took no sym_sof within 20 cycles of enabling it", lane));
    else
      $display("note: lane %0d takes a sym_sof %0d cycles after its LANE_CTRL write is issued", lane, lag);
  endtask

  // Three frames, with the cleared LANE_CTRL.enable reaching the lane 2, 3 and 4 cycles after the last symbol
  task automatic disable_after_last(int lane, int lag, int start);
    frame_item frame;
    int        last;
    int        issue;
    wait_until_cycle(start);
    for (int round = 0; round < 3; round++) begin
      queue_until(lane, cycle + 4);
      last = cycle + 4;
      frame = queue_frame(lane, pls_of(random_modcod(4, 1), 1, 0));
      frame.pause_at = frame.send_count - 1;
      frame.pause_cycles = 40;
      last += deint_ref::symbol_offset(frame.send_count - 2, frame.rate) + frame.pause_cycles + 1;
      if ((last - lag + 2 + round) % 2 != 0) begin
        frame.pause_cycles++;
        last++;
      end
      issue = last - lag + 2 + round;
      wait_until_cycle(issue);
      lane_ctrl(lane, 0, lane);
      if (frame.last_cycle != last)
        fail($sformatf("disable set-up: lane %0d last symbol in cycle %0d, expected %0d", lane, frame.last_cycle, last));
      while (!frame.delivered && cycle < last + 1500)
        wait_cycles(1);
      if (!frame.delivered)
        fail($sformatf("frame %0d of lane %0d, complete at the port when LANE_CTRL.enable fell, was not released",
                       frame.id, lane));
      lane_ctrl(lane, 1, lane);
    end
  endtask

  // One frame with a gap one cycle short of the limit, then one with a gap of exactly the limit
  function automatic void queue_gaps(int lane, int limit);
    frame_item frame;
    for (int k = 0; k < 2; k++) begin
      frame = queue_random(lane, 4, 1);
      frame.pause_at = random.range(100, frame.send_count - 100);
      frame.pause_cycles = limit - 1 + k;
      frame.times_out = k == 1;
    end
  endfunction

  // ------------------------------------------------------------------
  // rates: unbonded lanes at 0.885 and 0.9 symbols a cycle
  // ------------------------------------------------------------------
  // Four lanes start 16APSK normal frames of one PLS code in the same cycle from an empty store, lane 3
  // at 0.9 symbols a cycle and the others at 0.885, each followed by a second frame. All are within the
  // input limit, so no symbol may be lost and every frame must leave whole.
  task automatic test_rates();
    int         start;
    int         modcod;
    logic [7:0] first;
    logic [7:0] second;
    frame_item  heads[4];

    for (int lane = 0; lane < 4; lane++)
      lane_setup_random(lane, lane, 0);
    clear_counters("rates start");
    ready_per_mille = 1000;
    modcod = random_modcod(4, 0);
    first = pls_of(modcod, 0, 0);
    second = pls_of(modcod == 23 ? 18 : modcod + 1, 0, 0);
    start = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      queue_until(lane, start);
      heads[lane] = queue_frame(lane, first, lane == 3 ? 900 : 885);
      void'(queue_frame(lane, second, lane == 3 ? 900 : 885));
    end

    // Read the counters once the first frames are in, so that a lost symbol is reported ahead of the
    // release order that it upsets.
    for (int lane = 0; lane < 4; lane++)
      while (heads[lane].last_cycle < 0)
        wait_cycles(1);
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(lane_reg(lane, OFF_OVERFLOW), 0, $sformatf("rates: lane %0d OVERFLOW_COUNT after the first frames",
                                                           lane));
      reg_expect(lane_reg(lane, OFF_ABORT), 0, $sformatf("rates: lane %0d ABORT_COUNT after the first frames", lane));
    end

    wait_programs();
    check_input_limit("rates");
    wait_quiet();
    check_counters("rates");
  endtask

  // ------------------------------------------------------------------
  // bursts: bonded lanes at 29 symbols in every 32 cycles, lane 3 late
  // ------------------------------------------------------------------
  // Four bonded lanes send two 16APSK normal frames each through the 32-slot mask FFBFF7FE, which
  // leaves slots 0, 11 and 22 empty. Lane 3 starts 412 cycles after the others, so it holds the
  // youngest frame of the group. Every queued word must be written within 32 cycles, which the store
  // asserts, and every frame must leave whole with no overflow.
  task automatic test_bursts();
    int start;

    for (int lane = 0; lane < 4; lane++)
      lane_setup_random(lane, 0, 0);
    clear_counters("bursts start");
    ready_per_mille = 1000;

    // The wait of a queued word depends cycle by cycle on when the lanes meet at the banks. Keep the
    // slot phases, lane 3's offset and the odd start cycle, counted from power-on, as they are.
    start = cycle + 20;
    if (start % 2 == 0)
      start++;
    for (int lane = 0; lane < 4; lane++) begin
      burst_mask[lane] = 32'hFFBF_F7FE;
      burst_slot[lane] = lane == 3 ? 10 : 30;
      queue_until(lane, lane == 3 ? start + 412 : start);
      repeat (2)
        void'(queue_frame(lane, pls_of(random_modcod(4, 0), 0, 0)));
    end

    wait_programs();
    check_input_limit("bursts");
    for (int lane = 0; lane < 4; lane++) begin
      burst_mask[lane] = '0;
      reg_expect(lane_reg(lane, OFF_OVERFLOW), 0, $sformatf("bursts: lane %0d OVERFLOW_COUNT after the last symbol",
                                                           lane));
    end
    wait_quiet();
    check_counters("bursts");
  endtask

  // ------------------------------------------------------------------
  // switch: wideband to narrowband and back with lanes drained
  // ------------------------------------------------------------------
  task automatic send_short_frames(string where);
    for (int lane = 0; lane < 4; lane++)
      void'(queue_random(lane, 2 + lane % 3, 1, traffic_rate(900)));
    wait_quiet();
    check_counters(where);
  endtask

  task automatic test_switch();
    for (int lane = 0; lane < 4; lane++)
      lane_setup_random(lane, lane % 2, 0);
    clear_counters("switch start");
    send_short_frames("switch, wideband");
    for (int round = 0; round < 3; round++) begin
      #(real'(random.below(40000)) / 1000.0);
      switch_mode(1);
      if (round == 0)
        send_short_frames("switch, narrowband");
      #(real'(random.below(40000)) / 1000.0);
      switch_mode(0);
    end
    send_short_frames("switch, wideband again");
    $display("note: slowest switch from the setup phase of the MODE write %0.3f ns", switch_setup_worst);
    if (min_phase < 5.0 - 0.001)
      fail($sformatf("clk_dp_out phase of %0.3f ns during a switch", min_phase));
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------
  task automatic configure_all(int skew = 0);
    lane_setup_random(0, 0, 0);
    lane_setup_random(1, 0, skew);
    lane_setup_random(2, 2, 0);
    lane_setup_random(3, 2, 0);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0F0F);
    cfg_irq_enable = 12'hF0F;
  endtask

  task automatic configuration_body(string where);
    reg_expect(REG_MODE, {31'd0, cfg_mode}, {where, ": MODE"});
    reg_expect(REG_IRQ_ENABLE, {20'd0, cfg_irq_enable}, {where, ": IRQ_ENABLE"});
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(lane_reg(lane, OFF_CTRL), {26'd0, 2'(cfg_group[lane]), 3'd0, cfg_enable[lane]},
                 $sformatf("%s: lane %0d LANE_CTRL", where, lane));
      reg_expect(lane_reg(lane, OFF_SEED), {14'd0, cfg_seed[lane]}, $sformatf("%s: lane %0d SEED", where, lane));
      reg_expect(lane_reg(lane, OFF_SCALE), {24'd0, cfg_scale[lane]}, $sformatf("%s: lane %0d SCALE", where, lane));
      reg_expect(lane_reg(lane, OFF_SKEW), {16'd0, 16'(cfg_skew[lane])}, $sformatf("%s: lane %0d SKEW", where, lane));
      reg_expect(lane_reg(lane, OFF_TIMEOUT), {16'd0, 16'(cfg_timeout[lane])},
                 $sformatf("%s: lane %0d TIMEOUT", where, lane));
    end
  endtask

  task automatic reset_values_body(string where);
    reg_expect(REG_ID, ID_VALUE, {where, ": ID"});
    reg_expect(REG_STATUS, 0, {where, ": STATUS"});
    reg_expect(REG_IRQ_STATUS, 0, {where, ": IRQ_STATUS"});
    configuration_body(where);
    for (int lane = 0; lane < 4; lane++)
      for (int offset = 'h14; offset <= 'h24; offset += 4)
        reg_expect(lane_reg(lane, 12'(offset)), 0, $sformatf("%s: lane %0d counter 0x%02h", where, lane, offset));
  endtask

  task automatic start_traffic(int rate = 900);
    for (int lane = 0; lane < 4; lane++) begin
      queue_idle(lane, random.below(300));
      for (int k = 0; k < 3; k++)
        void'(queue_random(lane, 2 + (lane + k) % 3, 1, traffic_rate(rate)));
    end
  endtask

  // presetn alone: the mode, the configuration and every frame stay as they were
  task automatic presetn_in_traffic(string where);
    logic [31:0] data;
    bit          error;
    bit          done;
    configure_all();
    clear_counters({where, " start"});
    start_traffic();
    wait_cycles(random.range(2000, 6000));
    phase_guard_half = cfg_mode ? clk_n_period / 2.0 : clk_w_period / 2.0;
    dp_odd_phases = 0;
    phase_guard = 1;
    fork
      begin
        logic [31:0] ignored;
        bit          cut_error;
        bit          cut_done;
        apb_transfer(0, lane_reg(random.below(4), OFF_FRAME), 0, ignored, cut_error, cut_done);
      end
      begin
        #(real'(random.below(60)) + 1.0);
        pulse_presetn(40.0);
      end
    join
    apb_transfer(0, REG_MODE, 0, data, error, done);
    if (!done || error || data !== {31'd0, cfg_mode})
      fail($sformatf("%s: MODE read in the first cycle after presetn gave 0x%08h", where, data));
    check_configuration(where);
    wait_quiet();
    phase_guard = 0;
    check_counters(where);
  endtask

  // Transfers between pclk and clk_dp cut by a reset in each pclk cycle
  task automatic cut_transfers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    bit          error;
    bit          done;
    bit          write_done;
    realtime     reset_time;

    for (int delay = 0; delay < 16; delay++) begin
      // presetn cutting a write
      previous = {14'd0, cfg_seed[1]};
      value = {14'd0, random_seed()};
      fork
        begin
          logic [31:0] ignored;
          bit          cut_error;
          apb_transfer(1, lane_reg(1, OFF_SEED), value, ignored, cut_error, write_done);
        end
        begin
          @(negedge pclk);
          repeat (delay)
            @(posedge pclk);
          #(real'(random.below(19)) + 0.5);
          pulse_presetn(40.0);
        end
      join
      apb_transfer(0, lane_reg(1, OFF_SEED), 0, data, error, done);
      if (!done || error || (data !== value && (write_done || data !== previous)))
        fail($sformatf("presetn %0d cycles into a SEED write: reads 0x%05h, wrote 0x%05h over 0x%05h", delay, data,
                       value, previous));
      reg_write(lane_reg(1, OFF_SEED), value ^ 32'h155);
      cfg_seed[1] = 18'(value ^ 32'h155);
      reg_expect(lane_reg(1, OFF_SEED), {14'd0, cfg_seed[1]}, "SEED after a cut write");

      // presetn cutting a read through the crossing
      fork
        begin
          logic [31:0] ignored;
          bit          cut_error;
          bit          cut_done;
          apb_transfer(0, REG_STAMP, 0, ignored, cut_error, cut_done);
        end
        begin
          @(negedge pclk);
          repeat (delay)
            @(posedge pclk);
          #(real'(random.below(19)) + 0.5);
          pulse_presetn(40.0);
        end
      join
      stamp_check($sformatf("STAMP read after presetn cut a read at cycle %0d", delay));
      reg_write(lane_reg(2, OFF_SKEW), {16'd0, 16'(delay * 3)});
      cfg_skew[2] = delay * 3;
      reg_expect(lane_reg(2, OFF_SKEW), {16'd0, 16'(cfg_skew[2])}, "SKEW written after a cut read");
    end

    for (int delay = 0; delay < 16; delay += 1 + delay / 6) begin
      // rst_n alone during a write: the access waits, and whether the write takes effect is free
      value = {14'd0, random_seed()};
      fork
        begin
          logic [31:0] ignored;
          bit          cut_error;
          apb_transfer(1, lane_reg(0, OFF_SEED), value, ignored, cut_error, write_done);
        end
        begin
          @(negedge pclk);
          repeat (delay)
            @(posedge pclk);
          #(real'(random.below(19)) + 0.5);
          reset_time = $realtime;
          pulse_rst_n(100.0);
        end
      join
      if (!write_done)
        fail($sformatf("write waiting through rst_n at cycle %0d did not complete", delay));
      reg_read(lane_reg(0, OFF_SEED), data);
      if (data !== 32'h1 && (apb_done_time < reset_time || data !== value))
        fail($sformatf("SEED 0x%05h after rst_n %0d cycles into a write of 0x%05h", data, delay, value));
      cfg_seed[0] = data[17:0];
      reg_expect(lane_reg(1, OFF_SEED), 32'h1, "lane 1 SEED after rst_n");
      reg_expect(REG_MODE, 0, "MODE after rst_n");
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] scale;
    bit          error;
    bit          done;

    // rst_n alone in mid-traffic, an access waiting through it
    configure_all(250);
    clear_counters("resets start");
    start_traffic();
    wait_cycles(random.range(3000, 7000));
    scale = {24'd0, cfg_scale[3]};
    fork
      pulse_rst_n(100.0);
      begin
        #30;
        apb_transfer(0, lane_reg(3, OFF_SCALE), 0, data, error, done);
      end
    join
    wait (!apb_lock);
    if (!done || error || (data !== 32'h10 && data !== scale))
      fail($sformatf("read waiting through rst_n gave 0x%08h (done %0d)", data, done));
    wait_clk_dp(2000.0);
    check_reset_values("after rst_n");

    // access in the first cycle after rst_n ends
    pulse_rst_n(100.0);
    apb_transfer(0, lane_reg(2, OFF_SEED), 0, data, error, done);
    if (!done || error || data !== 32'h1)
      fail($sformatf("SEED read in the first cycle after rst_n gave 0x%08h", data));
    wait_clk_dp(2000.0);
    configure_all();
    clear_counters("after rst_n");
    start_traffic();
    wait_quiet();
    check_counters("traffic after rst_n");

    // presetn alone in mid-traffic, wideband
    presetn_in_traffic("presetn in wideband");

    // transfers between the clocks cut in every cycle
    configure_all();
    cut_transfers();
    wait_clk_dp(2000.0);

    // both resets together from a random state
    configure_all(random.range(0, 3000));
    clear_counters("random state");
    stamp_preset(random.below(STAMP_WRAP));
    start_traffic(random.range(500, 900));
    ready_per_mille = random.range(300, 1000);
    wait_cycles(random.range(1000, 9000));
    fork
      pulse_rst_n(100.0);
      begin
        #(real'(random.below(50)));
        pulse_presetn(40.0);
      end
    join
    ready_per_mille = 1000;
    apb_transfer(0, REG_STAMP, 0, data, error, done);
    if (!done || error)
      fail("STAMP read in the first cycle after both resets did not complete");
    wait_clk_dp(2000.0);
    check_reset_values("after both resets");

    // presetn alone in narrowband
    configure_all();
    switch_mode(1);
    presetn_in_traffic("presetn in narrowband");

    // rst_n alone from narrowband returns clk_dp to clk_w
    pulse_rst_n(100.0);
    wait_clk_dp(2000.0);
    wait_cycles(20);
    phase_guard_half = clk_w_period / 2.0;
    dp_odd_phases = 0;
    phase_guard = 1;
    wait_cycles(50);
    phase_guard = 0;
    reg_expect(REG_MODE, 0, "MODE after rst_n from narrowband");
    reg_expect(REG_STATUS, 0, "STATUS after rst_n from narrowband");
    configure_all();
    clear_counters("after rst_n from narrowband");
    start_traffic();
    wait_quiet();
    check_counters("traffic after rst_n from narrowband");
  endtask

  // ------------------------------------------------------------------
  // apb: registers, reset values, errors, counters and interrupts
  // ------------------------------------------------------------------
  task automatic unmapped(logic [11:0] addr);
    logic [31:0] data;
    bit          error;
    bit          done;
    apb_transfer(0, addr, 0, data, error, done);
    if (!done || !error || data !== 32'h0)
      fail($sformatf("read of unmapped 0x%03h: pslverr %0d data 0x%08h", addr, error, data));
    apb_transfer(1, addr, 32'hFFFF_FFFF, data, error, done);
    if (!done || !error)
      fail($sformatf("write of unmapped 0x%03h: pslverr %0d", addr, error));
  endtask

  task automatic check_field(logic [11:0] addr, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_write(addr, 32'hFFFF_FFFF);
    reg_expect(addr, mask, {what, " all ones"});
    value = random.next();
    reg_write(addr, value);
    reg_expect(addr, value & mask, {what, " random"});
    reg_write(addr, 32'h0);
    reg_expect(addr, 32'h0, {what, " zero"});
  endtask

  // A short frame of lane 0 waits at the decoder port with dec_ready low. FRAME_COUNT stays 0 while
  // its first beat, a middle beat and its last beat wait, and reads 1 once the last beat is taken.
  task automatic frame_count_stall();
    frame_item frame;
    int        taken;
    int        stalls[2];

    for (int lane = 1; lane < 4; lane++)
      lane_ctrl(lane, 0, lane);
    lane_setup(0, 1, 0, random_seed(), random_scale(), 0);
    clear_counters("FRAME_COUNT stall start");
    forget_order();
    ready_per_mille = 0;
    frame = queue_random(0, 2 + random.below(3), 1);
    wait_lane(0);
    wait_cycles(200);
    if (dec_valid !== 1'b1 || dec_sof !== 1'b1)
      fail("FRAME_COUNT set-up: no first beat waits 200 cycles after the last symbol");
    reg_expect(lane_reg(0, OFF_FRAME), 0, "lane 0 FRAME_COUNT with the first beat waiting");

    // a middle beat and the last beat waiting
    stalls = '{frame.shape.beats / 2, frame.shape.beats - 1};
    ready_per_mille = 1000;
    taken = 0;
    foreach (stalls[k]) begin
      ready_beats = stalls[k] - taken;
      while (ready_beats != 0)
        wait_cycles(1);
      taken = stalls[k];
      wait_cycles(20);
      if (dec_valid !== 1'b1 || dec_eof !== (taken == frame.shape.beats - 1))
        fail($sformatf("FRAME_COUNT set-up: beat %0d does not wait", taken));
      reg_expect(lane_reg(0, OFF_FRAME), 0, $sformatf("lane 0 FRAME_COUNT with beat %0d of %0d waiting", taken,
                                                      frame.shape.beats));
    end

    // last beat taken
    ready_beats = 1;
    while (!frame.delivered)
      wait_cycles(1);
    wait_cycles(10);
    ready_beats = -1;
    reg_expect(lane_reg(0, OFF_FRAME), 1, "lane 0 FRAME_COUNT after the last beat was taken");
    wait_quiet();
    check_counters("FRAME_COUNT stall");
  endtask

  task automatic test_apb();
    logic [11:0] addresses[$];

    check_reset_values("after power-on");
    stamp_check("STAMP after power-on");

    // read-write fields
    check_field(REG_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE");
    for (int lane = 0; lane < 4; lane++) begin
      check_field(lane_reg(lane, OFF_CTRL), 32'h0000_0031, $sformatf("lane %0d LANE_CTRL", lane));
      check_field(lane_reg(lane, OFF_SEED), 32'h0003_FFFF, $sformatf("lane %0d SEED", lane));
      check_field(lane_reg(lane, OFF_SCALE), 32'h0000_00FF, $sformatf("lane %0d SCALE", lane));
      check_field(lane_reg(lane, OFF_SKEW), 32'h0000_FFFF, $sformatf("lane %0d SKEW", lane));
      check_field(lane_reg(lane, OFF_TIMEOUT), 32'h0000_FFFF, $sformatf("lane %0d TIMEOUT", lane));
    end
    reg_write(REG_MODE, 32'hFFFF_FFFE);
    reg_expect(REG_MODE, 32'h0, "MODE written with bit 0 clear");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    for (int k = 0; k < 3; k++) begin
      stamp_preset(random.below(STAMP_WRAP));
      stamp_check("STAMP after a preset");
      wait_cycles(random.range(10, 3000));
      stamp_check("STAMP running");
    end

    // the lanes' registers are separate
    for (int lane = 0; lane < 4; lane++)
      lane_setup(lane, 1, 3 - lane, 18'h2_0000 >> lane | 18'(lane), 8'(16 + lane), 100 * lane, 16'h1000 + lane);
    check_configuration("per-lane registers");

    // unmapped and misaligned addresses answer pslverr, read 0 and change nothing
    addresses = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h128, 12'h12C, 12'h13C, 12'h168,
                  12'h1BC, 12'h1E8, 12'h1FC, 12'h200, 12'h204, 12'h208, 12'h224, 12'h300, 12'h400, 12'h800,
                  12'h904, 12'hFFC, 12'h001, 12'h006, 12'h00F, 12'h105, 12'h14A, 12'h1C7};
    foreach (addresses[k])
      unmapped(addresses[k]);
    check_configuration("after unmapped writes");
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after unmapped writes");

    // counters count, clear on any write, and raise interrupts
    for (int lane = 0; lane < 4; lane++) begin
      lane_setup(lane, 1, lane, random_seed(), random_scale(), 0);
      queue_header(lane, pls_of(0, 0, 0), 30 * lane);
      void'(queue_frame(lane, pls_of(random_modcod(4, 1), 1, 0), 900, 500 + lane));
      void'(queue_random(lane, 4, 1));
      queue_header(lane, 8'hFF, 10);
      void'(queue_random(lane, 3, 1));
    end
    wait_quiet();
    check_counters("counters", 0);
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(lane_reg(lane, OFF_SKIP), 2, $sformatf("lane %0d SKIP_COUNT", lane));
      reg_write(lane_reg(lane, OFF_SKIP), 32'h0);
      reg_expect(lane_reg(lane, OFF_SKIP), 0, $sformatf("lane %0d SKIP_COUNT after write", lane));
      reg_expect(lane_reg(lane, OFF_FRAME), 2, $sformatf("lane %0d FRAME_COUNT", lane));
      reg_expect(lane_reg(lane, OFF_ABORT), 1, $sformatf("lane %0d ABORT_COUNT", lane));
      reg_write(lane_reg(lane, OFF_ABORT), 32'hFFFF_FFFF);
      reg_expect(lane_reg(lane, OFF_ABORT), 0, $sformatf("lane %0d ABORT_COUNT after write", lane));
      expect_skip[lane] = 0;
      expect_abort[lane] = 0;
    end
    reg_expect(REG_IRQ_STATUS, 32'h0F0, "IRQ_STATUS after one abort a lane");
    if (apb_irq !== 1'b0)
      fail("apb_irq high with IRQ_ENABLE 0");
    reg_write(REG_IRQ_ENABLE, 32'h020);
    cfg_irq_enable = 12'h020;
    repeat (6)
      @(negedge pclk);
    if (apb_irq !== 1'b1)
      fail("apb_irq low with lane 1 abort pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h010);
    reg_expect(REG_IRQ_STATUS, 32'h0E0, "IRQ_STATUS after clearing bit 4");
    repeat (6)
      @(negedge pclk);
    if (apb_irq !== 1'b1)
      fail("apb_irq fell when another bit was cleared");
    reg_write(REG_IRQ_STATUS, 32'h020);
    reg_expect(REG_IRQ_STATUS, 32'h0C0, "IRQ_STATUS after clearing bit 5");
    repeat (6)
      @(negedge pclk);
    if (apb_irq !== 1'b0)
      fail("apb_irq high after its bit was cleared");
    reg_write(REG_IRQ_ENABLE, 32'hFFF);
    cfg_irq_enable = 12'hFFF;
    repeat (6)
      @(negedge pclk);
    if (apb_irq !== 1'b1)
      fail("apb_irq low with bits 6 and 7 pending and enabled");
    expect_irq = 12'h0C0;
    void'(queue_frame(0, pls_of(random_modcod(2, 1), 1, 0), 900, 20));
    void'(queue_random(0, 4, 1));
    wait_quiet();
    check_counters("interrupts");
    repeat (6)
      @(negedge pclk);
    if (apb_irq !== 1'b0)
      fail("apb_irq high after IRQ_STATUS was cleared");

    frame_count_stall();

    // idle cycles with apb_pwrite high and a mapped address change no register
    for (int lane = 0; lane < 4; lane++)
      lane_setup(lane, lane % 2, 3 - lane, random_seed(), random_scale(), random.below(65536), random.range(1, 65535));
    reg_write(REG_IRQ_ENABLE, 32'h0000_0A5A);
    cfg_irq_enable = 12'hA5A;
    clear_counters("idle bus start");
    noise_write_only = 1;
    noise_cycles = 0;
    repeat (3000)
      @(negedge pclk);
    noise_write_only = 0;
    if (noise_cycles < 2990)
      fail($sformatf("idle bus stimulus ran %0d of 3000 cycles", noise_cycles));
    check_configuration("after idle cycles with apb_pwrite high");
    stamp_check("STAMP after idle cycles with apb_pwrite high");
    check_counters("after idle cycles with apb_pwrite high");
  endtask

  // ------------------------------------------------------------------
  // kat: known-answer cases of the reference model
  // ------------------------------------------------------------------
  string case_names[$] = '{"kat_8psk35_normal", "kat_16apsk_normal", "kat_qpsk_short", "kat_8psk_short",
                           "kat_16apsk_short"};

  task automatic parse_case_list();
    string list;
    int    comma;
    if (!$value$plusargs("cases=%s", list))
      return;
    case_names.delete();
    while (list.len() > 0) begin
      comma = -1;
      for (int k = 0; k < list.len(); k++)
        if (list.getc(k) == ",") begin
          comma = k;
          break;
        end
      if (comma < 0) begin
        case_names.push_back(list);
        list = "";
      end else begin
        case_names.push_back(list.substr(0, comma - 1));
        list = list.substr(comma + 1, list.len() - 1);
      end
    end
  endtask

  task automatic test_kat();
    int       load[4];
    int       lane;
    int       completed;
    int       lanes_done;
    int       aborts;
    int       skips;
    lane_step step;
    lane_step steps[4][$];

    parse_case_list();

    // each case on the least loaded lane
    load = '{0, 0, 0, 0};
    foreach (case_names[k]) begin
      case_t known;
      bit    found;
      load_case(case_names[k], known, found);
      if (!found || known.stim.size() == 0) begin
        fail($sformatf("known-answer case %s is missing or empty", case_names[k]));
        continue;
      end
      step = new;
      step.kind = STEP_STREAM;
      step.rate = 900;
      step.seed = known.seed;
      step.scale = known.scale;
      step.stream = new[known.stim.size()];
      foreach (known.stim[n])
        step.stream[n] = known.stim[n];
      parse_stream(known, step, aborts, skips, completed);
      step.aborts = aborts;
      step.skips = skips;
      if (!compare_case(known, step))
        continue;
      $display("note: %s: %0d symbols, %0d frames, %0d aborts, %0d skips", known.name, known.stim.size(), completed,
               step.aborts, step.skips);
      lane = 0;
      for (int other = 1; other < 4; other++)
        if (load[other] < load[lane])
          lane = other;
      load[lane] += known.stim.size();
      foreach (step.stream_frames[start])
        step.stream_frames[start].computed = 1;
      steps[lane].push_back(step);
    end

    for (int k = 0; k < 4; k++)
      lane_setup(k, 1, k, 18'h1, 8'h10, 0);
    clear_counters("kat start");
    ready_per_mille = 900;
    lanes_done = 0;
    for (int k = 0; k < 4; k++) begin
      automatic int index = k;
      fork
        begin
          foreach (steps[index][n]) begin
            reg_write(lane_reg(index, OFF_SEED), {14'd0, steps[index][n].seed});
            cfg_seed[index] = steps[index][n].seed;
            reg_write(lane_reg(index, OFF_SCALE), {24'd0, steps[index][n].scale});
            cfg_scale[index] = steps[index][n].scale;
            expect_abort[index] += steps[index][n].aborts;
            expect_skip[index] += steps[index][n].skips;
            if (steps[index][n].aborts != 0)
              expect_irq[4 + index] = 1;
            schedule[index].push_back(steps[index][n]);
            wait_lane(index);
            queue_idle(index, 200);
            wait_lane(index);
          end
          lanes_done++;
        end
      join_none
    end
    while (lanes_done < 4)
      wait_cycles(100);
    wait_quiet();
    check_counters("kat");
    test_sweep();
  endtask

  // Grid frames over the whole I/Q plane for every modulation, both 8PSK column orders and every
  // 16APSK rate. The 8PSK normal frames run at scale 21, where an LLR near a decision boundary is not
  // saturated and still resolves a metric error of a few units.
  task automatic test_sweep();
    logic [7:0] plan[4][$];
    logic [7:0] scales[4][$];
    int         lanes_done;

    plan[0] = '{pls_of(12, 0, 0), pls_of(18, 1, 0), pls_of(random_modcod(2, 1), 1, 0)};
    scales[0] = '{8'd21, 8'd127, 8'd40};
    plan[1] = '{pls_of(13, 0, 0), pls_of(19, 1, 0), pls_of(22, 1, 0)};
    scales[1] = '{8'd21, 8'd255, 8'd63};
    plan[2] = '{pls_of(random.range(14, 17), 0, 0), pls_of(12, 1, 0), pls_of(20, 1, 0), pls_of(21, 1, 0)};
    scales[2] = '{8'd21, 8'd32, 8'd24, 8'd255};
    plan[3] = '{pls_of(23, 0, 0), pls_of(random.range(13, 16), 1, 0), pls_of(12, 1, 0)};
    scales[3] = '{8'd127, 8'd21, 8'd32};
    for (int lane = 0; lane < 4; lane++)
      lane_setup(lane, 1, lane, random_seed(), 8'h10, 0);
    clear_counters("sweep start");
    ready_per_mille = 1000;
    lanes_done = 0;
    for (int k = 0; k < 4; k++) begin
      automatic int index = k;
      fork
        begin
          foreach (plan[index][n]) begin
            frame_item frame;
            int        step_i;
            int        step_q;
            reg_write(lane_reg(index, OFF_SCALE), {24'd0, scales[index][n]});
            cfg_scale[index] = scales[index][n];
            frame = queue_frame(index, plan[index][n]);
            step_i = !frame.shape.short_frame ? 2 : frame.shape.bits == 4 ? 4 : 3;
            step_q = !frame.shape.short_frame ? 3 : 4;
            deint_ref::make_grid(frame, step_i, step_q, random.below(step_i), random.below(step_q));
            wait_lane(index);
            queue_idle(index, 30);
            wait_lane(index);
          end
          lanes_done++;
        end
      join_none
    end
    while (lanes_done < 4)
      wait_cycles(100);
    wait_quiet();
    check_counters("sweep");
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------
  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      sym_valid[lane] = 0;
      sym_sof[lane] = 0;
      sym_i[lane] = 0;
      sym_q[lane] = 0;
      sym_pls[lane] = 0;
    end
    #2;
    case (test_name)
      "workload": watchdog_us = 2500.0;
      "capacity": watchdog_us = 4000.0;
      "errors":   watchdog_us = 6000.0;
      "order":    watchdog_us = 3500.0;
      default:    watchdog_us = 1500.0;
    endcase
    $display("note: test %s, seed %0d, clk_w %0.3f ns", test_name, run_seed, clk_w_period);
    power_on();
    case (test_name)
      "workload": test_workload();
      "release":  test_release();
      "order":    test_order();
      "wrap":     test_wrap();
      "capacity": test_capacity();
      "errors":   test_errors();
      "rates":    test_rates();
      "bursts":   test_bursts();
      "switch":   test_switch();
      "resets":   test_resets();
      "apb":      test_apb();
      "kat":      test_kat();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    bench_active = 0;
    print_figures();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  end

endmodule
