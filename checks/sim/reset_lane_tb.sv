// ------------------------------------------------------------------
// reset_lane_tb.sv
// Four-state reset bench for the deint_lane netlist
// ------------------------------------------------------------------

`timescale 1ns/10ps

module reset_lane_tb;

  localparam real CLK_NS     = 10.0;
  localparam real RESET_NS   = 253.0;
  localparam real SETTLE_NS  = 50 * CLK_NS;
  localparam real WATCH_NS   = 50 * CLK_NS;
  localparam real SAMPLE_NS  = 0.5;

  logic clk = 0;
  logic rst_n = 0;

  wire wr_valid;
  wire wr_last;
  wire wr_abort;
  wire frm_start;
  wire frm_skip;
  wire frm_abort;
  wire frm_overflow;
  wire frm_idle;

  always #(CLK_NS / 2.0) clk = !clk;

  deint_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sym_i        (8'd0),
    .sym_q        (8'd0),
    .sym_valid    (1'b0),
    .sym_sof      (1'b0),
    .sym_pls      (8'd0),
    .cfg_enable   (1'b0),
    .cfg_seed     (18'd0),
    .cfg_scale    (8'd0),
    .cfg_timeout  (16'd0),
    .wr_valid     (wr_valid),
    .wr_ready     (1'b0),
    .wr_index     (),
    .wr_data      (),
    .wr_last      (wr_last),
    .wr_abort     (wr_abort),
    .frm_start    (frm_start),
    .frm_pls      (),
    .frm_skip     (frm_skip),
    .frm_abort    (frm_abort),
    .frm_overflow (frm_overflow),
    .frm_idle     (frm_idle),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  // ------------------------------------------------------------------
  // Watched outputs
  // ------------------------------------------------------------------
  localparam int COUNT = 8;

  string names [COUNT] = '{"wr_valid", "wr_last", "wr_abort", "frm_start", "frm_skip", "frm_abort",
                           "frm_overflow", "frm_idle"};
  wire [COUNT-1:0] watched = {frm_idle, frm_overflow, frm_abort, frm_skip, frm_start, wr_abort, wr_last, wr_valid};

  int       unknown [COUNT];
  int       changes [COUNT];
  realtime  first_unknown [COUNT];
  logic     last [COUNT];

  // The reset is released away from a clock edge, and the outputs are
  // watched from 50 cycles after the release.
  initial begin
    #(RESET_NS);
    rst_n = 1;
    #(SETTLE_NS);
    for (int index = 0; index < COUNT; index++) begin
      unknown[index] = 0;
      changes[index] = 0;
      last[index] = watched[index];
    end
    repeat (int'(WATCH_NS / SAMPLE_NS)) begin
      #(SAMPLE_NS);
      for (int index = 0; index < COUNT; index++) begin
        if ($isunknown(watched[index])) begin
          if (unknown[index] == 0)
            first_unknown[index] = $realtime - RESET_NS;
          unknown[index]++;
        end else if (watched[index] !== last[index]) begin
          changes[index]++;
        end
        last[index] = watched[index];
      end
    end
    $display("RESET window %0.1f ns to %0.1f ns after release", SETTLE_NS, SETTLE_NS + WATCH_NS);
    for (int index = 0; index < COUNT; index++)
      $display("RESET output %s unknown %0d changes %0d first %0.1f value %b", names[index], unknown[index],
               changes[index], unknown[index] ? first_unknown[index] : -1.0, watched[index]);
    $display("RESET end");
    $finish;
  end

endmodule
