# Fill, final database, netlist and DEF, then timing on extracted parasitics
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl

if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

read_views $repair_flavours

# FINISH_FROM=5_route finishes the routed database without the ECO.
set source_stage 5_3_drc
if {[info exists ::env(FINISH_FROM)]} {
  set source_stage $::env(FINISH_FROM)
}
load_stage $source_stage

# Fill
# The placer fills each gap to match its neighbours' threshold implant, so
# every flavour is offered. Decaps take what they can and fillers close
# the rest.
set fill_cells {}
foreach flavour {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# The kit's RC table has no M8 and M9, which stops any drop analysis on
# this database (PSM-0021). We give them the extraction rules' values.
set_layer_parasitics
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Final views
# They are written before extraction, which drops the router's patches.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_db $build_dir/6_final.odb
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
write_def $build_dir/6_final.def

# Extraction
# The rules hold one RC model, so both corners get the same parasitics.
# Each corner still reads its own file with read_spef -corner, so the fast
# corner is timed on its own parasitics as sign-off times it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build_dir/6_final.$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_stage 6_final

set report $build_dir/reports/6_final.rpt
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
