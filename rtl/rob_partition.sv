module rob_partition
  import rob_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // arrivals
  input  logic                        ar_valid,
  input  logic [DESC_BITS-1:0]        ar_data,
  output logic                        ar_credit,

  // releases
  output logic                        rl_valid,
  output logic [DESC_BITS-1:0]        rl_data,
  input  logic                        rl_credit,

  // handle returns
  output logic                        dp_valid,
  output logic [HANDLE_BITS-1:0]      dp_handle,
  input  logic                        dp_credit,

  // configuration and status
  input  logic [15:0]                 cfg_tick_period,
  input  logic                        cfg_flush,
  output logic                        st_idle,
  output logic                        st_init_done,
  output logic [EVENTS-1:0]           st_event,

  // test, scan_in and test_mode are only used once the chains are stitched
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PARTITION_CHAINS-1:0] scan_out
);

  // pin flops
  logic                 reset_n;
  logic                 arrival_valid;
  logic [DESC_BITS-1:0] arrival_data;
  logic                 release_credit;
  logic                 return_credit;
  logic [15:0]          tick_period;
  logic                 flush;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
      release_credit <= 1'b0;
      return_credit <= 1'b0;
      flush <= 1'b0;
    end else begin
      arrival_valid <= ar_valid;
      release_credit <= rl_credit;
      return_credit <= dp_credit;
      flush <= cfg_flush;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= ar_data;
    tick_period <= cfg_tick_period;
  end

  // internal nets
  logic                                       issue_ready;
  logic [DESC_BITS-1:0]                       head_data;
  logic                                       issue;
  logic                                       sweep_active;
  logic [SET_BITS-1:0]                        sweep_set;
  logic                                       init_done;
  logic                                       arrival_empty;
  logic                                       freeze;
  logic                                       fetch_yield;
  logic                                       engine_busy;
  logic                                       engine_active;
  logic                                       fetch_request;
  logic [CONTEXT_BITS-1:0]                    fetch_context;
  logic                                       fetch_slot;
  logic                                       fetch_accept;
  logic                                       fetch_drop;
  logic [CONTEXTS-1:0]                        allocated;
  logic [CONTEXT_BITS-1:0]                    lowest_free;
  logic                                       any_free;
  logic [CACHE_ENTRIES-1:0]                   cache_valid;
  logic [CACHE_ENTRIES-1:0][CONTEXT_BITS-1:0] cache_context;
  logic [CACHE_ENTRIES-1:0][PSN_BITS-1:0]     cache_head;
  logic [CACHE_ENTRIES-1:0]                   cache_way;
  logic [CACHE_ENTRIES-1:0][SET_BITS-1:0]     cache_set;
  logic [CACHE_ENTRIES-1:0]                   cache_ready;
  logic                                       decide;
  logic                                       decide_allocate;
  logic                                       decide_no_context;
  logic                                       decide_fetch;
  logic [CONTEXT_BITS-1:0]                    decide_context;
  logic [CACHE_ENTRIES-1:0]                   decide_cached;
  logic                                       decide_way;
  logic [SET_BITS-1:0]                        decide_set;
  logic [DESC_BITS-1:0]                       decide_data;
  logic                                       free;
  logic [CONTEXT_BITS-1:0]                    engine_context;
  logic [SET_BITS-1:0]                        engine_set;
  logic                                       engine_way;
  logic [CACHE_ENTRIES-1:0]                   engine_entry;
  logic [CACHE_ENTRIES-1:0]                   engine_wanted;
  logic                                       wanted_taken;
  logic                                       lookup_busy;
  logic                                       invalidate_ready;
  logic                                       lookup_empty;
  logic [1:0]                                 held_valid;
  logic [1:0][CACHE_ENTRIES-1:0]              held_entry;
  logic                                       window_head_write;
  logic [CACHE_ENTRIES-1:0]                   window_head_entry;
  logic                                       window_rebase;
  logic [PSN_BITS-1:0]                        window_rebase_head;
  logic                                       engine_head_write;
  logic                                       engine_head_skip;
  logic [SLOT_BITS-1:0]                       engine_skip_slot;
  logic                                       engine_skip_wrap;
  logic                                       gap_open;
  logic                                       gap_close;
  logic [CACHE_ENTRIES-1:0]                   skip_request;
  logic                                       ready_clear;
  logic [CACHE_ENTRIES-1:0]                   ready_clear_entry;
  logic                                       context_ready_clear;
  logic [CONTEXT_BITS-1:0]                    context_ready_clear_context;
  logic                                       requeue;
  logic                                       context_requeue;
  logic [CONTEXT_BITS-1:0]                    context_requeue_context;
  logic                                       forward;
  logic                                       forward_no_context;
  logic [CONTEXT_BITS-1:0]                    forward_context;
  logic [CACHE_ENTRIES-1:0]                   forward_entry;
  logic [PSN_BITS-1:0]                        forward_psn;
  logic [SLOT_DATA_BITS-1:0]                  forward_slot_data;
  logic [PSN_BITS-1:0]                        forward_offset;
  logic [PSN_BITS-1:0]                        forward_offset_less;
  logic                                       forward_zero;
  logic                                       forward_zero_less;
  logic                                       forward_inside;
  logic                                       forward_inside_less;
  logic                                       fetch_done;
  logic [CACHE_ENTRIES-1:0]                   fetch_entry;
  logic [CACHE_ENTRIES-1:0]                   fill_entry;
  logic [SET_BITS-1:0]                        fill_set;
  logic                                       fill_way;
  logic                                       key_write;
  logic [CONTEXT_BITS-1:0]                    key_write_context;
  logic [KEY_BITS-1:0]                        key_write_value;
  logic                                       context_busy;
  logic                                       context_empty;
  logic [CONTEXTS-1:0]                        context_ready;
  logic [WINDOW-1:0]                          fill_row;
  logic [CACHE_ENTRIES-1:0][WINDOW-1:0]       cache_row;
  logic [CONTEXTS-1:0]                        row_empty;
  logic                                       read_pending;
  logic [CONTEXT_BITS-1:0]                    read_pending_context;
  logic                                       release_room;
  logic                                       return_room;
  logic                                       write_blocked;
  logic                                       set_slot;
  logic [SLOT_BITS-1:0]                       set_index;
  logic                                       window_arrival;
  logic [CONTEXT_BITS-1:0]                    window_context;
  logic                                       write_valid;
  logic [BANK_SEL_BITS-1:0]                   write_bank;
  logic [CONTEXT_BITS+1:0]                    write_address;
  logic [PSN_BITS-1:0]                        write_psn;
  logic [SLOT_DATA_BITS-1:0]                  write_data;
  logic                                       through_valid;
  logic [CONTEXT_BITS-1:0]                    through_context;
  logic [PSN_BITS-1:0]                        through_psn;
  logic [SLOT_DATA_BITS-1:0]                  through_data;
  logic                                       return_valid;
  logic [HANDLE_BITS-1:0]                     return_handle;
  logic [1:0]                                 return_event;
  logic                                       window_busy;
  logic                                       window_empty;
  logic                                       clear_slot;
  logic [SLOT_BITS-1:0]                       clear_index;
  logic [CONTEXTS-1:0]                        gap_expired;
  logic [CONTEXTS-1:0]                        idle_expired;
  logic                                       pick_valid;
  logic [CONTEXT_BITS-1:0]                    pick_context;
  logic                                       pick_taken;
  logic                                       sweep_urgent;
  logic                                       engine_gap_write;
  logic                                       engine_gap_value;
  logic                                       read_free;
  logic                                       read_request;
  logic [BANK_SEL_BITS-1:0]                   read_bank;
  logic [CONTEXT_BITS+1:0]                    read_address;
  logic [PSN_BITS-1:0]                        read_psn;
  logic                                       gap_skipped;
  logic                                       bank_busy;
  logic                                       egress_busy;
  logic                                       slot_valid;
  logic [CONTEXT_BITS-1:0]                    slot_context;
  logic [PSN_BITS-1:0]                        slot_psn;
  logic [SLOT_DATA_BITS-1:0]                  slot_data;
  logic                                       banks_empty;
  logic [CONTEXT_BITS-1:0]                    key_read_context;
  logic [KEY_BITS-1:0]                        key_read_value;
  logic                                       egress_empty;

  // arrival stage

  rob_arrival u_arrival (
    .clk(clk),
    .reset_n(reset_n),
    .arrival_valid(arrival_valid),
    .arrival_data(arrival_data),
    .issue_ready(issue_ready),
    .head_data(head_data),
    .issue(issue),
    .sweep_active(sweep_active),
    .sweep_set(sweep_set),
    .init_done(init_done),
    .credit(ar_credit),
    .empty(arrival_empty)
  );

  assign st_init_done = init_done;

  // lookup

  rob_lookup u_lookup (
    .clk(clk),
    .reset_n(reset_n),
    .head_data(head_data),
    .issue(issue),
    .issue_ready(issue_ready),
    .sweep_active(sweep_active),
    .sweep_set(sweep_set),
    .freeze(freeze),
    .fetch_yield(fetch_yield),
    .engine_active(engine_active),
    .fetch_request(fetch_request),
    .fetch_context(fetch_context),
    .fetch_slot(fetch_slot),
    .fetch_accept(fetch_accept),
    .fetch_drop(fetch_drop),
    .allocated(allocated),
    .lowest_free(lowest_free),
    .any_free(any_free),
    .cache_valid(cache_valid),
    .cache_context(cache_context),
    .decide(decide),
    .decide_allocate(decide_allocate),
    .decide_no_context(decide_no_context),
    .decide_fetch(decide_fetch),
    .decide_context(decide_context),
    .decide_cached(decide_cached),
    .decide_way(decide_way),
    .decide_set(decide_set),
    .decide_data(decide_data),
    .invalidate(free),
    .invalidate_set(engine_set),
    .invalidate_way(engine_way),
    .guard_set(engine_set),
    .guard_busy(lookup_busy),
    .invalidate_ready(invalidate_ready),
    .empty(lookup_empty)
  );

  // context stage

  rob_context u_context (
    .clk(clk),
    .reset_n(reset_n),
    .freeze(freeze),
    .decide(decide),
    .decide_allocate(decide_allocate),
    .decide_no_context(decide_no_context),
    .decide_fetch(decide_fetch),
    .decide_context(decide_context),
    .decide_cached(decide_cached),
    .decide_way(decide_way),
    .decide_set(decide_set),
    .decide_data(decide_data),
    .window_valid(held_valid),
    .window_entry(held_entry),
    .engine_busy(engine_busy),
    .engine_entry(engine_entry),
    .engine_wanted(engine_wanted),
    .wanted_taken(wanted_taken),
    .window_head_write(window_head_write),
    .window_head_entry(window_head_entry),
    .window_rebase(window_rebase),
    .window_rebase_head(window_rebase_head),
    .engine_head_write(engine_head_write),
    .engine_head_entry(engine_entry),
    .engine_head_skip(engine_head_skip),
    .engine_skip_slot(engine_skip_slot),
    .engine_skip_wrap(engine_skip_wrap),
    .ready_set(gap_close || requeue),
    .ready_set_entry((gap_close ? window_head_entry : '0) | (requeue ? engine_entry : '0)),
    .ready_clear(ready_clear),
    .ready_clear_entry(ready_clear_entry),
    .drop(free),
    .drop_entry(engine_entry),
    .context_ready(context_ready),
    .fill_row(fill_row),
    .set_slot(set_slot),
    .set_index(set_index),
    .clear_slot(clear_slot),
    .clear_index(clear_index),
    .cache_valid(cache_valid),
    .cache_context(cache_context),
    .cache_head(cache_head),
    .cache_way(cache_way),
    .cache_set(cache_set),
    .cache_ready(cache_ready),
    .cache_row(cache_row),
    .forward(forward),
    .forward_no_context(forward_no_context),
    .forward_context(forward_context),
    .forward_entry(forward_entry),
    .forward_psn(forward_psn),
    .forward_slot_data(forward_slot_data),
    .forward_offset(forward_offset),
    .forward_offset_less(forward_offset_less),
    .forward_zero(forward_zero),
    .forward_zero_less(forward_zero_less),
    .forward_inside(forward_inside),
    .forward_inside_less(forward_inside_less),
    .fetch_done(fetch_done),
    .fetch_entry(fetch_entry),
    .fill_entry(fill_entry),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .key_write(key_write),
    .key_context(key_write_context),
    .key_value(key_write_value),
    .guard_context(engine_context),
    .guard_busy(context_busy),
    .empty(context_empty)
  );

  // window stage

  rob_window u_window (
    .clk(clk),
    .reset_n(reset_n),
    .forward(forward),
    .forward_no_context(forward_no_context),
    .forward_context(forward_context),
    .forward_entry(forward_entry),
    .forward_psn(forward_psn),
    .forward_slot_data(forward_slot_data),
    .forward_offset(forward_offset),
    .forward_offset_less(forward_offset_less),
    .forward_zero(forward_zero),
    .forward_zero_less(forward_zero_less),
    .forward_inside(forward_inside),
    .forward_inside_less(forward_inside_less),
    .freeze(freeze),
    .fetch_yield(fetch_yield),
    .held_valid(held_valid),
    .held_entry(held_entry),
    .cache_head(cache_head),
    .cache_row(cache_row),
    .engine_head_moved(engine_head_write),
    .engine_head_skip(engine_head_skip),
    .engine_context(engine_context),
    .release_pending(read_pending),
    .release_pending_context(read_pending_context),
    .release_room(release_room),
    .return_room(return_room),
    .write_blocked(write_blocked),
    .set_slot(set_slot),
    .set_index(set_index),
    .head_write(window_head_write),
    .head_entry(window_head_entry),
    .rebase(window_rebase),
    .rebase_head(window_rebase_head),
    .window_arrival(window_arrival),
    .window_context(window_context),
    .gap_open(gap_open),
    .gap_close(gap_close),
    .skip_request(skip_request),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_psn(write_psn),
    .write_data(write_data),
    .through_valid(through_valid),
    .through_context(through_context),
    .through_psn(through_psn),
    .through_data(through_data),
    .return_valid(return_valid),
    .return_handle(return_handle),
    .return_event(return_event),
    .guard_context(engine_context),
    .guard_busy(window_busy),
    .empty(window_empty)
  );

  // per-context state

  rob_context_state u_state (
    .clk(clk),
    .reset_n(reset_n),
    .allocate(decide && decide_allocate),
    .release_context(free),
    .released_context(engine_context),
    .allocated(allocated),
    .lowest_free(lowest_free),
    .any_free(any_free),
    .set_slot(set_slot),
    .set_context(window_context),
    .set_index(set_index),
    .clear_slot(clear_slot),
    .clear_context(engine_context),
    .clear_index(clear_index),
    .fill_context(forward_context),
    .fill_row(fill_row),
    .row_empty(row_empty)
  );

  rob_timers u_timers (
    .clk(clk),
    .reset_n(reset_n),
    .tick_period(tick_period),
    .flush(flush),
    .allocated(allocated),
    .row_empty(row_empty),
    .window_arrival(window_arrival),
    .window_context(window_context),
    .window_head_moved(window_head_write || window_rebase),
    .window_gap_open(gap_open),
    .window_gap_close(gap_close),
    .engine_busy(engine_busy),
    .engine_context(engine_context),
    .engine_head_moved(engine_head_write),
    .engine_gap_write(engine_gap_write),
    .engine_gap_value(engine_gap_value),
    .ready_clear(context_ready_clear),
    .ready_clear_context(context_ready_clear_context),
    .requeue(context_requeue),
    .requeue_context(context_requeue_context),
    .free(free),
    .ready(context_ready),
    .gap_expired(gap_expired),
    .idle_expired(idle_expired),
    .pick_valid(pick_valid),
    .pick_context(pick_context),
    .pick_taken(pick_taken),
    .sweep_urgent(sweep_urgent)
  );

  // release engine

  rob_release u_release (
    .clk(clk),
    .reset_n(reset_n),
    .flush(flush),
    .cache_valid(cache_valid),
    .cache_context(cache_context),
    .cache_head(cache_head),
    .cache_way(cache_way),
    .cache_set(cache_set),
    .cache_ready(cache_ready),
    .cache_row(cache_row),
    .skip_request(skip_request),
    .pick_valid(pick_valid),
    .pick_context(pick_context),
    .pick_taken(pick_taken),
    .sweep_urgent(sweep_urgent),
    .allocated(allocated),
    .fetch_request(fetch_request),
    .fetch_context(fetch_context),
    .fetch_slot(fetch_slot),
    .fetch_yield(fetch_yield),
    .fetch_accept(fetch_accept),
    .fetch_drop(fetch_drop),
    .fetch_done(fetch_done),
    .fetch_entry(fetch_entry),
    .fill_entry(fill_entry),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .busy(engine_busy),
    .active(engine_active),
    .service_entry(engine_entry),
    .service_context(engine_context),
    .service_set(engine_set),
    .service_way(engine_way),
    .wanted(engine_wanted),
    .wanted_taken(wanted_taken),
    .gap_expired(gap_expired),
    .idle_expired(idle_expired),
    .context_busy(lookup_busy || context_busy || window_busy || bank_busy || egress_busy),
    .invalidate_ready(invalidate_ready),
    .read_free(read_free),
    .release_room(release_room),
    .read_request(read_request),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_psn(read_psn),
    .clear_slot(clear_slot),
    .clear_index(clear_index),
    .head_write(engine_head_write),
    .head_skip(engine_head_skip),
    .skip_slot(engine_skip_slot),
    .skip_wrap(engine_skip_wrap),
    .gap_write(engine_gap_write),
    .gap_value(engine_gap_value),
    .ready_clear(ready_clear),
    .ready_clear_entry(ready_clear_entry),
    .context_ready_clear(context_ready_clear),
    .context_ready_clear_context(context_ready_clear_context),
    .requeue(requeue),
    .context_requeue(context_requeue),
    .context_requeue_context(context_requeue_context),
    .free(free),
    .gap_skipped(gap_skipped)
  );

  // window banks

  rob_banks u_banks (
    .clk(clk),
    .reset_n(reset_n),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_psn(write_psn),
    .write_data(write_data),
    .write_blocked(write_blocked),
    .read_request(read_request),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_psn(read_psn),
    .read_free(read_free),
    .data_valid(slot_valid),
    .data_context(slot_context),
    .data_psn(slot_psn),
    .data(slot_data),
    .guard_context(engine_context),
    .guard_busy(bank_busy),
    .read_pending(read_pending),
    .read_pending_context(read_pending_context),
    .empty(banks_empty)
  );

  // egress and keys

  rob_egress u_egress (
    .clk(clk),
    .reset_n(reset_n),
    .slot_valid(slot_valid),
    .slot_context(slot_context),
    .slot_psn(slot_psn),
    .slot_data(slot_data),
    .through_valid(through_valid),
    .through_context(through_context),
    .through_psn(through_psn),
    .through_data(through_data),
    .read_pending(read_pending),
    .release_room(release_room),
    .return_valid(return_valid),
    .return_handle(return_handle),
    .return_room(return_room),
    .key_context(key_read_context),
    .key(key_read_value),
    .release_credit(release_credit),
    .return_credit(return_credit),
    .rl_valid(rl_valid),
    .rl_data(rl_data),
    .dp_valid(dp_valid),
    .dp_handle(dp_handle),
    .guard_context(engine_context),
    .guard_busy(egress_busy),
    .empty(egress_empty)
  );

  rob_key_store u_keys (
    .clk(clk),
    .scan_en(scan_en),
    .write(key_write),
    .write_context(key_write_context),
    .write_key(key_write_value),
    .read_context(key_read_context),
    .read_key(key_read_value)
  );

  // status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_idle <= 1'b0;
      st_event <= '0;
    end else begin
      st_idle <= (allocated == '0) && arrival_empty && lookup_empty && context_empty && window_empty
                 && banks_empty && egress_empty && !engine_busy;
      st_event[EVENT_DUPLICATE] <= return_valid && return_event[0];
      st_event[EVENT_OVERRUN] <= window_rebase;
      st_event[EVENT_NO_CONTEXT] <= return_valid && return_event[1];
      st_event[EVENT_GAP_SKIP] <= gap_skipped;
    end
  end

  // scan chains are stitched on the netlist
  assign scan_out = '0;

endmodule
