// ------------------------------------------------------------------
// scan_top_tb.sv
// Scan shift bench for the deint_top netlist
// ------------------------------------------------------------------

`timescale 1ns/10ps

module scan_top_tb;

  localparam int WIDTH = 24;
  localparam int LIMIT = 1 << 16;

  logic             scan_clk = 0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] pattern [LIMIT];

  deint_top dut (
    .sym0_i      (8'd0),
    .sym0_q      (8'd0),
    .sym0_valid  (1'b0),
    .sym0_sof    (1'b0),
    .sym0_pls    (8'd0),
    .sym1_i      (8'd0),
    .sym1_q      (8'd0),
    .sym1_valid  (1'b0),
    .sym1_sof    (1'b0),
    .sym1_pls    (8'd0),
    .sym2_i      (8'd0),
    .sym2_q      (8'd0),
    .sym2_valid  (1'b0),
    .sym2_sof    (1'b0),
    .sym2_pls    (8'd0),
    .sym3_i      (8'd0),
    .sym3_q      (8'd0),
    .sym3_valid  (1'b0),
    .sym3_sof    (1'b0),
    .sym3_pls    (8'd0),
    .dec_data    (),
    .dec_valid   (),
    .dec_sof     (),
    .dec_eof     (),
    .dec_lane    (),
    .dec_pls     (),
    .dec_ready   (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .apb_irq     (),
    .clk_dp_out  (),
    .clk_w       (1'b0),
    .clk_n       (1'b0),
    .pclk        (1'b0),
    .scan_clk    (scan_clk),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------
  // The input bit of a cycle is applied while scan_clk is low and the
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
