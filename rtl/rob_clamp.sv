module rob_clamp
  import rob_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clamp,
  input  logic                        test_mode,

  input  logic                        ar_credit_in,
  input  logic                        rl_valid_in,
  input  logic [DESC_BITS-1:0]        rl_data_in,
  input  logic                        dp_valid_in,
  input  logic [HANDLE_BITS-1:0]      dp_handle_in,
  input  logic                        st_idle_in,
  input  logic                        st_init_done_in,
  input  logic [EVENTS-1:0]           st_event_in,
  input  logic [PARTITION_CHAINS-1:0] scan_out_in,

  output logic                        ar_credit_out,
  output logic                        rl_valid_out,
  output logic [DESC_BITS-1:0]        rl_data_out,
  output logic                        dp_valid_out,
  output logic [HANDLE_BITS-1:0]      dp_handle_out,
  output logic                        st_idle_out,
  output logic                        st_init_done_out,
  output logic [EVENTS-1:0]           st_event_out,
  output logic [PARTITION_CHAINS-1:0] scan_out_out
);

  localparam int CLAMPED_BITS = 5 + DESC_BITS + HANDLE_BITS + EVENTS + PARTITION_CHAINS;

  logic                    clamp_local;
  logic                    enable;
  logic [CLAMPED_BITS-1:0] switched;
  logic [CLAMPED_BITS-1:0] isolated;

  // A copy of the clamp register sits beside each clamp. One register could not
  // reach the gates of all four partitions within a cycle, so the clamps act one
  // cycle after the register.
  always_ff @(posedge clk) begin
    if (!rst_n)
      clamp_local <= 1'b1;
    else
      clamp_local <= clamp;
  end

  // test_mode keeps the clamps open so that shift reaches the partition chains
  assign enable = ~clamp_local | test_mode;

  assign switched = {
    ar_credit_in,
    rl_valid_in,
    rl_data_in,
    dp_valid_in,
    dp_handle_in,
    st_idle_in,
    st_init_done_in,
    st_event_in,
    scan_out_in
  };

  // library cells, so that synthesis keeps every gate and its name for the power intent
  for (genvar i = 0; i < CLAMPED_BITS; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_gate (
      .A(switched[i]),
      .B(enable),
      .Y(isolated[i])
    );
  end

  assign {
    ar_credit_out,
    rl_valid_out,
    rl_data_out,
    dp_valid_out,
    dp_handle_out,
    st_idle_out,
    st_init_done_out,
    st_event_out,
    scan_out_out
  } = isolated;

endmodule
