{
  "top": "medano_xcd",
  "files": [
    "rtl/xcd_pkg.sv",
    "rtl/medano_xcd.sv",
    "rtl/xcd_above_store.sv",
    "rtl/xcd_aon.sv",
    "rtl/xcd_binarize.sv",
    "rtl/xcd_binarize_levels.sv",
    "rtl/xcd_cabac.sv",
    "rtl/xcd_cabac_bytes.sv",
    "rtl/xcd_cabac_init.sv",
    "rtl/xcd_cabac_low.sv",
    "rtl/xcd_cabac_range.sv",
    "rtl/xcd_clamp.sv",
    "rtl/xcd_clock_gate.sv",
    "rtl/xcd_convert.sv",
    "rtl/xcd_core.sv",
    "rtl/xcd_core_ctrl.sv",
    "rtl/xcd_cross_core.sv",
    "rtl/xcd_dot_column.sv",
    "rtl/xcd_dot_csa.sv",
    "rtl/xcd_dot_row.sv",
    "rtl/xcd_headers.sv",
    "rtl/xcd_intra_idct8.sv",
    "rtl/xcd_intra_pred.sv",
    "rtl/xcd_iq.sv",
    "rtl/xcd_mb_parser.sv",
    "rtl/xcd_nal.sv",
    "rtl/xcd_power_seq.sv",
    "rtl/xcd_regfile.sv",
    "rtl/xcd_remap.sv",
    "rtl/xcd_remap_vectors.sv",
    "rtl/xcd_requant.sv",
    "rtl/xcd_requant_lane.sv",
    "rtl/xcd_reset_release.sv",
    "rtl/xcd_reset_sync.sv",
    "rtl/xcd_sram_1p.sv",
    "rtl/xcd_sram_2p.sv",
    "rtl/xcd_stream_in.sv",
    "rtl/xcd_sync.sv",
    "rtl/xcd_table_port.sv",
    "rtl/xcd_toggle_sync.sv"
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
      "tb/xcd_tb_drain_checker.sv",
      "tb/xcd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "build/cases",
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=build/cases",
      "+test=mixed +cases=build/cases",
      "+test=switching +cases=build/cases",
      "+test=backpressure +cases=build/cases",
      "+test=core_reset +cases=build/cases",
      "+test=fabric_reset +cases=build/cases",
      "+test=power_cycle +cases=build/cases",
      "+test=powerdown_abort +cases=build/cases",
      "+test=registers +cases=build/cases",
      "+test=malformed +cases=build/cases",
      "+test=escapes +cases=build/cases",
      "+test=range_edges +cases=build/cases"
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