# Scan shift hops at FF: clock offset, bare hop slack and the hold cells
# each repair margin would take
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl
set report_name HOLD_HOPS
source scripts/hold_paths.tcl

# inputs
set build_dir [environment BUILD_DIR build/aisle_demod_eco]
set stage [environment STAGE 6_final]
set database $build_dir/$stage.odb
load_routed $database $build_dir/$stage.slow.spef $build_dir/$stage.fast.spef
set block [ord::get_db_block]
set margins {0 3 5 7 10 15}

# chain hops
# Every scan flop's SI is traced back through buffers. A flop's QN at the
# start makes a hop, a scan_in port a chain head.
set hops {}
set heads {}
set other_drivers 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [role_of $inst] ne "flop"} {
    continue
  }
  set net [$si getNet]
  set start ""
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      set start [list port [$port getName]]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[role_of $source] eq "buffer"} {
      set net [[input_iterm $source] getNet]
      continue
    }
    if {[role_of $source] eq "flop"} {
      set start [list flop $source]
    }
    break
  }
  switch -- [lindex $start 0] {
    flop {
      lappend hops [list [lindex $start 1] $inst]
    }
    port {
      lappend heads [list [lindex $start 1] $inst]
    }
    default {
      incr other_drivers
    }
  }
}
puts "chain hops [llength $hops], chain heads [llength $heads], SI pins driven otherwise $other_drivers"
if {![llength $hops]} {
  give_up "no scan hop found in $database"
}
if {$other_drivers} {
  give_up "$other_drivers SI pins are driven by neither a flop nor a port through buffers"
}

# Chains in order from their scan_in port, for the group of each chain
set next [dict create]
foreach hop $hops {
  lassign $hop launch capture
  dict set next [$launch getName] $capture
}
set chain_of [dict create]
foreach head [lsort -dictionary -index 0 $heads] {
  lassign $head port inst
  regexp {\[([0-9]+)\]} $port -> chain
  for {set count 0} {$inst ne "" && $count < 100000} {incr count} {
    dict set chain_of [$inst getName] $chain
    set inst [expr {[dict exists $next [$inst getName]] ? [dict get $next [$inst getName]] : ""}]
  }
}

# hop timing
# The worst fast hold path into each hop's SI is the hop itself, since
# nothing else drives the pin. Its bare slack takes out the delay of the
# hold cells on it and keeps every wire, the clock to QN and the SI hold
# time as the final database has them.
set si_pins {}
foreach hop $hops {
  lappend si_pins [get_pins "[[lindex $hop 1] getName]/SI"]
}
if {[catch {set path_ends [hold_path_ends $si_pins]} message]} {
  give_up "hold paths stopped: $message"
}

# OpenSTA names carry no escapes, database names escape brackets.
proc plain {name} {
  string map {\\ {}} $name
}

set end_of [dict create]
foreach item $path_ends {
  lassign $item pin path_end
  dict set end_of [get_full_name $pin] $path_end
}

set rows {}
set unmatched 0
set cross_region 0
foreach hop $hops {
  lassign $hop launch capture
  set pin_name [plain "[$capture getName]/SI"]
  if {![dict exists $end_of $pin_name]} {
    incr unmatched
    continue
  }
  set parts [hold_parts [dict get $end_of $pin_name]]
  set start [get_full_name [dict get $parts start]]
  if {$start ne [plain "[$launch getName]/QN"]} {
    give_up "worst hold path into $pin_name starts at $start, not at [$launch getName]/QN"
  }
  set launch_clock [dict get $parts launch_clock]
  set capture_clock [dict get $parts capture_clock]
  if {$launch_clock eq ""} {
    give_up "no clock arrival at [$launch getName]"
  }
  set skew [expr {[lindex $capture_clock 2] - [lindex $launch_clock 2]}]
  set ocv [expr {[dict get $parts capture] - [dict get $parts launch] - $skew - [dict get $parts crpr]}]
  set bare [expr {[dict get $parts slack] - [dict get $parts cell_delay]}]
  set wire [expr {[dict get $parts data] - [dict get $parts cell_delay]}]
  set group [inst_region $capture]
  if {[inst_region $launch] ne $group} {
    incr cross_region
    set group "$group (from [inst_region $launch])"
  }
  set chain [expr {[dict exists $chain_of [$capture getName]] ? [dict get $chain_of [$capture getName]] : "-"}]
  set same_leaf [expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]}]
  lappend rows [dict create group $group chain $chain skew $skew ocv $ocv bare $bare \
    bare_zero [expr {$bare + $skew}] slack [dict get $parts slack] cells [llength [dict get $parts cells]] \
    cell_delay [dict get $parts cell_delay] clock_to_output [dict get $parts clock_to_output] wire $wire \
    hold [dict get $parts hold] uncertainty [dict get $parts uncertainty] crpr [dict get $parts crpr] \
    same_leaf $same_leaf name $pin_name]
}
if {$unmatched} {
  give_up "$unmatched hops have no timed hold path at the fast corner"
}
puts "hops between regions: $cross_region"

# Hold cells on the hops, from the nets, so that a cell off the worst path
# is counted too
set hop_cells 0
foreach hop $hops {
  set net [[[lindex $hop 1] findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[role_of $inst] ne "buffer"} {
      break
    }
    if {[is_hold_cell [$inst getName]]} {
      incr hop_cells
    }
    set net [[input_iterm $inst] getNet]
  }
}
puts "hold cells on chain hops: $hop_cells"

proc column {rows key} {
  lmap row $rows {dict get $row $key}
}

proc failing {values margin} {
  set count 0
  foreach value $values {
    if {$value < $margin} {
      incr count
    }
  }
  return $count
}

# Cells a repair to the margin would need, at the group's own mean cell
# delay per hold cell
proc cells_needed {values margin step} {
  set count 0
  foreach value $values {
    if {$value < $margin} {
      incr count [expr {int(ceil(($margin - $value) / $step))}]
    }
  }
  return $count
}

set groups [lsort -unique [column $rows group]]
set order {}
foreach name {clk_fe clk_ring FRONT FFT TRACK CHEST DEMAP free} {
  if {$name in $groups} {
    lappend order $name
  }
}
foreach name $groups {
  if {$name ni $order} {
    lappend order $name
  }
}
set summaries {}
foreach name [concat $order all] {
  set members {}
  foreach row $rows {
    if {$name eq "all" || [dict get $row group] eq $name} {
      lappend members $row
    }
  }
  set cells [tcl::mathop::+ {*}[column $members cells]]
  set delay [tcl::mathop::+ {*}[column $members cell_delay]]
  set step [expr {$cells ? $delay / $cells : 9.0}]
  dict set summaries $name [dict create members $members cells $cells step $step]
}

puts ""
puts "Scan hops at FF, func, final extraction. Arrival is the clock report's"
puts "(midpoint of early and late); bare slack is the hop's hold slack with the"
puts "hold cells' own delay taken out (parts of the timed path, wires kept)."
puts ""
puts [format "%-22s %6s %6s %6s  %-31s  %-31s" group hops cells "ps/cell" "capture - launch arrival (ps)" "bare slack at zero skew (ps)"]
puts [format "%-22s %6s %6s %6s  %7s %7s %7s %7s  %7s %7s %7s %7s" "" "" "" "" min median p90 max min median p90 max]
foreach name [concat $order all] {
  set summary [dict get $summaries $name]
  set members [dict get $summary members]
  puts [format "%-22s %6d %6d %6.1f  %s  %s" $name [llength $members] [dict get $summary cells] [dict get $summary step] \
    [spread [column $members skew]] [spread [column $members bare_zero]]]
}

puts ""
puts "Mean terms of the bare hop at zero skew (ps): bare = clock to QN + wire - hold - uncertainty - (OCV - CRPR)"
puts [format "%-22s %8s %8s %8s %8s %8s %8s %8s" group "CLK->QN" wire "SI hold" uncert "OCV-CRPR" bare0 "actual"]
foreach name [concat $order all] {
  set members [dict get [dict get $summaries $name] members]
  puts [format "%-22s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $name [mean [column $members clock_to_output]] \
    [mean [column $members wire]] [mean [column $members hold]] [mean [column $members uncertainty]] \
    [mean [column $members ocv]] [mean [column $members bare_zero]] [mean [column $members slack]]]
}

puts ""
puts "Hops whose two flops hang on one leaf clock net, and the OCV left after CRPR (ps)"
puts [format "%-22s %6s %6s %10s %10s %10s %10s" group hops "one net" "OCV one" "OCV two" "bare0 one" "bare0 two"]
foreach name [concat $order all] {
  set members [dict get [dict get $summaries $name] members]
  set one {}
  set two {}
  foreach row $members {
    if {[dict get $row same_leaf]} {
      lappend one $row
    } else {
      lappend two $row
    }
  }
  puts [format "%-22s %6d %6d %10.2f %10.2f %10.2f %10.2f" $name [llength $members] [llength $one] \
    [mean [column $one ocv]] [mean [column $two ocv]] [mean [column $one bare_zero]] [mean [column $two bare_zero]]]
}

puts ""
puts "Hops whose bare slack is below the repair margin (they take hold cells), with the skew as built"
puts [format "%-22s %6s  %s" group hops [join [lmap margin $margins {format "%6s" "${margin}ps"}] " "]]
foreach name [concat $order all] {
  set members [dict get [dict get $summaries $name] members]
  set bare [column $members bare]
  puts [format "%-22s %6d  %s" $name [llength $members] [join [lmap margin $margins {format "%6d" [failing $bare $margin]}] " "]]
}

puts ""
puts "The same at zero skew (every hop's capture clock at its launch clock)"
puts [format "%-22s %6s  %s" group hops [join [lmap margin $margins {format "%6s" "${margin}ps"}] " "]]
foreach name [concat $order all] {
  set members [dict get [dict get $summaries $name] members]
  set bare [column $members bare_zero]
  puts [format "%-22s %6d  %s" $name [llength $members] [join [lmap margin $margins {format "%6d" [failing $bare $margin]}] " "]]
}

puts ""
puts "Hold cells a repair to each margin would insert (one cell per group's mean cell delay), against the cells in place"
puts [format "%-22s %6s  %s" group "placed" [join [lmap margin $margins {format "%6s" "${margin}ps"}] " "]]
foreach name [concat $order all] {
  set summary [dict get $summaries $name]
  set bare [column [dict get $summary members] bare]
  set step [dict get $summary step]
  puts [format "%-22s %6d  %s" $name [dict get $summary cells] [join [lmap margin $margins {format "%6d" [cells_needed $bare $margin $step]}] " "]]
}

puts ""
puts "Hops by hold cells in place"
set histogram [dict create]
foreach row $rows {
  dict incr histogram [list [dict get $row group] [dict get $row cells]]
}
foreach name $order {
  set line {}
  for {set count 0} {$count <= 6} {incr count} {
    set number [expr {[dict exists $histogram [list $name $count]] ? [dict get $histogram [list $name $count]] : 0}]
    lappend line [format "%d:%d" $count $number]
  }
  puts [format "%-22s %s" $name [join $line "  "]]
}

set list_file [environment HOLD_HOPS_LIST ""]
if {$list_file ne ""} {
  set out [open $list_file w]
  puts $out "# capture_SI group chain skew ocv_crpr clock_to_qn wire hold uncertainty crpr cells cell_delay slack bare bare_zero same_leaf"
  foreach row $rows {
    set values [lmap key {skew ocv clock_to_output wire hold uncertainty crpr} {format %.2f [dict get $row $key]}]
    lappend values [dict get $row cells]
    lappend values {*}[lmap key {cell_delay slack bare bare_zero} {format %.2f [dict get $row $key]}]
    lappend values [dict get $row same_leaf]
    puts $out [join [list [dict get $row name] [string map {" " _} [dict get $row group]] [dict get $row chain] {*}$values] " "]
  }
  close $out
  puts "hop list $list_file"
}
puts ""
puts "Own report. The sign-off command's own timing is the judged figure."
puts "HOLD_HOPS PASS"
