{
  "top": "ramona_mac",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/acc_regfile.sv",
    "rtl/mac_lane.sv",
    "rtl/test_wrapper.sv",
    "rtl/mac_tile.sv",
    "rtl/cdc_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/desc_queue.sv",
    "rtl/stream_loader.sv",
    "rtl/op_sequencer.sv",
    "rtl/preload_table.sv",
    "rtl/column_remap.sv",
    "rtl/act_distribution.sv",
    "rtl/operand_feeder.sv",
    "rtl/drain_network.sv",
    "rtl/output_packer.sv",
    "rtl/test_sequencer.sv",
    "rtl/core_regs.sv",
    "rtl/ahb_regs.sv",
    "rtl/ramona_mac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ramona_mac_tb",
    "files": [
      "tb/ramona_mac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=same_context",
      "+test=map_latency",
      "+test=fresh_pairs",
      "+test=alternating",
      "+test=fault",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=pattern_order",
      "+test=column_guard",
      "+test=preload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ramona_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "mac_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ramona_mac/config.mk",
    "sdc": [
      "constraints/ramona_mac_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": 56.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
