# Late change settings

# Memory link on the south edge
# The link leaves the east edge for the south edge, in the strip between the
# south-east slice and the keep-out. Its pins alternate between M5 and M7
# tracks clear of the supply straps, and each pin's own port cell is placed
# just inside the core above it.
set moved_ports mem_*
set pin_layers {M5 M7}
set pin_tracks 2
set pin_clearance 1.0
set pin_length 0.5

# Repair
# New buffers on the link's long nets come from the repair of slew and
# capacitance, with wires of at most 150 um between them. Setup repair aims
# 30 ps above zero, and a round that ends under 25 ps repairs again, because
# the new routes take about 10 ps off the slack that the repair reached, and
# on the base of release 1.1 the fill placed after the last round took 9 ps
# more, and sign-off read 6 ps under the flow's final report.
set eco_wire_length 150
set eco_setup_margin 30
set eco_setup_target 25
set eco_hold_margin 10
