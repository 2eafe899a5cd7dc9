# ==============================================================
# scan_swap.tcl   Scan flops swapped in after the floorplan
# ==============================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------
# Scan enable net
# --------------------------------------------------------------
set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# --------------------------------------------------------------
# Flops by their scan twins
# --------------------------------------------------------------
# Each twin has the same pins plus SCD and SCE. The swap keeps the
# instance name, place, orientation and region, so registers still pair
# by name with the RTL. SCD stays open until the chains are stitched.
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} continue

  set twin_name [dict get $scan_twin $master_name]
  set name      [$inst getName]
  set region    [$inst getRegion]
  set nets      {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  $inst rename ${name}__unscanned
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en_net
  if {$region ne "NULL"} {
    $region addInst $twin
  }
  odb::dbInst_destroy $inst
  dict incr swapped $twin_name
}

set total 0
dict for {master count} $swapped {
  puts "scan_swap: $count $master"
  incr total $count
}
puts "scan_swap: $total flops swapped"

# --------------------------------------------------------------
# Inferred clock gates open in shift
# --------------------------------------------------------------
# Gates that synthesis inferred have their test enable tied off. It is
# tied to scan_en, so that registers behind them shift. Gates whose test
# enable the RTL drives (the PD_SW gate, on scan_mode) are left alone.
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1}} continue
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  set tied 1
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 0
      }
    }
    if {[llength [$net getBTerms]]} {
      set tied 0
    }
  }
  if {!$tied} continue
  $test_enable disconnect
  $test_enable connect $scan_en_net
  incr opened
}
puts "scan_swap: $opened inferred clock gates opened by scan_en"
