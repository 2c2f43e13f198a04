{
  "top": "l2f_bank",
  "files": [
    "rtl/l2f_bank.v",
    "rtl/l2f_sram.v",
    "rtl/l2f_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2f_tb",
    "files": [
      "rtl/l2f_ack_pipe.v",
      "rtl/l2f_clear_pulse.v",
      "rtl/l2f_cmd_queue.v",
      "rtl/l2f_cmp_pipe.v",
      "rtl/l2f_error_flags.v",
      "rtl/l2f_fence.v",
      "rtl/l2f_fill.v",
      "rtl/l2f_fill_buffer.v",
      "rtl/l2f_fill_pattern.v",
      "rtl/l2f_line_gen.v",
      "rtl/l2f_regfile.v",
      "rtl/l2f_reset.v",
      "rtl/l2f_return.v",
      "rtl/l2f_sched.v",
      "rtl/l2f_spine_req.v",
      "rtl/l2f_top.v",
      "rtl/l2f_tp_input.v",
      "model/l2f_model.sv",
      "tb/l2f_port_rules.sv",
      "tb/l2f_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
      "+test=axil_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/l2f_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2f_bank/config_1100.mk",
    "sdc": [
      "constraints/l2f_bank_1100.sdc"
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
