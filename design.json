{
  "top": "tyne_mpa",
  "files": [
    "rtl/tyne_clock_gate.sv",
    "rtl/tyne_sync.sv",
    "rtl/tyne_reset_sync.sv",
    "rtl/tyne_sram_offset.sv",
    "rtl/tyne_sram_lut.sv",
    "rtl/tyne_centroid.sv",
    "rtl/tyne_station.sv",
    "rtl/tyne_former.sv",
    "rtl/tyne_lane.sv",
    "rtl/tyne_overlap.sv",
    "rtl/tyne_regs.sv",
    "rtl/tyne_cfg_port.sv",
    "rtl/tyne_mpa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tyne_mpa_tb",
    "files": [
      "tb/tyne_mpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=1",
      "+test=quarter +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=regs +seed=1",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=former +seed=1",
      "+test=overlap +seed=1",
      "+test=arith +seed=1",
      "+test=overlap_window +seed=1",
      "+test=reset_drain +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tyne_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
