# Layout pictures

set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# leave out the supply straps, fill, the notch's blockages and the upper signal layers, so that the macros,
# fences and cells show through
set options {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Blockages/Placement Blockages/Routing
    Layers/M5 Layers/M6 Layers/M7} {
    lappend options -display_option [list $control false]
}

foreach {path width} $::env(IMAGE_FILES) {
    save_image -width $width {*}$options $path
    puts "image: wrote $path, $width pixels wide"
}
