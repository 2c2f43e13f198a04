{
  "top": "l2f_top",
  "files": [
    "rtl/l2f_ack_pipe.v",
    "rtl/l2f_bank.v",
    "rtl/l2f_clear_pulse.v",
    "rtl/l2f_clock_gate.v",
    "build/eco_src/rtl/l2f_cmd_queue.v",
    "rtl/l2f_cmp_pipe.v",
    "rtl/l2f_error_flags.v",
    "build/eco_src/rtl/l2f_fence.v",
    "rtl/l2f_fill.v",
    "rtl/l2f_fill_buffer.v",
    "rtl/l2f_fill_pattern.v",
    "rtl/l2f_line_gen.v",
    "rtl/l2f_regfile.v",
    "rtl/l2f_reset.v",
    "rtl/l2f_return.v",
    "rtl/l2f_sched.v",
    "rtl/l2f_spine_req.v",
    "rtl/l2f_sram.v",
    "rtl/l2f_top.v",
    "rtl/l2f_tp_input.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axil_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "l2f_tb",
    "files": [
      "build/eco_src/model/l2f_model.sv",
      "tb/l2f_port_rules.sv",
      "build/eco_src/tb/l2f_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=fills",
      "+test=fences",
      "+test=errors",
      "+test=contention",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=fence_rotation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_src/model/l2f_model.sv",
  "macros": [
    "fakeram_256x128",
    "l2f_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2f_top/config.mk",
    "sdc": [
      "constraints/l2f_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
