{
  "top": "rts_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "build/flow/guard/rtl/slice/rts_slice_pkg.sv",
    "build/flow/guard/rtl/slice/claim_priority.sv",
    "build/flow/guard/rtl/slice/ctx_access.sv",
    "build/flow/guard/rtl/slice/ctx_ram.sv",
    "build/flow/guard/rtl/slice/frag_pipe.sv",
    "build/flow/guard/rtl/slice/frag_update.sv",
    "build/flow/guard/rtl/slice/lock_images.sv",
    "build/flow/guard/rtl/slice/lock_table.sv",
    "build/flow/guard/rtl/slice/lowest_one.sv",
    "build/flow/guard/rtl/slice/out_queue.sv",
    "build/flow/guard/rtl/slice/rotate_pick.sv",
    "build/flow/guard/rtl/slice/rts_slice.sv",
    "build/flow/guard/rtl/slice/slice_ingress.sv",
    "build/flow/guard/rtl/slice/slice_regs.sv",
    "build/flow/guard/rtl/slice/sweep_control.sv",
    "build/flow/guard/rtl/slice/sweep_pipe.sv",
    "build/flow/guard/rtl/slice/wheel0_ram.sv",
    "build/flow/guard/rtl/slice/wheel1_ram.sv",
    "build/flow/guard/rtl/slice/wheel_unit.sv"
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
    "top": "rts_slice_tb",
    "files": [
      "tb/rts_slice_tb_pkg.sv",
      "build/flow/guard/model/slice/rts_slice_model.sv",
      "tb/rts_slice_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +slice=0",
      "+test=random +seed=1 +slice=2",
      "+test=reopen",
      "+test=collide_refile",
      "+test=timeout_one",
      "+test=sweep_rate,distinct_load",
      "+test=starve,guard_takeover",
      "+test=context0 +slice=2",
      "+test=lowered_timeout",
      "+test=core_reset +seed=3",
      "+test=limits +slice=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/flow/guard/model/slice/rts_slice_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rts_slice.tcl",
    "sdc": [
      "constraints/rts_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
