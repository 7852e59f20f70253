module rob_release
  import rob_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset_n,
  input  logic                                       flush,

  // cache
  input  logic [CACHE_ENTRIES-1:0]                   cache_valid,
  input  logic [CACHE_ENTRIES-1:0][CONTEXT_BITS-1:0] cache_context,
  input  logic [CACHE_ENTRIES-1:0][PSN_BITS-1:0]     cache_head,
  input  logic [CACHE_ENTRIES-1:0]                   cache_way,
  input  logic [CACHE_ENTRIES-1:0][SET_BITS-1:0]     cache_set,
  input  logic [CACHE_ENTRIES-1:0]                   cache_ready,
  input  logic [CACHE_ENTRIES-1:0][WINDOW-1:0]       cache_row,
  input  logic [CACHE_ENTRIES-1:0]                   skip_request,

  // due context from the scheduler
  input  logic                                       pick_valid,
  input  logic [CONTEXT_BITS-1:0]                    pick_context,
  output logic                                       pick_taken,
  input  logic                                       sweep_urgent,
  input  logic [CONTEXTS-1:0]                        allocated,

  // fetch of an uncached context through the context stage
  output logic                                       fetch_request,
  output logic [CONTEXT_BITS-1:0]                    fetch_context,
  output logic                                       fetch_slot,
  input  logic                                       fetch_yield,
  input  logic                                       fetch_accept,
  input  logic                                       fetch_drop,
  input  logic                                       fetch_done,
  input  logic [CACHE_ENTRIES-1:0]                   fetch_entry,
  input  logic [CACHE_ENTRIES-1:0]                   fill_entry,
  input  logic [SET_BITS-1:0]                        fill_set,
  input  logic                                       fill_way,

  // context in service
  output logic                                       busy,
  output logic                                       active,
  output logic [CACHE_ENTRIES-1:0]                   service_entry,
  output logic [CONTEXT_BITS-1:0]                    service_context,
  output logic [SET_BITS-1:0]                        service_set,
  output logic                                       service_way,
  output logic [CACHE_ENTRIES-1:0]                   wanted,
  input  logic                                       wanted_taken,
  input  logic [CONTEXTS-1:0]                        gap_expired,
  input  logic [CONTEXTS-1:0]                        idle_expired,
  input  logic                                       context_busy,
  input  logic                                       invalidate_ready,
  input  logic                                       read_free,
  input  logic                                       release_room,

  // release of one slot
  output logic                                       read_request,
  output logic [BANK_SEL_BITS-1:0]                   read_bank,
  output logic [CONTEXT_BITS+1:0]                    read_address,
  output logic [PSN_BITS-1:0]                        read_psn,
  output logic                                       clear_slot,
  output logic [SLOT_BITS-1:0]                       clear_index,
  output logic                                       head_write,
  output logic                                       head_skip,
  output logic [SLOT_BITS-1:0]                       skip_slot,
  output logic                                       skip_wrap,
  output logic                                       gap_write,
  output logic                                       gap_value,
  output logic                                       ready_clear,
  output logic [CACHE_ENTRIES-1:0]                   ready_clear_entry,
  output logic                                       context_ready_clear,
  output logic [CONTEXT_BITS-1:0]                    context_ready_clear_context,
  output logic                                       requeue,
  output logic                                       context_requeue,
  output logic [CONTEXT_BITS-1:0]                    context_requeue_context,
  output logic                                       free,
  output logic                                       gap_skipped
);

  localparam int WAIT_BITS = 7;

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    ACTIVE
  } state_t;

  state_t                      state;
  logic [WAIT_BITS-1:0]        wait_cycles;
  logic                        overdue;
  logic                        held_forced;
  logic                        forced;

  logic [CACHE_ENTRIES-1:0]    ready_entries;
  logic [CACHE_ENTRIES-1:0]    ready_choice;
  logic [CACHE_ENTRIES-1:0]    pick_entry;
  logic                        take_pick;
  logic                        drop_pick;
  logic                        pick_fetch;
  logic                        pick_blocked;
  logic                        pick_forced;
  logic                        pick_live;
  logic                        pick_in_service;
  logic                        pick_coming;
  logic                        cut;
  logic                        take;
  logic [CONTEXT_BITS-1:0]     wanted_context;
  logic [SET_BITS-1:0]         wanted_set;
  logic                        wanted_way;
  logic [SET_BITS-1:0]         fetch_set;
  logic                        fetch_way;

  logic [PSN_BITS-1:0]         head;
  logic [WINDOW-1:0]           row;
  logic [SLOT_BITS-1:0]        head_slot;
  logic                        head_held;
  logic                        next_held;
  logic                        anything_held;
  logic                        others_held;
  logic [WINDOW-1:0]           from_head;
  logic                        expired;
  logic                        skip;
  logic                        go;
  logic                        run_end;
  logic                        last_go;
  logic                        go_entry_clear;

  function automatic logic [CACHE_ENTRIES-1:0] first_entry(input logic [CACHE_ENTRIES-1:0] bits);
    logic [CACHE_ENTRIES-1:0] lower;
    lower = bits << 1;
    for (int span = 1; span < CACHE_ENTRIES; span = span * 2) begin
      lower = lower | (lower << span);
    end
    return bits & ~lower;
  endfunction

  // lowest set bit as an index, by a tree of two-way choices
  function automatic logic [SLOT_BITS-1:0] lowest_slot(input logic [WINDOW-1:0] bits);
    logic [WINDOW-1:0]                any;
    logic [WINDOW-1:0][SLOT_BITS-1:0] index;
    any = bits;
    index = '0;
    for (int level = 0; level < SLOT_BITS; level++) begin
      for (int node = 0; node < (WINDOW >> (level + 1)); node++) begin
        index[node] = any[2 * node] ? index[2 * node] : (index[2 * node + 1] | SLOT_BITS'(1 << level));
        any[node] = any[2 * node] || any[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  assign busy = (state != IDLE);
  assign active = (state == ACTIVE);

  // next context: a cached one with its head slot filled, or the scheduler's pick.
  // An uncached pick waits for a context-stage slot while the window stage is full
  // with its oldest arrival waiting for room downstream. After 64 cycles the pick is
  // forced: the engine cuts the present run after its next slot and takes the pick,
  // and a fetch holds the first lookup stage so that the window stage drains. A run
  // whose source stays ahead of its head never ends by itself, hence the cut; the
  // context cut off keeps its ready bits and is served again. While the full window
  // stage's oldest arrival waits for this engine (fetch_yield), a fetch would stall
  // the engine that the arrival waits for, so the engine serves its cached contexts
  // meanwhile and the pick stays pending; a fetch given up in the second lookup
  // cycle (fetch_drop) is tried again. The pick counts as taken once its context is
  // in service, however it got there; only a pick whose context has been freed is
  // dropped.
  assign ready_entries = (cache_ready | skip_request) & cache_valid & ~(active ? service_entry : '0);
  assign ready_choice = first_entry(ready_entries);

  always_comb begin
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      pick_entry[e] = cache_valid[e] && (cache_context[e] == pick_context);
    end
  end

  assign overdue = wait_cycles[WAIT_BITS-1];
  assign forced = overdue || held_forced;
  assign pick_fetch = (pick_entry == '0) && allocated[pick_context];
  assign pick_blocked = pick_fetch && fetch_yield;
  assign pick_forced = pick_valid && forced && !pick_blocked;
  assign pick_live = (pick_entry != '0) || allocated[pick_context];
  assign pick_in_service = active && pick_valid && (pick_context == service_context);
  assign pick_coming = held_forced && !pick_valid;
  assign take_pick = (state == IDLE) && pick_valid && (forced || ready_entries == '0);
  assign fetch_context = pick_context;
  assign fetch_request = take_pick && pick_fetch && !fetch_yield;
  assign drop_pick = take_pick && (pick_entry == '0) && !allocated[pick_context];
  assign pick_taken = (take_pick && ((pick_entry != '0) || drop_pick)) || (state == FETCH && fetch_done)
                      || pick_in_service || (active && pick_forced && take);

  // the victim of a context-stage fill avoids the wanted entry where it can,
  // and the engine takes the entry only if the victim did not have to use it.
  // During a sweep the engine waits the two cycles between picks instead of
  // starting a run that the next pick would have to wait 64 cycles to cut.
  always_comb begin
    wanted = '0;
    if (pick_coming) begin
      wanted = '0;
    end else if (state == IDLE) begin
      wanted = (take_pick && !pick_blocked) ? pick_entry : ready_choice;
    end else if (state == ACTIVE) begin
      wanted = !pick_forced ? ready_choice : pick_in_service ? '0 : pick_entry;
    end
  end

  assign take = (wanted != '0) && !wanted_taken && (state == IDLE || (active && (run_end || last_go || cut)));

  always_comb begin
    wanted_context = '0;
    wanted_set = '0;
    wanted_way = 1'b0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (wanted[e]) begin
        wanted_context = cache_context[e];
        wanted_set = fill_entry[e] ? fill_set : cache_set[e];
        wanted_way = fill_entry[e] ? fill_way : cache_way[e];
      end
    end
  end

  always_comb begin
    fetch_set = '0;
    fetch_way = 1'b0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (fetch_entry[e]) begin
        fetch_set = fill_entry[e] ? fill_set : cache_set[e];
        fetch_way = fill_entry[e] ? fill_way : cache_way[e];
      end
    end
  end

  // a pick that waits 64 cycles is forced; the forced state then stays while contexts
  // are due on their timers, because one forced read every 64 cycles cannot keep up
  // with many contexts that expire on the same tick. Only a pick that has waited 64
  // cycles itself cuts a run, so that a sweep does not cut every run after one slot.
  always_ff @(posedge clk) begin
    if (!reset_n || !pick_valid || pick_taken) begin
      wait_cycles <= '0;
    end else if (!overdue) begin
      wait_cycles <= wait_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_forced <= 1'b0;
    end else begin
      held_forced <= forced && (sweep_urgent || (pick_valid && !pick_taken));
    end
  end

  // the forced slot holds the first lookup stage from the next cycle on, from a
  // register so that the arrival issue does not wait for the engine's decision
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_slot <= 1'b0;
    end else begin
      fetch_slot <= pick_valid && forced && pick_fetch && (state != FETCH) && !fetch_accept;
    end
  end

  // context in service
  always_comb begin
    head = '0;
    row = '0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (service_entry[e]) begin
        head = cache_head[e];
        row = cache_row[e];
      end
    end
  end

  assign head_slot = head[SLOT_BITS-1:0];
  assign head_held = row[head_slot];
  assign next_held = row[head_slot + 1'b1];
  assign anything_held = (row != '0);
  assign others_held = ((row & ~(WINDOW'(1) << head_slot)) != '0);
  assign expired = flush || gap_expired[service_context] || ((skip_request & service_entry) != '0);
  assign skip = !head_held && anything_held && expired;
  assign go = head_held && release_room && read_free;
  assign run_end = !head_held && !skip;

  // the next context is taken together with the last slot of a run, so that a run
  // switch costs no cycle; a gap that is already due is skipped before leaving
  assign last_go = go && !next_held && !(expired && others_held);

  // a forced pick cuts a run that would go on; a due skip or flush finishes first
  assign cut = active && head_held && !expired && pick_forced && overdue && pick_live && !pick_in_service;
  assign requeue = cut && (!go || next_held);

  assign read_request = active && go;
  assign read_bank = head_slot[BANK_SEL_BITS-1:0];
  assign read_address = {service_context, head_slot[BANK_SEL_BITS+1:BANK_SEL_BITS]};
  assign read_psn = head;
  assign clear_slot = active && go;
  assign clear_index = head_slot;
  assign head_write = active && (go || skip);
  assign gap_write = active && (go || run_end);
  assign gap_value = (run_end && anything_held) || (go && !next_held && others_held && ((last_go && take) || cut));
  assign gap_skipped = active && skip;

  // a skip puts the head on the first held slot after it in one step, wrapping
  // into the next row of slots when none is held above the head slot
  assign from_head = row & ~((WINDOW'(1) << head_slot) - 1'b1);
  assign skip_wrap = (from_head == '0);
  assign skip_slot = skip_wrap ? lowest_slot(row) : lowest_slot(from_head);
  assign head_skip = active && skip;

  assign free = active && run_end && (flush || idle_expired[service_context]) && !anything_held
                && !context_busy && invalidate_ready;

  // a slot release also clears the ready bit of its entry, and a ready set by a
  // store in the same cycle wins, which brings the engine back after an early leave
  assign go_entry_clear = active && go;
  assign ready_clear = take || (state == FETCH && fetch_done) || go_entry_clear;
  assign ready_clear_entry = (take ? wanted : '0) | ((state == FETCH && fetch_done) ? fetch_entry : '0)
                             | (go_entry_clear ? service_entry : '0);

  // the per-context ready bit is cleared a cycle later, which is harmless because
  // the engine is then on the context and a ready set on the same edge wins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_ready_clear <= 1'b0;
      context_requeue <= 1'b0;
    end else begin
      context_ready_clear <= ready_clear;
      context_requeue <= requeue;
    end
  end

  always_ff @(posedge clk) begin
    context_ready_clear_context <= take ? wanted_context : service_context;
    context_requeue_context <= service_context;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= ACTIVE;
          end else if (fetch_accept) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (fetch_done) begin
            state <= ACTIVE;
          end else if (fetch_drop) begin
            state <= IDLE;
          end
        end
        ACTIVE: begin
          if ((run_end || cut) && !take) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the table pointer of the context in service is kept in its own register, because
  // the entry select of the cache is too slow for the invalidate and its guards
  always_ff @(posedge clk) begin
    if (take) begin
      service_set <= wanted_set;
      service_way <= wanted_way;
    end else if (state == FETCH && fetch_done) begin
      service_set <= fetch_set;
      service_way <= fetch_way;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      service_entry <= wanted;
      service_context <= wanted_context;
    end else if (state == IDLE && fetch_accept) begin
      service_entry <= '0;
      service_context <= pick_context;
    end else if (state == FETCH && fetch_done) begin
      service_entry <= fetch_entry;
    end
  end

endmodule
