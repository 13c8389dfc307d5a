{
  "top": "ras_top",
  "files": [
    "build/eco/src/rtl/ras_pkg.sv",
    "build/eco/src/rtl/common/ras_clock_gate.sv",
    "build/eco/src/rtl/common/ras_reset_sync.sv",
    "build/eco/src/rtl/common/ras_rf_128x64.sv",
    "build/eco/src/rtl/common/ras_rf_64x64.sv",
    "build/eco/src/rtl/common/ras_sram_256x32.sv",
    "build/eco/src/rtl/common/ras_sram_256x34.sv",
    "build/eco/src/rtl/common/ras_sram_256x64.sv",
    "build/eco/src/rtl/common/ras_sync_2ff.sv",
    "build/eco/src/rtl/group/ras_channel_group.sv",
    "build/eco/src/rtl/group/ras_cmd_egress.sv",
    "build/eco/src/rtl/group/ras_cpl_order.sv",
    "build/eco/src/rtl/group/ras_event_uplink.sv",
    "build/eco/src/rtl/group/ras_ingress.sv",
    "build/eco/src/rtl/group/ras_pc_slice.sv",
    "build/eco/src/rtl/group/ras_retired_table.sv",
    "build/eco/src/rtl/group/ras_retiring_hold.sv",
    "build/eco/src/rtl/group/ras_status_ingress.sv",
    "build/eco/src/rtl/group/ras_txn_queue.sv",
    "build/eco/src/rtl/stack/ras_event_fifo.sv",
    "build/eco/src/rtl/stack/ras_stack.sv",
    "build/eco/src/rtl/top/ras_apb_regs.sv",
    "build/eco/src/rtl/top/ras_bridge_apb.sv",
    "build/eco/src/rtl/top/ras_bridge_core.sv",
    "build/eco/src/rtl/top/ras_core_regs.sv",
    "build/eco/src/rtl/top/ras_error_counters.sv",
    "build/eco/src/rtl/top/ras_event_handshake.sv",
    "build/eco/src/rtl/top/ras_saturating_counter.sv",
    "build/eco/src/rtl/top/ras_ue_limit.sv",
    "build/eco/src/rtl/top/ras_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ras_tb",
    "files": [
      "build/eco/src/tb/ras_model_pkg.sv",
      "build/eco/src/tb/ras_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=retire_a",
      "+test=retire_b",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=registers",
      "+test=entries",
      "+test=completion",
      "+test=ue_limit",
      "+test=ue_limit_saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/ras_model_pkg.sv",
  "macros": [
    "ras_channel_group",
    "ras_stack",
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
      "constraints/ras_top.sdc"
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
