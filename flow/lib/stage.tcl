# Stage procedures shared by the block's scripts (OpenROAD)

source flow/lib/kit.tcl

# Technology, cells and macros; Liberty for the slow and fast corners.
proc read_views {flavours} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef [kit_macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat [kit_corner_libs SS $flavours] [kit_macro_libs]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [kit_corner_libs FF $flavours] [kit_macro_libs]] {
    read_liberty -corner fast $lib
  }
}

proc set_layer_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_verilog $build_dir/$name.v
}

# Timing repair with the clock gates held. A gate cloned before the tree
# drives its registers from a net that the clock stage never builds, and one
# cloned after it from an unbalanced branch.
proc repair_timing_held {args} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_dont_touch $gates
  repair_timing {*}$args
  unset_dont_touch $gates
}

# Slack and area of the stage, at both corners.
proc report_stage {name} {
  global build_dir
  set base $build_dir/reports/$name
  file mkdir [file dirname $base]
  report_worst_slack -max -digits 1 > $base.rpt
  report_worst_slack -min -digits 1 >> $base.rpt
  report_tns -digits 1 >> $base.rpt
  report_design_area >> $base.rpt
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set out [open $base.rpt a]
  puts $out [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
  close $out
  report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 > $base.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $base.hold.rpt
  puts [exec cat $base.rpt]
}

# Hold slack at the scan inputs and at every other register input,
# counted below zero and below a margin (ps, the SDC's unit)
proc hold_profile {title margin} {
  set counts [dict create si_0 0 si_margin 0 other_0 0 other_margin 0]
  set worst_si 1e9
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    set name [get_property $pin lib_pin_name]
    if {[string match SDFH* $master] && $name eq "SI"} {
      set kind si
    } elseif {([string match SDFH* $master] || [string match DFF* $master]) && $name eq "D"} {
      set kind other
    } elseif {[[$inst getMaster] isBlock] && $name ne "clk"} {
      set kind other
    } else {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$kind eq "si"} {
      set worst_si [expr {min($worst_si, $slack)}]
    }
    if {$slack < 0} {
      dict incr counts ${kind}_0
    }
    if {$slack < $margin} {
      dict incr counts ${kind}_margin
    }
  }
  puts [format "%s: SI pins below 0 ps %d, below %.1f ps %d (worst %.1f ps); other register and macro inputs below 0 ps %d, below %.1f ps %d" \
    $title [dict get $counts si_0] $margin [dict get $counts si_margin] $worst_si [dict get $counts other_0] $margin [dict get $counts other_margin]]
}

# Cells that repair_timing -hold inserts are named hold<N>; each stage
# renames its own, so that the final database shows where they came from.
proc name_hold_cells {stage} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^hold([0-9]+)$} $name -> number]} {
      set new hold_${stage}_$number
      while {[[ord::get_db_block] findInst $new] ne "NULL"} {
        append new _
      }
      $inst rename $new
      incr count
    }
  }
  puts "hold cells added at $stage: $count"
  return $count
}
