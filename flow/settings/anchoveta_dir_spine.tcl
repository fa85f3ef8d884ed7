# Top flow settings of the spine repeater plan, a trial outside the base

# The spine buses are estimated and routed on M4 to M7, and get a planned
# repeater at each slice column that they reach (specification, Floorplan,
# "Spine and die"). Timing-driven placement keeps none of its own repairs, and
# repair_design cuts no wire longer than the spacing of least stage delay.
set spine_layers M4-M7
set spine_chain_repeater BUFx6f_ASAP7_75t_R
set spine_end_repeater BUFx4_ASAP7_75t_R
set spine_repeater_ladder {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set spine_near 60.0
set spine_slew_target 190
set keep_placement_repairs 0
set max_wire_length 200
