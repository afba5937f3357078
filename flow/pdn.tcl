# Power grid: M1 and M2 rails, M5 and M6 straps, M7 only in via stacks, M8 and M9 mesh as supply pins.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYERS)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# M8 straps are no wider than the 0.64 um that M6 allows, because the stacks below them
# leave M6 and M7 pads as tall as an M8 strap.
add_pdn_stripe -grid core -layer M8 -width 0.576 -spacing 0.576 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 is reached from the vertical M5 straps by via stacks through M6 and M7. M6 and M8 both run
# east to west, so joining them directly laid M7 along whole straps (188 um, against the M7
# width limit of 0.64 um) with wide-cut V6 arrays 34 nm apart. Spread cuts keep V6 and V8
# spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: the core's M5 straps pass over the macros and drop onto their M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACROS) \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
