# Setup at SS of a routed database at another clk_dsp period, by unit and path class
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl

proc give_up {message} {
  puts "PERIOD_STUDY FAIL: $message"
  exit 1
}

# inputs: BUILD_DIR, STAGE (6_final), PERIOD (ps, clk_dsp), OUT (report folder)
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set stage 6_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
if {![info exists ::env(PERIOD)] || ![string is integer -strict $::env(PERIOD)]} {
  give_up "PERIOD (ps) is not set"
}
set period $::env(PERIOD)
set out $::env(OUT)
file mkdir $out
# A routed stage reads its slow extraction; any other stage is estimated
# from placement, with clock wires at M5 as the clock stage has them.
set database $build_dir/$stage.odb
set parasitics $build_dir/$stage.slow.spef
set inputs [list $database constraints/func.sdc]
if {[string match 6_* $stage]} {
  lappend inputs $parasitics
} else {
  set parasitics placement
}
foreach file $inputs {
  if {![file exists $file]} {
    give_up "no $file"
  }
}

# The func constraints with every clk_dsp period bound at the new period:
# the clock itself, the reset bound and the four crossing bounds. Port
# budgets, uncertainty and derates stay.
set handle [open constraints/func.sdc]
set text [read $handle]
close $handle
set old_period $clock_period
set replaced 0
set lines {}
foreach line [split $text "\n"] {
  if {[regexp "^(create_clock -name clk_dsp -period|set_max_delay) $old_period " $line]} {
    regsub " $old_period " $line " $period " line
    incr replaced
  }
  lappend lines $line
}
if {$replaced != 6} {
  give_up "$replaced of 6 clk_dsp period lines found in constraints/func.sdc"
}
set sdc $out/func_$period.sdc
set handle [open $sdc w]
puts $handle [join $lines "\n"]
close $handle

# one corner in the session, as sign-off times it
if {[catch {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef [kit_macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [kit_corner_libs SS $repair_flavours] [kit_macro_libs]] {
    read_liberty $lib
  }
  read_db $database
  if {$parasitics eq "placement"} {
    set_layer_parasitics
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
  }
  set ::clock_tree_built 1
  read_sdc $sdc
} message]} {
  give_up "loading stopped: $message"
}
puts "database $database, parasitics $parasitics, clk_dsp period $period ps (was $old_period)"

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  string match fake* [get_property [$pin instance] ref_name]
}

# path class of one path end
proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    set port [expr {[$start is_top_level_port] ? $start_name : $end_name}]
    if {[string match scan_* $port]} {
      return scan_port
    }
    return data_port
  }
  if {[is_macro $start]} {
    return sram_read
  }
  if {[is_macro $end]} {
    return sram_input
  }
  if {[regexp {^u_cg_[a-z]+\.u_icg/} $end_name]} {
    return region_enable
  }
  if {[unit_of $start] ne [unit_of $end]} {
    return bus
  }
  return in_unit
}

# Worst setup slack (ps, the SDC's unit) of the paths that the capturing
# register launches, which bounds how far its clock can move later.
proc output_slack {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set worst ""
  foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
    set slack [get_property $output slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set classes {sram_read sram_input in_unit region_enable bus data_port scan_port}
set bounds {0 -25 -50 -75}

if {[catch {
  set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
} message]} {
  give_up "timing stopped: $message"
}
set rows {}
set seen {}
foreach path_end $ends {
  set endpoint [get_property $path_end endpoint]
  set end_name [get_full_name $endpoint]
  if {[dict exists $seen $end_name]} {
    continue
  }
  dict set seen $end_name 1
  set startpoint [get_property $path_end startpoint]
  set slack [expr {[$path_end slack] * 1e12}]
  lappend rows [list $slack $end_name [get_full_name $startpoint] [unit_of $startpoint] [unit_of $endpoint] [path_class $startpoint $endpoint]]
}

# Output slacks are read once the path ends are no longer needed, since a
# new query frees them.
set ends {}
set with_outputs {}
foreach row $rows {
  set pin [get_pins -quiet [lindex $row 1]]
  set out_slack ""
  if {$pin ne ""} {
    set out_slack [output_slack $pin]
  }
  lappend with_outputs [concat $row [list $out_slack]]
}
set rows [lsort -real -index 0 $with_outputs]
puts "failing endpoints at $period ps: [llength $rows]"

# counts below each bound, by capturing unit and by class
proc count_table {rows key_index title} {
  global bounds
  set counts {}
  foreach row $rows {
    set key [lindex $row $key_index]
    set slack [lindex $row 0]
    foreach bound $bounds {
      if {$slack < $bound} {
        dict incr counts "$key $bound"
        dict incr counts "all $bound"
      }
    }
    dict set keys $key 1
  }
  set lines [list $title [format "%-16s %8s %8s %8s %8s" "" "<0" "<-25" "<-50" "<-75"]]
  if {[info exists keys]} {
    foreach key [concat [lsort [dict keys $keys]] all] {
      set line [format "%-16s" $key]
      foreach bound $bounds {
        set n 0
        if {[dict exists $counts "$key $bound"]} {
          set n [dict get $counts "$key $bound"]
        }
        append line [format " %8d" $n]
      }
      lappend lines $line
    }
  }
  join $lines "\n"
}

set summary [open $out/summary.txt w]
puts $summary "clk_dsp at $period ps, $database, SS, parasitics $parasitics"
puts $summary "failing endpoints: [llength $rows]"
if {[llength $rows]} {
  puts $summary "worst slack: [format %.1f [lindex $rows 0 0]] ps"
}
puts $summary ""
puts $summary [count_table $rows 4 "by capturing unit"]
puts $summary ""
puts $summary [count_table $rows 3 "by launching unit"]
puts $summary ""
puts $summary [count_table $rows 5 "by path class"]
set movable 0
set registers 0
foreach row $rows {
  set out_slack [lindex $row 6]
  if {$out_slack eq ""} {
    continue
  }
  incr registers
  if {$out_slack + [lindex $row 0] >= 10.0} {
    incr movable
  }
}
puts $summary ""
puts $summary "failing register endpoints whose own outputs leave room to clock them later by the deficit and 10 ps: $movable of $registers"
close $summary

set listing [open $out/endpoints.txt w]
foreach row $rows {
  lassign $row slack endpoint startpoint launch capture class out_slack
  if {$out_slack eq ""} {
    set out_slack -
  } else {
    set out_slack [format %.1f $out_slack]
  }
  puts $listing [format "%9.1f %-12s %-10s %-10s out %8s  %s <- %s" $slack $class $launch $capture $out_slack $endpoint $startpoint]
}
close $listing

# the three worst paths of each class, with stage delays
set path_file $out/paths.txt
close [open $path_file w]
foreach class $classes {
  set shown 0
  foreach row $rows {
    if {[lindex $row 5] ne $class} {
      continue
    }
    set handle [open $path_file a]
    puts $handle "==== class $class, slack [format %.1f [lindex $row 0]] ps"
    close $handle
    set target [get_pins -quiet [lindex $row 1]]
    if {$target eq ""} {
      set target [get_ports [lindex $row 1]]
    }
    report_checks -path_delay max -to $target -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $path_file
    if {[incr shown] == 3} {
      break
    }
  }
}
# worst path of each class, failing or not
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
set gate_enables [get_pins -quiet u_cg_*.u_icg/ENA]
set class_paths [list \
  sram_read [list -from $macros] \
  sram_input [list -to $macros] \
  region_enable [list -to $gate_enables] \
  data_port_in [list -from [get_ports {smp_valid smp_data[*] smp_tag[*] smp_last sb_ready}]] \
  data_port_out [list -to [get_ports {smp_ready sb_valid sb_data[*] sb_tag[*] sb_last}]] \
  scan_port_in [list -from [get_ports {scan_in[*]}]] \
  scan_port_out [list -to [get_ports {scan_out[*]}]]]
set worst_file [open $out/class_worst.txt w]
foreach {class arguments} $class_paths {
  set found [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
  if {![llength $found]} {
    puts $worst_file [format "%-14s no path" $class]
    continue
  }
  set path_end [lindex $found 0]
  puts $worst_file [format "%-14s %8.1f %s <- %s" $class [expr {[$path_end slack] * 1e12}] \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}
close $worst_file
foreach {class arguments} $class_paths {
  set handle [open $path_file a]
  puts $handle "==== worst of class $class"
  close $handle
  report_checks -path_delay max {*}$arguments -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $path_file
}

puts "PERIOD_STUDY done: $out"
