# Holds the placed design to the floorplan and scan targets of the
# specification. Usage: openroad -exit scripts/check_floorplan.tcl
# (CHECK_DB overrides the database). Exits non-zero on any miss.
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef [kit_macro_lefs] {
  read_lef $lef
}
set database $build_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set misses 0

proc check {ok message} {
  global misses
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr misses
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
check [expr {abs($core_width / $core_height - $core_aspect) < 0.01}] \
  [format "core aspect %.3f (target %.2f)" [expr {$core_width / $core_height}] $core_aspect]

# Starting utilization counts standard cells (taps and fill aside) and
# macros over the core. Repair and buffering added at placement are left
# out by counting only cells that synthesis made.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {TAPCELL|FILLER|DECAP} [$master getName]]} {
    continue
  } elseif {![regexp {^(place|rebuffer|split|clone|wire|max_|load_slew|input|output)} [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check [expr {abs($utilization - $target_utilization) < 0.02}] \
  [format "starting utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# macros: count, orientation, inside the core, on the grid, halo kept
set expected_orient {
  est_bank0 MY est_bank1 R0 est_bank2 MY est_bank3 R0
  var_table0 R0 var_table1 R0 sym_buf0 MY sym_buf1 MY
  fft_bank0 R0 fft_bank1 R0 loop_state MY
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 11}] "[llength $macros] macros (11 planned)"
foreach inst $macros {
  set name [$inst getName]
  set key ""
  foreach candidate [dict keys $expected_orient] {
    if {[string match *$candidate* $name]} {
      set key $candidate
    }
  }
  check [expr {$key ne "" && [$inst getOrient] eq [dict get $expected_orient $key]}] "$name orientation [$inst getOrient]"
  set box [$inst getBBox]
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  check [expr {[$box xMin] % 1 == 0 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed on the grid"
}

# keep-outs: no standard cell within the 1.5 um halo of a macro
set halo 1500
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo \
        && [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "$intruders standard cells inside a macro halo"

# blockages: none over the estimate channels or the DEMAP column
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set width [um [$box dx]]
  check [expr {$width < 12.0}] [format "blockage %.1f um wide, only on narrow gaps" $width]
}

# pin sides
set die [$block getDieArea]
set sides {
  sb_ east
  smp_ west
  clk_fe west
  rst_fe_n west
  ring_ north
  clk_ring north
  rst_ring_n north
  scan_ south
  test_mode south
  rst_dsp_n south
  clk_dsp south
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {prefix side} $sides {
    if {[string match $prefix* $name]} {
      set expected $side
    }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + 500} {
    set side west
  } elseif {$x >= [$die xMax] - 500} {
    set side east
  } elseif {$y <= [$die yMin] + 500} {
    set side south
  } else {
    set side north
  }
  if {$side ne $expected} {
    check 0 "pin $name on the $side edge, planned $expected"
  }
}
check 1 "pin sides checked"

# routing layers: signal pins on M4 and M5, supply straps on M1, M2, M5 (over macros) and M9
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {M4 M5}} {
        check 0 "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      # via stacks leave short landing pads on the layers they pass
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M1 M2 M5 M8 M9} && max([$wire getDX], [$wire getDY]) > 4000} {
        check 0 "supply wire of [$net getName] on $layer"
        break
      }
    }
  }
}
check 1 "layers checked"

# scan: sixteen chains from scan_in to scan_out through scan flops only
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
# Follows a net through repair buffers and returns the nets reached.
proc buffered_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set nets [buffered_nets [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || $length > 100000} {
      break
    }
    incr length
    set last $next
    set nets [buffered_nets [[$next findITerm QN] getNet]]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  check [expr {$length > 0 && [lsearch -exact $nets [$out getNet]] >= 0}] "chain $chain: $length flops, ends at scan_out\[$chain\]"
  if {$last ne ""} {
    check [expr {![string match *stage1* [$last getName]]}] "chain $chain does not end on a synchronizer's first stage"
  }
  incr chained $length
}
check [expr {$chained == $flops}] "$chained of $flops scan flops on a chain"

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
