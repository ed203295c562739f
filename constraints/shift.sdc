# Mode shift: scan_en and test_mode at 1, resets held inactive, and the
# tester drives clk_test on all three clock ports in phase. Times in ps.

source /opt/signoff/sdc.tcl

# clk_test
create_clock -name clk_test -period 10000 [get_ports {clk_dsp clk_fe clk_ring}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -cell_delay -late 1.10 [get_cells -hierarchical -filter "ref_name =~ fake*"]

# The tester holds scan_en and test_mode high and the resets inactive for
# the whole shift, so every gate is open and every flop shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_dsp_n rst_fe_n rst_ring_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# scan ports and every other port, against the tester's clock
set test_clock [at_mean_arrival clk_test]
set test_inputs [get_ports {scan_in[*] smp_valid smp_data[*] smp_tag[*] smp_last sb_ready ring_in_valid ring_in_data[*]}]
set test_outputs [get_ports {scan_out[*] smp_ready sb_valid sb_data[*] sb_tag[*] sb_last ring_out_valid ring_out_data[*]}]
set_input_delay {*}$test_clock -max 3000 $test_inputs
set_input_delay {*}$test_clock -min 0 $test_inputs
set_output_delay {*}$test_clock -max 3000 $test_outputs
set_output_delay {*}$test_clock -min 0 $test_outputs
