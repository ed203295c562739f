# Scan chains, stitched by location after global placement
#
# This sets each chain's flops and ports. Once the clock tree is built,
# flow/aisle_demod/scan_order.tcl orders each chain again along its tree.
#
# Sixteen chains, each inside one clock tree: clk_fe one, clk_ring one,
# clk_dsp fourteen shared among the five regions and the free branch by
# flop count. SDFH has only QN, so every stage inverts; the shift test
# accounts for it.

set block [ord::get_db_block]

# Walks from a clock pin up through clock gates to the port, and returns
# {port region}, where region is the regional gate passed on the way.
proc clock_source {iterm} {
  set region free
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none $region]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $region]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list none $region]
    }
    set inst [$driver getInst]
    if {[regexp {u_cg_(front|fft|track|chest|demap)} [$inst getName] -> name] && $region eq "free"} {
      set region $name
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return [list none $region]
    }
  }
}

# group flops by clock tree
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] port region
  switch -- $port {
    clk_fe { set key fe }
    clk_ring { set key ring }
    clk_dsp { set key dsp_$region }
    default { error "flop [$inst getName] has no clock port ($port)" }
  }
  dict lappend groups $key $inst
}

# chains for each clk_dsp group, by flop count
set dsp_keys [lsort [lsearch -all -inline [dict keys $groups] dsp_*]]
set dsp_total 0
foreach key $dsp_keys {
  incr dsp_total [llength [dict get $groups $key]]
}
set chain_counts [dict create]
set assigned 0
foreach key $dsp_keys {
  set share [expr {max(1, int(floor(14.0 * [llength [dict get $groups $key]] / $dsp_total)))}]
  dict set chain_counts $key $share
  incr assigned $share
}
while {$assigned < 14} {
  set largest ""
  set largest_load 0
  foreach key $dsp_keys {
    set load [expr {double([llength [dict get $groups $key]]) / [dict get $chain_counts $key]}]
    if {$load > $largest_load} {
      set largest $key
      set largest_load $load
    }
  }
  dict incr chain_counts $largest
  incr assigned
}
dict set chain_counts fe 1
dict set chain_counts ring 1

# Orders flops in a serpentine through horizontal bands.
proc serpentine {insts} {
  set band 5400
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc first_stage {inst} {
  return [string match *stage1* [$inst getName]]
}

set chain 0
set report {}
foreach key [concat fe ring $dsp_keys] {
  set flops [serpentine [dict get $groups $key]]
  set count [dict get $chain_counts $key]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    if {![llength $members]} {
      continue
    }

    # A chain must not end on a synchronizer's first stage.
    if {[first_stage [lindex $members end]]} {
      set index [lsearch -not [lmap inst $members {first_stage $inst}] 1]
      set swap [lindex $members $index]
      lset members $index [lindex $members end]
      lset members end $swap
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block scan_[$inst getName]]
      }
      set previous [$output getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    $out disconnect
    $out connect $previous
    lappend report [format "chain %2d  %-12s %5d flops" $chain $key [llength $members]]
    incr chain
  }
}
if {$chain != 16} {
  error "scan stitching made $chain chains, not 16"
}
puts [join $report \n]
