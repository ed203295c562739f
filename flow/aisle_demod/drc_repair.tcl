# Route repair after the ECO: the nets in the ECO route's remaining
# markers are routed again, in a session of their own.
#
# The ECO's route stops after six passes. Where it had to start again
# (a pin without an access point, eco.tcl), its second start can end with
# markers that its last passes no longer move: run28's ended with 81, most
# of them beside the ECO's new buffers at the clk_dsp trunk's centre. Each
# signal net named in a marker loses its wires, the incremental global
# route gives it new guides, and the detailed router routes it again. With
# no marker left the stage only copies the database.
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl

if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

set report $build_dir/reports/5_2_eco_drc.rpt
if {![file readable $report]} {
  error "cannot read $report"
}
set handle [open $report]
set text [read $handle]
close $handle
set markers [regexp -all -inline {violation type:} $text]

load_stage 5_2_eco
set block [ord::get_db_block]
if {![llength $markers]} {
  puts "route repair: the ECO route left no marker"
  save_stage 5_3_drc
  exit
}

# Signal nets named in the markers; supply nets and cell obstructions stay.
set nets [dict create]
foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![string match net:* $source]} {
      continue
    }
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "route repair: marker net $name is not in the database"
    }
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
if {![dict size $nets]} {
  error "route repair: [llength $markers] markers name no signal net"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

global_route -start_incremental
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
puts "route repair: [llength $markers] markers, [dict size $nets] nets routed again"

detailed_route -output_drc $build_dir/reports/5_3_drc.rpt -verbose 1 -droute_end_iter 10
save_stage 5_3_drc
