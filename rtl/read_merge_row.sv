// ------------------------------------------------------------------
// read_merge_row.sv
// OR of one quad's selected bank words
// ------------------------------------------------------------------

module read_merge_row
  import deint_pkg::*;
(
  input  logic [4*WORD_BITS-1:0] bank_data,
  output logic [2*WORD_BITS-1:0] row_data
);

  // Each bank gives zero unless it holds a word of the current beat
  assign row_data[WORD_BITS-1:0] =
      bank_data[0*WORD_BITS +: WORD_BITS] | bank_data[2*WORD_BITS +: WORD_BITS];
  assign row_data[2*WORD_BITS-1:WORD_BITS] =
      bank_data[1*WORD_BITS +: WORD_BITS] | bank_data[3*WORD_BITS +: WORD_BITS];

endmodule
