{
  "top": "linth_rts",
  "files": [
    "build/flow/guard_eco/rtl/slice/rts_slice_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "build/flow/guard_eco/rtl/slice/claim_priority.sv",
    "build/flow/guard_eco/rtl/slice/ctx_access.sv",
    "build/flow/guard_eco/rtl/slice/ctx_ram.sv",
    "build/flow/guard_eco/rtl/slice/frag_pipe.sv",
    "build/flow/guard_eco/rtl/slice/frag_update.sv",
    "build/flow/guard_eco/rtl/slice/lock_images.sv",
    "build/flow/guard_eco/rtl/slice/lock_table.sv",
    "build/flow/guard_eco/rtl/slice/lowest_one.sv",
    "build/flow/guard_eco/rtl/slice/out_queue.sv",
    "build/flow/guard_eco/rtl/slice/rotate_pick.sv",
    "build/flow/guard_eco/rtl/slice/rts_slice.sv",
    "build/flow/guard_eco/rtl/slice/slice_ingress.sv",
    "build/flow/guard_eco/rtl/slice/slice_regs.sv",
    "build/flow/guard_eco/rtl/slice/sweep_control.sv",
    "build/flow/guard_eco/rtl/slice/sweep_pipe.sv",
    "build/flow/guard_eco/rtl/slice/wheel0_ram.sv",
    "build/flow/guard_eco/rtl/slice/wheel1_ram.sv",
    "build/flow/guard_eco/rtl/slice/wheel_unit.sv",
    "rtl/bufmgr/bufmgr_register.sv",
    "rtl/bufmgr/link_ram.sv",
    "rtl/bufmgr/bufmgr_alloc_port.sv",
    "rtl/bufmgr/bufmgr_bank.sv",
    "rtl/bufmgr/bufmgr_regs.sv",
    "rtl/bufmgr/rts_bufmgr.sv",
    "rtl/top/bank_queue.sv",
    "rtl/top/crossbar.sv",
    "rtl/top/crossbar_slice_source.sv",
    "rtl/top/linth_rts.sv",
    "rtl/top/port_band.sv",
    "rtl/top/register_bus.sv",
    "rtl/top/reset_distribution.sv",
    "rtl/top/ring_master_core_side.sv",
    "rtl/top/ring_master_ring_side.sv",
    "rtl/top/timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "linth_rts_tb",
    "files": [
      "tb/linth_rts_tb_pkg.sv",
      "build/flow/guard_eco/model/slice/rts_slice_model.sv",
      "model/bufmgr/rts_bufmgr_model.sv",
      "model/top/linth_rts_model.sv",
      "tb/linth_rts_tb.sv"
    ],
    "inc": [],
    "defines": [
      "REVISED_POLICY"
    ],
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=one_buffer",
      "+test=ordering",
      "+test=ring",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=ticks",
      "+test=sweep,refile_load",
      "+test=sweep_yield_ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top/linth_rts_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x21",
    "fakeregfile_128x64",
    "rts_slice",
    "rts_bufmgr"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/linth_rts.tcl",
    "sdc": [
      "constraints/linth_rts_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
