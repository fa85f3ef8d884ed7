# LEF views

set kit $::env(FLOW_HOME)/platforms/asap7

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}
foreach view $block_lefs {
    read_lef $view
}
