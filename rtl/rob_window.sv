module rob_window
  import rob_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,

  // from the context stage
  input  logic                                   forward,
  input  logic                                   forward_no_context,
  input  logic [CONTEXT_BITS-1:0]                forward_context,
  input  logic [CACHE_ENTRIES-1:0]               forward_entry,
  input  logic [PSN_BITS-1:0]                    forward_psn,
  input  logic [SLOT_DATA_BITS-1:0]              forward_slot_data,
  input  logic [PSN_BITS-1:0]                    forward_offset,
  input  logic [PSN_BITS-1:0]                    forward_offset_less,
  input  logic                                   forward_zero,
  input  logic                                   forward_zero_less,
  input  logic                                   forward_inside,
  input  logic                                   forward_inside_less,
  output logic                                   freeze,
  output logic                                   fetch_yield,
  output logic [1:0]                             held_valid,
  output logic [1:0][CACHE_ENTRIES-1:0]          held_entry,

  // context state
  input  logic [CACHE_ENTRIES-1:0][PSN_BITS-1:0] cache_head,
  input  logic [CACHE_ENTRIES-1:0][WINDOW-1:0]   cache_row,
  input  logic                                   engine_head_moved,
  input  logic                                   engine_head_skip,
  input  logic [CONTEXT_BITS-1:0]                engine_context,
  input  logic                                   release_pending,
  input  logic [CONTEXT_BITS-1:0]                release_pending_context,

  // room downstream
  input  logic                                   release_room,
  input  logic                                   return_room,
  input  logic                                   write_blocked,

  // decision
  output logic                                   set_slot,
  output logic [SLOT_BITS-1:0]                   set_index,
  output logic                                   head_write,
  output logic [CACHE_ENTRIES-1:0]               head_entry,
  output logic                                   rebase,
  output logic [PSN_BITS-1:0]                    rebase_head,
  output logic                                   window_arrival,
  output logic [CONTEXT_BITS-1:0]                window_context,
  output logic                                   gap_open,
  output logic                                   gap_close,
  output logic [CACHE_ENTRIES-1:0]               skip_request,

  // post-decision register
  output logic                                   write_valid,
  output logic [BANK_SEL_BITS-1:0]               write_bank,
  output logic [CONTEXT_BITS+1:0]                write_address,
  output logic [PSN_BITS-1:0]                    write_psn,
  output logic [SLOT_DATA_BITS-1:0]              write_data,
  output logic                                   through_valid,
  output logic [CONTEXT_BITS-1:0]                through_context,
  output logic [PSN_BITS-1:0]                    through_psn,
  output logic [SLOT_DATA_BITS-1:0]              through_data,
  output logic                                   return_valid,
  output logic [HANDLE_BITS-1:0]                 return_handle,
  output logic [1:0]                             return_event,

  input  logic [CONTEXT_BITS-1:0]                guard_context,
  output logic                                   guard_busy,
  output logic                                   empty
);

  logic                                  pointer;
  logic [1:0]                            held_no_context;
  logic [1:0][CONTEXT_BITS-1:0]          held_context;
  logic [1:0][PSN_BITS-1:0]              held_psn;
  logic [1:0][SLOT_DATA_BITS-1:0]        held_slot_data;
  logic [1:0][PSN_BITS-1:0]              held_offset;
  logic [1:0]                            held_inside;
  logic [1:0]                            held_zero;
  logic [1:0]                            held_stale;

  logic                                  current_valid;
  logic                                  current_no_context;
  logic [CONTEXT_BITS-1:0]               current_context;
  logic [CACHE_ENTRIES-1:0]              current_entry;
  logic [PSN_BITS-1:0]                   psn;
  logic [SLOT_DATA_BITS-1:0]             slot_data;
  logic [SLOT_BITS-1:0]                  offset_low;
  logic [SLOT_BITS-1:0]                  slot;
  logic                                  at_head;
  logic                                  head_held;
  logic [1:0]                            judged_duplicate;
  logic [1:0]                            judged_rebase;
  logic [1:0]                            judged_wait_head;
  logic [1:0]                            judged_wait_gap;
  logic [1:0]                            judged_cut_through;
  logic [1:0]                            judged_store;
  logic [1:0]                            judged_head_held;

  logic                                  duplicate;
  logic                                  beyond;
  logic                                  stale;
  logic                                  current_skipped;
  logic                                  effects;
  logic                                  wait_head;
  logic                                  wait_gap;
  logic                                  current_moved;
  logic                                  cut_through;
  logic                                  store;
  logic                                  give_back;
  logic                                  hold;
  logic                                  consume;
  logic                                  engine_wait;

  // two-entry hold buffer, so that a late hold never reaches the earlier stages
  assign current_valid = held_valid[pointer];
  assign current_no_context = held_no_context[pointer];
  assign current_context = held_context[pointer];
  assign current_entry = held_entry[pointer];
  assign psn = held_psn[pointer];
  assign slot_data = held_slot_data[pointer];
  assign offset_low = held_offset[pointer][SLOT_BITS-1:0];
  assign freeze = held_valid[0] && held_valid[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 1'b0;
      held_valid <= '0;
    end else begin
      if (consume || !current_valid) begin
        pointer <= !pointer;
      end
      held_valid[pointer] <= current_valid && !consume;
      held_valid[!pointer] <= held_valid[!pointer] || forward;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      held_no_context[!pointer] <= forward_no_context;
      held_context[!pointer] <= forward_context;
      held_entry[!pointer] <= forward_no_context ? '0 : forward_entry;
      held_psn[!pointer] <= forward_psn;
      held_slot_data[!pointer] <= forward_slot_data;
    end
  end

  // every held arrival keeps its offset from the head, updated in the cycle the
  // head moves by one, so that the judgement needs no subtraction; the zero and
  // window checks of the offset are kept as flags for the same reason
  for (genvar b = 0; b < 2; b++) begin : g_held
    logic                    loading;
    logic [CONTEXT_BITS-1:0] tracked_context;
    logic                    moved;
    logic                    jumped;
    logic [PSN_BITS-1:0]     offset_now;
    logic [PSN_BITS-1:0]     offset_less;
    logic                    zero_now;
    logic                    zero_less;
    logic                    inside_now;
    logic                    inside_less;
    logic [PSN_BITS-1:0]     head_now;
    logic [PSN_BITS-1:0]     fresh_offset;
    logic [PSN_BITS-1:0]     fresh_offset_less;

    assign loading = forward && (b[0] != pointer);
    assign tracked_context = loading ? forward_context : held_context[b];
    assign moved = (head_write && tracked_context == current_context)
                   || (engine_head_moved && !engine_head_skip && tracked_context == engine_context);
    assign jumped = !(loading ? forward_no_context : held_no_context[b])
                    && ((rebase && tracked_context == current_context)
                        || (engine_head_skip && tracked_context == engine_context));
    assign offset_now = loading ? forward_offset : held_offset[b];
    assign offset_less = loading ? forward_offset_less : held_offset[b] - 1'b1;
    assign zero_now = loading ? forward_zero : held_zero[b];
    assign zero_less = loading ? forward_zero_less : (held_offset[b] == PSN_BITS'(1));
    assign inside_now = loading ? forward_inside : held_inside[b];
    assign inside_less = loading ? forward_inside_less
                                 : ((held_inside[b] && !held_zero[b]) || held_offset[b] == PSN_BITS'(WINDOW));

    always_comb begin
      head_now = '0;
      for (int e = 0; e < CACHE_ENTRIES; e++) begin
        if (held_entry[b][e]) begin
          head_now = cache_head[e];
        end
      end
    end

    assign fresh_offset = held_psn[b] - head_now;
    assign fresh_offset_less = held_psn[b] + ~head_now;

    // a skip or a re-base moves the head by more than one, so the offset is taken
    // afresh from the cached head in the next cycle and the arrival waits for it
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        held_stale[b] <= 1'b0;
      end else begin
        held_stale[b] <= jumped;
      end
    end

    always_ff @(posedge clk) begin
      if (held_stale[b] && !loading) begin
        held_offset[b] <= moved ? fresh_offset_less : fresh_offset;
        held_zero[b] <= moved ? (fresh_offset_less == '0) : (fresh_offset == '0);
        held_inside[b] <= moved ? (fresh_offset_less < PSN_BITS'(WINDOW)) : (fresh_offset < PSN_BITS'(WINDOW));
      end else if (moved) begin
        held_offset[b] <= offset_less;
        held_zero[b] <= zero_less;
        held_inside[b] <= inside_less;
      end else begin
        held_offset[b] <= offset_now;
        held_zero[b] <= zero_now;
        held_inside[b] <= inside_now;
      end
    end
  end

  // judge both held arrivals against the head as it stands now and select the
  // current one last, so that the pointer does not start the decision
  for (genvar b = 0; b < 2; b++) begin : g_judge
    logic [WINDOW-1:0]    row;
    logic [SLOT_BITS-1:0] head_slot;
    logic                 slot_held;
    logic                 head_slot_held;
    logic                 anything_held;

    always_comb begin
      row = '0;
      head_slot = '0;
      for (int e = 0; e < CACHE_ENTRIES; e++) begin
        if (held_entry[b][e]) begin
          row = cache_row[e];
          head_slot = cache_head[e][SLOT_BITS-1:0];
        end
      end
    end

    assign slot_held = row[held_psn[b][SLOT_BITS-1:0]];
    assign head_slot_held = row[head_slot];
    assign anything_held = (row != '0) || (release_pending && release_pending_context == held_context[b]);

    always_comb begin
      judged_duplicate[b] = 1'b0;
      judged_rebase[b] = 1'b0;
      judged_wait_head[b] = 1'b0;
      judged_wait_gap[b] = 1'b0;
      judged_cut_through[b] = 1'b0;
      judged_store[b] = 1'b0;
      if (held_no_context[b]) begin
        judged_duplicate[b] = 1'b0;
      end else if (held_offset[b][PSN_BITS-1]) begin
        judged_duplicate[b] = 1'b1;
      end else if (held_inside[b]) begin
        if (slot_held) begin
          judged_duplicate[b] = 1'b1;
        end else if (held_zero[b] && !anything_held) begin
          judged_cut_through[b] = 1'b1;
        end else begin
          judged_store[b] = 1'b1;
        end
      end else if (head_slot_held) begin
        judged_wait_head[b] = 1'b1;
      end else if (row != '0) begin
        judged_wait_gap[b] = 1'b1;
      end else begin
        judged_rebase[b] = 1'b1;
      end
    end

    assign judged_head_held[b] = head_slot_held;
  end

  assign slot = psn[SLOT_BITS-1:0];
  assign at_head = held_zero[pointer];
  assign head_held = judged_head_held[pointer];
  assign duplicate = judged_duplicate[pointer];
  assign beyond = judged_rebase[pointer];
  assign wait_head = judged_wait_head[pointer];
  assign wait_gap = judged_wait_gap[pointer];
  assign cut_through = judged_cut_through[pointer];
  assign store = judged_store[pointer];

  // an arrival never meets a skip of its own context: it waits a cycle and is judged
  // again, because a store could land in a slot that the skip leaves
  assign stale = held_stale[pointer];
  assign current_skipped = engine_head_skip && !current_no_context && (engine_context == current_context);

  assign give_back = current_no_context || duplicate;
  assign hold = write_blocked || stale || current_skipped || wait_head || wait_gap
                || (cut_through && !release_room) || (give_back && !return_room);
  assign consume = current_valid && !hold;

  // full, with the oldest arrival waiting for the release engine (a run to leave or
  // a gap to be skipped), so that a fetch must not hold the engine; any other hold
  // ends without the engine. The wait is registered, so that the judgement does not
  // reach the fetch path; a cycle late is harmless, since a fetch moves on only
  // while the stage is not full, and a late yield only drops a fetch to be retried.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_wait <= 1'b0;
    end else begin
      engine_wait <= current_valid && (wait_head || wait_gap);
    end
  end

  assign fetch_yield = freeze && engine_wait;

  // effects on the context, gated by the early terms of the hold only
  assign effects = current_valid && !write_blocked && !stale && !current_skipped;
  assign set_slot = effects && (store || beyond);
  assign set_index = slot;
  assign head_write = effects && cut_through && release_room;
  assign head_entry = current_entry;

  // beyond the window with nothing held, the context starts again from this psn as at
  // allocation, so a lost burst opens a gap that the timer or a later arrival skips
  assign rebase = effects && beyond;
  assign rebase_head = psn - PSN_BITS'(WINDOW / 2);

  assign window_arrival = current_valid && !current_no_context;
  assign window_context = current_context;
  // a store right behind a held head makes the context ready as well, because the
  // release engine may be leaving the context on its last slot in this cycle
  assign gap_close = set_slot && (at_head || (head_held && offset_low == SLOT_BITS'(1)));
  assign gap_open = set_slot && !gap_close;

  // an arrival beyond the window with the head slot missing asks for the gap to be
  // skipped at once; the request is dropped for a cycle after any head move, so that
  // the engine never acts on a judgement made against an older head
  assign current_moved = engine_head_moved && (engine_context == current_context);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skip_request <= '0;
    end else begin
      skip_request <= (current_valid && wait_gap && !stale && !current_moved) ? current_entry : '0;
    end
  end

  // post-decision register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      through_valid <= 1'b0;
      return_valid <= 1'b0;
      return_event <= '0;
    end else begin
      if (!write_blocked) begin
        write_valid <= set_slot;
      end
      through_valid <= head_write;
      return_valid <= consume && give_back;
      return_event <= {consume && current_no_context, consume && duplicate};
    end
  end

  // data registers load every cycle, only the valid bits wait for the decision
  always_ff @(posedge clk) begin
    if (!write_blocked) begin
      write_bank <= psn[BANK_SEL_BITS-1:0];
      write_address <= {current_context, psn[BANK_SEL_BITS+1:BANK_SEL_BITS]};
      write_psn <= psn;
      write_data <= slot_data;
    end
    through_context <= current_context;
    through_psn <= psn;
    through_data <= slot_data;
    return_handle <= slot_data[SLOT_DATA_BITS-1 -: HANDLE_BITS];
  end

  // a context is not freed while one of its arrivals waits here
  always_comb begin
    guard_busy = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (held_valid[b] && !held_no_context[b] && held_context[b] == guard_context) begin
        guard_busy = 1'b1;
      end
    end
  end

  assign empty = (held_valid == '0) && !write_valid && !through_valid && !return_valid;

endmodule
