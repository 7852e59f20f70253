module pollux_rob_tb;
  import rob_tb_pkg::*;

  localparam int MAX_HANDLES = 1 << 16;
  localparam int MAX_CONNECTIONS = 4096;
  localparam int MAX_CASE_OPS = 4096;
  localparam int SCAN_CHAINS = 19;
  localparam int MAX_ERRORS = 5;
  localparam int APB_TIMEOUT = 200;

  localparam byte STATE_FREE = 0;
  localparam byte STATE_LIVE = 1;
  localparam byte STATE_DONE = 2;
  localparam byte STATE_MAY_LOSE = 3;
  localparam byte STATE_LOST = 4;

  localparam byte READY_LOW = 0;
  localparam byte READY_HIGH = 1;
  localparam byte READY_RANDOM = 2;

  // ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [127:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [127:0] out_data;
  logic cr_valid;
  logic cr_ready;
  logic [19:0] cr_handle;
  logic pclk;
  logic presetn;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  pollux_rob dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .cr_valid(cr_valid),
    .cr_ready(cr_ready),
    .cr_handle(cr_handle),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns;
  string test_name;
  event test_start;
  bit test_done;
  string case_path;
  int seed;
  bit minimum_frames;
  longint cycle;
  longint watchdog_limit;
  int errors;
  bit checking;
  bit trace;
  logic [63:0] random_state;

  // scoreboard, indexed by handle
  logic [127:0] sent_desc [MAX_HANDLES];
  int sent_connection [MAX_HANDLES];
  byte sent_expect [MAX_HANDLES];
  int sent_rank [MAX_HANDLES];
  byte sent_state [MAX_HANDLES];
  longint sent_cycle [MAX_HANDLES];
  bit sent_copy [MAX_HANDLES];
  bit sent_tracked [MAX_HANDLES];
  bit sent_loose [MAX_HANDLES];
  bit sent_judged [MAX_HANDLES];
  longint exit_cycle [MAX_HANDLES];
  logic [127:0] exit_desc [MAX_HANDLES];
  bit exit_released [MAX_HANDLES];
  int next_handle;
  int live_total;

  // connections
  logic [KEY_BITS-1:0] connection_key [MAX_CONNECTIONS];
  int connection_index [logic [KEY_BITS-1:0]];
  int connection_count;
  int released_count [MAX_CONNECTIONS];
  int last_psn [MAX_CONNECTIONS];
  bit has_last [MAX_CONNECTIONS];
  int next_psn [MAX_CONNECTIONS];
  int base_psn [MAX_CONNECTIONS];
  byte psn_state [MAX_CONNECTIONS][64];

  // tallies since the last core reset
  int accepted_total;
  int released_total;
  int returned_total;
  int latency_max;
  int latency_last;

  // egress and handle-return readiness
  byte out_mode;
  byte credit_mode;
  int out_percent;
  int credit_percent;
  int ready_hold;
  logic last_out_valid;
  logic last_out_ready;
  logic [127:0] last_out_data;
  logic last_cr_valid;
  logic last_cr_ready;
  logic [19:0] last_cr_handle;

  // reset and hold windows
  bit core_quiet;
  bit hold_quiet;
  bit bench_mask;
  bit [PARTITIONS-1:0] loss_partitions;

  // background traffic
  bit traffic_run;
  bit traffic_busy;
  bit stopping;
  int traffic_first;
  int traffic_count;
  int traffic_next;
  int traffic_gap;

  // apb completions during a core reset
  bit pready_watch;
  bit pready_in_reset;
  realtime reset_time;

  logic [167:0] case_ops [MAX_CASE_OPS];

  // clocks
  initial begin
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  always @(negedge pclk) begin
    if (pready_watch && rst_n === 1'b0 && $realtime > reset_time + 20.0 && apb_pready === 1'b1)
      pready_in_reset = 1'b1;
  end

  // failures

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // random numbers, kept apart from $urandom so that a seed gives one stimulus

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[62:31] % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // connections

  function automatic int connection_of(input logic [KEY_BITS-1:0] key);
    int index;
    if (connection_index.exists(key))
      return connection_index[key];
    index = connection_count;
    if (index >= MAX_CONNECTIONS) begin
      fail("bench connection table full");
      return 0;
    end
    connection_count++;
    connection_index[key] = index;
    connection_key[index] = key;
    released_count[index] = 0;
    has_last[index] = 1'b0;
    last_psn[index] = 0;
    next_psn[index] = 0;
    base_psn[index] = 0;
    for (int slot = 0; slot < 64; slot++)
      psn_state[index][slot] = 0;
    return index;
  endfunction

  function automatic int add_connection(input int partition, input int table_set,
                                        input int first_psn);
    logic [KEY_BITS-1:0] key;
    int index;
    key = key_for(partition, table_set, {14'h2A5, 32'(connection_count)});
    if (partition_of(key, 1'b0) != partition)
      fail($sformatf("bench key mix places set %0d in the wrong partition", table_set));
    index = connection_of(key);
    next_psn[index] = first_psn & (PSN_MOD - 1);
    base_psn[index] = next_psn[index];
    return index;
  endfunction

  function automatic int partition_now(input int connection);
    return partition_of(connection_key[connection], bench_mask);
  endfunction

  // lowest psn of a connection that has not left, been returned or been passed

  function automatic int settle_base(input int connection);
    while (base_psn[connection] != next_psn[connection]
           && psn_state[connection][base_psn[connection] & 63] == 0)
      base_psn[connection] = (base_psn[connection] + 1) & (PSN_MOD - 1);
    return base_psn[connection];
  endfunction

  function automatic bit may_introduce(input int connection, input int count);
    int ahead;
    ahead = psn_ahead(settle_base(connection), next_psn[connection]) + count;
    return ahead <= WINDOW / 2;
  endfunction

  function automatic void resolve(input int connection, input int psn, input bit passed);
    int walk;
    psn_state[connection][psn & 63] = 0;
    if (!passed)
      return;
    walk = base_psn[connection];
    while (walk != psn && walk != next_psn[connection]) begin
      if (psn_state[connection][walk & 63] == 2)
        psn_state[connection][walk & 63] = 0;
      walk = (walk + 1) & (PSN_MOD - 1);
    end
  endfunction

  // ingress

  function automatic logic [127:0] new_descriptor(input int connection, input int psn);
    int handle;
    handle = next_handle;
    next_handle++;
    if (next_handle >= MAX_HANDLES)
      fail("bench handle space exhausted");
    return make_descriptor(connection_key[connection], psn, handle,
                           minimum_frames ? 64 : 64 + random_below(9000), random_below(1 << 14));
  endfunction

  function automatic void accept(input logic [127:0] desc, input byte outcome, input int rank,
                                 input bit copy, input bit tracked);
    int handle;
    int connection;
    handle = handle_of(desc);
    if (sent_state[handle] != STATE_FREE)
      fail($sformatf("bench reused handle %0d", handle));
    connection = connection_of(key_of(desc));
    sent_desc[handle] = desc;
    sent_connection[handle] = connection;
    sent_expect[handle] = outcome;
    sent_rank[handle] = rank;
    sent_copy[handle] = copy;
    sent_tracked[handle] = tracked;
    sent_loose[handle] = 1'b0;
    sent_judged[handle] = 1'b0;
    sent_cycle[handle] = cycle + 1;
    sent_state[handle] = loss_partitions[partition_now(connection)] ? STATE_MAY_LOSE : STATE_LIVE;
    if (sent_state[handle] == STATE_LIVE)
      live_total++;
    accepted_total++;
    if (hold_quiet)
      fail("in_ready taken while INGRESS_HOLD is set");
    if (trace)
      note($sformatf("in  handle %0d connection %0d psn %0d", handle, connection, psn_of(desc)));
  endfunction

  // called at a falling edge of clk, returns at the falling edge after the transfer
  task automatic offer(input logic [127:0] desc, input byte outcome, input int rank,
                       input bit copy, input bit tracked);
    in_data = desc;
    in_valid = 1'b1;
    while (in_ready !== 1'b1)
      @(negedge clk);
    accept(desc, outcome, rank, copy, tracked);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_next(input int connection);
    int psn;
    psn = next_psn[connection];
    next_psn[connection] = (psn + 1) & (PSN_MOD - 1);
    psn_state[connection][psn & 63] = 1;
    offer(new_descriptor(connection, psn), EXPECT_RELEASE, -1, 1'b0, 1'b1);
  endtask

  task automatic send_psn(input int connection, input int psn, input byte outcome);
    offer(new_descriptor(connection, psn), outcome, -1, 1'b0, 1'b0);
  endtask

  // egress and handle return

  function automatic void leave_released(input logic [127:0] desc);
    int handle;
    int connection;
    int psn;
    int step;
    handle = handle_of(desc);
    if (sent_state[handle] != STATE_LIVE && sent_state[handle] != STATE_MAY_LOSE) begin
      fail($sformatf("out_data carries handle %0d, which is not outstanding (psn %0d)",
                     handle, psn_of(desc)));
      return;
    end
    connection = sent_connection[handle];
    psn = psn_of(desc);
    exit_desc[handle] = desc;
    exit_released[handle] = 1'b1;

    // a judged handle is checked, with its trial's name, by the task that sent it
    if (!sent_judged[handle]) begin
      if (desc !== sent_desc[handle])
        fail($sformatf("handle %0d left as %h, entered as %h", handle, desc, sent_desc[handle]));
      if (sent_expect[handle] == EXPECT_RETURN)
        fail($sformatf("handle %0d (psn %0d) released, its handle should have been returned",
                       handle, psn));
      step = psn_ahead(last_psn[connection], psn);
      if (has_last[connection] && (step == 0 || step >= PSN_HALF)) begin
        if (!sent_loose[handle])
          fail($sformatf("connection %0d released psn %0d after psn %0d", connection, psn,
                         last_psn[connection]));
      end else begin
        last_psn[connection] = psn;
        has_last[connection] = 1'b1;
      end
      if (sent_rank[handle] >= 0 && sent_rank[handle] != released_count[connection])
        fail($sformatf("connection %0d psn %0d left as release %0d, expected %0d", connection,
                       psn, released_count[connection], sent_rank[handle]));
    end
    released_count[connection]++;
    if (trace)
      note($sformatf("out handle %0d connection %0d psn %0d", handle, connection, psn));
    latency_last = int'(cycle - sent_cycle[handle]);
    if (latency_last > latency_max)
      latency_max = latency_last;
    if (sent_state[handle] == STATE_LIVE)
      live_total--;
    sent_state[handle] = STATE_DONE;
    exit_cycle[handle] = cycle;
    released_total++;
    if (sent_tracked[handle] && !sent_copy[handle])
      resolve(connection, psn, 1'b1);
  endfunction

  function automatic void leave_returned(input int handle);
    if (sent_state[handle] != STATE_LIVE && sent_state[handle] != STATE_MAY_LOSE) begin
      fail($sformatf("cr_handle %0d is not outstanding", handle));
      return;
    end
    if (sent_expect[handle] == EXPECT_RELEASE && !sent_judged[handle])
      fail($sformatf("handle %0d (psn %0d) returned, it should have been released", handle,
                     psn_of(sent_desc[handle])));
    if (sent_state[handle] == STATE_LIVE)
      live_total--;
    sent_state[handle] = STATE_DONE;
    exit_cycle[handle] = cycle;
    exit_released[handle] = 1'b0;
    returned_total++;
    if (trace)
      note($sformatf("cr  handle %0d connection %0d psn %0d", handle, sent_connection[handle],
                     psn_of(sent_desc[handle])));
    if (sent_tracked[handle] && !sent_copy[handle])
      resolve(sent_connection[handle], psn_of(sent_desc[handle]), 1'b0);
  endfunction

  function automatic logic decide_ready(input byte mode, input int percent);
    case (mode)
      READY_LOW: return 1'b0;
      READY_RANDOM: return chance(percent);
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    if (ready_hold > 0) begin
      ready_hold--;
      if (ready_hold == 0) begin
        out_mode = READY_HIGH;
        credit_mode = READY_HIGH;
      end
    end
    out_ready = decide_ready(out_mode, out_percent);
    cr_ready = decide_ready(credit_mode, credit_percent);

    if (checking) begin
      if (core_quiet && (in_ready || out_valid || cr_valid))
        fail($sformatf("in_ready %b out_valid %b cr_valid %b while the core is in reset",
                       in_ready, out_valid, cr_valid));
      if (!core_quiet && last_out_valid && !last_out_ready
          && (!out_valid || out_data !== last_out_data))
        fail("out_valid or out_data changed before the transfer");
      if (!core_quiet && last_cr_valid && !last_cr_ready
          && (!cr_valid || cr_handle !== last_cr_handle))
        fail("cr_valid or cr_handle changed before the transfer");
      if (out_valid && out_ready)
        leave_released(out_data);
      if (cr_valid && cr_ready)
        leave_returned(int'(cr_handle));
    end
    last_out_valid = out_valid;
    last_out_ready = out_ready;
    last_out_data = out_data;
    last_cr_valid = cr_valid;
    last_cr_ready = cr_ready;
    last_cr_handle = cr_handle;
  end

  task automatic set_ready(input byte out, input byte credit, input int hold);
    out_mode = out;
    credit_mode = credit;
    ready_hold = hold;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drain(input int timeout, input string what);
    longint start;
    start = cycle;
    while (live_total > 0 && cycle - start < timeout)
      @(negedge clk);
    if (live_total > 0)
      fail($sformatf("%s: %0d descriptors still outstanding after %0d cycles", what, live_total,
                     timeout));
  endtask

  // apb master, at falling edges of pclk

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      @(negedge pclk);
      waited++;
    end
    if (waited >= APB_TIMEOUT)
      fail($sformatf("apb access to %h never completed", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== expect_error)
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error,
                     expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h gave pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected,
                     mask));
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] expected,
                          input logic [31:0] mask, input int timeout, input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    apb_read(address, data);
    while ((data & mask) !== (expected & mask) && tries < timeout) begin
      apb_read(address, data);
      tries++;
    end
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h stays %h, expected %h under mask %h", what, address, data,
                     expected, mask));
  endtask

  task automatic expect_counters(input int duplicates, input int overruns,
                                 input int no_context, input int gap_skips);
    apb_expect(REG_ACCEPTED, accepted_total);
    apb_expect(REG_RELEASED, released_total);
    apb_expect(REG_RETURNED, returned_total);
    if (duplicates >= 0)
      apb_expect(REG_DUPLICATES, duplicates);
    if (overruns >= 0)
      apb_expect(REG_OVERRUNS, overruns);
    if (no_context >= 0)
      apb_expect(REG_NO_CONTEXT, no_context);
    if (gap_skips >= 0)
      apb_expect(REG_GAP_SKIPS, gap_skips);
  endtask

  // an overrun re-bases its context and keeps its descriptor, so it is no return kind
  task automatic expect_returns_add_up();
    logic [31:0] duplicates;
    logic [31:0] no_context;
    apb_read(REG_DUPLICATES, duplicates);
    apb_read(REG_NO_CONTEXT, no_context);
    if (duplicates + no_context != returned_total)
      fail($sformatf("duplicates %0d + no-context %0d differ from %0d returns", duplicates,
                     no_context, returned_total));
  endtask

  // background in-order traffic over a range of connections

  task automatic traffic_loop();
    int tried;
    int connection;
    traffic_busy = 1'b1;
    while (traffic_run) begin
      tried = 0;
      connection = -1;
      while (tried < traffic_count && connection < 0) begin
        if (may_introduce(traffic_first + traffic_next, 1))
          connection = traffic_first + traffic_next;
        traffic_next = (traffic_next + 1) % traffic_count;
        tried++;
      end
      if (connection >= 0)
        send_next(connection);
      else
        @(negedge clk);
      if (traffic_gap > 0)
        wait_cycles(random_below(traffic_gap + 1));
    end
    traffic_busy = 1'b0;
  endtask

  task automatic start_traffic(input int first, input int count, input int gap);
    traffic_first = first;
    traffic_count = count;
    traffic_next = 0;
    traffic_gap = gap;
    traffic_run = 1'b1;
    fork
      traffic_loop();
    join_none
    @(negedge clk);
  endtask

  task automatic stop_traffic();
    traffic_run = 1'b0;
    while (traffic_busy)
      @(negedge clk);
  endtask

  // descriptors lost to a reset

  function automatic void lose_outstanding(input bit [PARTITIONS-1:0] partitions);
    for (int handle = 1; handle < next_handle; handle++) begin
      if (sent_state[handle] == STATE_LIVE
          && partitions[partition_now(sent_connection[handle])]) begin
        sent_state[handle] = STATE_MAY_LOSE;
        live_total--;
        if (sent_tracked[handle] && !sent_copy[handle])
          resolve(sent_connection[handle], psn_of(sent_desc[handle]), 1'b0);
      end
    end
  endfunction

  function automatic void confirm_lost();
    for (int handle = 1; handle < next_handle; handle++)
      if (sent_state[handle] == STATE_MAY_LOSE)
        sent_state[handle] = STATE_LOST;
  endfunction

  function automatic void clear_tallies();
    accepted_total = 0;
    released_total = 0;
    returned_total = 0;
  endfunction

  // case files written by the reference model

  task automatic run_case(input string path);
    logic [7:0] code;
    logic [31:0] arg;
    logic [127:0] data;
    int rank;
    int handle;
    longint took;
    for (int index = 0; index < MAX_CASE_OPS; index++)
      case_ops[index] = '0;
    $readmemh(path, case_ops);
    note($sformatf("case %s", path));
    @(negedge clk);
    for (int index = 0; index < MAX_CASE_OPS; index++) begin
      code = case_ops[index][167:160];
      arg = case_ops[index][159:128];
      data = case_ops[index][127:0];
      case (code)
        OP_END: begin
          if (index == 0)
            fail($sformatf("case %s is empty or missing", path));
          return;
        end
        OP_SEND: begin
          rank = arg[31:16] == 16'hFFFF ? -1 : int'(arg[31:16]);
          offer(data, arg[3:0] == 0 ? EXPECT_RELEASE : EXPECT_RETURN, rank, 1'b0, 1'b0);
          if (handle_of(data) >= next_handle)
            next_handle = handle_of(data) + 1;
        end
        OP_IDLE: wait_cycles(int'(arg));
        OP_DRAIN: wait_drain(int'(arg), $sformatf("%s line %0d", path, index + 3));
        OP_READY: begin
          out_percent = 50;
          credit_percent = 50;
          set_ready(arg[2] ? READY_RANDOM : {7'b0, arg[0]}, arg[3] ? READY_RANDOM : {7'b0, arg[1]},
                    int'(arg[31:16]));
        end
        OP_WRITE: begin
          apb_write(arg[11:0], data[31:0], data[32]);
          @(negedge clk);
        end
        OP_READ: begin
          apb_expect(arg[11:0], data[31:0], data[63:32]);
          @(negedge clk);
        end
        OP_POLL: begin
          apb_poll(arg[11:0], data[31:0], data[63:32], int'(data[95:64]),
                   $sformatf("%s line %0d", path, index + 3));
          @(negedge clk);
        end
        OP_LEFT: begin
          handle = int'(data[19:0]);
          took = exit_cycle[handle] - sent_cycle[handle];
          if (sent_state[handle] != STATE_DONE)
            fail($sformatf("%s line %0d: handle %0d has not left", path, index + 3, handle));
          else if (took > longint'(arg) || took < longint'(data[63:32]))
            fail($sformatf("%s line %0d: handle %0d left after %0d cycles, expected %0d to %0d",
                           path, index + 3, handle, took, data[63:32], arg));
        end
        default: begin
          fail($sformatf("case %s: unknown operation %h at entry %0d", path, code, index));
          return;
        end
      endcase
    end
    fail($sformatf("case %s has no end", path));
  endtask

  // resets

  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(8);
    checking = 1'b1;
    core_quiet = 1'b1;
    wait_cycles(60);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(2);
    core_quiet = 1'b0;
    bench_mask = 1'b1;
  endtask

  task automatic wait_init_done();
    apb_poll(REG_STATUS, 32'h0000_0F00, 32'h0000_FF00, 40, "table sweep after reset");
    @(negedge clk);
  endtask

  // the core reset leaves partitions 4 to 7 masked, clamped and in reset
  task automatic power_up(input string what);
    apb_write(REG_CLAMP, 32'h0);
    apb_expect(REG_STATUS, 32'h0000_0F00, 32'h0000_FF00);
    apb_write(REG_SOFT_RESET, 32'h0);
    apb_poll(REG_STATUS, STATUS_INIT_DONE, STATUS_INIT_DONE, 40, {what, ": init done"});
    apb_write(REG_CONTROL, 32'h1);
    wait_cycles(4);
    hold_quiet = 1'b1;
    apb_poll(REG_STATUS, STATUS_PATH_EMPTY, STATUS_PATH_EMPTY, 100, {what, ": path empty"});
    apb_write(REG_FLUSH, 32'h0F);
    apb_poll(REG_STATUS, STATUS_PATH_EMPTY | 32'h0F, STATUS_PATH_EMPTY | 32'h0F, 100,
             {what, ": flush of partitions 0 to 3"});
    apb_write(REG_POWER_MASK, 32'h0);
    apb_poll(REG_STATUS, 32'h0, STATUS_MASK_EFFECTIVE, 20, {what, ": mask cleared"});
    bench_mask = 1'b0;
    apb_write(REG_FLUSH, 32'h0);
    hold_quiet = 1'b0;
    apb_write(REG_CONTROL, 32'h0);
    @(negedge clk);
  endtask

  task automatic power_down(input string what);
    apb_write(REG_CONTROL, 32'h1);
    wait_cycles(4);
    hold_quiet = 1'b1;
    apb_poll(REG_STATUS, STATUS_PATH_EMPTY, STATUS_PATH_EMPTY, 100, {what, ": path empty"});
    apb_write(REG_FLUSH, 32'hF0);
    apb_poll(REG_STATUS, STATUS_PATH_EMPTY | 32'hF0, STATUS_PATH_EMPTY | 32'hF0, 100,
             {what, ": flush of partitions 4 to 7"});
    apb_write(REG_POWER_MASK, 32'h1);
    apb_poll(REG_STATUS, STATUS_MASK_EFFECTIVE, STATUS_MASK_EFFECTIVE, 20, {what, ": mask set"});
    bench_mask = 1'b1;
    apb_write(REG_FLUSH, 32'h0);
    hold_quiet = 1'b0;
    apb_write(REG_CONTROL, 32'h0);
    apb_write(REG_CLAMP, 32'h1);
    apb_write(REG_SOFT_RESET, 32'hF0);
    @(negedge clk);
  endtask

  task automatic write_tick(input int period);
    apb_write(REG_TICK_PERIOD, period);
    @(negedge clk);
  endtask

  // runs

  task automatic test_workload();
    int first;
    int member;
    int connection;
    int psn;
    int rounds;
    int measured;
    longint window_start;
    longint window_end;
    realtime start_time;
    realtime end_time;
    int spread;

    // partitions 4 to 7 off, their connections hashed onto 0 to 3
    spread = PARTITIONS;
    if ($test$plusargs("masked")) begin
      power_down("masked workload");
      spread = PARTITIONS / 2;
    end

    // A gap lives one round (512 cycles, 256 when masked) and must not expire before 600,
    // so every context in use is checked against early expiry and early freeing.
    write_tick(300);
    rounds = 10;
    minimum_frames = 1'b1;
    first = connection_count;
    for (int index = 0; index < spread * CONTEXTS; index++)
      void'(add_connection(index % PARTITIONS, ((index / spread) / 2) * 4 + (index % 4), 0));

    measured = 0;
    for (int round = 0; round <= rounds; round++) begin
      for (int index = 0; index < spread * CONTEXTS; index++) begin
        connection = first + index;
        member = index / spread;
        if (member % 2 == 0)
          psn = round ^ 1;
        else if (round == 0)
          psn = 0;
        else
          psn = round % 2 ? round + 1 : round - 1;
        if (round == rounds && member % 2 == 0)
          continue;
        if (round == 2 && index == 0)
          start_time = $realtime;
        offer(new_descriptor(connection, psn), EXPECT_RELEASE, psn, 1'b0, 1'b0);
        if (round >= 2 && round < rounds) begin
          if (measured == 0)
            window_start = cycle;
          window_end = cycle;
          measured++;
        end
        if (round == rounds - 1 && index == spread * CONTEXTS - 1)
          end_time = $realtime;
      end
    end
    $display("FIGURE ingress_rate %0.4f", real'(measured) / real'(window_end - window_start + 1));
    $display("FIGURE window_start_ns %0.1f", start_time);
    $display("FIGURE window_end_ns %0.1f", end_time);
    wait_drain(4000, "workload");
    $display("FIGURE cycles %0d", cycle);
    expect_counters(0, 0, 0, 0);
  endtask

  task automatic test_latency();
    int single [PARTITIONS];
    int stream [PARTITIONS];
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      stream[partition] = add_connection(partition, 11 + partition, 0);
      send_psn(stream[partition], 0, EXPECT_RELEASE);
      wait_drain(100, "single descriptor");
      single[partition] = latency_last;
      note($sformatf("partition %0d: latency %0d cycles", partition, latency_last));
    end

    // back-to-back in-order stream, every descriptor must cut through
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int psn = 1; psn <= 24; psn++)
        send_psn(stream[partition], psn, EXPECT_RELEASE);
      wait_drain(200, "in-order stream");
      for (int handle = next_handle - 24; handle < next_handle; handle++)
        if (exit_cycle[handle] - sent_cycle[handle] != single[partition])
          fail($sformatf("partition %0d psn %0d took %0d cycles, a single descriptor %0d",
                         partition, psn_of(sent_desc[handle]),
                         exit_cycle[handle] - sent_cycle[handle], single[partition]));
    end

    // streams into every partition at once
    for (int psn = 25; psn <= 40; psn++)
      for (int partition = 0; partition < PARTITIONS; partition++)
        send_psn(stream[partition], psn, EXPECT_RELEASE);
    wait_drain(300, "streams into every partition");
    $display("FIGURE latency_max %0d", latency_max);
    if (latency_max > 20)
      fail($sformatf("in-order latency %0d cycles exceeds 20", latency_max));
    expect_counters(0, 0, 0, 0);
    cached_contexts();
    stream_across_wrap();
  endtask

  // Four new connections per partition take the four entries of its context cache. In each
  // of them, psn 3 enters in the cycle that the cut-through of psn 1 moves the head, so it
  // is one ahead of the new head and must wait for psn 2.
  task automatic cached_contexts();
    int members [PARTITIONS][4];
    write_tick(16);
    apb_poll(REG_STATUS, 32'hFF, 32'hFF, 40, "latency streams aged out");
    write_tick(TICK_RESET);
    for (int index = 0; index < 4; index++)
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        members[partition][index] = add_connection(partition, 40 + index, 0);
        send_psn(members[partition][index], 0, EXPECT_RELEASE);
      end
    wait_drain(100, "four connections per partition");

    for (int index = 0; index < 4; index++)
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        send_psn(members[partition][index], 1, EXPECT_RELEASE);
        send_psn(members[partition][index], 3, EXPECT_RELEASE);
        send_psn(members[partition][index], 2, EXPECT_RELEASE);
      end
    wait_drain(300, "store behind a cut-through");
    expect_counters(0, 0, 0, 0);
  endtask

  // Four new connections per partition start at psn 2^24 - 32, so each context begins behind
  // a gap of WINDOW/2 that the ninth descriptor skips. The rest of each burst follows back to
  // back while the head moves and crosses the wrap. The cached contexts are aged out first, so
  // that the four connections of a partition take the four entries of its context cache.
  task automatic stream_across_wrap();
    localparam int LENGTH = 48;
    int members [PARTITIONS][4];
    int psn;
    write_tick(16);
    apb_poll(REG_STATUS, 32'hFF, 32'hFF, 40, "cached contexts aged out");
    write_tick(TICK_RESET);

    for (int index = 0; index < 4; index++)
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        members[partition][index] = add_connection(partition, 48 + index, PSN_MOD - 32);
        for (int rank = 0; rank < LENGTH; rank++) begin
          psn = (PSN_MOD - 32 + rank) & (PSN_MOD - 1);
          offer(new_descriptor(members[partition][index], psn), EXPECT_RELEASE, rank, 1'b0, 1'b0);
        end
      end
    wait_drain(600, "in-order streams across the psn wrap");

    for (int index = 0; index < 4; index++)
      for (int partition = 0; partition < PARTITIONS; partition++)
        if (released_count[members[partition][index]] != LENGTH)
          fail($sformatf("partition %0d connection %0d released %0d of %0d across the psn wrap",
                         partition, members[partition][index],
                         released_count[members[partition][index]], LENGTH));
    expect_counters(0, 0, 0, 4 * PARTITIONS);
  endtask

  task automatic test_random();
    localparam int SLOTS = 3;
    int tick;
    int target;
    int first;
    int count;
    int losses;
    int copies;
    int ambiguous;
    int burst_connection [SLOTS];
    int burst_length [SLOTS];
    int burst_position [SLOTS];
    int burst_psn [SLOTS][10];
    bit burst_copy [SLOTS][10];
    longint burst_start [SLOTS];
    bit burst_open [SLOTS];
    int slot;
    int connection;
    int fresh;
    int lost;
    int swap;
    int temporary_psn;
    bit temporary_copy;
    bit near_wrap;
    int handle;
    int sent;
    logic [31:0] gap_skips;

    tick = 64;
    target = 5000;
    if (seed % 2 == 0) begin
      tick = 32;
      out_percent = 70;
      credit_percent = 60;
    end else begin
      out_percent = 85;
      credit_percent = 80;
    end
    write_tick(tick);
    set_ready(READY_RANDOM, READY_RANDOM, 0);

    first = connection_count;
    count = 20 * PARTITIONS;
    for (int index = 0; index < count; index++)
      void'(add_connection(index % PARTITIONS, 40 + index / PARTITIONS,
                           WINDOW + random_below(PSN_MOD - 2 * WINDOW)));
    for (int partition = 0; partition < PARTITIONS; partition++)
      void'(add_connection(partition, 100, PSN_MOD - 20 - 9 * partition));
    count += PARTITIONS;

    losses = 0;
    copies = 0;
    ambiguous = 0;
    sent = 0;
    for (int index = 0; index < SLOTS; index++)
      burst_open[index] = 1'b0;
    while (sent < target || burst_open[0] || burst_open[1] || burst_open[2]) begin
      // open a burst of up to four psns, some lost, some repeated, in a random order
      slot = random_below(SLOTS);
      if (!burst_open[slot] && sent < target) begin
        connection = first + random_below(count);
        for (int other = 0; other < SLOTS; other++)
          if (burst_open[other] && burst_connection[other] == connection)
            connection = -1;
        fresh = 1 + random_below(4);
        while (connection >= 0 && fresh > 0 && !may_introduce(connection, fresh))
          fresh--;

        // after the wrap a restarted context would take head 0, so stop short of psn 8
        if (connection >= 0 && next_psn[connection] < WINDOW
            && next_psn[connection] + fresh > WINDOW / 2)
          fresh = 0;
        if (connection >= 0 && fresh > 0) begin
          near_wrap = next_psn[connection] + fresh > PSN_MOD - 1 || next_psn[connection] < WINDOW;
          lost = fresh > 1 && !near_wrap && chance(5) ? random_below(fresh) : -1;
          burst_length[slot] = 0;
          for (int index = 0; index < fresh; index++) begin
            if (index == lost) begin
              psn_state[connection][next_psn[connection] & 63] = 2;
              losses++;
            end else begin
              psn_state[connection][next_psn[connection] & 63] = 1;
              burst_psn[slot][burst_length[slot]] = next_psn[connection];
              burst_copy[slot][burst_length[slot]] = 1'b0;
              burst_length[slot]++;
            end
            next_psn[connection] = (next_psn[connection] + 1) & (PSN_MOD - 1);
          end
          for (int index = burst_length[slot] - 1; index > 0 && !near_wrap; index--) begin
            swap = random_below(index + 1);
            temporary_psn = burst_psn[slot][index];
            burst_psn[slot][index] = burst_psn[slot][swap];
            burst_psn[slot][swap] = temporary_psn;
          end
          if (chance(12)) begin
            swap = random_below(burst_length[slot]);
            burst_psn[slot][burst_length[slot]] = burst_psn[slot][swap];
            burst_copy[slot][burst_length[slot]] = 1'b1;
            burst_length[slot]++;
            copies++;
          end
          burst_connection[slot] = connection;
          burst_position[slot] = 0;
          burst_open[slot] = 1'b1;
          burst_start[slot] = -1;
        end
      end

      // send the next member of an open burst
      slot = random_below(SLOTS);
      if (burst_open[slot]) begin
        connection = burst_connection[slot];
        temporary_psn = burst_psn[slot][burst_position[slot]];
        temporary_copy = burst_copy[slot][burst_position[slot]];
        handle = next_handle;
        offer(new_descriptor(connection, temporary_psn),
              temporary_copy ? EXPECT_RETURN : EXPECT_RELEASE, -1, temporary_copy, 1'b1);
        sent++;
        if (burst_start[slot] < 0)
          burst_start[slot] = sent_cycle[handle];
        else if (sent_cycle[handle] - burst_start[slot] > 2 * tick - 30) begin
          sent_expect[handle] = EXPECT_EITHER;
          sent_loose[handle] = 1'b1;
          ambiguous++;
        end
        burst_position[slot]++;
        if (burst_position[slot] == burst_length[slot])
          burst_open[slot] = 1'b0;
      end else begin
        @(negedge clk);
      end
    end

    set_ready(READY_HIGH, READY_HIGH, 0);
    wait_drain(3 * (3 * tick + DUE_WAIT_CYCLES) + 400, "random traffic");
    $display("FIGURE random_descriptors %0d", sent);
    $display("FIGURE random_losses %0d", losses);
    $display("FIGURE random_duplicates %0d", copies);
    $display("FIGURE random_ambiguous %0d", ambiguous);
    if (ambiguous == 0)
      expect_counters(returned_total, 0, 0, -1);
    else
      expect_counters(-1, -1, -1, -1);
    expect_returns_add_up();
    apb_read(REG_GAP_SKIPS, gap_skips);
    $display("FIGURE random_gap_skips %0d", gap_skips);
    if (losses > 0 && gap_skips == 0)
      fail("psns were lost but no gap was skipped");
  endtask

  task automatic burst_into(input int partition, input int tick, input int skips_before,
                            output real rate, output real rate_overall, output int expiry);
    int first;
    int lossy;
    int flooders;
    int connection;
    int arrivals;
    int measured;
    int flood_first;
    longint phase_start;
    longint window_start;
    longint window_end;
    int gap_handle;
    longint skip_seen;
    bit gap_sent;
    logic [31:0] gap_skips;

    first = connection_count;
    for (int index = 0; index < CONTEXTS; index++)
      void'(add_connection(partition, index / 2, 0));
    lossy = first + CONTEXTS - 1;
    flooders = 16;

    // fill every context of the partition
    for (int index = 0; index < CONTEXTS; index++)
      send_next(first + index);
    send_next(lossy);
    wait_drain(600, "allocation of every context");

    // one arrival per cycle into the partition, psn 2 of one connection lost a tick later
    phase_start = cycle;
    flood_first = next_handle;
    arrivals = 0;
    gap_sent = 1'b0;
    skip_seen = 0;
    while (cycle - phase_start < 5 * tick + DUE_WAIT_CYCLES + 100) begin
      if (!gap_sent && cycle - phase_start >= tick + 20) begin
        psn_state[lossy][2] = 2;
        next_psn[lossy] = 3;
        gap_handle = next_handle;
        send_next(lossy);
        send_next(lossy);
        gap_sent = 1'b1;
        fork
          begin
            apb_read(REG_GAP_SKIPS, gap_skips);
            while (gap_skips == skips_before
                   && cycle - phase_start < 5 * tick + DUE_WAIT_CYCLES + 100)
              apb_read(REG_GAP_SKIPS, gap_skips);
            if (gap_skips != skips_before)
              skip_seen = cycle;
          end
        join_none
      end
      connection = first + (arrivals % flooders);
      if (!may_introduce(connection, 1)) begin
        fail("flood connection blocked by its own outstanding descriptors");
        break;
      end
      send_next(connection);
      arrivals++;
    end
    wait_cycles(100);

    // rate over the cycles that no age tick can reach
    measured = 0;
    window_start = phase_start + 16;
    window_end = phase_start + 2 * tick - 40;
    for (int handle = flood_first; handle < next_handle; handle++)
      if (sent_cycle[handle] >= window_start && sent_cycle[handle] < window_end)
        measured++;
    rate = real'(measured) / real'(window_end - window_start);
    rate_overall = real'(next_handle - flood_first)
                   / real'(sent_cycle[next_handle - 1] - phase_start);
    if (measured != window_end - window_start)
      fail($sformatf("partition %0d took %0d arrivals in %0d cycles", partition, measured,
                     window_end - window_start));

    // the gap expired within its bound while the partition was busy
    expiry = int'(skip_seen - sent_cycle[gap_handle]);
    if (skip_seen == 0)
      fail($sformatf("the gap in partition %0d did not expire during the burst", partition));
    else if (expiry < 2 * tick || expiry > 3 * tick + EXPIRY_CYCLES + 150)
      fail($sformatf("gap skip in partition %0d seen %0d cycles after psn 3, expected %0d to %0d",
                     partition, expiry, 2 * tick, 3 * tick + EXPIRY_CYCLES + 150));

    // idle contexts were freed meanwhile, new connections find room
    for (int index = 0; index < 40; index++) begin
      connection = add_connection(partition, 64 + index, 0);
      send_next(connection);
    end
    wait_drain(400, "burst");
  endtask

  // One connection streams without a break, so that the connection beside it in its
  // table set ages out but cannot be freed while their set is always in the lookup,
  // and another sends every 16 cycles, so that its context stays in use without
  // becoming due. Every other context of the partition must still be freed by age,
  // so 40 new connections sent during the streams all find a context.
  task automatic age_past_pinned(input int partition, input int tick);
    int first;
    int streamer;
    int keeper;
    int psn;
    int fresh;
    longint start;
    first = connection_count;
    for (int index = 0; index < CONTEXTS; index++)
      void'(add_connection(partition, index / 2, 0));
    for (int index = 0; index < CONTEXTS; index++)
      send_psn(first + index, 0, EXPECT_RELEASE);
    wait_drain(400, "allocation of every context");

    streamer = first + 35;
    keeper = first + 29;
    psn = 1;
    fresh = 0;
    start = cycle;
    while (fresh < 40) begin
      send_psn(streamer, psn, EXPECT_RELEASE);
      if (psn % 8 == 0) begin
        send_psn(keeper, psn / 8, EXPECT_RELEASE);
      end else if (psn % 4 == 2 && cycle - start > 3 * tick + 8 * CONTEXTS) begin
        send_psn(add_connection(partition, 64 + fresh, 0), 0, EXPECT_RELEASE);
        fresh++;
      end else begin
        @(negedge clk);
      end
      psn++;
    end
    wait_drain(400, "new connections beside a pinned context");
  endtask

  // Every context of two partitions holds one descriptor at slot 6 behind a gap, so that
  // no window is empty until its gap expires, and the idle age must not count until then.
  // A copy of each descriptor, sent one tick period after it has left, must find its
  // context and be returned, because the context has been empty for less than two tick
  // periods.
  task automatic idle_behind_gap(input int tick, output int copies);
    int partitions [2];
    int first;
    int count;
    int chosen;
    int waiting;
    int original [2 * CONTEXTS];
    bit copied [2 * CONTEXTS];
    longint start;
    partitions = '{0, 5};
    count = 2 * CONTEXTS;
    write_tick(tick);
    first = connection_count;
    for (int index = 0; index < count; index++)
      void'(add_connection(partitions[index % 2], index / 4, 0));
    for (int index = 0; index < count; index++) begin
      original[index] = next_handle;
      copied[index] = 1'b0;
      send_psn(first + index, 6, EXPECT_RELEASE);
    end

    waiting = count;
    start = cycle;
    while (waiting > 0 && cycle - start < 5 * tick) begin
      chosen = -1;
      for (int index = 0; index < count && chosen < 0; index++)
        if (!copied[index] && sent_state[original[index]] == STATE_DONE
            && cycle - exit_cycle[original[index]] >= tick)
          chosen = index;
      if (chosen >= 0) begin
        send_psn(first + chosen, 6, EXPECT_RETURN);
        copied[chosen] = 1'b1;
        waiting--;
      end else begin
        @(negedge clk);
      end
    end
    if (waiting > 0)
      fail($sformatf("%0d descriptors behind a gap never left", waiting));
    wait_drain(400, "copies of descriptors released by gap expiry");
    copies = count;
  endtask

  // A new connection installs into way 1 of a set whose way 0 holds an older connection,
  // behind one to three other new connections whose installs fill the table write buffer.
  // A copy from the older connection reaches the lookup 0 to 4 cycles later, while the
  // install still waits in the buffer, and must hit its own context.
  task automatic copy_behind_install(output int copies);
    int partitions [2];
    int older [15];
    int filler;
    int trial;
    partitions = '{2, 6};
    copies = 0;
    foreach (partitions[index]) begin
      for (int set = 0; set < 15; set++) begin
        older[set] = add_connection(partitions[index], 104 + set, 0);
        for (int psn = 0; psn < 4; psn++)
          send_psn(older[set], psn, EXPECT_RELEASE);
      end
      wait_drain(200, "connections in way 0");
      wait_cycles(8);
      filler = 0;
      trial = 0;
      for (int fillers = 1; fillers <= 3; fillers++) begin
        for (int delay = 0; delay < 5; delay++) begin
          for (int count = 0; count < fillers; count++) begin
            send_psn(add_connection(partitions[index], 40 + filler / 2, 0), 0, EXPECT_RELEASE);
            filler++;
          end
          send_psn(add_connection(partitions[index], 104 + trial, 0), 0, EXPECT_RELEASE);
          wait_cycles(delay);
          send_psn(older[trial], 1, EXPECT_RETURN);
          send_psn(older[trial], 4, EXPECT_RELEASE);
          copies++;
          trial++;
          wait_drain(100, "copy behind an install in the other way");
          wait_cycles(8);
        end
      end
    end
  endtask

  // A context freed by age in the cycle before another allocation must become free again.
  // New connections allocate every other cycle while context 0 ages out, then a connection
  // takes way 0 of the set that context 0 held and sends in order for eight tick periods.
  // Its context must last throughout, so no gap is skipped and a copy of one of its
  // released descriptors is returned.
  task automatic free_beside_allocation(input int tick, input int skips, output int copies);
    int partitions [4];
    int aged;
    int keeper;
    partitions = '{1, 3, 4, 7};
    write_tick(tick);
    copies = 0;
    foreach (partitions[index]) begin
      aged = add_connection(partitions[index], 90, 0);
      send_psn(aged, 0, EXPECT_RELEASE);
      wait_cycles(2 * tick - 8);
      for (int count = 0; count < 60; count++) begin
        send_psn(add_connection(partitions[index], 60 + count / 2, 0), 0, EXPECT_RELEASE);
        @(negedge clk);
      end
      keeper = add_connection(partitions[index], 90, 0);
      for (int psn = 0; psn < tick; psn++) begin
        send_psn(keeper, psn, EXPECT_RELEASE);
        wait_cycles(7);
      end
      send_psn(keeper, 1, EXPECT_RETURN);
      copies++;
      wait_drain(200, "copy after a context freed beside an allocation");
    end
    apb_expect(REG_GAP_SKIPS, skips);
  endtask

  task automatic test_burst();
    int partitions [3];
    real rate;
    real rate_overall;
    int expiry;
    real rate_lowest;
    real overall_lowest;
    int expiry_longest;
    int skips;
    int copies;
    int more_copies;

    // idle ages and the table write buffer on fresh partitions, then every context freed by age
    idle_behind_gap(1024, copies);
    skips = copies;
    copy_behind_install(more_copies);
    copies += more_copies;
    free_beside_allocation(64, skips, more_copies);
    copies += more_copies;
    write_tick(32);
    apb_poll(REG_STATUS, 32'hFF, 32'hFF, 20, "contexts freed by age");

    partitions = '{2, 6, 7};
    write_tick(32);
    foreach (partitions[index])
      age_past_pinned(partitions[index], 32);
    wait_cycles(3 * (3 * 32 + 8 * CONTEXTS));

    write_tick(128);
    rate_lowest = 1.0;
    overall_lowest = 1.0;
    expiry_longest = 0;
    foreach (partitions[index]) begin
      burst_into(partitions[index], 128, skips + index, rate, rate_overall, expiry);
      note($sformatf("partition %0d: rate %0.4f, overall %0.4f, gap skip after %0d cycles",
                     partitions[index], rate, rate_overall, expiry));
      if (rate < rate_lowest)
        rate_lowest = rate;
      if (rate_overall < overall_lowest)
        overall_lowest = rate_overall;
      if (expiry > expiry_longest)
        expiry_longest = expiry;
    end
    $display("FIGURE burst_rate %0.4f", rate_lowest);
    $display("FIGURE burst_rate_overall %0.4f", overall_lowest);
    $display("FIGURE gap_expiry_cycles %0d", expiry_longest);
    expect_counters(copies, 0, 0, skips + 3);
    skip_to_every_slot(copies, skips + 3);
  endtask

  // A lone descriptor in every slot of the window, in every partition, is reached by its gap's
  // expiry: PSN 1 to 15 behind a head of 0, and PSN 16 to 30 behind a head of 15, where the skip
  // finds no held slot above the head and wraps to the lowest held slot of the row.
  task automatic skip_to_every_slot(input int duplicates, input int gap_skips);
    int member;
    int lone;
    write_tick(24);
    apb_poll(REG_STATUS, 32'hFF, 32'hFF, 20, "contexts freed by age before the slot skips");
    @(negedge clk);
    lone = 0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int slot = 1; slot < WINDOW; slot++) begin
        member = add_connection(partition, 100 + slot, 0);
        offer(new_descriptor(member, slot), EXPECT_RELEASE, 0, 1'b0, 1'b0);
        lone++;
      end
      for (int slot = 0; slot < WINDOW - 1; slot++) begin
        member = add_connection(partition, 116 + slot % 12, 0);
        for (int psn = 0; psn < WINDOW - 1; psn++)
          offer(new_descriptor(member, psn), EXPECT_RELEASE, psn, 1'b0, 1'b0);
        offer(new_descriptor(member, WINDOW + slot), EXPECT_RELEASE, WINDOW - 1, 1'b0, 1'b0);
        lone++;
      end
    end
    wait_drain(3000, "lone descriptors in every slot");
    expect_counters(duplicates, 0, 0, gap_skips + lone);
  endtask

  task automatic test_resets();
    int first;
    int fresh;
    logic [31:0] value;
    int waited;
    bit done;
    bit taken;

    write_tick(24);
    first = connection_count;
    for (int index = 0; index < 16; index++)
      void'(add_connection(index % PARTITIONS, 20 + index, WINDOW + 3 * index));
    fresh = add_connection(5, 60, 0);
    set_ready(READY_RANDOM, READY_RANDOM, 0);
    out_percent = 90;
    credit_percent = 90;
    start_traffic(first, 16, 0);
    wait_cycles(300);

    // core reset alone, with an apb read in flight and a descriptor offered during it
    stop_traffic();
    done = 1'b0;
    taken = 1'b0;
    fork
      begin
        apb_read(REG_TICK_PERIOD, value);
        done = 1'b1;
      end
    join_none
    wait_cycles(14);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    loss_partitions = '1;
    lose_outstanding('1);
    fork
      begin
        wait_cycles(5);
        send_psn(fresh, 0, EXPECT_RELEASE);
        taken = 1'b1;
      end
    join_none
    wait_cycles(5);
    core_quiet = 1'b1;
    confirm_lost();
    loss_partitions = '0;
    wait_cycles(40);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    note("core reset released");
    clear_tallies();
    wait_cycles(2);
    core_quiet = 1'b0;
    bench_mask = 1'b1;
    waited = 0;
    while ((!done || !taken) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!done)
      fail("apb access in flight at the core reset never completed");
    else if (value !== 32'h18 && value !== TICK_RESET)
      fail($sformatf("TICK_PERIOD reads %h across the core reset", value));
    if (!taken)
      fail("descriptor offered during the core reset was never taken");
    write_tick(24);
    start_traffic(first, 16, 0);
    wait_cycles(400);

    // apb reset alone, during a write
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = REG_TICK_PERIOD;
    apb_pwdata = 32'h0123;
    @(negedge pclk);
    apb_penable = 1'b1;
    #3.0;
    presetn = 1'b0;
    for (int beat = 0; beat < 10; beat++) begin
      @(negedge pclk);
      if (apb_pready === 1'b1 && apb_psel === 1'b1) begin
        if (beat >= 3)
          fail("apb access completed while the apb side was in reset");
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #2.0;
    presetn = 1'b1;
    note("apb reset released");
    apb_read(REG_TICK_PERIOD, value);
    if (value !== 32'h18 && value !== 32'h123)
      fail($sformatf("TICK_PERIOD reads %h after an abandoned write of 123 over 18", value));
    apb_expect(REG_ID, ID_VALUE);
    write_tick(24);
    wait_cycles(200);

    // soft reset of partition 3 alone
    loss_partitions = 8'h08;
    lose_outstanding(8'h08);
    apb_write(REG_SOFT_RESET, 32'h08);
    apb_expect(REG_STATUS, 32'h0, 32'h0000_0800);
    apb_expect(REG_SOFT_RESET, 32'h08);
    wait_cycles(4);
    loss_partitions = '0;
    apb_write(REG_SOFT_RESET, 32'h00);
    apb_poll(REG_STATUS, 32'h0000_0800, 32'h0000_0800, 40, "partition 3 init after soft reset");
    wait_cycles(400);

    stop_traffic();
    set_ready(READY_HIGH, READY_HIGH, 0);
    wait_drain(3 * (3 * 24 + DUE_WAIT_CYCLES) + 400, "traffic after the resets");
    expect_counters(0, 0, 0, -1);
  endtask

  task automatic test_power();
    int first;
    int tick;

    tick = 24;
    write_tick(tick);
    first = connection_count;
    for (int index = 0; index < 24; index++)
      void'(add_connection(index % PARTITIONS, 8 * (index % PARTITIONS) + index / PARTITIONS,
                           WINDOW + 3 * index));
    set_ready(READY_RANDOM, READY_RANDOM, 0);
    out_percent = 90;
    credit_percent = 90;

    // out of reset every connection runs on partitions 0 to 3
    start_traffic(first, 24, 1);
    wait_cycles(300);
    apb_expect(REG_STATUS, STATUS_MASK_EFFECTIVE, STATUS_MASK_EFFECTIVE | 32'h0000_F0F0);
    power_up("first power up");
    note("partitions 4 to 7 on");
    wait_cycles(300);
    apb_expect(REG_STATUS, 32'h0, STATUS_MASK_EFFECTIVE | 32'h0000_00F0);

    // a mask request is not taken while traffic flows
    apb_write(REG_POWER_MASK, 32'h1);
    wait_cycles(100);
    apb_expect(REG_STATUS, 32'h0, STATUS_MASK_EFFECTIVE);

    // nor while the path is not empty
    set_ready(READY_LOW, READY_HIGH, 0);
    wait_cycles(60);
    apb_write(REG_CONTROL, 32'h1);
    wait_cycles(4);
    hold_quiet = 1'b1;
    apb_expect(REG_STATUS, 32'h0, STATUS_PATH_EMPTY | STATUS_MASK_EFFECTIVE);
    apb_write(REG_POWER_MASK, 32'h0);
    set_ready(READY_RANDOM, READY_RANDOM, 0);
    hold_quiet = 1'b0;
    apb_write(REG_CONTROL, 32'h0);
    apb_expect(REG_STATUS, 32'h0, STATUS_MASK_EFFECTIVE);
    wait_cycles(200);

    // power down under traffic, the clamped partitions read 0
    power_down("power down");
    note("partitions 4 to 7 off");
    apb_expect(REG_STATUS, 32'h0000_0F00, 32'h0000_FFF0);
    wait_cycles(500);
    apb_expect(REG_STATUS, STATUS_MASK_EFFECTIVE | 32'h0000_0F00,
               STATUS_MASK_EFFECTIVE | 32'h0000_FFF0);

    // power up again
    power_up("second power up");
    note("partitions 4 to 7 on");
    wait_cycles(500);
    apb_expect(REG_STATUS, 32'h0000_FF00, STATUS_MASK_EFFECTIVE | 32'h0000_FFF0);

    stop_traffic();
    set_ready(READY_HIGH, READY_HIGH, 0);
    wait_drain(3 * (3 * tick + DUE_WAIT_CYCLES) + 400, "traffic after power up");
    expect_counters(0, 0, 0, -1);
  endtask

  // egress stopped for 10 to 59 cycles at a time, open for 1 to 12
  task automatic stop_and_go();
    while (stopping) begin
      out_mode = READY_LOW;
      wait_cycles(10 + random_below(50));
      out_mode = READY_HIGH;
      wait_cycles(1 + random_below(12));
    end
    out_mode = READY_HIGH;
  endtask

  // Six connections a partition, each in its own set, so that every descriptor must
  // leave. A context that ages out or is flushed is allocated afresh by the next
  // arrival, often for another connection, which must not change the key of a
  // release still waiting behind the stopped egress.
  task automatic free_behind_stops(input int steps);
    int first;
    int connection;
    first = connection_count;
    for (int index = 0; index < 6 * PARTITIONS; index++)
      void'(add_connection(index % PARTITIONS, 36 + index / PARTITIONS, WINDOW + 40 * index));
    stopping = 1'b1;
    fork
      stop_and_go();
    join_none
    for (int step = 0; step < steps; step++) begin
      connection = first + random_below(6 * PARTITIONS);
      if (may_introduce(connection, 1))
        send_next(connection);
      else
        @(negedge clk);
      wait_cycles(random_below(3));
    end
    stopping = 1'b0;
    wait_cycles(72);
    wait_drain(2000, "freeing behind a stopped egress");
  endtask

  // With the egress stopped and the partition flushing, a connection streams from PSN 0
  // until its last descriptor is the first that finds no release credit, while the
  // release engine keeps reading its context every other cycle. A new connection
  // follows a few cycles later. The context must not be freed and given to the
  // newcomer before that descriptor has left, or the descriptor would leave with the
  // newcomer's key. The stream length is swept to find the first descriptor without a
  // credit, and one idle cycle after the first descriptor shifts the engine's phase.
  task automatic flush_behind_credit(input int partition, input int length, input bit gap);
    int stream;
    set_ready(READY_LOW, READY_HIGH, 0);
    stream = add_connection(partition, 121, 0);
    send_psn(stream, 0, EXPECT_RELEASE);
    if (gap)
      @(negedge clk);
    for (int psn = 1; psn < length; psn++)
      send_psn(stream, psn, EXPECT_RELEASE);
    wait_cycles(6);
    send_psn(add_connection(partition, 122, 0), 0, EXPECT_RELEASE);
    wait_cycles(20);
    set_ready(READY_HIGH, READY_HIGH, 0);
    wait_drain(400, "flush behind the last release credit");
  endtask

  // Eight connections take a context each just after the tick period is written, so that
  // they age out together about three tick periods later, while 24 new connections install
  // into the table write buffer back to back. A copy of each new connection's first
  // descriptor follows well within two tick periods, so it must find that connection's
  // context and come back as a duplicate. The aged connections send again once they have
  // been freed, and whatever context a copy then meets, a release must carry its own key.
  task automatic free_among_installs(input int partition, input int tick);
    localparam int AGED = 8;
    localparam int FRESH = 24;
    int aged [AGED];
    int fresh [FRESH];
    int fresh_handle [FRESH];
    longint start;
    empty_partitions("before freeing among installs");
    write_tick(tick);
    start = cycle;
    for (int index = 0; index < AGED; index++) begin
      aged[index] = add_connection(partition, index, 0);
      send_psn(aged[index], 0, EXPECT_RELEASE);
    end

    // installs from a little before the third tick on
    while (cycle - start < 3 * tick - 10)
      @(negedge clk);
    for (int index = 0; index < FRESH; index++) begin
      fresh[index] = add_connection(partition, AGED + index, 0);
      fresh_handle[index] = next_handle;
      send_psn(fresh[index], 0, EXPECT_RELEASE);
    end
    for (int index = 0; index < FRESH; index++) begin
      if (cycle - sent_cycle[fresh_handle[index]] > 2 * tick - 16)
        fail($sformatf("copy of connection %0d sent %0d cycles after psn 0, too late to judge",
                       fresh[index], cycle - sent_cycle[fresh_handle[index]]));
      send_psn(fresh[index], 0, EXPECT_RETURN);
    end

    while (cycle - start < 7 * tick)
      @(negedge clk);
    for (int index = 0; index < AGED; index++) begin
      send_psn(aged[index], 0, EXPECT_EITHER);
      sent_loose[next_handle - 1] = 1'b1;
    end
    wait_drain(400, "freeing among table installs");
  endtask

  // A new connection installs behind three others, so that its install waits in the table
  // write buffer while another connection streams in order. The egress is stopped for 80
  // cycles, and a copy of the new connection's first descriptor is the last arrival. The
  // stream length is swept so that in some trial the window stage fills just as the copy
  // reaches its decision, and the install is written to the table while the copy waits
  // there. The copy must find the install and come back as a duplicate.
  task automatic copy_behind_stalled_install(input int partition, input int first_set,
                                             input int length);
    int stream;
    int fresh [4];
    stream = add_connection(partition, first_set, 0);
    send_psn(stream, 0, EXPECT_RELEASE);
    wait_cycles(20);
    for (int index = 0; index < 4; index++)
      fresh[index] = add_connection(partition, first_set + 1 + index, 0);
    set_ready(READY_LOW, READY_HIGH, 80);
    foreach (fresh[index])
      send_psn(fresh[index], 0, EXPECT_RELEASE);
    for (int psn = 1; psn <= length; psn++)
      send_psn(stream, psn, EXPECT_RELEASE);
    send_psn(fresh[3], 0, EXPECT_RETURN);
    wait_drain(400, "copy behind a stalled install");
  endtask

  task automatic table_buffer_trials();
    free_among_installs(1, 64);
    free_among_installs(6, 64);
    empty_partitions("before the copies behind stalled installs");
    write_tick(TICK_RESET);
    for (int length = 12; length <= 32; length++)
      copy_behind_stalled_install(length % PARTITIONS, 5 * (length - 12), length);
  endtask

  // With FLUSH set for a partition, one connection streams into it in order while three
  // others each hold one descriptor behind a gap. The flush must skip those gaps and release
  // the held descriptors while the stream goes on, rather than once it has stopped.
  task automatic flush_beside_stream(input int partition);
    localparam int LENGTH = 150;
    int stream;
    int held [3];
    bit streaming;
    longint last_sent;
    empty_partitions("before the flush beside a stream");
    write_tick(TICK_RESET);
    stream = add_connection(partition, 60, 0);
    send_psn(stream, 0, EXPECT_RELEASE);
    foreach (held[index]) begin
      held[index] = next_handle;
      send_psn(add_connection(partition, 61 + index, 0), 5, EXPECT_RELEASE);
    end
    wait_cycles(20);

    streaming = 1'b1;
    fork
      begin
        for (int psn = 1; psn <= LENGTH; psn++) begin
          send_psn(stream, psn, EXPECT_RELEASE);
          @(negedge clk);
        end
        last_sent = cycle;
        streaming = 1'b0;
      end
    join_none
    wait_cycles(10);
    apb_write(REG_FLUSH, 32'(1) << partition);
    while (streaming)
      @(negedge clk);
    apb_write(REG_FLUSH, 32'h0);
    wait_drain(400, "flush beside a stream");
    foreach (held[index])
      if (sent_state[held[index]] == STATE_DONE && exit_cycle[held[index]] >= last_sent)
        fail($sformatf("psn 5 (handle %0d) behind a gap left %0d cycles after the stream ended",
                       held[index], exit_cycle[held[index]] - last_sent));
  endtask

  task automatic test_tables();
    int first;
    int connection;
    run_case("tests/cases/tables.hex");

    // freeing against arrivals, with a tick every cycle and three connections per set
    write_tick(0);
    first = connection_count;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int index = 0; index < 3; index++)
        void'(add_connection(partition, 33, 0));
      void'(add_connection(partition, 34, 0));
      void'(add_connection(partition, 35, 0));
    end
    for (int step = 0; step < 800; step++) begin
      connection = first + random_below(5 * PARTITIONS);
      if (may_introduce(connection, 1)) begin
        psn_state[connection][next_psn[connection] & 63] = 1;
        offer(new_descriptor(connection, next_psn[connection]), EXPECT_EITHER, -1, 1'b0, 1'b1);
        next_psn[connection] = (next_psn[connection] + 1) & (PSN_MOD - 1);
      end
      wait_cycles(random_below(6));
    end
    wait_drain(600, "freeing against arrivals");
    expect_returns_add_up();

    // every context is freed by now, so two of the three find a way
    wait_cycles(300);
    write_tick(128);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      connection = first + 5 * partition;
      offer(new_descriptor(connection, next_psn[connection]), EXPECT_RELEASE, -1, 1'b0, 1'b0);
      offer(new_descriptor(connection + 1, next_psn[connection + 1]), EXPECT_RELEASE, -1, 1'b0,
            1'b0);
      offer(new_descriptor(connection + 2, next_psn[connection + 2]), EXPECT_RETURN, -1, 1'b0,
            1'b0);
    end
    wait_drain(600, "set reuse after freeing");
    expect_returns_add_up();

    // contexts freed by age, then by a flush, while their releases wait at the egress
    write_tick(0);
    free_behind_stops(1500);
    apb_write(REG_FLUSH, 32'hFF);
    @(negedge clk);
    free_behind_stops(1500);
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int length = 12; length < 27; length++)
        for (int gap = 0; gap < 2; gap++)
          flush_behind_credit(partition, length, gap[0]);
    apb_write(REG_FLUSH, 32'h0);
    @(negedge clk);
    expect_counters(-1, -1, -1, -1);
    expect_returns_add_up();
  endtask

  // A core reset at one point of an APB read's clock crossing. The read must complete only
  // once the core is out of reset. apb_pready is judged from two pclk periods after rst_n
  // falls, because the APB side reads the core-reset flag through a register, so a read that
  // the core answered before the reset can still complete at the second pclk edge.
  task automatic reset_under_read(input int delay);
    logic [31:0] value;
    bit done;
    int waited;
    write_tick(32'h18);
    done = 1'b0;
    pready_in_reset = 1'b0;
    fork
      begin
        apb_read(REG_TICK_PERIOD, value);
        done = 1'b1;
      end
    join_none
    wait_cycles(delay);
    rst_n = 1'b0;
    reset_time = $realtime;
    pready_watch = 1'b1;
    wait_cycles(5);
    core_quiet = 1'b1;
    wait_cycles(115);
    pready_watch = 1'b0;
    if (pready_in_reset)
      fail($sformatf("apb read completed during a core reset %0d cycles after it started", delay));
    rst_n = 1'b1;
    wait_cycles(2);
    core_quiet = 1'b0;
    clear_tallies();
    waited = 0;
    while (!done && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!done)
      fail($sformatf("apb read with a core reset %0d cycles after it started never completed",
                     delay));
    else if (value !== 32'h18 && value !== TICK_RESET)
      fail($sformatf("TICK_PERIOD reads %h across a core reset", value));
  endtask

  task automatic test_apb();
    logic [11:0] address;
    logic [31:0] value;
    bit held;
    logic [11:0] read_only [9];
    logic [11:0] unused [5];

    // reset values, partitions 4 to 7 masked, clamped and in reset
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CONTROL, 32'h0);
    apb_expect(REG_POWER_MASK, 32'h1);
    apb_expect(REG_CLAMP, 32'h1);
    apb_expect(REG_SOFT_RESET, 32'hF0);
    apb_expect(REG_FLUSH, 32'h0);
    apb_expect(REG_TICK_PERIOD, TICK_RESET);
    apb_expect(REG_STATUS, 32'h0003_0F0F);
    for (address = REG_ACCEPTED; address <= REG_GAP_SKIPS; address += 4)
      apb_expect(address, 32'h0);
    unused = '{12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unused[index])
      apb_expect(unused[index], 32'h0);
    power_up("power up");
    apb_expect(REG_STATUS, 32'h0001_FFFF);

    // read-write fields and their side effects
    apb_write(REG_CONTROL, 32'hFFFF_FFFF);
    apb_expect(REG_CONTROL, 32'h1);
    @(negedge clk);
    wait_cycles(3);
    if (in_ready !== 1'b0)
      fail("in_ready is 1 while INGRESS_HOLD is set");
    apb_write(REG_POWER_MASK, 32'hFFFF_FFFF);
    apb_expect(REG_POWER_MASK, 32'h1);
    apb_poll(REG_STATUS, STATUS_MASK_EFFECTIVE, STATUS_MASK_EFFECTIVE, 10, "mask on an empty path");
    apb_write(REG_POWER_MASK, 32'hFFFF_FFFE);
    apb_expect(REG_POWER_MASK, 32'h0);
    apb_poll(REG_STATUS, 32'h0, STATUS_MASK_EFFECTIVE, 10, "mask cleared on an empty path");
    apb_write(REG_CONTROL, 32'h0);
    apb_expect(REG_CONTROL, 32'h0);
    @(negedge clk);
    wait_cycles(3);
    if (in_ready !== 1'b1)
      fail("in_ready stays 0 after INGRESS_HOLD is cleared");

    apb_write(REG_CLAMP, 32'hFFFF_FFFF);
    apb_expect(REG_CLAMP, 32'h1);
    apb_expect(REG_STATUS, 32'h0001_0F0F);
    apb_write(REG_CLAMP, 32'hFFFF_FFFE);
    apb_expect(REG_CLAMP, 32'h0);
    apb_expect(REG_STATUS, 32'h0001_FFFF);

    apb_write(REG_SOFT_RESET, 32'hFFFF_FF5A);
    apb_expect(REG_SOFT_RESET, 32'h5A);
    apb_expect(REG_STATUS, 32'h0000_A500, 32'h0000_FF00);
    apb_write(REG_SOFT_RESET, 32'h0);
    apb_poll(REG_STATUS, 32'h0001_FFFF, 32'hFFFF_FFFF, 40, "soft reset of 1, 3, 4 and 6");

    apb_write(REG_FLUSH, 32'hFFFF_FFA5);
    apb_expect(REG_FLUSH, 32'hA5);
    apb_write(REG_FLUSH, 32'h0);
    apb_expect(REG_FLUSH, 32'h0);

    apb_write(REG_TICK_PERIOD, 32'hFFFF_FFFF);
    apb_expect(REG_TICK_PERIOD, 32'hFFFF);
    apb_write(REG_TICK_PERIOD, 32'h0000_1234);
    apb_expect(REG_TICK_PERIOD, 32'h1234);
    apb_write(REG_TICK_PERIOD, TICK_RESET);

    // read-only registers refuse writes
    read_only = '{REG_ID, REG_STATUS, REG_ACCEPTED, REG_RELEASED, REG_RETURNED, REG_DUPLICATES,
                  REG_OVERRUNS, REG_NO_CONTEXT, REG_GAP_SKIPS};
    foreach (read_only[index])
      apb_write(read_only[index], 32'hFFFF_FFFF, 1'b1);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_STATUS, 32'h0001_FFFF);
    for (address = REG_ACCEPTED; address <= REG_GAP_SKIPS; address += 4)
      apb_expect(address, 32'h0);

    // unused offsets take writes without error and without effect
    foreach (unused[index])
      apb_write(unused[index], 32'hFFFF_FFFF);
    apb_write(12'h404, 32'h1);
    apb_write(12'h118, 32'h5);
    apb_write(12'h80C, 32'h1);
    apb_expect(REG_CONTROL, 32'h0);
    apb_expect(REG_TICK_PERIOD, TICK_RESET);
    apb_expect(REG_CLAMP, 32'h0);
    foreach (unused[index])
      apb_expect(unused[index], 32'h0);

    // counters against the model
    run_case("tests/cases/counters.hex");
    apb_read(REG_ACCEPTED, value);
    if (value == 0)
      fail("ACCEPTED is 0 after traffic");

    // counters survive the apb reset and clear with the core reset
    @(negedge pclk);
    presetn = 1'b0;
    wait_cycles(60);
    presetn = 1'b1;
    apb_expect(REG_ACCEPTED, value);
    apb_expect(REG_TICK_PERIOD, 32'h80);
    apb_expect(REG_POWER_MASK, 32'h0);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(5);
    core_quiet = 1'b1;
    wait_cycles(40);
    held = 1'b0;
    fork
      begin
        apb_read(REG_TICK_PERIOD, value);
        held = 1'b1;
      end
    join_none
    wait_cycles(80);
    if (held)
      fail("apb access completed while the core was in reset");
    rst_n = 1'b1;
    wait_cycles(2);
    core_quiet = 1'b0;
    bench_mask = 1'b1;
    clear_tallies();
    while (!held)
      @(negedge clk);
    if (value !== TICK_RESET)
      fail($sformatf("TICK_PERIOD read during the core reset gives %h", value));
    for (address = REG_ACCEPTED; address <= REG_GAP_SKIPS; address += 4)
      apb_expect(address, 32'h0);
    apb_expect(REG_TICK_PERIOD, TICK_RESET);
    apb_expect(REG_POWER_MASK, 32'h1);
    apb_expect(REG_CLAMP, 32'h1);
    apb_expect(REG_SOFT_RESET, 32'hF0);
    wait_init_done();
    apb_expect(REG_STATUS, 32'h0003_0F0F);

    for (int delay = 0; delay < 96; delay += 3)
      reset_under_read(delay);
    wait_init_done();
    apb_expect(REG_TICK_PERIOD, TICK_RESET);
  endtask

  // timed trials on many connections at once

  logic [127:0] timetable [longint];
  logic [127:0] timetable_backlog [$];
  bit timetable_run;
  bit timetable_busy;
  int lanes_running;

  function automatic bit cycle_free(input longint at);
    return at > cycle && !timetable.exists(at);
  endfunction

  function automatic longint book_from(input longint at, input logic [127:0] desc);
    while (!cycle_free(at))
      at++;
    timetable[at] = desc;
    return at;
  endfunction

  // Trials book their descriptors by cycle and this one process drives in_*. A descriptor
  // that meets in_ready low goes late, so every trial judges the spacing it actually got.
  task automatic drive_timetable();
    logic [127:0] desc;
    timetable_busy = 1'b1;
    while (timetable_run || timetable.num() > 0 || timetable_backlog.size() > 0) begin
      if (timetable.exists(cycle)) begin
        timetable_backlog.push_back(timetable[cycle]);
        timetable.delete(cycle);
      end
      if (timetable_backlog.size() > 0) begin
        desc = timetable_backlog[0];
        in_data = desc;
        in_valid = 1'b1;
        if (in_ready === 1'b1) begin
          accept(desc, EXPECT_EITHER, -1, 1'b0, 1'b0);
          sent_judged[handle_of(desc)] = 1'b1;
          void'(timetable_backlog.pop_front());
        end
      end else begin
        in_valid = 1'b0;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    timetable_busy = 1'b0;
  endtask

  task automatic start_timetable();
    timetable_run = 1'b1;
    fork
      drive_timetable();
    join_none
    @(negedge clk);
  endtask

  task automatic stop_timetable();
    timetable_run = 1'b0;
    while (timetable_busy)
      @(negedge clk);
  endtask

  function automatic bit all_left(input int first, input int count);
    for (int handle = first; handle < first + count; handle++)
      if (sent_state[handle] != STATE_DONE)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_left(input int first, input int count, input longint limit);
    while (!all_left(first, count) && cycle < limit)
      @(negedge clk);
  endtask

  // empty string when the handle left on out_* exactly as it entered
  function automatic string release_problem(input int handle);
    int psn;
    psn = psn_of(sent_desc[handle]);
    if (sent_state[handle] != STATE_DONE)
      return $sformatf("psn %0d (handle %0d) never left", psn, handle);
    if (!exit_released[handle])
      return $sformatf("psn %0d (handle %0d) was returned, expected released", psn, handle);
    if (exit_desc[handle] !== sent_desc[handle])
      return $sformatf("psn %0d (handle %0d) left as psn %0d, %h entered as %h", psn, handle,
                       psn_of(exit_desc[handle]), exit_desc[handle], sent_desc[handle]);
    return "";
  endfunction

  function automatic string return_problem(input int handle);
    int psn;
    psn = psn_of(sent_desc[handle]);
    if (sent_state[handle] != STATE_DONE)
      return $sformatf("psn %0d (handle %0d) never left", psn, handle);
    if (exit_released[handle] && psn_of(exit_desc[handle]) != psn)
      return $sformatf("psn %0d (handle %0d) was released as psn %0d, expected a duplicate", psn,
                       handle, psn_of(exit_desc[handle]));
    if (exit_released[handle])
      return $sformatf("psn %0d (handle %0d) was released, expected a duplicate", psn, handle);
    return "";
  endfunction

  task automatic empty_partitions(input string what);
    write_tick(8);
    apb_poll(REG_STATUS, 32'hFF, 32'hFF, 40, what);
  endtask

  // Skip on arrival. A new connection stores P at slot 8 (head P - 8), and P + 8 arrives in
  // the next cycle, beyond the window with the head slot missing, so the gap is skipped at
  // once and P leaves. P - 2 follows s cycles after P + 8 and is then behind the head, so it
  // must come back as a duplicate for every s. P + 1 to P + 16 follow 60 cycles later.
  // Every partition runs one trial at a time.
  localparam int ARRIVAL_SPACINGS = 41;
  localparam int ARRIVAL_SENDS = 18;
  int arrival_first [ARRIVAL_SPACINGS + 1];

  task automatic skip_on_arrival_lane(input int partition);
    int connection;
    int head_psn;
    longint start;
    longint next;
    for (int spacing = partition + 1; spacing <= ARRIVAL_SPACINGS; spacing += PARTITIONS) begin
      head_psn = 1000 * spacing + 4000 + spacing;
      connection = add_connection(partition, spacing, head_psn);
      start = cycle + 2;
      while (!cycle_free(start) || !cycle_free(start + 1) || !cycle_free(start + 1 + spacing))
        start++;

      // handles in order: P, P + 8, P - 2, P + 1 to P + 7, P + 9 to P + 16
      arrival_first[spacing] = next_handle;
      timetable[start] = new_descriptor(connection, head_psn);
      timetable[start + 1] = new_descriptor(connection, head_psn + 8);
      timetable[start + 1 + spacing] = new_descriptor(connection, head_psn - 2);
      next = start + 61 + spacing;
      for (int step = 1; step <= 16; step++)
        if (step != 8)
          next = book_from(next, new_descriptor(connection, head_psn + step)) + 1;
      wait_left(arrival_first[spacing], ARRIVAL_SENDS, next + 300);
    end
    lanes_running--;
  endtask

  // handle of P + step, from the booking order above
  function automatic int arrival_handle(input int first, input int step);
    if (step == 0)
      return first;
    if (step == 8)
      return first + 1;
    return step < 8 ? first + 2 + step : first + 1 + step;
  endfunction

  function automatic string judge_arrival_skip(input int spacing);
    int first;
    int handle;
    string problem;
    first = arrival_first[spacing];
    if (sent_cycle[first + 1] != sent_cycle[first] + 1
        || sent_cycle[first + 2] != sent_cycle[first + 1] + spacing)
      return $sformatf("sent %0d and %0d cycles apart, planned 1 and %0d",
                       sent_cycle[first + 1] - sent_cycle[first],
                       sent_cycle[first + 2] - sent_cycle[first + 1], spacing);
    problem = return_problem(first + 2);
    if (problem != "")
      return problem;
    for (int step = 0; step <= 16; step++) begin
      handle = arrival_handle(first, step);
      problem = release_problem(handle);
      if (problem != "")
        return problem;
      if (step > 0 && exit_cycle[handle] <= exit_cycle[arrival_handle(first, step - 1)])
        return $sformatf("psn %0d left before psn %0d", psn_of(sent_desc[handle]),
                         psn_of(sent_desc[handle]) - 1);
    end
    if (exit_cycle[first] >= sent_cycle[first + 3])
      return $sformatf("P (psn %0d) left %0d cycles after P + 8, once P + 1 had entered",
                       psn_of(sent_desc[first]), exit_cycle[first] - sent_cycle[first + 1]);
    return "";
  endfunction

  task automatic skip_on_arrival_trials();
    string problem;
    string listed;
    int wrong;
    empty_partitions("before the skips on arrival");
    write_tick(32'hFFFF);
    start_timetable();
    lanes_running = PARTITIONS;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      automatic int lane = partition;
      fork
        skip_on_arrival_lane(lane);
      join_none
    end
    wait (lanes_running == 0);
    stop_timetable();

    wrong = 0;
    listed = "";
    for (int spacing = 1; spacing <= ARRIVAL_SPACINGS; spacing++) begin
      problem = judge_arrival_skip(spacing);
      if (problem != "") begin
        note($sformatf("skip on arrival, s = %0d: %s", spacing, problem));
        wrong++;
        listed = $sformatf("%s %0d", listed, spacing);
      end
    end
    if (wrong > 0)
      fail($sformatf("skip on arrival: %0d of %0d trials wrong, s =%s", wrong, ARRIVAL_SPACINGS,
                     listed));
  endtask

  // Skip on expiry. A new connection holds PSN 10 behind the gap 0 to 9, and PSN 4 follows
  // d cycles later, for every d from two tick periods less 10 to three tick periods plus
  // 110, so that in some trial PSN 4 arrives while the expired gap is skipped. A lane of
  // trials starts one per tick period in its partition, so all its trials see one phase of
  // the age tick, and the four lanes see four phases. PSN 4 must leave as PSN 4 before
  // PSN 10, or come back as a duplicate.
  localparam int EXPIRY_LANES = 4;
  localparam int MAX_EXPIRY_TRIALS = EXPIRY_LANES * 160;
  int expiry_first [MAX_EXPIRY_TRIALS];
  int expiry_spacing [MAX_EXPIRY_TRIALS];
  int expiry_count;

  task automatic skip_on_expiry_lane(input int partition, input int tick, input longint start);
    int spacings [$];
    int chosen;
    int connection;
    longint slot;
    for (int spacing = 2 * tick - 10; spacing <= 3 * tick + 110; spacing++)
      spacings.push_back(spacing);
    slot = start;
    while (spacings.size() > 0) begin
      while (cycle < slot - 2)
        @(negedge clk);
      chosen = -1;
      for (int index = 0; index < spacings.size() && chosen < 0 && cycle_free(slot); index++)
        if (cycle_free(slot + spacings[index]))
          chosen = index;
      if (chosen >= 0) begin
        connection = add_connection(partition, expiry_count % 128, 10);
        expiry_first[expiry_count] = next_handle;
        expiry_spacing[expiry_count] = spacings[chosen];
        expiry_count++;
        timetable[slot] = new_descriptor(connection, 10);
        timetable[slot + spacings[chosen]] = new_descriptor(connection, 4);
        spacings.delete(chosen);
      end
      slot += tick;
    end
    lanes_running--;
  endtask

  function automatic string judge_expiry_skip(input int trial, input int tick);
    int held;
    int late;
    string problem;
    held = expiry_first[trial];
    late = held + 1;
    if (sent_cycle[late] - sent_cycle[held] != expiry_spacing[trial])
      return $sformatf("psn 4 sent %0d cycles after psn 10, planned %0d",
                       sent_cycle[late] - sent_cycle[held], expiry_spacing[trial]);
    problem = release_problem(held);
    if (problem != "")
      return problem;
    if (sent_state[late] != STATE_DONE)
      return $sformatf("psn 4 (handle %0d) never left", late);
    if (!exit_released[late])
      return "";
    problem = release_problem(late);
    if (problem != "")
      return problem;
    if (sent_cycle[late] < exit_cycle[held] && exit_cycle[late] > exit_cycle[held])
      return $sformatf("psn 4 (handle %0d) left after psn 10", late);

    // the context stays allocated for two tick periods after its window empties, less the
    // pipeline on either side
    if (sent_cycle[late] >= exit_cycle[held]
        && sent_cycle[late] < exit_cycle[held] + 2 * tick - 40)
      return $sformatf("psn 4 (handle %0d) entered %0d cycles after psn 10 left and was %s",
                       late, sent_cycle[late] - exit_cycle[held],
                       "released, expected a duplicate");
    return "";
  endfunction

  task automatic skip_on_expiry_trials(input int tick, input int round, inout int trials,
                                       inout int wrong, inout string listed);
    longint start;
    int last;
    string problem;
    empty_partitions($sformatf("before the skips on expiry at tick period %0d", tick));
    write_tick(tick);
    wait_cycles(2 * tick);
    expiry_count = 0;
    start_timetable();
    start = cycle + 8;
    lanes_running = EXPIRY_LANES;
    for (int lane = 0; lane < EXPIRY_LANES; lane++) begin
      automatic int partition = (2 * lane + round) % PARTITIONS;
      automatic longint lane_start = start + lane * (tick / EXPIRY_LANES + 1);
      fork
        skip_on_expiry_lane(partition, tick, lane_start);
      join_none
    end
    wait (lanes_running == 0);
    last = next_handle;
    wait_left(expiry_first[0], last - expiry_first[0], cycle + 8 * tick + 400);
    stop_timetable();

    for (int trial = 0; trial < expiry_count; trial++) begin
      problem = judge_expiry_skip(trial, tick);
      if (problem != "") begin
        note($sformatf("skip on expiry, tick period %0d, d = %0d: %s", tick,
                       expiry_spacing[trial], problem));
        wrong++;
        listed = $sformatf("%s %0d/%0d", listed, tick, expiry_spacing[trial]);
      end
    end
    trials += expiry_count;
  endtask

  // Burst loss. A connection sends PSN 0 to 39 in order, one every 8 cycles, loses the next
  // L PSNs and goes on from 40 + L for 12 tick periods. Nothing is held when 40 + L arrives
  // beyond the window, so the context is re-based on it, and every later descriptor must
  // leave in order, the first within the gap expiry bound after it entered. OVERRUNS
  // counts one re-basing arrival for each loss. Eight connections, one per partition, with
  // eight lengths at a time.
  localparam int LOSS_TICK = 256;
  localparam int LOSS_BEFORE = 40;
  localparam int LOSS_AFTER = 12 * LOSS_TICK / 8;
  localparam int LOSS_BOUND = 3 * LOSS_TICK + EXPIRY_CYCLES + 20;
  int loss_first [PARTITIONS];

  function automatic string judge_burst_loss(input int partition);
    int first;
    int returned;
    string problem;
    string first_problem;
    first = loss_first[partition];
    returned = 0;
    first_problem = "";
    for (int index = 0; index < LOSS_BEFORE + LOSS_AFTER; index++) begin
      problem = release_problem(first + index);
      if (problem == "" && index > 0 && exit_cycle[first + index] <= exit_cycle[first + index - 1])
        problem = $sformatf("psn %0d left before psn %0d", psn_of(sent_desc[first + index]),
                            psn_of(sent_desc[first + index - 1]));
      if (sent_state[first + index] == STATE_DONE && !exit_released[first + index])
        returned++;
      if (problem != "" && first_problem == "")
        first_problem = problem;
    end
    if (first_problem != "")
      return $sformatf("%0d of %0d returned, first fault: %s", returned,
                       LOSS_BEFORE + LOSS_AFTER, first_problem);
    if (exit_cycle[first + LOSS_BEFORE] - sent_cycle[first + LOSS_BEFORE] > LOSS_BOUND)
      return $sformatf("psn %0d left %0d cycles after it entered, at most %0d",
                       psn_of(sent_desc[first + LOSS_BEFORE]),
                       exit_cycle[first + LOSS_BEFORE] - sent_cycle[first + LOSS_BEFORE],
                       LOSS_BOUND);
    return "";
  endfunction

  task automatic burst_loss_batch(input int shortest, inout int wrong, inout string listed);
    longint start;
    int connection;
    int psn;
    string problem;
    logic [31:0] overruns_before;
    logic [31:0] overruns_after;
    apb_read(REG_OVERRUNS, overruns_before);
    start_timetable();
    start = cycle + 8;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      connection = add_connection(partition, shortest + partition, 0);
      loss_first[partition] = next_handle;
      for (int index = 0; index < LOSS_BEFORE + LOSS_AFTER; index++) begin
        psn = index < LOSS_BEFORE ? index : index + shortest + partition;
        timetable[start + partition + 8 * index] = new_descriptor(connection, psn);
      end
    end
    wait_left(loss_first[0], next_handle - loss_first[0],
              start + 8 * (LOSS_BEFORE + LOSS_AFTER) + LOSS_BOUND + 200);
    stop_timetable();

    for (int partition = 0; partition < PARTITIONS; partition++) begin
      problem = judge_burst_loss(partition);
      if (problem != "") begin
        note($sformatf("burst loss, L = %0d: %s", shortest + partition, problem));
        wrong++;
        listed = $sformatf("%s %0d", listed, shortest + partition);
      end
    end
    apb_read(REG_OVERRUNS, overruns_after);
    if (overruns_after - overruns_before != PARTITIONS) begin
      note($sformatf("burst loss, L = %0d to %0d: OVERRUNS rose by %0d, expected %0d", shortest,
                     shortest + PARTITIONS - 1, overruns_after - overruns_before, PARTITIONS));
      wrong++;
      listed = $sformatf("%s OVERRUNS", listed);
    end
  endtask

  task automatic window_trials();
    int ticks [3];
    int trials;
    int wrong;
    string listed;
    skip_on_arrival_trials();

    ticks = '{16, 23, 30};
    trials = 0;
    wrong = 0;
    listed = "";
    foreach (ticks[index])
      skip_on_expiry_trials(ticks[index], index, trials, wrong, listed);
    if (wrong > 0)
      fail($sformatf("skip on expiry: %0d of %0d trials wrong, tick period/d =%s", wrong, trials,
                     listed));

    empty_partitions("before the burst losses");
    write_tick(LOSS_TICK);
    wrong = 0;
    listed = "";
    burst_loss_batch(WINDOW + 1, wrong, listed);
    burst_loss_batch(WINDOW + 1 + PARTITIONS, wrong, listed);
    if (wrong > 0)
      fail($sformatf("burst loss: %0d of %0d checks wrong, L =%s", wrong, 2 * PARTITIONS + 2,
                     listed));
    expect_returns_add_up();
  endtask

  // Gap expiry behind a stalling egress. 48 connections, six in each partition, send from
  // PSN 0, one descriptor a cycle, while out_ready is high on 90% of cycles, so the merges
  // hold back the partitions' releases for most of the load. At six set cycles a new
  // connection sends PSN 1 alone, a lone due gap in its partition. Its PSN 1 must leave
  // before the load stops, and other descriptors of its partition must still leave after it.
  // The stall phase sends in order. The reorder phase sends swapped pairs (1, 0, 3, 2 and so
  // on), so every odd PSN is stored and leaves through the release engine.
  localparam int LONE_GAPS = 6;
  localparam int STALL_TICK = 67;
  localparam int STALL_LOAD = 2432;
  localparam int STALL_GAP_CYCLE [LONE_GAPS] = '{268, 485, 627, 1015, 1308, 1471};
  localparam int STALL_GAP_PARTITION [LONE_GAPS] = '{3, 6, 5, 1, 4, 6};
  localparam int REORDER_TICK = 94;
  localparam int REORDER_LOAD = 5390;
  localparam int REORDER_GAP_CYCLE [LONE_GAPS] = '{378, 863, 1230, 1756, 2217, 2620};
  localparam int REORDER_GAP_PARTITION [LONE_GAPS] = '{0, 3, 1, 6, 6, 7};

  // The stream phase loads one partition with a single connection sending swapped pairs, so
  // that the release engine always has a run of that context to release, and three lone gaps
  // of the same partition must expire beside it. With the outputs ready each PSN 1 must leave
  // within the cycle bound for a due context, and with out_ready at 90% before the load stops.
  localparam int STREAM_GAPS = 3;
  localparam int STREAM_TICK = 115;
  localparam int STREAM_LOAD = 3582;
  localparam int STREAM_PARTITION = 5;
  localparam int STREAM_GAP_CYCLE [STREAM_GAPS] = '{462, 1109, 1642};
  localparam int STREAM_STALL_TICK = 88;
  localparam int STREAM_STALL_LOAD = 2659;
  localparam int STREAM_STALL_PARTITION = 2;
  localparam int STREAM_STALL_GAP_CYCLE [STREAM_GAPS] = '{354, 753, 1223};

  // The entry phase repeats a shorter stream in every partition with its connection in each
  // cache entry in turn, placed there by fillers that take the entries below it once the
  // partition's contexts have been freed. Five lone gaps four cycles apart push some out of
  // the cache, so that the engine cuts the stream for cached and uncached picks alike.
  localparam int ENTRY_GAPS = 9;
  localparam int ENTRY_TICK = 40;
  localparam int ENTRY_LOAD = 900;
  localparam int ENTRY_GAP_CYCLE [ENTRY_GAPS] = '{200, 204, 208, 212, 216, 500, 504, 508, 512};

  // cycles past three tick periods for the only due context of a partition, and for each
  // due context served before it that releases nothing
  localparam int DUE_ALONE_CYCLES = 97;
  localparam int DUE_AHEAD_CYCLES = 6;

  // out_* transfers of a partition's other handles at edges after start and before finish
  function automatic int partition_transfers(input int skip, input int partition,
                                             input longint start, input longint finish);
    int count;
    count = 0;
    for (int handle = 1; handle < next_handle; handle++)
      if (handle != skip && sent_state[handle] == STATE_DONE && exit_released[handle]
          && partition_now(sent_connection[handle]) == partition
          && exit_cycle[handle] + 1 > start && exit_cycle[handle] + 1 < finish)
        count++;
    return count;
  endfunction

  // due_cycles below 0 checks no cycle bound
  task automatic lone_gap_expiry(input string what, input string figure, input int tick,
                                 input int load, input bit swapped,
                                 input bit [PARTITIONS-1:0] load_partitions,
                                 input int load_members, input int ready_percent,
                                 input int gap_cycle [], input int gap_partition [],
                                 input int due_cycles, input int duplicates,
                                 input int overruns, input int no_context,
                                 input int gap_skips);
    int first;
    int count;
    int connection;
    int member;
    int sent;
    int psn;
    int gap;
    int gaps;
    int gap_connection [];
    int gap_handle [];
    longint origin;
    longint stopped;
    longint entered;
    longint left;
    int late;
    int limit;
    int behind;
    int measured;
    int late_longest;
    int wrong;
    string text;
    string problem;
    string listed;

    write_tick(tick);
    first = connection_count;
    for (int index = 0; index < load_members; index++)
      for (int partition = 0; partition < PARTITIONS; partition++)
        if (load_partitions[partition])
          void'(add_connection(partition, 36 + index, 0));
    count = connection_count - first;
    gaps = gap_cycle.size();
    gap_connection = new[gaps];
    gap_handle = new[gaps];
    for (int index = 0; index < gaps; index++)
      gap_connection[index] = add_connection(gap_partition[index], 50 + index, 0);
    out_percent = ready_percent;
    set_ready(ready_percent < 100 ? READY_RANDOM : READY_HIGH, READY_HIGH, 0);

    // load, with each lone gap in the slot of its cycle
    origin = cycle + 1;
    connection = 0;
    gap = 0;
    while (cycle + 1 - origin < load) begin
      if (gap < gaps && cycle + 1 - origin >= gap_cycle[gap]) begin
        gap_handle[gap] = next_handle;
        offer(new_descriptor(gap_connection[gap], 1), EXPECT_RELEASE, 0, 1'b0, 1'b0);
        gap++;
      end else begin
        sent = next_psn[first + connection];
        next_psn[first + connection] = sent + 1;
        psn = swapped ? sent ^ 1 : sent;
        offer(new_descriptor(first + connection, psn), EXPECT_RELEASE, psn, 1'b0, 1'b0);
        connection = (connection + 1) % count;
      end
    end
    stopped = cycle + 1;
    set_ready(READY_HIGH, READY_HIGH, 0);

    // The load can stop inside a round of odd PSNs. Those connections send their even PSN
    // now, so that no gap is left that only its expiry would close.
    if (swapped)
      for (int index = 0; index < count; index++) begin
        member = first + (connection + index) % count;
        if (next_psn[member] % 2 == 1) begin
          psn = next_psn[member] - 1;
          next_psn[member] = psn + 2;
          offer(new_descriptor(member, psn), EXPECT_RELEASE, psn, 1'b0, 1'b0);
        end
      end
    wait_drain(3 * (3 * tick + DUE_WAIT_CYCLES) + 2000, what);
    note($sformatf("%s: load stopped at cycle %0d", what, stopped - origin));

    // edges of the in_* and out_* transfers, counted from the first of the load
    measured = 0;
    late_longest = 0;
    wrong = 0;
    listed = "";
    for (int index = 0; index < gap; index++) begin
      if (sent_state[gap_handle[index]] != STATE_DONE) begin
        note($sformatf("lone gap %0d: psn 1 (handle %0d) never left", index, gap_handle[index]));
        wrong++;
        listed = $sformatf("%s %0d/-", listed, sent_cycle[gap_handle[index]] - origin);
        continue;
      end
      entered = sent_cycle[gap_handle[index]];
      left = exit_cycle[gap_handle[index]] + 1;
      late = int'(left - entered) - 3 * tick;
      behind = partition_transfers(gap_handle[index], gap_partition[index], left, stopped);
      text = $sformatf("lone gap %0d, partition %0d: c_in %0d, c_out %0d,", index,
                       gap_partition[index], entered - origin, left - origin);
      note($sformatf("%s %0d cycles past 3 tick periods, %0d of its partition left after it %s",
                     text, late, behind, "during the load"));
      if (measured == 0 || late > late_longest)
        late_longest = late;
      measured++;

      // The interface specification (Gaps and idle contexts) bounds the cycles only while the
      // outputs are ready. The lone gap before this one can come due for freeing with it.
      limit = due_cycles + (index > 0 ? DUE_AHEAD_CYCLES : 0);
      problem = "";
      if (left - entered < 2 * tick)
        problem = $sformatf("left %0d cycles after it entered, before two tick periods",
                            left - entered);
      else if (due_cycles >= 0 && late > limit)
        problem = $sformatf("left at cycle %0d, due by cycle %0d", left - origin,
                            entered - origin + 3 * tick + limit);
      else if (left >= stopped)
        problem = $sformatf("left at cycle %0d, after the load stopped at cycle %0d",
                            left - origin, stopped - origin);
      else if (behind == 0)
        problem = $sformatf("left at cycle %0d, %s %0d", left - origin,
                            "and no other descriptor of its partition left after it before cycle",
                            stopped - origin);
      if (problem != "") begin
        note($sformatf("lone gap %0d, partition %0d: psn 1 %s", index, gap_partition[index],
                       problem));
        wrong++;
        listed = $sformatf("%s %0d/%0d", listed, entered - origin, left - origin);
      end
    end
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d lone gaps wrong, c_in/c_out =%s", what, wrong, gap,
                     listed));
    if (gap != gaps)
      fail($sformatf("%0d of %0d lone gaps sent", gap, gaps));
    if (figure != "")
      $display("FIGURE %s %0d", figure, late_longest);
    expect_counters(duplicates, overruns, no_context, gap_skips + gaps);
  endtask

  task automatic test_stall_expiry(input int duplicates, input int overruns,
                                   input int no_context, input int gap_skips);
    lone_gap_expiry("stall expiry", "stall_expiry_cycles", STALL_TICK, STALL_LOAD, 1'b0, '1, 6,
                    90, STALL_GAP_CYCLE, STALL_GAP_PARTITION, -1, duplicates, overruns,
                    no_context, gap_skips);
  endtask

  task automatic test_reorder_expiry(input int duplicates, input int overruns,
                                     input int no_context, input int gap_skips);
    lone_gap_expiry("reorder expiry", "reorder_expiry_cycles", REORDER_TICK, REORDER_LOAD, 1'b1,
                    '1, 6, 90, REORDER_GAP_CYCLE, REORDER_GAP_PARTITION, -1, duplicates,
                    overruns, no_context, gap_skips);
  endtask

  task automatic test_stream_expiry(input int duplicates, input int overruns,
                                    input int no_context, input int gap_skips);
    lone_gap_expiry("stream expiry", "stream_expiry_cycles", STREAM_TICK, STREAM_LOAD, 1'b1,
                    1 << STREAM_PARTITION, 1, 100, STREAM_GAP_CYCLE,
                    '{STREAM_GAPS{STREAM_PARTITION}}, DUE_ALONE_CYCLES, duplicates, overruns,
                    no_context, gap_skips);
  endtask

  task automatic test_stream_stall_expiry(input int duplicates, input int overruns,
                                          input int no_context, input int gap_skips);
    lone_gap_expiry("stream expiry under backpressure", "stream_stall_expiry_cycles",
                    STREAM_STALL_TICK, STREAM_STALL_LOAD, 1'b1, 1 << STREAM_STALL_PARTITION, 1,
                    90, STREAM_STALL_GAP_CYCLE, '{STREAM_GAPS{STREAM_STALL_PARTITION}}, -1,
                    duplicates, overruns, no_context, gap_skips);
  endtask

  task automatic test_entry_expiry(input int duplicates, input int overruns,
                                   input int no_context, input int gap_skips);
    int filler;
    write_tick(ENTRY_TICK);
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        // idle contexts are freed after three ticks, which leaves every cache entry empty
        repeat (4 * ENTRY_TICK + 200) @(negedge clk);
        for (int index = 0; index < entry; index++) begin
          filler = add_connection(partition, 60 + index, 0);
          next_psn[filler] = 1;
          offer(new_descriptor(filler, 0), EXPECT_RELEASE, 0, 1'b0, 1'b0);
        end
        lone_gap_expiry($sformatf("entry expiry, partition %0d, entry %0d", partition, entry), "",
                        ENTRY_TICK, ENTRY_LOAD, 1'b1, 1 << partition, 1, 100, ENTRY_GAP_CYCLE,
                        '{ENTRY_GAPS{partition}}, -1, duplicates, overruns, no_context, gap_skips);
        gap_skips += ENTRY_GAPS;
      end
  endtask

  // Overdue cut. An idle context of partition 1 comes due while its state is out of the context
  // cache and the release engine is held on a run of another context by a stalled egress. After
  // 64 cycles its pick cuts the run, and the context cut off stays ready in cache entry 0. As the
  // run is cut, an arrival beyond the window waits for its gap to be skipped, and arrivals of two
  // other contexts fill the window stage and the context stage behind it, so that entries 1 to 3
  // are all held there. The engine must still serve the context it cut off, then the skip, and
  // every descriptor must leave in order once the egress moves again. The trials send the last
  // two arrivals one cycle apart, so that one of them meets the cut.
  localparam int CUT_PARTITION = 1;
  localparam int CUT_TICK = 100;
  localparam int CUT_TRIALS = 9;
  localparam int CUT_FILLERS = 12;
  localparam int CUT_SEND_CYCLE = 410;
  localparam int CUT_STALL = 100;

  task automatic overdue_cut_trial(input int step, output bit stopped);
    int idle;
    int filler;
    int other;
    int gapped;
    int streamer;
    longint origin;

    empty_partitions($sformatf("before overdue cut trial %0d", step));

    // a period of 1 ticks in every cycle, so that the next period counts from its own write
    write_tick(1);
    write_tick(CUT_TICK);
    origin = cycle;

    // The idle context takes cache entry 0, and the next three take entries 1 to 3 a tick
    // later, so that none of them comes due before the cut.
    idle = add_connection(CUT_PARTITION, 80, 0);
    filler = add_connection(CUT_PARTITION, 81, 0);
    other = add_connection(CUT_PARTITION, 82, 0);
    gapped = add_connection(CUT_PARTITION, 83, 0);
    streamer = add_connection(CUT_PARTITION, 84, 0);
    while (cycle < origin + CUT_TICK / 2)
      @(negedge clk);
    offer(new_descriptor(idle, 0), EXPECT_RELEASE, 0, 1'b0, 1'b0);
    while (cycle < origin + CUT_TICK + 10)
      @(negedge clk);
    offer(new_descriptor(filler, 0), EXPECT_RELEASE, 0, 1'b0, 1'b0);
    offer(new_descriptor(other, 0), EXPECT_RELEASE, 0, 1'b0, 1'b0);
    offer(new_descriptor(gapped, 0), EXPECT_RELEASE, 0, 1'b0, 1'b0);
    wait_cycles(20);

    // The egress stops, the filler's cut-throughs take most of the release credits, and the
    // streamer's run from PSN 0 then stops with its head held. The streamer's first descriptor
    // takes entry 0 from the idle context.
    set_ready(READY_LOW, READY_HIGH, 0);
    for (int psn = 1; psn <= CUT_FILLERS; psn++)
      offer(new_descriptor(filler, psn), EXPECT_RELEASE, psn, 1'b0, 1'b0);
    for (int psn = 1; psn < WINDOW; psn++)
      offer(new_descriptor(streamer, psn), EXPECT_RELEASE, psn, 1'b0, 1'b0);
    offer(new_descriptor(streamer, 0), EXPECT_RELEASE, 0, 1'b0, 1'b0);

    // PSN 16 opens a gap behind head 1, and PSN 17 waits beyond the window for its skip
    while (cycle < origin + CUT_SEND_CYCLE - 30)
      @(negedge clk);
    offer(new_descriptor(gapped, WINDOW), EXPECT_RELEASE, 1, 1'b0, 1'b0);
    offer(new_descriptor(gapped, WINDOW + 1), EXPECT_RELEASE, 2, 1'b0, 1'b0);

    // the two arrivals that fill the window stage and the context stage
    while (cycle < origin + CUT_SEND_CYCLE - CUT_TRIALS / 2 + step)
      @(negedge clk);
    offer(new_descriptor(filler, CUT_FILLERS + 1), EXPECT_RELEASE, CUT_FILLERS + 1, 1'b0, 1'b0);
    offer(new_descriptor(other, 1), EXPECT_RELEASE, 1, 1'b0, 1'b0);

    wait_cycles(CUT_STALL);
    set_ready(READY_HIGH, READY_HIGH, 0);
    wait_drain(3 * CUT_TICK + 3 * DUE_WAIT_CYCLES + 200,
               $sformatf("overdue cut trial %0d, partition %0d stopped once out_ready rose", step,
                         CUT_PARTITION));
    stopped = live_total > 0;
  endtask

  task automatic test_overdue_cut(input int duplicates, input int overruns,
                                  input int no_context, input int gap_skips);
    bit stopped;
    int trials;
    trials = 0;
    stopped = 1'b0;
    while (trials < CUT_TRIALS && !stopped) begin
      overdue_cut_trial(trials, stopped);
      trials++;
    end
    if (!stopped)
      expect_counters(duplicates, overruns, no_context, gap_skips + CUT_TRIALS);
  endtask

  // counters left by the phases before, read once every partition is empty
  task automatic settle_counters(input string what, output logic [31:0] duplicates,
                                 output logic [31:0] overruns, output logic [31:0] no_context,
                                 output logic [31:0] gap_skips);
    set_ready(READY_HIGH, READY_HIGH, 0);
    wait_drain(2000, what);
    empty_partitions({"after the ", what});
    apb_read(REG_DUPLICATES, duplicates);
    apb_read(REG_OVERRUNS, overruns);
    apb_read(REG_NO_CONTEXT, no_context);
    apb_read(REG_GAP_SKIPS, gap_skips);
  endtask

  // Lone gap phases in this order, as the test name and plusargs ask, the stream phase with
  // the outputs ready and then under backpressure, and the overdue cut last. A phase after
  // another is checked against the counters that the run left before it.
  task automatic expiry_phases(input string previous);
    string names [6];
    string phases [6];
    logic [31:0] duplicates;
    logic [31:0] overruns;
    logic [31:0] no_context;
    logic [31:0] gap_skips;
    names = '{"stall_expiry", "reorder_expiry", "stream_expiry", "stream_expiry", "entry_expiry",
              "overdue_cut"};
    phases = '{"stall expiry", "reorder expiry", "stream expiry",
               "stream expiry under backpressure", "entry expiry", "overdue cut"};

    // every counter is 0 after the reset
    duplicates = 0;
    overruns = 0;
    no_context = 0;
    gap_skips = 0;
    foreach (names[index]) begin
      if (test_name != names[index] && !$test$plusargs(names[index]))
        continue;
      if (previous != "")
        settle_counters(previous, duplicates, overruns, no_context, gap_skips);
      case (index)
        0: test_stall_expiry(duplicates, overruns, no_context, gap_skips);
        1: test_reorder_expiry(duplicates, overruns, no_context, gap_skips);
        2: test_stream_expiry(duplicates, overruns, no_context, gap_skips);
        3: test_stream_stall_expiry(duplicates, overruns, no_context, gap_skips);
        4: test_entry_expiry(duplicates, overruns, no_context, gap_skips);
        default: test_overdue_cut(duplicates, overruns, no_context, gap_skips);
      endcase
      previous = phases[index];
    end
  endtask

  // main sequence

  initial begin
    cycle = 0;
    errors = 0;
    checking = 1'b0;
    watchdog_limit = 400000;
    minimum_frames = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    cr_ready = 1'b1;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    out_mode = READY_HIGH;
    credit_mode = READY_HIGH;
    out_percent = 100;
    credit_percent = 100;
    ready_hold = 0;
    last_out_valid = 1'b0;
    last_out_ready = 1'b0;
    last_out_data = '0;
    last_cr_valid = 1'b0;
    last_cr_ready = 1'b0;
    last_cr_handle = '0;
    core_quiet = 1'b0;
    hold_quiet = 1'b0;
    bench_mask = 1'b0;
    loss_partitions = '0;
    traffic_run = 1'b0;
    traffic_busy = 1'b0;
    timetable_run = 1'b0;
    timetable_busy = 1'b0;
    lanes_running = 0;
    stopping = 1'b0;
    pready_watch = 1'b0;
    pready_in_reset = 1'b0;
    reset_time = 0.0;
    next_handle = 1;
    live_total = 0;
    connection_count = 0;
    latency_max = 0;
    latency_last = 0;
    clear_tallies();
    for (int handle = 0; handle < MAX_HANDLES; handle++) begin
      sent_state[handle] = STATE_FREE;
      sent_judged[handle] = 1'b0;
      exit_cycle[handle] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    note($sformatf("test %s seed %0d clock %0.4f ns", test_name, seed, period_ns));

    // the case files and the bench's windows are written for this depth
    if (rob_pkg::WINDOW != WINDOW)
      fail($sformatf("WINDOW is %0d, the bench and tests/cases are written for %0d",
                     rob_pkg::WINDOW, WINDOW));

    initial_reset();
    wait_init_done();
    if (test_name != "apb" && test_name != "power")
      power_up("start");
    -> test_start;
    wait (test_done);
    wait_drain(2000, "end of run");
    wait_cycles(20);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // test processes
  // Each test runs in a process of its own, so that the simulator compiles the
  // inlined tasks of each test as a function of its own rather than as one
  // function of the whole bench.
  initial begin : workload_process
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin : latency_process
    @(test_start);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1'b1;
    end
  end

  initial begin : random_process
    @(test_start);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  initial begin : burst_process
    @(test_start);
    if (test_name == "burst") begin
      test_burst();
      test_done = 1'b1;
    end
  end

  initial begin : backpressure_process
    @(test_start);
    if (test_name == "backpressure") begin
      run_case("tests/cases/backpressure.hex");
      expiry_phases("backpressure cases");
      test_done = 1'b1;
    end
  end

  initial begin : resets_process
    @(test_start);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin : power_process
    @(test_start);
    if (test_name == "power") begin
      test_power();
      flush_beside_stream(3);
      test_done = 1'b1;
    end
  end

  initial begin : tables_process
    @(test_start);
    if (test_name == "tables") begin
      test_tables();
      table_buffer_trials();
      test_done = 1'b1;
    end
  end

  initial begin : overrun_process
    @(test_start);
    if (test_name == "overrun") begin
      run_case("tests/cases/overrun.hex");
      window_trials();
      test_done = 1'b1;
    end
  end

  initial begin : murphi_process
    @(test_start);
    if (test_name == "murphi") begin
      run_case("tests/cases/murphi.hex");
      test_done = 1'b1;
    end
  end

  initial begin : apb_process
    @(test_start);
    if (test_name == "apb") begin
      test_apb();
      test_done = 1'b1;
    end
  end

  initial begin : expiry_process
    @(test_start);
    if (test_name inside {"stall_expiry", "reorder_expiry", "stream_expiry", "entry_expiry",
                          "overdue_cut"}) begin
      expiry_phases("");
      test_done = 1'b1;
    end
  end

  initial begin : case_process
    @(test_start);
    if (test_name == "case") begin
      if (!$value$plusargs("case=%s", case_path))
        fail("+test=case needs +case=FILE");
      run_case(case_path);
      test_done = 1'b1;
    end
  end

  initial begin : unknown_test_process
    @(test_start);
    if (!(test_name inside {"workload", "latency", "random", "burst", "backpressure", "resets", "power",
                            "tables", "overrun", "murphi", "apb", "stall_expiry", "reorder_expiry",
                            "stream_expiry", "entry_expiry", "overdue_cut", "case"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
  end

endmodule
