# Top grid, M7 to M9 over the slices

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and straps under the spine and the memory bridge
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh over everything
# The static drop analysis draws each slice's current from the middle of its
# M6 supply pins, so an M7 pair flanks each slice's middle (m7_strap_pitch and
# offset in the settings), and dense M8 pairs carry that current across to the
# M9 straps, which run every 10 um for each rail: an M8 pitch of 25 um left
# 12.5 um of thin M7 between the middle and the next M8 strap. M8 is at most
# 2 um wide, and wide straps of M8 and M9 need 1 um of spacing.
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch \
    -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.0

# Run an M9 strap of each rail under each column of its bumps, and more
# every 10 um between them
# The bumps of a rail are 50 um apart, VDD at x = 25 + 50i and VSS at
# x = 50 + 50i on the die, and an offset counts from the core's edge to the
# middle of the strap.
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
foreach {net bump_x} {VDD 25.0 VSS 50.0} {
    add_pdn_stripe -grid core -layer M9 -nets $net -width 2.0 -pitch 10.0 -offset [expr {$bump_x - $core_x}]
}

# Vias, spaced on V6 and V8 as the design rules ask (45 nm between V6 cuts,
# so a cut pitch of 80 nm fills a crossing)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slice supply pins on M6, joined by the M7 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $blocks -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
