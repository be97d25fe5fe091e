# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# The straps on M6 are the tile's supply pins, and the core's M7 mesh lands on them. Most of the
# tile's drop is on the M1 and M2 rails between M5 pairs, so the pairs stand as close as the
# router allows. At 5.4 um the via stacks from M2 left spacing faults on M3 that it never
# cleared, and 10.8 um held the drop to 0.617%. The six pairs at 9.648 um, a multiple of both the
# M3 and M5 track pitches, are centred in the core.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 9.648 -offset 2.304
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
