{
  "top": "gmf_bank",
  "files": [
    "rtl/gmf_pkg.sv",
    "rtl/gmf_clock_gate.sv",
    "rtl/gmf_sram_256x128.sv",
    "rtl/gmf_sram_256x64.sv",
    "rtl/gmf_ecc_encode.sv",
    "rtl/gmf_ecc_decode.sv",
    "rtl/gmf_bank_queue.sv",
    "rtl/gmf_bank.sv"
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
      "tb/gmf_ref_model.sv",
      "tb/gmf_bank_tb.sv"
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
      "GMF_TB_BANKS=8",
      "GMF_TB_SETS=2",
      "GMF_TB_ROW_BITS=9",
      "GMF_TB_DUT=gmf_bank"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/gmf_ref_model.sv",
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
  }
}
