{
  "top": "foremast_gmf_n4",
  "files": [
    "build/foremast_gmf_eco/src/rtl/gmf_pkg.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_sync.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_reset_sync.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_clock_gate.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_sram_256x128.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_sram_256x64.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_sram_256x32.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_ecc_encode.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_ecc_decode.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_bank_queue.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_bank.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_reset.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_dispatch_ingress.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_write_station.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_request_station.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_response_lane.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_array_egress.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_reg_frontend.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_reg_file.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_meta_loader.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_tile_mapper.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_tile_buffer.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_gather.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_wsd_sequencer.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_scheduler.sv",
    "build/foremast_gmf_eco/src/rtl/foremast_gmf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "reg_clk",
      "period_ns": 2.857,
      "target_ns": 2.857
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "foremast_gmf_tb",
    "files": [
      "build/foremast_gmf_eco/src/tb/gmf_ref_model.sv",
      "build/foremast_gmf_eco/src/tb/foremast_gmf_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random64",
      "+test=nopad",
      "+test=latency",
      "+test=hazards",
      "+test=full512",
      "+test=alternate",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=ecc",
      "+test=edges",
      "+test=regs"
    ],
    "defines": [
      "GMF_TB_BANKS=4",
      "GMF_TB_SETS=4",
      "GMF_TB_ROW_BITS=10",
      "GMF_TB_DUT=foremast_gmf_n4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/foremast_gmf_eco/src/tb/gmf_ref_model.sv",
  "macros": [
    "gmf_bank_n4",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/foremast_gmf.mk",
    "sdc": [
      "constraints/foremast_gmf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slices_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "GMF_N4=1"
  ]
}
