{
  "top": "srd",
  "files": [
    "rtl/srd_pkg.sv",
    "rtl/srd.sv",
    "rtl/srd_acs.sv",
    "rtl/srd_ahb_regs.sv",
    "rtl/srd_best_state.sv",
    "rtl/srd_branch_metric.sv",
    "rtl/srd_capture.sv",
    "rtl/srd_cdc.sv",
    "rtl/srd_clock_gate.sv",
    "rtl/srd_crossbar.sv",
    "rtl/srd_lane.sv",
    "rtl/srd_lane_front.sv",
    "rtl/srd_lane_output.sv",
    "rtl/srd_lane_scale.sv",
    "rtl/srd_llr_out.sv",
    "rtl/srd_map_bank.sv",
    "rtl/srd_reliability.sv",
    "rtl/srd_reset_sync.sv",
    "rtl/srd_residual.sv",
    "rtl/srd_sample_bank.sv",
    "rtl/srd_sequencer.sv",
    "rtl/srd_survivors.sv",
    "rtl/srd_sync.sv",
    "rtl/srd_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ch",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_ch_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "srd_tb",
    "files": [
      "tb/srd_tb_pkg.sv",
      "tb/srd_tb_if.sv",
      "tb/srd_tb_env_pkg.sv",
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram7_256x34.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/srd_tb_llr_monitor.sv",
      "tb/srd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=short",
      "+test=eight",
      "+test=budget",
      "+test=reset_ch",
      "+test=reset_fab",
      "+test=commands",
      "+test=capture",
      "+test=abort_end"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srd_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/srd.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycle_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
