set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IN_DEF)

# cells, macros and the signal wires up to M3. The supply grid, the fill and
# the long wires above M3 would cover the rest at this scale.
set options {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
    Misc/Instances/Names Misc/Instances/Pins Misc/Regions} {
  lappend options -display_option [list $control false]
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]
save_image -width $width {*}$options $::env(IMAGE)
