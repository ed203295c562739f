# Synthesis: flat, flops and clock gates as the RTL instantiates them
yosys -import

source flow/aisle_demod/setup.tcl
source flow/lib/kit.tcl

set out $build_dir/1_synth.v
set logic_libs [kit_corner_libs SS $synth_flavours]
set flop_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]

foreach lib $logic_libs {
  read_liberty -lib $lib
}
foreach lib [kit_macro_libs] {
  read_liberty -lib $lib
}

# read_slang takes the package first
read_slang {*}$rtl_files --top $design
hierarchy -check -top $design

# Memories to flops
# Unpacked arrays and case tables arrive as memories. They are mapped before
# the memory passes, which would widen constant-address words into one
# register (u_fft.bank_pair[0][53:0]) and fold output registers into ROM read
# ports, so that every flop keeps its RTL name.
yosys proc
memory_map
flatten

# Coarse synthesis
# Every opt runs with -keepdc, so that Yosys neither merges unreset flops
# with the same input nor assumes their power-up value. The RTL copies some
# flops on purpose (u_rst_*.staged_n, u_chest.bank_address), and the rtl
# check starts each RTL flop from any value. Without FSM recoding the state
# registers keep their RTL encoding. The one exception is the SAT pass on
# registers below, which leaves those copies out.
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean

# Fine synthesis
opt -fast -full -keepdc
memory_map
opt -full -keepdc

# Adders are mapped to a Han-Carlson prefix tree in place of the default
# ripple carry, which was 37 ps a bit at the slow corner and set the worst
# paths of the first placements.
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -fast -keepdc

# Unreset flops with a constant input are tied off once merging is over.
# The shift code of u_cmul0 stays, because its input is the constant
# SHIFT_16 and the rtl check can neither prove nor simulate what it selects.
select -set folded {t:*DFF*} {w:u_fft.u_cmul0.*_shift} {%ci1:+[Q]} %d
opt_dff @folded
opt_clean

# A register that never leaves its reset value becomes a constant, and one
# that always equals another is merged with it, both proved by SAT
# (opt_dff -sat). On 7a3c662's RTL this takes 74 registers: the constant
# and repeated bits of u_fft.bin_index, the paired bits of
# u_chest.u_staging.hit, u_fft.u_cmul2's valid chain, and constant bits of
# the FFT's rotation and twiddle registers. The FIFO's crossings, the ring,
# the gate controller and the reset stages keep every register, because
# the crossing and gating checks name them; so do the deliberate copies.
select -set proved @folded {w:u_front.u_fifo.*} {w:u_ring.*} {w:u_gate_ctrl.*} {w:u_rst_*} {w:u_chest.bank_address*} %u %u %u %u {%ci1:+[Q]} %d
opt_dff -sat @proved
opt_clean

synth -top $design -flatten -noabc -run check:

# Flops keep their RTL names, so equivalence checks line up.
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}

# Gates are mapped by ABC's default script. A delay-driven script
# (strash, dch, map -D) shortened a lone 27-bit adder from 24 levels to 13,
# but on the whole design it added 20% cells and placed 80 ps worse before
# repair (fifth placement), so the default stands and setup repair at
# placement takes the remaining paths.
abc -D [expr {round(0.6 * $clock_period)}] {*}$liberty_args {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
opt_clean -purge

tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $flop_lib
check -assert
write_verilog -noattr -noexpr -nohex -nodec $out
