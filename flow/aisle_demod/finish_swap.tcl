# Last setup misses on the finished database, mended by threshold swaps:
# a cell on a path short of setup takes the SLVT flavour of the same
# size, whose footprint and pins are those of the cell it replaces, so no
# wire changes and the extracted parasitics stay valid. This runs in a
# session of its own, since the finish stage's extraction drops the
# router's patches from the database that it holds.
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl

if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

read_views $repair_flavours
load_stage 6_final
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# One cell at a time along the worst path, combinational cells only: a
# first version swapped the 34 cells of the 50 worst paths at once, flops
# among them, and left hold at -31.8 ps. A swap that leaves hold below
# zero and worse than before is taken back and not tried again. Swaps
# stop 2 ps above zero, or after 200 tries.
set margin 2.0
set db [ord::get_db]
proc worst {side} {
  expr {[sta::worst_slack_cmd $side] * 1e12}
}
puts [format "before the swaps: setup %.2f ps, hold %.2f ps" [worst max] [worst min]]
set swapped 0
set tried {}
for {set try 1} {$try <= 200 && [worst max] < $margin} {incr try} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  set candidate ""
  set data 0
  # the path's pins run from its end back to the clock's source
  foreach pin [lreverse [[$path_end path] pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    # The data path starts at the launching register's output. Clock
    # gates are sequential too, and the clock cells after them are left
    # alone: a version that read the pins from the end swapped an FFT
    # leaf buffer.
    if {[string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isSequential] || [$master isBlock]} {
      set data 1
      continue
    }
    if {!$data || [dict exists $tried [$inst getName]]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base flavour]} {
      continue
    }
    set twin [$db findMaster ${base}SL]
    if {$twin ne "NULL"} {
      set candidate [list $inst $master $twin]
      break
    }
  }
  if {$candidate eq ""} {
    puts "no cell left to swap on the worst path"
    break
  }
  lassign $candidate inst old new
  dict set tried [$inst getName] 1
  set hold_before [worst min]
  $inst swapMaster $new
  set hold_now [worst min]
  if {$hold_now < 0 && $hold_now < $hold_before} {
    $inst swapMaster $old
    puts [format "%s to SLVT taken back: hold would be %.2f ps" [$inst getName] $hold_now]
    continue
  }
  incr swapped
  puts [format "%s %s to SLVT: setup %.2f ps, hold %.2f ps" [$inst getName] [$old getName] [worst max] $hold_now]
}
puts [format "after the swaps: %d cells to SLVT, setup %.2f ps, hold %.2f ps" $swapped [worst max] [worst min]]

# Last hold misses, mended the same way: the register that launches the
# worst path short of hold takes the RVT flavour of the same size, whose
# clock-to-output is a few ps later. The final extraction can read hold a
# little below the ECO's own estimate (run29: -0.24 ps at FF on SRAM write
# data). A swap that leaves setup below its margin and worse than before is
# taken back. Swaps stop 1 ps above zero, or after 100 tries.
set hold_margin 1.0
set held 0
for {set try 1} {$try <= 100 && [worst min] < $hold_margin} {incr try} {
  set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  set candidate ""
  foreach pin [lreverse [[$path_end path] pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isSequential] || [$master isBlock]} {
      if {![dict exists $tried [$inst getName]] && [regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> base]} {
        set twin [$db findMaster ${base}R]
        if {$twin ne "NULL"} {
          set candidate [list $inst $master $twin]
        }
      }
      break
    }
  }

  # A path from an input port has no register to launch it, so the
  # register that captures it takes the RVT flavour instead. In run30
  # u_chest.u_update.capture[519] read -0.26 ps at SS on its scan input
  # from scan_in[2] as LVT, and the worst hold read +6.08 ps with the
  # flop in RVT. Such a swap is taken back unless hold improves.
  set capture 0
  if {$candidate eq ""} {
    set end_iterm [sta::sta_to_db_pin [lindex [[$path_end path] pins] 0]]
    if {$end_iterm ne "NULL"} {
      set inst [$end_iterm getInst]
      set master [$inst getMaster]
      if {![dict exists $tried [$inst getName]] && [$master isSequential] && [regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> base]} {
        set twin [$db findMaster ${base}R]
        if {$twin ne "NULL"} {
          set candidate [list $inst $master $twin]
          set capture 1
        }
      }
    }
  }
  if {$candidate eq ""} {
    puts "no register left to swap on the worst hold path"
    break
  }
  lassign $candidate inst old new
  dict set tried [$inst getName] 1
  set setup_before [worst max]
  set hold_before [worst min]
  $inst swapMaster $new
  set setup_now [worst max]
  if {$setup_now < $margin && $setup_now < $setup_before} {
    $inst swapMaster $old
    puts [format "%s to RVT taken back: setup would be %.2f ps" [$inst getName] $setup_now]
    continue
  }
  if {$capture && [worst min] <= $hold_before} {
    set hold_now [worst min]
    $inst swapMaster $old
    puts [format "capturing register %s to RVT taken back: hold would be %.2f ps" [$inst getName] $hold_now]
    continue
  }
  incr held
  puts [format "%s %s to RVT: setup %.2f ps, hold %.2f ps" [$inst getName] [$old getName] [worst max] [worst min]]
}
puts [format "after the hold swaps: %d registers to RVT, setup %.2f ps, hold %.2f ps" $held [worst max] [worst min]]

if {$swapped || $held} {
  set physical_cells {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_db $build_dir/6_final.odb
  write_verilog -remove_cells $physical_cells $build_dir/6_final.v
  write_def $build_dir/6_final.def
}
report_stage 6_final_swap
