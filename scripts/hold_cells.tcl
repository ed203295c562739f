# Hold buffers by the class of path they sit on, with count and area
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl

proc give_up {message} {
  puts "HOLD_CELLS FAIL: $message"
  exit 1
}

# inputs
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set stage 6_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set database $build_dir/$stage.odb
set constraints constraints/func.sdc
foreach file [list $database $build_dir/$stage.slow.spef $build_dir/$stage.fast.spef $constraints] {
  if {![file exists $file]} {
    give_up "no $file"
  }
}
puts "database $database"

# HOLD_STAGES lists earlier databases of the same build, oldest first, for
# the stage of each cell.
set stage_files {}
if {[info exists ::env(HOLD_STAGES)]} {
  set stage_files $::env(HOLD_STAGES)
}
foreach file $stage_files {
  if {![file exists $file]} {
    give_up "no $file"
  }
}

if {[catch {
  read_views $repair_flavours
  read_db $database
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$stage.$corner.spef
    puts "parasitics $corner: $build_dir/$stage.$corner.spef"
  }
  set ::clock_tree_built 1
  read_sdc $constraints
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
} message]} {
  give_up "loading stopped: $message"
}
set block [ord::get_db_block]
puts "mode func ($constraints), derate set_timing_derate -early 0.95 -late 1.05, SRAM cells 0.90 / 1.10 from the SDC"

# Role of each master from its Liberty view, as {role pins}: buffer or
# inverter {input output}, flop {clock pins}, gate {clock output}, macro
# {clock pins}, or logic.
proc master_role {master} {
  global master_roles
  set name [$master getName]
  if {[info exists master_roles($name)]} {
    return $master_roles($name)
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  set role {logic {}}
  if {$cell ne ""} {
    set inputs {}
    set outputs {}
    set clocks {}
    set register_clocks {}
    foreach port [get_lib_pins -of_objects $cell] {
      set port_name [get_property $port name]
      switch [get_property $port direction] {
        input {
          lappend inputs $port_name
          if {[get_property $port is_clock]} {
            lappend clocks $port_name
          }
          if {[get_property $port is_register_clock]} {
            lappend register_clocks $port_name
          }
        }
        output {
          lappend outputs $port_name
        }
      }
    }
    if {[get_property $cell is_buffer] && [llength $inputs] == 1 && [llength $outputs] == 1} {
      set role [list buffer [list $inputs $outputs]]
    } elseif {[get_property $cell is_inverter] && [llength $inputs] == 1 && [llength $outputs] == 1} {
      set role [list inverter [list $inputs $outputs]]
    } elseif {[$master isBlock]} {
      set role [list macro $clocks]
    } elseif {[llength $register_clocks]} {
      set role [list flop $register_clocks]
    } elseif {[llength $clocks] == 1 && [llength $outputs] == 1} {
      set role [list gate [list $clocks $outputs]]
    }
  }
  set master_roles($name) $role
  return $role
}

proc role_of {inst} {
  lindex [master_role [$inst getMaster]] 0
}

proc pass_through {inst} {
  expr {[role_of $inst] in {buffer inverter}}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Region of a clock net: the regional gate above it, free for the rest of
# clk_dsp, or the port of another clock.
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
    if {[regexp {^u_cg_([a-z]+)[./]} [$inst getName] -> name] && [role_of $inst] eq "gate"} {
      set region [string toupper $name]
      break
    }
    lassign [master_role [$inst getMaster]] role pins
    if {$role ni {buffer inverter gate}} {
      break
    }
    set net [[$inst findITerm [lindex $pins 0 0]] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set net_region($id) $region
  return $region
}

proc unit_of {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# Flop, gate or macro as {name unit region scan}
proc element {inst} {
  lassign [master_role [$inst getMaster]] role pins
  set region free
  set clock_pin [expr {$role eq "gate" ? [lindex $pins 0 0] : [lindex $pins 0]}]
  if {$clock_pin ne ""} {
    set net [[$inst findITerm $clock_pin] getNet]
    if {$net ne "NULL"} {
      set region [clock_region $net]
    }
  }
  set scan [expr {$role eq "flop" && [$inst findITerm SI] ne "NULL"}]
  list [$inst getName] [unit_of [$inst getName]] $region $scan
}

# Start of a net, back through buffers and inverters: {kind element},
# kind being register, port or logic.
proc trace_back {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [list [$bterm getName] port free 0]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {logic {}}
    }
    set inst [$driver getInst]
    switch [role_of $inst] {
      buffer - inverter {
        set net [input_net $inst]
      }
      flop - macro {
        return [list register [element $inst]]
      }
      default {
        return [list logic [list [$inst getName]]]
      }
    }
  }
  return {logic {}}
}

# End pins of a net, forward through buffers and inverters: a list of
# {kind element pin}, kind being register, macro, port or logic.
proc trace_forward {net} {
  set ends {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [list [$bterm getName] port free 0] [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [role_of $inst] {
        buffer - inverter {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend nets $next
          }
        }
        flop - gate {
          lappend ends [list register [element $inst] $pin]
        }
        macro {
          lappend ends [list macro [element $inst] $pin]
        }
        default {
          lappend ends [list logic [list [$inst getName]] $pin]
        }
      }
    }
  }
  return $ends
}

# Class of a path from a start element to an end pin
proc path_class {start end_kind end pin} {
  if {$end_kind eq "macro"} {
    return [list b "[lindex $end 0] [regsub {\[.*} $pin {}]"]
  }
  lassign $start start_name start_unit start_region start_scan
  lassign $end end_name end_unit end_region end_scan
  if {$start_unit eq "port"} {
    return [list d "port [regsub {\[.*} $start_name {}] to $end_unit"]
  }
  if {$end_unit eq "port"} {
    return [list d "$start_unit to port [regsub {\[.*} $end_name {}]"]
  }
  if {$pin eq "SI" && $start_scan && $end_scan} {
    if {$start_region eq $end_region} {
      return [list a $start_region]
    }
    return {d "scan shift between regions"}
  }
  if {$start_region ne $end_region || $start_unit ne $end_unit} {
    return [list c "$start_unit ($start_region) to $end_unit ($end_region)"]
  }
  return [list d "inside $start_unit ($start_region)"]
}

# Element at either end of a timed path
proc pin_element {pin} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    return [list port [list $name port free 0] $name]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set role [role_of $inst]
  set kind [expr {$role eq "macro" ? "macro" : "register"}]
  list $kind [element $inst] [[[sta::sta_to_db_pin $pin] getMTerm] getName]
}

# Worst hold path at the fast corner through a cell's output, or empty
proc worst_hold_class {inst} {
  set output [sta::find_pin [$inst getName]/[lindex [master_role [$inst getMaster]] 1 1]]
  set ends [find_timing_paths -through $output -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set path_end [lindex $ends 0]
  lassign [pin_element [get_property $path_end startpoint]] start_kind start
  lassign [pin_element [get_property $path_end endpoint]] end_kind end pin
  path_class $start $end_kind $end $pin
}

# hold cells
# repair_timing -hold names every buffer it inserts hold<N>, and the flow
# may rename them hold_<stage>_<N> (an underscore added on a clash). Later
# setup repair may resize or swap one, so the master is reported, not
# trusted.
set hold_pattern {^hold([0-9]+|_[a-z]+_[0-9]+_*)$}
set hold_cells {}
array set masters {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    lappend hold_cells $inst
    incr masters([[$inst getMaster] getName])
  }
}
if {![llength $hold_cells]} {
  give_up "no instance named hold<N> or hold_<stage>_<N> in $database"
}
puts ""
puts "hold cells (instances named hold<N> by repair_timing -hold, or hold_<stage>_<N>): [llength $hold_cells]"
foreach {master count} [lsort -stride 2 -integer -index 1 -decreasing [array get masters]] {
  puts [format "  %-24s %6d  %s" $master $count [lindex [master_role [[ord::get_db] findMaster $master]] 0]]
}

# classes
sta::find_timing_cmd 1
set list_file ""
if {[info exists ::env(HOLD_CELLS_LIST)]} {
  set list_file [open $::env(HOLD_CELLS_LIST) w]
}
array set cells {}
array set area {}
array set detail {}
array set method {}
array set by_class_prefix {}
set failed [catch {
  foreach inst $hold_cells {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [trace_back [input_net $inst]] start_kind start
    set ends [trace_forward [output_net $inst]]
    set classes {}
    set timed 0
    foreach end $ends {
      lassign $end end_kind end_element pin
      if {$end_kind eq "macro"} {
        set classes [list [path_class $start $end_kind $end_element $pin]]
        break
      }
      if {$start_kind eq "logic" || $end_kind eq "logic"} {
        set timed 1
        continue
      }
      set class [path_class $start $end_kind $end_element $pin]
      if {$class ni $classes} {
        lappend classes $class
      }
    }

    # A cell that reaches an SRAM input is class b whatever else it drives.
    # Otherwise a cell behind or ahead of logic, or whose end pins fall in
    # more than one class, takes the class of its worst hold path.
    set classes_seen [lsort -unique [lmap class $classes {lindex $class 0}]]
    if {[lindex $classes 0 0] eq "b"} {
      set class [lindex $classes 0]
      set how traced
    } elseif {!$timed && [llength $classes_seen] == 1} {
      set class [lindex $classes 0]
      set how traced
    } else {
      set how [expr {[llength $classes_seen] > 1 ? "mixed loads, worst hold path" : "through logic, worst hold path"}]
      set class [worst_hold_class $inst]
      if {$class eq ""} {
        set class {d "no timed hold path"}
        set how "no timed hold path"
      }
    }
    lassign $class letter note
    incr cells($letter)
    set area($letter) [expr {[info exists area($letter)] ? $area($letter) + $cell_area : $cell_area}]
    incr detail($letter,$note)
    incr method($how)
    set prefix "unnamed stage"
    regexp {^hold_([a-z]+)_[0-9]+_*$} [$inst getName] -> prefix
    incr by_class_prefix($letter,$prefix)
    if {$list_file ne ""} {
      puts $list_file [format "%s %s %s | %s" [$inst getName] $letter $note $how]
    }
  }
} message]
if {$failed} {
  give_up "classification stopped at [$inst getName]: $message"
}
if {$list_file ne ""} {
  close $list_file
}

puts ""
puts "decided by"
foreach {how count} [lsort -stride 2 -integer -index 1 -decreasing [array get method]] {
  puts [format "  %-34s %6d" $how $count]
}

set titles {
  a "scan shift inside a region"
  b "SRAM inputs"
  c "buses between regions or units"
  d "other"
}
puts ""
puts [format "%-36s %7s %10s" class cells "area um2"]
set total_cells 0
set total_area 0.0
foreach {letter title} $titles {
  set count [expr {[info exists cells($letter)] ? $cells($letter) : 0}]
  set sum [expr {[info exists area($letter)] ? $area($letter) : 0.0}]
  puts [format "%-36s %7d %10.2f" "($letter) $title" $count $sum]
  incr total_cells $count
  set total_area [expr {$total_area + $sum}]
}
puts [format "%-36s %7d %10.2f" all $total_cells $total_area]
if {$total_cells != [llength $hold_cells]} {
  give_up "classified $total_cells of [llength $hold_cells] hold cells"
}

puts ""
puts "by region or unit pair"
foreach {letter title} $titles {
  set rows {}
  foreach key [array names detail $letter,*] {
    lappend rows [list [string range $key 2 end] $detail($key)]
  }
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    puts [format "  (%s) %-52s %6d" $letter {*}$row]
  }
}

# stages
# A name with a stage prefix gives its stage directly. A plain hold<N> is
# traced to the first database of HOLD_STAGES from which it is present in
# every later one up to this database. The repair log's count can't be
# used: RSZ-0032 counts only the buffers after the repair's last journal
# restore, and run17's clock stage reported 11,093 of its 11,733.
proc hold_names {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $::hold_pattern [$inst getName]]} {
      set net [output_net $inst]
      dict set names [$inst getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $names
}

set by_prefix [dict create]
foreach inst $hold_cells {
  if {[regexp {^hold_([a-z]+)_[0-9]+_*$} [$inst getName] -> prefix]} {
    dict incr by_prefix $prefix
  } else {
    dict incr by_prefix "unnamed stage"
  }
}
puts ""
puts "hold cells by name prefix (hold_<stage>_<N>)"
dict for {prefix count} $by_prefix {
  puts [format "  %-34s %6d" $prefix $count]
}
puts ""
puts "hold cells by class and name prefix"
set prefixes [lsort [dict keys $by_prefix]]
puts [format "  %-8s %s" class [join [lmap prefix $prefixes {format %14s $prefix}] ""]]
foreach letter {a b c d} {
  set row {}
  foreach prefix $prefixes {
    lappend row [format %14d [expr {[info exists by_class_prefix($letter,$prefix)] ? $by_class_prefix($letter,$prefix) : 0}]]
  }
  puts [format "  %-8s %s" ($letter) [join $row ""]]
}

if {[llength $stage_files]} {
  set stage_names {}
  foreach file $stage_files {
    if {[catch {
      set stage_db [odb::dbDatabase_create]
      odb::read_db $stage_db $file
      lappend stage_names [list [file rootname [file tail $file]] [hold_names [[$stage_db getChip] getBlock]]]
      odb::dbDatabase_destroy $stage_db
    } message]} {
      give_up "reading $file stopped: $message"
    }
  }
  lappend stage_names [list "this database" [hold_names $block]]

  puts ""
  puts "hold cells by stage database (names against the database before)"
  puts [format "  %-40s %7s %7s %7s %11s" database cells new gone "other nets"]
  set previous [dict create]
  foreach entry $stage_names {
    lassign $entry stage names
    set new 0
    set other 0
    dict for {name net} $names {
      if {![dict exists $previous $name]} {
        incr new
      } elseif {[dict get $previous $name] ne $net} {
        incr other
      }
    }
    set gone 0
    dict for {name net} $previous {
      if {![dict exists $names $name]} {
        incr gone
      }
    }
    puts [format "  %-40s %7d %7d %7d %11d" $stage [dict size $names] $new $gone $other]
    set previous $names
  }

  set traced [dict create]
  foreach inst $hold_cells {
    set name [$inst getName]
    set first "this database"
    for {set index [expr {[llength $stage_names] - 2}]} {$index >= 0} {incr index -1} {
      lassign [lindex $stage_names $index] stage names
      if {![dict exists $names $name]} {
        break
      }
      set first $stage
    }
    dict incr traced $first
  }
  puts ""
  puts "stage of each hold cell in this database (first stage holding its name)"
  set total 0
  foreach entry $stage_names {
    set stage [lindex $entry 0]
    if {[dict exists $traced $stage]} {
      puts [format "  %-40s %7d" $stage [dict get $traced $stage]]
      incr total [dict get $traced $stage]
    }
  }
  puts [format "  %-40s %7d" all $total]
  if {$total != [llength $hold_cells]} {
    give_up "traced $total of [llength $hold_cells] hold cells to a stage"
  }
}

# HOLD_CELLS_MAX is the target for the count (release 1.2: 6,000).
if {[info exists ::env(HOLD_CELLS_MAX)] && [llength $hold_cells] > $::env(HOLD_CELLS_MAX)} {
  give_up "[llength $hold_cells] hold cells, more than $::env(HOLD_CELLS_MAX)"
}

puts ""
puts "Own report. The sign-off command's own timing is the judged figure."
puts "HOLD_CELLS PASS"
