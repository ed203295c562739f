# SRAM inputs and buses between regions at FF: clock offsets, bare slack
# and the hold cells each repair margin would take
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl
set report_name HOLD_CROSSINGS
source scripts/hold_paths.tcl

# inputs
set build_dir [environment BUILD_DIR build/aisle_demod_eco]
set stage [environment STAGE 6_final]
set database $build_dir/$stage.odb
load_routed $database $build_dir/$stage.slow.spef $build_dir/$stage.fast.spef
set block [ord::get_db_block]
set margins {0 3 5 7 10 15}

proc failing {values margin} {
  set count 0
  foreach value $values {
    if {$value < $margin} {
      incr count
    }
  }
  return $count
}

proc margin_header {} {
  join [lmap margin $::margins {format "%5s" "${margin}ps"}] " "
}

proc margin_counts {values} {
  join [lmap margin $::margins {format "%5d" [failing $values $margin]}] " "
}

# Parts of each path end, with the clock report's arrival at both ends.
# The skew is capture minus launch at the midpoint of early and late.
proc crossing_rows {path_ends} {
  set rows {}
  foreach item $path_ends {
    lassign $item pin path_end
    set parts [hold_parts $path_end]
    set start [dict get $parts start]
    set launch_clock [dict get $parts launch_clock]
    if {[$start is_top_level_port] || $launch_clock eq ""} {
      continue
    }
    set launch_inst [sta::sta_to_db_inst [$start instance]]
    if {[role_of $launch_inst] ni {flop macro}} {
      continue
    }
    set capture_inst [sta::sta_to_db_inst [$pin instance]]
    set capture_clock [dict get $parts capture_clock]
    set skew [expr {[lindex $capture_clock 2] - [lindex $launch_clock 2]}]
    set ocv [expr {[dict get $parts capture] - [dict get $parts launch] - $skew - [dict get $parts crpr]}]
    set bare [expr {[dict get $parts slack] - [dict get $parts cell_delay]}]
    lappend rows [dict create pin [get_full_name $pin] launch $launch_inst capture $capture_inst \
      skew $skew ocv $ocv bare $bare bare_zero [expr {$bare + $skew}] slack [dict get $parts slack] \
      hold [dict get $parts hold] clock_to_output [dict get $parts clock_to_output] \
      wire [expr {[dict get $parts data] - [dict get $parts cell_delay]}] \
      cells [dict get $parts cells] capture_arrival [lindex $capture_clock 2] launch_arrival [lindex $launch_clock 2]]
  }
  return $rows
}

proc column {rows key} {
  lmap row $rows {dict get $row $key}
}

proc distinct_cells {rows} {
  set cells {}
  foreach row $rows {
    foreach cell [dict get $row cells] {
      dict set cells $cell 1
    }
  }
  dict size $cells
}

# region means
# Every flop's clock arrival at FF, by region, as the clock report takes it
set arrivals [dict create]
foreach inst [$block getInsts] {
  if {[role_of $inst] ne "flop"} {
    continue
  }
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} {
    continue
  }
  set times [clock_times [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
  if {$times ne ""} {
    dict lappend arrivals [inst_region $inst] [lindex $times 2]
  }
}
if {![dict size $arrivals]} {
  give_up "no clock arrival at any flop"
}
puts ""
puts "Flop clock arrival at FF by region (midpoint of early and late, ps)"
puts [format "%-10s %6s %7s %7s %7s %7s %7s" region flops mean min median p90 max]
foreach region [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $region]
  puts [format "%-10s %6d %7.1f %s" $region [llength $values] [mean $values] [spread $values]]
}

# SRAM inputs
# Every input pin of a macro but its clocks, against the launching flops.
# The register files capture on wclk or rclk, so the clock arrival is
# the one of each path's own capture pin.
set macro_pins {}
set macro_names {}
foreach inst [$block getInsts] {
  if {[role_of $inst] ne "macro"} {
    continue
  }
  lappend macro_names [$inst getName]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin_name ni {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [get_pins "[$inst getName]/$pin_name"]
    }
  }
}
if {![llength $macro_pins]} {
  give_up "no macro input pin in $database"
}
if {[catch {set sram_rows [crossing_rows [hold_path_ends $macro_pins]]} message]} {
  give_up "SRAM hold paths stopped: $message"
}
puts ""
puts "SRAM inputs at FF: [llength $macro_pins] connected input pins, [llength $sram_rows] timed from a flop"
puts "skew = macro clock pin arrival - launching flop arrival; bare = hold slack without the hold cells' delay"
puts [format "%-26s %5s %5s %5s %7s %6s %-31s %7s %7s  %s" macro pins "w/cell" cells "clk ps" "hold" "skew min/median/p90/max" "bare0" "bare" [margin_header]]
set sram_total {}
foreach name [lsort $macro_names] {
  set members {}
  foreach row $sram_rows {
    if {[[dict get $row capture] getName] eq $name} {
      lappend members $row
    }
  }
  set with_cells [llength [lmap row $members {expr {[llength [dict get $row cells]] ? 1 : [continue]}}]]
  puts [format "%-26s %5d %5d %5d %7.1f %6.1f %s %7.1f %7.1f  %s" $name [llength $members] $with_cells [distinct_cells $members] \
    [mean [column $members capture_arrival]] [mean [column $members hold]] [spread [column $members skew]] \
    [mean [column $members bare_zero]] [lindex [lsort -real [column $members bare]] 0] [margin_counts [column $members bare]]]
  lappend sram_total {*}$members
}
set with_cells [llength [lmap row $sram_total {expr {[llength [dict get $row cells]] ? 1 : [continue]}}]]
puts [format "%-26s %5d %5d %5d %7s %6.1f %s %7.1f %7.1f  %s" all [llength $sram_total] $with_cells [distinct_cells $sram_total] \
  - [mean [column $sram_total hold]] [spread [column $sram_total skew]] \
  [mean [column $sram_total bare_zero]] [lindex [lsort -real [column $sram_total bare]] 0] [margin_counts [column $sram_total bare]]]
puts [format "SRAM mean terms (ps): CLK->Q %.1f, wire and logic %.1f, macro hold %.1f, OCV-CRPR %.1f, skew %.1f, hold cell delay %.1f per pin" \
  [mean [column $sram_total clock_to_output]] [mean [column $sram_total wire]] [mean [column $sram_total hold]] \
  [mean [column $sram_total ocv]] [mean [column $sram_total skew]] \
  [mean [lmap row $sram_total {expr {[dict get $row slack] - [dict get $row bare]}}]]]

# buses between regions
# Every flop data pin whose worst hold path starts at a flop of another
# region or unit. SI pins are the chains' and are left out.
set data_pins {}
foreach inst [$block getInsts] {
  if {[role_of $inst] ne "flop"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin_name ni {CLK SI SE} && [$iterm getNet] ne "NULL"} {
      lappend data_pins [get_pins "[$inst getName]/$pin_name"]
    }
  }
}
if {[catch {set bus_rows [crossing_rows [hold_path_ends $data_pins]]} message]} {
  give_up "bus hold paths stopped: $message"
}
set pairs [dict create]
set same 0
foreach row $bus_rows {
  set launch [dict get $row launch]
  set capture [dict get $row capture]
  set launch_unit [unit_of [$launch getName]]
  set capture_unit [unit_of [$capture getName]]
  set launch_region [inst_region $launch]
  set capture_region [inst_region $capture]
  if {$launch_unit eq $capture_unit && $launch_region eq $capture_region} {
    incr same
    continue
  }
  dict lappend pairs "$launch_unit ($launch_region) to $capture_unit ($capture_region)" $row
}
puts ""
puts "Buses between regions or units at FF: [llength $data_pins] flop data pins, [llength $bus_rows] timed from a flop, $same inside one unit and region"
puts "skew = capture arrival - launch arrival over the endpoints that carry hold cells; bare0 = mean bare slack at zero skew over all"
puts [format "%-42s %5s %5s %5s %-31s %7s  %s" "launch to capture" ends "w/cell" cells "skew of ends with cells" "bare0" [margin_header]]
set ranked {}
dict for {pair rows} $pairs {
  lappend ranked [list $pair [distinct_cells $rows] $rows]
}
set bus_total {}
foreach item [lsort -integer -decreasing -index 1 $ranked] {
  lassign $item pair cells rows
  set with_cells [lmap row $rows {expr {[llength [dict get $row cells]] ? $row : [continue]}}]
  if {![llength $with_cells] && [llength $rows] < 20} {
    continue
  }
  puts [format "%-42s %5d %5d %5d %s %7.1f  %s" $pair [llength $rows] [llength $with_cells] $cells \
    [spread [column $with_cells skew]] [mean [column $rows bare_zero]] [margin_counts [column $rows bare]]]
}
foreach row [dict values $pairs] {
  lappend bus_total {*}$row
}
set with_cells [lmap row $bus_total {expr {[llength [dict get $row cells]] ? $row : [continue]}}]
puts [format "%-42s %5d %5d %5d %s %7.1f  %s" all [llength $bus_total] [llength $with_cells] [distinct_cells $bus_total] \
  [spread [column $with_cells skew]] [mean [column $bus_total bare_zero]] [margin_counts [column $bus_total bare]]]
puts [format "Bus ends with hold cells, mean terms (ps): CLK->Q %.1f, wire and logic %.1f, hold %.1f, OCV-CRPR %.1f, skew %.1f, bare0 %.1f" \
  [mean [column $with_cells clock_to_output]] [mean [column $with_cells wire]] [mean [column $with_cells hold]] \
  [mean [column $with_cells ocv]] [mean [column $with_cells skew]] [mean [column $with_cells bare_zero]]]

set list_file [environment HOLD_CROSSINGS_LIST ""]
if {$list_file ne ""} {
  set out [open $list_file w]
  puts $out "# kind endpoint launch skew ocv_crpr clock_to_q wire hold slack bare bare_zero cells"
  foreach kind {sram bus} rows [list $sram_rows $bus_total] {
    foreach row $rows {
      puts $out [format "%s %s %s %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %d" $kind [dict get $row pin] [[dict get $row launch] getName] \
        [dict get $row skew] [dict get $row ocv] [dict get $row clock_to_output] [dict get $row wire] [dict get $row hold] \
        [dict get $row slack] [dict get $row bare] [dict get $row bare_zero] [llength [dict get $row cells]]]
    }
  }
  close $out
  puts "endpoint list $list_file"
}
puts ""
puts "Own report. The sign-off command's own timing is the judged figure."
puts "HOLD_CROSSINGS PASS"
