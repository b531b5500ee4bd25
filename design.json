{
  "top": "vbr_engine",
  "files": [
    "rtl/vbr_pkg.sv",
    "rtl/vbr_seed_pkg.sv",
    "rtl/vbr_schedule_pkg.sv",
    "rtl/vbr_angle_unit.sv",
    "rtl/vbr_cfg_bridge.sv",
    "rtl/vbr_clock_gate.sv",
    "rtl/vbr_crossbar.sv",
    "rtl/vbr_engine.sv",
    "rtl/vbr_mac_lane.sv",
    "rtl/vbr_net_in.sv",
    "rtl/vbr_net_out.sv",
    "rtl/vbr_refactor_unit.sv",
    "rtl/vbr_reg_port.sv",
    "rtl/vbr_regfile.sv",
    "rtl/vbr_reset_sync.sv",
    "rtl/vbr_saturation_unit.sv",
    "rtl/vbr_sequencer.sv",
    "rtl/vbr_shaft_port.sv",
    "rtl/vbr_sram_128x64.sv",
    "rtl/vbr_sram_256x64.sv",
    "rtl/vbr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vbr_engine_tb",
    "files": [
      "tb/fakeram7_128x64.sv",
      "tb/vbr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=edges",
      "+test=midrun",
      "+test=restart",
      "+test=stalls +seed=11",
      "+test=stalls +case=reset +seed=12",
      "+test=reset_core +seed=21",
      "+test=reset_cfg +seed=22",
      "+test=reset_both +seed=23",
      "+test=reset_core +seed=24",
      "+test=queues +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vbr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vbr_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}