// ------------------------------------------------------------------
// deint_lane.sv
// One carrier lane from symbol port to word port
// ------------------------------------------------------------------

module deint_lane
  import deint_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  sym_i,
  input  logic [7:0]  sym_q,
  input  logic        sym_valid,
  input  logic        sym_sof,
  input  logic [7:0]  sym_pls,

  input  logic        cfg_enable,
  input  logic [17:0] cfg_seed,
  input  logic [7:0]  cfg_scale,
  input  logic [15:0] cfg_timeout,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [11:0] wr_index,
  output logic [63:0] wr_data,
  output logic        wr_last,
  output logic        wr_abort,

  output logic        frm_start,
  output logic [7:0]  frm_pls,
  output logic        frm_skip,
  output logic        frm_abort,
  output logic        frm_overflow,
  output logic        frm_idle,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------
  // The scan flow stitches the chains and drives scan_out
  logic scan_unused;

  assign scan_unused = test_mode ^ scan_en ^ (^scan_in);
  assign scan_out    = 4'd0;

  // ------------------------------------------------------------------
  // Configuration register
  // ------------------------------------------------------------------
  logic        enable;
  logic [17:0] seed;
  logic [7:0]  scale;
  logic [15:0] timeout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable  <= 1'b0;
      seed    <= SEED_RESET;
      scale   <= SCALE_RESET;
      timeout <= TIMEOUT_RESET;
    end else begin
      enable  <= cfg_enable;
      seed    <= cfg_seed;
      scale   <= cfg_scale;
      timeout <= cfg_timeout;
    end
  end

  // ------------------------------------------------------------------
  // Frame control and ingress FIFO
  // ------------------------------------------------------------------
  logic       fifo_full;
  logic       fifo_empty;
  logic       fifo_write;
  logic       fifo_read;
  logic       port_idle;
  logic       advance;

  logic [7:0] entry_i;
  logic [7:0] entry_q;
  logic [4:0] entry_modcod;
  logic       entry_short;
  logic       entry_sof;
  logic       entry_pilot;
  logic       entry_last;
  logic       entry_abort;

  logic [7:0] head_i;
  logic [7:0] head_q;
  logic [4:0] head_modcod;
  logic       head_short;
  logic       head_sof;
  logic       head_pilot;
  logic       head_last;
  logic       head_abort;

  lane_frame_ctrl u_frame_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .sym_valid      (sym_valid),
    .sym_sof        (sym_sof),
    .sym_pls        (sym_pls),
    .cfg_enable     (cfg_enable),
    .enable         (enable),
    .timeout        (timeout),
    .fifo_full      (fifo_full),
    .terminal_taken (wr_valid & wr_ready & (wr_last | wr_abort)),
    .fifo_write     (fifo_write),
    .fifo_i         (entry_i),
    .fifo_q         (entry_q),
    .fifo_modcod    (entry_modcod),
    .fifo_short     (entry_short),
    .fifo_sof       (entry_sof),
    .fifo_pilot     (entry_pilot),
    .fifo_last      (entry_last),
    .fifo_abort     (entry_abort),
    .frm_start      (frm_start),
    .frm_pls        (frm_pls),
    .frm_skip       (frm_skip),
    .frm_abort      (frm_abort),
    .frm_overflow   (frm_overflow),
    .idle           (port_idle)
  );

  lane_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .write        (fifo_write),
    .write_i      (entry_i),
    .write_q      (entry_q),
    .write_modcod (entry_modcod),
    .write_short  (entry_short),
    .write_sof    (entry_sof),
    .write_pilot  (entry_pilot),
    .write_last   (entry_last),
    .write_abort  (entry_abort),
    .full         (fifo_full),
    .read         (fifo_read),
    .empty        (fifo_empty),
    .read_i       (head_i),
    .read_q       (head_q),
    .read_modcod  (head_modcod),
    .read_short   (head_short),
    .read_sof     (head_sof),
    .read_pilot   (head_pilot),
    .read_last    (head_last),
    .read_abort   (head_abort)
  );

  // ------------------------------------------------------------------
  // Descrambler and pilot drop
  // ------------------------------------------------------------------
  logic       descrambled_valid;
  logic [7:0] descrambled_i;
  logic [7:0] descrambled_q;
  logic [4:0] descrambled_modcod;
  logic       descrambled_short;
  logic       descrambled_sof;
  logic       descrambled_pilot;
  logic       descrambled_last;
  logic       descrambled_abort;

  lane_descrambler u_descrambler (
    .clk        (clk),
    .rst_n      (rst_n),
    .advance    (advance),
    .seed       (seed),
    .fifo_empty (fifo_empty),
    .fifo_read  (fifo_read),
    .in_i       (head_i),
    .in_q       (head_q),
    .in_modcod  (head_modcod),
    .in_short   (head_short),
    .in_sof     (head_sof),
    .in_pilot   (head_pilot),
    .in_last    (head_last),
    .in_abort   (head_abort),
    .out_valid  (descrambled_valid),
    .out_i      (descrambled_i),
    .out_q      (descrambled_q),
    .out_modcod (descrambled_modcod),
    .out_short  (descrambled_short),
    .out_sof    (descrambled_sof),
    .out_pilot  (descrambled_pilot),
    .out_last   (descrambled_last),
    .out_abort  (descrambled_abort)
  );

  logic       data_valid;
  logic       data_symbol;
  logic       data_sof;
  logic       data_last;
  logic       data_abort;
  logic [7:0] data_i;
  logic [7:0] data_q;
  logic [4:0] data_modcod;
  logic       data_short;
  logic       data_psk8;
  logic       data_apsk16;
  logic       data_reverse;

  lane_pilot_drop u_pilot_drop (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .in_valid    (descrambled_valid),
    .in_i        (descrambled_i),
    .in_q        (descrambled_q),
    .in_modcod   (descrambled_modcod),
    .in_short    (descrambled_short),
    .in_sof      (descrambled_sof),
    .in_pilot    (descrambled_pilot),
    .in_last     (descrambled_last),
    .in_abort    (descrambled_abort),
    .out_valid   (data_valid),
    .out_symbol  (data_symbol),
    .out_sof     (data_sof),
    .out_last    (data_last),
    .out_abort   (data_abort),
    .out_i       (data_i),
    .out_q       (data_q),
    .out_modcod  (data_modcod),
    .out_short   (data_short),
    .out_psk8    (data_psk8),
    .out_apsk16  (data_apsk16),
    .out_reverse (data_reverse)
  );

  // ------------------------------------------------------------------
  // Demapper
  // ------------------------------------------------------------------
  logic        demapper_busy;
  logic        soft_valid;
  logic        soft_symbol;
  logic        soft_sof;
  logic        soft_last;
  logic        soft_abort;
  logic        soft_short;
  logic        soft_psk8;
  logic        soft_apsk16;
  logic        soft_reverse;
  logic [15:0] soft_llr;

  lane_demapper u_demapper (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .scale       (scale),
    .in_valid    (data_valid),
    .in_symbol   (data_symbol),
    .in_sof      (data_sof),
    .in_last     (data_last),
    .in_abort    (data_abort),
    .in_i        (data_i),
    .in_q        (data_q),
    .in_modcod   (data_modcod),
    .in_short    (data_short),
    .in_psk8     (data_psk8),
    .in_apsk16   (data_apsk16),
    .in_reverse  (data_reverse),
    .out_valid   (soft_valid),
    .out_symbol  (soft_symbol),
    .out_sof     (soft_sof),
    .out_last    (soft_last),
    .out_abort   (soft_abort),
    .out_short   (soft_short),
    .out_psk8    (soft_psk8),
    .out_apsk16  (soft_apsk16),
    .out_reverse (soft_reverse),
    .out_llr     (soft_llr),
    .busy        (demapper_busy)
  );

  // ------------------------------------------------------------------
  // Deinterleaver and write queue
  // ------------------------------------------------------------------
  logic [3:0]   word_valid;
  logic [3:0]   word_last;
  logic [47:0]  word_index;
  logic [255:0] word_data;
  logic         frame_start;
  logic         frame_abort;
  logic         queue_idle;

  lane_deinterleaver u_deinterleaver (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .in_valid    (soft_valid),
    .in_symbol   (soft_symbol),
    .in_sof      (soft_sof),
    .in_last     (soft_last),
    .in_abort    (soft_abort),
    .in_short    (soft_short),
    .in_psk8     (soft_psk8),
    .in_apsk16   (soft_apsk16),
    .in_reverse  (soft_reverse),
    .in_llr      (soft_llr),
    .word_valid  (word_valid),
    .word_last   (word_last),
    .word_index  (word_index),
    .word_data   (word_data),
    .frame_start (frame_start),
    .frame_abort (frame_abort)
  );

  lane_write_queue u_write_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_valid  (word_valid),
    .word_last   (word_last),
    .word_index  (word_index),
    .word_data   (word_data),
    .frame_start (frame_start),
    .frame_abort (frame_abort),
    .sof_waiting (soft_valid & soft_sof),
    .advance     (advance),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_index    (wr_index),
    .wr_data     (wr_data),
    .wr_last     (wr_last),
    .wr_abort    (wr_abort),
    .idle        (queue_idle)
  );

  // ------------------------------------------------------------------
  // Idle flag
  // ------------------------------------------------------------------
  // It falls with the capture of a sym_sof, so the lane clock gate never
  // closes on a frame start held in the port register.
  logic pipeline_idle;

  assign pipeline_idle = port_idle & fifo_empty & !descrambled_valid & !data_valid &
                         !demapper_busy & queue_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_idle <= 1'b1;
    end else begin
      frm_idle <= pipeline_idle & !(sym_valid & sym_sof & cfg_enable);
    end
  end

endmodule
