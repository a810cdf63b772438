{
  "top": "bcid",
  "files": [
    "rtl/bcid_sync.v",
    "rtl/bcid_reset_sync.v",
    "rtl/bcid_clock_gate.v",
    "rtl/bcid_hist_ram.v",
    "rtl/bcid_history_ram.v",
    "rtl/bcid_regfile.v",
    "rtl/bcid_lane_config.v",
    "rtl/bcid_channel_state.v",
    "rtl/bcid_ratio.v",
    "rtl/bcid_lane.v",
    "rtl/bcid_init.v",
    "rtl/bcid_hist.v",
    "rtl/bcid_select.v",
    "rtl/bcid_regport.v",
    "rtl/bcid_core_regs.v",
    "rtl/bcid.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ctl_clk",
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
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bcid_tb",
    "files": [
      "tb/bcid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=phases",
      "+test=pileup",
      "+test=saturate",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=selection",
      "+test=regmap",
      "+test=fifo",
      "+test=lock"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bcid_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bcid_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "First-Level Trigger Systems for LHC Experiments",
      "Pre-Production Validation of the ATLAS Level-1 Calorimeter Trigger System"
    ]
  }
}
