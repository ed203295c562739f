# Release 1.1 ECO: repair of what the clamp broke, on the routed and
# extracted database, then the final database, netlist and DEF
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl

set eco_dir build/aisle_demod_eco
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
read_views $repair_flavours
set db [ord::get_db]
read_db $eco_dir/6_1_route.odb
set block [ord::get_db_block]

# Sign-off's timing: both corners, 5% OCV
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/6_final.$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc worst {side} {
  expr {[sta::worst_slack_cmd $side] * 1e12}
}
set report [open $eco_dir/reports/clamp_timing.rpt w]
puts $report [format "routed and extracted: setup %.1f ps, hold %.1f ps (both corners, 5%% OCV)" [worst max] [worst min]]

# Threshold swaps
# The edit picks each lane's flavour before routing, when the new nets
# carry no wire, and run15's route left lane 4 at -1.2 ps. A lane whose
# bit 0 has less than the margin takes the SLVT twins of its three cells,
# whose footprints and pins are those of the LVT cells, so the wires and
# the extracted parasitics stay valid.
set setup_margin 10.0
for {set lane 0} {$lane < 6} {incr lane} {
  set cells {}
  foreach part {ao upper lower} {
    set inst [$block findInst eco_clamp_lane${lane}_$part]
    if {$inst eq "NULL"} {
      error "no cell eco_clamp_lane${lane}_$part"
    }
    lappend cells $inst
  }
  set d_net [[[lindex $cells 0] findITerm Y] getNet]
  set flop_d [get_pins -of_objects [get_nets [$d_net getName]] -filter "direction == input"]
  set slack [get_property $flop_d slack_max]
  set line [format "lane %d: bit 0 setup slack %.1f ps" $lane $slack]
  if {$slack < $setup_margin} {
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {[regexp {_ASAP7_75t_L$} $master]} {
        $inst swapMaster [$db findMaster [regsub {_L$} $master _SL]]
      }
    }
    append line [format ", %.1f ps with SLVT cells" [get_property $flop_d slack_max]]
  }
  puts $report $line
}
set setup [worst max]
set hold [worst min]
puts $report [format "after the repair: setup %.1f ps, hold %.1f ps" $setup $hold]

# The new cells' paths
set pins {}
foreach inst [$block getInsts] {
  if {![string match eco_clamp_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lappend pins [get_pins [$sink getName]]
      }
    }
  }
}
close $report
report_checks -to $pins -path_delay max -corner slow -format end -group_path_count 100 -digits 1 >> $eco_dir/reports/clamp_timing.rpt
report_checks -to $pins -path_delay min -corner fast -format end -group_path_count 100 -digits 1 >> $eco_dir/reports/clamp_timing.rpt
puts [exec cat $eco_dir/reports/clamp_timing.rpt]
if {$setup < 0 || $hold < 0} {
  error [format "the ECO leaves setup at %.1f ps and hold at %.1f ps" $setup $hold]
}

# Final views
set physical_cells {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_db $eco_dir/6_final.odb
write_verilog -remove_cells $physical_cells $eco_dir/6_final.v
write_def $eco_dir/6_final.def
