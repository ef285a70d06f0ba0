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

  // ------------------------------------------------------------------
  // Offered page
  // ------------------------------------------------------------------
  // A page is marked used from the cycle it is offered, so the next
  // candidate is found from registers alone and never equals the offer.
  logic [PAGES-1:0]     used;
  logic                 offer_valid;
  logic [PAGE_BITS-1:0] offer_page;
  logic                 candidate_valid;
  logic [PAGES-1:0]     candidate;
  logic [PAGE_BITS-1:0] candidate_page;
  logic                 offer_taken;
  logic                 offer_load;

  assign candidate_valid = !(&used);
  assign candidate       = ~used & (used + 1'b1);

  always_comb begin
    candidate_page = '0;
    for (int page = 0; page < PAGES; page++) begin
      candidate_page = candidate_page | ({PAGE_BITS{candidate[page]}} & PAGE_BITS'(page));
    end
  end

  assign offer_load  = candidate_valid && (!offer_valid || offer_taken);
  assign alloc_page  = offer_page;
  assign alloc_empty = !offer_valid && !candidate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_page  <= '0;
    end else if (offer_load) begin
      offer_valid <= 1'b1;
      offer_page  <= candidate_page;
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
  // Returns and frees
  // ------------------------------------------------------------------
  logic                 return_valid;
  logic [PAGE_BITS-1:0] return_selected;

  always_comb begin
    return_grant    = '0;
    return_valid    = 1'b0;
    return_selected = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (return_request[lane]) begin
        return_grant         = '0;
        return_grant[lane]   = 1'b1;
        return_valid         = 1'b1;
        return_selected      = return_page[lane*PAGE_BITS +: PAGE_BITS];
      end
    end
  end

  logic [PAGES-1:0] free_mask;
  logic [PAGES-1:0] return_mask;

  assign free_mask   = free_valid   ? PAGES'(1) << free_page       : '0;
  assign return_mask = return_valid ? PAGES'(1) << return_selected : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= (used | (offer_load ? candidate : '0)) & ~free_mask & ~return_mask;
    end
  end

  // ------------------------------------------------------------------
  // Link table
  // ------------------------------------------------------------------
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

  logic [PAGES-1:0] link_mask;

  assign link_mask = link_valid ? PAGES'(1) << link_source : '0;

  always_ff @(posedge clk) begin
    for (int page = 0; page < PAGES; page++) begin
      if (link_mask[page]) begin
        link_table[page] <= link_target;
      end
    end
  end

  assign link_read_next = link_table[link_read_page];

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  // A page that is freed must be held: never free, never the offer,
  // never freed twice in one cycle. With the free map built only from
  // such frees, no page is allocated twice.
  assert property (@(posedge clk) !rst_n || !free_valid
                   || (free_page < PAGE_BITS'(PAGES) && used[free_page]
                       && !(offer_valid && offer_page == free_page)))
    else $error("page %0d freed by the reader while not allocated", free_page);

  assert property (@(posedge clk) !rst_n || !return_valid
                   || (return_selected < PAGE_BITS'(PAGES) && used[return_selected]
                       && !(offer_valid && offer_page == return_selected)))
    else $error("page %0d returned while not allocated", return_selected);

  assert property (@(posedge clk) !rst_n || !(free_valid && return_valid) || free_page != return_selected)
    else $error("page %0d freed and returned in one cycle", free_page);

  assert property (@(posedge clk) !rst_n || !offer_valid || used[offer_page])
    else $error("offered page %0d is in the free map", offer_page);

  assert property (@(posedge clk) !rst_n || !link_valid
                   || (link_source < PAGE_BITS'(PAGES) && link_target < PAGE_BITS'(PAGES)))
    else $error("link outside the store");

endmodule
