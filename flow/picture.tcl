# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(DEF)

# Show cells, macros and pins, with the supply grid and the M7 reservation left out
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Instances/Physical/Endcap false} \
    $::env(IMAGE)
