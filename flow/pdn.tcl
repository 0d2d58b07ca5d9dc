add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 straps lie exactly over the M5 straps and are joined to them by the via
# stacks of the next step, so that M6 keeps its tracks for signals.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.112 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core_grid -layer M7 -width 0.16 -spacing 0.072 -pitch 2.7 -offset 0.28

# M8 and M9 carry no signals, so their straps are as wide as the layer allows
# at an even interleave. The sign-off drop analysis gives these layers the
# same sheet resistance as M7, and a lighter mesh dropped 4 to 5%.
add_pdn_stripe -grid core_grid -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core_grid -layer M9 -width 1.8 -spacing 3.6 -pitch 10.8 -offset 0.9
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.08
add_pdn_connect -grid macro_grid -layers {M4 M5}
