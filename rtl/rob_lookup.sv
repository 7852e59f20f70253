module rob_lookup
  import rob_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset_n,

  // arrival stage
  input  logic [DESC_BITS-1:0]                       head_data,
  input  logic                                       issue,
  output logic                                       issue_ready,
  input  logic                                       sweep_active,
  input  logic [SET_BITS-1:0]                        sweep_set,

  // stage control
  input  logic                                       freeze,
  input  logic                                       fetch_yield,
  input  logic                                       engine_active,
  input  logic                                       fetch_request,
  input  logic [CONTEXT_BITS-1:0]                    fetch_context,
  input  logic                                       fetch_slot,
  output logic                                       fetch_accept,
  output logic                                       fetch_drop,

  // context state and cache tags
  input  logic [CONTEXTS-1:0]                        allocated,
  input  logic [CONTEXT_BITS-1:0]                    lowest_free,
  input  logic                                       any_free,
  input  logic [CACHE_ENTRIES-1:0]                   cache_valid,
  input  logic [CACHE_ENTRIES-1:0][CONTEXT_BITS-1:0] cache_context,

  // decision, taken by the context stage
  output logic                                       decide,
  output logic                                       decide_allocate,
  output logic                                       decide_no_context,
  output logic                                       decide_fetch,
  output logic [CONTEXT_BITS-1:0]                    decide_context,
  output logic [CACHE_ENTRIES-1:0]                   decide_cached,
  output logic                                       decide_way,
  output logic [SET_BITS-1:0]                        decide_set,
  output logic [DESC_BITS-1:0]                       decide_data,

  // table invalidate of a freed context
  input  logic                                       invalidate,
  input  logic [SET_BITS-1:0]                        invalidate_set,
  input  logic                                       invalidate_way,
  input  logic [SET_BITS-1:0]                        guard_set,
  output logic                                       guard_busy,
  output logic                                       invalidate_ready,

  output logic                                       empty
);

  localparam int ENTRY_COUNT_BITS = $clog2(PENDING_WRITES + 1);

  logic                              c1_valid;
  logic                              c1_fresh;
  logic [DESC_BITS-1:0]              c1_data;
  logic [SET_BITS-1:0]               c1_set;
  logic [1:0]                        c1_held_hit;
  logic [1:0]                        c1_held_valid;
  logic [1:0][CONTEXT_BITS-1:0]      c1_held_context;
  logic [1:0]                        c1_hit;
  logic [1:0]                        c1_table_valid;
  logic [1:0][CONTEXT_BITS-1:0]      c1_table_context;

  logic                              c2_valid;
  logic                              c2_fetch;
  logic [DESC_BITS-1:0]              c2_data;
  logic [SET_BITS-1:0]               c2_set;
  logic [TAG_BITS-1:0]               c2_tag;
  logic [1:0]                        c2_hit;
  logic [1:0]                        c2_table_valid;
  logic [1:0][CONTEXT_BITS-1:0]      c2_table_context;
  logic [CONTEXT_BITS-1:0]           c2_fetch_context;

  // only the set bits of one mix and the tag bits of the other are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [KEY_BITS-1:0]               issue_mix;
  logic [KEY_BITS-1:0]               c1_mix;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SET_BITS-1:0]               issue_set;
  logic [TAG_BITS-1:0]               c1_tag;
  logic [63:0]                       table_word [2];
  logic [1:0]                        table_enable;
  logic [1:0]                        table_write;
  logic [SET_BITS-1:0]               table_address;
  logic [63:0]                       table_write_data;

  logic                              c1_moves;
  logic                              c2_leaves;
  logic                              c2_lookup;
  logic [ENTRY_COUNT_BITS-1:0]       free_entries;
  logic [ENTRY_COUNT_BITS-1:0]       reserved_entries;
  logic                              drain;
  logic                              drain_way;
  logic [SET_BITS-1:0]               drain_set;
  logic [63:0]                       drain_word;
  logic                              pending_empty;

  logic [1:0]                        found;
  logic [1:0]                        found_valid;
  logic [1:0]                        found_tag_match;
  logic [1:0][CONTEXT_BITS-1:0]      found_context;
  logic [1:0][CACHE_ENTRIES-1:0]     found_cached;
  logic [1:0][CACHE_ENTRIES-1:0]     table_cached;
  logic [CACHE_ENTRIES-1:0]          fetch_cached;
  logic [1:0]                        way_hit;
  logic [1:0]                        way_free;
  logic [1:0][CONTEXT_BITS-1:0]      way_context;
  logic [1:0][CACHE_ENTRIES-1:0]     way_cached;
  logic                              hit;
  logic                              allocate;

  // stage control
  assign c2_lookup = c2_valid && !c2_fetch;
  assign c1_moves = c1_valid && !freeze && !fetch_slot;
  assign c2_leaves = c2_valid && !freeze;
  assign fetch_accept = fetch_request && !freeze && (!c1_valid || fetch_slot);
  // a fetch waits here while the window stage is full, and leaves only when the
  // window stage waits for the release engine that the fetch would hold
  assign fetch_drop = fetch_yield && c2_valid && c2_fetch;

  // every lookup in flight keeps a free pending-write entry for its install
  assign reserved_entries = ENTRY_COUNT_BITS'(c1_valid) + ENTRY_COUNT_BITS'(c2_lookup)
                          + ENTRY_COUNT_BITS'(engine_active);
  assign issue_ready = !freeze && !sweep_active && (!c1_valid || c1_moves) && (free_entries > reserved_entries);
  assign invalidate_ready = (free_entries > ENTRY_COUNT_BITS'(c1_valid) + ENTRY_COUNT_BITS'(c2_lookup));

  // table port: sweep, lookup read of both ways, or one drain write
  assign issue_mix = key_mix(head_data[TENANT_MSB:SOURCE_LSB]);
  assign issue_set = issue_mix[9:3];

  always_comb begin
    table_address = drain_set;
    table_write_data = drain_word;
    for (int w = 0; w < 2; w++) begin
      table_enable[w] = issue || (drain && drain_way == w[0]);
      table_write[w] = !issue && drain && drain_way == w[0];
    end
    if (issue) begin
      table_address = issue_set;
    end
    if (sweep_active) begin
      table_address = sweep_set;
      table_write_data = '0;
      table_enable = 2'b11;
      table_write = 2'b11;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_way
    rob_table_ram u_table (
      .clk(clk),
      .enable(table_enable[w]),
      .write(table_write[w]),
      .address(table_address),
      .write_data(table_write_data),
      .read_data(table_word[w])
    );
  end

  // first lookup cycle: tag compare, captured while the stage waits
  assign c1_mix = key_mix(c1_data[TENANT_MSB:SOURCE_LSB]);
  assign c1_tag = {c1_mix[55:10], c1_mix[2]};

  for (genvar w = 0; w < 2; w++) begin : g_compare
    // bits 56 to 47 of a table word are always 0
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign word = table_word[w];

    always_comb begin
      if (c1_fresh) begin
        c1_table_valid[w] = word[63];
        c1_table_context[w] = word[62:57];
        c1_hit[w] = word[63] && (word[TAG_BITS-1:0] == c1_tag) && allocated[word[62:57]];
      end else begin
        c1_table_valid[w] = c1_held_valid[w];
        c1_table_context[w] = c1_held_context[w];
        c1_hit[w] = c1_held_hit[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c1_valid <= 1'b0;
      c1_fresh <= 1'b0;
    end else begin
      c1_valid <= issue || (c1_valid && !c1_moves);
      c1_fresh <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      c1_data <= head_data;
      c1_set <= issue_set;
    end
    c1_held_hit <= c1_hit;
    c1_held_valid <= c1_table_valid;
    c1_held_context <= c1_table_context;
  end

  // second lookup cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c2_valid <= 1'b0;
      c2_fetch <= 1'b0;
    end else if (!freeze) begin
      c2_valid <= c1_moves || fetch_accept;
      c2_fetch <= fetch_accept;
    end else if (fetch_drop) begin
      c2_valid <= 1'b0;
      c2_fetch <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_moves) begin
      c2_data <= c1_data;
      c2_set <= c1_set;
      c2_tag <= c1_tag;
      c2_hit <= c1_hit;
      c2_table_valid <= c1_table_valid;
      c2_table_context <= c1_table_context;
    end
    if (fetch_accept) begin
      c2_fetch_context <= fetch_context;
    end
  end

  rob_pending_writes u_pending (
    .clk(clk),
    .reset_n(reset_n),
    .first_lookup(c1_valid),
    .first_set(c1_set),
    .first_tag(c1_tag),
    .first_moves(c1_moves),
    .second_lookup(c2_lookup),
    .second_set(c2_set),
    .second_tag(c2_tag),
    .second_leaves(c2_leaves),
    .cache_valid(cache_valid),
    .cache_context(cache_context),
    .found(found),
    .found_valid(found_valid),
    .found_tag_match(found_tag_match),
    .found_context(found_context),
    .found_cached(found_cached),
    .install(c2_leaves && !c2_fetch && allocate),
    .install_way(decide_way),
    .install_context(lowest_free),
    .invalidate(invalidate),
    .invalidate_set(invalidate_set),
    .invalidate_way(invalidate_way),
    .drain_allowed(!sweep_active && !issue),
    .drain(drain),
    .drain_way(drain_way),
    .drain_set(drain_set),
    .drain_word(drain_word),
    .free_entries(free_entries),
    .empty(pending_empty)
  );

  // decision: the pending-write buffer overrides the table word of its set and way
  for (genvar w = 0; w < 2; w++) begin : g_decide
    logic [CACHE_ENTRIES-1:0] cached;

    always_comb begin
      for (int e = 0; e < CACHE_ENTRIES; e++) begin
        cached[e] = cache_valid[e] && (cache_context[e] == c2_table_context[w]);
      end
    end

    assign table_cached[w] = cached;
    assign way_hit[w] = found[w] ? (found_valid[w] && found_tag_match[w]) : c2_hit[w];
    assign way_free[w] = found[w] ? !found_valid[w] : !c2_table_valid[w];
    assign way_context[w] = found[w] ? found_context[w] : c2_table_context[w];
    assign way_cached[w] = found[w] ? found_cached[w] : table_cached[w];
  end

  always_comb begin
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      fetch_cached[e] = cache_valid[e] && (cache_context[e] == c2_fetch_context);
    end
  end

  assign hit = (way_hit != 2'b00);
  assign allocate = !hit && any_free && (way_free != 2'b00);

  always_comb begin
    decide = c2_leaves;
    decide_fetch = c2_fetch;
    decide_allocate = !c2_fetch && allocate;
    decide_no_context = !c2_fetch && !hit && !allocate;
    decide_way = !way_free[0];
    decide_set = c2_set;
    decide_data = c2_data;
    if (c2_fetch) begin
      decide_context = c2_fetch_context;
      decide_cached = fetch_cached;
    end else if (way_hit[0]) begin
      decide_context = way_context[0];
      decide_cached = way_cached[0];
    end else if (way_hit[1]) begin
      decide_context = way_context[1];
      decide_cached = way_cached[1];
    end else begin
      decide_context = lowest_free;
      decide_cached = '0;
    end
  end

  // freeing waits while a lookup of the same set is in flight
  assign guard_busy = (c1_valid && c1_set == guard_set) || (c2_lookup && c2_set == guard_set);

  assign empty = !c1_valid && !c2_valid && pending_empty;

endmodule
