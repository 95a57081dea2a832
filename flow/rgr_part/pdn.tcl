source flow/rgr_part/config.tcl

load_stage floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 and M6. Every M6 strap is a supply pin,
# which the top's M7 straps reach wherever they cross the partition. The rails
# reach M5 through one stack of vias at each crossing, and these stacks carry
# most of the drop: at the platform's 5.4 um the M5 straps left about twice the
# partition's 0.6% budget, so they stand three times as dense.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The register files bring their supplies on M4 stripes; the M5 straps that
# cross them take them up.
define_pdn_grid -name macros -voltage_domains Core -macro -cells fakeregfile_128x64 \
  -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
