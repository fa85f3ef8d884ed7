# Top flow settings

# Libraries
set macros {}
set blocks {dir_slice}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set block_lefs {build/dir_slice/dir_slice.lef}
set block_libs {build/dir_slice/dir_slice_placed_slow.lib}

# Floorplan
set core_margin 2.16
set slice_gap 12.0
set strip_width 70.0
set keepout_size 40.0

# The spine carries 2,500 bus wires across its middle on M4 and M6, with half
# of their tracks left to the rest of the routing.
set spine_wires 2500
set spine_pitches 0.048,0.064
set spine_track_use 0.5

# Pins
# The link pins keep off the M7 tracks under the grid's straps, because over
# the slices no other layer lets their wires step aside to a free track. Pins
# stand four tracks apart, so that the 220 um link wires over the slices keep
# a free track between them. Two tracks apart, their coupling took the slew at
# the input buffers past the libraries' 320 ps.
set pin_corner_avoidance 4.0
set pin_hor_layers {M4 M6}
set pin_ver_layers M7
set pin_strap_edges {top}
set pin_distance 4

# Taps
set tap_distance 25
set macro_row_halo 1.08

# Grid
# Each M7 pitch holds a VSS and a VDD strap, the first centred at the offset
# from the core's edge. The slices' middles stand 211.68 um apart, twenty M7
# pitches, and the offset puts the VSS strap's inner edge 48 nm west of each
# middle and the VDD strap's 48 nm east of it.
set grid_script pdn_top.tcl
set m7_strap_offset 4.27
set m7_strap_width 0.544
set m7_strap_spacing 0.096
set m7_strap_pitch 10.584

# Scan
set scan_chains {16 clk_core 17 clk_core 18 clk_core 19 clk_mem}
set scan_band 5.0
set synchronizers {*u_read_gray *u_write_gray *u_core_running *u_core_reset *u_mem_reset *u_bridge_reset *u_draining}

# Placement
# The placer keeps none of its own repairs, so it places the synthesized
# netlist alone, and the spine's planned repeaters, the repairs and the trees
# add about a third to its area afterwards. The target density is cut from
# 0.35 by that share, so that the middle of the spine keeps the room around
# its cells that the layout of release 1.0 had.
set keep_placement_repairs 0
set place_density 0.24

# Spine repeaters
# The spine's buses are estimated and routed on M4 to M7. Each net that the top
# drives into the slices gets a tap buffer at each slice column and a chain
# buffer beside it towards the next column, over a band of 60 um along the
# middle of the spine, and repair_design cuts no wire longer than 200 um.
set spine_layers M4-M7
set spine_chain_repeater BUFx6f_ASAP7_75t_R
set spine_tap_repeater BUFx4_ASAP7_75t_R
set spine_repeater_ladder {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set spine_near 60.0
set spine_band 60.0
set spine_slew_target 190
set max_wire_length 200

# Layers and setup margin
set routing_layers M2-M7
set clock_layers M4-M7
set setup_margin 0
set picture_resolution 0.3

# Clock tree
# clk_core is balanced against the slices' insertion delay from their routed
# views. clk_mem runs as a trunk of buffers along the spine to the memory
# bridge, where its own small tree starts.
set block_views {build/dir_slice/dir_slice}
set input_port_buffer BUFx2_ASAP7_75t_R
set output_port_buffer BUFx4_ASAP7_75t_R
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40
set trunk_clock clk_mem
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_spacing 120
set hold_margin 10
set scan_by_leaf 1
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
# A link wire over the slices that reads over 200 ps of slew on extracted
# wires here gets double spacing on M7 and a new route. Sign-off's delay
# calculation gives these 220 um wires about 1.5 times that slew, against
# the libraries' 320 ps.
set crossing_ports {core0_* core1_*}
set crossing_slew 200
set layer_adjustment 0.25
set route_seed 1

# Hold is repaired ahead of setup on the global routes. Setup repair takes all
# its changes back when a hold miss that it cannot mend remains, and the tree
# left shift paths in the memory bridge up to 30 ps short of hold.
set hold_before_setup 1

# Fill
# The spine is sized by its wires, so over 90% of the top's rows are empty.
# Plain fillers of one or two sites took 4.9 million instances there, and a
# sign-off run on that layout ran out of memory. Decaps of up to 22 sites, in
# the threshold voltage of the cell beside each gap, fill the rows with far
# fewer instances. The top routes from M2 up, so the decaps' M1 shapes meet
# no signal wire.
set filler_cells {}
foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${size}_ASAP7_75t_$vt
    }
}
