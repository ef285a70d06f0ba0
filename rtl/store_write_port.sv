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
  input  logic                       frame_refused,
  output logic                       finish_valid,
  output logic [PAGE_BITS-1:0]       finish_page,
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
  output logic                       return_request,
  output logic [PAGE_BITS-1:0]       return_page,
  input  logic                       return_grant,

  // bank request
  output logic [BANKS-1:0]           head_target,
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
  localparam int FRAME_PAGE_BITS = $clog2(FRAME_PAGES);
  localparam int BANK_BITS       = $clog2(BANKS);

  typedef enum logic [1:0] {
    MODE_BETWEEN,
    MODE_ACTIVE,
    MODE_DISCARD
  } mode_t;

  // ------------------------------------------------------------------
  // Skid register
  // ------------------------------------------------------------------
  // wr_ready is a flop, so a word accepted in a cycle in which it
  // cannot be queued waits in the skid register while wr_ready is low.
  // wr_* arrive late from the lane, so a word that needs a new page
  // always goes through the skid and asks for the page from there.
  logic                       ready;
  logic                       take;
  logic                       consume;
  logic                       skid_valid;
  logic [WORD_INDEX_BITS-1:0] skid_index;
  logic [WORD_BITS-1:0]       skid_data;
  logic                       skid_last;
  logic                       skid_abort;

  logic                       in_valid;
  logic [WORD_INDEX_BITS-1:0] in_index;
  logic [WORD_BITS-1:0]       in_data;
  logic                       in_last;
  logic                       in_abort;

  assign wr_ready = ready;
  assign take     = wr_valid && ready;
  assign in_valid = skid_valid || take;
  assign in_index = skid_valid ? skid_index : wr_index;
  assign in_data  = skid_valid ? skid_data  : wr_data;
  assign in_last  = skid_valid ? skid_last  : wr_last;
  assign in_abort = skid_valid ? skid_abort : wr_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready      <= !(in_valid && !consume);
      skid_valid <= in_valid && !consume;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !consume) begin
      skid_index <= wr_index;
      skid_data  <= wr_data;
      skid_last  <= wr_last;
      skid_abort <= wr_abort;
    end
  end

  // ------------------------------------------------------------------
  // Frame state
  // ------------------------------------------------------------------
  mode_t                     mode;
  logic                      refused;
  logic                      returning;
  logic                      tag;
  logic [PAGE_BITS-1:0]      first_page;

  logic                      link_prev_pending;
  logic                      link_next_pending;
  logic [FRAME_PAGE_BITS-1:0] link_index;
  logic [PAGE_BITS-1:0]      link_page;
  logic                      link_busy;

  logic                      finish_wait;
  logic                      event_pending;

  assign link_busy     = link_prev_pending || link_next_pending;
  assign event_pending = finish_valid || remove_valid || finish_wait;

  // ------------------------------------------------------------------
  // Page table
  // ------------------------------------------------------------------
  logic [PAGE_BITS-1:0]       table_page [FRAME_PAGES];
  logic [FRAME_PAGES-1:0]     table_valid;
  logic [FRAME_PAGES-1:0]     table_valid_next;
  logic [FRAME_PAGE_BITS-1:0] frame_page;
  logic [FRAME_PAGE_BITS-1:0] return_index;
  logic [FRAME_PAGE_BITS-1:0] read_index;
  logic [PAGE_BITS-1:0]       read_page;
  logic                       mapped;

  assign frame_page = in_index[WORD_INDEX_BITS-1:7];
  assign mapped     = table_valid[frame_page];

  always_comb begin
    return_index = '0;
    for (int entry = FRAME_PAGES - 1; entry >= 0; entry--) begin
      if (table_valid[entry]) begin
        return_index = FRAME_PAGE_BITS'(entry);
      end
    end
  end

  always_comb begin
    if (returning) begin
      read_index = return_index;
    end else if (link_prev_pending) begin
      read_index = link_index - 1'b1;
    end else if (link_next_pending) begin
      read_index = link_index + 1'b1;
    end else begin
      read_index = frame_page;
    end
  end

  assign read_page = table_page[read_index];

  // ------------------------------------------------------------------
  // Word handling
  // ------------------------------------------------------------------
  logic                      queue_room;
  logic                      begin_frame;
  logic                      handle;
  logic                      push;
  logic                      drop;
  logic                      abort_now;
  logic                      discard;
  logic                      discard_end;
  logic                      invalidate;
  logic                      frame_end;
  logic                      allocated;
  logic [PAGE_BITS-1:0]      word_page;
  logic [BANK_BITS-1:0]      new_bank;
  logic [BANK_ADDR_BITS-1:0] new_addr;

  assign begin_frame   = mode == MODE_BETWEEN && in_valid && !returning && !link_busy && !event_pending;
  assign handle       = mode == MODE_ACTIVE && in_valid && !link_busy;
  assign alloc_request = handle && !in_abort && !mapped && queue_room && skid_valid;
  assign allocated     = alloc_request && alloc_grant;
  assign push          = handle && !in_abort && queue_room && (mapped || alloc_grant);
  assign drop          = alloc_request && alloc_empty;
  assign abort_now     = handle && in_abort;
  assign discard       = mode == MODE_DISCARD && in_valid;
  assign discard_end   = discard && (in_last || in_abort);
  assign consume       = push || drop || abort_now || discard;
  assign invalidate    = drop || abort_now;
  assign frame_end     = (push && in_last) || abort_now || (drop && in_last) || discard_end;

  assign word_page = mapped ? read_page : alloc_page;
  assign new_bank  = BANK_BITS'({word_page[PAGE_BITS-1:5], in_index[1:0]});
  assign new_addr  = {word_page[4:0], in_index[6:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= MODE_BETWEEN;
      refused        <= 1'b0;
      tag            <= 1'b0;
      first_page     <= '0;
    end else begin
      if (begin_frame) begin
        if (frame_refused) begin
          mode <= MODE_DISCARD;
        end else begin
          mode <= MODE_ACTIVE;
        end
        refused <= frame_refused;
      end else if (frame_end) begin
        mode <= MODE_BETWEEN;
        tag  <= !tag;
      end else if (drop) begin
        mode    <= MODE_DISCARD;
        refused <= 1'b0;
      end

      if (allocated && frame_page == '0) begin
        first_page <= alloc_page;
      end
    end
  end

  // ------------------------------------------------------------------
  // Page table update and page return
  // ------------------------------------------------------------------
  assign return_request = returning && |table_valid;
  assign return_page    = read_page;

  always_comb begin
    table_valid_next = table_valid;
    if (begin_frame) begin
      table_valid_next = '0;
    end else if (allocated) begin
      table_valid_next[frame_page] = 1'b1;
    end else if (return_request && return_grant) begin
      table_valid_next[return_index] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= '0;
      returning   <= 1'b0;
    end else begin
      table_valid <= table_valid_next;
      returning   <= invalidate || (returning && |table_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (allocated) begin
      table_page[frame_page] <= alloc_page;
    end
  end

  // ------------------------------------------------------------------
  // Links to the neighbouring frame pages
  // ------------------------------------------------------------------
  // The page table has one read port, so the two links of a new page
  // are written in the following cycles while words wait.
  assign link_request = link_busy && !returning;
  assign link_from    = link_prev_pending ? read_page : link_page;
  assign link_to      = link_prev_pending ? link_page : read_page;

  logic link_prev_needed;
  logic link_next_needed;

  assign link_prev_needed = allocated && frame_page != '0 && table_valid[frame_page - 1'b1];
  assign link_next_needed = allocated && frame_page != '1 && table_valid[frame_page + 1'b1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_prev_pending <= 1'b0;
      link_next_pending <= 1'b0;
      link_index        <= '0;
      link_page         <= '0;
    end else if (allocated) begin
      link_prev_pending <= link_prev_needed;
      link_next_pending <= link_next_needed;
      link_index        <= frame_page;
      link_page         <= alloc_page;
    end else if (link_request && link_grant) begin
      if (link_prev_pending) begin
        link_prev_pending <= 1'b0;
      end else begin
        link_next_pending <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Events to the reorderer
  // ------------------------------------------------------------------
  // A finish is reported only once the frame's links are in the link
  // table, so the reader never follows a link that is still pending.
  logic finish_now;

  assign finish_now = push && in_last && !link_prev_needed && !link_next_needed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_wait  <= 1'b0;
      finish_valid <= 1'b0;
      finish_page  <= '0;
      remove_valid <= 1'b0;
      drop_event   <= 1'b0;
    end else begin
      finish_wait  <= (push && in_last && !finish_now) || (finish_wait && link_busy);
      finish_valid <= finish_now || (finish_wait && !link_busy);
      if (push && in_last) begin
        finish_page <= (allocated && frame_page == '0) ? alloc_page : first_page;
      end
      remove_valid <= abort_now || drop || (discard_end && refused);
      drop_event   <= drop;
    end
  end

  // ------------------------------------------------------------------
  // Request queue
  // ------------------------------------------------------------------
  // Slot 0 is the head. Its one-hot bank target is a register so that
  // the arbiter sees flops only. Words of the frame being written are
  // always the youngest entries, so invalidation leaves the valid
  // entries packed at the head.
  logic [QUEUE_DEPTH-1:0]    queue_valid;
  logic                      queue_tag  [QUEUE_DEPTH];
  logic [BANK_BITS-1:0]      queue_bank [QUEUE_DEPTH];
  logic [BANK_ADDR_BITS-1:0] queue_addr [QUEUE_DEPTH];
  logic [WORD_BITS-1:0]      queue_data [QUEUE_DEPTH];

  logic [QUEUE_DEPTH-1:0]    shift_valid;
  logic                      shift_tag  [QUEUE_DEPTH];
  logic [BANK_BITS-1:0]      shift_bank [QUEUE_DEPTH];
  logic [BANK_ADDR_BITS-1:0] shift_addr [QUEUE_DEPTH];
  logic [WORD_BITS-1:0]      shift_data [QUEUE_DEPTH];

  logic [QUEUE_DEPTH-1:0]    next_valid;
  logic                      next_tag  [QUEUE_DEPTH];
  logic [BANK_BITS-1:0]      next_bank [QUEUE_DEPTH];
  logic [BANK_ADDR_BITS-1:0] next_addr [QUEUE_DEPTH];
  logic [WORD_BITS-1:0]      next_data [QUEUE_DEPTH];
  logic [BANKS-1:0]          next_target;
  logic [BANKS-1:0]          target;

  assign queue_room = !queue_valid[QUEUE_DEPTH-1];

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (head_accept && slot < QUEUE_DEPTH - 1) begin
        shift_valid[slot] = queue_valid[slot + 1];
        shift_tag[slot]   = queue_tag[slot + 1];
        shift_bank[slot]  = queue_bank[slot + 1];
        shift_addr[slot]  = queue_addr[slot + 1];
        shift_data[slot]  = queue_data[slot + 1];
      end else begin
        shift_valid[slot] = queue_valid[slot] && !head_accept;
        shift_tag[slot]   = queue_tag[slot];
        shift_bank[slot]  = queue_bank[slot];
        shift_addr[slot]  = queue_addr[slot];
        shift_data[slot]  = queue_data[slot];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      next_valid[slot] = shift_valid[slot];
      next_tag[slot]   = shift_tag[slot];
      next_bank[slot]  = shift_bank[slot];
      next_addr[slot]  = shift_addr[slot];
      next_data[slot]  = shift_data[slot];
      if (push && !shift_valid[slot] && (slot == 0 || shift_valid[slot - 1])) begin
        next_valid[slot] = 1'b1;
        next_tag[slot]   = tag;
        next_bank[slot]  = new_bank;
        next_addr[slot]  = new_addr;
        next_data[slot]  = in_data;
      end
      if (invalidate && next_tag[slot] == tag) begin
        next_valid[slot] = 1'b0;
      end
    end
  end

  always_comb begin
    next_target = '0;
    if (next_valid[0]) begin
      next_target[next_bank[0]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      target      <= '0;
    end else begin
      queue_valid <= next_valid;
      target      <= next_target;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_tag[slot]  <= next_tag[slot];
      queue_bank[slot] <= next_bank[slot];
      queue_addr[slot] <= next_addr[slot];
      queue_data[slot] <= next_data[slot];
    end
  end

  assign head_target = target;
  assign head_addr   = queue_addr[0];
  assign head_data   = queue_data[0];

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  logic [QUEUE_DEPTH-1:0] collision;

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      collision[slot] = read_valid && queue_valid[slot]
                        && queue_bank[slot][BANK_BITS-1:2] == read_quad
                        && queue_bank[slot][1] == read_pair
                        && queue_addr[slot] == read_addr;
    end
  end

  assert property (@(posedge clk) !rst_n || collision == '0)
    else $error("bank read of quad %0d pair %0d address %0d meets a queued word",
                read_quad, read_pair, read_addr);

  // Age of each queued word, for the write bound of 32 cycles. It
  // follows the entries through the shift and feeds nothing else.
  logic [5:0] queue_age      [QUEUE_DEPTH];
  logic [5:0] queue_age_next [QUEUE_DEPTH];

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (!shift_valid[slot]) begin
        queue_age_next[slot] = '0;
      end else if (head_accept && slot < QUEUE_DEPTH - 1) begin
        queue_age_next[slot] = queue_age[slot + 1] + 1'b1;
      end else begin
        queue_age_next[slot] = queue_age[slot] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        queue_age[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        queue_age[slot] <= queue_age_next[slot];
      end
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_age
    assert property (@(posedge clk) !rst_n || !queue_valid[slot] || queue_age[slot] < 6'd32)
      else $error("queued word not written within 32 cycles");
  end

  assert property (@(posedge clk) !rst_n || !head_accept || queue_valid[0])
    else $error("write grant without a queued word");

  assert property (@(posedge clk) !rst_n || ((queue_valid + 1'b1) & queue_valid) == '0)
    else $error("request queue not packed at the head");

  assert property (@(posedge clk) !rst_n || !handle || in_abort || in_index < WORD_INDEX_BITS'(NORMAL_WORDS))
    else $error("word index %0d outside the frame", in_index);

  assert property (@(posedge clk) !rst_n || !(returning && link_busy))
    else $error("page return while links are pending");

endmodule
