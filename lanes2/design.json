{
  "top": "longyan_ec",
  "files": [
    "build/lanes2/src/rtl/ec_reset_sync.sv",
    "build/lanes2/src/rtl/ec_clock_gate.sv",
    "build/lanes2/src/rtl/ec_sram_512x32.sv",
    "build/lanes2/src/rtl/ec_sram_256x32.sv",
    "build/lanes2/src/rtl/ec_mul.sv",
    "build/lanes2/src/rtl/ec_cmul.sv",
    "build/lanes2/src/rtl/ec_divider.sv",
    "build/lanes2/src/rtl/ec_r4_butterfly.sv",
    "build/lanes2/src/rtl/ec_analysis_mac.sv",
    "build/lanes2/src/rtl/ec_analysis_queue.sv",
    "build/lanes2/src/rtl/ec_analysis.sv",
    "build/lanes2/src/rtl/ec_lane.sv",
    "build/lanes2/src/rtl/ec_norm.sv",
    "build/lanes2/src/rtl/ec_synthesis_ifft.sv",
    "build/lanes2/src/rtl/ec_synthesis_overlap.sv",
    "build/lanes2/src/rtl/ec_synthesis.sv",
    "build/lanes2/src/rtl/ec_frame_ctrl.sv",
    "build/lanes2/src/rtl/ec_regs_axi.sv",
    "build/lanes2/src/rtl/ec_regs_settings.sv",
    "build/lanes2/src/rtl/ec_regs.sv",
    "build/lanes2/src/rtl/longyan_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.389,
      "target_ns": 9.389
    },
    {
      "port": "aclk",
      "period_ns": 18.778,
      "target_ns": 18.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_longyan_ec",
    "files": [
      "build/lanes2/src/tb/tb_longyan_ec.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lanes2"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=impulse",
      "+test=slips",
      "+test=saturate",
      "+test=reset_clk",
      "+test=reset_axi",
      "+test=reset_both +seed=7",
      "+test=coef_reset",
      "+test=regs",
      "+test=clear",
      "+test=clipped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lanes2/src/model/ec_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config_lanes2.mk",
    "sdc": [
      "constraints/longyan_ec.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
