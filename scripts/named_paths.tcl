# Slack of the paths the plan names: the regional enables into their clock
# gates and the SRAM read paths, at the slow corner on a placed database.
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl

read_views $repair_flavours
set stage 3_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
load_stage $stage
read_sdc constraints/func.sdc
set_layer_parasitics
estimate_parasitics -placement

puts "regional enables"
foreach region {front fft track chest demap} {
  set pin [get_pins -quiet u_cg_$region.u_icg/ENA]
  if {[llength $pin] != 1} {
    puts "FAIL  no clock gate pin u_cg_$region.u_icg/ENA"
    exit 1
  }
  set path [find_timing_paths -to $pin -path_delay max -corner slow]
  puts [format "  %-6s slack %7.1f ps" $region [get_property $path slack]]
}

puts "SRAM read paths, worst per macro"
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set name [get_full_name $macro]
  set outputs [get_pins -quiet -of_objects $macro -filter "direction == output"]
  if {![llength $outputs]} {
    continue
  }
  set path [find_timing_paths -from $outputs -path_delay max -corner slow]
  puts [format "  %-28s slack %7.1f ps" $name [get_property $path slack]]
}
