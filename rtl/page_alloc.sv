// ------------------------------------------------------------------
// page_alloc.sv
// Store page free map, allocation and link choice
// ------------------------------------------------------------------

module page_alloc
  import deint_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [LANES-1:0]           alloc_request,
  output logic [LANES-1:0]           alloc_grant,
  output logic [PAGE_BITS-1:0]       alloc_page,
  output logic [LANES-1:0]           alloc_empty,

  input  logic [LANES-1:0]           link_request,
  input  logic [LANES*PAGE_BITS-1:0] link_from,
  input  logic [LANES*PAGE_BITS-1:0] link_to,
  output logic [LANES-1:0]           link_grant,

  input  logic [LANES-1:0]           return_frame,
  input  logic [LANES-1:0]           close_frame,

  input  logic                       free_valid,
  input  logic [PAGE_BITS-1:0]       free_page,

  output logic                       link_valid,
  output logic [PAGE_BITS-1:0]       link_source,
  output logic [PAGE_BITS-1:0]       link_target
);

  localparam int GROUP_PAGES = 8;
  localparam int GROUPS      = PAGES / GROUP_PAGES;
  localparam int GROUP_BITS  = $clog2(GROUPS);
  localparam int OFFSET_BITS = $clog2(GROUP_PAGES);

  // ------------------------------------------------------------------
  // Next free page
  // ------------------------------------------------------------------
  // The search runs in two registered steps so that no path runs from
  // the free map through both priority picks back into it. The first
  // step registers the first group of eight with a free page. The
  // second takes the first free page of that group, if it still has
  // one, into a queue of two offered pages and marks it used. A group
  // filled by the second step can be chosen once more by the first,
  // which then costs one empty search cycle.
  logic [PAGES-1:0]       used;
  logic                   clear_valid;
  logic [PAGE_BITS-1:0]   clear_page;
  logic [LANES-1:0]       return_pending;
  logic [LANES-1:0]       close_pending;
  logic [GROUPS-1:0]      group_open;
  logic [GROUPS-1:0]      group_first;
  logic                   store_open;
  logic [GROUPS-1:0]      search_group;
  logic [GROUP_PAGES-1:0] search_used;
  logic [GROUP_PAGES-1:0] search_first;
  logic [GROUP_BITS-1:0]  search_index;
  logic [OFFSET_BITS-1:0] search_offset;
  logic                   search_found;

  // Lowest set bit as a one-hot vector, by a prefix OR tree
  function automatic logic [GROUPS-1:0] first_group(input logic [GROUPS-1:0] groups);
    logic [GROUPS-1:0] below;
    below = groups << 1;
    for (int span = 1; span < GROUPS; span = span * 2) begin
      below = below | (below << span);
    end
    first_group = groups & ~below;
  endfunction

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_open[group] = !(&used[group*GROUP_PAGES +: GROUP_PAGES]);
    end
    group_first = first_group(group_open);
    store_open  = group_open != '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_group <= '0;
    end else begin
      search_group <= group_first;
    end
  end

  always_comb begin
    search_used  = '0;
    search_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      search_used  = search_used | ({GROUP_PAGES{search_group[group]}} & used[group*GROUP_PAGES +: GROUP_PAGES]);
      search_index = search_index | ({GROUP_BITS{search_group[group]}} & GROUP_BITS'(group));
    end
    search_found = search_group != '0 && search_used != '1;
    for (int offset = 0; offset < GROUP_PAGES; offset++) begin
      search_first[offset] = !search_used[offset];
      for (int lower = 0; lower < offset; lower++) begin
        search_first[offset] = search_first[offset] && search_used[lower];
      end
    end
    search_offset = '0;
    for (int offset = 0; offset < GROUP_PAGES; offset++) begin
      search_offset = search_offset | ({OFFSET_BITS{search_first[offset]}} & OFFSET_BITS'(offset));
    end
  end

  // Offer queue
  // offer_taken comes late from the lanes' requests, so the queue loads
  // only while it has room at the start of the cycle and the free map's
  // update never waits for the choice.
  logic                 offer_valid;
  logic [PAGE_BITS-1:0] offer_page;
  logic                 spare_valid;
  logic [PAGE_BITS-1:0] spare_page;
  logic [PAGE_BITS-1:0] search_page;
  logic                 offer_taken;
  logic                 offer_load;

  assign search_page = PAGE_BITS'({search_index, search_offset});
  assign offer_load  = search_found && !spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_page  <= '0;
      spare_valid <= 1'b0;
      spare_page  <= '0;
    end else begin
      if (offer_taken) begin
        offer_valid <= spare_valid || offer_load;
        offer_page  <= spare_valid ? spare_page : search_page;
        spare_valid <= 1'b0;
      end else if (offer_load) begin
        if (offer_valid) begin
          spare_valid <= 1'b1;
          spare_page  <= search_page;
        end else begin
          offer_valid <= 1'b1;
          offer_page  <= search_page;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Allocation, round robin over the lanes
  // ------------------------------------------------------------------
  // The requests are write port flops and every answer is a flop, so
  // no path runs from one port through here into another. A port
  // still asks in the cycle of its answer, so an answered lane is left
  // out of that cycle's choice.
  logic [1:0]           alloc_pointer;
  logic [LANES-1:0]     asking;
  logic [LANES-1:0]     chosen;
  logic                 no_page;
  logic [LANES-1:0]     answer_grant;
  logic [LANES-1:0]     answer_empty;
  logic [PAGE_BITS-1:0] answer_page;

  assign asking  = alloc_request & ~answer_grant & ~answer_empty;
  assign no_page = !offer_valid && !store_open && !clear_valid && return_pending == '0;

  always_comb begin
    chosen = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (asking[2'(alloc_pointer + 2'(step))]) begin
        chosen = '0;
        chosen[2'(alloc_pointer + 2'(step))] = offer_valid;
      end
    end
  end

  assign offer_taken = |chosen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      answer_grant  <= '0;
      answer_empty  <= '0;
      answer_page   <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (chosen[lane]) begin
          alloc_pointer <= 2'(lane + 1);
        end
      end
      answer_grant <= chosen;
      answer_empty <= no_page ? asking : '0;
      if (offer_taken) begin
        answer_page <= offer_page;
      end
    end
  end

  assign alloc_grant = answer_grant;
  assign alloc_empty = answer_empty;
  assign alloc_page  = answer_page;

  // ------------------------------------------------------------------
  // Open pages
  // ------------------------------------------------------------------
  // A granted page keeps its lane and stays open until the lane closes
  // its frame (finished) or returns it (aborted or dropped). Both
  // requests are registered here and act on every open page of the lane
  // in the next cycle. The open bit is set from the answer registers, so
  // a page granted in the cycle that a request acts is left out of it,
  // and a port sends neither request in the cycle of a page answer, so
  // no page of the lane's next frame can be caught.
  //
  // Closes wait while returns act, so one lane select a page tells both
  // whether the page ends and, in a return cycle, that it is freed. A
  // lane's next grant comes at least eight cycles after its close, and
  // four returns can delay a close by four cycles at most.
  logic [PAGES-1:0][1:0] page_lane;
  logic [PAGES-1:0]      page_open;
  logic [PAGES-1:0]      page_ending;
  logic [PAGES-1:0]      page_returned;
  logic [1:0]            answer_lane;

  logic [PAGES-1:0]      page_hit;
  logic [LANES-1:0]      ending_lanes;
  logic                  return_cycle;

  // The round-robin pointer sits one lane past the last lane chosen
  assign answer_lane  = alloc_pointer - 1'b1;
  assign return_cycle = return_pending != '0;
  assign ending_lanes = return_cycle ? return_pending : close_pending;

  always_comb begin
    for (int page = 0; page < PAGES; page++) begin
      page_hit[page]      = answer_grant != '0 && answer_page == PAGE_BITS'(page);
      page_ending[page]   = page_open[page] && ending_lanes[page_lane[page]];
      page_returned[page] = page_ending[page] && return_cycle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_pending <= '0;
      close_pending  <= '0;
      page_open      <= '0;
    end else begin
      return_pending <= return_frame;
      close_pending  <= close_frame | (return_cycle ? close_pending : '0);
      for (int page = 0; page < PAGES; page++) begin
        if (page_hit[page] || page_ending[page]) begin
          page_open[page] <= page_hit[page];
        end
      end
    end
  end

  // A page's lane and open bit load under one enable, so that synthesis
  // gives each page a clock gate in place of three load selects. A
  // closed page's lane is free.
  always_ff @(posedge clk) begin
    for (int page = 0; page < PAGES; page++) begin
      if (page_hit[page] || page_ending[page]) begin
        page_lane[page] <= answer_lane;
      end
    end
  end

  // ------------------------------------------------------------------
  // Frees
  // ------------------------------------------------------------------
  // The reader's free is registered and clears its page in the next
  // cycle, in the same cycle as any returns, so that free_page drives
  // no decode of the free map across the die. The reader frees only
  // closed pages and a return only open ones, so the two never meet.
  // Pages whose clear or return is still registered count as free for
  // a refusal.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_page  <= '0;
    end else begin
      clear_valid <= free_valid;
      clear_page  <= free_page;
    end
  end

  logic [PAGES-1:0] used_next;

  always_comb begin
    for (int page = 0; page < PAGES; page++) begin
      if ((clear_valid && clear_page == PAGE_BITS'(page)) || page_returned[page]) begin
        used_next[page] = 1'b0;
      end else if (offer_load && search_group[page / GROUP_PAGES] && search_first[page % GROUP_PAGES]) begin
        used_next[page] = 1'b1;
      end else begin
        used_next[page] = used[page];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

  // ------------------------------------------------------------------
  // Link choice, one write a cycle
  // ------------------------------------------------------------------
  // A store_write_port sends the second link of an allocation after the
  // first, so one table write a cycle serves the four lanes. The choice
  // is registered together with the grant and leaves for the link table
  // beside the reader, so that the ports' link buses drive nothing
  // across the die.
  logic                 link_chosen_valid;
  logic [PAGE_BITS-1:0] link_chosen_source;
  logic [PAGE_BITS-1:0] link_chosen_target;
  logic [LANES-1:0]     link_chosen;

  always_comb begin
    link_chosen        = '0;
    link_chosen_valid  = 1'b0;
    link_chosen_source = '0;
    link_chosen_target = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (link_request[lane] && !link_grant[lane]) begin
        link_chosen        = '0;
        link_chosen[lane]  = 1'b1;
        link_chosen_valid  = 1'b1;
        link_chosen_source = link_from[lane*PAGE_BITS +: PAGE_BITS];
        link_chosen_target = link_to[lane*PAGE_BITS +: PAGE_BITS];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_grant  <= '0;
      link_valid  <= 1'b0;
      link_source <= '0;
      link_target <= '0;
    end else begin
      link_grant  <= link_chosen;
      link_valid  <= link_chosen_valid;
      link_source <= link_chosen_source;
      link_target <= link_chosen_target;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  // Assertions judge no cycle before the first reset, because a
  // gate-level run starts every flop at a random value. The flag takes
  // its start value from the declaration and is dropped in synthesis
  // with the assertions. The explicit hold is the if-else form that the
  // synthesis front end needs for an asynchronous load.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  assign checking = reset_seen && rst_n;

  // A page that is freed must be held: never free and never the offer.
  // With the free map built only from such frees, no page is allocated
  // twice.
  assert property (@(posedge clk) !checking || !clear_valid
                   || (clear_page < PAGE_BITS'(PAGES) && used[clear_page] && !page_open[clear_page]
                       && !(offer_valid && offer_page == clear_page)
                       && !(spare_valid && spare_page == clear_page)))
    else $error("page %0d freed by the reader while not allocated or still open", clear_page);

  for (genvar page = 0; page < PAGES; page++) begin : g_page_check
    // Held pages
    assert property (@(posedge clk) !checking || !page_open[page]
                     || (used[page] && !(offer_valid && offer_page == PAGE_BITS'(page))
                         && !(spare_valid && spare_page == PAGE_BITS'(page))))
      else $error("open page %0d is in the free map or the offer queue", page);

    // Returns
    assert property (@(posedge clk) !checking || !used[page] || used_next[page]
                     || (clear_valid && clear_page == PAGE_BITS'(page))
                     || (page_open[page] && return_pending[page_lane[page]]
                         && !(answer_grant != '0 && answer_page == PAGE_BITS'(page))))
      else $error("return frees page %0d, which is not open for lane %0d", page, page_lane[page]);
  end

  // No page reaches a lane in the cycle its close or return acts
  assert property (@(posedge clk) !checking || (answer_grant & (return_pending | close_pending)) == '0)
    else $error("page granted to a lane whose pages are being closed or returned");

  assert property (@(posedge clk) !checking || !offer_valid || used[offer_page])
    else $error("offered page %0d is in the free map", offer_page);

  assert property (@(posedge clk) !checking || !spare_valid || (offer_valid && used[spare_page] && spare_page != offer_page))
    else $error("spare page %0d is in the free map or doubles the offer", spare_page);

  assert property (@(posedge clk) !checking || !offer_load || search_page < PAGE_BITS'(PAGES))
    else $error("search outside the store");

  assert property (@(posedge clk) !checking || !link_valid
                   || (link_source < PAGE_BITS'(PAGES) && link_target < PAGE_BITS'(PAGES)))
    else $error("link outside the store");

  // A port holds its request until the answer arrives
  assert property (@(posedge clk) !checking || ((answer_grant | answer_empty) & ~alloc_request) == '0)
    else $error("page answer to a lane that no longer asks");

endmodule
