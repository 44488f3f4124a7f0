{
  "top": "edrx",
  "files": [
    "rtl/edrx_pkg.sv",
    "rtl/edrx_sync.sv",
    "rtl/edrx_rst_sync.sv",
    "rtl/edrx_clk_gate.sv",
    "rtl/edrx_sram.sv",
    "rtl/edrx_sample_in.sv",
    "rtl/edrx_apb_regs.sv",
    "rtl/edrx_cfg_sync.sv",
    "rtl/edrx_status_sync.sv",
    "rtl/edrx_seg_acc.sv",
    "rtl/edrx_seg_read.sv",
    "rtl/edrx_combine.sv",
    "rtl/edrx_corr_lane.sv",
    "rtl/edrx_detect.sv",
    "rtl/edrx_search.sv",
    "rtl/edrx_ctrl.sv",
    "rtl/edrx_chan_prof.sv",
    "rtl/edrx_first_path.sv",
    "rtl/edrx_sfd.sv",
    "rtl/edrx_demod.sv",
    "rtl/edrx_phr.sv",
    "rtl/edrx_rs_dec.sv",
    "rtl/edrx_byte_out.sv",
    "rtl/edrx_frame.sv",
    "rtl/edrx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.615, "target_ns": 9.615},
    {"port": "pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "edrx_tb",
    "files": ["tb/edrx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=regs +then=stamps", "+test=workload", "+test=rates +then=preambles",
                 "+test=drift +then=offsets", "+test=errors +then=arming", "+test=resets +then=halfchip",
                 "+test=noise +then=steps", "+test=enable +then=singlepath", "+test=sfd +then=ties",
                 "+test=firstpath +then=switch", "+test=aborts +then=pause", "+test=config +then=singlefast"]
  },
  "spec": "doc/plan.rst",
  "model": "model/edrx_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/edrx_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
