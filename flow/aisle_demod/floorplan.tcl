# Floorplan: outline, macros, pins, taps, power grid and scan flops
source flow/aisle_demod/setup.tcl
source flow/lib/stage.tcl

read_views $repair_flavours
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# scan flop for each plain flop
proc scan_master {master_name} {
  set scan_names {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  }
  if {[dict exists $scan_names $master_name]} {
    return [dict get $scan_names $master_name]
  }
  return ""
}

# Outline
# The core holds the standard cells after scan replacement and the macros
# at the starting utilization, 1.2 times as wide as it is tall.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set scan_name [scan_master [$master getName]]
  if {$scan_name ne ""} {
    set scan [$db findMaster $scan_name]
    set area [expr {[$scan getWidth] * [$scan getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set row_height 0.27
set site_width 0.054

# The outline was fixed at RTL freeze from the netlist of that day, so
# later synthesis changes do not move the macros and pins. The utilization
# it gives today is only reported.
set core_width 266.328
set core_height 221.94
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "starting utilization %.2f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Scan flops
# scan_replace crashes on ASAP7, so each plain flop is swapped here for its
# scan twin. SE goes to scan_en now; SI is stitched after placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set scan_name [scan_master [[$inst getMaster] getName]]
  if {$scan_name eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"


# Macros
# Places one macro, found by its instance name, at a core-relative
# position snapped to the site grid and the M4 track grid.
proc place_at {pattern x y orientation} {
  global block core_margin row_height site_width
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "macro pattern $pattern matches [llength $matches] instances"
  }
  set inst [lindex $matches 0]
  set x_um [expr {$core_margin + $site_width * round($x / $site_width)}]
  set y_um [expr {$core_margin + $row_height * floor($y / $row_height + 1e-6)}]

  # The SRAM pins are 24 nm squares on M4, 60 nm above a multiple of the
  # M4 pitch in the macro, and M4's tracks lie 12 nm above multiples of
  # 48 nm. A macro whose origin is off that grid leaves its pins between
  # tracks, and the detailed router then fails to reach some of them
  # (DRT-0255), so the origin drops to the next multiple of 48 nm.
  set y_um [expr {0.048 * floor($y_um / 0.048 + 1e-6)}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x_um * 1000)}] [expr {round($y_um * 1000)}]
  $inst setPlacementStatus FIRM
}

set bank_width 33.25
set bank_height 84.0
set channel 25.0

# Estimate banks: two facing pairs, pins into a 25 um channel, one pair
# flush with each edge.
set estimate_left [expr {0.322 * $core_width}]
set estimate_right [expr {$estimate_left + $bank_width + $channel}]
set north [expr {$row_height * floor(($core_height - $bank_height) / $row_height)}]
place_at *est_bank0* $estimate_left $north MY
place_at *est_bank1* $estimate_right $north R0
place_at *est_bank2* $estimate_left 0 MY
place_at *est_bank3* $estimate_right 0 R0

# Variance tables near the east edge, pins west into the DEMAP column,
# leaving a strip for the packer and the soft-bit pins.
set variance_x [expr {$core_width - 10.0 - $bank_width}]
place_at *var_table0* $variance_x $north R0
place_at *var_table1* $variance_x 0 R0

# Symbol buffers stacked mid-west, pins east towards the FFT.
set middle [expr {$core_height / 2}]
place_at *sym_buf0* 24.0 [expr {$middle + 1.5}] MY
place_at *sym_buf1* 24.0 [expr {$middle - 1.5 - 42.0}] MY

# FFT working banks beside the FFT logic, pins west towards it. At this x
# the core's M9 straps at 70.36 um (VDD) and 76.36 um (VSS) both lie over
# the banks' M8 straps (power.tcl, register-file grid), and a 6.5 um
# channel stays between them and the estimate banks.
set fft_x [expr {$estimate_left - 17.9}]
place_at *fft_bank0* $fft_x [expr {$middle + 1.5}] R0
place_at *fft_bank1* $fft_x [expr {$middle - 1.5 - 33.6}] R0

# Loop state in the north-west, pins east towards TRACK, clear of the
# north pin span.
place_at *loop_state* 0 [expr {$core_height - 21.6 - 22.0}] MY

# Pins
set east_pins {sb_valid sb_ready sb_tag* sb_last sb_data*}
set west_pins {clk_fe rst_fe_n smp_valid smp_ready smp_tag* smp_last smp_data*}
set north_pins {clk_ring rst_ring_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
set south_pins {rst_dsp_n scan_en test_mode scan_in* scan_out*}

proc port_names {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set die_w $die_width
set die_h $die_height
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:[expr {0.05 * $die_h}]-[expr {0.95 * $die_h}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:[expr {0.30 * $die_h}]-[expr {0.70 * $die_h}]
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:5-70
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:5-70

# clk_dsp enters mid-south, in the channel of the south estimate pair.
set clock_x [expr {$core_margin + $estimate_left + $bank_width + $channel / 2}]
place_pin -pin_name clk_dsp -layer $pin_layer_vertical -location [list $clock_x 0.12] -pin_size {0.024 0.24} -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.5

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.5 \
  -halo_width_y 1.5

# Power grid
source flow/aisle_demod/power.tcl

save_stage 2_floorplan
report_stage 2_floorplan
