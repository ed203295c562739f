# Timing ECO on the routed database: repair on extracted parasitics, then
# route only what the repair changed, each in a session of its own
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/clock.tcl

if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set step $::env(ECO_STEP)
if {$step ni {extract repair route}} {
  error "ECO_STEP is extract, repair or route, not $step"
}

read_views $repair_flavours
if {$step eq "route"} {
  load_stage 5_2_repair
} else {
  load_stage 5_route
}
set_layer_parasitics

# Extraction in its own session
# A detailed route in the same session as the extraction found over a
# million markers in its first pass on run8's database, where the plain
# route had ended clean, so the repair session reads SPEF instead.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/5_route.spef
  exit
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ECO route
# The router's memory follows its batch of route windows, not the design's
# timing data, so the route reads the repaired database in a session with
# no timer loaded.
if {$step eq "route"} {
  # The router's later passes stall on a few windows (route.tcl), so the
  # ECO's route stops after six.
  #
  # The router can stop on a pin without an access point (DRT-1231) on a
  # net that the ECO did not touch: run11's first ECO stopped so on an SI
  # pin beside the new cells. The wires of every net on each named cell
  # then come off, and the route runs again, three times at most.
  set route_args [list -output_drc $build_dir/reports/5_2_eco_drc.rpt -verbose 1 -droute_end_iter 6]
  for {set attempt 1} {1} {incr attempt} {
    set route_log ""
    if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$attempt >= 3 || ![llength $pins]} {
      error "detailed route stopped: $message"
    }
    set cleared 0
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route stopped on $pin, whose cell is not found"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    puts "detailed route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access; $cleared nets cleared, routing again"
  }
  save_stage 5_2_eco
  exit
}

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Only new and resized cells may move, so the routed cells are locked
# around legalization and every cell's master and place is kept.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Layer adjustment as in the global route
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

set_dont_use [get_lib_cells $dont_use_cells]
global_route -start_incremental

# clk_fe and clk_ring stay LVT
# The clock step returns their trees to LVT by walking buffers only, and
# left the 320 buffers below the 64 clk_fe FIFO gates SLVT in run13. A
# swap within one size keeps the footprint and the pins, so no wire moves.
set restored 0
foreach clock {clk_fe clk_ring} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || !([is_clock_buffer $inst] || [is_clock_gate $inst])} {
        continue
      }
      if {[is_clock_buffer $inst]} {
        incr restored [use_flavour $inst L]
      }
      lappend nets [output_net $inst]
    }
  }
}
puts "clk_fe and clk_ring tree buffers returned to LVT: $restored"

# Branch re-pad
# The branches were matched on placement at M5 wire RC. A branch whose
# mean leaf arrival on the routed extraction lies more than one stage
# before the latest branch's gets more stages beside the centre buffer,
# rounded down so that none passes the latest. An SLVT BUFx16f stage
# there measured 15.5 ps at the slow corner in the clock step.
foreach inst [$block getInsts] {
  if {[regexp {^clk_dsp_centre[0-9]*$} [$inst getName]]} {
    set centre_net [output_net $inst]
  }
}
set pad_cell BUFx16f_ASAP7_75t_$clock_suffix
set centre_xy [[[$centre_net getFirstOutput] getInst] getLocation]
set dbu [$block getDbUnitsPerMicron]
set branch_means_routed [branch_means]
set latest [show_means "branches on the routed extraction" $branch_means_routed]

# The latest branch gives back padding first. A branch padded on placement
# can route late: run13's CHEST carried three stages from the clock step,
# came out 9.5 ps after the next branch on the extraction, and set the
# insertion delay at 351.1 ps. It loses whole stages, the one next to the
# centre buffer first, down to the next branch's mean.
set ranked [lsort -real -decreasing [dict values $branch_means_routed]]
set next [lindex $ranked 1]
set unpadded {}
set removed_nets {}
dict for {branch mean} $branch_means_routed {
  if {$mean != $latest} {
    continue
  }
  set drop [expr {int(floor(($latest - $next) / 15.5 + 0.5))}]
  for {set stage 0} {$stage < $drop} {incr stage} {
    set first ""
    foreach iterm [$centre_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clk_dsp_pad_${branch}_* [$inst getName]]} {
        set first $inst
      }
    }
    if {$first eq ""} {
      break
    }
    set below [output_net $first]
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $centre_net
      }
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $below
    lappend unpadded $branch
  }
  if {[llength $unpadded]} {
    set latest [expr {max($next, $latest - 15.5 * [llength $unpadded])}]
    lappend removed_nets $centre_net
  }
}
puts "branch stages removed: [llength $unpadded] ([join $unpadded {, }])"

set repadded {}
dict for {branch mean} $branch_means_routed {
  if {$branch ni {front fft track chest demap free_west free_east}} {
    continue
  }
  set stages [expr {int(floor(($latest - $mean) / 15.5))}]
  if {$stages > 0} {
    pad_branch $branch $stages eco
    spread_branch $branch
    lappend repadded "$branch $stages"
  }
}
puts "branch re-pad: [llength $repadded] branches ([join $repadded {, }])"

# Port registers on the routed extraction: one that has drifted more than
# 15 ps from the port registers' mean since the clock step gets BUFx2
# stages of its own, ahead of the timing repair. A late one is only
# listed. Run13's ECO moved u_chest.u_update.capture[524], 19 ps late,
# onto a CHEST net above the leaf buffers, as an Elmore guess on the old
# extraction advised. Extracted again, the register came 50 ps late at
# the fast corner, the extra load made the CHEST leaves below that net
# later, and hold failed by 17.5 ps on its scan input and by up to 4 ps
# on four CHEST paths.
set eco_step_slow 19.0
set eco_step_fast 11.0
set ports [port_registers]
show_ports "port registers before the ECO" $ports
lassign [trim_port_registers $ports 15.0 $eco_step_slow $eco_step_fast 0 0 eco] padded moved
puts "port register trim: [llength $padded] registers padded"

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_held -setup -setup_margin 0 -max_utilization 75

# This repair reads the routed extraction, which equals sign-off's, but
# its new buffers are timed without wires and the branch re-pad above
# moves clocks that the old extraction can't show. In run17 its view read
# hold optimistically by more than 3.5 ps on 0.1% of the endpoints below
# 30 ps, and by up to 38.7 ps on CHEST pins behind the re-pad. A margin of
# 5 ps left one SI pin at -0.2 ps after the fifth route's first ECO, so
# 7 ps is kept.
repair_timing_held -hold -hold_margin 7 -max_utilization 75

# Shift paths end on the SI pins, so scan_en is then left free. Their setup
# check at the clk_dsp period binds in neither mode (scan_en is low in func,
# and shift runs at 10 ns), but it can hold back the repair, which stopped
# at -17.9 ps on an SI pin in the first ECO (RSZ-0064). Setup misses are
# therefore allowed in this round, and the report below is taken with
# scan_en low again.
unset_case_analysis [get_ports scan_en]
repair_timing_held -hold -hold_margin 7 -max_utilization 75 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
puts "after the repair"
show_ports "port registers after the ECO" $ports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# A threshold swap keeps the cell's footprint and pins, so such a cell
# counts as unchanged and keeps its wires. The kit's flavours differ only
# in the name's last field (_R, _L, _SL).
proc footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}
}
proc unchanged {name now} {
  global before
  if {![dict exists $before $name]} {
    return 0
  }
  lassign [dict get $before $name] old_master old_place
  lassign $now new_master new_place
  expr {$old_place eq $new_place && [footprint $old_master] eq [footprint $new_master]}
}

# A resized cell must stay free, since its new size can overlap a
# neighbour (run9's ECO locked one and legalization left the overlap).
set locked {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[unchanged $name $now] && [dict get $before $name] ne $now} {
    incr swapped
  }
  if {[unchanged $name $now] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, resized or moved cell are taken off,
# so that the detailed router connects them afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[unchanged $name $now]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $removed_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength [$block getInsts]] cells, $swapped threshold swaps kept their wires, [dict size $touched] nets rerouted"

# The incremental route reports congestion on the guides restored from
# the routed database (GRT-0116 stopped the first ECO on run6), and it
# writes no congestion report in this mode. Its guides only steer the
# detailed router, whose markers are the check that counts.
global_route -end_incremental -allow_congestion
name_hold_cells eco
save_stage 5_2_repair
exit

