{
  "top": "foremast_gmf",
  "files": [
    "rtl/gmf_pkg.sv",
    "rtl/gmf_sync.sv",
    "rtl/gmf_reset_sync.sv",
    "rtl/gmf_clock_gate.sv",
    "rtl/gmf_sram_256x128.sv",
    "rtl/gmf_sram_256x64.sv",
    "rtl/gmf_sram_256x32.sv",
    "rtl/gmf_ecc_encode.sv",
    "rtl/gmf_ecc_decode.sv",
    "rtl/gmf_bank_queue.sv",
    "rtl/gmf_bank.sv",
    "rtl/gmf_reset.sv",
    "rtl/gmf_dispatch_ingress.sv",
    "rtl/gmf_write_station.sv",
    "rtl/gmf_request_station.sv",
    "rtl/gmf_response_lane.sv",
    "rtl/gmf_array_egress.sv",
    "rtl/gmf_reg_frontend.sv",
    "rtl/gmf_reg_file.sv",
    "rtl/gmf_meta_loader.sv",
    "rtl/gmf_tile_mapper.sv",
    "rtl/gmf_tile_buffer.sv",
    "rtl/gmf_gather.sv",
    "rtl/gmf_wsd_sequencer.sv",
    "rtl/gmf_scheduler.sv",
    "rtl/foremast_gmf.sv"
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
      "tb/gmf_ref_model.sv",
      "tb/foremast_gmf_tb.sv"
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
      "GMF_TB_BANKS=8",
      "GMF_TB_SETS=2",
      "GMF_TB_ROW_BITS=9",
      "GMF_TB_DUT=foremast_gmf"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/gmf_ref_model.sv",
  "macros": [
    "gmf_bank",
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
  }
}
