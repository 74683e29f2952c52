{
  "top": "crumhorn_tmu",
  "files": [
    "rtl/tmu_sync.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_sram_2p.sv",
    "rtl/tmu_mbist_collar.sv",
    "rtl/tmu_mbist.sv",
    "rtl/tmu_tap.sv",
    "rtl/tmu_vector_in.sv",
    "rtl/tmu_accumulator.sv",
    "rtl/tmu_queue.sv",
    "rtl/tmu_head_window.sv",
    "rtl/tmu_domain.sv",
    "rtl/tmu_merge_tree.sv",
    "rtl/tmu_timeline.sv",
    "rtl/tmu_realign.sv",
    "rtl/tmu_status.sv",
    "rtl/crumhorn_tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmu_tb",
    "files": [
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=random_light",
      "+test=random_heavy",
      "+test=directed",
      "+test=resets",
      "+test=crossing_reset",
      "+test=crossing_trst",
      "+test=mbist",
      "+test=wrap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "C++ and Esterel modeling for semi-formal validation of a DSP system"
    ]
  }
}
