{
  "top": "rae_slice",
  "files": [
    "rtl/rae_pkg.sv",
    "rtl/rae_align_shifter.sv",
    "rtl/rae_clock_gate.sv",
    "rtl/rae_combine_lane.sv",
    "rtl/rae_first_set.sv",
    "rtl/rae_fp_add.sv",
    "rtl/rae_int_alu.sv",
    "rtl/rae_leading_zeros.sv",
    "rtl/rae_line_buffer.sv",
    "rtl/rae_line_table.sv",
    "rtl/rae_lru_order.sv",
    "rtl/rae_out_stream.sv",
    "rtl/rae_prefix_adder.sv",
    "rtl/rae_slice.sv",
    "rtl/rae_slice_input.sv",
    "rtl/rae_slice_pipe.sv",
    "rtl/rae_sram_128x64.sv",
    "rtl/rae_stream_fifo.sv",
    "rtl/rae_writeback_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rae_tb",
    "files": [
      "rtl/rae.sv",
      "rtl/rae_completion.sv",
      "rtl/rae_config.sv",
      "rtl/rae_dispatch.sv",
      "rtl/rae_feeder.sv",
      "rtl/rae_host_port.sv",
      "rtl/rae_ingress.sv",
      "rtl/rae_park_bank.sv",
      "rtl/rae_row_skid.sv",
      "tb/rae_bench_pkg.sv",
      "tb/rae_ref_model.sv",
      "tb/rae_scoreboard.sv",
      "tb/rae_sender.sv",
      "tb/rae_host_memory.sv",
      "tb/rae_port_checker.sv",
      "tb/rae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=random",
      "+test=random +seed=2",
      "+test=park",
      "+test=errors,fill_recovery",
      "+test=barriers",
      "+test=backpressure",
      "+test=reset,credit_loop",
      "+test=barrier_cases",
      "+test=fill_cases",
      "+test=hot_fill,lanes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rae_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rae_slice/config.mk",
    "sdc": [
      "constraints/rae_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spread_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
