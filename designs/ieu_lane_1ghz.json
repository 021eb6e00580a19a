{
  "top": "ieu_lane",
  "files": [
    "rtl/ieu_pkg.sv",
    "rtl/ieu_clock_gate.sv",
    "rtl/ieu_queue_tag_match.sv",
    "rtl/ieu_queue_age_matrix.sv",
    "rtl/ieu_queue_entry.sv",
    "rtl/ieu_issue_queue.sv",
    "rtl/ieu_operand_stage.sv",
    "rtl/ieu_alu.sv",
    "rtl/ieu_result_driver.sv",
    "rtl/ieu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ieu_tb",
    "files": [
      "rtl/ieu_dispatch.sv",
      "rtl/ieu_tag_repeater.sv",
      "rtl/ieu_late_bypass.sv",
      "rtl/ieu_redirect_pick.sv",
      "rtl/ieu.sv",
      "tb/ieu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=wakeup_window",
      "+test=reset",
      "+test=flush",
      "+test=redirect",
      "+test=throttle",
      "+test=config",
      "+test=alu",
      "+test=random",
      "+test=queue_fill",
      "+test=select_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ieu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ieu_lane_1ghz_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
