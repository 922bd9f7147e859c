{
  "top": "gmf_bank_n4",
  "files": [
    "build/foremast_gmf_eco/src/rtl/gmf_pkg.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_clock_gate.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_sram_256x128.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_sram_256x64.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_ecc_encode.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_ecc_decode.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_bank_queue.sv",
    "build/foremast_gmf_eco/src/rtl/gmf_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "gmf_bank_tb",
    "files": [
      "build/foremast_gmf_eco/src/tb/gmf_ref_model.sv",
      "build/foremast_gmf_eco/src/tb/gmf_bank_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=collide",
      "+test=random",
      "+test=reset",
      "+test=upset",
      "+test=workload"
    ],
    "defines": [
      "GMF_TB_BANKS=4",
      "GMF_TB_SETS=4",
      "GMF_TB_ROW_BITS=10",
      "GMF_TB_DUT=gmf_bank_n4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/foremast_gmf_eco/src/tb/gmf_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gmf_bank.mk",
    "sdc": [
      "constraints/gmf_bank.sdc"
    ]
  },
  "goal": {
    "figure": null,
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
