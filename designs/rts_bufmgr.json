{
  "top": "rts_bufmgr",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/bufmgr/bufmgr_register.sv",
    "rtl/bufmgr/link_ram.sv",
    "rtl/bufmgr/bufmgr_alloc_port.sv",
    "rtl/bufmgr/bufmgr_bank.sv",
    "rtl/bufmgr/bufmgr_regs.sv",
    "rtl/bufmgr/rts_bufmgr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rts_bufmgr_tb",
    "files": [
      "tb/linth_rts_tb_pkg.sv",
      "model/bufmgr/rts_bufmgr_model.sv",
      "tb/rts_bufmgr_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=writes",
      "+test=empty",
      "+test=chains",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers",
      "+test=reset",
      "+test=reset_held"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bufmgr/rts_bufmgr_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rts_bufmgr.tcl",
    "sdc": [
      "constraints/rts_bufmgr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
