# Power of the hold buffers at TT on the workload's activity, by hold-cell class (OpenROAD)
source flow/lib/kit.tcl

proc give_up {message} {
  puts "HOLD_POWER FAIL: $message"
  exit 1
}

# inputs
set build_dir build/aisle_demod_eco
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set stage 6_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set database $build_dir/$stage.odb
set spef $build_dir/$stage.slow.spef
set constraints constraints/func.sdc
set activity build/signoff/aisle_demod_eco/activity/activity.tcl
if {[info exists ::env(HOLD_POWER_ACTIVITY)]} {
  set activity $::env(HOLD_POWER_ACTIVITY)
}
set out build/hold_power
if {[info exists ::env(HOLD_POWER_BUILD)]} {
  set out $::env(HOLD_POWER_BUILD)
}
set classes_file $out/classes.txt
if {[info exists ::env(HOLD_POWER_CLASSES)]} {
  set classes_file $::env(HOLD_POWER_CLASSES)
}
foreach file [list $database $spef $constraints $activity $classes_file] {
  if {![file exists $file] || [file size $file] == 0} {
    give_up "no $file"
  }
}
puts "database $database"
puts "activity $activity"
puts "hold classes $classes_file"

# The flow extracts once with one RC model, so the slow and fast SPEFs
# hold the same parasitics and the slow one serves the typical corner.
if {[catch {
  foreach lib [concat [kit_corner_libs TT {LVT RVT SLVT}] [kit_macro_libs]] {
    read_liberty $lib
  }
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $constraints

  # The sign-off command's activity file fills an array in its namespace.
  namespace eval ::so {}
  source $activity
} message]} {
  give_up "loading stopped: $message"
}
puts "corner TT, parasitics $spef, mode func ($constraints)"

# design power
file mkdir $out
report_power > $out/power.rpt
set design [sta::design_power [sta::cmd_scene]]
set groups {total sequential combinational clock macro pad}
if {[llength $design] != 4 * [llength $groups]} {
  give_up "unparsed design power: $design"
}
foreach group $groups {
  set power($group) [lrange $design 0 3]
  set design [lrange $design 4 end]
}

# The activity file is keyed by pin name, so a pin it does not name keeps
# the tool's default and would make the figures an estimate of our own.
# The origins are read after the power run, since the tool resolves them
# lazily. Clock pins take their activity from the SDC clocks.
set leaf_cells [sta::network_leaf_instances]
set pins 0
set unannotated 0
foreach cell $leaf_cells {
  if {[$cell liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ne "user"} {
      incr unannotated
      incr origins($origin)
    }
  }
}
if {$pins == 0} {
  give_up "no connected cell pin"
}
set annotated_share [expr {1.0 - double($unannotated) / $pins}]
puts [format "annotated pins: %d of %d (%.2f%%)" [expr {$pins - $unannotated}] $pins [expr {100.0 * $annotated_share}]]
foreach {origin count} [array get origins] {
  puts "  pins whose activity is $origin: $count"
}
if {$annotated_share < 0.95} {
  give_up "only [format %.1f [expr {100.0 * $annotated_share}]]% of pins take their activity from $activity"
}

set cells_internal [expr {[lindex $power(total) 0] - [lindex $power(macro) 0]}]
set cells_switching [expr {[lindex $power(total) 1] - [lindex $power(macro) 1]}]
set cells_leakage [expr {[lindex $power(total) 2] - [lindex $power(macro) 2]}]
set cells_total [expr {[lindex $power(total) 3] - [lindex $power(macro) 3]}]
if {$cells_total <= 0} {
  give_up "standard-cell power is $cells_total W"
}
proc mw {watts} {
  format %.3f [expr {$watts * 1e3}]
}
puts ""
puts "design power, mW (internal, switching, leakage, total)"
foreach group {sequential combinational clock macro} {
  puts [format "  %-22s %9s %9s %9s %9s" $group {*}[lmap value $power($group) {mw $value}]]
}
puts [format "  %-22s %9s %9s %9s %9s" "standard cells" [mw $cells_internal] [mw $cells_switching] [mw $cells_leakage] [mw $cells_total]]
puts [format "  %-22s %9s %9s %9s %9s" "all" {*}[lmap value $power(total) {mw $value}]]

# hold classes
# repair_timing -hold names its buffers hold<N>, and the flow may rename
# them hold_<stage>_<N>, as scripts/hold_cells.tcl reads them.
set hold_pattern {^hold([0-9]+|_[a-z]+_[0-9]+)$}
set classes_channel [open $classes_file]
while {[gets $classes_channel line] >= 0} {
  if {![regexp {^(hold\S+) ([abcd]) (.*) \| (.*)$} $line -> name letter note how] || ![regexp $hold_pattern $name]} {
    give_up "unparsed line in $classes_file: $line"
  }
  set class_of($name) $letter
  set note_of($name) $note
}
close $classes_channel

# per-instance power
set instance_file [open $out/instances.tsv w]
puts $instance_file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set hold_rows {}
foreach cell $leaf_cells {
  set name [get_full_name $cell]
  set values [sta::instance_power $cell [sta::cmd_scene]]
  puts $instance_file [join [list $name [get_property $cell ref_name] {*}$values] \t]
  if {[regexp $hold_pattern $name]} {
    if {![info exists class_of($name)]} {
      give_up "$name has no class in $classes_file"
    }
    lappend hold_rows [list $name {*}$values]
  }
}
close $instance_file
if {[llength $hold_rows] != [array size class_of]} {
  give_up "[llength $hold_rows] hold cells in the database, [array size class_of] in $classes_file"
}

# Nominal supply of the typical views, for the switching of the hold
# cells' input pins, which STA books on their drivers.
set voltage ""
set liberty_channel [open [lindex [kit_corner_libs TT LVT] 0]]
while {[gets $liberty_channel line] >= 0} {
  if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
    break
  }
}
close $liberty_channel
if {$voltage eq ""} {
  give_up "no nom_voltage in the typical Liberty"
}

proc pin_density {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    give_up "no pin $name"
  }
  lassign [get_property $pin activity] density duty origin
  return $density
}

proc input_capacitance {cell} {
  global input_cap
  if {![info exists input_cap($cell)]} {
    set port [lindex [get_lib_pins -quiet */$cell/A] 0]
    if {$port eq ""} {
      give_up "no Liberty pin $cell/A"
    }
    set input_cap($cell) [$port capacitance [sta::cmd_scene] max]
  }
  return $input_cap($cell)
}

# Saving when a hold cell goes: its internal power and leakage, the
# switching of its input pin, and the switching of its output net when
# that net only feeds other hold cells, since a chain's inner nets go with
# it. The net to the end pin stays, driven from further up.
set block [ord::get_db_block]
set saved_rows {}
foreach row $hold_rows {
  lassign $row name internal switching leakage total
  set inst [$block findInst $name]
  set density [pin_density $name/A]
  set input_switching [expr {0.5 * [input_capacitance [[$inst getMaster] getName]] * $voltage * $voltage * $density}]
  set inner 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![regexp $hold_pattern [[$iterm getInst] getName]]} {
      set inner 0
    }
  }
  if {[llength [[[$inst findITerm Y] getNet] getBTerms]]} {
    set inner 0
  }
  set saved [expr {$internal + $leakage + $input_switching + ($inner ? $switching : 0.0)}]
  lappend saved_rows [list $name $class_of($name) $internal $switching $leakage $total $input_switching $saved $density $inner]
}

set hold_file [open $out/hold_cells.tsv w]
puts $hold_file "instance\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tinput_switching_w\tsaved_w\tdensity_per_s\tinner_net\tnote"
foreach row $saved_rows {
  puts $hold_file [join [concat $row [list $note_of([lindex $row 0])]] \t]
}
close $hold_file

# totals by class
set titles {
  a "scan shift inside a region"
  b "SRAM inputs"
  c "buses between regions or units"
  d "other"
}
foreach letter {a b c d all} {
  set sum($letter) {0 0.0 0.0 0.0 0.0 0.0 0.0}
}
foreach row $saved_rows {
  lassign $row name letter internal switching leakage total input_switching saved
  foreach key [list $letter all] {
    set sum($key) [lmap now $sum($key) add [list 1 $internal $switching $leakage $total $input_switching $saved] {expr {$now + $add}}]
  }
}
puts ""
puts "hold cells by class, mW (share of standard-cell power in the last column)"
puts [format "  %-36s %6s %9s %9s %9s %9s %7s" class cells internal switching leakage total share]
foreach {letter title} [concat $titles {all "all hold cells"}] {
  lassign $sum($letter) count internal switching leakage total
  puts [format "  %-36s %6d %9s %9s %9s %9s %6.2f%%" [expr {$letter eq "all" ? $title : "($letter) $title"}] $count \
    [mw $internal] [mw $switching] [mw $leakage] [mw $total] [expr {100.0 * $total / $cells_total}]]
}
lassign $sum(all) hold_count hold_internal hold_switching hold_leakage hold_total
puts ""
puts "by region or unit pair, mW"
foreach row $saved_rows {
  lassign $row name letter internal switching leakage total
  set key "($letter) $note_of($name)"
  if {![info exists by_note($key)]} {
    set by_note($key) {0 0.0}
  }
  lassign $by_note($key) count sum_total
  set by_note($key) [list [incr count] [expr {$sum_total + $total}]]
}
set note_rows {}
foreach key [array names by_note] {
  lappend note_rows [list $key {*}$by_note($key)]
}
foreach row [lrange [lsort -real -decreasing -index 2 $note_rows] 0 14] {
  lassign $row key count sum_total
  puts [format "  %-52s %6d %9s" $key $count [mw $sum_total]]
}

puts ""
puts [format "hold cells: %s mW of %s mW standard-cell power (%.2f%%), %s mW of %s mW with the macros' Liberty power (%.2f%%)" \
  [mw $hold_total] [mw $cells_total] [expr {100.0 * $hold_total / $cells_total}] \
  [mw $hold_total] [mw [lindex $power(total) 3]] [expr {100.0 * $hold_total / [lindex $power(total) 3]}]]

puts ""
puts "twenty largest hold cells, uW"
puts [format "  %-12s %-5s %9s %9s %9s %9s %12s  %s" instance class internal switching leakage total "toggles/us" path]
foreach row [lrange [lsort -real -decreasing -index 5 $saved_rows] 0 19] {
  lassign $row name letter internal switching leakage total input_switching saved density
  puts [format "  %-12s %-5s %9.3f %9.3f %9.4f %9.3f %12.1f  %s" $name ($letter) \
    [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}] [expr {$total * 1e6}] [expr {$density * 1e-6}] $note_of($name)]
}

# Scan shift cells in func: scan_en low all along, and each buffer's input
# switches exactly as its launching flop's output, which the functional
# data moves.
proc pass_through {inst} {
  global pass_through_cell
  set master [[$inst getMaster] getName]
  if {![info exists pass_through_cell($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set pass_through_cell($master) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $pass_through_cell($master)
}

proc launching_pin {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    if {![pass_through $inst]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

puts ""
puts "scan shift class in func"
foreach port {scan_en test_mode} {
  set pin [sta::find_pin $port]
  if {$pin eq "NULL" || $pin eq ""} {
    give_up "no top-level pin $port"
  }
  lassign [get_property $pin activity] density duty origin
  puts [format "  %-10s %g transitions/s, duty %g (%s)" $port $density $duty $origin]
  if {$density != 0 || $duty != 0} {
    give_up "$port is not held low in the workload's activity"
  }
}
set shift_cells 0
set matching 0
set still 0
set launcher_missing 0
set mismatches {}
set density_sum 0.0
foreach row $saved_rows {
  lassign $row name letter internal switching leakage total input_switching saved density
  if {$letter ne "a"} {
    continue
  }
  incr shift_cells
  set density_sum [expr {$density_sum + $density}]
  if {$density == 0} {
    incr still
  }
  set launcher [launching_pin [$block findInst $name]]
  if {$launcher eq ""} {
    incr launcher_missing
    continue
  }
  set launcher_density [pin_density $launcher]
  if {abs($launcher_density - $density) <= 1e-6 * max($launcher_density, 1.0)} {
    incr matching
  } elseif {[llength $mismatches] < 5} {
    lappend mismatches "$name [format %g $density] against $launcher [format %g $launcher_density]"
  }
}
puts "  class (a) cells: $shift_cells, input toggling as the launching flop's output: $matching, no launching flop found: $launcher_missing"
puts "  class (a) cells that never switch in the workload window: $still"
puts [format "  class (a) mean input toggle rate: %.2f per us (clk_dsp gives 2,200 per us)" [expr {$density_sum / max($shift_cells, 1) * 1e-6}]]
foreach line $mismatches {
  puts "  differs: $line"
}
if {$matching + $launcher_missing != $shift_cells} {
  give_up "[expr {$shift_cells - $matching - $launcher_missing}] class (a) cells switch unlike their launching flop"
}

# Fewer hold cells in the next build: class (a) goes first, then d, c and
# b, each at its own mean saving per cell.
proc removed_saving {target} {
  global sum saved_by_class
  set remove [expr {[lindex $sum(all) 0] - $target}]
  set saving 0.0
  set bound_low 0.0
  set bound_high 0.0
  set cheapest 0.0
  set dearest 0.0
  set plan {}
  foreach letter {a d c b} {
    lassign $sum($letter) count internal switching leakage total input_switching saved
    set taken [expr {min($remove, $count)}]
    if {$taken <= 0} {
      continue
    }
    set share [expr {double($taken) / $count}]
    set saving [expr {$saving + $share * $saved}]
    set sorted [lsort -real $saved_by_class($letter)]
    foreach value [lrange $sorted 0 [expr {$taken - 1}]] {
      set cheapest [expr {$cheapest + $value}]
    }
    foreach value [lrange $sorted end-[expr {$taken - 1}] end] {
      set dearest [expr {$dearest + $value}]
    }
    set bound_low [expr {$bound_low + $share * ($internal + $leakage)}]
    set bound_high [expr {$bound_high + $share * ($total + $input_switching)}]
    lappend plan "$taken of ($letter)"
    set remove [expr {$remove - $taken}]
  }
  list $saving $bound_low $bound_high $cheapest $dearest [join $plan ", "]
}

foreach row $saved_rows {
  lappend saved_by_class([lindex $row 1]) [lindex $row 7]
}

set reference_mw ""
if {[info exists ::env(HOLD_POWER_REFERENCE_MW)]} {
  set reference_mw $::env(HOLD_POWER_REFERENCE_MW)
}
set inner_count 0
foreach row $saved_rows {
  incr inner_count [lindex $row 9]
}
puts ""
puts "hold cells that drive only other hold cells (inner chain nets): $inner_count"
puts "fewer hold cells, class (a) first (mean per cell of each class; wires to the end pins kept)"
puts [format "  %-8s %-20s %9s %18s %18s %10s" cells removed "drop mW" "model range mW" "choice range mW" power_mw]
foreach target {6000 3000} {
  lassign [removed_saving $target] saving low high cheapest dearest plan
  set predicted -
  if {$reference_mw ne ""} {
    set predicted [format %.2f [expr {$reference_mw - $saving * 1e3}]]
  }
  puts [format "  %-8d %-20s %9.3f %18s %18s %10s" $target $plan [expr {$saving * 1e3}] \
    "[format %.3f [expr {$low * 1e3}]] to [format %.3f [expr {$high * 1e3}]]" \
    "[format %.3f [expr {$cheapest * 1e3}]] to [format %.3f [expr {$dearest * 1e3}]]" $predicted]
}
puts "model range: internal and leakage only, up to the cells' whole power with their input pins"
puts "choice range: the cheapest or the dearest cells of the class go first"

puts ""
puts "Own report, an estimate: typical-only SRAM views, activity without cell delays."
puts "HOLD_POWER PASS"
