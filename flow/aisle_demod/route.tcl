# Routing after the clock tree. ROUTE_STEP=global runs global route and
# repair (5_1_groute), ROUTE_STEP=detailed the detailed route (5_route).
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl

# A trial can route a copy of another database in its own folder, with
# ideal clocks when it has no tree (CLOCK_TREE=0).
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir/reports
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built $::env(CLOCK_TREE)
}
set step $::env(ROUTE_STEP)
if {$step ni {global detailed}} {
  error "ROUTE_STEP is global or detailed, not $step"
}

read_views $repair_flavours

if {$step eq "global"} {
  load_stage 4_cts
  set_layer_parasitics
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # The router takes the clock nets from the SDC, and the SDC picks its
  # reference registers from the estimated clock arrival.
  estimate_parasitics -placement
  read_sdc constraints/func.sdc

  # Layer adjustment
  # M2 carries the rails and every pin access, and M3 takes most of the
  # vertical demand, while M6 and M7 are lightly used. We hold back more of
  # the low layers, so wires move up and the detailed router keeps room to
  # reach the pins. The clock trees are in the netlist now, so the upper
  # layers need only a small reserve for repair.
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0.15

  global_route -congestion_report_file $build_dir/reports/5_1_groute.congestion.rpt -verbose
  estimate_parasitics -global_routing
  puts "before repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1

  # Antennas
  # The kit has neither antenna rules nor a diode cell, so this repair can
  # only report that (GRT-0246). The check after detailed routing confirms
  # that no net breaks a rule.
  repair_antennas -iterations 3

  # Repair at both corners
  set_dont_use [get_lib_cells $dont_use_cells]
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing_held -setup -repair_tns 100 -max_utilization 75
  # Hold is repaired to 12 ps on this estimate. Against run17's routed
  # extraction it read hold optimistically by more than 11.4 ps on 0.1% of
  # the SI pins and by more than 13.5 ps on 0.1% of the other endpoints
  # below 30 ps, so only a few tens of endpoints are left to the ECO, whose
  # routed buffers cost markers (run11: 333 buffers, 167 markers).
  hold_profile "hold before repair" 12
  repair_timing_held -hold -hold_margin 12 -max_utilization 75
  name_hold_cells groute

  # Legalize and reroute
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_groute.repair.congestion.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  save_stage 5_1_groute
  report_stage 5_1_groute
} else {
  load_stage 5_1_groute
  if {![grt::have_routes]} {
    error "5_1_groute.odb has no global route"
  }

  # The router takes its top layer from here, so signals stop at M7.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  # The third route's passes 4 to 9 each took 5 to 7 minutes on two
  # cores and moved from 233 to 180 markers, so the router stops after
  # eight passes. The stage then always saves its database, and what is
  # left is listed in the DRC report.
  detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1 -droute_end_iter 8
  check_antennas -report_file $build_dir/reports/5_route.antenna.rpt
  save_stage 5_route
  report_design_area
}
