// ------------------------------------------------------------------
// link_table.sv
// Page link table beside the store reader
// ------------------------------------------------------------------

module link_table
  import deint_pkg::*;
(
  input  logic                 clk,

  input  logic                 write_valid,
  input  logic [PAGE_BITS-1:0] write_page,
  input  logic [PAGE_BITS-1:0] write_next,

  input  logic [PAGE_BITS-1:0] read_page,
  output logic [PAGE_BITS-1:0] read_next
);

  logic [PAGE_BITS-1:0] next_page [PAGES];

  always_ff @(posedge clk) begin
    for (int page = 0; page < PAGES; page++) begin
      if (write_valid && write_page == PAGE_BITS'(page)) begin
        next_page[page] <= write_next;
      end
    end
  end

  assign read_next = next_page[read_page];

endmodule
