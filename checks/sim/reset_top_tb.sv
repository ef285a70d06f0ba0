// ------------------------------------------------------------------
// reset_top_tb.sv
// Four-state reset bench for the deint_top netlist
// ------------------------------------------------------------------

`timescale 1ns/10ps

module reset_top_tb;

  localparam real CLK_W_NS   = 10.0;
  localparam real CLK_N_NS   = 18.518;
  localparam real PCLK_NS    = 20.0;
  localparam real RESET_NS   = 253.0;
  localparam real SETTLE_NS  = 50 * PCLK_NS;
  localparam real WATCH_NS   = 50 * PCLK_NS;
  localparam real SAMPLE_NS  = 0.5;

  logic clk_w = 0;
  logic clk_n = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  wire         dec_valid;
  wire         dec_sof;
  wire         dec_eof;
  wire [1:0]   dec_lane;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  wire         clk_dp_out;

  always #(CLK_W_NS / 2.0) clk_w = !clk_w;
  always #(CLK_N_NS / 2.0) clk_n = !clk_n;
  always #(PCLK_NS / 2.0) pclk = !pclk;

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
    .dec_valid   (dec_valid),
    .dec_sof     (dec_sof),
    .dec_eof     (dec_eof),
    .dec_lane    (dec_lane),
    .dec_pls     (),
    .dec_ready   (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .clk_dp_out  (clk_dp_out),
    .clk_w       (clk_w),
    .clk_n       (clk_n),
    .pclk        (pclk),
    .scan_clk    (1'b0),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (24'd0),
    .scan_out    ()
  );

  // ------------------------------------------------------------------
  // Watched outputs
  // ------------------------------------------------------------------
  localparam int COUNT = 9;
  localparam int CLOCK = 8;

  string names [COUNT] = '{"dec_valid", "dec_sof", "dec_eof", "dec_lane[0]", "dec_lane[1]", "apb_pready",
                           "apb_pslverr", "apb_irq", "clk_dp_out"};
  wire [COUNT-1:0] watched = {clk_dp_out, apb_irq, apb_pslverr, apb_pready, dec_lane[1], dec_lane[0], dec_eof,
                              dec_sof, dec_valid};

  int       unknown [COUNT];
  int       changes [COUNT];
  realtime  first_unknown [COUNT];
  logic     last [COUNT];

  // Both resets are released away from every clock edge, and the outputs
  // are watched from 50 pclk cycles after the release.
  initial begin
    #(RESET_NS);
    rst_n = 1;
    presetn = 1;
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
    // clk_dp_out runs from clk_w after reset and must show 90% of its edges
    $display("RESET clock %s %0d", names[CLOCK], int'(1.8 * WATCH_NS / CLK_W_NS));
    $display("RESET end");
    $finish;
  end

endmodule
