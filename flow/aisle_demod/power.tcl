# Power grid: rails on M1 and M2, straps on M9 over the core, and M5 and
# M8 over the macros

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# An M9-to-M2 stack is about 80 ohm, so the M9 straps stand 12 um apart
# for each net, well inside the 30 um that the drop budget allows.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}

# A full-width stack under each 1.6 um strap puts a 1.6 um pad on M3 to M8
# at every rail, which walls off M3 and the pins of the cells below. The
# first detailed route kept about 17,000 M3 shorts there after two
# passes, so each stack is two cuts wide.
# pdngen's default arrays put the V6 cuts 34 nm apart, and the deck wants
# 45 nm (V6.S.1-2-3), so every stack takes the M8-to-M9 cut pitch.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# register-file grid
# The FFT banks are 8.36 um wide. With the SRAM grid's M5 pitch, the M8
# straps over them span under 5 um per net, and the core's M9 straps stand
# 6 um apart, so one net was left unjoined (signoff's grid check: VDD
# island on both banks). M5 straps 3.9 um apart from 0.1 um inside the
# macro give M8 straps 7.9 um long per net; the floorplan places the banks
# so that one M9 strap of each net lies across them.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.12 -pitch 3.9 -offset 0.1
add_pdn_stripe -grid regfiles -layer M8 -width 1.6 -spacing 1.6 -pitch 9.6 -offset 2.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} -max_rows 4 -cut_pitch {0.114 0.114}
add_pdn_connect -grid regfiles -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
# Each M5-to-M8 stack is held to four rows, so that its M6 pad stays under
# the deck's 640 nm (M6.W.2).
# The SRAM supply pins are M4 bars. M5 straps cross them, and M8 straps
# cross the M5 straps and the core's M9 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.12 -pitch 4.8 -offset 1.2
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 1.6 -pitch 9.6 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -max_rows 4 -cut_pitch {0.114 0.114}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen
