set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IN_DEF)

# standard cells, macros, the fences and port regions, and no wires: at
# this scale the wires of any layer cover the placement. Fill and tap cells
# would fill every gap between the cells.
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock {Instances/Physical/Fill cell} Instances/Physical/Welltap
    Misc/Instances/Names Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option [list Misc/Regions true]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]
save_image -width $width {*}$options $::env(IMAGE)
