// ------------------------------------------------------------------
// read_merge.sv
// OR of the quads' selected words
// ------------------------------------------------------------------

module read_merge
  import deint_pkg::*;
(
  input  logic [QUADS*2*WORD_BITS-1:0] row_data,
  output logic [2*WORD_BITS-1:0]       merged_data
);

  // At most one quad is selected, and the others give zero.
  always_comb begin
    merged_data = '0;
    for (int quad = 0; quad < QUADS; quad++) begin
      merged_data = merged_data | row_data[quad*2*WORD_BITS +: 2*WORD_BITS];
    end
  end

endmodule
