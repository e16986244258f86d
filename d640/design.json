{
  "top": "aardwolf_advb",
  "files": [
    "build/d640/src/rtl/advb_pkg.sv",
    "build/d640/src/rtl/advb_sync2.sv",
    "build/d640/src/rtl/advb_sync_reset.sv",
    "build/d640/src/rtl/advb_clock_gate.sv",
    "build/d640/src/rtl/advb_clkrst.sv",
    "build/d640/src/rtl/advb_slot.sv",
    "build/d640/src/rtl/advb_ingest.sv",
    "build/d640/src/rtl/advb_poster.sv",
    "build/d640/src/rtl/advb_deadline_table.sv",
    "build/d640/src/rtl/advb_scheduler.sv",
    "build/d640/src/rtl/advb_frame_builder.sv",
    "build/d640/src/rtl/advb_readmux.sv",
    "build/d640/src/rtl/advb_axil.sv",
    "build/d640/src/rtl/advb_csr.sv",
    "build/d640/src/rtl/advb_mbist.sv",
    "build/d640/src/rtl/aardwolf_advb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 9.411,
      "target_ns": 9.411
    },
    {
      "port": "clk_pix",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "clk_axi",
      "period_ns": 18.822,
      "target_ns": 18.822
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aardwolf_advb_tb",
    "files": [
      "build/d640/src/tb/advb_tb_pkg.sv",
      "build/d640/src/tb/aardwolf_advb_tb.sv"
    ],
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
      "+test=reset",
      "+test=bist_containers",
      "+test=bist_containers_idle12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/advb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aardwolf_advb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
