{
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
}
