{
  "top": "mac_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/acc_regfile.sv",
    "rtl/mac_lane.sv",
    "rtl/test_wrapper.sv",
    "rtl/mac_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ramona_mac_tb",
    "files": [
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
      "rtl/ramona_mac.sv",
      "tb/ramona_mac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ramona_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mac_tile/config.mk",
    "sdc": [
      "constraints/mac_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
