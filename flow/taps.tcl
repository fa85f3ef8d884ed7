# Tap cells

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
read_db $build/4_pins.odb

# Tap every row, with taps as endcaps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance $tap_distance \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

write_db $build/5_taps.odb
write_def $build/5_taps.def
