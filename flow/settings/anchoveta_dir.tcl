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
set pin_corner_avoidance 4.0
set pin_hor_layers {M4 M6}
set pin_ver_layers M7

# Taps
set tap_distance 25
set macro_row_halo 1.08

# Grid
set grid_script pdn_top.tcl

# Scan
set scan_chains {16 clk_core 17 clk_core 18 clk_core 19 clk_mem}
set scan_band 5.0
set synchronizers {*u_read_gray *u_write_gray *u_core_running *u_core_reset *u_mem_reset *u_bridge_reset *u_draining}

# Placement
set routing_layers M2-M7
set clock_layers M4-M7
set setup_margin 0
set place_density 0.35
set picture_resolution 0.3
