{
  "top": "rts_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/rts_slice_pkg.sv",
    "rtl/slice/claim_priority.sv",
    "rtl/slice/ctx_access.sv",
    "rtl/slice/ctx_ram.sv",
    "rtl/slice/frag_pipe.sv",
    "rtl/slice/frag_update.sv",
    "rtl/slice/lock_images.sv",
    "rtl/slice/lock_table.sv",
    "rtl/slice/lowest_one.sv",
    "rtl/slice/out_queue.sv",
    "rtl/slice/rotate_pick.sv",
    "rtl/slice/rts_slice.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/slice_regs.sv",
    "rtl/slice/sweep_control.sv",
    "rtl/slice/sweep_pipe.sv",
    "rtl/slice/wheel0_ram.sv",
    "rtl/slice/wheel1_ram.sv",
    "rtl/slice/wheel_unit.sv"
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
      "model/slice/rts_slice_model.sv",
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
  "model": "model/slice/rts_slice_model.sv",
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
