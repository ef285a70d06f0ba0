// ------------------------------------------------------------------
// store_write_port.sv
// Lane write port with page table and bank request queue
// ------------------------------------------------------------------

module store_write_port
  import deint_pkg::*;
(
  input  logic                       clk,
  // Also the assertions' disable, which Verilator counts as a
  // synchronous use of the asynchronous reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic                       rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // lane words
  input  logic                       wr_valid,
  output logic                       wr_ready,
  input  logic [WORD_INDEX_BITS-1:0] wr_index,
  input  logic [WORD_BITS-1:0]       wr_data,
  input  logic                       wr_last,
  input  logic                       wr_abort,

  // reorderer
  output logic                       finish_valid,
  output logic [PAGE_BITS-1:0]       finish_page,
  input  logic                       finish_taken,
  output logic                       remove_valid,
  output logic                       drop_event,

  // page allocator
  output logic                       alloc_request,
  input  logic                       alloc_grant,
  input  logic [PAGE_BITS-1:0]       alloc_page,
  input  logic                       alloc_empty,
  output logic                       link_request,
  output logic [PAGE_BITS-1:0]       link_from,
  output logic [PAGE_BITS-1:0]       link_to,
  input  logic                       link_grant,
  output logic                       return_frame,
  output logic                       close_frame,

  // bank request
  output logic [BANKS-1:0]           head_target,
  output logic                       queue_full,
  output logic [BANK_ADDR_BITS-1:0]  head_addr,
  output logic [WORD_BITS-1:0]       head_data,
  input  logic                       head_accept,

  // reader issue, seen only by the collision check
  input  logic                       read_valid,
  input  logic [2:0]                 read_quad,
  input  logic                       read_pair,
  input  logic [BANK_ADDR_BITS-1:0]  read_addr
);

  localparam int QUEUE_DEPTH     = 4;
  localparam int SLOT_BITS       = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS      = $clog2(QUEUE_DEPTH + 1);
  localparam int FRAME_PAGE_BITS = $clog2(FRAME_PAGES);
  localparam int BANK_BITS       = $clog2(BANKS);

  // ------------------------------------------------------------------
  // Word intake
  // ------------------------------------------------------------------
  // Every taken word is registered and handled from the hold in a later
  // cycle, because the lane's outputs arrive too late for the page table
  // lookup. A second register takes the next word while the held one is
  // handled, so words are taken at full rate. wr_ready is a flop and is
  // high only while the second register is free, no terminal is held and
  // the queue has a slot for the held word and one more. A taken word's
  // data goes into its slot at once. wr_ready stays low from a taken
  // terminal until the reorderer has the frame's finish or removal, so
  // at most one taken terminal is unknown to the reorderer.
  logic                       ready;
  logic                       take;
  logic                       consume;
  logic                       held_valid;
  logic                       held_stays;
  logic                       held_valid_next;
  logic                       held_terminal_next;
  logic [WORD_INDEX_BITS-1:0] held_index;
  logic                       held_last;
  logic                       held_abort;
  logic                       second_valid;
  logic                       second_valid_next;
  logic [WORD_INDEX_BITS-1:0] second_index;
  logic                       second_last;
  logic                       second_abort;

  assign wr_ready          = ready;
  assign take              = wr_valid && ready;
  assign held_stays        = held_valid && !consume;
  assign held_valid_next   = held_stays || second_valid || take;
  assign second_valid_next = held_stays && (second_valid || take);

  always_comb begin
    if (held_stays) begin
      held_terminal_next = held_last || held_abort;
    end else if (second_valid) begin
      held_terminal_next = second_last || second_abort;
    end else begin
      held_terminal_next = wr_last || wr_abort;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      held_valid   <= held_valid_next;
      second_valid <= second_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!held_stays) begin
      held_index <= second_valid ? second_index : wr_index;
      held_last  <= second_valid ? second_last  : wr_last;
      held_abort <= second_valid ? second_abort : wr_abort;
    end
    if (take) begin
      second_index <= wr_index;
      second_last  <= wr_last;
      second_abort <= wr_abort;
    end
  end

  // ------------------------------------------------------------------
  // Page table
  // ------------------------------------------------------------------
  logic [PAGE_BITS-1:0]       table_page [FRAME_PAGES];
  logic [FRAME_PAGES-1:0]     table_valid;
  logic [FRAME_PAGES-1:0]     table_valid_next;
  logic [FRAME_PAGE_BITS-1:0] held_page;
  logic                       prev_present;
  logic [FRAME_PAGE_BITS-1:0] read_index;
  logic                       service_load;
  logic [PAGE_BITS-1:0]       service_page;
  logic                       mapped;

  logic                       page_request;
  logic                       link_prev_pending;
  logic                       link_next_pending;
  logic [FRAME_PAGE_BITS-1:0] link_next_index;
  logic [PAGE_BITS-1:0]       link_page;
  logic                       link_busy;
  logic                       link_prev_needed;
  logic                       link_next_needed;
  logic                       allocated;
  logic                       finish_now;
  logic                       finish_taken_seen;

  assign held_page  = held_index[WORD_INDEX_BITS-1:7];
  assign link_busy  = link_prev_pending || link_next_pending;

  // ------------------------------------------------------------------
  // Table read
  // ------------------------------------------------------------------
  // One read port serves the held word and the links. It is indexed
  // from read_index, a register loaded with the entry that the next
  // cycle needs (see the read index below). Links leave for the
  // allocator from service_page, one cycle after their read, so that no
  // path runs from the lane through the table into the allocator. The
  // neighbour of a new page is read in the cycle of its allocation, and
  // the second neighbour from the first link's request on, loaded at
  // its grant, so each link is sent as soon as it is pending.
  // service_page holds while a link waits for its grant.
  logic [PAGE_BITS-1:0] read_page;

  assign prev_present = held_page != '0 && table_valid[held_page - 1'b1];
  assign read_page    = table_page[read_index];
  assign service_load = !link_busy || link_grant;

  always_ff @(posedge clk) begin
    if (service_load) begin
      service_page <= read_page;
    end
  end

  // ------------------------------------------------------------------
  // Word handling
  // ------------------------------------------------------------------
  logic                      discard;
  logic                      discard_next;
  logic [PAGE_BITS-1:0]      first_page;
  logic                      handle;
  logic                      data_word;
  logic                      discard_word;
  logic                      abort_now;
  logic                      drop;
  logic                      push;
  logic                      invalidate;
  logic                      terminal;
  logic [PAGE_BITS-1:0]      word_page;
  logic [BANK_BITS-1:0]      new_bank;
  logic [BANK_ADDR_BITS-1:0] new_addr;

  // The page table's read port serves pending links before words. The
  // allocator answers a page request from a register in the cycle after
  // it chose the lane, with a page (alloc_grant) or with none left
  // (alloc_empty). The held word waits meanwhile.
  assign handle        = held_valid && !link_busy;
  assign discard_word  = handle && discard;
  assign abort_now     = handle && !discard && held_abort;
  assign data_word     = handle && !discard && !held_abort;
  assign allocated     = alloc_grant;
  assign drop          = alloc_empty;
  assign push          = data_word && (mapped || allocated);
  assign consume       = push || drop || abort_now || discard_word;
  assign invalidate    = drop || abort_now;
  assign terminal      = ((push || drop) && held_last) || abort_now || (discard_word && (held_last || held_abort));

  assign mapped    = table_valid[held_page];
  assign word_page = mapped ? read_page : alloc_page;
  assign new_bank  = BANK_BITS'({word_page[PAGE_BITS-1:5], held_index[1:0]});
  assign new_addr  = {word_page[4:0], held_index[6:2]};

  always_comb begin
    discard_next = discard;
    if (terminal) begin
      discard_next = 1'b0;
    end else if (drop) begin
      discard_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard    <= 1'b0;
      first_page <= '0;
    end else begin
      discard <= discard_next;
      if (allocated && held_page == '0) begin
        first_page <= alloc_page;
      end
    end
  end

  // ------------------------------------------------------------------
  // Page table update, close and return
  // ------------------------------------------------------------------
  // A finished frame's pages pass to the reorderer with its finish, so
  // the table is cleared then. An aborted or dropped frame's table is
  // cleared in the cycle of the invalidation, and its pages are freed
  // by the allocator, which holds every page it granted open for its
  // lane. A registered pulse after the end of a frame closes those pages
  // (finished) or returns them all (aborted or dropped). Only the held
  // word asks for a page, so a frame never ends with a request still to
  // be answered and no late grant can miss the return.
  always_comb begin
    table_valid_next = table_valid;
    if (invalidate || (finish_valid && finish_taken_seen)) begin
      table_valid_next = '0;
    end else if (allocated) begin
      table_valid_next[held_page] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid  <= '0;
      return_frame <= 1'b0;
      close_frame  <= 1'b0;
    end else begin
      table_valid  <= table_valid_next;
      return_frame <= invalidate;
      close_frame  <= finish_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FRAME_PAGES; entry++) begin
      if (allocated && held_page == FRAME_PAGE_BITS'(entry)) begin
        table_page[entry] <= alloc_page;
      end
    end
  end

  // ------------------------------------------------------------------
  // Links to the neighbouring frame pages
  // ------------------------------------------------------------------
  // The page table has one read port, so the two links of a new page
  // are sent one after the other. link_grant is registered and answers
  // the link sent in the previous cycle, which is still the one on
  // link_from and link_to.
  logic link_prev_next;
  logic link_next_next;

  assign link_request = link_busy;
  assign link_from    = link_prev_pending ? service_page : link_page;
  assign link_to      = link_prev_pending ? link_page : service_page;

  assign link_prev_needed = allocated && prev_present;
  assign link_next_needed = allocated && held_page != '1 && table_valid[held_page + 1'b1];

  always_comb begin
    link_prev_next = link_prev_pending;
    link_next_next = link_next_pending;
    if (allocated) begin
      link_prev_next = link_prev_needed;
      link_next_next = link_next_needed;
    end else if (link_grant) begin
      if (link_prev_pending) begin
        link_prev_next = 1'b0;
      end else begin
        link_next_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_prev_pending <= 1'b0;
      link_next_pending <= 1'b0;
      link_next_index   <= '0;
      link_page         <= '0;
    end else begin
      link_prev_pending <= link_prev_next;
      link_next_pending <= link_next_next;
      if (allocated) begin
        link_next_index <= held_page + 1'b1;
        link_page       <= alloc_page;
      end
    end
  end

  // ------------------------------------------------------------------
  // Page request
  // ------------------------------------------------------------------
  // alloc_request is a flop, so that no path runs from the lane or
  // from this port through the allocator into another port. Its input
  // is the request condition of a word that stays held into the next
  // cycle, so a new word asks from its second cycle in the hold. It
  // stays high in the cycle of the answer, which the allocator ignores.
  // A held word that is not mapped, not an abort and not discarded
  // leaves the hold only with a page answer, so the condition is written
  // without the word's consumption, which waits for the table lookup.
  logic request_now;
  logic page_request_next;
  logic held_before;

  assign page_request_next = held_valid && !held_abort && !discard && !alloc_grant && !alloc_empty
                             && !link_prev_next && !link_next_next && !table_valid_next[held_page];
  assign request_now       = held_valid && !link_busy && !discard && !held_abort && !table_valid[held_page];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_request <= 1'b0;
      held_before  <= 1'b0;
    end else begin
      page_request <= page_request_next;
      held_before  <= held_stays;
    end
  end

  // ------------------------------------------------------------------
  // Read index
  // ------------------------------------------------------------------
  // A word is handled only while no link is pending, and reads the
  // table only if its page is mapped. read_index therefore takes the
  // second neighbour while the first link waits, the neighbour of a held
  // word that is not mapped, and otherwise the next held word's page.
  // The neighbour is taken from the table as it is, which does not
  // change from the cycle before the allocator's choice.
  logic [FRAME_PAGE_BITS-1:0] stay_index;
  logic [FRAME_PAGE_BITS-1:0] read_index_next;

  always_comb begin
    if (mapped) begin
      stay_index = held_page;
    end else if (prev_present) begin
      stay_index = held_page - 1'b1;
    end else begin
      stay_index = held_page + 1'b1;
    end
    if (link_prev_next) begin
      read_index_next = allocated ? held_page + 1'b1 : link_next_index;
    end else if (held_stays) begin
      read_index_next = stay_index;
    end else if (second_valid) begin
      read_index_next = second_index[WORD_INDEX_BITS-1:7];
    end else begin
      read_index_next = wr_index[WORD_INDEX_BITS-1:7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else begin
      read_index <= read_index_next;
    end
  end

  assign alloc_request = page_request;

  // ------------------------------------------------------------------
  // Events to the reorderer
  // ------------------------------------------------------------------
  // A finish is reported only once the frame's links are in the link
  // table, so the reader never follows a link that is still pending. It
  // is held until finish_taken, which crosses the die from a reorderer
  // register and is registered here on arrival. The report therefore
  // falls two cycles after finish_taken, which the reorderer allows for.
  logic finish_wait;
  logic finish_wait_next;
  logic finish_valid_next;

  assign finish_now        = push && held_last;
  assign finish_wait_next  = (finish_now && (link_prev_needed || link_next_needed)) || (finish_wait && link_busy);
  assign finish_valid_next = (finish_now && !link_prev_needed && !link_next_needed)
                             || (finish_wait && !link_busy) || (finish_valid && !finish_taken_seen);
  assign finish_page       = first_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_wait       <= 1'b0;
      finish_valid      <= 1'b0;
      finish_taken_seen <= 1'b0;
      remove_valid      <= 1'b0;
      drop_event        <= 1'b0;
    end else begin
      finish_wait       <= finish_wait_next;
      finish_valid      <= finish_valid_next;
      finish_taken_seen <= finish_taken;
      remove_valid      <= invalidate;
      drop_event        <= drop;
    end
  end

  // ------------------------------------------------------------------
  // Request queue
  // ------------------------------------------------------------------
  // A ring of four slots. The head's one-hot bank target is a register
  // so that the arbiter sees flops only. Words of the frame being
  // written are always the youngest entries, current_count of them, so
  // an invalidation only shortens the ring. A taken word's data lands in
  // the slot after the last entry, or one further while a word is held.
  // Only an invalidation moves that slot, and a word taken behind a
  // dropped word is of the same frame and is discarded.
  logic [WORD_BITS-1:0]      slot_data [QUEUE_DEPTH];
  logic [BANK_ADDR_BITS-1:0] slot_addr [QUEUE_DEPTH];
  logic [BANK_BITS-1:0]      slot_bank [QUEUE_DEPTH];

  logic [SLOT_BITS-1:0]      queue_read;
  logic [COUNT_BITS-1:0]     queue_count;
  logic [SLOT_BITS-1:0]      queue_write;
  logic [SLOT_BITS-1:0]      data_write;
  logic [SLOT_BITS-1:0]      read_after;
  logic [COUNT_BITS-1:0]     current_count;
  logic                      current_only;
  logic [COUNT_BITS-1:0]     current_kept;
  logic [COUNT_BITS-1:0]     current_popped;
  logic [COUNT_BITS-1:0]     count_kept;
  logic [COUNT_BITS-1:0]     count_popped;
  logic [BANK_BITS-1:0]      bank_kept;
  logic [BANK_BITS-1:0]      bank_popped;
  logic [BANKS-1:0]          target_kept;
  logic [BANKS-1:0]          target_popped;
  logic                      ready_kept;
  logic                      ready_popped;
  logic                      ready_other;
  logic [BANKS-1:0]          target;

  assign queue_write  = queue_read + SLOT_BITS'(queue_count);
  assign data_write   = queue_write + SLOT_BITS'(held_valid);
  assign read_after   = queue_read + 1'b1;

  // The head is a word of the current frame only when no earlier
  // frame's word is left.
  assign current_only = queue_count == current_count;

  // Queue state with and without a pop
  // head_accept comes from the bank grant late in the cycle, so the next
  // head and count are prepared for both outcomes and the grant selects
  // between the registers' inputs. The new word's target is decoded
  // beside the slots' targets and push selects it last. The slot selects
  // and bank decodes are written as compares so that synthesis cannot
  // share one indexed select between the two outcomes, which would put
  // the grant in front of it again.
  logic [BANKS-1:0] new_target;
  logic [BANKS-1:0] slot_target_kept;
  logic [BANKS-1:0] slot_target_popped;
  logic             slot_kept_valid;
  logic             slot_popped_valid;
  logic             new_kept;
  logic             new_popped;

  always_comb begin
    if (invalidate) begin
      count_kept   = queue_count - current_count;
      count_popped = queue_count - current_count - COUNT_BITS'(!current_only);
    end else begin
      count_kept   = queue_count + COUNT_BITS'(push);
      count_popped = queue_count - 1'b1 + COUNT_BITS'(push);
    end
    bank_kept   = '0;
    bank_popped = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (queue_read == SLOT_BITS'(slot)) begin
        bank_kept = slot_bank[slot];
      end
      if (read_after == SLOT_BITS'(slot)) begin
        bank_popped = slot_bank[slot];
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      new_target[bank]         = new_bank == BANK_BITS'(bank);
      slot_target_kept[bank]   = bank_kept == BANK_BITS'(bank);
      slot_target_popped[bank] = bank_popped == BANK_BITS'(bank);
    end
  end

  // A push never meets an invalidation
  assign slot_kept_valid   = invalidate ? queue_count != current_count
                                        : queue_count != '0;
  assign slot_popped_valid = invalidate ? queue_count - current_count != COUNT_BITS'(!current_only)
                                        : queue_count > COUNT_BITS'(1);
  assign new_kept          = push && queue_write == queue_read;
  assign new_popped        = push && queue_write == read_after;
  assign target_kept       = new_kept ? new_target : slot_kept_valid ? slot_target_kept : '0;
  assign target_popped     = new_popped ? new_target : slot_popped_valid ? slot_target_popped : '0;

  always_comb begin
    current_kept   = current_count + COUNT_BITS'(push);
    current_popped = current_only ? current_count - 1'b1 + COUNT_BITS'(push) : current_kept;
    if (terminal || invalidate) begin
      current_kept   = '0;
      current_popped = '0;
    end
  end

  assign ready_other  = !second_valid_next && !(held_valid_next && held_terminal_next) && !finish_wait_next && !finish_valid_next && !invalidate;
  assign ready_kept   = ready_other && count_kept + COUNT_BITS'(held_valid_next) < COUNT_BITS'(QUEUE_DEPTH);
  assign ready_popped = ready_other && count_popped + COUNT_BITS'(held_valid_next) < COUNT_BITS'(QUEUE_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready         <= 1'b0;
      queue_read    <= '0;
      queue_count   <= '0;
      target        <= '0;
      current_count <= '0;
    end else begin
      if (head_accept) begin
        ready         <= ready_popped;
        queue_read    <= read_after;
        queue_count   <= count_popped;
        current_count <= current_popped;
        target        <= target_popped;
      end else begin
        ready         <= ready_kept;
        queue_count   <= count_kept;
        current_count <= current_kept;
        target        <= target_kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (take && data_write == SLOT_BITS'(slot)) begin
        slot_data[slot] <= wr_data;
      end
      if (push && queue_write == SLOT_BITS'(slot)) begin
        slot_addr[slot] <= new_addr;
        slot_bank[slot] <= new_bank;
      end
    end
  end

  assign head_target = target;
  assign queue_full  = queue_count == COUNT_BITS'(QUEUE_DEPTH);
  assign head_addr   = slot_addr[queue_read];
  assign head_data   = slot_data[queue_read];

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

  logic [QUEUE_DEPTH-1:0] slot_valid;
  logic [QUEUE_DEPTH-1:0] collision;

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      slot_valid[slot] = COUNT_BITS'(SLOT_BITS'(SLOT_BITS'(slot) - queue_read)) < queue_count;
      collision[slot]  = read_valid && slot_valid[slot]
                         && slot_bank[slot][BANK_BITS-1:2] == read_quad
                         && slot_bank[slot][1] == read_pair
                         && slot_addr[slot] == read_addr;
    end
  end

  assert property (@(posedge clk) !checking || collision == '0)
    else $error("bank read of quad %0d pair %0d address %0d meets a queued word",
                read_quad, read_pair, read_addr);

  // Age of each queued word, for the write bound of 32 cycles. It
  // feeds nothing else.
  logic [5:0] slot_age [QUEUE_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        slot_age[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (push && queue_write == SLOT_BITS'(slot)) begin
          slot_age[slot] <= '0;
        end else if (slot_valid[slot] && slot_age[slot] != '1) begin
          slot_age[slot] <= slot_age[slot] + 1'b1;
        end
      end
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_age
    assert property (@(posedge clk) !checking || !slot_valid[slot] || slot_age[slot] < 6'd32)
      else $error("queued word not written within 32 cycles");
  end

  assert property (@(posedge clk) !checking || current_count <= queue_count)
    else $error("more words of the current frame than queued words");

  assert property (@(posedge clk) !checking || !head_accept || queue_count != '0)
    else $error("write grant without a queued word");

  assert property (@(posedge clk) !checking || !take || queue_count + COUNT_BITS'(held_valid) < COUNT_BITS'(QUEUE_DEPTH))
    else $error("word taken without a free queue slot");

  assert property (@(posedge clk) !checking || !data_word || held_index < WORD_INDEX_BITS'(NORMAL_WORDS))
    else $error("word index %0d outside the frame", held_index);

  assert property (@(posedge clk) !checking || !(finish_valid && (held_valid || take)))
    else $error("word taken while a finish waits for the reorderer");

  assert property (@(posedge clk) !checking || page_request == (request_now && held_before))
    else $error("page request register differs from the held word's need");

  assert property (@(posedge clk) !checking || !(alloc_grant || alloc_empty) || (page_request && data_word && !mapped))
    else $error("page answer without a waiting word");

  assert property (@(posedge clk) !checking || !(data_word && mapped) || read_index == held_page)
    else $error("held word of frame page %0d handled while the table read serves entry %0d", held_page, read_index);

  assert property (@(posedge clk) !checking || !(alloc_grant && link_prev_needed) || read_index == held_page - 1'b1)
    else $error("allocation without its lower neighbour's read");

  assert property (@(posedge clk) !checking || !(alloc_grant && !link_prev_needed && link_next_needed)
                  || read_index == held_page + 1'b1)
    else $error("allocation without its upper neighbour's read");

  assert property (@(posedge clk) !checking || !(alloc_grant && alloc_empty))
    else $error("page granted and refused in one cycle");

  assert property (@(posedge clk) !checking || !(invalidate && page_request && !drop))
    else $error("frame ended with a page request outstanding");

  assert property (@(posedge clk) !checking || !((return_frame || close_frame) && (alloc_grant || alloc_empty)))
    else $error("page answer in the cycle of a close or return");

endmodule
