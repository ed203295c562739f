# Procedures shared by the hold analysis scripts (OpenROAD, fast corner)

# Each script names itself in report_name before sourcing this file.
proc give_up {message} {
  puts "$::report_name FAIL: $message"
  exit 1
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      give_up "no $file"
    }
  }
}

proc environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Reads the views, a database and its extraction for both corners, then
# the func constraints with every clock propagated.
proc load_routed {database slow_spef fast_spef} {
  global repair_flavours
  require_files [list $database $slow_spef $fast_spef constraints/func.sdc]
  if {[catch {
    read_views $repair_flavours
    read_db $database
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    sta::find_timing_cmd 1
  } message]} {
    give_up "loading stopped: $message"
  }
  puts "database $database"
  puts "parasitics slow $slow_spef, fast $fast_spef"
  puts "mode func (constraints/func.sdc), derate 0.95 early / 1.05 late, hold uncertainty 8 ps"
}

# Worst hold slack in ps at the fast corner of a pin, over every path
# that reaches it, or empty for an unconstrained pin. A tag reads
# "index scene transition clock ...".
proc fast_hold_slack {pin} {
  set worst ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ fast } [$path tag]]} {
        continue
      }
      set slack [$path slack]
      if {abs($slack) > 1e-6} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    $paths finish
  }
  if {$worst eq ""} {
    return ""
  }
  expr {$worst * 1e12}
}

# Early and late arrival in ps of the rising clock at a clock pin, fast
# corner, and their midpoint as the clock report takes it.
proc clock_times {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found [::clock_arrival::edges $vertex rise $side]
    set value ""
    dict for {key time} $found {
      lassign $key clock corner edge
      if {$corner eq "fast" && $edge eq "rise"} {
        set value [expr {$time * 1e12}]
      }
    }
    lappend times $value
  }
  lassign $times early late
  if {$early eq "" || $late eq ""} {
    return ""
  }
  list $early $late [expr {($early + $late) / 2.0}]
}

# Nearest-rank percentile of a sorted list
proc percentile {sorted fraction} {
  set count [llength $sorted]
  set index [expr {max(0, int(ceil($fraction * $count)) - 1)}]
  lindex $sorted [expr {min($index, $count - 1)}]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# "min median p90 max" of a list, in ps
proc spread {values} {
  if {![llength $values]} {
    return [format "%7s %7s %7s %7s" - - - -]
  }
  set sorted [lsort -real $values]
  format "%7.1f %7.1f %7.1f %7.1f" [lindex $sorted 0] [percentile $sorted 0.5] [percentile $sorted 0.9] [lindex $sorted end]
}

# Role of a master from its Liberty view: buffer, inverter, flop, gate,
# macro or logic.
proc master_role {master} {
  global master_roles
  set name [$master getName]
  if {[info exists master_roles($name)]} {
    return $master_roles($name)
  }
  set role logic
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[$master isBlock]} {
    set role macro
  } elseif {$cell ne ""} {
    set inputs 0
    set outputs 0
    set register_clocks 0
    set clocks 0
    foreach port [get_lib_pins -of_objects $cell] {
      switch [get_property $port direction] {
        input {
          incr inputs
          incr clocks [get_property $port is_clock]
          incr register_clocks [get_property $port is_register_clock]
        }
        output {
          incr outputs
        }
      }
    }
    if {[get_property $cell is_buffer] && $inputs == 1 && $outputs == 1} {
      set role buffer
    } elseif {[get_property $cell is_inverter] && $inputs == 1 && $outputs == 1} {
      set role inverter
    } elseif {$register_clocks} {
      set role flop
    } elseif {$clocks == 1 && $outputs == 1} {
      set role gate
    }
  }
  set master_roles($name) $role
  return $role
}

proc role_of {inst} {
  master_role [$inst getMaster]
}

# repair_timing -hold names its buffers hold<N>, and the flow renames them
# hold_<stage>_<N>, with an underscore added on a clash.
proc is_hold_cell {name} {
  regexp {^hold([0-9]+|_[a-z]+_[0-9]+_*)$} $name
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Region of a clock net: the regional gate above it (FRONT, FFT, TRACK,
# CHEST, DEMAP), free for the rest of clk_dsp, or the port of another
# clock. Same walk as the hold cell classes.
proc clock_region {net} {
  global net_region
  set id [$net getId]
  if {[info exists net_region($id)]} {
    return $net_region($id)
  }
  set region free
  for {set depth 0} {$depth < 100} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      if {[$port getName] ne "clk_dsp"} {
        set region [$port getName]
      }
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set role [role_of $inst]
    if {[regexp {^u_cg_([a-z]+)[./]} [$inst getName] -> name] && $role eq "gate"} {
      set region [string toupper $name]
      break
    }
    if {$role ni {buffer inverter gate}} {
      break
    }
    set iterm [$inst findITerm [expr {$role eq "gate" ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      set iterm [input_iterm $inst]
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set net_region($id) $region
  return $region
}

# Clock pin of a flop or macro instance (a register file launches on rclk)
proc clock_iterm {inst} {
  foreach name {CLK clk rclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc inst_region {inst} {
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return none
  }
  clock_region [$iterm getNet]
}

proc unit_of {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# Clock pin of the instance of a timed pin, as an OpenSTA pin
proc instance_clock_pin {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} {
    return ""
  }
  get_pins "[$inst getName]/[[$iterm getMTerm] getName]"
}

# Parts of the worst fast hold path of a path end, in ps: slack, the
# launch and capture clocks (early, late, midpoint), clock to output, the
# rest of the data path, the hold time, the uncertainty, the CRPR credit,
# and the hold cells on the path with their delay. The path's points begin
# at the launching output, so the launch clock is read at the register's
# clock pin. This OpenSTA gives no CRPR of a path end, so it is what remains
# of the required time after the capture clock, the hold time and the
# constraints' 8 ps; a rest below zero or above the capture clock's own
# early-to-late spread stops the script.
set hold_uncertainty 8.0
proc hold_parts {path_end} {
  set name [get_full_name [$path_end pin]]
  set slack [expr {[$path_end slack] * 1e12}]
  set hold [expr {[$path_end margin] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set capture [expr {[[$path_end target_clk_path] arrival] * 1e12}]
  set crpr [expr {$capture + $hold + $::hold_uncertainty - $required}]
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  set output [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]

  set launch_clock ""
  if {![$start is_top_level_port]} {
    set clock_pin [instance_clock_pin $start]
    if {$clock_pin ne ""} {
      set launch_clock [clock_times $clock_pin]
    }
  }
  set capture_clock [clock_times [[$path_end target_clk_path] pin]]
  if {$capture_clock eq ""} {
    give_up "hold path into $name: no clock arrival at its register"
  }
  set launch [expr {$launch_clock eq "" ? $output : [lindex $launch_clock 0]}]

  set cells {}
  set cell_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {![$pin is_top_level_port]} {
      set inst_name [get_full_name [$pin instance]]
      if {[is_hold_cell $inst_name] && [$pin is_driver] && $previous ne ""} {
        lassign $previous previous_name previous_time
        if {$previous_name eq $inst_name} {
          set cell_delay [expr {$cell_delay + $time - $previous_time}]
          lappend cells $inst_name
        }
      }
      set previous [list $inst_name $time]
    }
  }

  # slack = arrival - (capture + hold + uncertainty - crpr)
  if {abs($arrival - $required - $slack) > 0.05} {
    give_up [format "hold path into %s: arrival %.2f less required %.2f is not its slack %.2f ps" $name $arrival $required $slack]
  }
  lassign $capture_clock capture_early capture_late
  if {abs($capture - $capture_late) > 0.05} {
    give_up [format "hold path into %s: capture clock %.2f ps, late arrival at its clock pin %.2f ps" $name $capture $capture_late]
  }
  if {$crpr < -0.05 || $crpr > $capture_late - $capture_early + 0.05} {
    give_up [format "hold path into %s: CRPR of %.2f ps does not fit (capture %.2f to %.2f, hold %.2f, required %.2f)" \
      $name $crpr $capture_early $capture_late $hold $required]
  }
  dict create slack $slack launch $launch clock_to_output [expr {$output - $launch}] \
    data [expr {$arrival - $output}] capture $capture hold $hold uncertainty $::hold_uncertainty \
    crpr $crpr cell_delay $cell_delay cells $cells start $start \
    launch_clock $launch_clock capture_clock $capture_clock
}

# Worst fast hold path end of each pin in a list, as {pin path_end}
proc hold_path_ends {pins} {
  set found {}
  if {![llength $pins]} {
    return $found
  }
  set ends [find_timing_paths -to $pins -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $ends {
    lappend found [list [$path_end pin] $path_end]
  }
  return $found
}
