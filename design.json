{
  "top": "cdist",
  "files": [
    "rtl/cdist_pkg.sv",
    "rtl/cdist_crc32_d128.sv",
    "rtl/cdist_sync.sv",
    "rtl/cdist_reset_sync.sv",
    "rtl/cdist_clock_gate.sv",
    "rtl/cdist_ram_128x64.sv",
    "rtl/cdist_ingress.sv",
    "rtl/cdist_hub.sv",
    "rtl/cdist_channel.sv",
    "rtl/cdist_store.sv",
    "rtl/cdist_merge.sv",
    "rtl/cdist_apb.sv",
    "rtl/cdist_regs.sv",
    "rtl/cdist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdist_tb",
    "files": [
      "model/cdist_ref_pkg.sv",
      "tb/cdist_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=broadcast +seed=1",
      "+test=stall +seed=2",
      "+test=header",
      "+test=crc",
      "+test=rx_faults",
      "+test=rb_long",
      "+test=core_reset +seed=3",
      "+test=apb_reset",
      "+test=reset_random +seed=4",
      "+test=regs",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cdist_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cdist_func.sdc"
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
