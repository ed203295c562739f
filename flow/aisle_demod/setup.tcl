# aisle_demod: design settings shared by every stage

set design aisle_demod
set build_dir build/$design
set clock_period 909

# RTL, in compile order
set rtl_files [concat rtl/demod_pkg.sv [lsort [glob rtl/*.sv]]]
set rtl_files [lsearch -all -inline -not -exact $rtl_files rtl/demod_pkg.sv]
set rtl_files [linsert $rtl_files 0 rtl/demod_pkg.sv]

# Flops are LVT, logic LVT and RVT, and SLVT enters through timing repair
# and the clk_dsp tree. Every clk_dsp clock cell is SLVT (trunk, branch
# stages, gates, the tree builder's buffers and all padding), while the
# clk_fe and clk_ring trees stay LVT.
set synth_flavours {LVT RVT}
set repair_flavours {LVT RVT SLVT}
set clock_suffix SL

# Weak cells (xp33 and the like) slow every path they sit on, and
# DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* FAx1_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFLQN* DHLx* DLLx* SDF* ICGx1_* ICGx2p67DC* ICGx4DC* ICGx5p33DC* ICGx6p67DC* ICGx8DC*}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Starting utilization counts standard-cell area after scan replacement
# plus macro area, over the core, before buffering, tree and repair.
set target_utilization 0.56
set core_aspect 1.2
set core_margin 2.16
