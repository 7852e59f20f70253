module pollux_rob
  import rob_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [DESC_BITS-1:0]   in_data,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [DESC_BITS-1:0]   out_data,
  output logic                   cr_valid,
  input  logic                   cr_ready,
  output logic [HANDLE_BITS-1:0] cr_handle,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ROWS = 3;

  // resets
  logic                                   core_rst_n;
  logic                                   apb_rst_n;
  logic                                   core_ready_pclk;
  logic [PARTITIONS-1:0]                  partition_rst_n;

  // registers
  logic                                   request;
  logic [11:0]                            request_address;
  logic                                   request_write;
  logic [15:0]                            request_data;
  logic                                   acknowledge;
  logic [31:0]                            response_data;
  logic                                   response_error;
  logic                                   ingress_hold;
  logic                                   mask_effective;
  logic                                   clamp;
  logic [PARTITIONS-1:0]                  soft_reset;
  logic [PARTITIONS-1:0]                  flush;
  logic [15:0]                            tick_period;

  // ingress and bus
  logic [PARTITIONS-1:0]                  launch_valid;
  logic [DESC_BITS-1:0]                   launch_data;
  logic [PARTITIONS-1:0]                  credit_return;
  logic [PARTITIONS-1:0]                  ar_valid;
  logic [DESC_BITS-1:0]                   north_ar_data;
  logic [DESC_BITS-1:0]                   centre_ar_data;
  logic [DESC_BITS-1:0]                   spine_ar_data;
  logic                                   accepted;
  logic                                   ingress_empty;
  logic [ROWS-1:0]                        bus_empty;

  // partition outputs at their pins
  logic [PARTITIONS-1:0]                  part_ar_credit;
  logic [PARTITIONS-1:0]                  part_rl_valid;
  logic [PARTITIONS-1:0][DESC_BITS-1:0]   part_rl_data;
  logic [PARTITIONS-1:0]                  part_dp_valid;
  logic [PARTITIONS-1:0][HANDLE_BITS-1:0] part_dp_handle;
  logic [PARTITIONS-1:0]                  part_st_idle;
  logic [PARTITIONS-1:0]                  part_st_init_done;
  logic [PARTITIONS-1:0][EVENTS-1:0]      part_st_event;
  logic [PARTITIONS-1:0][PARTITION_CHAINS-1:0] part_scan_out;

  // partition outputs after the clamps
  logic [PARTITIONS-1:0]                  ar_credit;
  logic [PARTITIONS-1:0]                  rl_valid;
  logic [PARTITIONS-1:0][DESC_BITS-1:0]   rl_data;
  logic [PARTITIONS-1:0]                  dp_valid;
  logic [PARTITIONS-1:0][HANDLE_BITS-1:0] dp_handle;
  logic [PARTITIONS-1:0]                  st_idle;
  logic [PARTITIONS-1:0]                  st_init_done;
  logic [PARTITIONS-1:0][EVENTS-1:0]      st_event;

  // merges
  logic [PARTITIONS-1:0]                  rl_credit;
  logic [PARTITIONS-1:0]                  dp_credit;
  logic [PARTITIONS-1:0]                  partition_empty;
  logic [ROWS-1:0]                        row_rl_valid;
  logic [ROWS-1:0][DESC_BITS-1:0]         row_rl_data;
  logic [ROWS-1:0]                        row_rl_credit;
  logic [ROWS-1:0]                        row_dp_valid;
  logic [ROWS-1:0][HANDLE_BITS-1:0]       row_dp_handle;
  logic [ROWS-1:0]                        row_dp_credit;
  logic [ROWS-1:0]                        row_empty;
  logic                                   released;
  logic                                   returned;
  logic                                   merge_empty;

  // control
  rob_reset u_reset (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .soft_reset(soft_reset),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .core_ready_pclk(core_ready_pclk),
    .partition_rst_n(partition_rst_n)
  );

  // no register has a writable bit above 15
  rob_apb u_apb (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .core_ready(core_ready_pclk),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata[15:0]),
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

  rob_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .partition_rst_n(partition_rst_n),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .ingress_hold(ingress_hold),
    .mask_effective(mask_effective),
    .clamp(clamp),
    .soft_reset(soft_reset),
    .flush(flush),
    .tick_period(tick_period),
    .st_idle(st_idle),
    .st_init_done(st_init_done),
    .st_event(st_event),
    .partition_empty(partition_empty),
    .ingress_empty(ingress_empty),
    .bus_empty(bus_empty),
    .row_empty(row_empty),
    .merge_empty(merge_empty),
    .accepted(accepted),
    .released(released),
    .returned(returned)
  );

  // ingress and broadcast bus
  rob_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .partition_rst_n(partition_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .hold(ingress_hold),
    .mask(mask_effective),
    .credit_return(credit_return),
    .launch_valid(launch_valid),
    .launch_data(launch_data),
    .accepted(accepted),
    .empty(ingress_empty)
  );

  rob_bcast #(
    .PORTS(3)
  ) u_bcast_north (
    .clk(clk),
    .rst_n(core_rst_n),
    .partition_rst_n({partition_rst_n[5], partition_rst_n[4], partition_rst_n[0]}),
    .launch_valid({launch_valid[5], launch_valid[4], launch_valid[0]}),
    .launch_data(launch_data),
    .ar_valid({ar_valid[5], ar_valid[4], ar_valid[0]}),
    .ar_data(north_ar_data),
    .ar_credit({ar_credit[5], ar_credit[4], ar_credit[0]}),
    .credit_return({credit_return[5], credit_return[4], credit_return[0]}),
    .empty(bus_empty[0])
  );

  rob_bcast #(
    .PORTS(3)
  ) u_bcast_centre (
    .clk(clk),
    .rst_n(core_rst_n),
    .partition_rst_n({partition_rst_n[7], partition_rst_n[6], partition_rst_n[1]}),
    .launch_valid({launch_valid[7], launch_valid[6], launch_valid[1]}),
    .launch_data(launch_data),
    .ar_valid({ar_valid[7], ar_valid[6], ar_valid[1]}),
    .ar_data(centre_ar_data),
    .ar_credit({ar_credit[7], ar_credit[6], ar_credit[1]}),
    .credit_return({credit_return[7], credit_return[6], credit_return[1]}),
    .empty(bus_empty[1])
  );

  rob_bcast #(
    .PORTS(2)
  ) u_bcast_spine (
    .clk(clk),
    .rst_n(core_rst_n),
    .partition_rst_n({partition_rst_n[3], partition_rst_n[2]}),
    .launch_valid({launch_valid[3], launch_valid[2]}),
    .launch_data(launch_data),
    .ar_valid({ar_valid[3], ar_valid[2]}),
    .ar_data(spine_ar_data),
    .ar_credit({ar_credit[3], ar_credit[2]}),
    .credit_return({credit_return[3], credit_return[2]}),
    .empty(bus_empty[2])
  );

  // partitions
  rob_partition u_part0 (
    .clk(clk),
    .rst_n(partition_rst_n[0]),
    .ar_valid(ar_valid[0]),
    .ar_data(north_ar_data),
    .ar_credit(part_ar_credit[0]),
    .rl_valid(part_rl_valid[0]),
    .rl_data(part_rl_data[0]),
    .rl_credit(rl_credit[0]),
    .dp_valid(part_dp_valid[0]),
    .dp_handle(part_dp_handle[0]),
    .dp_credit(dp_credit[0]),
    .cfg_tick_period(tick_period),
    .cfg_flush(flush[0]),
    .st_idle(part_st_idle[0]),
    .st_init_done(part_st_init_done[0]),
    .st_event(part_st_event[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(part_scan_out[0])
  );

  rob_partition u_part1 (
    .clk(clk),
    .rst_n(partition_rst_n[1]),
    .ar_valid(ar_valid[1]),
    .ar_data(centre_ar_data),
    .ar_credit(part_ar_credit[1]),
    .rl_valid(part_rl_valid[1]),
    .rl_data(part_rl_data[1]),
    .rl_credit(rl_credit[1]),
    .dp_valid(part_dp_valid[1]),
    .dp_handle(part_dp_handle[1]),
    .dp_credit(dp_credit[1]),
    .cfg_tick_period(tick_period),
    .cfg_flush(flush[1]),
    .st_idle(part_st_idle[1]),
    .st_init_done(part_st_init_done[1]),
    .st_event(part_st_event[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(part_scan_out[1])
  );

  rob_partition u_part2 (
    .clk(clk),
    .rst_n(partition_rst_n[2]),
    .ar_valid(ar_valid[2]),
    .ar_data(spine_ar_data),
    .ar_credit(part_ar_credit[2]),
    .rl_valid(part_rl_valid[2]),
    .rl_data(part_rl_data[2]),
    .rl_credit(rl_credit[2]),
    .dp_valid(part_dp_valid[2]),
    .dp_handle(part_dp_handle[2]),
    .dp_credit(dp_credit[2]),
    .cfg_tick_period(tick_period),
    .cfg_flush(flush[2]),
    .st_idle(part_st_idle[2]),
    .st_init_done(part_st_init_done[2]),
    .st_event(part_st_event[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(part_scan_out[2])
  );

  rob_partition u_part3 (
    .clk(clk),
    .rst_n(partition_rst_n[3]),
    .ar_valid(ar_valid[3]),
    .ar_data(spine_ar_data),
    .ar_credit(part_ar_credit[3]),
    .rl_valid(part_rl_valid[3]),
    .rl_data(part_rl_data[3]),
    .rl_credit(rl_credit[3]),
    .dp_valid(part_dp_valid[3]),
    .dp_handle(part_dp_handle[3]),
    .dp_credit(dp_credit[3]),
    .cfg_tick_period(tick_period),
    .cfg_flush(flush[3]),
    .st_idle(part_st_idle[3]),
    .st_init_done(part_st_init_done[3]),
    .st_event(part_st_event[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(part_scan_out[3])
  );

  rob_partition u_part4 (
    .clk(clk),
    .rst_n(partition_rst_n[4]),
    .ar_valid(ar_valid[4]),
    .ar_data(north_ar_data),
    .ar_credit(part_ar_credit[4]),
    .rl_valid(part_rl_valid[4]),
    .rl_data(part_rl_data[4]),
    .rl_credit(rl_credit[4]),
    .dp_valid(part_dp_valid[4]),
    .dp_handle(part_dp_handle[4]),
    .dp_credit(dp_credit[4]),
    .cfg_tick_period(tick_period),
    .cfg_flush(flush[4]),
    .st_idle(part_st_idle[4]),
    .st_init_done(part_st_init_done[4]),
    .st_event(part_st_event[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(part_scan_out[4])
  );

  rob_partition u_part5 (
    .clk(clk),
    .rst_n(partition_rst_n[5]),
    .ar_valid(ar_valid[5]),
    .ar_data(north_ar_data),
    .ar_credit(part_ar_credit[5]),
    .rl_valid(part_rl_valid[5]),
    .rl_data(part_rl_data[5]),
    .rl_credit(rl_credit[5]),
    .dp_valid(part_dp_valid[5]),
    .dp_handle(part_dp_handle[5]),
    .dp_credit(dp_credit[5]),
    .cfg_tick_period(tick_period),
    .cfg_flush(flush[5]),
    .st_idle(part_st_idle[5]),
    .st_init_done(part_st_init_done[5]),
    .st_event(part_st_event[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:10]),
    .scan_out(part_scan_out[5])
  );

  rob_partition u_part6 (
    .clk(clk),
    .rst_n(partition_rst_n[6]),
    .ar_valid(ar_valid[6]),
    .ar_data(centre_ar_data),
    .ar_credit(part_ar_credit[6]),
    .rl_valid(part_rl_valid[6]),
    .rl_data(part_rl_data[6]),
    .rl_credit(rl_credit[6]),
    .dp_valid(part_dp_valid[6]),
    .dp_handle(part_dp_handle[6]),
    .dp_credit(dp_credit[6]),
    .cfg_tick_period(tick_period),
    .cfg_flush(flush[6]),
    .st_idle(part_st_idle[6]),
    .st_init_done(part_st_init_done[6]),
    .st_event(part_st_event[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[13:12]),
    .scan_out(part_scan_out[6])
  );

  rob_partition u_part7 (
    .clk(clk),
    .rst_n(partition_rst_n[7]),
    .ar_valid(ar_valid[7]),
    .ar_data(centre_ar_data),
    .ar_credit(part_ar_credit[7]),
    .rl_valid(part_rl_valid[7]),
    .rl_data(part_rl_data[7]),
    .rl_credit(rl_credit[7]),
    .dp_valid(part_dp_valid[7]),
    .dp_handle(part_dp_handle[7]),
    .dp_credit(dp_credit[7]),
    .cfg_tick_period(tick_period),
    .cfg_flush(flush[7]),
    .st_idle(part_st_idle[7]),
    .st_init_done(part_st_init_done[7]),
    .st_event(part_st_event[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:14]),
    .scan_out(part_scan_out[7])
  );

  // clamps
  // partitions 0 to 3 are on VDD and need none
  assign ar_credit[3:0] = part_ar_credit[3:0];
  assign rl_valid[3:0] = part_rl_valid[3:0];
  assign rl_data[3:0] = part_rl_data[3:0];
  assign dp_valid[3:0] = part_dp_valid[3:0];
  assign dp_handle[3:0] = part_dp_handle[3:0];
  assign st_idle[3:0] = part_st_idle[3:0];
  assign st_init_done[3:0] = part_st_init_done[3:0];
  assign st_event[3:0] = part_st_event[3:0];
  assign scan_out[7:0] = part_scan_out[3:0];

  rob_clamp u_clamp4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .clamp(clamp),
    .test_mode(test_mode),
    .ar_credit_in(part_ar_credit[4]),
    .rl_valid_in(part_rl_valid[4]),
    .rl_data_in(part_rl_data[4]),
    .dp_valid_in(part_dp_valid[4]),
    .dp_handle_in(part_dp_handle[4]),
    .st_idle_in(part_st_idle[4]),
    .st_init_done_in(part_st_init_done[4]),
    .st_event_in(part_st_event[4]),
    .scan_out_in(part_scan_out[4]),
    .ar_credit_out(ar_credit[4]),
    .rl_valid_out(rl_valid[4]),
    .rl_data_out(rl_data[4]),
    .dp_valid_out(dp_valid[4]),
    .dp_handle_out(dp_handle[4]),
    .st_idle_out(st_idle[4]),
    .st_init_done_out(st_init_done[4]),
    .st_event_out(st_event[4]),
    .scan_out_out(scan_out[9:8])
  );

  rob_clamp u_clamp5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .clamp(clamp),
    .test_mode(test_mode),
    .ar_credit_in(part_ar_credit[5]),
    .rl_valid_in(part_rl_valid[5]),
    .rl_data_in(part_rl_data[5]),
    .dp_valid_in(part_dp_valid[5]),
    .dp_handle_in(part_dp_handle[5]),
    .st_idle_in(part_st_idle[5]),
    .st_init_done_in(part_st_init_done[5]),
    .st_event_in(part_st_event[5]),
    .scan_out_in(part_scan_out[5]),
    .ar_credit_out(ar_credit[5]),
    .rl_valid_out(rl_valid[5]),
    .rl_data_out(rl_data[5]),
    .dp_valid_out(dp_valid[5]),
    .dp_handle_out(dp_handle[5]),
    .st_idle_out(st_idle[5]),
    .st_init_done_out(st_init_done[5]),
    .st_event_out(st_event[5]),
    .scan_out_out(scan_out[11:10])
  );

  rob_clamp u_clamp6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .clamp(clamp),
    .test_mode(test_mode),
    .ar_credit_in(part_ar_credit[6]),
    .rl_valid_in(part_rl_valid[6]),
    .rl_data_in(part_rl_data[6]),
    .dp_valid_in(part_dp_valid[6]),
    .dp_handle_in(part_dp_handle[6]),
    .st_idle_in(part_st_idle[6]),
    .st_init_done_in(part_st_init_done[6]),
    .st_event_in(part_st_event[6]),
    .scan_out_in(part_scan_out[6]),
    .ar_credit_out(ar_credit[6]),
    .rl_valid_out(rl_valid[6]),
    .rl_data_out(rl_data[6]),
    .dp_valid_out(dp_valid[6]),
    .dp_handle_out(dp_handle[6]),
    .st_idle_out(st_idle[6]),
    .st_init_done_out(st_init_done[6]),
    .st_event_out(st_event[6]),
    .scan_out_out(scan_out[13:12])
  );

  rob_clamp u_clamp7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .clamp(clamp),
    .test_mode(test_mode),
    .ar_credit_in(part_ar_credit[7]),
    .rl_valid_in(part_rl_valid[7]),
    .rl_data_in(part_rl_data[7]),
    .dp_valid_in(part_dp_valid[7]),
    .dp_handle_in(part_dp_handle[7]),
    .st_idle_in(part_st_idle[7]),
    .st_init_done_in(part_st_init_done[7]),
    .st_event_in(part_st_event[7]),
    .scan_out_in(part_scan_out[7]),
    .ar_credit_out(ar_credit[7]),
    .rl_valid_out(rl_valid[7]),
    .rl_data_out(rl_data[7]),
    .dp_valid_out(dp_valid[7]),
    .dp_handle_out(dp_handle[7]),
    .st_idle_out(st_idle[7]),
    .st_init_done_out(st_init_done[7]),
    .st_event_out(st_event[7]),
    .scan_out_out(scan_out[15:14])
  );

  // top chains are stitched on the netlist
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PARTITION_CHAINS] = '0;

  // row merges and final merge
  rob_row_merge #(
    .PORTS(3)
  ) u_row_north (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .partition_rst_n({partition_rst_n[5], partition_rst_n[4], partition_rst_n[0]}),
    .rl_valid({rl_valid[5], rl_valid[4], rl_valid[0]}),
    .rl_data({rl_data[5], rl_data[4], rl_data[0]}),
    .rl_credit({rl_credit[5], rl_credit[4], rl_credit[0]}),
    .dp_valid({dp_valid[5], dp_valid[4], dp_valid[0]}),
    .dp_handle({dp_handle[5], dp_handle[4], dp_handle[0]}),
    .dp_credit({dp_credit[5], dp_credit[4], dp_credit[0]}),
    .row_rl_valid(row_rl_valid[0]),
    .row_rl_data(row_rl_data[0]),
    .row_rl_credit(row_rl_credit[0]),
    .row_dp_valid(row_dp_valid[0]),
    .row_dp_handle(row_dp_handle[0]),
    .row_dp_credit(row_dp_credit[0]),
    .partition_empty({partition_empty[5], partition_empty[4], partition_empty[0]}),
    .empty(row_empty[0])
  );

  rob_row_merge #(
    .PORTS(3)
  ) u_row_centre (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .partition_rst_n({partition_rst_n[7], partition_rst_n[6], partition_rst_n[1]}),
    .rl_valid({rl_valid[7], rl_valid[6], rl_valid[1]}),
    .rl_data({rl_data[7], rl_data[6], rl_data[1]}),
    .rl_credit({rl_credit[7], rl_credit[6], rl_credit[1]}),
    .dp_valid({dp_valid[7], dp_valid[6], dp_valid[1]}),
    .dp_handle({dp_handle[7], dp_handle[6], dp_handle[1]}),
    .dp_credit({dp_credit[7], dp_credit[6], dp_credit[1]}),
    .row_rl_valid(row_rl_valid[1]),
    .row_rl_data(row_rl_data[1]),
    .row_rl_credit(row_rl_credit[1]),
    .row_dp_valid(row_dp_valid[1]),
    .row_dp_handle(row_dp_handle[1]),
    .row_dp_credit(row_dp_credit[1]),
    .partition_empty({partition_empty[7], partition_empty[6], partition_empty[1]}),
    .empty(row_empty[1])
  );

  rob_row_merge #(
    .PORTS(2)
  ) u_row_south (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .partition_rst_n({partition_rst_n[3], partition_rst_n[2]}),
    .rl_valid({rl_valid[3], rl_valid[2]}),
    .rl_data({rl_data[3], rl_data[2]}),
    .rl_credit({rl_credit[3], rl_credit[2]}),
    .dp_valid({dp_valid[3], dp_valid[2]}),
    .dp_handle({dp_handle[3], dp_handle[2]}),
    .dp_credit({dp_credit[3], dp_credit[2]}),
    .row_rl_valid(row_rl_valid[2]),
    .row_rl_data(row_rl_data[2]),
    .row_rl_credit(row_rl_credit[2]),
    .row_dp_valid(row_dp_valid[2]),
    .row_dp_handle(row_dp_handle[2]),
    .row_dp_credit(row_dp_credit[2]),
    .partition_empty({partition_empty[3], partition_empty[2]}),
    .empty(row_empty[2])
  );

  rob_merge #(
    .ROWS(ROWS)
  ) u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .row_rl_valid(row_rl_valid),
    .row_rl_data(row_rl_data),
    .row_rl_credit(row_rl_credit),
    .row_dp_valid(row_dp_valid),
    .row_dp_handle(row_dp_handle),
    .row_dp_credit(row_dp_credit),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .cr_valid(cr_valid),
    .cr_ready(cr_ready),
    .cr_handle(cr_handle),
    .released(released),
    .returned(returned),
    .empty(merge_empty)
  );

endmodule
