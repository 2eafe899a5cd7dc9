{
  "top": "medano_xcd",
  "files": [
    "build/eco/rtl/xcd_pkg.sv",
    "build/eco/rtl/medano_xcd.sv",
    "build/eco/rtl/xcd_above_store.sv",
    "build/eco/rtl/xcd_aon.sv",
    "build/eco/rtl/xcd_binarize.sv",
    "build/eco/rtl/xcd_binarize_levels.sv",
    "build/eco/rtl/xcd_cabac.sv",
    "build/eco/rtl/xcd_cabac_bytes.sv",
    "build/eco/rtl/xcd_cabac_init.sv",
    "build/eco/rtl/xcd_cabac_low.sv",
    "build/eco/rtl/xcd_cabac_range.sv",
    "build/eco/rtl/xcd_clamp.sv",
    "build/eco/rtl/xcd_clock_gate.sv",
    "build/eco/rtl/xcd_convert.sv",
    "build/eco/rtl/xcd_core.sv",
    "build/eco/rtl/xcd_core_ctrl.sv",
    "build/eco/rtl/xcd_cross_core.sv",
    "build/eco/rtl/xcd_dot_column.sv",
    "build/eco/rtl/xcd_dot_csa.sv",
    "build/eco/rtl/xcd_dot_row.sv",
    "build/eco/rtl/xcd_headers.sv",
    "build/eco/rtl/xcd_intra_idct8.sv",
    "build/eco/rtl/xcd_intra_pred.sv",
    "build/eco/rtl/xcd_iq.sv",
    "build/eco/rtl/xcd_mb_parser.sv",
    "build/eco/rtl/xcd_nal.sv",
    "build/eco/rtl/xcd_power_seq.sv",
    "build/eco/rtl/xcd_regfile.sv",
    "build/eco/rtl/xcd_remap.sv",
    "build/eco/rtl/xcd_remap_vectors.sv",
    "build/eco/rtl/xcd_requant.sv",
    "build/eco/rtl/xcd_requant_lane.sv",
    "build/eco/rtl/xcd_reset_release.sv",
    "build/eco/rtl/xcd_reset_sync.sv",
    "build/eco/rtl/xcd_sram_1p.sv",
    "build/eco/rtl/xcd_sram_2p.sv",
    "build/eco/rtl/xcd_stream_in.sv",
    "build/eco/rtl/xcd_sync.sv",
    "build/eco/rtl/xcd_table_port.sv",
    "build/eco/rtl/xcd_toggle_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.17,
      "target_ns": 6.17
    },
    {
      "port": "fabric_clk",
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
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xcd_tb",
    "files": [
      "tb/xcd_tb_pkg.sv",
      "tb/xcd_ahb_master.sv",
      "tb/xcd_stream_source.sv",
      "tb/xcd_stream_sink.sv",
      "tb/xcd_power_ctrl.sv",
      "tb/xcd_tb_checker.sv",
      "eco/tb/xcd_tb_eco1_checker.sv",
      "build/eco/tb/xcd_tb.sv"
    ],
    "inc": [
      "eco/tb"
    ],
    "data": [
      "build/eco/cases",
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=build/eco/cases",
      "+test=mixed +cases=build/eco/cases",
      "+test=switching +cases=build/eco/cases",
      "+test=backpressure +cases=build/eco/cases",
      "+test=core_reset +cases=build/eco/cases",
      "+test=fabric_reset +cases=build/eco/cases",
      "+test=power_cycle +cases=build/eco/cases",
      "+test=powerdown_abort +cases=build/eco/cases",
      "+test=registers +cases=build/eco/cases",
      "+test=malformed +cases=build/eco/cases",
      "+test=escapes +cases=build/eco/cases",
      "+test=range_edges +cases=build/eco/cases"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xcd_model/transcode.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/medano_xcd.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "H.264 baseline encoder on FPGA (thesis): quantizer structure, section 2.1.3; header layering, section 2.1.6"
    ]
  },
  "defines": [
    "FUNCTIONAL"
  ]
}
