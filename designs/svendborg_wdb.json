{
  "top": "svendborg_wdb",
  "files": [
    "rtl/wdb_pkg.sv",
    "rtl/wdb_clock_gate.sv",
    "rtl/wdb_clock_mux.sv",
    "rtl/wdb_sync.sv",
    "rtl/wdb_reset_sync.sv",
    "rtl/wdb_sram_256x64.sv",
    "rtl/wdb_row_permute.sv",
    "rtl/wdb_epoch.sv",
    "rtl/wdb_count_table.sv",
    "rtl/wdb_activation_tracker.sv",
    "rtl/wdb_history.sv",
    "rtl/wdb_overflow.sv",
    "rtl/wdb_bank_state.sv",
    "rtl/wdb_write_queue.sv",
    "rtl/wdb_drain_pick.sv",
    "rtl/wdb_phy_crossing.sv",
    "rtl/wdb_ring_node.sv",
    "rtl/wdb_settings.sv",
    "rtl/wdb_subchannel.sv",
    "rtl/wdb_sram_64x256.sv",
    "rtl/wdb_ingest.sv",
    "rtl/wdb_pool_alloc.sv",
    "rtl/wdb_pool.sv",
    "rtl/wdb_drain_feed.sv",
    "rtl/wdb_forward.sv",
    "rtl/wdb_ring_root.sv",
    "rtl/svendborg_wdb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "phy_clk[0]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy_clk[1]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy_clk[2]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy_clk[3]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "rst_phy_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "svendborg_wdb_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/wdb_tb_pkg.sv",
      "tb/wdb_tb_hold_model.sv",
      "tb/wdb_tb_scoreboard.sv",
      "tb/svendborg_wdb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tracker",
      "+test=history_overflow",
      "+test=epochs",
      "+test=forward",
      "+test=holds_order",
      "+test=reset_core",
      "+test=reset_phy",
      "+test=reset_phy_reads",
      "+test=reset_ring",
      "+test=ring_key",
      "+test=full_port"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wdb_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "tb/models/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "wdb_subchannel"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/svendborg_wdb.mk",
    "sdc": [
      "flow/constraints/svendborg_wdb.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
