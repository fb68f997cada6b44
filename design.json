{
  "top": "clu_top",
  "files": [
    "rtl/common/clamp_and.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/part/sram_2p.sv",
    "rtl/part/div_pipe.sv",
    "rtl/part/lane.sv",
    "rtl/part/part_ctrl.sv",
    "rtl/part/clu_part.sv",
    "rtl/top/tsum_pipe.sv",
    "rtl/top/cell_rx.sv",
    "rtl/top/binner.sv",
    "rtl/top/write_queue.sv",
    "rtl/top/coarse_hist.sv",
    "rtl/top/seed_select.sv",
    "rtl/top/power_ctrl.sv",
    "rtl/top/event_ctrl.sv",
    "rtl/top/mode_merge.sv",
    "rtl/top/cluster_sort.sv",
    "rtl/top/cluster_tx.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/part_clamp.sv",
    "rtl/top/clu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "pclk", "period_ns": 33.333, "target_ns": 33.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "clu_tb",
    "files": ["tb/clu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=backpressure",
      "+test=fullbins",
      "+test=edges",
      "+test=modes",
      "+test=zeroweight",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=power",
      "+test=rail_credits",
      "+test=sumonly"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clu_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "clu_part"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/clu_top/config.mk", "sdc": ["constraints/clu_top_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
