{
  "top": "cae_top",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/lib/sync_cell.v",
    "rtl/lib/sram_256x64.v",
    "rtl/lib/sram_32x46.v",
    "rtl/lib/regfile_32x46.v",
    "rtl/slice/slice_ingress.v",
    "rtl/slice/tag_table.v",
    "rtl/slice/window_bitmap.v",
    "rtl/slice/queue_state.v",
    "rtl/slice/moderation_timer.v",
    "rtl/slice/config_store.v",
    "rtl/slice/ring_writer.v",
    "rtl/slice/cae_slice.v",
    "rtl/spine/cpl_ingress.v",
    "rtl/spine/slice_router.v",
    "rtl/spine/wake_control.v",
    "rtl/spine/ahb_slave.v",
    "rtl/spine/timestamp.v",
    "rtl/spine/post_merge.v",
    "rtl/spine/irq_merge.v",
    "rtl/spine/reset_sync.v",
    "rtl/spine/cae_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "defines": [
    "CAE_WINDOW_DEPTH=16"
  ],
  "bench": {
    "top": "cae_tb",
    "files": [
      "tb/cae_model.sv",
      "tb/cae_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=latency",
      "+test=reorder",
      "+test=ring",
      "+test=lifecycle",
      "+test=errors",
      "+test=coalesce",
      "+test=merge",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cae_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeregfile_32x46",
    "cae_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cae_top/config.mk",
    "sdc": [
      "constraints/cae_top.func.sdc"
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
