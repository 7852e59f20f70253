module rob_timers
  import rob_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [15:0]             tick_period,
  input  logic                    flush,

  input  logic [CONTEXTS-1:0]     allocated,
  input  logic [CONTEXTS-1:0]     row_empty,

  // window stage
  input  logic                    window_arrival,
  input  logic [CONTEXT_BITS-1:0] window_context,
  input  logic                    window_head_moved,
  input  logic                    window_gap_open,
  input  logic                    window_gap_close,

  // release engine
  input  logic                    engine_busy,
  input  logic [CONTEXT_BITS-1:0] engine_context,
  input  logic                    engine_head_moved,
  input  logic                    engine_gap_write,
  input  logic                    engine_gap_value,
  input  logic                    ready_clear,
  input  logic [CONTEXT_BITS-1:0] ready_clear_context,
  input  logic                    requeue,
  input  logic [CONTEXT_BITS-1:0] requeue_context,
  input  logic                    free,

  output logic [CONTEXTS-1:0]     ready,
  output logic [CONTEXTS-1:0]     gap_expired,
  output logic [CONTEXTS-1:0]     idle_expired,
  output logic                    pick_valid,
  output logic [CONTEXT_BITS-1:0] pick_context,
  input  logic                    pick_taken,
  output logic                    sweep_urgent
);

  logic [15:0]                 tick_count;
  logic                        tick;
  logic [CONTEXTS-1:0]         gap_open;
  logic [CONTEXTS-1:0]         gap_open_next;
  logic [CONTEXTS-1:0][1:0]    gap_age;
  logic [CONTEXTS-1:0][1:0]    idle_age;
  logic [CONTEXTS-1:0]         window_onehot;
  logic [CONTEXTS-1:0]         engine_onehot;
  logic [CONTEXTS-1:0]         ready_clear_onehot;
  logic [CONTEXTS-1:0]         requeue_onehot;
  logic [CONTEXTS-1:0]         head_moved;
  logic [CONTEXTS-1:0]         gap_opening;
  logic [CONTEXTS-1:0]         freed;
  logic [CONTEXTS-1:0]         due;
  logic [CONTEXTS-1:0]         due_registered;
  logic [CONTEXTS-1:0]         due_above;
  logic [CONTEXTS-1:0]         first_class;
  logic [CONTEXTS-1:0]         first_registered;
  logic [CONTEXTS-1:0]         first_above;
  logic [CONTEXTS-1:0]         timed;
  logic [CONTEXT_BITS-1:0]     pointer;

  // lowest set bit as an index, by a tree of two-way choices
  function automatic logic [CONTEXT_BITS-1:0] lowest_index(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0]                   any;
    logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] index;
    any = bits;
    index = '0;
    for (int level = 0; level < CONTEXT_BITS; level++) begin
      for (int node = 0; node < (CONTEXTS >> (level + 1)); node++) begin
        index[node] = any[2 * node] ? index[2 * node] : (index[2 * node + 1] | CONTEXT_BITS'(1 << level));
        any[node] = any[2 * node] || any[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  // common age tick, a period of 0 counts as 1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_count <= '0;
      tick <= 1'b0;
    end else begin
      tick <= (tick_count + 1'b1 >= tick_period);
      tick_count <= (tick_count + 1'b1 >= tick_period) ? '0 : tick_count + 1'b1;
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      window_onehot[c] = (window_context == CONTEXT_BITS'(c));
      engine_onehot[c] = (engine_context == CONTEXT_BITS'(c));
      ready_clear_onehot[c] = ready_clear && (ready_clear_context == CONTEXT_BITS'(c));
      requeue_onehot[c] = requeue && (requeue_context == CONTEXT_BITS'(c));
    end
    head_moved = (window_head_moved ? window_onehot : '0) | (engine_head_moved ? engine_onehot : '0);
    gap_opening = (window_gap_open ? window_onehot : '0) | (engine_gap_write && engine_gap_value ? engine_onehot : '0);
    freed = free ? engine_onehot : '0;
  end

  // gap-open bits: the window stage decides before the engine
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      gap_open_next[c] = gap_open[c];
      if (freed[c]) begin
        gap_open_next[c] = 1'b0;
      end else if (window_gap_close && window_onehot[c]) begin
        gap_open_next[c] = 1'b0;
      end else if (window_gap_open && window_onehot[c]) begin
        gap_open_next[c] = 1'b1;
      end else if (engine_gap_write && engine_onehot[c]) begin
        gap_open_next[c] = engine_gap_value;
      end
    end
  end

  // ages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= '0;
      gap_open <= '0;
      gap_age <= '0;
      idle_age <= '0;
    end else begin
      gap_open <= gap_open_next;
      ready <= (ready & ~ready_clear_onehot & ~freed) | (window_gap_close ? window_onehot : '0) | requeue_onehot;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (freed[c] || head_moved[c] || (gap_opening[c] && !gap_open[c])) begin
          gap_age[c] <= '0;
        end else if (tick && gap_open[c] && gap_age[c] != 2'd3) begin
          gap_age[c] <= gap_age[c] + 1'b1;
        end

        if (freed[c] || (window_arrival && window_onehot[c])) begin
          idle_age[c] <= '0;
        end else if (tick && allocated[c] && row_empty[c] && idle_age[c] != 2'd3) begin
          idle_age[c] <= idle_age[c] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      gap_expired[c] = gap_open[c] && (gap_age[c] == 2'd3);
      idle_expired[c] = (idle_age[c] == 2'd3);
      due[c] = allocated[c] && !(engine_busy && engine_onehot[c])
               && (ready[c] || gap_expired[c] || idle_expired[c] || flush);
      first_class[c] = due[c] && (ready[c] || gap_expired[c] || flush);
      timed[c] = due[c] && (gap_expired[c] || idle_expired[c] || flush);
      due_above[c] = due_registered[c] && (CONTEXT_BITS'(c) > pointer);
      first_above[c] = first_registered[c] && (CONTEXT_BITS'(c) > pointer);
    end
  end

  // round robin over due contexts, registered once on the way since a pick may be stale anyway;
  // a context with data to release or an expired gap goes before one that is only idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      due_registered <= '0;
      first_registered <= '0;
      sweep_urgent <= 1'b0;
      pick_valid <= 1'b0;
      pointer <= '0;
    end else begin
      due_registered <= due;
      first_registered <= first_class;
      sweep_urgent <= (timed != '0);
      if (pick_valid) begin
        if (pick_taken) begin
          pick_valid <= 1'b0;
          pointer <= pick_context;
        end
      end else begin
        pick_valid <= (due_registered != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pick_valid) begin
      if (first_registered != '0) begin
        pick_context <= (first_above != '0) ? lowest_index(first_above) : lowest_index(first_registered);
      end else begin
        pick_context <= (due_above != '0) ? lowest_index(due_above) : lowest_index(due_registered);
      end
    end
  end

endmodule
