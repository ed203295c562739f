# Clock trees, second step: SRAM clock pins, tap padding and repair with
# propagated clocks
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/clock.tcl

# A trial can work on a copy in a folder of its own.
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

read_views $repair_flavours
load_stage 4_1_tree
read_sdc constraints/func.sdc
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Clock wires are estimated at M5 RC, as in the tree step. At the
# platform's 51 ohm/um the long west arms looked 40 to 90 ps slower than
# they route, every other branch was padded up to them, and run11's
# routed CHEST then came out 40 ps after the rest. The clock report on
# placement parasitics now shows the long arms late, so judge the tree on
# routed parasitics.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions {front fft track chest demap}

# The centre buffer drives every tap, and the tree builder's clones of
# the free taps beside them.
foreach inst [$block getInsts] {
  if {[regexp {^clk_dsp_centre[0-9]*$} [$inst getName]]} {
    set centre_net [output_net $inst]
  }
}

set detached {}
set listing [open $build_dir/4_1_tree.macros]
foreach line [split [string trim [read $listing]] \n] {
  lassign $line inst_name pin net_name region
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lappend detached [list $iterm [$block findNet $net_name] $region]
}
close $listing

# The tree is built: the SDC is read again, so that port budgets follow
# the registers' mean arrival and every clock is propagated.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Wide leaves split in two. The tree builder's clusters can run past their
# 60 um diameter where a local gate's registers lie far apart: a DEMAP
# leaf behind u_cg_word read 90 ps of clock slew at TT at sign-off with
# its 12 registers spread over one such cluster.
set cuts [split_wide_leaves 60.0]
puts "register leaves cut in two: [llength $cuts]"
foreach cut $cuts {
  puts "  $cut"
}

# Registers on nets above the leaves. Run25's u_cg_word tree left
# u_demap.word_g[126] on a second-level net whose BUFx16f drove seven leaf
# buffers over about 75 um, and its clock pin read 90 ps of slew at TT.
set inner_moves [registers_off_inner_nets]
puts "registers moved off inner tree nets: [llength $inner_moves]"
foreach move $inner_moves {
  puts "  $move"
}
detailed_placement
estimate_parasitics -placement

# Leaf buffers to their loads. A register leaf whose buffer stands more
# than 8 um (Manhattan) from its loads' centroid gets the buffer moved
# there, before any padding is measured; the net above it grows by the
# same length. Run20 missed sign-off's clock slew limit (71.2 ps at TT,
# 60 allowed) on the one leaf whose buffer stood 20.8 um from its 32
# loads. At 8 um the move takes the 26 leaves of the longest stubs on
# 1.2's tree (68 stand more than 5 um off, 14 more than 10).
set moved_leaves {}
foreach entry [far_leaf_drivers 8.0] {
  lassign $entry net driver xy distance
  set master [$driver getMaster]
  lassign $xy cx cy
  $driver setLocation [expr {round($cx - [$master getWidth] / 2)}] [expr {round($cy - [$master getHeight] / 2)}]
  lappend moved_leaves [format "%s %.1f" [$net getName] $distance]
}
puts "leaf buffers moved to their loads: [llength $moved_leaves]"
foreach line $moved_leaves {
  puts "  $line um"
}
detailed_placement
estimate_parasitics -placement

# Padding inside a branch. Registers behind a local gate sit a gate and
# a subtree below those on the branch's own register tree, and the tree
# builder does not balance the two. Each local gate and each branch's
# register tree is a group. Every group earlier than its branch's latest
# gets delay stages ahead of it: before a local gate's clock pin, or
# before the root buffer of the register tree.
proc group_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst] || [regexp {clk_dsp_tap_free} [$inst getName]]} {
      return $inst
    }
    set net [[input_iterm $inst A] getNet]
  }
}

proc group_means {} {
  global branch_cache
  array unset branch_cache
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sums {}
  dict for {pin corners} [dict get $latencies clk_dsp] {
    set iterm [sta::sta_to_db_pin $pin]
    set key [list [branch_of $iterm] [group_of $iterm]]
    set time [expr {[dict get $corners slow] * 1e12}]
    if {[dict exists $sums $key]} {
      lassign [dict get $sums $key] sum count
      dict set sums $key [list [expr {$sum + $time}] [expr {$count + 1}]]
    } else {
      dict set sums $key [list $time 1]
    }
  }
  set means {}
  dict for {key value} $sums {
    lassign $value sum count
    dict set means $key [expr {$sum / $count}]
  }
  return $means
}

# The pin that a group's delay stages go in front of
proc group_pad_pin {group} {
  set name [$group getName]
  if {[regexp {clk_dsp_tap_free} $name] || [regexp {^u_cg_[a-z]+\.u_icg$} $name]} {
    set net [output_net $group]
    set regs [[ord::get_db_block] findNet "[$net getName]_regs"]
    if {$regs ne "NULL"} {
      return [input_iterm [[$regs getFirstOutput] getInst] A]
    }
    if {![regexp {clk_dsp_tap_free} $name]} {
      return ""
    }

    # A free tap's registers hang on a driver of their own (the clock
    # tree step), whose input takes the stages.
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^clk_dsp_flops_free_} [[$iterm getInst] getName]]} {
        return $iterm
      }
    }
    return ""
  }
  return [input_iterm $group CLK]
}

# The first round rounds down, so that no group passes the latest one in
# its branch and raises the target of the next round.
set stage_delay 18.0
for {set round 1} {$round <= 2} {incr round} {
  set means [group_means]
  set latest {}
  dict for {key mean} $means {
    set branch [lindex $key 0]
    if {![dict exists $latest $branch] || $mean > [dict get $latest $branch]} {
      dict set latest $branch $mean
    }
  }
  set padded {}
  set count 0
  dict for {key mean} $means {
    lassign $key branch group
    set short [expr {([dict get $latest $branch] - $mean) / $stage_delay}]
    set stages [expr {int($round == 1 ? floor($short) : round($short))}]
    if {$stages < 1 || $group eq ""} {
      continue
    }
    set pin [group_pad_pin $group]
    if {$pin eq ""} {
      continue
    }
    pad_pin $pin $stages clk_dsp_group_pad_${round}_$count
    dict set padded $key $stages
    incr count
  }
  puts [format "group padding round %d: %d groups padded, stage %.1f ps" $round [dict size $padded] $stage_delay]
  if {![dict size $padded]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set after [group_means]
  set total 0.0
  dict for {key stages} $padded {
    set total [expr {$total + ([dict get $after $key] - [dict get $means $key]) / $stages}]
  }
  set stage_delay [expr {max(5.0, $total / [dict size $padded])}]
}

# Reference time of each SRAM: the earlier of its branch's mean leaf
# arrival and the mean arrival of the registers that launch its inputs.
# Hold at an SRAM input (50 ps in the macro model) is met against those
# registers, not against the branch. Each launcher counts by its offset
# from its own branch's mean, since the branch padding below lines the
# branch means up. At this point of run29's clock stage the FFT banks'
# launchers stood 21 to 23 ps before their branch's mean and the banks 5
# to 9 ps ahead of it; at the end of the stage the banks were clocked 14
# to 16 ps after those registers at the slow corner (run28: from 2 ps
# before to 4 ps after), and the final database held 256 hold cells on
# the banks' inputs (run28: 163).
proc macro_launch_offsets {detached means} {
  set offsets {}
  foreach entry $detached {
    set inst [[lindex $entry 0] getInst]
    if {[dict exists $offsets [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend pins {*}[net_pins [$iterm getNet] [list $iterm]]
      }
    }
    set sum 0.0
    set count 0
    foreach pin [get_fanin -to $pins -startpoints_only -flat] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set clock [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set arrival [clock_arrival_of $clock]
      set branch [branch_of $clock]
      if {$arrival eq "" || ![dict exists $means $branch]} {
        continue
      }
      set sum [expr {$sum + [lindex $arrival 0] - [dict get $means $branch]}]
      incr count
    }
    dict set offsets [$inst getName] [expr {$count ? $sum / $count : 0.0}]
    puts [format "macro %s: %d launching registers, %+.1f ps from their branch means" [$inst getName] $count [dict get $offsets [$inst getName]]]
  }
  return $offsets
}

# The launchers may pull the reference at most 10 ps before the branch's
# mean, so that no SRAM stands more than 40 ps ahead of its branch: with
# its flops within about 25 ps of their mean at the slow corner, the
# spread stays inside the 80 ps bound. A trial on run29's tree without
# that limit set the FFT banks 56 ps ahead of their branch, and the
# clk_dsp spread read 105 ps at this stage.
proc macro_reference {iterm region means offsets} {
  set offset [dict get $offsets [[$iterm getInst] getName]]
  expr {[dict get $means $region] + max(-10.0, min(0.0, $offset))}
}

# SRAM clock pins go back on their region's tree above its local gates,
# after the group padding, on the net within 40 um whose loads are closest
# in time below the reference less the advance and one buffer, or else
# on the nearest net that is early enough. The BUFx2 padding stages are
# left out, since the extra wire slows them and the group behind them.
# Each pin gets a BUFx8 of its own, because a macro clock pin loads 25 fF
# and slowed every flop on a shared leaf net by about 30 ps. BUFx2 stages
# then make up the rest. The advance is 30 ps, the top of the plan's 20
# to 30 ps, since every picosecond of it comes off the hold repair of
# the SRAM inputs at both corners.
set advance 30.0
set means [branch_means]
set offsets [macro_launch_offsets $detached $means]
set candidates {}
foreach entry $detached {
  lassign $entry iterm old_net region
  if {[dict exists $candidates $region]} {
    continue
  }
  set nets {}
  foreach buffer [subtree_buffers $old_net] {
    set net [output_net $buffer]
    if {$net eq "NULL" || [string match clk_dsp_group_pad* [$buffer getName]]} {
      continue
    }
    set arrival [load_arrival $net]
    if {$arrival ne ""} {
      lappend nets [list $net $arrival {*}[$buffer getLocation]]
    }
  }
  dict set candidates $region $nets
}
set macro_count 0
foreach entry $detached {
  lassign $entry iterm old_net region
  set target [expr {[macro_reference $iterm $region $means $offsets] - $advance - 25.0}]
  lassign [iterm_xy $iterm] macro_x macro_y
  set best $old_net
  set best_cost ""
  foreach candidate [dict get $candidates $region] {
    lassign $candidate net arrival x y
    if {$arrival > $target} {
      continue
    }
    set distance [expr {double(abs($x - $macro_x) + abs($y - $macro_y)) / $dbu}]
    set cost [expr {$distance <= 40 ? $target - $arrival : 1000 + $distance}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  $iterm connect $best
  puts [format "macro %s %s: on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName]]
}
estimate_parasitics -placement
foreach entry $detached {
  set iterm [lindex $entry 0]
  insert_driver [$iterm getNet] [list $iterm] BUFx8_ASAP7_75t_$clock_suffix [iterm_xy $iterm] clk_dsp_macro_$macro_count
  incr macro_count
}
detailed_placement
estimate_parasitics -placement

# SRAM clock advance: each macro clock pin is brought to about 30 ps ahead
# of its reference. Stages can only delay a pin, so a pin that came out
# later than that by more than half a stage first moves its BUFx8 one
# level up the tree (past the group padding stages, never past a clock
# gate), at most twice. In run29 the BUFx8s of both FFT banks shared one
# net with four other loads, and the banks stood 5 to 9 ps ahead of their
# branch where 25 were asked, with no way back.
proc macro_early {iterm region means offsets advance} {
  set arrival [lindex [clock_arrival_of $iterm] 0]
  expr {[macro_reference $iterm $region $means $offsets] - $advance - $arrival}
}

proc tree_parent {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} {
      return NULL
    }
    set above [[input_iterm $inst A] getNet]
    set up [$above getFirstOutput]
    if {$up eq "NULL" || ![string match clk_dsp_group_pad* [[$up getInst] getName]]} {
      return $above
    }
    set driver $up
  }
  return NULL
}

for {set move 1} {$move <= 2} {incr move} {
  set means [branch_means]
  set moved 0
  foreach entry $detached {
    lassign $entry iterm old_net region
    set early [macro_early $iterm $region $means $offsets $advance]
    if {$early >= -$stage_delay / 2.0} {
      continue
    }
    set input [input_iterm [new_driver $iterm] A]
    set net [$input getNet]
    set parent [tree_parent $net]
    if {$parent eq "NULL"} {
      puts [format "macro %s %s: %.1f ps late, no tree level above %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {-$early}] [$net getName]]
      continue
    }
    $input disconnect
    $input connect $parent
    prune_buffers $net
    puts [format "macro %s %s: %.1f ps late, moved from %s to %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {-$early}] [$net getName] [$parent getName]]
    incr moved
  }
  estimate_parasitics -placement
  if {!$moved} {
    break
  }
}

set means [branch_means]
set padding {}
foreach entry $detached {
  lassign $entry iterm old_net region
  set early [macro_early $iterm $region $means $offsets $advance]
  set stages [expr {int(round($early / $stage_delay))}]
  puts [format "macro %s %s: %.1f ps ahead of its reference (branch mean %+.1f ps), %d stages" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$early + $advance}] [expr {[macro_reference $iterm $region $means $offsets] - [dict get $means $region]}] [expr {max(0, $stages)}]]
  lappend padding [list $iterm $stages]
}
set macro_count 0
foreach entry $padding {
  lassign $entry iterm stages
  if {$stages > 0} {
    pad_pin [input_iterm [new_driver $iterm] A] $stages clk_dsp_macro_pad_$macro_count
    incr macro_count
  }
}
detailed_placement
estimate_parasitics -placement

# Branch padding: every branch but the latest gets its own driver stage
# next to the centre buffer, and the earlier branches then get more stages
# until their mean leaf arrival meets the latest branch's.
set pad_cell BUFx16f_ASAP7_75t_$clock_suffix
set centre_xy [[$centre_net getFirstOutput] getInst]
set centre_xy [$centre_xy getLocation]

# A branch less than a stage short of the latest keeps no stage of its
# own, and the centre buffer drives its arm. In a trial on run12's
# placement DEMAP, 8 ps short, got a stage, came out 13 ps after the rest,
# and every branch was then padded up to it. Each stage taken off the
# centre net also speeds the arms left on it, by about 15 ps there.
set branches [concat $regions free_west free_east]
set before [branch_means]
set latest [show_means "before padding" $before]
foreach branch $branches {
  if {$latest - [dict get $before $branch] < 15.0} {
    continue
  }
  pad_branch $branch 1 1
  spread_branch $branch
}
detailed_placement
estimate_parasitics -placement

# Round 2 rounds down for the same reason. A BUFx16f stage beside the
# centre measured 18.4 to 18.8 ps, and the 15 ps guessed before made round
# 2 overshoot by 35 ps, which round 3 then added to every other branch.
set stage_delay 18.5
for {set round 2} {$round <= 3} {incr round} {
  set before [branch_means]
  set latest [show_means "padding round $round" $before]
  set added {}
  foreach branch $branches {
    set short [expr {($latest - [dict get $before $branch]) / $stage_delay}]
    set stages [expr {int($round == 2 ? floor($short) : round($short))}]
    if {$stages > 0} {
      pad_branch $branch $stages $round
      spread_branch $branch
      dict set added $branch $stages
    }
  }
  if {![dict size $added]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement

  # stage delay seen in this round
  set after [branch_means]
  set total 0.0
  set count 0
  dict for {branch stages} $added {
    set total [expr {$total + ([dict get $after $branch] - [dict get $before $branch]) / $stages}]
    incr count
  }
  set stage_delay [expr {max(5.0, $total / $count)}]
  puts [format "stage delay %.1f ps" $stage_delay]
}
show_means "after padding" [branch_means]

# Scan chains in clock order
source flow/aisle_demod/scan_order.tcl
estimate_parasitics -placement
report_worst_slack -min -digits 1

# Port registers
# Sign-off holds the clk_dsp port registers (soft-bit outputs, ready and
# the ends of the clk_dsp scan chains) to 45.5 ps of their own mean at
# every corner. In the fifth route u_demap.word_g[53] and two others
# came 78 ps early at the slow corner. The first round stops short of the
# mean and moves late registers to earlier nets; the next rounds use the
# stage delay measured in the round before. The ECO stage trims again on
# the routed extraction. A BUFx2 stage in front of one register took
# 19.3 ps slow and 10.7 ps fast in the first round of run11.
set ports [port_registers]
show_ports "port registers before" $ports
set step_slow 19.0
set step_fast 11.0
for {set round 1} {$round <= 3} {incr round} {
  lassign [trim_port_registers $ports 12.0 $step_slow $step_fast [expr {$round == 1}] [expr {$round == 1}] $round] padded moved
  puts "port register trim round $round: [llength $padded] registers padded, $moved moved"
  if {![llength $padded] && !$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set steps [stage_delays $padded]
  if {$steps ne ""} {
    lassign $steps step_slow step_fast
    set step_slow [expr {max(4.0, $step_slow)}]
    set step_fast [expr {max(3.0, $step_fast)}]
  }
  puts [format "stage delay %.1f / %.1f ps" $step_slow $step_fast]
  show_ports "port registers after round $round" $ports
}

# Post-tree repair at both corners
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing_held -setup -setup_margin 10 -repair_tns 100 -max_utilization 75

# Hold is repaired to the global-route stage's 12 ps. Against run17's
# routed extraction this estimate read hold optimistically by more than
# 8.7 ps on 1% of the SI pins and by more than 10.8 ps on 1% of the other
# endpoints below 30 ps. The global-route repair times every endpoint
# again, so a lower margin here would only move the same buffers there.
hold_profile "hold before repair" 12
repair_timing_held -hold -hold_margin 12 -max_utilization 75
name_hold_cells cts
hold_profile "hold after repair" 12
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_clock_skew -digits 1 > $build_dir/reports/4_cts.skew.rpt
puts "final branch means (ps): [branch_means]"
show_ports "port registers final" [port_registers]

# Clock slew: sign-off holds register clock pins to 60 ps at the typical
# corner, which is not loaded here; the slow corner bounds it. Until
# release 1.2 this read report_check_types after set_max_transition
# -clock_path, which counts no clock pin in this OpenSTA (it read 0 in
# run17 and run20, where sign-off later found 71.2 ps at TT). The pins are
# now read one by one; tree-internal nets are listed, not counted.
set slews [clock_pin_slews slow 50.0]
lassign $clock_slew_counts pins registers unparsed
set over 0
set report [open $build_dir/reports/4_cts.clock_slew.rpt w]
puts $report "clock pins at the slow corner from 50 ps (estimate): pin, slew (ps), register or macro pin"
dict for {pin entry} $slews {
  lassign $entry slew register
  puts $report [format "%s %.1f %d" $pin $slew $register]
  if {$register && $slew > 60.0} {
    incr over
  }
}
close $report
puts "clock pins read: $pins ($registers on registers and macros), unparsed $unparsed"
puts "register and macro clock pins over 60 ps at the slow corner (estimate): $over"
