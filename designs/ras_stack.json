{
  "top": "ras_stack",
  "files": [
    "rtl/ras_pkg.sv",
    "rtl/common/ras_clock_gate.sv",
    "rtl/common/ras_reset_sync.sv",
    "rtl/common/ras_rf_128x64.sv",
    "rtl/common/ras_rf_64x64.sv",
    "rtl/common/ras_sram_256x32.sv",
    "rtl/common/ras_sram_256x34.sv",
    "rtl/common/ras_sram_256x64.sv",
    "rtl/common/ras_sync_2ff.sv",
    "rtl/stack/ras_event_fifo.sv",
    "rtl/stack/ras_stack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "spine_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ras_tb",
    "files": [
      "rtl/group/ras_channel_group.sv",
      "rtl/group/ras_cmd_egress.sv",
      "rtl/group/ras_cpl_order.sv",
      "rtl/group/ras_event_uplink.sv",
      "rtl/group/ras_ingress.sv",
      "rtl/group/ras_pc_slice.sv",
      "rtl/group/ras_retired_table.sv",
      "rtl/group/ras_retiring_hold.sv",
      "rtl/group/ras_status_ingress.sv",
      "rtl/group/ras_txn_queue.sv",
      "rtl/top/ras_apb_regs.sv",
      "rtl/top/ras_bridge_apb.sv",
      "rtl/top/ras_bridge_core.sv",
      "rtl/top/ras_core_regs.sv",
      "rtl/top/ras_error_counters.sv",
      "rtl/top/ras_event_handshake.sv",
      "rtl/top/ras_saturating_counter.sv",
      "rtl/top/ras_top.sv",
      "tb/ras_model_pkg.sv",
      "tb/ras_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_stack",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=retire_a",
      "+test=retire_b,replay_spare",
      "+test=reset_core,bridge_reset",
      "+test=reset_apb",
      "+test=registers",
      "+test=entries",
      "+test=completion",
      "+test=survivors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ras_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ras_stack.sdc"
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
