# Slice flow settings

# Libraries
set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set block_lefs {}
set block_libs {}

# Floorplan
# The outline is sized so that the slice reaches 53% with the hold buffers
# ahead of the SRAM inputs and the growth that repair brings after placement.
set core_utilization 0.53
set utilization_tolerance 0.02
set core_margin 2.16
set least_logic_band 40
set hold_buffers 2500
set hold_buffer_cell BUFx2_ASAP7_75t_R
set repair_growth 0.12

# Each pair of data macros shares a channel for its hold buffers. It is wider
# than 14 um plus both halos, because shorter rows beside a macro get no taps.
set pair_channel 15.2

# Macros keep apart by these gaps, between the backs of neighbouring pairs and
# between the data row and the tag and directory row. Abutted, the supply pins
# on M4 at one macro's edge break the spacing to the next macro's obstruction.
set pair_gap 0.216
set macro_row_gap 2.16

# Pins
set pin_corner_avoidance 2.0
set pin_hor_layers M4
set pin_ver_layers M5
set pin_strap_edges {}
set pin_distance 2

# Taps
set tap_distance 25
set macro_row_halo 0.54

# Grid
set grid_script pdn_slice.tcl

# Scan
set scan_chains {0 clk_core 1 clk_core}
set scan_band 5.0
set synchronizers {}

# Placement
set routing_layers M2-M6
set clock_layers M4-M6
set setup_margin 0
set place_density 0.62
set picture_resolution 0.25

# Clock tree
set block_views {}
set input_port_buffer BUFx2_ASAP7_75t_R
set output_port_buffer BUFx4_ASAP7_75t_R
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40
set trunk_clock {}
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set crossing_ports {}
set crossing_slew 0
set layer_adjustment 0.25
set route_seed 1
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
