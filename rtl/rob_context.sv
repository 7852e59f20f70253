module rob_context
  import rob_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset_n,
  input  logic                                       freeze,

  // decision from the lookup
  input  logic                                       decide,
  input  logic                                       decide_allocate,
  input  logic                                       decide_no_context,
  input  logic                                       decide_fetch,
  input  logic [CONTEXT_BITS-1:0]                    decide_context,
  input  logic [CACHE_ENTRIES-1:0]                   decide_cached,
  input  logic                                       decide_way,
  input  logic [SET_BITS-1:0]                        decide_set,
  input  logic [DESC_BITS-1:0]                       decide_data,

  // entries in use elsewhere
  input  logic [1:0]                                 window_valid,
  input  logic [1:0][CACHE_ENTRIES-1:0]              window_entry,
  input  logic                                       engine_busy,
  input  logic [CACHE_ENTRIES-1:0]                   engine_entry,
  input  logic [CACHE_ENTRIES-1:0]                   engine_wanted,
  output logic                                       wanted_taken,

  // cache updates
  input  logic                                       window_head_write,
  input  logic [CACHE_ENTRIES-1:0]                   window_head_entry,
  input  logic                                       window_rebase,
  input  logic [PSN_BITS-1:0]                        window_rebase_head,
  input  logic                                       engine_head_write,
  input  logic [CACHE_ENTRIES-1:0]                   engine_head_entry,
  input  logic                                       engine_head_skip,
  input  logic [SLOT_BITS-1:0]                       engine_skip_slot,
  input  logic                                       engine_skip_wrap,
  input  logic                                       ready_set,
  input  logic [CACHE_ENTRIES-1:0]                   ready_set_entry,
  input  logic                                       ready_clear,
  input  logic [CACHE_ENTRIES-1:0]                   ready_clear_entry,
  input  logic                                       drop,
  input  logic [CACHE_ENTRIES-1:0]                   drop_entry,
  input  logic [CONTEXTS-1:0]                        context_ready,
  input  logic [WINDOW-1:0]                          fill_row,
  input  logic                                       set_slot,
  input  logic [SLOT_BITS-1:0]                       set_index,
  input  logic                                       clear_slot,
  input  logic [SLOT_BITS-1:0]                       clear_index,

  output logic [CACHE_ENTRIES-1:0]                   cache_valid,
  output logic [CACHE_ENTRIES-1:0][CONTEXT_BITS-1:0] cache_context,
  output logic [CACHE_ENTRIES-1:0][PSN_BITS-1:0]     cache_head,
  output logic [CACHE_ENTRIES-1:0]                   cache_way,
  output logic [CACHE_ENTRIES-1:0][SET_BITS-1:0]     cache_set,
  output logic [CACHE_ENTRIES-1:0]                   cache_ready,
  output logic [CACHE_ENTRIES-1:0][WINDOW-1:0]       cache_row,

  // to the window stage
  output logic                                       forward,
  output logic                                       forward_no_context,
  output logic [CONTEXT_BITS-1:0]                    forward_context,
  output logic [CACHE_ENTRIES-1:0]                   forward_entry,
  output logic [PSN_BITS-1:0]                        forward_psn,
  output logic [SLOT_DATA_BITS-1:0]                  forward_slot_data,
  output logic [PSN_BITS-1:0]                        forward_offset,
  output logic [PSN_BITS-1:0]                        forward_offset_less,
  output logic                                       forward_zero,
  output logic                                       forward_zero_less,
  output logic                                       forward_inside,
  output logic                                       forward_inside_less,

  // to the release engine
  output logic                                       fetch_done,
  output logic [CACHE_ENTRIES-1:0]                   fetch_entry,
  output logic [CACHE_ENTRIES-1:0]                   fill_entry,
  output logic [SET_BITS-1:0]                        fill_set,
  output logic                                       fill_way,

  // key of a new context
  output logic                                       key_write,
  output logic [CONTEXT_BITS-1:0]                    key_context,
  output logic [KEY_BITS-1:0]                        key_value,

  input  logic [CONTEXT_BITS-1:0]                    guard_context,
  output logic                                       guard_busy,
  output logic                                       empty
);

  localparam logic [PSN_BITS-1:0] HALF_WINDOW = PSN_BITS'(WINDOW / 2);

  logic                           c3_valid;
  logic                           c3_fresh;
  logic                           c3_fetch;
  logic                           c3_no_context;
  logic                           c3_allocate;
  logic                           c3_fill;
  logic [CONTEXT_BITS-1:0]        c3_context;
  logic [CACHE_ENTRIES-1:0]       c3_entry;
  logic [SET_BITS-1:0]            c3_set;
  logic                           c3_way;
  logic [DESC_BITS-1:0]           c3_data;
  logic                           c3_write_back;
  logic [CONTEXT_BITS-1:0]        c3_write_back_context;

  logic [CACHE_ENTRIES-1:0]       pinned;
  logic [CACHE_ENTRIES-1:0]       candidates;
  logic [CACHE_ENTRIES-1:0]       victim;
  logic                           needs_entry;
  logic [CACHE_ENTRIES-1:0]       decide_entry;
  logic                           victim_valid;
  logic [CONTEXT_BITS-1:0]        victim_context;

  logic                           rf_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                    rf_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                           rf_write;
  logic [63:0]                    rf_write_data;
  logic                           bypass_valid;
  logic [31:0]                    bypass_data;
  logic [31:0]                    fill_word;
  logic [WINDOW-1:0]              set_onehot;
  logic [WINDOW-1:0]              clear_onehot;
  logic [PSN_BITS-1:0]            c3_psn;
  logic [PSN_BITS-1:0]            c3_psn_less;
  logic [PSN_BITS-SLOT_BITS-1:0]  c3_upper_less;
  logic [PSN_BITS-SLOT_BITS-1:0]  c3_less_upper_less;
  logic [PSN_BITS-1:0]            initial_head;
  logic [CACHE_ENTRIES-1:0][PSN_BITS-1:0]     cache_head_next;
  logic [CACHE_ENTRIES-1:0][PSN_BITS-1:0]     cache_head_skip;
  logic [PSN_BITS-1:0]            write_back_head;
  logic                           write_back_way;
  logic [SET_BITS-1:0]            write_back_set;

  // offset zero and offset inside the window, by compares of psn and head instead of
  // a subtraction, with the psn's upper part less one taken from the stage register
  function automatic logic [1:0] offset_flags(input logic [PSN_BITS-1:0] psn,
                                              input logic [PSN_BITS-SLOT_BITS-1:0] upper_less,
                                              input logic [PSN_BITS-1:0] head);
    logic zero;
    logic in_range;
    zero = (psn == head);
    in_range = ((psn[PSN_BITS-1:SLOT_BITS] == head[PSN_BITS-1:SLOT_BITS])
                && (psn[SLOT_BITS-1:0] >= head[SLOT_BITS-1:0]))
               || ((upper_less == head[PSN_BITS-1:SLOT_BITS]) && (psn[SLOT_BITS-1:0] < head[SLOT_BITS-1:0]));
    return {zero, in_range};
  endfunction

  // victim: never an entry in use, an empty or idle entry first, the engine's wanted entry last
  function automatic logic [4*CACHE_ENTRIES-1:0] first_one(input logic [4*CACHE_ENTRIES-1:0] bits);
    logic [4*CACHE_ENTRIES-1:0] lower;
    lower = bits << 1;
    for (int span = 1; span < 4 * CACHE_ENTRIES; span = span * 2) begin
      lower = lower | (lower << span);
    end
    return bits & ~lower;
  endfunction

  always_comb begin
    logic [CACHE_ENTRIES-1:0]   usable;
    logic [4*CACHE_ENTRIES-1:0] ranked;
    pinned = engine_busy ? engine_entry : '0;
    if (c3_valid) begin
      pinned = pinned | c3_entry;
    end
    for (int b = 0; b < 2; b++) begin
      if (window_valid[b]) begin
        pinned = pinned | window_entry[b];
      end
    end
    candidates = ~pinned;
    usable = candidates & ~engine_wanted;
    ranked = first_one({candidates, usable, usable & ~cache_ready, usable & ~cache_valid});
    victim = ranked[CACHE_ENTRIES-1:0] | ranked[2*CACHE_ENTRIES-1:CACHE_ENTRIES]
             | ranked[3*CACHE_ENTRIES-1:2*CACHE_ENTRIES] | ranked[4*CACHE_ENTRIES-1:3*CACHE_ENTRIES];
  end

  // The wanted entry is taken from the engine only by a fill in this cycle. With no
  // fill the victim is unused, and holding the engine back on it could wait on a
  // decision that the held engine itself keeps from coming.
  assign wanted_taken = needs_entry && ((victim & engine_wanted) != '0);

  always_comb begin
    victim_valid = 1'b0;
    victim_context = '0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (victim[e]) begin
        victim_valid = cache_valid[e];
        victim_context = cache_context[e];
      end
    end
  end

  assign needs_entry = decide && !decide_no_context && (decide_cached == '0);
  assign decide_entry = (decide_cached != '0) ? decide_cached : victim;

  // context word read for a miss, bypassing a write-back on the same edge
  assign rf_read = needs_entry && !decide_allocate;
  assign rf_write = c3_valid && c3_fresh && c3_write_back;

  always_comb begin
    write_back_head = '0;
    write_back_way = 1'b0;
    write_back_set = '0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (c3_entry[e]) begin
        write_back_head = cache_head[e];
        write_back_way = cache_way[e];
        write_back_set = cache_set[e];
      end
    end
  end

  assign rf_write_data = {32'b0, write_back_set, write_back_way, write_back_head};

  rob_context_rf u_rf (
    .clk(clk),
    .read_enable(rf_read),
    .read_address(decide_context),
    .read_data(rf_read_data),
    .write_enable(rf_write),
    .write_address(c3_write_back_context),
    .write_data(rf_write_data)
  );

  always_ff @(posedge clk) begin
    bypass_valid <= rf_read && rf_write && (decide_context == c3_write_back_context);
    bypass_data <= rf_write_data[31:0];
  end

  assign fill_word = bypass_valid ? bypass_data : rf_read_data[31:0];

  // context stage register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c3_valid <= 1'b0;
      c3_fresh <= 1'b0;
    end else begin
      c3_valid <= freeze ? (c3_valid && !c3_fetch) : decide;
      c3_fresh <= decide;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      c3_fetch <= decide_fetch;
      c3_no_context <= decide_no_context;
      c3_allocate <= decide_allocate;
      c3_fill <= needs_entry;
      c3_context <= decide_context;
      c3_entry <= decide_no_context ? '0 : decide_entry;
      c3_set <= decide_set;
      c3_way <= decide_way;
      c3_data <= decide_data;
      c3_write_back <= needs_entry && victim_valid;
      c3_write_back_context <= victim_context;
    end
  end

  assign c3_psn = c3_data[PSN_MSB:PSN_LSB];
  assign initial_head = (c3_psn < PSN_BITS'(WINDOW)) ? '0 : c3_psn - HALF_WINDOW;

  // cache entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cache_valid <= '0;
      cache_ready <= '0;
    end else begin
      for (int e = 0; e < CACHE_ENTRIES; e++) begin
        if (needs_entry && victim[e]) begin
          cache_valid[e] <= 1'b1;
          cache_ready[e] <= 1'b0;
        end else if (drop && drop_entry[e]) begin
          cache_valid[e] <= 1'b0;
          cache_ready[e] <= 1'b0;
        end else if (ready_set && ready_set_entry[e]) begin
          cache_ready[e] <= 1'b1;
        end else if (ready_clear && ready_clear_entry[e]) begin
          cache_ready[e] <= 1'b0;
        end else if (c3_valid && c3_fresh && c3_fill && c3_entry[e]) begin
          cache_ready[e] <= context_ready[c3_context];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (needs_entry && victim[e]) begin
        cache_context[e] <= decide_context;
      end
      if (c3_valid && c3_fresh && c3_fill && c3_entry[e]) begin
        if (c3_allocate) begin
          cache_head[e] <= initial_head;
          cache_way[e] <= c3_way;
          cache_set[e] <= c3_set;
        end else begin
          cache_head[e] <= fill_word[PSN_BITS-1:0];
          cache_way[e] <= fill_word[PSN_BITS];
          cache_set[e] <= fill_word[PSN_BITS+SET_BITS:PSN_BITS+1];
        end
      end else if (window_rebase && window_head_entry[e]) begin
        cache_head[e] <= window_rebase_head;
      end else if (engine_head_skip && engine_head_entry[e]) begin
        cache_head[e] <= cache_head_skip[e];
      end else if ((window_head_write && window_head_entry[e]) || (engine_head_write && engine_head_entry[e])) begin
        cache_head[e] <= cache_head_next[e];
      end
    end
  end

  // the window stage and the release engine never move the head of one entry in the
  // same cycle, so every entry keeps its own incremented and skipped heads
  always_comb begin
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      cache_head_next[e] = cache_head[e] + 1'b1;
      cache_head_skip[e] = {(PSN_BITS-SLOT_BITS)'(cache_head[e] >> SLOT_BITS) + (PSN_BITS-SLOT_BITS)'(engine_skip_wrap),
                            engine_skip_slot};
    end
  end

  // each entry keeps a copy of its context's bitmap row, filled with the context
  // word and changed with the bitmap, so that neither the window stage nor the
  // release engine reads the 64-way bitmap
  always_comb begin
    for (int s = 0; s < WINDOW; s++) begin
      set_onehot[s] = set_slot && (set_index == SLOT_BITS'(s));
      clear_onehot[s] = clear_slot && (clear_index == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (c3_valid && c3_fresh && c3_fill && c3_entry[e]) begin
        cache_row[e] <= fill_row;
      end else begin
        cache_row[e] <= (cache_row[e] | (window_head_entry[e] ? set_onehot : '0))
                        & ~(engine_head_entry[e] ? clear_onehot : '0);
      end
    end
  end

  // hand-off
  assign forward = c3_valid && !c3_fetch && !freeze;
  assign forward_no_context = c3_no_context;
  assign forward_context = c3_context;
  assign forward_entry = c3_entry;
  assign forward_psn = c3_psn;
  assign forward_slot_data = c3_data[HANDLE_MSB:0];

  // offset from the head for the window stage, from the context word on the
  // cycle it arrives and from the cache after that; the cached heads are
  // subtracted in parallel so that no entry select comes before the adder
  assign c3_psn_less = c3_psn - 1'b1;
  assign c3_upper_less = c3_psn[PSN_BITS-1:SLOT_BITS] - 1'b1;
  assign c3_less_upper_less = c3_psn_less[PSN_BITS-1:SLOT_BITS] - 1'b1;

  always_comb begin
    forward_offset = '0;
    forward_offset_less = '0;
    {forward_zero, forward_inside} = '0;
    {forward_zero_less, forward_inside_less} = '0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (c3_entry[e]) begin
        forward_offset = c3_psn - cache_head[e];
        forward_offset_less = c3_psn + ~cache_head[e];
        {forward_zero, forward_inside} = offset_flags(c3_psn, c3_upper_less, cache_head[e]);
        {forward_zero_less, forward_inside_less} = offset_flags(c3_psn_less, c3_less_upper_less, cache_head[e]);
      end
    end
    if (c3_fresh && c3_fill) begin
      forward_offset = c3_psn - fill_word[PSN_BITS-1:0];
      forward_offset_less = c3_psn + ~fill_word[PSN_BITS-1:0];
      {forward_zero, forward_inside} = offset_flags(c3_psn, c3_upper_less, fill_word[PSN_BITS-1:0]);
      {forward_zero_less, forward_inside_less} = offset_flags(c3_psn_less, c3_less_upper_less,
                                                              fill_word[PSN_BITS-1:0]);
    end
    if (c3_fresh && c3_allocate) begin
      forward_offset = (c3_psn < PSN_BITS'(WINDOW)) ? c3_psn : HALF_WINDOW;
      forward_zero = (c3_psn == '0);
      forward_inside = 1'b1;
      forward_zero_less = (c3_psn == PSN_BITS'(1));
      forward_inside_less = (c3_psn != '0);
    end
  end

  assign fetch_done = c3_valid && c3_fetch;
  assign fetch_entry = c3_entry;
  assign fill_entry = (c3_valid && c3_fresh && c3_fill) ? c3_entry : '0;
  assign fill_set = c3_allocate ? c3_set : fill_word[PSN_BITS+SET_BITS:PSN_BITS+1];
  assign fill_way = c3_allocate ? c3_way : fill_word[PSN_BITS];

  assign key_write = c3_valid && c3_fresh && c3_allocate;
  assign key_context = c3_context;
  assign key_value = c3_data[TENANT_MSB:SOURCE_LSB];

  assign guard_busy = c3_valid && !c3_fetch && !c3_no_context && (c3_context == guard_context);
  assign empty = !c3_valid;

endmodule
