{
  "top": "clu_part",
  "files": [
    "rtl/part/sram_2p.sv",
    "rtl/part/div_pipe.sv",
    "rtl/part/lane.sv",
    "rtl/part/part_ctrl.sv",
    "rtl/part/clu_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.333, "target_ns": 8.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "clu_tb",
    "files": ["rtl/common/*.sv", "rtl/top/*.sv", "tb/clu_tb.sv"],
    "inc": [],
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload", "+test=edges", "+test=sweep_writes", "+test=bincounts"]
  },
  "spec": "doc/specification.rst",
  "model": "model/clu_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/clu_part/config.mk", "sdc": ["constraints/clu_part_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
