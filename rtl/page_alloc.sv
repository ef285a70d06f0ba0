// ------------------------------------------------------------------
// page_alloc.sv
// Store page free map, allocation and link table
// ------------------------------------------------------------------

module page_alloc
  import deint_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [LANES-1:0]           alloc_request,
  output logic [LANES-1:0]           alloc_grant,
  output logic [PAGE_BITS-1:0]       alloc_page,
  output logic                       alloc_empty,

  input  logic [LANES-1:0]           link_request,
  input  logic [LANES*PAGE_BITS-1:0] link_from,
  input  logic [LANES*PAGE_BITS-1:0] link_to,
  output logic [LANES-1:0]           link_grant,

  input  logic [LANES-1:0]           return_request,
  input  logic [LANES*PAGE_BITS-1:0] return_page,
  output logic [LANES-1:0]           return_grant,

  input  logic                       free_valid,
  input  logic [PAGE_BITS-1:0]       free_page,

  input  logic [PAGE_BITS-1:0]       link_read_page,
  output logic [PAGE_BITS-1:0]       link_read_next
);

  localparam int GROUP_PAGES = 8;
  localparam int GROUPS      = PAGES / GROUP_PAGES;
  localparam int GROUP_BITS  = $clog2(GROUPS);
  localparam int OFFSET_BITS = $clog2(GROUP_PAGES);

  // ------------------------------------------------------------------
  // Next free page
  // ------------------------------------------------------------------
  // A page is marked used from the cycle it is offered, so the next
  // candidate is found from registers alone and never equals the offer.
  // The search takes the first group of eight with a free page, then
  // the first free page in it.
  logic [PAGES-1:0]       used;
  logic [GROUPS-1:0]      group_free;
  logic [GROUPS-1:0]      group_first;
  logic [GROUP_BITS-1:0]  candidate_group;
  logic [GROUP_PAGES-1:0] candidate_used;
  logic [GROUP_PAGES-1:0] candidate_first;
  logic [OFFSET_BITS-1:0] candidate_offset;
  logic                   candidate_valid;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_free[group] = !(&used[group*GROUP_PAGES +: GROUP_PAGES]);
    end
    group_first     = group_free & ~(group_free - 1'b1);
    candidate_valid = group_free != '0;
    candidate_group = '0;
    candidate_used  = '0;
    for (int group = 0; group < GROUPS; group++) begin
      candidate_group = candidate_group | ({GROUP_BITS{group_first[group]}} & GROUP_BITS'(group));
      candidate_used  = candidate_used | ({GROUP_PAGES{group_first[group]}} & used[group*GROUP_PAGES +: GROUP_PAGES]);
    end
    candidate_first  = ~candidate_used & (candidate_used + 1'b1);
    candidate_offset = '0;
    for (int offset = 0; offset < GROUP_PAGES; offset++) begin
      candidate_offset = candidate_offset | ({OFFSET_BITS{candidate_first[offset]}} & OFFSET_BITS'(offset));
    end
  end

  logic                 offer_valid;
  logic [PAGE_BITS-1:0] offer_page;
  logic                 offer_taken;
  logic                 offer_load;

  assign offer_load  = candidate_valid && (!offer_valid || offer_taken);
  assign alloc_page  = offer_page;
  assign alloc_empty = !offer_valid && !candidate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_page  <= '0;
    end else if (offer_load) begin
      offer_valid <= 1'b1;
      offer_page  <= PAGE_BITS'({candidate_group, candidate_offset});
    end else if (offer_taken) begin
      offer_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Allocation, round robin over the lanes
  // ------------------------------------------------------------------
  logic [1:0] alloc_pointer;

  always_comb begin
    alloc_grant = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (alloc_request[2'(alloc_pointer + 2'(step))]) begin
        alloc_grant = '0;
        alloc_grant[2'(alloc_pointer + 2'(step))] = offer_valid;
      end
    end
  end

  assign offer_taken = |alloc_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (alloc_grant[lane]) begin
          alloc_pointer <= 2'(lane + 1);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Frees and returns, one a cycle
  // ------------------------------------------------------------------
  // The reader's free has no handshake and goes first. A write port
  // return waits while the reader frees.
  logic                 clear_valid;
  logic [PAGE_BITS-1:0] clear_page;

  always_comb begin
    return_grant = '0;
    clear_valid  = free_valid;
    clear_page   = free_page;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (return_request[lane] && !free_valid) begin
        return_grant       = '0;
        return_grant[lane] = 1'b1;
        clear_valid        = 1'b1;
        clear_page         = return_page[lane*PAGE_BITS +: PAGE_BITS];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      for (int page = 0; page < PAGES; page++) begin
        if (clear_valid && clear_page == PAGE_BITS'(page)) begin
          used[page] <= 1'b0;
        end else if (offer_load && group_first[page / GROUP_PAGES] && candidate_first[page % GROUP_PAGES]) begin
          used[page] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Link table, one write a cycle
  // ------------------------------------------------------------------
  // A store_write_port sends the second link of an allocation after the
  // first, so one table write a cycle serves the four lanes.
  logic [PAGE_BITS-1:0] link_table [PAGES];
  logic                 link_valid;
  logic [PAGE_BITS-1:0] link_source;
  logic [PAGE_BITS-1:0] link_target;

  always_comb begin
    link_grant  = '0;
    link_valid  = 1'b0;
    link_source = '0;
    link_target = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (link_request[lane]) begin
        link_grant       = '0;
        link_grant[lane] = 1'b1;
        link_valid       = 1'b1;
        link_source      = link_from[lane*PAGE_BITS +: PAGE_BITS];
        link_target      = link_to[lane*PAGE_BITS +: PAGE_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int page = 0; page < PAGES; page++) begin
      if (link_valid && link_source == PAGE_BITS'(page)) begin
        link_table[page] <= link_target;
      end
    end
  end

  assign link_read_next = link_table[link_read_page];

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  // A page that is freed must be held: never free and never the offer.
  // With the free map built only from such frees, no page is allocated
  // twice.
  assert property (@(posedge clk) !rst_n || !clear_valid
                   || (clear_page < PAGE_BITS'(PAGES) && used[clear_page]
                       && !(offer_valid && offer_page == clear_page)))
    else $error("page %0d freed while not allocated", clear_page);

  assert property (@(posedge clk) !rst_n || !offer_valid || used[offer_page])
    else $error("offered page %0d is in the free map", offer_page);

  assert property (@(posedge clk) !rst_n || !link_valid
                   || (link_source < PAGE_BITS'(PAGES) && link_target < PAGE_BITS'(PAGES)))
    else $error("link outside the store");

endmodule
