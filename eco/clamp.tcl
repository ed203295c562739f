# Release 1.1 netlist ECO: symmetric soft-bit clamp on release 1.0's final
# database. ECO_STEP picks the session: plan, edit or extract.
# Between edit and extract, eco/route_held.tcl routes the changed nets
# with every other wire held.
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl

set start_dir build/aisle_demod
set eco_dir build/aisle_demod_eco
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
file mkdir $eco_dir/reports
set step $::env(ECO_STEP)
if {$step ni {plan edit extract}} {
  error "ECO_STEP is plan, edit or extract, not $step"
}

read_views $repair_flavours
set db [ord::get_db]

proc worst {side} {
  expr {[sta::worst_slack_cmd $side] * 1e12}
}

# Sign-off times with 5% OCV, and so do we.
proc load_timing {spef_base} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_base.$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_operating_conditions -analysis_type on_chip_variation
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

if {$step eq "extract"} {
  read_db $eco_dir/6_1_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {slow fast} {
    write_spef $eco_dir/6_final.$corner.spef
  }
  exit
}

# Start: release 1.0's final database and parasitics
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
load_timing $start_dir/6_final
set report [open $eco_dir/reports/clamp.rpt w]
puts $report [format "before the ECO: setup %.1f ps, hold %.1f ps (both corners, 5%% OCV)" [worst max] [worst min]]

# LLR output register
# u_demap's output register holds six 8-bit LLRs (llr_data, lane n in
# bits 8n+7 to 8n). Its flops keep their RTL names, with the mapped
# flop's suffix.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_demap\.u_soft\.llr_data\\\[([0-9]+)\\\]} [$inst getName] -> bit]} {
    if {![[$inst getMaster] isSequential]} {
      error "[$inst getName] is not a flop"
    }
    dict set flops $bit $inst
  }
}
if {[dict size $flops] != 48} {
  error "found [dict size $flops] flops of u_demap.u_soft.llr_data, not 48"
}
proc data_net {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no D net"
  }
  return $net
}

# Fill runs
# A new cell takes the place of abutting fill and decap cells whose widths
# add up to its own, so no start cell moves and no gap is left to fill.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  dict lappend rows $y [list $x [$master getWidth] [$inst getName] $inst]
}
dict for {y fills} $rows {
  dict set rows $y [lsort -integer -index 0 $fills]
}
set used {}
set removed {}

# Sites left out, as the lower left corner of the fill run (database
# units), each with the reason. The held route (eco/route_held.tcl) cannot
# move other wires, so a new cell must have a free M2 track over each pin.
set blocked_runs {
  {251262 98820} {lane 2's AO31x2: net _060329_ holds the M2 track over its
    Y pin, and the held route left a short there (M2 at 252.067..252.167,
    99.036..99.054)}
}
set blocked {}
foreach {site reason} $blocked_runs {
  dict set blocked $site $reason
}

proc find_gap {width target_x target_y} {
  global rows used blocked
  set best ""
  set best_cost 1e18
  dict for {y fills} $rows {
    set dy [expr {abs($y + 135 - $target_y)}]
    if {$dy > 20000 || $dy >= $best_cost} {
      continue
    }
    set count [llength $fills]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $fills $i] x0
      set span 0
      set run {}
      set next $x0
      for {set j $i} {$j < $count && $span < $width} {incr j} {
        # a fill cell taken earlier is gone, so only its name is read
        lassign [lindex $fills $j] x fill_width name inst
        if {$x != $next || [dict exists $used $name]} {
          break
        }
        lappend run $inst
        incr span $fill_width
        set next [expr {$x + $fill_width}]
      }
      if {$span != $width || [dict exists $blocked "$x0 $y"]} {
        continue
      }
      set cost [expr {abs($x0 + $width / 2 - $target_x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x0 $y $run]
      }
    }
  }
  if {$best eq ""} {
    error "no fill run of width $width near $target_x $target_y"
  }
  return $best
}

# Centroid of the given cells
proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

proc place_cell {name master_name neighbours} {
  global block db used removed report
  set master [$db findMaster $master_name]
  lassign [centroid $neighbours] target_x target_y
  lassign [find_gap [$master getWidth] $target_x $target_y] x y run
  set orient [[lindex $run 0] getOrient]
  foreach fill $run {
    dict set used [$fill getName] 1
    lappend removed [list [$fill getName] [[$fill getMaster] getName] [$fill getLocation]]
    odb::dbInst_destroy $fill
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $report [format "added %-26s %-20s at (%.3f, %.3f) %s, in place of %d fill cells" \
    $name $master_name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient [llength $run]]
  return $inst
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Clamp logic
# The register boundary is unchanged: bit 0 of each lane's D input becomes
# d0 | (d7 & ~(d6 | d5 | d4) & ~(d3 | d2 | d1)), which turns -128 (0x80)
# into -127 and passes every other code. xp cells are barred in this
# flow, so the two NORs are NOR3x1.
# The AO31 goes between the flop and the drivers of d0 and d7. Each NOR
# goes next to the AO: NOR3x1 is weak, and with the held route its output
# wire must stay short (run17's first plan put lane 4's NORs next to their
# inputs' drivers, 11 um from the AO, and lane 4 read -20.5 ps after
# routing, -0.2 ps with SLVT cells).
# Incremental global route, with the flow's layer adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
global_route -start_incremental

set changed {}
set setup_margin 10.0
for {set lane 0} {$lane < 6} {incr lane} {
  set bits {}
  for {set k 0} {$k < 8} {incr k} {
    lappend bits [data_net [dict get $flops [expr {8 * $lane + $k}]]]
  }
  lassign $bits d0 d1 d2 d3 d4 d5 d6 d7
  set flop [dict get $flops [expr {8 * $lane}]]
  foreach net $bits {
    dict set changed [$net getName] $net
  }

  # New nets
  # A net must not share its name with a cell, or the Verilog netlist
  # cannot be read back.
  set prefix eco_clamp_lane$lane
  set d0_new [odb::dbNet_create $block ${prefix}_d0]
  set upper_net [odb::dbNet_create $block ${prefix}_upper_zero]
  set lower_net [odb::dbNet_create $block ${prefix}_lower_zero]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $d0_new

  set ao [place_cell ${prefix}_ao AO31x2_ASAP7_75t_L [list $flop [driver $d0] [driver $d7]]]
  connect $ao A3 $d7
  connect $ao B $d0
  connect $ao Y $d0_new
  set upper [place_cell ${prefix}_upper NOR3x1_ASAP7_75t_L [list $ao]]
  connect $upper A $d6
  connect $upper B $d5
  connect $upper C $d4
  connect $upper Y $upper_net
  connect $ao A1 $upper_net
  # Lane 5's lower NOR3 goes next to the flop of its input d2 instead:
  # d2's driver (_124760_) has its output pin closed in by held wires, and
  # a route that leaves it both west (to the flop) and south-east (to a
  # NOR3 by the AO31) broke the M2 corner rule against held net _060844_
  # in run17. Next to the flop, d2 leaves its driver westward only, as
  # release 1.0 routed it.
  set lower_target [list $ao]
  if {$lane == 5} {
    set lower_target [list [dict get $flops [expr {8 * $lane + 2}]]]
  }
  set lower [place_cell ${prefix}_lower NOR3x1_ASAP7_75t_L $lower_target]
  connect $lower A $d3
  connect $lower B $d2
  connect $lower C $d1
  connect $lower Y $lower_net
  connect $ao A2 $lower_net
  foreach net [list $d0_new $upper_net $lower_net] {
    dict set changed [$net getName] $net
  }

  # An LVT lane that leaves less than the margin at the slow corner takes
  # the SLVT twins, whose footprints are the same.
  set flop_d [get_pins [$flop getName]/D]
  set slack [get_property $flop_d slack_max]
  set line [format "lane %d: bit 0 setup slack %.1f ps with LVT cells" $lane $slack]
  if {$slack < $setup_margin} {
    foreach inst [list $ao $upper $lower] {
      $inst swapMaster [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
    }
    append line [format ", %.1f ps with SLVT" [get_property $flop_d slack_max]]
  }
  puts $report $line
}
global_connect

puts $report "fill cells removed under the new cells (their sites are taken):"
foreach fill $removed {
  lassign $fill name master location
  puts $report [format "  %-22s %-22s (%.3f, %.3f)" $name $master [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}
check_placement -verbose

# Timing before routing, new nets without parasitics
puts $report [format "placed, before routing: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

if {$step eq "plan"} {
  close $report
  puts [exec cat $eco_dir/reports/clamp.rpt]
  exit
}

# Route the changed nets only
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set rerouted [lsort [lsearch -all -inline -not [dict keys $changed] eco_clamp_*]]
set added [lsort [lsearch -all -inline [dict keys $changed] eco_clamp_*]]
puts $report "nets rerouted: [llength $rerouted]"
puts $report "  $rerouted"
puts $report "nets added: [llength $added]"
puts $report "  $added"
close $report
global_route -end_incremental -allow_congestion
write_db $eco_dir/6_0_edit.odb

# The held route reads the design from DEF and the changed nets by name.
write_def $eco_dir/6_0_edit.def
set file [open $eco_dir/6_0_edit.changed w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file
puts [exec cat $eco_dir/reports/clamp.rpt]
