# Slice grid, with its supply pins on M6

define_pdn_grid -name core -voltage_domains CORE -pins M6

# Rails and straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs stand 3.0 um from the core's edge, 5.4 um apart, so that none
# runs over an SRAM's pin edge: at 0.3 the VDD strap crossed the east data
# way's edge, and its via onto the SRAM's supply pin stood 37 nm from the ends
# of the read-data wires, under the design rules' 40 nm tip-to-tip spacing
# (M4.S.2), which the router's rules don't hold.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins on M4, joined to the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid sram -layers {M4 M5}
