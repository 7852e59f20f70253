{
  "top": "pollux_rob",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_table_ram.sv",
    "rtl/rob_context_rf.sv",
    "rtl/rob_bank_ram.sv",
    "rtl/rob_pending_writes.sv",
    "rtl/rob_arrival.sv",
    "rtl/rob_lookup.sv",
    "rtl/rob_context.sv",
    "rtl/rob_context_state.sv",
    "rtl/rob_window.sv",
    "rtl/rob_release.sv",
    "rtl/rob_timers.sv",
    "rtl/rob_banks.sv",
    "rtl/rob_key_store.sv",
    "rtl/rob_egress.sv",
    "rtl/rob_partition.sv",
    "rtl/rob_sync.sv",
    "rtl/rob_reset_sync.sv",
    "rtl/rob_fifo.sv",
    "rtl/rob_rr_arbiter.sv",
    "rtl/rob_output_register.sv",
    "rtl/rob_ingress.sv",
    "rtl/rob_bcast.sv",
    "rtl/rob_row_merge.sv",
    "rtl/rob_merge.sv",
    "rtl/rob_clamp.sv",
    "rtl/rob_apb.sv",
    "rtl/rob_regs.sv",
    "rtl/rob_reset.sv",
    "rtl/pollux_rob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pollux_rob_tb",
    "files": [
      "tb/rob_tb_pkg.sv",
      "tb/pollux_rob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=burst",
      "+test=backpressure +stall_expiry +reorder_expiry +stream_expiry +entry_expiry +overdue_cut",
      "+test=resets",
      "+test=power",
      "+test=tables",
      "+test=overrun",
      "+test=apb",
      "+test=murphi",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rob.py",
  "macros": [
    "rob_partition",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pollux_rob/config.tcl",
    "sdc": [
      "sdc/pollux_rob.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
