{
  "top": "bma",
  "files": [
    "rtl/common/bma_pkg.sv",
    "rtl/top/bma_seq_pkg.sv",
    "rtl/common/bma_clock_gate.sv",
    "rtl/common/bma_spare_cluster.sv",
    "rtl/common/bma_spare_reserve.sv",
    "rtl/common/bma_version_cell.sv",
    "rtl/common/bma_sync.sv",
    "rtl/common/bma_reset_sync.sv",
    "rtl/common/bma_sram.sv",
    "rtl/tile/bma_tile_store.sv",
    "rtl/tile/bma_tile_lane.sv",
    "rtl/tile/bma_tile_min_node.sv",
    "rtl/tile/bma_tile_minimum.sv",
    "rtl/tile/bma_tile_control.sv",
    "rtl/tile/bma_tile.sv",
    "rtl/top/bma_envelope.sv",
    "rtl/top/bma_pyramid_filter.sv",
    "rtl/top/bma_pyramid.sv",
    "rtl/top/bma_axis_in.sv",
    "rtl/top/bma_banks.sv",
    "rtl/top/bma_seq_stream.sv",
    "rtl/top/bma_sequencer.sv",
    "rtl/top/bma_collector.sv",
    "rtl/top/bma_level_check.sv",
    "rtl/top/bma_correlator.sv",
    "rtl/top/bma_cordic.sv",
    "rtl/top/bma_output.sv",
    "rtl/top/bma_regfile.sv",
    "rtl/top/bma_apb_bridge.sv",
    "rtl/top/bma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bma_tb",
    "files": [
      "tb/bma_tb_apb.sv",
      "tb/bma_tb_source.sv",
      "tb/bma_tb_sink.sv",
      "tb/bma_tb_reset_window.sv",
      "tb/bma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=extreme +then=scale_queue",
      "+test=negscale +then=status_busy",
      "+test=special +then=enable_mark",
      "+test=framing +then=enable_cut",
      "+test=backpressure +then=enable_window",
      "+test=core_reset +then=zero_corr",
      "+test=apb_reset",
      "+test=both_reset +verilator+rand+reset+2 +verilator+seed+7 +then=mark_last",
      "+test=registers",
      "+test=lanes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bma_model.py",
  "macros": [
    "fakeram_256x64",
    "bma_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bma.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
