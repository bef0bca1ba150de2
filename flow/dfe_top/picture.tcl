# dfe_top layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

save_image -resolution 0.25 \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Layers/M3 false} -display_option {Layers/M4 false} \
    -display_option {Layers/M7 false} \
    $::env(PICTURE_FILE)
