// ------------------------------------------------------------------
// deint_top.sv
// Four lanes, frame store, reorderer and decoder port
// ------------------------------------------------------------------

module deint_top
  import deint_pkg::*;
(
  input  logic [7:0]   sym0_i,
  input  logic [7:0]   sym0_q,
  input  logic         sym0_valid,
  input  logic         sym0_sof,
  input  logic [7:0]   sym0_pls,
  input  logic [7:0]   sym1_i,
  input  logic [7:0]   sym1_q,
  input  logic         sym1_valid,
  input  logic         sym1_sof,
  input  logic [7:0]   sym1_pls,
  input  logic [7:0]   sym2_i,
  input  logic [7:0]   sym2_q,
  input  logic         sym2_valid,
  input  logic         sym2_sof,
  input  logic [7:0]   sym2_pls,
  input  logic [7:0]   sym3_i,
  input  logic [7:0]   sym3_q,
  input  logic         sym3_valid,
  input  logic         sym3_sof,
  input  logic [7:0]   sym3_pls,

  output logic [127:0] dec_data,
  output logic         dec_valid,
  output logic         dec_sof,
  output logic         dec_eof,
  output logic [1:0]   dec_lane,
  output logic [7:0]   dec_pls,
  input  logic         dec_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  output logic         clk_dp_out,

  input  logic         clk_w,
  input  logic         clk_n,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         presetn,

  input  logic         test_mode,
  input  logic         scan_en,
  // Bits 23:16 are the top's own chains, stitched by the scan flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------
  logic clk_dp;
  // Assertions are disabled on rst_n_dp, which Verilator counts as a
  // synchronous use of an asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_n_dp;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_n_w;
  logic rst_n_n;
  logic rst_n_p;
  logic presetn_p;
  logic mode;
  logic active_w;
  logic active_n;

  // Test muxes at the roots that clk_switch does not serve, so that
  // scan_clk reaches every flop in shift mode
  logic pclk_root;
  logic clk_w_root;
  logic clk_n_root;

  clock_mux u_test_mux_pclk (
    .functional_clk (pclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .root_clk       (pclk_root)
  );

  clock_mux u_test_mux_w (
    .functional_clk (clk_w),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .root_clk       (clk_w_root)
  );

  clock_mux u_test_mux_n (
    .functional_clk (clk_n),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .root_clk       (clk_n_root)
  );

  reset_sync u_reset_sync_w (
    .clk         (clk_w_root),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_w)
  );

  reset_sync u_reset_sync_n (
    .clk         (clk_n_root),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_n)
  );

  reset_sync u_reset_sync_dp (
    .clk         (clk_dp),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_dp)
  );

  reset_sync u_reset_sync_p (
    .clk         (pclk_root),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_p)
  );

  reset_sync u_preset_sync_p (
    .clk         (pclk_root),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst_n_sync  (presetn_p)
  );

  clk_switch u_clk_switch (
    .clk_w     (clk_w),
    .clk_n     (clk_n),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rst_n_w   (rst_n_w),
    .rst_n_n   (rst_n_n),
    .mode      (mode),
    .clk_dp    (clk_dp),
    .active_w  (active_w),
    .active_n  (active_n)
  );

  // Forwarded clock, balanced by the clock tree flow
  assign clk_dp_out = clk_dp;

  // Lane ports
  logic [LANES-1:0]                 lane_clk;
  logic [LANES-1:0]                 wr_valid;
  logic [LANES-1:0]                 wr_ready;
  logic [LANES*WORD_INDEX_BITS-1:0] wr_index;
  logic [LANES*WORD_BITS-1:0]       wr_data;
  logic [LANES-1:0]                 wr_last;
  logic [LANES-1:0]                 wr_abort;
  logic [LANES-1:0]                 frm_start;
  logic [LANES*8-1:0]               frm_pls;
  logic [LANES-1:0]                 frm_skip;
  logic [LANES-1:0]                 frm_abort;
  logic [LANES-1:0]                 frm_overflow;
  logic [LANES-1:0]                 frm_idle;
  logic [LANES-1:0]                 lane_clocked;
  logic [LANES-1:0]                 lane_started;
  logic [LANES-1:0]                 lane_overflow;
  logic [LANES-1:0]                 lane_abort;
  logic [LANES-1:0]                 lane_skip;

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------
  logic                     xfer_req;
  logic                     xfer_write;
  logic [11:0]              xfer_addr;
  logic [31:0]              xfer_wdata;
  logic                     xfer_done;
  logic [31:0]              xfer_rdata;
  logic [651:0]             cfg_bus;
  logic                     irq_dp;

  logic [LANES-1:0]         lane_enable;
  logic [LANES*2-1:0]       lane_group;
  logic [LANES*18-1:0]      lane_seed;
  logic [LANES*8-1:0]       lane_scale;
  logic [LANES*16-1:0]      lane_skew;
  logic [LANES*16-1:0]      lane_timeout;
  logic                     stamp_load;
  logic [STAMP_BITS-1:0]    stamp_value;
  logic [STAMP_BITS-1:0]    stamp_count;

  logic [LANES-1:0]         ev_drop;
  logic [LANES-1:0]         ev_frame;

  apb_regs u_apb_regs (
    .pclk        (pclk_root),
    .rst_n_p     (rst_n_p),
    .presetn_p   (presetn_p),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .mode        (mode),
    .active_w    (active_w),
    .active_n    (active_n),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_done   (xfer_done),
    .xfer_rdata  (xfer_rdata),
    .cfg_bus     (cfg_bus),
    .irq_dp      (irq_dp)
  );

  reg_sync u_reg_sync (
    .pclk         (pclk_root),
    .rst_n_p      (rst_n_p),
    .xfer_req     (xfer_req),
    .xfer_write   (xfer_write),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_done    (xfer_done),
    .xfer_rdata   (xfer_rdata),
    .cfg_bus      (cfg_bus),
    .clk_dp       (clk_dp),
    .rst_n_dp     (rst_n_dp),
    .lane_enable  (lane_enable),
    .lane_group   (lane_group),
    .lane_seed    (lane_seed),
    .lane_scale   (lane_scale),
    .lane_skew    (lane_skew),
    .lane_timeout (lane_timeout),
    .stamp_load   (stamp_load),
    .stamp_value  (stamp_value),
    .stamp_count  (stamp_count),
    .ev_overflow  (lane_overflow),
    .ev_abort     (lane_abort),
    .ev_skip      (lane_skip),
    .ev_drop      (ev_drop),
    .ev_frame     (ev_frame),
    .irq_dp       (irq_dp)
  );

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------
  clock_gate u_clock_gate_lane0 (
    .clk         (clk_dp),
    .enable      (lane_enable[0] || !frm_idle[0] || !rst_n_dp),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[0])
  );

  deint_lane u_lane0 (
    .clk          (lane_clk[0]),
    .rst_n        (rst_n_dp),
    .sym_i        (sym0_i),
    .sym_q        (sym0_q),
    .sym_valid    (sym0_valid),
    .sym_sof      (sym0_sof),
    .sym_pls      (sym0_pls),
    .cfg_enable   (lane_enable[0]),
    .cfg_seed     (lane_seed[0*18 +: 18]),
    .cfg_scale    (lane_scale[0*8 +: 8]),
    .cfg_timeout  (lane_timeout[0*16 +: 16]),
    .wr_valid     (wr_valid[0]),
    .wr_ready     (wr_ready[0]),
    .wr_index     (wr_index[0*WORD_INDEX_BITS +: WORD_INDEX_BITS]),
    .wr_data      (wr_data[0*WORD_BITS +: WORD_BITS]),
    .wr_last      (wr_last[0]),
    .wr_abort     (wr_abort[0]),
    .frm_start    (frm_start[0]),
    .frm_pls      (frm_pls[0*8 +: 8]),
    .frm_skip     (frm_skip[0]),
    .frm_abort    (frm_abort[0]),
    .frm_overflow (frm_overflow[0]),
    .frm_idle     (frm_idle[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  clock_gate u_clock_gate_lane1 (
    .clk         (clk_dp),
    .enable      (lane_enable[1] || !frm_idle[1] || !rst_n_dp),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[1])
  );

  deint_lane u_lane1 (
    .clk          (lane_clk[1]),
    .rst_n        (rst_n_dp),
    .sym_i        (sym1_i),
    .sym_q        (sym1_q),
    .sym_valid    (sym1_valid),
    .sym_sof      (sym1_sof),
    .sym_pls      (sym1_pls),
    .cfg_enable   (lane_enable[1]),
    .cfg_seed     (lane_seed[1*18 +: 18]),
    .cfg_scale    (lane_scale[1*8 +: 8]),
    .cfg_timeout  (lane_timeout[1*16 +: 16]),
    .wr_valid     (wr_valid[1]),
    .wr_ready     (wr_ready[1]),
    .wr_index     (wr_index[1*WORD_INDEX_BITS +: WORD_INDEX_BITS]),
    .wr_data      (wr_data[1*WORD_BITS +: WORD_BITS]),
    .wr_last      (wr_last[1]),
    .wr_abort     (wr_abort[1]),
    .frm_start    (frm_start[1]),
    .frm_pls      (frm_pls[1*8 +: 8]),
    .frm_skip     (frm_skip[1]),
    .frm_abort    (frm_abort[1]),
    .frm_overflow (frm_overflow[1]),
    .frm_idle     (frm_idle[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  clock_gate u_clock_gate_lane2 (
    .clk         (clk_dp),
    .enable      (lane_enable[2] || !frm_idle[2] || !rst_n_dp),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[2])
  );

  deint_lane u_lane2 (
    .clk          (lane_clk[2]),
    .rst_n        (rst_n_dp),
    .sym_i        (sym2_i),
    .sym_q        (sym2_q),
    .sym_valid    (sym2_valid),
    .sym_sof      (sym2_sof),
    .sym_pls      (sym2_pls),
    .cfg_enable   (lane_enable[2]),
    .cfg_seed     (lane_seed[2*18 +: 18]),
    .cfg_scale    (lane_scale[2*8 +: 8]),
    .cfg_timeout  (lane_timeout[2*16 +: 16]),
    .wr_valid     (wr_valid[2]),
    .wr_ready     (wr_ready[2]),
    .wr_index     (wr_index[2*WORD_INDEX_BITS +: WORD_INDEX_BITS]),
    .wr_data      (wr_data[2*WORD_BITS +: WORD_BITS]),
    .wr_last      (wr_last[2]),
    .wr_abort     (wr_abort[2]),
    .frm_start    (frm_start[2]),
    .frm_pls      (frm_pls[2*8 +: 8]),
    .frm_skip     (frm_skip[2]),
    .frm_abort    (frm_abort[2]),
    .frm_overflow (frm_overflow[2]),
    .frm_idle     (frm_idle[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  clock_gate u_clock_gate_lane3 (
    .clk         (clk_dp),
    .enable      (lane_enable[3] || !frm_idle[3] || !rst_n_dp),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[3])
  );

  deint_lane u_lane3 (
    .clk          (lane_clk[3]),
    .rst_n        (rst_n_dp),
    .sym_i        (sym3_i),
    .sym_q        (sym3_q),
    .sym_valid    (sym3_valid),
    .sym_sof      (sym3_sof),
    .sym_pls      (sym3_pls),
    .cfg_enable   (lane_enable[3]),
    .cfg_seed     (lane_seed[3*18 +: 18]),
    .cfg_scale    (lane_scale[3*8 +: 8]),
    .cfg_timeout  (lane_timeout[3*16 +: 16]),
    .wr_valid     (wr_valid[3]),
    .wr_ready     (wr_ready[3]),
    .wr_index     (wr_index[3*WORD_INDEX_BITS +: WORD_INDEX_BITS]),
    .wr_data      (wr_data[3*WORD_BITS +: WORD_BITS]),
    .wr_last      (wr_last[3]),
    .wr_abort     (wr_abort[3]),
    .frm_start    (frm_start[3]),
    .frm_pls      (frm_pls[3*8 +: 8]),
    .frm_skip     (frm_skip[3]),
    .frm_abort    (frm_abort[3]),
    .frm_overflow (frm_overflow[3]),
    .frm_idle     (frm_idle[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // ------------------------------------------------------------------
  // Lane events
  // ------------------------------------------------------------------
  // A lane's outputs hold while its clock is gated off, so its event
  // pulses are taken only in cycles that follow a lane clock edge.
  always_ff @(posedge clk_dp or negedge rst_n_dp) begin
    if (!rst_n_dp) begin
      lane_clocked <= '0;
    end else begin
      lane_clocked <= lane_enable | ~frm_idle;
    end
  end

  assign lane_started  = frm_start & lane_clocked;
  assign lane_overflow = frm_overflow & lane_clocked;
  assign lane_abort    = frm_abort & lane_clocked;
  assign lane_skip     = frm_skip & lane_clocked;

  // Top chains are stitched by the scan flow
  assign scan_out[23:16] = '0;

  // ------------------------------------------------------------------
  // Time stamps
  // ------------------------------------------------------------------
  logic [LANES*STAMP_BITS-1:0] start_stamp;
  logic [LANES*STAMP_BITS-1:0] frontier;

  stamp_unit u_stamp_unit (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .stamp_load  (stamp_load),
    .stamp_value (stamp_value),
    .stamp_count (stamp_count),
    .lane_skew   (lane_skew),
    .start_stamp (start_stamp),
    .frontier    (frontier)
  );

  // ------------------------------------------------------------------
  // Write ports
  // ------------------------------------------------------------------
  logic [LANES*STAMP_BITS-1:0]     frame_stamp;
  logic [LANES-1:0]                finish_valid;
  logic [LANES*PAGE_BITS-1:0]      finish_page;
  logic [LANES-1:0]                finish_taken;
  logic [LANES-1:0]                remove_valid;

  logic [LANES-1:0]                alloc_request;
  logic [LANES-1:0]                alloc_grant;
  logic [PAGE_BITS-1:0]            alloc_page;
  logic [LANES-1:0]                alloc_empty;
  logic [LANES-1:0]                link_request;
  logic [LANES*PAGE_BITS-1:0]      link_from;
  logic [LANES*PAGE_BITS-1:0]      link_to;
  logic [LANES-1:0]                link_grant;
  logic [LANES-1:0]                return_frame;
  logic [LANES-1:0]                close_frame;

  logic [LANES*BANKS-1:0]          head_target;
  logic [LANES*BANK_ADDR_BITS-1:0] head_addr;
  logic [LANES*WORD_BITS-1:0]      head_data;
  logic [LANES-1:0]                head_accept;
  logic [LANES-1:0]                queue_full;
  logic [BANKS/2*LANES-1:0]        pair_grant;
  logic                            odd_cycle;

  logic                            read_valid;
  logic [2:0]                      read_quad;
  logic                            read_pair;
  logic [BANK_ADDR_BITS-1:0]       read_addr;
  logic                            read_mask;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_port
    store_write_port u_write_port (
      .clk            (clk_dp),
      .rst_n          (rst_n_dp),
      .wr_valid       (wr_valid[lane]),
      .wr_ready       (wr_ready[lane]),
      .wr_index       (wr_index[lane*WORD_INDEX_BITS +: WORD_INDEX_BITS]),
      .wr_data        (wr_data[lane*WORD_BITS +: WORD_BITS]),
      .wr_last        (wr_last[lane]),
      .wr_abort       (wr_abort[lane]),
      .finish_valid   (finish_valid[lane]),
      .finish_page    (finish_page[lane*PAGE_BITS +: PAGE_BITS]),
      .finish_taken   (finish_taken[lane]),
      .remove_valid   (remove_valid[lane]),
      .drop_event     (ev_drop[lane]),
      .alloc_request  (alloc_request[lane]),
      .alloc_grant    (alloc_grant[lane]),
      .alloc_page     (alloc_page),
      .alloc_empty    (alloc_empty[lane]),
      .link_request   (link_request[lane]),
      .link_from      (link_from[lane*PAGE_BITS +: PAGE_BITS]),
      .link_to        (link_to[lane*PAGE_BITS +: PAGE_BITS]),
      .link_grant     (link_grant[lane]),
      .return_frame   (return_frame[lane]),
      .close_frame    (close_frame[lane]),
      .head_target    (head_target[lane*BANKS +: BANKS]),
      .head_addr      (head_addr[lane*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
      .head_data      (head_data[lane*WORD_BITS +: WORD_BITS]),
      .head_accept    (head_accept[lane]),
      .queue_full     (queue_full[lane]),
      .read_valid     (read_valid),
      .read_quad      (read_quad),
      .read_pair      (read_pair),
      .read_addr      (read_addr)
    );
  end

  // ------------------------------------------------------------------
  // Page allocator
  // ------------------------------------------------------------------
  logic                 free_valid;
  logic [PAGE_BITS-1:0] free_page;
  logic                 link_valid;
  logic [PAGE_BITS-1:0] link_source;
  logic [PAGE_BITS-1:0] link_target;

  page_alloc u_page_alloc (
    .clk            (clk_dp),
    .rst_n          (rst_n_dp),
    .alloc_request  (alloc_request),
    .alloc_grant    (alloc_grant),
    .alloc_page     (alloc_page),
    .alloc_empty    (alloc_empty),
    .link_request   (link_request),
    .link_from      (link_from),
    .link_to        (link_to),
    .link_grant     (link_grant),
    .return_frame   (return_frame),
    .close_frame    (close_frame),
    .free_valid     (free_valid),
    .free_page      (free_page),
    .link_valid     (link_valid),
    .link_source    (link_source),
    .link_target    (link_target)
  );

  // ------------------------------------------------------------------
  // Bank arbiter
  // ------------------------------------------------------------------
  bank_arbiter u_bank_arbiter (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .head_target (head_target),
    .frame_stamp (frame_stamp),
    .pair_grant  (pair_grant),
    .head_accept (head_accept),
    .queue_full  (queue_full),
    .odd_cycle   (odd_cycle)
  );

  // ------------------------------------------------------------------
  // Banks, bank b = 4q + k in u_bank_q<q>_k<k>
  // ------------------------------------------------------------------
  // Banks k and k + 2 of a quad are written in opposite parities, so
  // they share one write select, u_write_select_q<q>_p<k> for k = 0, 1,
  // placed between them.
  logic [BANKS*WORD_BITS-1:0]        bank_data;
  logic [BANKS/2-1:0]                pair_write;
  logic [BANKS/2*BANK_ADDR_BITS-1:0] pair_addr;
  logic [BANKS/2*WORD_BITS-1:0]      pair_data;

  bank_write_select u_write_select_q0_p0 (
    .grant       (pair_grant[0*LANES +: LANES]),
    .head_addr   (head_addr),
    .head_data   (head_data),
    .write_valid (pair_write[0]),
    .write_addr  (pair_addr[0*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[0*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(0), .K(0)) u_bank_q0_k0 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[0]),
    .write_addr  (pair_addr[0*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[0*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[0*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(0), .K(2)) u_bank_q0_k2 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[0]),
    .write_addr  (pair_addr[0*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[0*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[2*WORD_BITS +: WORD_BITS])
  );

  bank_write_select u_write_select_q0_p1 (
    .grant       (pair_grant[1*LANES +: LANES]),
    .head_addr   (head_addr),
    .head_data   (head_data),
    .write_valid (pair_write[1]),
    .write_addr  (pair_addr[1*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[1*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(0), .K(1)) u_bank_q0_k1 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[1]),
    .write_addr  (pair_addr[1*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[1*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[1*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(0), .K(3)) u_bank_q0_k3 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[1]),
    .write_addr  (pair_addr[1*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[1*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[3*WORD_BITS +: WORD_BITS])
  );

  bank_write_select u_write_select_q1_p0 (
    .grant       (pair_grant[2*LANES +: LANES]),
    .head_addr   (head_addr),
    .head_data   (head_data),
    .write_valid (pair_write[2]),
    .write_addr  (pair_addr[2*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[2*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(1), .K(0)) u_bank_q1_k0 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[2]),
    .write_addr  (pair_addr[2*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[2*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[4*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(1), .K(2)) u_bank_q1_k2 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[2]),
    .write_addr  (pair_addr[2*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[2*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[6*WORD_BITS +: WORD_BITS])
  );

  bank_write_select u_write_select_q1_p1 (
    .grant       (pair_grant[3*LANES +: LANES]),
    .head_addr   (head_addr),
    .head_data   (head_data),
    .write_valid (pair_write[3]),
    .write_addr  (pair_addr[3*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[3*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(1), .K(1)) u_bank_q1_k1 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[3]),
    .write_addr  (pair_addr[3*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[3*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[5*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(1), .K(3)) u_bank_q1_k3 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[3]),
    .write_addr  (pair_addr[3*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[3*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[7*WORD_BITS +: WORD_BITS])
  );

  bank_write_select u_write_select_q2_p0 (
    .grant       (pair_grant[4*LANES +: LANES]),
    .head_addr   (head_addr),
    .head_data   (head_data),
    .write_valid (pair_write[4]),
    .write_addr  (pair_addr[4*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[4*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(2), .K(0)) u_bank_q2_k0 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[4]),
    .write_addr  (pair_addr[4*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[4*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[8*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(2), .K(2)) u_bank_q2_k2 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[4]),
    .write_addr  (pair_addr[4*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[4*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[10*WORD_BITS +: WORD_BITS])
  );

  bank_write_select u_write_select_q2_p1 (
    .grant       (pair_grant[5*LANES +: LANES]),
    .head_addr   (head_addr),
    .head_data   (head_data),
    .write_valid (pair_write[5]),
    .write_addr  (pair_addr[5*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[5*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(2), .K(1)) u_bank_q2_k1 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[5]),
    .write_addr  (pair_addr[5*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[5*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[9*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(2), .K(3)) u_bank_q2_k3 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[5]),
    .write_addr  (pair_addr[5*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[5*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[11*WORD_BITS +: WORD_BITS])
  );

  bank_write_select u_write_select_q3_p0 (
    .grant       (pair_grant[6*LANES +: LANES]),
    .head_addr   (head_addr),
    .head_data   (head_data),
    .write_valid (pair_write[6]),
    .write_addr  (pair_addr[6*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[6*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(3), .K(0)) u_bank_q3_k0 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[6]),
    .write_addr  (pair_addr[6*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[6*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[12*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(3), .K(2)) u_bank_q3_k2 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[6]),
    .write_addr  (pair_addr[6*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[6*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[14*WORD_BITS +: WORD_BITS])
  );

  bank_write_select u_write_select_q3_p1 (
    .grant       (pair_grant[7*LANES +: LANES]),
    .head_addr   (head_addr),
    .head_data   (head_data),
    .write_valid (pair_write[7]),
    .write_addr  (pair_addr[7*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[7*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(3), .K(1)) u_bank_q3_k1 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[7]),
    .write_addr  (pair_addr[7*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[7*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[13*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(3), .K(3)) u_bank_q3_k3 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[7]),
    .write_addr  (pair_addr[7*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[7*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[15*WORD_BITS +: WORD_BITS])
  );

  bank_write_select u_write_select_q4_p0 (
    .grant       (pair_grant[8*LANES +: LANES]),
    .head_addr   (head_addr),
    .head_data   (head_data),
    .write_valid (pair_write[8]),
    .write_addr  (pair_addr[8*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[8*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(4), .K(0)) u_bank_q4_k0 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[8]),
    .write_addr  (pair_addr[8*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[8*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[16*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(4), .K(2)) u_bank_q4_k2 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[8]),
    .write_addr  (pair_addr[8*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[8*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[18*WORD_BITS +: WORD_BITS])
  );

  bank_write_select u_write_select_q4_p1 (
    .grant       (pair_grant[9*LANES +: LANES]),
    .head_addr   (head_addr),
    .head_data   (head_data),
    .write_valid (pair_write[9]),
    .write_addr  (pair_addr[9*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[9*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(4), .K(1)) u_bank_q4_k1 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[9]),
    .write_addr  (pair_addr[9*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[9*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[17*WORD_BITS +: WORD_BITS])
  );

  bank_if #(.QUAD(4), .K(3)) u_bank_q4_k3 (
    .clk         (clk_dp),
    .rst_n       (rst_n_dp),
    .odd_cycle   (odd_cycle),
    .write_valid (pair_write[9]),
    .write_addr  (pair_addr[9*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data  (pair_data[9*WORD_BITS +: WORD_BITS]),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .read_pair   (read_pair),
    .read_addr   (read_addr),
    .read_mask   (read_mask),
    .read_data   (bank_data[19*WORD_BITS +: WORD_BITS])
  );

  // ------------------------------------------------------------------
  // Reorderer
  // ------------------------------------------------------------------
  logic                 release_valid;
  logic [PAGE_BITS-1:0] release_page;
  logic [7:0]           release_pls;
  logic [1:0]           release_lane;
  logic                 release_take;

  reorderer u_reorderer (
    .clk           (clk_dp),
    .rst_n         (rst_n_dp),
    .cfg_enable    (lane_enable),
    .cfg_group     (lane_group),
    .start_stamp   (start_stamp),
    .lane_frontier (frontier),
    .frm_start     (lane_started),
    .frm_pls       (frm_pls),
    .finish_valid  (finish_valid),
    .finish_page   (finish_page),
    .finish_taken  (finish_taken),
    .remove_valid  (remove_valid),
    .frame_stamp   (frame_stamp),
    .release_valid (release_valid),
    .release_page  (release_page),
    .release_pls   (release_pls),
    .release_lane  (release_lane),
    .reader_take   (release_take)
  );

  // ------------------------------------------------------------------
  // Reader, merge and decoder port
  // ------------------------------------------------------------------
  logic                   merge_valid;
  logic                   merge_sof;
  logic                   merge_eof;
  logic [1:0]             merge_lane;
  logic [7:0]             merge_pls;
  logic [2*WORD_BITS-1:0] merged_data;
  logic                   credit_return;

  // Beats between issue and the decoder, the output register included
  localparam int BEAT_CREDITS = 6;

  // ------------------------------------------------------------------
  // Link table
  // ------------------------------------------------------------------
  // The table lies beside the reader in the east strip, and the
  // allocator's link choice crosses the die from the spine through one
  // register. A link thus reaches the table three cycles after the
  // port's link request, and the port reports its frame finished two
  // cycles after the grant at the earliest, so a link is in the table
  // long before the reader reaches the end of its page. The reader's
  // page and its link are registered on the way to the table and back,
  // and the reader takes a link only at a page end, at least 64 cycles
  // after its page was set.
  logic                 table_write_valid;
  logic [PAGE_BITS-1:0] table_write_page;
  logic [PAGE_BITS-1:0] table_write_next;
  logic [PAGE_BITS-1:0] link_read_page;
  logic [PAGE_BITS-1:0] link_read_next;
  logic [PAGE_BITS-1:0] reader_link_page;
  logic [PAGE_BITS-1:0] reader_link_next;

  always_ff @(posedge clk_dp or negedge rst_n_dp) begin
    if (!rst_n_dp) begin
      table_write_valid <= 1'b0;
      table_write_page  <= '0;
      table_write_next  <= '0;
      link_read_page    <= '0;
      reader_link_next  <= '0;
    end else begin
      table_write_valid <= link_valid;
      table_write_page  <= link_source;
      table_write_next  <= link_target;
      link_read_page    <= reader_link_page;
      reader_link_next  <= link_read_next;
    end
  end

  link_table u_link_table (
    .clk         (clk_dp),
    .write_valid (table_write_valid),
    .write_page  (table_write_page),
    .write_next  (table_write_next),
    .read_page   (link_read_page),
    .read_next   (link_read_next)
  );

  store_reader #(.CREDITS(BEAT_CREDITS), .LINK_LATENCY(3)) u_store_reader (
    .clk            (clk_dp),
    .rst_n          (rst_n_dp),
    .odd_cycle      (odd_cycle),
    .release_valid  (release_valid),
    .release_page   (release_page),
    .release_pls    (release_pls),
    .release_lane   (release_lane),
    .release_take   (release_take),
    .link_read_page (reader_link_page),
    .link_read_next (reader_link_next),
    .free_valid     (free_valid),
    .free_page      (free_page),
    .read_valid     (read_valid),
    .read_quad      (read_quad),
    .read_pair      (read_pair),
    .read_addr      (read_addr),
    .read_mask      (read_mask),
    .merge_valid    (merge_valid),
    .merge_sof      (merge_sof),
    .merge_eof      (merge_eof),
    .merge_lane     (merge_lane),
    .merge_pls      (merge_pls),
    .credit_return  (credit_return)
  );

  // Each bank zeroes its word unless it was read for the current beat,
  // and each quad's OR sits in its own row channel, so that a row sends
  // one 128-bit word east rather than four bank words and no select
  // crosses the field.
  logic [QUADS*2*WORD_BITS-1:0] row_data;

  for (genvar quad = 0; quad < QUADS; quad++) begin : g_row
    read_merge_row u_read_merge_row (
      .bank_data (bank_data[quad*4*WORD_BITS +: 4*WORD_BITS]),
      .row_data  (row_data[quad*2*WORD_BITS +: 2*WORD_BITS])
    );
  end

  read_merge u_read_merge (
    .row_data    (row_data),
    .merged_data (merged_data)
  );

  dec_port #(.BUFFER_DEPTH(BEAT_CREDITS - 1)) u_dec_port (
    .clk           (clk_dp),
    .rst_n         (rst_n_dp),
    .beat_valid    (merge_valid),
    .beat_data     (merged_data),
    .beat_sof      (merge_sof),
    .beat_eof      (merge_eof),
    .beat_lane     (merge_lane),
    .beat_pls      (merge_pls),
    .credit_return (credit_return),
    .frame_event   (ev_frame),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_sof       (dec_sof),
    .dec_eof       (dec_eof),
    .dec_lane      (dec_lane),
    .dec_pls       (dec_pls),
    .dec_ready     (dec_ready)
  );

endmodule
