{
  "top": "dalby_dfs",
  "files": [
    "rtl/dfs_pkg.sv",
    "rtl/dfs_sync_bit.sv",
    "rtl/dfs_reset_sync.sv",
    "rtl/dfs_clock_gate.sv",
    "rtl/dfs_sram_256x64.sv",
    "rtl/dfs_sram_64x28.sv",
    "rtl/dfs_pix_capture.sv",
    "rtl/dfs_deadline_gen.sv",
    "rtl/dfs_blank_rebalancer.sv",
    "rtl/dfs_fetch_addr_gen.sv",
    "rtl/dfs_request_ring.sv",
    "rtl/dfs_recent_rows.sv",
    "rtl/dfs_bank_tracker.sv",
    "rtl/dfs_sequencer.sv",
    "rtl/dfs_cmd_port.sv",
    "rtl/dfs_evt_port.sv",
    "rtl/dfs_ring_node.sv",
    "rtl/dfs_regs.sv",
    "rtl/dalby_dfs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pix_clk",
      "period_ns": 1.683,
      "target_ns": 1.683
    },
    {
      "port": "ring_clk",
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
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dalby_dfs_tb",
    "files": [
      "tb/dalby_dfs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturation:workload_seeds",
      "+test=backpressure +seed=2",
      "+test=conflict:late_events:refresh_reopen +seed=3",
      "+test=core_reset:short_core_reset:long_core_reset",
      "+test=pixel_reset:double_restart",
      "+test=ring_reset:ring_reset_sweep",
      "+test=jump:frame_wrap",
      "+test=disable:reenable:rebalance_behind",
      "+test=startup:tail_bank:credit_cut:second_row_change",
      "+test=registers",
      "+test=urgency:late_enable:urgency_steady:table_full"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dfs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dalby_dfs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_missed_deadlines",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Look-Ahead Prefetching without Cache Pollution",
      "Translation-Triggered Prefetching"
    ]
  }
}
