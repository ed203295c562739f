# Global route of the placed design, for the congestion map
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl

read_views $repair_flavours
load_stage 3_place
read_sdc constraints/func.sdc
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# A quarter of each layer is held back for the clock tree and repair.
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -congestion_iterations 30 \
  -congestion_report_file $build_dir/reports/4_groute.congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
save_stage 4_groute
report_stage 4_groute
