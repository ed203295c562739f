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
