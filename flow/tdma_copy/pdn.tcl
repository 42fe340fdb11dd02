# Power grid
# M1 and M2 rails along the rows, M5 straps upright and M6 straps across,
# with the supply pins on M6 for the top to reach from M7. The macros' own
# M4 rails join the M5 straps that pass over them.

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(STRAP_M6_WIDTH) -spacing $::env(STRAP_M6_SPACING) \
  -pitch $::env(STRAP_M6_PITCH) -offset $::env(STRAP_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid macros -layers {M4 M5}
