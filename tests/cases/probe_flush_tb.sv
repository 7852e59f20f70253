module probe_flush_tb;
  import rob_tb_pkg::*;

  localparam int MAX_HANDLES = 1 << 14;
  localparam int MAX_ERRORS = 40;
  localparam int LOAD_TIMEOUT = 400;
  localparam int APB_TIMEOUT = 200;
  localparam int FIFO_DEPTH = 12;
  localparam int PROBE_PARTITION = 0;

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
  logic [18:0] scan_out;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(19'b0),
    .scan_out(scan_out)
  );

  // settings
  int damage;
  int first_offset;
  int last_offset;
  int filler_limit;
  bit trace;
  bit control;
  bit firmware;

  longint cycle;
  longint watchdog_limit;
  int errors;
  bit checking;

  // expectation, indexed by handle
  logic [127:0] expected_desc [MAX_HANDLES];
  byte expected_fate [MAX_HANDLES];
  bit outstanding [MAX_HANDLES];
  bit left [MAX_HANDLES];
  int trial_of [MAX_HANDLES];
  int next_handle;
  int live_total;

  // per-connection order
  int last_psn [logic [KEY_BITS-1:0]];

  // where the flush met the probed connection
  int trial;
  logic [KEY_BITS-1:0] probed_key;
  int fifo_at_flush [int];
  int freed_with_fifo [int];
  longint flush_cycle;
  longint ready_cycle;
  logic last_flush;
  int trials_run;
  int trials_failed;
  int trial_errors_before;
  string failed_trials;

  logic last_out_valid;
  logic last_out_ready;
  logic [127:0] last_out_data;
  logic last_cr_valid;
  logic last_cr_ready;
  logic [19:0] last_cr_handle;

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(0.8333 / 2.0);
      clk = 1'b1;
      #(0.8333 / 2.0);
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

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("FAIL watchdog at cycle %0d, trial %0d", cycle, trial);
      $finish;
    end
  end

  // every error counts, and only the first few are printed in full
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("FAIL cycle %0d trial %0d: %s", cycle, trial, message);
    else if (errors == MAX_ERRORS + 1)
      $display("FAIL further errors are counted only");
  endfunction

  // scoreboard

  function automatic logic [127:0] new_descriptor(input logic [KEY_BITS-1:0] key, input int psn);
    int handle;
    handle = next_handle;
    next_handle++;
    return make_descriptor(key, psn, handle, 64 + (handle * 37) % 9000, (handle * 1103) & 16'h3FFF);
  endfunction

  function automatic void expect_leave(input logic [127:0] desc, input byte fate);
    int handle;
    handle = handle_of(desc);
    expected_desc[handle] = desc;
    expected_fate[handle] = fate;
    outstanding[handle] = 1'b1;
    left[handle] = 1'b0;
    trial_of[handle] = trial;
    live_total++;
  endfunction

  // the damaged copy of the expectation, which the checker must reject
  function automatic void damage_expectation(input int handle);
    if (damage == 1)
      expected_desc[handle][27:14] = expected_desc[handle][27:14] ^ 14'h1;
    if (damage == 2 && outstanding[handle]) begin
      outstanding[handle] = 1'b0;
      live_total--;
    end
  endfunction

  task automatic offer(input logic [127:0] desc, input byte fate);
    longint start;
    in_data = desc;
    in_valid = 1'b1;
    start = cycle;
    while (in_ready !== 1'b1 && cycle - start < LOAD_TIMEOUT)
      @(negedge clk);
    if (in_ready !== 1'b1) begin
      fail($sformatf("psn %0d not taken on in_* within %0d cycles", psn_of(desc), LOAD_TIMEOUT));
      in_valid = 1'b0;
      return;
    end
    expect_leave(desc, fate);
    if (trace)
      $display("[%0d] in  handle %0d psn %0d", cycle, handle_of(desc), psn_of(desc));
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  function automatic void leave_released(input logic [127:0] desc);
    int handle;
    logic [KEY_BITS-1:0] key;
    int psn;
    int step;
    handle = handle_of(desc);
    key = key_of(desc);
    psn = psn_of(desc);
    if (trace)
      $display("[%0d] out handle %0d psn %0d", cycle, handle, psn);
    if (!outstanding[handle]) begin
      fail($sformatf("released handle %0d (psn %0d) is not outstanding%s", handle, psn,
                     left[handle] ? ", it has already left" : ""));
      return;
    end
    outstanding[handle] = 1'b0;
    left[handle] = 1'b1;
    live_total--;
    if (desc !== expected_desc[handle])
      fail($sformatf("handle %0d left as %h, entered as %h", handle, desc, expected_desc[handle]));
    if (expected_fate[handle] == EXPECT_RETURN)
      fail($sformatf("handle %0d (psn %0d) released, it is a duplicate and should be returned",
                     handle, psn));
    if (last_psn.exists(key)) begin
      step = psn_ahead(last_psn[key], psn);
      if (step == 0 || step >= PSN_HALF)
        fail($sformatf("psn %0d (handle %0d) released after psn %0d of its connection", psn,
                       handle, last_psn[key]));
    end
    last_psn[key] = psn;
  endfunction

  function automatic void leave_returned(input int handle);
    if (trace)
      $display("[%0d] cr  handle %0d", cycle, handle);
    if (!outstanding[handle]) begin
      fail($sformatf("returned handle %0d is not outstanding%s", handle,
                     left[handle] ? ", it has already left" : ""));
      return;
    end
    outstanding[handle] = 1'b0;
    left[handle] = 1'b1;
    live_total--;
    if (expected_fate[handle] == EXPECT_RELEASE)
      fail($sformatf("handle %0d (psn %0d) returned, it should be released", handle,
                     psn_of(expected_desc[handle])));
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if (last_out_valid && !last_out_ready && (!out_valid || out_data !== last_out_data))
        fail("out_valid or out_data changed before the transfer");
      if (last_cr_valid && !last_cr_ready && (!cr_valid || cr_handle !== last_cr_handle))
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

  // where the flush met the probed connection

  function automatic int probed_in_fifo();
    int count;
    int pointer;
    count = 0;
    pointer = int'(dut.u_part0.u_arrival.read_pointer);
    for (int index = 0; index < int'(dut.u_part0.u_arrival.count); index++) begin
      if (dut.u_part0.u_arrival.entries[pointer][127:72] == probed_key)
        count++;
      pointer = (pointer + 1) % FIFO_DEPTH;
    end
    if (dut.u_part0.arrival_valid && dut.u_part0.arrival_data[127:72] == probed_key)
      count++;
    return count;
  endfunction

  always @(posedge clk) begin
    if (dut.u_part0.flush && !last_flush) begin
      flush_cycle = cycle;
      fifo_at_flush[trial] = probed_in_fifo();
    end
    if (dut.u_part0.flush && dut.u_part0.free && probed_in_fifo() > 0) begin
      if (!freed_with_fifo.exists(trial))
        freed_with_fifo[trial] = probed_in_fifo();
      if (trace)
        $display("[%0d] context %0d freed under the flush with %0d probed descriptors in the FIFO",
                 cycle, dut.u_part0.engine_context, probed_in_fifo());
    end
    last_flush = dut.u_part0.flush;
  end

  // apb master at falling edges of pclk

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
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
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] expected,
                          input logic [31:0] mask, input int tries, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < tries; attempt++) begin
      apb_access(1'b0, address, 32'h0, data);
      if ((data & mask) == (expected & mask))
        return;
    end
    fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data,
                   expected, mask));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drain(input int timeout, input string what);
    longint start;
    start = cycle;
    while (live_total > 0 && cycle - start < timeout)
      @(negedge clk);
    if (live_total > 0) begin
      fail($sformatf("%s: %0d descriptors still outstanding after %0d cycles", what, live_total,
                     timeout));
      for (int handle = 1; handle < next_handle; handle++)
        if (outstanding[handle] && trial_of[handle] == trial)
          $display("  handle %0d psn %0d never left", handle, psn_of(expected_desc[handle]));
      for (int handle = 1; handle < next_handle; handle++)
        if (outstanding[handle]) begin
          outstanding[handle] = 1'b0;
          live_total--;
        end
    end
  endtask

  // Connection A leaves its window empty after PSN 0 to 3. With cr_ready low, copies of
  // B's PSN 0 fill the handle-return path until the window stage holds one, and A's copy
  // of PSN 3 and its PSN 4 and 5 then wait behind the fillers in the arrival FIFO. The
  // copy must come back as a duplicate of the context that is still allocated.
  task automatic flush_trial(input int set_index, input int fillers, input int offset);
    logic [KEY_BITS-1:0] key_a;
    logic [KEY_BITS-1:0] key_b;
    logic [127:0] first;
    logic [127:0] probed [3];
    int stall_copies;

    trial++;
    trial_errors_before = errors;
    key_a = key_for(PROBE_PARTITION, set_index, {14'h3B1, 32'(2 * trial)});
    key_b = key_for(PROBE_PARTITION, (set_index + 64) % 128, {14'h3B1, 32'(2 * trial + 1)});
    probed_key = key_a;

    // apb tasks return at a falling edge of pclk
    @(negedge clk);
    cr_ready = 1'b1;
    first = new_descriptor(key_a, 0);
    offer(first, EXPECT_RELEASE);
    if (damage != 0 && trial == 1)
      damage_expectation(handle_of(first));
    for (int psn = 1; psn < 4; psn++)
      offer(new_descriptor(key_a, psn), EXPECT_RELEASE);
    wait_drain(200, "connection A before the stall");

    cr_ready = 1'b0;
    offer(new_descriptor(key_b, 0), EXPECT_RELEASE);
    stall_copies = 0;
    // the window stage's freeze shows that the return path is full
    while (dut.u_part0.freeze !== 1'b1 && stall_copies < 64) begin
      offer(new_descriptor(key_b, 0), EXPECT_RETURN);
      stall_copies++;
      wait_cycles(16);
    end
    for (int index = 0; index < fillers; index++)
      offer(new_descriptor(key_b, 0), EXPECT_RETURN);
    probed[0] = new_descriptor(key_a, 3);
    probed[1] = new_descriptor(key_a, 4);
    probed[2] = new_descriptor(key_a, 5);
    offer(probed[0], EXPECT_RETURN);
    offer(probed[1], EXPECT_RELEASE);
    offer(probed[2], EXPECT_RELEASE);
    wait_cycles(6);

    fork
      begin
        if (firmware) begin
          apb_write(REG_CONTROL, 32'h1);
          apb_poll(REG_STATUS, STATUS_PATH_EMPTY, STATUS_PATH_EMPTY, 100, "path empty");
        end
        apb_write(REG_FLUSH, 32'h1 << PROBE_PARTITION);
      end
      begin
        wait_cycles(offset);
        ready_cycle = cycle;
        cr_ready = 1'b1;
      end
    join
    @(negedge clk);
    wait_drain(2000, $sformatf("fillers %0d offset %0d", fillers, offset));
    apb_poll(REG_STATUS, 32'h1 << PROBE_PARTITION, 32'h1 << PROBE_PARTITION, 40,
             "partition 0 idle under the flush");
    apb_write(REG_FLUSH, 32'h0);
    if (firmware)
      apb_write(REG_CONTROL, 32'h0);
    wait_cycles(4);

    trials_run++;
    $display("trial %0d %s: set %0d, %0d stall copies, %0d fillers, offset %0d, flush %0d cycles after cr_ready, %0d of A in the FIFO at the flush, %s",
             trial, errors != trial_errors_before ? "FAIL" : "pass", set_index, stall_copies, fillers,
             offset, flush_cycle - ready_cycle, fifo_at_flush.exists(trial) ? fifo_at_flush[trial] : -1,
             freed_with_fifo.exists(trial)
               ? $sformatf("A freed with %0d of them in the FIFO", freed_with_fifo[trial])
               : "no free with A in the FIFO");
    if (errors != trial_errors_before) begin
      trials_failed++;
      failed_trials = {failed_trials, $sformatf(" %0d/%0d", fillers, offset)};
    end
  endtask

  initial begin
    int fillers_step;
    int reached;
    damage = 0;
    first_offset = 0;
    last_offset = 90;
    filler_limit = FIFO_DEPTH - 3;
    fillers_step = 3;
    trace = $test$plusargs("trace");
    void'($value$plusargs("damage=%d", damage));
    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
    void'($value$plusargs("fillers=%d", filler_limit));
    void'($value$plusargs("fillers_step=%d", fillers_step));
    control = $test$plusargs("control");
    firmware = $test$plusargs("firmware");
    if (control) begin
      last_offset = 0;
      filler_limit = 0;
    end
    watchdog_limit = 64'd2_000_000;

    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    cr_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    next_handle = 1;
    live_total = 0;
    errors = 0;
    trial = 0;
    trials_run = 0;
    trials_failed = 0;
    failed_trials = "";
    last_flush = 1'b0;

    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(68);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(2);
    checking = 1'b1;
    apb_poll(REG_STATUS, 32'h0000_0F00, 32'h0000_FF00, 40, "table sweep after reset");
    apb_write(REG_TICK_PERIOD, 32'hFFFF);

    for (int fillers = 0; fillers <= filler_limit; fillers += fillers_step)
      for (int offset = first_offset; offset <= last_offset; offset++)
        flush_trial((trial % 60) + 1, fillers, offset);

    wait_drain(1000, "end");
    reached = 0;
    foreach (fifo_at_flush[index])
      if (fifo_at_flush[index] > 0)
        reached++;
    $display("%0d trials, %0d with descriptors of A in the arrival FIFO when the flush rose, %0d in which a flush freed a context with them there, %0d failed",
             trials_run, reached, freed_with_fifo.num(), trials_failed);
    if (trials_failed != 0)
      $display("failing trials (fillers/offset):%s", failed_trials);
    if (reached == 0 && !control)
      fail("no trial had descriptors of A in the arrival FIFO when the flush rose");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
