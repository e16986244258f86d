{
  "top": "aardwolf_advb",
  "files": [
    "rtl/advb_pkg.sv",
    "rtl/advb_sync2.sv",
    "rtl/advb_sync_reset.sv",
    "rtl/advb_clock_gate.sv",
    "rtl/advb_clkrst.sv",
    "rtl/advb_slot.sv",
    "rtl/advb_ingest.sv",
    "rtl/advb_poster.sv",
    "rtl/advb_deadline_table.sv",
    "rtl/advb_scheduler.sv",
    "rtl/advb_frame_builder.sv",
    "rtl/advb_readmux.sv",
    "rtl/advb_axil.sv",
    "rtl/advb_csr.sv",
    "rtl/advb_mbist.sv",
    "rtl/aardwolf_advb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_link", "period_ns": 9.411, "target_ns": 9.411},
    {"port": "clk_pix", "period_ns": 13.468, "target_ns": 13.468},
    {"port": "clk_axi", "period_ns": 18.822, "target_ns": 18.822}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "aardwolf_advb_tb",
    "files": ["tb/advb_tb_pkg.sv", "tb/aardwolf_advb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=min_idle_12",
      "+test=mixed_periods",
      "+test=credit_edge",
      "+test=uneven_shares",
      "+test=config_change",
      "+test=container_edges",
      "+test=deadline_wrap",
      "+test=mbist",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/advb_model.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/aardwolf_advb.func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
