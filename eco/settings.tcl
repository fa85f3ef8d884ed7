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
# 20 ps above zero, because the new routes took about 10 ps off the slack
# that the repair had reached before them.
set eco_wire_length 150
set eco_setup_margin 20
set eco_setup_target 10
set eco_hold_margin 10
