# Clock-pin slew by net at one corner, on a stage's database (OpenROAD)
#
# An analysis of the stages before sign-off, which judges clock slew on the
# final database only: the flow's stages load SS and FF, so this reads a
# stage with the TT views (or another corner) and lists the worst clock
# pins by net, with the driver, its place, the loads, their spread and the
# net's routed wire if it has one. It gives figures, not a verdict; it
# stops with an error when it reads no clock net or a slew line does not
# parse.
#
#   STAGE      database under build/aisle_demod (default 4_cts)
#   PARASITICS placement (M5 clock wires, as the clock stage), global (the
#              global route's guides) or a SPEF path
#   CORNER     TT (default), SS or FF
#   LIMIT      clock-pin slew reported from (ps, default 50)
#   SLEW_MAX   register and macro clock pins above it are counted (ps,
#              default 60, sign-off's limit at TT)
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/clock.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "TT"}]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 50.0}]
set slew_max [expr {[info exists ::env(SLEW_MAX)] ? $::env(SLEW_MAX) : 60.0}]
if {[info exists ::env(ODB)]} {
  set odb $::env(ODB)
} else {
  set odb $build_dir/$stage.odb
}
if {![file exists $odb]} {
  puts "CLOCK_SLEW ERROR: no database $odb"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs [kit_macro_lefs]] {
  read_lef $lef
}
foreach lib [concat [kit_corner_libs $corner $repair_flavours] [kit_macro_libs]] {
  read_liberty $lib
}
read_db $odb
read_sdc constraints/func.sdc
# the clocks are ideal in the SDC until the tree is built
set_propagated_clock [all_clocks]
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
switch -- $parasitics {
  placement { estimate_parasitics -placement }
  global {
    # the guides are kept in the database; global_route needs them back
    global_route -allow_congestion -verbose
    estimate_parasitics -global_routing
  }
  default { read_spef $parasitics }
}
puts "stage $stage ($odb), corner $corner, parasitics $parasitics"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every input pin on a clock net from the limit up (flow/lib/clock.tcl)
set slews [clock_pin_slews default $limit]
lassign $clock_slew_counts clock_pins sink_pins unparsed
puts "$clock_pins clock pins, $sink_pins of them on registers and macros"
if {$clock_pins == 0} {
  puts "CLOCK_SLEW ERROR: no clock net found"
  exit 1
}

# group by net
set by_net {}
set over 0
set over_nets {}
dict for {pin entry} $slews {
  lassign $entry slew sink
  set iterm [$block findITerm $pin]
  if {$sink && $slew > $slew_max} {
    incr over
    dict set over_nets [[$iterm getNet] getName] 1
  }
  dict lappend by_net [[$iterm getNet] getName] $slew
}
set rows {}
dict for {name list} $by_net {
  lappend rows [list $name [tcl::mathfunc::max {*}$list] [llength $list]]
}
set rows [lsort -real -decreasing -index 1 $rows]
puts [format "clock pins at or above %.0f ps: %d on %d nets; register and macro clock pins above %.0f ps: %d on %d nets" $limit [dict size $slews] [llength $rows] $slew_max $over [dict size $over_nets]]
foreach row [lrange $rows 0 29] {
  lassign $row name worst count
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts [format "%-60s worst %.1f ps, %d pins" $name $worst $count]
    continue
  }
  set driver [$net getFirstOutput]
  set loads 0
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    incr loads
    lassign [[$iterm getInst] getLocation] x y
    set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
  }
  set wire 0.0
  set wire_obj [$net getWire]
  if {$wire_obj ne "NULL"} {
    set wire [expr {[$wire_obj getLength] / double($dbu)}]
  }
  set dname "(port)"
  set dloc ""
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set dname "[$inst getName] [[$inst getMaster] getName]"
    lassign [$inst getLocation] x y
    set dloc [format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts [format "%-60s worst %.1f ps, %d of %d loads over %.0f; driver %s at %s; loads x %.1f-%.1f y %.1f-%.1f um; routed wire %.1f um" \
    $name $worst $count $loads $limit $dname $dloc \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $wire]
}
if {$unparsed} {
  puts "CLOCK_SLEW ERROR: $unparsed slew lines unparsed"
  exit 1
}
