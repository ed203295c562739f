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
