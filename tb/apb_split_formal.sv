module apb_split_formal (
  input logic        pclk,

  input logic        start_access,
  input logic [11:0] address,
  input logic        write,
  input logic [15:0] write_data,
  input logic [11:0] idle_address,
  input logic        idle_write,
  input logic [15:0] idle_data,

  input logic        reset_falls,
  input logic        reset_rises,
  input logic        core_quick,
  input logic        core_takes_stale,
  input logic [31:0] response_data,
  input logic        response_error,
  input logic [127:0] split_choice
);

  localparam int RESET_STEPS = 3;
  localparam int HANG_LIMIT = 16;

  typedef enum logic [1:0] {IDLE, SETUP, ACCESS} phase_t;

  logic [1:0]  init_count = '0;
  logic        started;

  logic        rst_high = 1'b0;
  logic        first_stage = 1'b0;
  logic        flag = 1'b0;
  logic        falls;
  logic        rises;
  logic        low_during;
  logic        core_out;
  logic        split;
  logic [127:0] seen;

  logic        acknowledge = 1'b0;
  logic        acknowledge_next;
  logic        acknowledge_held;
  logic        core_takes;

  phase_t      phase = IDLE;
  logic [11:0] held_address = '0;
  logic        held_write = 1'b0;
  logic [15:0] held_data = '0;
  logic        carried = 1'b0;
  logic [4:0]  hang_count = '0;

  logic        apb_psel;
  logic        apb_penable;
  logic [11:0] apb_paddr;
  logic        apb_pwrite;
  logic [15:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [15:0] request_data;

  // both resets held at power-up
  assign started = init_count == 2'(RESET_STEPS);

  always_ff @(posedge pclk) begin
    if (!started)
      init_count <= init_count + 1'b1;
  end

  // rst_n and the flag it clears
  // one step is one pclk period, rst_n may fall and rise anywhere inside it, and the core is
  // out of reset at the next edge only if the pulse ended early enough
  assign falls = started & reset_falls & rst_high;
  assign rises = started & reset_rises;
  assign low_during = falls | !rst_high;
  assign core_out = low_during ? rises & core_quick : 1'b1;

  always_ff @(posedge pclk) begin
    rst_high <= low_during ? rises : 1'b1;
    first_stage <= core_out;
    flag <= low_during ? 1'b0 : first_stage;
  end

  // a flag that falls between two edges is taken at the second as 0 or 1 by each register on
  // its own, because its paths to them differ in depth
  assign split = falls & flag;
  assign seen = split ? split_choice : {128{flag}};

  // core side
  // the core answers within a pclk period, and one that leaves reset inside the step may still
  // see a request that the apb side has not withdrawn yet
  assign acknowledge_held = low_during ? 1'b0 : acknowledge;

  always_comb begin
    if (!core_out)
      acknowledge_next = 1'b0;
    else if (low_during)
      acknowledge_next = request & core_takes_stale;
    else
      acknowledge_next = request;
  end

  assign core_takes = acknowledge_next & !acknowledge_held;

  always_ff @(posedge pclk) begin
    acknowledge <= acknowledge_next;
  end

  // apb master
  assign apb_psel = phase != IDLE;
  assign apb_penable = phase == ACCESS;
  assign apb_paddr = phase == IDLE ? idle_address : held_address;
  assign apb_pwrite = phase == IDLE ? idle_write : held_write;
  assign apb_pwdata = phase == IDLE ? idle_data : held_data;

  always_ff @(posedge pclk) begin
    case (phase)
      IDLE: begin
        if (started && start_access)
          phase <= SETUP;
      end
      SETUP: phase <= ACCESS;
      default: begin
        if (apb_pready)
          phase <= start_access ? SETUP : IDLE;
      end
    endcase
    if ((phase == IDLE || (phase == ACCESS && apb_pready)) && start_access) begin
      held_address <= address;
      held_write <= write;
      held_data <= write_data;
    end
  end

  always_ff @(posedge pclk) begin
    if (phase == IDLE || (phase == ACCESS && apb_pready))
      carried <= 1'b0;
    else if (core_takes)
      carried <= 1'b1;
  end

  // wait states with the flag up
  always_ff @(posedge pclk) begin
    if (phase == ACCESS && !apb_pready && flag)
      hang_count <= hang_count + 5'(hang_count != 5'(HANG_LIMIT));
    else
      hang_count <= '0;
  end

  rob_apb dut (
    .pclk(pclk),
    .apb_rst_n(started),
    .core_ready(flag),
    .core_ready_seen(seen),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  // properties
  always_comb begin
    if (started) begin
      issued: assert (!core_takes || (phase != IDLE && request_address == held_address
                                      && request_write == held_write
                                      && (!held_write || request_data == held_data)));
      completed_once_carried: assert (!(phase == ACCESS && apb_pready) || carried);
      no_hang: assert (hang_count != 5'(HANG_LIMIT));
    end
  end

endmodule
