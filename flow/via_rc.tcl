# ==============================================================
# via_rc.tcl   The kit's cut resistances for estimates and extraction
# ==============================================================
# Extraction and estimates take the kit's cut resistances, as sign-off
# does: Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm and TopVia2
# 2.2 ohm. The platform's wire values give each via 2 ohm, and these
# stay in the estimates under the extraction rules, so they are set
# again here after the rules (estimates.tcl): on the global route of
# R16 the platform's vias put the 20 worst routed endpoints 0.065 ns
# better on average.
set kit_cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
dict for {cut ohms} $kit_cuts {
  [$tech findLayer $cut] setResistance $ohms
  if {$cut ne "Cont"} {
    set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
  }
}
