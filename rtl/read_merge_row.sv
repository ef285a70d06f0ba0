// ------------------------------------------------------------------
// read_merge_row.sv
// Pair select of one quad's captured words
// ------------------------------------------------------------------

module read_merge_row
  import deint_pkg::*;
(
  input  logic [4*WORD_BITS-1:0] bank_data,
  input  logic                   select,
  input  logic                   select_pair,
  input  logic                   mask_upper,
  output logic [2*WORD_BITS-1:0] row_data
);

  // ------------------------------------------------------------------
  // Bank selects
  // ------------------------------------------------------------------
  // The upper word of a short frame's last beat lies past the frame and
  // is forced to zero here.
  logic lower_even;
  logic lower_odd;
  logic upper_even;
  logic upper_odd;

  assign lower_even = select && !select_pair;
  assign lower_odd  = select && select_pair;
  assign upper_even = lower_even && !mask_upper;
  assign upper_odd  = lower_odd && !mask_upper;

  // ------------------------------------------------------------------
  // Merge
  // ------------------------------------------------------------------
  assign row_data[WORD_BITS-1:0] =
      ({WORD_BITS{lower_even}} & bank_data[0*WORD_BITS +: WORD_BITS])
    | ({WORD_BITS{lower_odd}}  & bank_data[2*WORD_BITS +: WORD_BITS]);
  assign row_data[2*WORD_BITS-1:WORD_BITS] =
      ({WORD_BITS{upper_even}} & bank_data[1*WORD_BITS +: WORD_BITS])
    | ({WORD_BITS{upper_odd}}  & bank_data[3*WORD_BITS +: WORD_BITS]);

endmodule
