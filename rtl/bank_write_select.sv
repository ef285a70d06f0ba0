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

  // ------------------------------------------------------------------
  // Address
  // ------------------------------------------------------------------
  // The grant is one-hot, and the address is zero without one, so that
  // the macro never sees an unknown address in a cycle without a write.
  always_comb begin
    write_valid = |grant;
    write_addr  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      write_addr = write_addr | ({BANK_ADDR_BITS{grant[lane]}} & head_addr[lane*BANK_ADDR_BITS +: BANK_ADDR_BITS]);
    end
  end

  // ------------------------------------------------------------------
  // Data
  // ------------------------------------------------------------------
  // One kit 4:1 mux a bit, selected by the encoded grant. Its data is
  // written only with write_valid, so a select without a grant is free.
  logic [1:0] select;

  assign select[0] = grant[1] || grant[3];
  assign select[1] = grant[2] || grant[3];

  for (genvar bit_index = 0; bit_index < WORD_BITS; bit_index++) begin : g_bit
    sg13g2_mux4_1 u_mux (
      .A0 (head_data[0*WORD_BITS + bit_index]),
      .A1 (head_data[1*WORD_BITS + bit_index]),
      .A2 (head_data[2*WORD_BITS + bit_index]),
      .A3 (head_data[3*WORD_BITS + bit_index]),
      .S0 (select[0]),
      .S1 (select[1]),
      .X  (write_data[bit_index])
    );
  end

endmodule
