// ------------------------------------------------------------------
// bank_write_select.sv
// Shared 4:1 write select of a bank pair
// ------------------------------------------------------------------

module bank_write_select
  import deint_pkg::*;
(
  input  logic [LANES-1:0]                grant,
  input  logic [LANES*BANK_ADDR_BITS-1:0] head_addr,
  input  logic [LANES*WORD_BITS-1:0]      head_data,

  output logic                            write_valid,
  output logic [BANK_ADDR_BITS-1:0]       write_addr,
  output logic [WORD_BITS-1:0]            write_data
);

  // The grant is one-hot, so the select is a plain AND-OR of the heads
  always_comb begin
    write_valid = |grant;
    write_addr  = '0;
    write_data  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      write_addr = write_addr | ({BANK_ADDR_BITS{grant[lane]}} & head_addr[lane*BANK_ADDR_BITS +: BANK_ADDR_BITS]);
      write_data = write_data | ({WORD_BITS{grant[lane]}} & head_data[lane*WORD_BITS +: WORD_BITS]);
    end
  end

endmodule
