# dfe_top layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

# The supply nets are hidden, because the straps on M5 to M9 cover the whole die and would
# leave only the grid in view. The placement view also hides the signal nets, so that lanes,
# SRAMs, the keep-out and the placed cells remain. The routed view keeps them.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Pins false}]
if {!$routed} {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_FILE)
