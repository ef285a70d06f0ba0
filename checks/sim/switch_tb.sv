// ------------------------------------------------------------------
// switch_tb.sv
// Clock switch bench for the deint_top netlist with SDF
// ------------------------------------------------------------------

`timescale 1ns/1ps

module switch_tb;

  localparam real         CLK_W_NS    = 10.0;
  localparam real         CLK_N_NS    = 18.518;
  localparam real         PCLK_NS     = 20.0;
  localparam real         RESET_NS    = 253.0;
  localparam real         SETTLE_NS   = 600.0;
  localparam int          WAIT_LIMIT  = 200;
  localparam logic [11:0] ADDR_MODE   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  logic        clk_w = 0;
  logic        clk_n = 0;
  logic        pclk = 0;
  logic        rst_n = 0;
  logic        presetn = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  wire         clk_dp_out;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  // Offset starts, so that no two clocks share an edge
  initial begin
    #1.3;
    forever begin
      clk_w = 1;
      #(CLK_W_NS / 2.0);
      clk_w = 0;
      #(CLK_W_NS / 2.0);
    end
  end

  initial begin
    #3.7;
    forever begin
      clk_n = 1;
      #(CLK_N_NS / 2.0);
      clk_n = 0;
      #(CLK_N_NS / 2.0);
    end
  end

  initial begin
    #7.1;
    forever begin
      pclk = 1;
      #(PCLK_NS / 2.0);
      pclk = 0;
      #(PCLK_NS / 2.0);
    end
  end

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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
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
  // Probes, annotation and forced gates
  // ------------------------------------------------------------------
  // switch_probes.svh is written by switch_check.py for each corner. It
  // declares PROBES and the vector probe, annotates the SDF, opens the
  // clock gates on the way to the watched sinks and starts the VCD.
  `include "switch_probes.svh"

  integer handle;
  string  edge_file;

  initial begin
    if (!$value$plusargs("edges=%s", edge_file)) begin
      $display("SWITCH BENCH ERROR: +edges is needed");
      $finish;
    end
    handle = $fopen(edge_file, "w");
  end

  for (genvar index = 0; index < PROBES; index++) begin : g_probe
    always @(probe[index])
      $fdisplay(handle, "edge %0d %0.3f %b", index, $realtime, probe[index]);
  end

  // ------------------------------------------------------------------
  // APB
  // ------------------------------------------------------------------
  // As the RTL bench: the setup time is the pclk edge that samples the
  // setup phase, the done time the edge that completes the access.
  realtime setup_time;
  realtime done_time;
  logic [31:0] read_data;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk);
    setup_time = $realtime;
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      waited++;
      if (waited > WAIT_LIMIT) begin
        $fdisplay(handle, "error no pready for 0x%03h after %0d pclk cycles", addr, WAIT_LIMIT);
        $fdisplay(handle, "end");
        $fclose(handle);
        $finish;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    @(posedge pclk);
    done_time = $realtime;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic switch_to(input bit target);
    apb_access(1, ADDR_MODE, {31'd0, target});
    $fdisplay(handle, "write %0d %0.3f %0.3f", target, setup_time, done_time);
    #(SETTLE_NS);
    apb_access(0, ADDR_STATUS, '0);
    $fdisplay(handle, "status %0d %b", target, read_data[1:0]);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    #(RESET_NS);
    rst_n = 1;
    presetn = 1;
    repeat (50)
      @(posedge pclk);
    $fdisplay(handle, "window %0.3f", $realtime);
    repeat (20)
      @(posedge pclk);
    switch_to(1);
    switch_to(0);
    $fdisplay(handle, "window %0.3f", $realtime);
    $fdisplay(handle, "end");
    $fclose(handle);
    $finish;
  end

endmodule
