# Hold slack at FF of every endpoint under each parasitic estimate, and
# the error of each estimate against a reference extraction
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl
set report_name HOLD_ESTIMATES
source scripts/hold_paths.tcl

# inputs
# HOLD_PARASITICS lists the sources in the order they are timed: placement
# (the clock stage's estimate, clock wires at M5 RC), global_routing, or a
# SPEF file. HOLD_REFERENCE is one of them, or a table written earlier.
set database [environment HOLD_DATABASE /var/cache/aisle_demod/run17/5_1_groute.odb]
set sources [environment HOLD_PARASITICS [list placement global_routing /var/cache/aisle_demod/run17/5_route.spef]]
set reference [environment HOLD_REFERENCE [lindex $sources end]]
set tables [environment HOLD_TABLES build/hold_estimates]
set limit [environment HOLD_SLACK_LIMIT 30.0]
set files [list $database constraints/func.sdc]
foreach source $sources {
  if {$source ni {placement global_routing}} {
    lappend files $source
  }
}
if {$reference ni $sources} {
  lappend files $reference
}
require_files $files
file mkdir $tables

proc table_name {source} {
  global tables
  return $tables/[regsub -all {[^A-Za-z0-9_.]} [file tail [file rootname $source]] _].slack
}

if {[catch {
  read_views $repair_flavours
  read_db $database
  set_layer_parasitics
} message]} {
  give_up "loading stopped: $message"
}
puts "database $database"

# The func constraints pick their port reference registers from the clock
# arrival, and they can't be read again, since an input delay with a
# reference pin is never replaced. They are read once, on the reference,
# which is therefore timed first: read on a placement estimate they moved
# the port paths of 212 endpoints by up to 4.9 ps.
set constraints_read 0
set measured {}
if {$reference in $sources} {
  set sources [linsert [lsearch -all -inline -not -exact $sources $reference] 0 $reference]
}
foreach source $sources {
  if {[catch {
    switch -- $source {
      placement {
        set_layer_parasitics
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
      }
      global_routing {
        if {![grt::have_routes]} {
          give_up "$database holds no global route"
        }
        set_layer_parasitics
        estimate_parasitics -global_routing
      }
      default {
        read_spef -corner slow $source
        read_spef -corner fast $source
      }
    }
    if {!$constraints_read} {
      set ::clock_tree_built 1
      read_sdc constraints/func.sdc
      set constraints_read 1
    }
    sta::find_timing_cmd 1
    sta::find_requireds
  } message]} {
    give_up "timing on $source stopped: $message"
  }

  set out [open [table_name $source] w]
  set count 0
  foreach pin [sta::endpoints] {
    set slack [fast_hold_slack $pin]
    if {$slack ne ""} {
      puts $out [format "%s %.3f" [get_full_name $pin] $slack]
      incr count
    }
  }
  close $out
  if {!$count} {
    give_up "no timed hold endpoint on $source"
  }
  puts [format "%-18s %6d endpoints timed, worst hold %.2f ps  (%s)" [file tail $source] $count [expr {[sta::worst_slack_cmd min] * 1e12}] [table_name $source]]
  lappend measured $source
}

proc read_table {file} {
  set slacks [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set slacks [lindex $line 0] [lindex $line 1]
  }
  close $in
  return $slacks
}

# errors
# A positive error is an estimate more optimistic than the reference.
set reference_file [expr {$reference in $sources ? [table_name $reference] : $reference}]
set routed [read_table $reference_file]
puts ""
puts "reference $reference ($reference_file): [dict size $routed] endpoints"
puts [format "error = estimate slack - reference slack, over endpoints whose reference hold slack is below %.0f ps (ps)" $limit]
puts "columns beyond: endpoints whose error exceeds 3, 5, 7, 10 and 15 ps, which a repair at that margin leaves below zero"
puts [format "%-18s %-7s %6s %7s %7s %7s %7s %7s %6s  %s" estimate pins count mean p99 p99.9 max "min" ">0" [join {">3" ">5" ">7" ">10" ">15"} "    "]]
foreach source $measured {
  if {$source eq $reference} {
    continue
  }
  set estimate [read_table [table_name $source]]
  set errors [dict create scan {} other {}]
  set missing 0
  dict for {pin slack} $routed {
    if {$slack >= $limit} {
      continue
    }
    if {![dict exists $estimate $pin]} {
      incr missing
      continue
    }
    set kind [expr {[string match */SI $pin] ? "scan" : "other"}]
    dict lappend errors $kind [expr {[dict get $estimate $pin] - $slack}]
  }
  foreach kind {scan other} {
    set values [lsort -real [dict get $errors $kind]]
    if {![llength $values]} {
      puts [format "%-18s %-7s %6d" [file tail $source] [expr {$kind eq "scan" ? "SI" : "others"}] 0]
      continue
    }
    set optimistic 0
    foreach value $values {
      if {$value > 0} {
        incr optimistic
      }
    }
    set beyond {}
    foreach margin {3 5 7 10 15} {
      set count 0
      foreach value $values {
        if {$value > $margin} {
          incr count
        }
      }
      lappend beyond [format "%5d" $count]
    }
    puts [format "%-18s %-7s %6d %7.2f %7.2f %7.2f %7.2f %7.2f %6d  %s" [file tail $source] [expr {$kind eq "scan" ? "SI" : "others"}] \
      [llength $values] [mean $values] [percentile $values 0.99] [percentile $values 0.999] [lindex $values end] [lindex $values 0] $optimistic [join $beyond " "]]
  }
  if {$missing} {
    give_up "$missing reference endpoints have no slack on $source"
  }
}
puts ""
puts "HOLD_ESTIMATES PASS"
