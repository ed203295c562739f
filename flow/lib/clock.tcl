# Clock-tree procedures: walking, measuring and buffering clock nets

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_clock_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_iterm {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  error "[$inst getName] has no pin $name"
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Walks a clock net down to its sinks. Each sink (flop or macro clock pin)
# lands in the list of its region, and each local clock gate's output net
# in the list of gated nets.
proc walk_clock {net region} {
  global sinks gated_nets macro_pins
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins($region) $iterm
    } elseif {[is_clock_gate $inst] && $pin eq "CLK"} {
      set below [output_net $inst]
      lappend gated_nets($region) $below
      walk_clock $below $region
    } elseif {[is_clock_buffer $inst]} {
      walk_clock [output_net $inst] $region
    } elseif {$pin eq "CLK"} {
      lappend sinks($region) $iterm
    }
  }
}

# Moves a clock gate to the middle of its loads' box, gates below it
# first, and returns the new place.
proc place_gate {gate} {
  set loads {}
  set gate_loads {}
  foreach iterm [[output_net $gate] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      place_gate $inst
      lappend gate_loads $iterm
    }
    lappend loads $iterm
  }
  if {[llength $gate_loads]} {
    set loads $gate_loads
  }
  set x_values {}
  set y_values {}
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    lappend x_values $x
    lappend y_values $y
  }
  set x [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$y_values] + [tcl::mathfunc::max {*}$y_values]) / 2}]
  $gate setLocation $x $y
  list $x $y
}

# The enable flop of a regional gate, and any buffers after it, sit in a
# row beside the gate, because the gate's clock is early and the enable
# path loses the subtree delay.
proc place_enable {gate} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$gate getLocation] x y
  set driver [[[input_iterm $gate ENA] getNet] getFirstOutput]
  set offset 2
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    $inst setLocation [expr {$x - $offset * $dbu}] $y
    if {![is_clock_buffer $inst]} {
      break
    }
    set driver [[[input_iterm $inst A] getNet] getFirstOutput]
    incr offset 2
  }
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc microns {xy} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([lindex $xy 0]) / $dbu}] [expr {double([lindex $xy 1]) / $dbu}]
}

# insert_buffer wants STA pins, and the flattened names carry escapes, so
# the pins are picked off their net by their database terminals.
proc net_pins {net iterms} {
  set wanted {}
  foreach iterm $iterms {
    dict set wanted $iterm 1
  }
  set found {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[dict exists $wanted [sta::sta_to_db_pin $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

proc insert_driver {net iterms cell xy name} {
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [net_pins $net $iterms] \
    -location [microns $xy] -buffer_name $name -net_name ${name}_net
}

proc new_driver {iterm} {
  [[$iterm getNet] getFirstOutput] getInst
}

proc subtree_buffers {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      lappend found $inst
      set found [concat $found [subtree_buffers [output_net $inst]]]
    }
  }
  return $found
}

# Register and macro clock pins below a clock net, through buffers and
# gates
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        incr count [sink_count $below]
      }
    } else {
      incr count
    }
  }
  return $count
}

# Removes the buffers that a net without loads leaves, up the tree.
proc prune_buffers {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set above [[input_iterm $inst A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# Swaps a cell to the same size in another threshold flavour (L, R or
# SL) and returns 1 if it changed.
proc use_flavour {inst suffix} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> base flavour] || $flavour eq $suffix} {
    return 0
  }
  set master [[ord::get_db] findMaster $base$suffix]
  if {$master eq "NULL"} {
    error "no master $base$suffix for [$inst getName]"
  }
  $inst swapMaster $master
  return 1
}

# Delay stages in front of one clk_dsp clock pin, each a BUFx2 beside its
# register
proc pad_pin {iterm stages name} {
  lassign [[$iterm getInst] getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_driver [$iterm getNet] [list $iterm] BUFx2_ASAP7_75t_$::clock_suffix [list $x $y] ${name}_$stage
  }
}

# clk_dsp arrival at a clock pin, slow and fast, in ps; empty where
# clk_dsp does not reach it
proc clock_arrival_of {iterm} {
  set pin [lindex [net_pins [$iterm getNet] [list $iterm]] 0]
  if {$pin eq ""} {
    return ""
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk_dsp slow] || ![dict exists $arrivals clk_dsp fast]} {
    return ""
  }
  list [expr {[dict get $arrivals clk_dsp slow] * 1e12}] [expr {[dict get $arrivals clk_dsp fast] * 1e12}]
}

# The clk_dsp registers on port paths: those that launch the soft-bit
# outputs and the clk_dsp scan outputs, and those that the ready input
# and the clk_dsp scan inputs reach. Sign-off holds their clock arrivals
# to 5% of the period (45.5 ps) of their own mean at every corner.
proc port_registers {} {
  # arrivals are read off the timing graph, which a netlist change leaves
  # stale
  sta::worst_slack_cmd max
  set outputs [get_ports {sb_valid sb_data[*] sb_tag[*] sb_last scan_out[*]}]
  set inputs [get_ports {sb_ready scan_in[*]}]
  set cells [concat [get_fanin -to $outputs -startpoints_only -only_cells -flat] \
    [get_fanout -from $inputs -endpoints_only -only_cells -flat]]
  set found {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [clock_arrival_of $clock_pin] ne ""} {
      lappend found $clock_pin
    }
  }
  lsort -unique $found
}

# Mean arrival of a list of clock pins, slow and fast, and each pin's
# offset from it: {mean_slow mean_fast {iterm off_slow off_fast} ...}
proc port_offsets {registers} {
  # arrivals are read off the timing graph, which a change leaves stale
  sta::worst_slack_cmd max
  set arrivals {}
  set sum_slow 0.0
  set sum_fast 0.0
  foreach iterm $registers {
    set arrival [clock_arrival_of $iterm]
    if {$arrival eq ""} {
      continue
    }
    lappend arrivals [list $iterm {*}$arrival]
    set sum_slow [expr {$sum_slow + [lindex $arrival 0]}]
    set sum_fast [expr {$sum_fast + [lindex $arrival 1]}]
  }
  set count [llength $arrivals]
  if {!$count} {
    error "no clk_dsp port register has a clock arrival"
  }
  set mean_slow [expr {$sum_slow / $count}]
  set mean_fast [expr {$sum_fast / $count}]
  set offsets {}
  foreach entry $arrivals {
    lassign $entry iterm slow fast
    lappend offsets [list $iterm [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
  }
  list $mean_slow $mean_fast $offsets
}

proc show_ports {title registers} {
  lassign [port_offsets $registers] mean_slow mean_fast offsets
  set worst 0.0
  set worst_name ""
  set over 0
  foreach entry $offsets {
    lassign $entry iterm slow fast
    set off [expr {abs($slow) > abs($fast) ? $slow : $fast}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name [[$iterm getInst] getName]
    }
    if {abs($slow) > 30.0 || abs($fast) > 30.0} {
      incr over
    }
  }
  puts [format "%s: %d port registers, mean %.1f / %.1f ps, furthest %s at %+.1f ps, %d more than 30 ps off" \
    $title [llength $offsets] $mean_slow $mean_fast $worst_name $worst $over]
}

# Port register trim: a register more than `threshold` ps before the
# port registers' mean at either corner gets BUFx2 stages of its own in
# front of its clock pin, `step_slow` and `step_fast` ps each. With
# `floor` set, no register passes the mean at either corner, so that a
# later round can measure the stage and finish. A late one is listed;
# where `moves` is set it moves to the net below the same gate or tap
# whose loads, with the extra wire, come latest while still 5 ps before
# the mean, which keeps its enables as they were, and a later round pads
# it. The extra wire counts 0.0037 ps per um squared, its Elmore delay at
# the platform's clock RC. Returns a list of {iterm stages slow fast} for the registers
# padded, with their arrivals before, and the number of registers moved.
proc trim_port_registers {registers threshold step_slow step_fast floor moves tag} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire_delay 0.0037
  lassign [port_offsets $registers] mean_slow mean_fast offsets
  set changes {}
  foreach entry $offsets {
    lassign $entry iterm slow fast
    set name [[$iterm getInst] getName]
    if {$slow < -$threshold || $fast < -$threshold} {
      set stages 0
      set best_miss ""
      for {set count 0} {$count <= 20} {incr count} {
        set miss_slow [expr {-$slow - $count * $step_slow}]
        set miss_fast [expr {-$fast - $count * $step_fast}]
        if {$floor && ($miss_slow < 0 || $miss_fast < 0)} {
          break
        }
        set miss [expr {max(abs($miss_slow), abs($miss_fast))}]
        if {$best_miss eq "" || $miss < $best_miss} {
          set stages $count
          set best_miss $miss
        }
      }
      puts [format "port register %s early by %.1f / %.1f ps, %d stages" $name [expr {-$slow}] [expr {-$fast}] $stages]
      if {$stages > 0} {
        lappend changes [list pad $iterm $stages [expr {$slow + $mean_slow}] [expr {$fast + $mean_fast}]]
      }
    } elseif {$slow > $threshold || $fast > $threshold} {
      if {!$moves} {
        puts [format "port register %s late by %.1f / %.1f ps, left" $name $slow $fast]
        continue
      }
      set above [gate_above [$iterm getNet]]
      if {$above eq ""} {
        continue
      }
      lassign [[$iterm getInst] getLocation] flop_x flop_y
      set best ""
      set best_arrival ""
      foreach net [same_gate_nets [output_net $above]] {
        set driver [[$net getFirstOutput] getInst]
        if {[string match *pad* [$driver getName]] || $net eq [$iterm getNet]} {
          continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {double(abs($x - $flop_x) + abs($y - $flop_y)) / $dbu}]
        set candidate [load_arrival $net]
        if {$candidate eq ""} {
          continue
        }
        set candidate [expr {$candidate + $wire_delay * $distance * $distance}]
        if {$candidate > $mean_slow - 5.0} {
          continue
        }
        if {$best_arrival eq "" || $candidate > $best_arrival} {
          set best $net
          set best_arrival $candidate
        }
      }
      if {$best ne ""} {
        puts [format "port register %s late by %.1f / %.1f ps, moves to %s (%.1f ps)" $name $slow $fast [$best getName] $best_arrival]
        lappend changes [list move $iterm $best]
      } else {
        puts [format "port register %s late by %.1f / %.1f ps, no earlier net below its gate" $name $slow $fast]
      }
    }
  }

  # stages first, since insert_buffer stops on a net that has changed
  # since the last estimate
  set count 0
  set padded {}
  set moved 0
  foreach change [lsort -index 0 -decreasing $changes] {
    lassign $change kind iterm target slow fast
    if {$kind eq "pad"} {
      pad_pin $iterm $target clk_dsp_port_${tag}_$count
      lappend padded [list $iterm $target $slow $fast]
    } else {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
    incr count
  }
  list $padded $moved
}

# Mean delay of one stage at each corner, from the registers padded and
# their arrivals before
proc stage_delays {padded} {
  sta::worst_slack_cmd max
  set sum_slow 0.0
  set sum_fast 0.0
  set count 0
  foreach entry $padded {
    lassign $entry iterm stages slow fast
    set arrival [clock_arrival_of $iterm]
    if {$arrival eq ""} {
      continue
    }
    set sum_slow [expr {$sum_slow + ([lindex $arrival 0] - $slow) / $stages}]
    set sum_fast [expr {$sum_fast + ([lindex $arrival 1] - $fast) / $stages}]
    incr count
  }
  if {!$count} {
    return ""
  }
  list [expr {$sum_slow / $count}] [expr {$sum_fast / $count}]
}

# Nets that a clock pin can move to without changing its gating: the
# output of the gate or tap above it, and of every buffer below that
# before the next gate
proc same_gate_nets {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
      set found [concat $found [same_gate_nets [output_net [$iterm getInst]]]]
    }
  }
  return $found
}

proc gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst] || [string match clk_dsp_tap_* [$inst getName]]} {
      return $inst
    }
    set net [[input_iterm $inst A] getNet]
  }
}

# Latest arrival at the loads of a clock net, slow corner, in ps
proc load_arrival {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set latest ""
  foreach pin [net_pins $net $loads] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrivals clk_dsp slow]} {
      set time [expr {[dict get $arrivals clk_dsp slow] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  return $latest
}

# Region of a register clock pin, found by walking up the tree to a
# regional gate, a free tap (or the tree builder's clone of one) or the
# clock's pin.
proc branch_of {iterm} {
  global branch_cache
  set net [$iterm getNet]
  set start [$net getName]
  if {[info exists branch_cache($start)]} {
    return $branch_cache($start)
  }
  set branch ""
  while {$branch eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set branch [[lindex [$net getBTerms] 0] getName]
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^u_cg_([a-z]+)\.u_icg$} $name -> region]} {
      set branch $region
    } elseif {[regexp {clk_dsp_tap_(free_west|free_east)} $name -> side]} {
      set branch $side
    } else {
      set net [[input_iterm $inst [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet]
    }
  }
  set branch_cache($start) $branch
  return $branch
}

# Mean leaf latency of each clk_dsp branch at the slow corner, in ps
proc branch_means {} {
  global branch_cache
  array unset branch_cache
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  array set sum {}
  array set count {}
  dict for {pin corners} [dict get $latencies clk_dsp] {
    set branch [branch_of [sta::sta_to_db_pin $pin]]
    set time [expr {[dict get $corners slow] * 1e12}]
    set sum($branch) [expr {[info exists sum($branch)] ? $sum($branch) + $time : $time}]
    incr count($branch)
  }
  set means {}
  foreach branch [lsort [array names sum]] {
    dict set means $branch [expr {$sum($branch) / $count($branch)}]
  }
  return $means
}

# The first cell of a branch below the centre buffer: a padding stage, a
# relay, a free tap or the regional gate itself
proc branch_head {inst branch} {
  set name [$inst getName]
  expr {[regexp "^clk_dsp_(tap|pad|relay)_$branch" $name] || $name eq "u_cg_$branch.u_icg"}
}

proc pad_branch {branch stages round} {
  global centre_net centre_xy pad_cell dbu
  for {set stage 0} {$stage < $stages} {incr stage} {
    set loads {}
    foreach iterm [$centre_net getITerms] {
      if {[$iterm isInputSignal] && [branch_head [$iterm getInst] $branch]} {
        lappend loads $iterm
      }
    }
    insert_driver $centre_net $loads $pad_cell $centre_xy clk_dsp_pad_${branch}_${round}_$stage
  }
}

# Each branch's stages are laid out in chain order on the line from the
# centre towards its relay or tap, 3 um apart. Stacked at the centre, the
# seven chains formed a knot of BUFx16f pins where the fourth route's
# detailed router left all of its 215 markers.
proc spread_branch {branch} {
  global centre_net centre_xy dbu
  set chain {}
  set net $centre_net
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [branch_head [$iterm getInst] $branch]} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq "" || ![string match clk_dsp_pad_* [$next getName]]} {
      break
    }
    lappend chain $next
    set net [output_net $next]
  }
  if {$next eq "" || ![llength $chain]} {
    return
  }
  lassign $centre_xy x0 y0
  lassign [$next getLocation] x1 y1
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  if {$length < $dbu} {
    return
  }
  set step [expr {min(3.0 * $dbu, $length / ([llength $chain] + 1))}]
  set index 1
  foreach inst $chain {
    set along [expr {$index * $step / $length}]
    $inst setLocation [expr {round($x0 + ($x1 - $x0) * $along)}] [expr {round($y0 + ($y1 - $y0) * $along)}]
    incr index
  }
}

proc show_means {title means} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "$title, mean leaf latency by branch (ps):"
  dict for {branch mean} $means {
    puts [format "  %-10s %6.1f  %5.1f short" $branch $mean [expr {$latest - $mean}]]
  }
  return $latest
}

# Worst slew of every input pin on a clock net (odb's signal type CLOCK
# once the tree is built), at one corner, from report_slews
# ("pin ^ min:max v min:max"). set_max_transition -clock_path with
# report_check_types counts no clock pin in this OpenSTA, so the pins are
# read one by one. Returns a dict of pin name -> {slew register}, where
# register is 1 for a register or macro clock pin and 0 for a tree
# buffer or gate; pins below the floor are left out. The count of pins
# read and of lines that did not parse go to clock_slew_counts.
proc clock_pin_slews {corner floor} {
  global clock_slew_counts
  set block [ord::get_db_block]
  set slews {}
  set pins 0
  set registers 0
  set unparsed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr pins
      set name [$iterm getName]
      set register [expr {![regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]}]
      incr registers $register
      tee -quiet -variable text [list report_slews -corner $corner [get_pins $name]]
      if {![regexp {\^\s+[-0-9.]+:([-0-9.]+)\s+v\s+[-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        incr unparsed
        continue
      }
      set slew [expr {max($rise, $fall)}]
      if {$slew >= $floor} {
        dict set slews $name [list $slew $register]
      }
    }
  }
  set clock_slew_counts [list $pins $registers $unparsed]
  return $slews
}

# Register leaf nets whose buffer stands far from its loads. The tree
# builder puts an H-tree level's buffers at the tree's branch points, and
# a leaf whose loads cluster off that point keeps a long stub: run20's
# free_west leaf clknet_3_1 had its BUFx12f 20.8 um from the centroid of
# its 32 loads, read 51.3 ps at TT on placement and 71.2 ps on the
# routed extraction, over the 60 ps limit. Returns {net driver centroid
# distance} for each such net; distance in um.
proc far_leaf_drivers {threshold} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    set loads {}
    set registers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        set registers 0
      }
    }
    if {!$registers || [llength $loads] < 2} {
      continue
    }
    set xy [centroid $loads]
    lassign $xy cx cy
    lassign [iterm_xy $driver] dx dy
    set distance [expr {double(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
    if {$distance > $threshold} {
      lappend found [list $net [$driver getInst] $xy $distance]
    }
  }
  return $found
}

# Register leaves whose loads span more than `span` um (width plus
# height) are cut at the widest gap along their longer side. The part
# away from the driver gets a buffer of the driver's master at its
# centroid, fed from the leaf's parent net, and the driver moves to the
# centroid of the part it keeps. Dummy loads stay on the driver. Returns
# {net loads_kept loads_moved span_before} for each leaf cut.
proc split_wide_leaves {span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cuts {}
  set count 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    set registers {}
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![regexp {^ICG} [$master getName]]} {
        lappend registers $iterm
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        set other 1
      }
    }
    if {$other || [llength $registers] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $registers {
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$width + $height <= $span} {
      continue
    }

    # widest gap along the longer side
    set axis [expr {$height > $width ? 1 : 0}]
    set sorted [lsort -integer -index 1 [lmap iterm $registers {list $iterm [lindex [iterm_xy $iterm] $axis]}]]
    set gap 0
    set at 1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set step [expr {[lindex $sorted $index 1] - [lindex $sorted [expr {$index - 1}] 1]}]
      if {$step > $gap} {
        set gap $step
        set at $index
      }
    }
    set low [lmap entry [lrange $sorted 0 [expr {$at - 1}]] {lindex $entry 0}]
    set high [lmap entry [lrange $sorted $at end] {lindex $entry 0}]
    set driver_place [lindex [iterm_xy $driver] $axis]
    set low_far [expr {abs($driver_place - [lindex [centroid $low] $axis]) > abs($driver_place - [lindex [centroid $high] $axis])}]
    if {$low_far} {
      set far $low
      set near $high
    } else {
      set far $high
      set near $low
    }

    set parent [[input_iterm [$driver getInst] A] getNet]
    set name clk_dsp_leaf_split_$count
    insert_driver $net $far [[[$driver getInst] getMaster] getName] [centroid $far] $name
    set input [input_iterm [new_driver [lindex $far 0]] A]
    $input disconnect
    $input connect $parent
    set inst [$driver getInst]
    set master [$inst getMaster]
    lassign [centroid $near] cx cy
    $inst setLocation [expr {round($cx - [$master getWidth] / 2)}] [expr {round($cy - [$master getHeight] / 2)}]
    lappend cuts [list [$net getName] [llength $near] [llength $far] [format %.1f [expr {$width + $height}]]]
    incr count
  }
  return $cuts
}

# Registers that the tree builder left on a net of clock buffers (a net
# above the leaves) move to the nearest leaf net below it, whose buffer
# stands among registers. Returns {register net_before net_after
# distance_um} for each register moved.
proc registers_off_inner_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_buffer $inst]} {
        set below [output_net $inst]
        if {$below eq "NULL"} {
          continue
        }
        set below_registers 0
        foreach load [$below getITerms] {
          if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && ![[[$load getInst] getMaster] isBlock]} {
            incr below_registers
          }
        }
        if {$below_registers} {
          lappend leaves $inst
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![is_clock_gate $inst]} {
        lappend registers $iterm
      }
    }
    if {![llength $registers] || ![llength $leaves]} {
      continue
    }
    foreach iterm $registers {
      lassign [iterm_xy $iterm] x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign [iterm_xy [input_iterm $leaf A]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set target [output_net $best]
      $iterm disconnect
      $iterm connect $target
      lappend moves [list [[$iterm getInst] getName] [$net getName] [$target getName] [format %.1f [expr {$best_distance / double($dbu)}]]]
    }
  }
  return $moves
}
