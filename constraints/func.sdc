# Mode func: scan_en and test_mode at 0. Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# clk_dsp
create_clock -name clk_dsp -period 909 [get_ports clk_dsp]

# clk_fe, 368.64 MHz rounded down to the picosecond
create_clock -name clk_fe -period 2712 [get_ports clk_fe]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -cell_delay -late 1.10 [get_cells -hierarchical -filter "ref_name =~ fake*"]

# Mode func holds scan_en and test_mode low, so every scan flop takes its
# functional input and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# sample input, clk_fe
set sample_clock [at_mean_arrival clk_fe]
set sample_inputs [get_ports {smp_valid smp_data[*] smp_tag[*] smp_last}]
set_input_delay {*}$sample_clock -max 1200 $sample_inputs
set_input_delay {*}$sample_clock -min 0 $sample_inputs
set_output_delay {*}$sample_clock -max 1200 [get_ports smp_ready]
set_output_delay {*}$sample_clock -min 0 [get_ports smp_ready]

# soft-bit output, clk_dsp
set output_clock [at_mean_arrival clk_dsp]
set soft_bit_outputs [get_ports {sb_valid sb_data[*] sb_tag[*] sb_last}]
set_output_delay {*}$output_clock -max 450 $soft_bit_outputs
set_output_delay {*}$output_clock -min 0 $soft_bit_outputs
set_input_delay {*}$output_clock -max 450 [get_ports sb_ready]
set_input_delay {*}$output_clock -min 0 [get_ports sb_ready]

# register ring, clk_ring
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Resets are asynchronous pins that land only in two-flop synchronizers,
# so they are bounded to one clk_dsp period and carry no hold check.
set reset_inputs [get_ports {rst_dsp_n rst_fe_n rst_ring_n}]
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan ports in func: the chains still run from scan_in to scan_out
# through the scan flops' SI pins, so each port is timed against its
# chain's clock (chain 0 clk_fe, chain 1 clk_ring, chains 2 to 15 clk_dsp)
# with a third of a clk_dsp period on the outside.
set scan_fe_clock [at_mean_arrival clk_fe]
set scan_ring_clock [at_mean_arrival clk_ring]
set scan_dsp_inputs {}
set scan_dsp_outputs {}
for {set chain 2} {$chain < 16} {incr chain} {
  lappend scan_dsp_inputs "scan_in\[$chain\]"
  lappend scan_dsp_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$scan_fe_clock -max 300 [get_ports {scan_in[0]}]
set_input_delay {*}$scan_fe_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$scan_fe_clock -max 300 [get_ports {scan_out[0]}]
set_output_delay {*}$scan_fe_clock -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$scan_ring_clock -max 300 [get_ports {scan_in[1]}]
set_input_delay {*}$scan_ring_clock -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$scan_ring_clock -max 300 [get_ports {scan_out[1]}]
set_output_delay {*}$scan_ring_clock -min 0 [get_ports {scan_out[1]}]
set_input_delay {*}$output_clock -max 300 [get_ports $scan_dsp_inputs]
set_input_delay {*}$output_clock -min 0 [get_ports $scan_dsp_inputs]
set_output_delay {*}$output_clock -max 300 [get_ports $scan_dsp_outputs]
set_output_delay {*}$output_clock -min 0 [get_ports $scan_dsp_outputs]

# clk_fe and clk_dsp cross through the sample FIFO (Gray pointers and
# words qualified by them), so each path is bounded to the faster period
# and carries no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_dsp]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fe]

# clk_ring and clk_dsp cross by toggle handshake with held data, bounded
# the same way.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
