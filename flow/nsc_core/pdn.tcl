source $::env(NSC_FLOORPLAN)/grid.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 and M6 serve the spines and stop at the tiles, whose own straps end on M6. The M7 mesh runs
# over everything, and the M8 and M9 pairs, as wide and close as the deck allows, lie under the
# bump rows and columns.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing \
  -pitch $bump_strap_pitch -offset $bump_m8_offset
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing \
  -pitch $bump_strap_pitch -offset $bump_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock vias from M6 to M7 stand too close for the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# The stock M8 to M9 arrays break the GDS wire check, so their cuts are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# Each tile's M6 supply pins take the core's M7 straps that cross them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells nsc_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM MACROS
# The macros' supply pins are on M4. Each scheduler macro draws 7.5 mW in 8.4 by 28 um, and with
# only the spines' M5 straps over it the drop there was 2.4%, so wide M5 pairs cover every macro
# and reach the spines' M6.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64} \
  -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.6 -spacing 0.4 -pitch 2.0 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
