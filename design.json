{
  "top": "longyan_ec",
  "files": [
    "rtl/ec_reset_sync.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_sram_512x32.sv",
    "rtl/ec_sram_256x32.sv",
    "rtl/ec_mul.sv",
    "rtl/ec_cmul.sv",
    "rtl/ec_divider.sv",
    "rtl/ec_r4_butterfly.sv",
    "rtl/ec_analysis_mac.sv",
    "rtl/ec_analysis_queue.sv",
    "rtl/ec_analysis.sv",
    "rtl/ec_lane.sv",
    "rtl/ec_norm.sv",
    "rtl/ec_synthesis_ifft.sv",
    "rtl/ec_synthesis_overlap.sv",
    "rtl/ec_synthesis.sv",
    "rtl/ec_frame_ctrl.sv",
    "rtl/ec_regs_axi.sv",
    "rtl/ec_regs_settings.sv",
    "rtl/ec_regs.sv",
    "rtl/longyan_ec.sv"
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
      "tb/tb_longyan_ec.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=reset_both +seed=2",
      "+test=regs",
      "+test=clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ec_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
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
