// ------------------------------------------------------------------
// lane_ingress.sv
// Lane ingress FIFO of symbols and frame markers
// ------------------------------------------------------------------

module lane_ingress
  import deint_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write,
  input  logic [7:0] write_i,
  input  logic [7:0] write_q,
  input  logic [4:0] write_modcod,
  input  logic       write_short,
  input  logic       write_sof,
  input  logic       write_pilot,
  input  logic       write_last,
  input  logic       write_abort,
  output logic       full,

  input  logic       read,
  output logic       empty,
  output logic [7:0] read_i,
  output logic [7:0] read_q,
  output logic [4:0] read_modcod,
  output logic       read_short,
  output logic       read_sof,
  output logic       read_pilot,
  output logic       read_last,
  output logic       read_abort
);

  function automatic int address_bits(input int depth);
    int bits;
    bits = 1;
    while ((1 << bits) < depth) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int DEPTH      = LANE_FIFO_DEPTH;
  localparam int ADDR_BITS  = address_bits(DEPTH);
  localparam int ENTRY_BITS = 26;

  localparam logic [ADDR_BITS-1:0] LAST_ADDR  = ADDR_BITS'(DEPTH - 1);
  localparam logic [ADDR_BITS:0]   FULL_COUNT = (ADDR_BITS + 1)'(DEPTH);

  // ------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------
  logic [ENTRY_BITS-1:0] storage [DEPTH];
  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [ADDR_BITS-1:0]  write_addr;
  logic [ADDR_BITS-1:0]  read_addr;
  logic [ADDR_BITS:0]    count;

  assign write_entry = {write_i, write_q, write_modcod, write_short,
                        write_sof, write_pilot, write_last, write_abort};

  always_ff @(posedge clk) begin
    if (write) begin
      storage[write_addr] <= write_entry;
    end
  end

  assign read_entry = storage[read_addr];

  assign {read_i, read_q, read_modcod, read_short,
          read_sof, read_pilot, read_last, read_abort} = read_entry;

  // ------------------------------------------------------------------
  // Pointers and fill count
  // ------------------------------------------------------------------
  assign full  = (count == FULL_COUNT);
  assign empty = (count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr  <= '0;
      count      <= '0;
    end else begin
      if (write) begin
        write_addr <= (write_addr == LAST_ADDR) ? '0 : write_addr + 1'b1;
      end
      if (read) begin
        read_addr <= (read_addr == LAST_ADDR) ? '0 : read_addr + 1'b1;
      end
      if (write && !read) begin
        count <= count + 1'b1;
      end else if (read && !write) begin
        count <= count - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !read || !empty)
    else $error("ingress read from an empty FIFO");

  assert property (@(posedge clk) disable iff (!rst_n) count <= FULL_COUNT)
    else $error("ingress count out of range");

endmodule
