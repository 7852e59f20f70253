module rob_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_ready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic        core_ready_q;
  logic        psel_q;
  logic        penable_q;
  logic [11:0] paddr_q;
  logic        pwrite_q;
  logic [15:0] pwdata_q;
  logic        acknowledge_sync;
  logic        busy;
  logic        finished;
  logic        start;
  logic        launch;
  logic        complete;

  // port registers
  always_ff @(posedge pclk) begin
    paddr_q <= apb_paddr;
    pwrite_q <= apb_pwrite;
    pwdata_q <= apb_pwdata;
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  // core reset flag
  // rst_n clears the flag between edges, so the other registers read only this copy, and a
  // short pulse still reaches it because the flag synchronizer keeps the flag low past the
  // next edge
  always_ff @(posedge pclk) begin
    core_ready_q <= core_ready;
  end

  // cleared by the core reset and not by the apb reset, so after an apb reset it
  // still shows an acknowledge being withdrawn and no request starts early
  rob_sync u_acknowledge_sync (
    .clk(pclk),
    .rst_n(core_ready_q),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // access start
  // an access whose setup phase fell into the apb reset starts from its access
  // phase, and finished keeps a completed transfer from starting again
  assign start = psel_q & ~busy & ~(finished & penable_q);

  // four-phase handshake
  // a request that meets a core reset is withdrawn and raised again after it,
  // so the access takes effect once the core is out of reset
  assign launch = busy & ~request & ~acknowledge_sync & core_ready_q;
  assign complete = request & acknowledge_sync & core_ready_q;

  always_ff @(posedge pclk) begin
    if (launch) begin
      request_address <= paddr_q;
      request_write <= pwrite_q;
      request_data <= pwdata_q;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      busy <= 1'b0;
      finished <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= complete;
      apb_pslverr <= complete & response_error;
      if (start) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
      if (complete) begin
        finished <= 1'b1;
      end else if (!penable_q) begin
        finished <= 1'b0;
      end
      if (!core_ready_q) begin
        request <= 1'b0;
      end else if (launch) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
      if (complete) begin
        apb_prdata <= response_data;
      end
    end
  end

endmodule
