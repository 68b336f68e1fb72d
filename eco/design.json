{
  "top": "dace_spf",
  "files": [
    "build/dace_spf_eco/src/rtl/dace_spf_pkg.sv",
    "build/dace_spf_eco/src/rtl/sync_cell.sv",
    "build/dace_spf_eco/src/rtl/reset_sync.sv",
    "build/dace_spf_eco/src/rtl/clock_gate.sv",
    "build/dace_spf_eco/src/rtl/clock_mux.sv",
    "build/dace_spf_eco/src/rtl/sram_1p_512x64.sv",
    "build/dace_spf_eco/src/rtl/sram_2p_512x16.sv",
    "build/dace_spf_eco/src/rtl/pixel_fifo.sv",
    "build/dace_spf_eco/src/rtl/stream_parser.sv",
    "build/dace_spf_eco/src/rtl/run_extractor.sv",
    "build/dace_spf_eco/src/rtl/label_pool.sv",
    "build/dace_spf_eco/src/rtl/union_find.sv",
    "build/dace_spf_eco/src/rtl/run_list.sv",
    "build/dace_spf_eco/src/rtl/prev_frame_loader.sv",
    "build/dace_spf_eco/src/rtl/label_resolver.sv",
    "build/dace_spf_eco/src/rtl/moment_accumulator.sv",
    "build/dace_spf_eco/src/rtl/spot_flush.sv",
    "build/dace_spf_eco/src/rtl/spot_fifo.sv",
    "build/dace_spf_eco/src/rtl/dace_spf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pix_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "tx_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dace_spf_tb",
    "files": [
      "build/dace_spf_eco/src/tb/dace_spf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=labels",
      "+test=overflow",
      "+test=dense",
      "+test=config",
      "+test=series +seed=3",
      "+test=resets",
      "+test=phases",
      "+test=scan",
      "+test=beyond_burst",
      "+test=beyond_last_row",
      "+test=fold_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dace_spf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "thesis on a star tracker pre-processing pipeline, section 6.2.2"
    ]
  }
}
