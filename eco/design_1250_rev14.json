{
  "top": "cdist",
  "files": [
    "build/rev14/src/rtl/cdist_pkg.sv",
    "build/rev14/src/rtl/cdist_crc32_d128.sv",
    "build/rev14/src/rtl/cdist_sync.sv",
    "build/rev14/src/rtl/cdist_reset_sync.sv",
    "build/rev14/src/rtl/cdist_clock_gate.sv",
    "build/rev14/src/rtl/cdist_ram_128x64.sv",
    "build/rev14/src/rtl/cdist_ingress.sv",
    "build/rev14/src/rtl/cdist_hub.sv",
    "build/rev14/src/rtl/cdist_channel.sv",
    "build/rev14/src/rtl/cdist_store.sv",
    "build/rev14/src/rtl/cdist_merge.sv",
    "build/rev14/src/rtl/cdist_apb.sv",
    "build/rev14/src/rtl/cdist_regs.sv",
    "build/rev14/src/rtl/cdist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/rev14/src/model/cdist_ref_pkg.sv",
      "build/rev14/src/tb/cdist_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.8",
      "+test=broadcast +seed=1 +period_ns=0.8",
      "+test=stall +seed=2 +period_ns=0.8",
      "+test=header +period_ns=0.8",
      "+test=crc +period_ns=0.8",
      "+test=rx_faults +period_ns=0.8",
      "+test=rb_long +period_ns=0.8",
      "+test=core_reset +seed=3 +period_ns=0.8",
      "+test=apb_reset +period_ns=0.8",
      "+test=reset_random +seed=4 +period_ns=0.8",
      "+test=regs +period_ns=0.8",
      "+test=random +seed=5 +period_ns=0.8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev14/src/model/cdist_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_1250_rev14.mk",
    "sdc": [
      "constraints/cdist_1250_func.sdc"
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
