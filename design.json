{
  "top": "fld_top",
  "files": [
    "rtl/fld_pkg.sv",
    "rtl/fld_sync.sv",
    "rtl/fld_reset_sync.sv",
    "rtl/fld_clock_gate.sv",
    "rtl/fld_sram_sp256x64.sv",
    "rtl/fld_sram_tp128x64.sv",
    "rtl/fld_ingress.sv",
    "rtl/fld_unpack.sv",
    "rtl/fld_decoder.sv",
    "rtl/fld_rsp_queue.sv",
    "rtl/fld_xbar.sv",
    "rtl/fld_bank.sv",
    "rtl/fld_alloc.sv",
    "rtl/fld_out_buffer.sv",
    "rtl/fld_msg_queue.sv",
    "rtl/fld_order_queue.sv",
    "rtl/fld_merge.sv",
    "rtl/fld_credit.sv",
    "rtl/fld_err_report.sv",
    "rtl/fld_core_regs.sv",
    "rtl/fld_ring.sv",
    "rtl/fld_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fld_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/fld_model.sv",
      "tb/fld_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=legal",
      "+test=illegal",
      "+test=credit",
      "+test=alloc",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=latency +then=data_count",
      "+test=rsp_heavy",
      "+test=datanum",
      "+test=stall",
      "+test=ring",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fld_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fld_func.sdc"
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
