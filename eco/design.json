{
  "top": "edrx",
  "files": [
    "build/eco/src/rtl/edrx_pkg.sv",
    "build/eco/src/rtl/edrx_sync.sv",
    "build/eco/src/rtl/edrx_rst_sync.sv",
    "build/eco/src/rtl/edrx_clk_gate.sv",
    "build/eco/src/rtl/edrx_sram.sv",
    "build/eco/src/rtl/edrx_sample_in.sv",
    "build/eco/src/rtl/edrx_apb_regs.sv",
    "build/eco/src/rtl/edrx_cfg_sync.sv",
    "build/eco/src/rtl/edrx_status_sync.sv",
    "build/eco/src/rtl/edrx_seg_acc.sv",
    "build/eco/src/rtl/edrx_seg_read.sv",
    "build/eco/src/rtl/edrx_combine.sv",
    "build/eco/src/rtl/edrx_corr_lane.sv",
    "build/eco/src/rtl/edrx_detect.sv",
    "build/eco/src/rtl/edrx_search.sv",
    "build/eco/src/rtl/edrx_ctrl.sv",
    "build/eco/src/rtl/edrx_chan_prof.sv",
    "build/eco/src/rtl/edrx_first_path.sv",
    "build/eco/src/rtl/edrx_sfd.sv",
    "build/eco/src/rtl/edrx_demod.sv",
    "build/eco/src/rtl/edrx_phr.sv",
    "build/eco/src/rtl/edrx_rs_dec.sv",
    "build/eco/src/rtl/edrx_byte_out.sv",
    "build/eco/src/rtl/edrx_frame.sv",
    "build/eco/src/rtl/edrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edrx_tb",
    "files": [
      "build/eco/src/tb/edrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=regs",
      "+test=workload",
      "+test=rates +then=preambles",
      "+test=drift",
      "+test=errors",
      "+test=resets",
      "+test=noise",
      "+test=enable",
      "+test=sfd",
      "+test=firstpath",
      "+test=aborts",
      "+test=config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/edrx_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/edrx_func.sdc"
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
