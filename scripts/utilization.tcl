# Starting utilization against the plan's 56%, and final utilization
source flow/aisle_demod/setup.tcl

# A folder that holds only the final stage, such as release 1.1's ECO
# build, reads its start from another build (START_DIR).
set start_dir $build_dir
if {[info exists ::env(START_DIR)]} {
  set start_dir $::env(START_DIR)
}
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

set start_stage 2_floorplan
if {[info exists ::env(START_STAGE)]} {
  set start_stage $::env(START_STAGE)
}
set final_stage 6_final
if {[info exists ::env(STAGE)]} {
  set final_stage $::env(STAGE)
}

# Rounding the outline to rows and sites moves the figure by under 0.1
# point, and the plan gives it to the whole percent.
set tolerance 0.5

proc give_up {message} {
  puts "utilization: $message"
  puts "UTILIZATION FAIL"
  exit 1
}

# Returns standard-cell, fill and macro area and the core area in um2.
# Taps are left out everywhere. Fill counts ASAP7's filler and decap
# cells, which the kit classes together as CORE SPACER.
proc stage_areas {folder stage} {
  set database $folder/$stage.odb
  if {![file readable $database]} {
    give_up "cannot read $database"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    give_up "$database holds no block"
  }
  set block [$chip getBlock]

  set cell_area 0.0
  set fill_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      continue
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  odb::dbDatabase_destroy $db
  if {$cells == 0 || $macro_area == 0.0 || $core_area == 0.0} {
    give_up "$database: $cells cells, macro area $macro_area, core area $core_area"
  }
  return [list $cells $cell_area $fill_area $macro_area $core_area]
}

# starting figure
lassign [stage_areas $start_dir $start_stage] cells cell_area fill_area macro_area core_area
set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%s: %d cells %.0f um2, macros %.0f um2, core %.0f um2" \
  $start_stage $cells $cell_area $macro_area $core_area]
puts [format "starting utilization %.2f%% (plan %.0f%%, tolerance %.1f point)" \
  $start [expr {100 * $target_utilization}] $tolerance]
set start_ok [expr {abs($start - 100 * $target_utilization) <= $tolerance}]

# final figure, which the specification does not bound
lassign [stage_areas $build_dir $final_stage] cells cell_area fill_area macro_area core_area
set final [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%s: %d cells %.0f um2, macros %.0f um2, fill and decap %.0f um2, core %.0f um2" \
  $final_stage $cells $cell_area $macro_area $fill_area $core_area]
puts [format "utilization of %s %.2f%% (no limit), with fill and decap %.2f%%" \
  $final_stage $final [expr {100.0 * ($cell_area + $fill_area + $macro_area) / $core_area}]]

if {!$start_ok} {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
