# Scan chains reordered along their built clock trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_window 4.0

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_plain_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

# Loads of a net that lie through buffers: SI pins found, buffers crossed,
# and whether a scan output port is reached.
proc scan_loads {net} {
  set pins {}
  set buffers {}
  set port ""
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend pins $iterm
      } elseif {[is_plain_buffer $inst]} {
        lappend buffers [list $iterm $inst]
        lappend nets [output_net $inst]
      }
    }
  }
  list $pins $buffers $port
}

# The input of the buffer nearest the last flop on the way to scan output N
# whose buffers drive nothing else. The restitch moves this pin to the new
# last flop, so a buffer that also drives the old flop's logic must stay
# where it is.
proc port_tail {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set pin ""
  set own 1
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      if {$pin eq ""} {
        error "scan_out\[$chain\] has no port buffer"
      }
      return $pin
    }
    if {![is_plain_buffer $inst]} {
      error "scan_out\[$chain\] is driven through [[$inst getMaster] getName]"
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads != 1} {
      set own 0
    }
    set input [input_iterm $inst A]
    if {$own} {
      set pin $input
    }
    set net [$input getNet]
  }
}

# Walks chain N from its scan input to its scan output.
proc chain_walk {chain} {
  set block [ord::get_db_block]
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [scan_loads $head_net] pins buffers port
  if {[llength $pins] != 1} {
    error "scan_in\[$chain\] reaches [llength $pins] SI pins"
  }
  set head_net [[lindex $pins 0] getNet]
  set flops {}
  set buffers {}
  set tail ""
  set pin [lindex $pins 0]
  while {1} {
    set inst [$pin getInst]
    lappend flops $inst
    set qn_net [[$inst findITerm QN] getNet]
    lassign [scan_loads $qn_net] pins crossed port
    foreach item $crossed {
      lappend buffers [lindex $item 1]
    }
    if {$port ne ""} {
      if {$port ne "scan_out\[$chain\]"} {
        error "chain $chain ends on $port"
      }
      if {[llength $pins]} {
        error "chain $chain goes on past $port"
      }
      set tail [port_tail $chain]
      set path_nets [list [$qn_net getName]]
      foreach item $crossed {
        lappend path_nets [[output_net [lindex $item 1]] getName]
      }
      if {[lsearch -exact $path_nets [[$tail getNet] getName]] < 0} {
        error "chain $chain: scan_out\[$chain\] is not reached from [$inst getName] by buffers alone"
      }
      break
    }
    if {[llength $pins] != 1} {
      error "[$inst getName] in chain $chain drives [llength $pins] SI pins"
    }
    set pin [lindex $pins 0]
    if {[llength $flops] > 5000} {
      error "chain $chain does not end"
    }
  }
  list $head_net $flops $tail [lsort -unique $buffers]
}

proc flop_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest-neighbour walk through a list of flops from a point
proc nearest_walk {flops from} {
  set ordered {}
  set left $flops
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $left {
      set gap [distance $from [flop_xy $inst]]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend ordered $inst
    set left [lreplace $left $best $best]
    set from [flop_xy $inst]
  }
  return $ordered
}

# The clock net one level above a clock net
proc cluster_parent {name} {
  set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set pin [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  [$iterm getNet] getName
}

# Mean fast arrival and flop count below a clock net
proc subtree_arrival {net} {
  global clusters children cluster_time subtree_time subtree_count
  set sum 0.0
  set count 0
  if {[dict exists $cluster_time $net]} {
    set count [llength [dict get $clusters $net]]
    set sum [expr {[dict get $cluster_time $net] * $count}]
  }
  if {[dict exists $children $net]} {
    foreach child [lsort -unique [dict get $children $net]] {
      subtree_arrival $child
      set sum [expr {$sum + [dict get $subtree_time $child] * [dict get $subtree_count $child]}]
      incr count [dict get $subtree_count $child]
    }
  }
  dict set subtree_count $net $count
  dict set subtree_time $net [expr {$count ? $sum / $count : -1e9}]
}

# Appends the flops below a clock net to the order, later branches first.
# A hop between leaf nets loses the CRPR credit of the clock path they do
# not share (about 10 ps at FF), and a hop into a later-clocked flop loses
# the difference, so the walk goes depth first through the chain's own
# tree: at each fork the branches within scan_window ps of the latest one
# left are candidates and the nearest goes next.
proc tree_walk {net} {
  global clusters children cluster_time subtree_time order here scan_window
  set items {}
  if {[dict exists $cluster_time $net]} {
    lappend items [list leaf [dict get $cluster_time $net]]
  }
  if {[dict exists $children $net]} {
    foreach child [lsort -unique [dict get $children $net]] {
      lappend items [list $child [dict get $subtree_time $child]]
    }
  }

  # among the branches within the window of the latest one left, the
  # nearest goes next
  while {[llength $items]} {
    set latest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      lassign $item name time
      if {$time >= $latest - $scan_window} {
        set gap [branch_distance [expr {$name eq "leaf" ? $net : $name}] [expr {$name eq "leaf"}]]
        if {$best_distance eq "" || $gap < $best_distance} {
          set best $index
          set best_distance $gap
        }
      }
      incr index
    }
    set name [lindex $items $best 0]
    set items [lreplace $items $best $best]
    if {$name eq "leaf"} {
      set walked [shortened [nearest_walk [dict get $clusters $net] $here] $here]
      lappend order {*}$walked
      set here [flop_xy [lindex $walked end]]
    } else {
      tree_walk $name
    }
  }
}

# Distance from the chain's end to the nearest flop below a clock net
# (with own set, to the net's own flops only)
proc branch_distance {net own} {
  global clusters children here
  set best ""
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $clusters $net]} {
      foreach inst [dict get $clusters $net] {
        set gap [distance $here [flop_xy $inst]]
        if {$best eq "" || $gap < $best} {
          set best $gap
        }
      }
    }
    if {!$own && [dict exists $children $net]} {
      lappend nets {*}[lsort -unique [dict get $children $net]]
    }
  }
  return $best
}

# 2-opt on a path from a fixed point, its far end free. Inside a leaf net
# the flops follow their nearest neighbour, shortened by this.
proc shortened {path from} {
  set points [concat [list $from] [lmap inst $path {flop_xy $inst}]]
  set count [llength $points]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set a [lindex $points $i]
        set b [lindex $points [expr {$i + 1}]]
        set c [lindex $points $j]
        set old [distance $a $b]
        set new [distance $a $c]
        if {$j + 1 < $count} {
          set d [lindex $points [expr {$j + 1}]]
          set old [expr {$old + [distance $c $d]}]
          set new [expr {$new + [distance $b $d]}]
        }
        if {$new < $old} {
          set points [concat [lrange $points 0 $i] [lreverse [lrange $points [expr {$i + 1}] $j]] [lrange $points [expr {$j + 1}] end]]
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i [expr {$j - 1}]]] [lrange $path $j end]]
          set improved 1
        }
      }
    }
  }
  return $path
}

proc first_stage {inst} {
  string match *stage1* [$inst getName]
}

# arrivals at the fast corner, ps, by flop name
set fast_arrival {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    dict set fast_arrival [$inst getName] [expr {[dict get $corners fast] * 1e12}]
  }
}

set scan_report {}
set removed_buffers 0
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [chain_walk $chain] head_net flops tail old_buffers

  # leaf clusters and their mean arrival
  set clusters {}
  set times {}
  foreach inst $flops {
    if {![dict exists $fast_arrival [$inst getName]]} {
      error "[$inst getName] in chain $chain has no clock arrival"
    }
    set time [dict get $fast_arrival [$inst getName]]
    lappend times $time
    dict lappend clusters [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set median [lindex [lsort -real $times] [expr {[llength $times] / 2}]]

  # Ends within 3 ps of the median arrival, each the nearest such flop to
  # its port buffer, so that the port wires stay short
  set near_median [lmap inst $flops {
    expr {abs([dict get $fast_arrival [$inst getName]] - $median) <= 3.0 ? $inst : [continue]}
  }]
  set head_xy [flop_xy [[$head_net getFirstOutput] getInst]]
  set tail_xy [flop_xy [$tail getInst]]
  set start [lindex [lsort -integer -index 1 [lmap inst $near_median {
    list $inst [distance $head_xy [flop_xy $inst]]
  }]] 0 0]
  set end [lindex [lsort -integer -index 1 [lmap inst $near_median {
    expr {$inst eq $start || [first_stage $inst] ? [continue] : [list $inst [distance $tail_xy [flop_xy $inst]]]}
  }]] 0 0]
  if {$start eq "" || $end eq ""} {
    error "chain $chain: no end flops near the median arrival"
  }
  set cluster_time {}
  dict for {name members} $clusters {
    set members [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $members $start] $end]
    if {![llength $members]} {
      dict unset clusters $name
      continue
    }
    dict set clusters $name $members
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [dict get $fast_arrival [$inst getName]]}]
    }
    dict set cluster_time $name [expr {$sum / [llength $members]}]
  }

  # the chain's own tree, from each leaf net up
  set children {}
  set parent_of {}
  dict for {name members} $clusters {
    set child $name
    while {1} {
      set parent [cluster_parent $child]
      if {$parent eq "" || [dict exists $parent_of $child]} {
        break
      }
      dict set parent_of $child $parent
      dict lappend children $parent $child
      set child $parent
    }
  }
  set roots {}
  foreach name [concat [dict keys $clusters] [dict keys $children]] {
    if {![dict exists $parent_of $name]} {
      lappend roots $name
    }
  }
  set roots [lsort -unique $roots]
  set subtree_time {}
  set subtree_count {}
  foreach root $roots {
    subtree_arrival $root
  }
  set order [list $start]
  set here [flop_xy $start]
  foreach root [lsort -real -decreasing -index 1 [lmap root $roots {list $root [dict get $subtree_time $root]}]] {
    set root [lindex $root 0]
    tree_walk $root
  }
  lappend order $end
  if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
    error "chain $chain: [llength [lsort -unique $order]] distinct flops ordered of [llength $flops]"
  }

  # restitch
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {$tail eq ""} {
    error "chain $chain ends on its flop's own net"
  }
  $tail disconnect
  $tail connect $previous

  # buffers of the old order that now drive nothing
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $old_buffers {
      if {[$block findInst [$inst getName]] eq "NULL"} {
        continue
      }
      set net [output_net $inst]
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        set old_buffers [lsearch -all -inline -not -exact $old_buffers $inst]
        incr removed_buffers
        set changed 1
      }
    }
  }

  # hop skew in the new order
  set worst -1e9
  set late_hops 0
  set cluster_hops 0
  set length 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set launch [lindex $order [expr {$index - 1}]]
    set capture [lindex $order $index]
    set skew [expr {[dict get $fast_arrival [$capture getName]] - [dict get $fast_arrival [$launch getName]]}]
    set worst [expr {max($worst, $skew)}]
    if {$skew > $scan_window} {
      incr late_hops
    }
    if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
      incr cluster_hops
    }
    incr length [distance [flop_xy $launch] [flop_xy $capture]]
  }
  set old_length 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    incr old_length [distance [flop_xy [lindex $flops [expr {$index - 1}]]] [flop_xy [lindex $flops $index]]]
  }
  lappend scan_report [format "chain %2d  %5d flops  %4d leaf nets  %4d hops between them  latest capture %.1f ps after launch  %d hops over %.1f ps  %.0f um (was %.0f um)" \
    $chain [llength $order] [dict size $clusters] $cluster_hops $worst $late_hops $scan_window [expr {double($length) / $dbu}] [expr {double($old_length) / $dbu}]]
}
puts [join $scan_report \n]
puts "scan reorder: $removed_buffers buffers of the old order removed"
