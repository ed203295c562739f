# Hand-off views against flat timing of the routed design (see view_check.sh)
set step $::env(VIEW_CHECK_STEP)
set out $::env(OUT)
set design aisle_demod

# Ports checked, with the clock of their budget in func. Inputs get setup
# and hold, outputs the clock-to-output delay.
set checked_inputs {
  smp_valid clk_fe
  {smp_data[0]} clk_fe
  {smp_data[31]} clk_fe
  {smp_tag[6]} clk_fe
  smp_last clk_fe
  sb_ready clk_dsp
  ring_in_valid clk_ring
  {ring_in_data[0]} clk_ring
  {ring_in_data[31]} clk_ring
  {scan_in[0]} clk_fe
  {scan_in[1]} clk_ring
  {scan_in[2]} clk_dsp
  {scan_in[15]} clk_dsp
}
set checked_outputs {
  smp_ready clk_fe
  sb_valid clk_dsp
  {sb_data[0]} clk_dsp
  {sb_data[127]} clk_dsp
  sb_last clk_dsp
  ring_out_valid clk_ring
  {ring_out_data[31]} clk_ring
  {scan_out[0]} clk_fe
  {scan_out[1]} clk_ring
  {scan_out[15]} clk_dsp
}

# Setup and hold of each input, late and early clock-to-output of each
# output, in ps against the clock edge at the port. Every port is held to
# a delay of 0 from its clock and every uncertainty is 0, so that a slack
# reads directly as the figure that a Liberty arc would carry.
proc worst_slack {direction port path_delay corner_args} {
  set paths [find_timing_paths $direction [get_ports $port] -path_delay $path_delay \
    -group_path_count 20 -endpoint_path_count 1 {*}$corner_args]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc measure {channel label corner corner_args} {
  global checked_inputs checked_outputs
  foreach {port clock} $checked_inputs {
    set period [get_property [get_clocks $clock] period]
    set late [worst_slack -from $port max $corner_args]
    set early [worst_slack -from $port min $corner_args]
    puts $channel [list $label $corner $port setup [expr {$late eq "" ? "" : $period - $late}]]
    puts $channel [list $label $corner $port hold [expr {$early eq "" ? "" : -$early}]]
  }
  foreach {port clock} $checked_outputs {
    set period [get_property [get_clocks $clock] period]
    set late [worst_slack -to $port max $corner_args]
    set early [worst_slack -to $port min $corner_args]
    puts $channel [list $label $corner $port output_late [expr {$late eq "" ? "" : $period - $late}]]
    puts $channel [list $label $corner $port output_early $early]
  }
  flush $channel
}

# Late and early clock-to-output of every output, for the hold check
# of the whole bus rather than its two ends.
proc output_clock {name} {
  foreach {pattern clock} {
    smp_ready clk_fe
    sb_* clk_dsp
    ring_out_* clk_ring
    {scan_out\[0\]} clk_fe
    {scan_out\[1\]} clk_ring
    scan_out* clk_dsp
  } {
    if {[string match $pattern $name]} {
      return $clock
    }
  }
  error "no clock for output $name"
}

proc measure_every_output {channel label corner corner_args} {
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set period [get_property [get_clocks [output_clock $name]] period]
    set late [worst_slack -to $name max $corner_args]
    set early [worst_slack -to $name min $corner_args]
    puts $channel [list $label $corner $name output_late [expr {$late eq "" ? "" : $period - $late}]]
    puts $channel [list $label $corner $name output_early $early]
  }
  flush $channel
}

proc hold_ports_at_clock {} {
  global checked_inputs
  foreach {port clock} $checked_inputs {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
  foreach port [get_ports -filter "direction == output" *] {
    set_output_delay 0 -clock [get_clocks [output_clock [get_full_name $port]]] $port
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
}

if {$step eq "top"} {
  # The block as a macro in a top of its own, from the abstract and both
  # Liberty views.
  source flow/aisle_demod/setup.tcl
  source flow/lib/kit.tcl
  set views $::env(VIEWS)
  read_lef $tech_lef
  read_lef $views/$design.lef
  define_corners slow fast
  read_liberty -corner slow $views/$design.slow.lib
  read_liberty -corner fast $views/$design.fast.lib

  # the drivers of the block's SDC, for the second pass
  foreach corner {slow fast} kit_corner {SS FF} {
    read_liberty -corner $corner [kit_liberty [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_*.lib*] 0]]
  }

  # top netlist from the abstract's pins
  set master [[ord::get_db] findMaster $design]
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      if {[dict exists $ports $base]} {
        lassign [dict get $ports $base] direction low high
        dict set ports $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
      } else {
        dict set ports $base [list $direction $index $index]
      }
    } else {
      dict set ports $name [list $direction "" ""]
    }
  }
  set file [open $out/view_top.v w]
  puts $file "module view_top ([join [dict keys $ports] {, }]);"
  dict for {name shape} $ports {
    lassign $shape direction low high
    set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
    puts $file "  $direction $range$name;"
  }
  set connections {}
  foreach name [dict keys $ports] {
    lappend connections ".$name\($name\)"
  }
  puts $file "  $design u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $out/view_top.v
  link_design view_top

  # every signal pin of the abstract in both Liberty views, and no more
  set missing {}
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  foreach corner {slow fast} {
    set cell [get_lib_cells ${design}_$corner/$design]
    set lib_pins {}
    foreach lib_pin [get_lib_pins -of_objects $cell] {
      set name [get_property $lib_pin name]
      set bits [get_lib_pins -quiet ${design}_$corner/$design/$name\[*\]]
      if {[llength $bits]} {
        foreach bit $bits {
          lappend lib_pins [get_property $bit name]
        }
      } else {
        lappend lib_pins $name
      }
    }
    foreach name $lef_pins {
      if {$name ni $lib_pins} {
        lappend missing "$name of the abstract is not in the $corner Liberty view"
      }
    }
    foreach name $lib_pins {
      if {$name ni $lef_pins} {
        lappend missing "$name of the $corner Liberty view is not in the abstract"
      }
    }
  }

  # Each checked port's arcs in each model on its own, because a session
  # with two corners takes its arcs from the first model that it reads.
  foreach corner {slow fast} {
    set roles {}
    foreach arc_set [[get_lib_cells ${design}_$corner/$design] timing_arc_sets] {
      set from [$arc_set from]
      set to [$arc_set to]
      if {$from ne "NULL" && $to ne "NULL"} {
        dict lappend roles [$to name] [$arc_set role]
      }
    }
    foreach {port clock} $checked_inputs {
      foreach role {setup hold} {
        if {![dict exists $roles $port] || $role ni [dict get $roles $port]} {
          lappend missing "$port has no $role arc in the $corner Liberty view"
        }
      }
    }
    foreach {port clock} $checked_outputs {
      if {![dict exists $roles $port] || "Reg Clk to Q" ni [dict get $roles $port]} {
        lappend missing "$port has no clock-to-output arc in the $corner Liberty view"
      }
    }
  }

  set file [open $out/structure.txt w]
  puts $file "pins [llength $lef_pins]"
  foreach line $missing {
    puts $file "mismatch $line"
  }
  close $file

  # clocks at the top ports, ideal up to the block's pins
  create_clock -name clk_dsp -period $::clock_period [get_ports clk_dsp]
  create_clock -name clk_fe -period 2712 [get_ports clk_fe]
  create_clock -name clk_ring -period 10000 [get_ports clk_ring]
  set_propagated_clock [all_clocks]
  set_load 4.0 [all_outputs]
  hold_ports_at_clock

  set channel [open $out/top.tsv w]
  foreach corner {slow fast} {
    measure $channel liberty $corner [list -corner $corner]
    measure_every_output $channel liberty_every $corner [list -corner $corner]
  }
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  foreach corner {slow fast} {
    measure $channel liberty_drivers $corner [list -corner $corner]
  }
  close $channel
} elseif {$step eq "flat"} {
  # The routed netlist with one corner's Liberty and parasitics.
  source flow/aisle_demod/setup.tcl
  source flow/lib/kit.tcl
  set corner $::env(CORNER)
  set final $::env(FINAL)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [kit_macro_lefs]] {
    read_lef $lef
  }
  set kit_corner [dict get {slow SS fast FF} $corner]
  foreach lib [concat [kit_corner_libs $kit_corner $repair_flavours] [kit_macro_libs]] {
    read_liberty $lib
  }
  read_verilog $final/6_final.v
  link_design $design
  read_spef $final/6_final.$corner.spef

  # The mode's SDC without its drivers and derates first, as the views
  # are written, and with them afterwards, as sign-off times the block.
  # Without clock_tree_built the port budgets refer to the clock edge at
  # the port rather than to a register, which is how the views see them.
  set held {}
  foreach command {set_driving_cell set_timing_derate} {
    set real($command) [namespace origin $command]
    proc $command {args} "lappend ::held [list $command] \$args"
  }
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  hold_ports_at_clock

  set channel [open $out/flat.$corner.tsv w]
  measure $channel flat_bare $corner {}
  measure_every_output $channel flat_every $corner {}
  foreach {command arguments} $held {
    if {$command eq "set_driving_cell"} {
      $real($command) {*}$arguments
    }
  }
  measure $channel flat_drivers $corner {}
  foreach {command arguments} $held {
    if {$command eq "set_timing_derate"} {
      $real($command) {*}$arguments
    }
  }
  measure $channel flat_signoff $corner {}
  close $channel
} elseif {$step eq "compare"} {
  # Setup and hold of the inputs are judged: the Liberty views against
  # flat timing without drivers and derates, which is how
  # write_timing_model sees the block, and then both with the SDC's
  # drivers. The views carry no derate, so the 5% OCV that sign-off adds
  # inside the block is judged against the margin that the integration
  # notes ask of the top. A Liberty arc holds one clock-to-output delay:
  # the fast view's is the early one, for hold, and may read no later than
  # flat timing, with and without drivers, at every output. The slow
  # view's is the late one, for setup, and may read no earlier than flat
  # timing without drivers. A driven clock port makes flat timing later
  # than the views, which cannot follow its slew, so the late figure with
  # drivers is shown only, as are the slow view's early figure and the
  # fast view's late one.
  set tolerance 2.0
  set output_tolerance 1.0
  set driver_tolerance 6.0
  set ocv_margin {slow 45.0 fast 30.0}
  set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "unnamed run"}]
  set figures {}
  foreach name {top.tsv flat.slow.tsv flat.fast.tsv structure.txt} {
    if {![file exists $out/$name]} {
      puts "VIEW_CHECK FAIL: no $out/$name"
      exit 1
    }
  }
  foreach name {top.tsv flat.slow.tsv flat.fast.tsv} {
    set file [open $out/$name]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 5} {
        lassign $line label corner port kind value
        dict set figures $label,$corner,$port,$kind $value
      }
    }
    close $file
  }
  set failures {}
  set file [open $out/structure.txt]
  foreach line [split [read $file] \n] {
    if {[string match mismatch* $line]} {
      lappend failures [string range $line 9 end]
    }
  }
  close $file

  puts "Views of $run against flat timing of its routed netlist, ps"
  puts "tolerance $tolerance bare, $driver_tolerance with drivers; OCV margin [dict get $ocv_margin slow] slow, [dict get $ocv_margin fast] fast"
  puts "outputs: fast early at most $output_tolerance later, slow late at most $output_tolerance earlier than flat timing"
  puts ""
  set format "%-5s %-18s %-12s %8s %8s %6s %8s %8s %6s %8s %6s"
  puts [format $format corner port figure liberty flat diff "lib+drv" "flat+drv" diff signoff ocv]
  foreach corner {slow fast} {
    set keys {}
    dict for {key value} $figures {
      lassign [split $key ,] label key_corner port kind
      if {$label eq "flat_bare" && $key_corner eq $corner} {
        lappend keys [list $port $kind]
      }
    }
    foreach key $keys {
      lassign $key port kind
      set row {}
      foreach label {liberty flat_bare liberty_drivers flat_drivers flat_signoff} {
        set name $label,$corner,$port,$kind
        lappend row [expr {[dict exists $figures $name] ? [dict get $figures $name] : ""}]
      }
      lassign $row liberty bare liberty_drivers drivers signoff
      set cells [lmap value $row {expr {$value eq "" ? "-" : [format %.1f $value]}}]
      set differences {- - -}
      if {"" in $row} {
        lappend failures "$corner $port $kind: figure missing"
      } else {
        set differences [list [format %+.1f [expr {$liberty - $bare}]] \
          [format %+.1f [expr {$liberty_drivers - $drivers}]] \
          [format %+.1f [expr {$signoff - $drivers}]]]
        if {$kind in {setup hold}} {
          if {abs($liberty - $bare) > $tolerance} {
            lappend failures "$corner $port $kind: liberty $liberty, flat $bare"
          }
          if {abs($liberty_drivers - $drivers) > $driver_tolerance} {
            lappend failures "$corner $port $kind with drivers: liberty $liberty_drivers, flat $drivers"
          }
          if {$signoff - $drivers > [dict get $ocv_margin $corner]} {
            lappend failures "$corner $port $kind: OCV adds [format %.1f [expr {$signoff - $drivers}]] ps"
          }
        } elseif {$kind eq "output_early" && $corner eq "fast"} {
          if {$liberty - $bare > $output_tolerance} {
            lappend failures "$corner $port hold: liberty $liberty, flat $bare"
          }
          if {$liberty_drivers - $drivers > $output_tolerance} {
            lappend failures "$corner $port hold with drivers: liberty $liberty_drivers, flat $drivers"
          }
        } elseif {$kind eq "output_late" && $corner eq "slow" && $bare - $liberty > $output_tolerance} {
          lappend failures "$corner $port setup: liberty $liberty, flat $bare"
        }
      }
      lassign $cells liberty bare liberty_drivers drivers signoff
      lassign $differences difference driver_difference ocv
      puts [format $format $corner $port $kind $liberty $bare $difference $liberty_drivers $drivers $driver_difference $signoff $ocv]
    }
  }

  # every output, worst of each bus
  puts ""
  puts "Every output without drivers and derates, liberty minus flat, worst of each group;"
  puts "judged are the early figure at fast and the late one at slow"
  puts ""
  set format "%-5s %-15s %7s %8s %-18s %8s %-18s"
  puts [format $format corner group outputs early port late port]
  foreach corner {slow fast} {
    set groups {}
    dict for {key value} $figures {
      lassign [split $key ,] label key_corner port kind
      if {$label ne "flat_every" || $key_corner ne $corner} {
        continue
      }
      regsub {\[\d+\]$} $port {} group
      set name liberty_every,$corner,$port,$kind
      if {$value eq "" || ![dict exists $figures $name] || [dict get $figures $name] eq ""} {
        lappend failures "$corner $port $kind: figure missing"
        continue
      }
      set difference [expr {[dict get $figures $name] - $value}]
      if {![dict exists $groups $group]} {
        dict set groups $group {outputs 0}
      }
      if {$kind eq "output_early"} {
        dict update groups $group entry {
          dict incr entry outputs
          if {![dict exists $entry early] || $difference > [dict get $entry early]} {
            dict set entry early $difference
            dict set entry early_port $port
          }
          if {$corner eq "fast" && $difference > $output_tolerance} {
            dict incr entry early_misses
          }
        }
      } else {
        dict update groups $group entry {
          if {![dict exists $entry late] || $difference < [dict get $entry late]} {
            dict set entry late $difference
            dict set entry late_port $port
          }
          if {$corner eq "slow" && -$difference > $output_tolerance} {
            dict incr entry late_misses
          }
        }
      }
    }
    if {![dict size $groups]} {
      lappend failures "$corner: no output in the sweep"
    }
    foreach group [lsort [dict keys $groups]] {
      set entry [dict get $groups $group]
      puts [format $format $corner $group [dict get $entry outputs] \
        [format %+.1f [dict get $entry early]] [dict get $entry early_port] \
        [format %+.1f [dict get $entry late]] [dict get $entry late_port]]
      if {[dict exists $entry early_misses]} {
        lappend failures "$corner $group hold: [dict get $entry early_misses] of [dict get $entry outputs] outputs read later than flat timing, up to [format %.1f [dict get $entry early]] ps at [dict get $entry early_port]"
      }
      if {[dict exists $entry late_misses]} {
        lappend failures "$corner $group setup: [dict get $entry late_misses] of [dict get $entry outputs] outputs read earlier than flat timing, up to [format %.1f [expr {-[dict get $entry late]}]] ps at [dict get $entry late_port]"
      }
    }
  }

  puts ""
  if {[llength $failures]} {
    foreach failure $failures {
      puts "failed: $failure"
    }
    puts "VIEW_CHECK FAIL"
    exit 1
  }
  puts "VIEW_CHECK PASS"
} else {
  error "VIEW_CHECK_STEP is top, flat or compare, not $step"
}
