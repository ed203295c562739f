# Power grid: rails on M1 and M2, mesh on M8 and M9, M5 straps over macros

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# An M9-to-M2 stack is about 80 ohm, so M9 straps stand at most 30 um
# apart; M8 ties them across.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 24.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 24.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
# The SRAM supply pins are M4 bars; M5 straps cross them and reach M8.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.12 -pitch 4.8 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8}

pdngen
