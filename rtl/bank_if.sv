// ------------------------------------------------------------------
// bank_if.sv
// Bank pin select and read data capture
// ------------------------------------------------------------------

module bank_if
  import deint_pkg::*;
#(
  parameter int QUAD = 0,
  parameter int K    = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [LANES-1:0]                grant,
  input  logic [LANES*BANK_ADDR_BITS-1:0] head_addr,
  input  logic [LANES*WORD_BITS-1:0]      head_data,

  input  logic                            read_valid,
  input  logic [2:0]                      read_quad,
  input  logic                            read_pair,
  input  logic [BANK_ADDR_BITS-1:0]       read_addr,

  output logic [WORD_BITS-1:0]            read_data
);

  // ------------------------------------------------------------------
  // Pin select
  // ------------------------------------------------------------------
  // Reads and writes never meet on one bank, so the address is a plain
  // AND-OR of the granted head and the reader's issue register.
  logic                      write;
  logic                      read;
  logic [BANK_ADDR_BITS-1:0] addr;
  logic [WORD_BITS-1:0]      write_data;
  logic [WORD_BITS-1:0]      macro_data;

  assign write = |grant;
  assign read  = read_valid && read_quad == 3'(QUAD) && read_pair == K[1];

  always_comb begin
    addr       = {BANK_ADDR_BITS{read}} & read_addr;
    write_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      addr       = addr | ({BANK_ADDR_BITS{grant[lane]}} & head_addr[lane*BANK_ADDR_BITS +: BANK_ADDR_BITS]);
      write_data = write_data | ({WORD_BITS{grant[lane]}} & head_data[lane*WORD_BITS +: WORD_BITS]);
    end
  end

  sram_1024x64 u_sram (
    .clk        (clk),
    .enable     (write || read),
    .write      (write),
    .read       (read),
    .addr       (addr),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  // ------------------------------------------------------------------
  // Capture
  // ------------------------------------------------------------------
  // A_DOUT holds until the next read, so it is captured in every cycle
  // and read_merge selects the bank read two cycles earlier.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  assert property (@(posedge clk) !rst_n || !(write && read))
    else $error("bank q%0d k%0d read and written in one cycle", QUAD, K);

  assert property (@(posedge clk) !rst_n || (grant & (grant - 1'b1)) == '0)
    else $error("bank q%0d k%0d granted to more than one lane", QUAD, K);

endmodule
