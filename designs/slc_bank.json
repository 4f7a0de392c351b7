{
  "top": "slc_bank",
  "files": [
    "rtl/slc_pkg.sv",
    "rtl/lib/slc_clock_gate.sv",
    "rtl/lib/slc_regfile_64x64.sv",
    "rtl/lib/slc_reset_sync.sv",
    "rtl/lib/slc_sram_256x128.sv",
    "rtl/lib/slc_sram_256x32.sv",
    "rtl/lib/slc_sram_256x34.sv",
    "rtl/lib/slc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mesh_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "mesh_srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "slc_tb",
    "files": [
      "tb/slc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/slc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slc_bank/config.mk",
    "sdc": [
      "constraints/slc_bank.sdc"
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
