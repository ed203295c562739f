# Route only the changed nets of an ECO, with every other wire held.
#
# The detailed router reroutes neighbours to clear its markers, and a
# FIXED wire type or dont_touch does not stop it. So the changed nets are
# routed in a scratch database read from the edited design's DEF, in
# which every other routed net is a special net whose shapes are special
# wires: the router sees them as fixed shapes and routes around them.
# Their wiring is then copied into the edited database, in which no
# other net is touched.
#
# HELD_STEP picks the session:
#   scratch  reads HELD_DIR/6_0_edit.def, the list of changed nets
#            (6_0_edit.changed) and the patch rectangles of the DEF
#            (6_0_edit.patches, from eco/def_wires.py), turns every other
#            routed net into special wiring, routes globally and in
#            detail, and writes HELD_DIR/6_1_scratch.def and the router's
#            markers (reports/route_held_drc.rpt).
#   splice   reads HELD_DIR/6_0_edit.odb and the changed nets' wiring
#            (6_1_scratch.routes, from eco/def_wires.py), writes each
#            net's wire, and saves HELD_DIR/6_1_route.odb and its DEF,
#            from which make reads the changed nets' wiring again and
#            compares it with the scratch route's.
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl

set held_dir $::env(HELD_DIR)
set step $::env(HELD_STEP)
if {$step ni {scratch splice}} {
  error "HELD_STEP is scratch or splice, not $step"
}
file mkdir $held_dir/reports

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  return $lines
}

set changed {}
foreach name [read_lines $held_dir/6_0_edit.changed] {
  dict set changed $name 1
}
if {[dict size $changed] == 0} {
  error "no changed nets in $held_dir/6_0_edit.changed"
}

if {$step eq "scratch"} {
  # Corner rule as spacing
  # The detailed router keeps its spacing tables against special wiring,
  # but not the M2/M3 corner-to-corner rule (LEF58_CORNERSPACING, 20 nm).
  # In a run-time copy of the technology LEF for this scratch session
  # only, M2 and M3 take a spacing table of 20 nm where two shapes do not
  # run parallel (diagonal neighbours, whose distance is measured corner to
  # corner) and the kit's 18 nm wherever they do.
  set file [open $tech_lef]
  set text [read $file]
  close $file
  foreach layer {M2 M3} {
    set start [string first "\nLAYER $layer\n" $text]
    set end [string first "\nEND $layer\n" $text $start]
    set block [string range $text $start $end]
    if {$start < 0 || $end < 0 || [regsub {\n SPACING 0\.018 ; # Min Spacing\n} $block \
        "\n SPACINGTABLE\n PARALLELRUNLENGTH 0.0 0.001\n WIDTH 0.0 0.020 0.018 ;\n" block] != 1} {
      error "no min spacing line in $layer of $tech_lef"
    }
    set text [string replace $text $start $end $block]
  }
  set tech_lef $held_dir/tech_corner.lef
  set file [open $tech_lef w]
  puts -nonewline $file $text
  close $file

  read_views $repair_flavours
  read_def $held_dir/6_0_edit.def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # Patch rectangles by net
  set patches {}
  foreach line [read_lines $held_dir/6_0_edit.patches] {
    set fields [split $line " "]
    if {[llength $fields] != 6} {
      error "patch line not read: $line"
    }
    dict lappend patches [lindex $fields 0] [lrange $fields 1 end]
  }

  # Corner keepouts
  # The detailed router keeps its spacing to special wiring but not the
  # corner-to-corner rule of M2 and M3 (LEF58_CORNERSPACING, 20 nm).
  # eco/corner_probe.py lists each held corner that a new wire came too
  # close to, as a 2 nm square on the new wire's side; the square joins the
  # held net's special wiring in this scratch database only, and the
  # router, keeping its spacing from it, keeps the corner rule too.
  set keepouts {}
  set keepout_file $held_dir/6_1_keepouts
  if {[file exists $keepout_file] && [file size $keepout_file] > 0} {
    foreach line [read_lines $keepout_file] {
      set fields [split $line " "]
      if {[llength $fields] != 6} {
        error "keepout line not read: $line"
      }
      dict lappend keepouts [lindex $fields 0] [lrange $fields 1 end]
    }
  }
  set keepout_count 0

  # Held nets become special wiring
  set held 0
  set shapes 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $changed $name]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "net $name has pins but no wire, and is not a changed net"
      }
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set point [$path_shape cget -point]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point x] [$point y] NONE
        } else {
          set box [$shape getBox]
          set layer [$shape getTechLayer]
          odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
    }
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer px1 py1 px2 py2
        set layer [$tech findLayer $layer]
        odb::dbSBox_create $swire $layer $px1 $py1 $px2 $py2 NONE
        incr shapes
      }
      dict unset patches $name
    }
    if {[dict exists $keepouts $name]} {
      foreach keepout [dict get $keepouts $name] {
        lassign $keepout layer kx1 ky1 kx2 ky2
        odb::dbSBox_create $swire [$tech findLayer $layer] $kx1 $ky1 $kx2 $ky2 NONE
        incr keepout_count
      }
      dict unset keepouts $name
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  if {[dict size $keepouts] > 0} {
    error "keepouts of [dict size $keepouts] nets not placed, such as [lindex [dict keys $keepouts] 0]"
  }
  if {[dict size $patches] > 0} {
    error "patches of [dict size $patches] nets not placed, such as [lindex [dict keys $patches] 0]"
  }
  puts "held: $held nets as special wiring, $shapes shapes, $keepout_count corner keepouts; routing [dict size $changed] nets"

  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0.15
  global_route -allow_congestion -verbose
  set drc_report $held_dir/reports/route_held_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 16
  write_def $held_dir/6_1_scratch.def
  # A marker left by the router fails the stage: the held wires cannot
  # move, so only another plan of the new cells can clear it.
  if {![file exists $drc_report]} {
    error "the router wrote no marker report"
  }
  # Any line in the report is a marker's; a clean route leaves it empty.
  set lines [lsearch -all -inline -not -regexp [read_lines $drc_report] {^\s*$}]
  set markers [llength [lsearch -all $lines {violation type*}]]
  puts "markers after the held route: $markers ([llength $lines] report lines)"
  if {[llength $lines] > 0} {
    error "the held route left markers ($markers violation lines); see $drc_report"
  }
  exit
}

# Splice
read_views $repair_flavours
read_db $held_dir/6_0_edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set encoder [odb::dbWireEncoder]
set net NULL
set routed {}
proc finish_net {} {
  global net encoder
  if {$net ne "NULL"} {
    $encoder end
  }
}
foreach line [read_lines $held_dir/6_1_scratch.routes] {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net {
      finish_net
      set name [lindex $fields 1]
      if {![dict exists $changed $name]} {
        error "net $name is not a changed net"
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name in the edited database"
      }
      if {[$net getWire] ne "NULL"} {
        error "net $name already has a wire"
      }
      $encoder begin [odb::dbWire_create $net]
      dict set routed $name 1
    }
    path {
      set layer [$tech findLayer [lindex $fields 1]]
      if {$layer eq "NULL"} {
        error "no layer in: $line"
      }
      $encoder newPath $layer ROUTED
    }
    point {
      if {[llength $fields] == 3} {
        $encoder addPoint [lindex $fields 1] [lindex $fields 2]
      } elseif {[llength $fields] == 4} {
        # Tcl reaches the three-integer form, addPoint(x, y, ext); the
        # forms with an unsigned property are not callable from Tcl.
        $encoder addPoint [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
      } else {
        error "point not read: $line"
      }
    }
    via {
      set via [$tech findVia [lindex $fields 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $fields 1]]
        if {$via eq "NULL"} {
          error "via [lindex $fields 1] is neither in the technology nor in the block"
        }
        $encoder addVia $via
      }
    }
    rect {
      $encoder addRect {*}[lrange $fields 1 4]
    }
    default {
      error "line not read: $line"
    }
  }
}
finish_net
if {[dict size $routed] != [dict size $changed]} {
  error "[dict size $routed] of [dict size $changed] changed nets have wiring"
}
puts "spliced: [dict size $routed] nets"
write_db $held_dir/6_1_route.odb
# for the comparison of the spliced wiring with the scratch route's
write_def $held_dir/6_1_route.def
