// ------------------------------------------------------------------
// scan_lane_tb.sv
// Scan shift bench for the deint_lane netlist
// ------------------------------------------------------------------

`timescale 1ns/10ps

module scan_lane_tb;

  localparam int WIDTH = 4;
  localparam int LIMIT = 1 << 16;

  logic             scan_clk = 0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] pattern [LIMIT];

  deint_lane dut (
    .clk          (scan_clk),
    .rst_n        (1'b1),
    .sym_i        (8'd0),
    .sym_q        (8'd0),
    .sym_valid    (1'b0),
    .sym_sof      (1'b0),
    .sym_pls      (8'd0),
    .cfg_enable   (1'b0),
    .cfg_seed     (18'd1),
    .cfg_scale    (8'd0),
    .cfg_timeout  (16'd0),
    .wr_valid     (),
    .wr_ready     (1'b0),
    .wr_index     (),
    .wr_data      (),
    .wr_last      (),
    .wr_abort     (),
    .frm_start    (),
    .frm_pls      (),
    .frm_skip     (),
    .frm_abort    (),
    .frm_overflow (),
    .frm_idle     (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------
  // The input bit of a cycle is applied while the clock is low and the
  // output is sampled 1 ns later, so a chain of n flops returns bit
  // c - n in cycle c.
  string  pattern_file;
  string  output_file;
  int     cycles;
  integer handle;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("output=%s", output_file) || cycles > LIMIT) begin
      $display("SCAN BENCH ERROR: +patterns, +cycles (at most %0d) and +output are needed", LIMIT);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    handle = $fopen(output_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #1;
      $fdisplay(handle, "%b", scan_out);
      #19;
      scan_clk = 1;
      #20;
      scan_clk = 0;
    end
    $fdisplay(handle, "end");
    $fclose(handle);
    $finish;
  end

endmodule
