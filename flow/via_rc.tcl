# ==============================================================
# via_rc.tcl   The kit's cut resistances for estimates and extraction
# ==============================================================
# The extraction for the routed repair takes the kit's cut resistances,
# as sign-off does: Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm and
# TopVia2 2.2 ohm (the platform's wire values give each via 2 ohm). The
# estimates take theirs from the extraction rules (estimates.tcl).
set kit_cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
dict for {cut ohms} $kit_cuts {
  [$tech findLayer $cut] setResistance $ohms
}
