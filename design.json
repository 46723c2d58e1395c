{
  "top": "ccalf_stats",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/carry_save_adder.sv",
    "rtl/compressor_4to2.sv",
    "rtl/booth_multiplier.sv",
    "rtl/accumulate_adder.sv",
    "rtl/diamond_unit.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_array.sv",
    "rtl/cand_lane.sv",
    "rtl/cand_dist.sv",
    "rtl/beat_buffer.sv",
    "rtl/edge_column.sv",
    "rtl/luma_store.sv",
    "rtl/chroma_unpack.sv",
    "rtl/ctu_seq.sv",
    "rtl/stats_queue.sv",
    "rtl/ring_node.sv",
    "rtl/core_settings.sv",
    "rtl/ccalf_stats.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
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
    "top": "ccalf_stats_tb",
    "files": [
      "model/ccalf_model_pkg.sv",
      "tb/ccalf_stats_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=queue",
      "+test=geometry",
      "+test=boundary",
      "+test=commit",
      "+test=framing",
      "+test=freeset",
      "+test=resets",
      "+test=minreset",
      "+test=powerup"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ccalf_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ccalf_stats_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": 4096
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
