{
  "top": "slc_top",
  "files": [
    "rtl/slc_pkg.sv",
    "rtl/lib/slc_clock_gate.sv",
    "rtl/lib/slc_regfile_64x64.sv",
    "rtl/lib/slc_reset_sync.sv",
    "rtl/lib/slc_sram_256x128.sv",
    "rtl/lib/slc_sram_256x32.sv",
    "rtl/lib/slc_sram_256x34.sv",
    "rtl/lib/slc_sync.sv",
    "rtl/bank/slc_ecc64_pkg.sv",
    "rtl/bank/slc_bank.sv",
    "rtl/bank/slc_bank_drain.sv",
    "rtl/bank/slc_bank_err_log.sv",
    "rtl/bank/slc_bank_half.sv",
    "rtl/bank/slc_bank_read.sv",
    "rtl/tag/slc_tag.sv",
    "rtl/tag/slc_tag_class_log.sv",
    "rtl/tag/slc_tag_cmd_queue.sv",
    "rtl/tag/slc_tag_decide.sv",
    "rtl/tag/slc_tag_ecc_dec.sv",
    "rtl/tag/slc_tag_ecc_enc.sv",
    "rtl/tag/slc_tag_entry.sv",
    "rtl/tag/slc_tag_grant.sv",
    "rtl/tag/slc_tag_mreq_out.sv",
    "rtl/tag/slc_tag_pick.sv",
    "rtl/tag/slc_tag_pipe.sv",
    "rtl/tag/slc_tag_req_queue.sv",
    "rtl/tag/slc_tag_rsp_out.sv",
    "rtl/tag/slc_tag_tracker.sv",
    "rtl/tag/slc_tag_ways.sv",
    "rtl/top/slc_credit_fifo.sv",
    "rtl/top/slc_credit_return.sv",
    "rtl/top/slc_data_in.sv",
    "rtl/top/slc_data_out.sv",
    "rtl/top/slc_reg_bridge.sv",
    "rtl/top/slc_registers.sv",
    "rtl/top/slc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mesh_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mesh_rst_n",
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
    "top": "slc_tb",
    "files": [
      "tb/slc_tb_pkg.sv",
      "tb/slc_ref_model.sv",
      "tb/slc_tb_credit_sink.sv",
      "tb/slc_tb_dat_in.sv",
      "tb/slc_tb_tiles.sv",
      "tb/slc_tb_memory.sv",
      "tb/slc_tb_reg_master.sv",
      "tb/slc_tb_checker.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=reset_mesh",
      "+test=reset_reg,ack_edge",
      "+test=reset_both",
      "+test=retry,replay_wait",
      "+test=victim,poison,writeback_order,victim_queue",
      "+test=partial",
      "+test=plru",
      "+test=fills,miss_stream,miss_slots",
      "+test=tag_ecc,data_ecc,tag_error_once",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/slc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "slc_tag",
    "slc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slc_top/config.mk",
    "sdc": [
      "constraints/slc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dat_out_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
