# Picture of a routed layout's cells, for marking the cells that an ECO added

set platform $::env(LAYOUT_PLATFORM)
read_lef $platform/lef/asap7_tech_7m.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(LAYOUT_DEF)

# The die alone fills the picture, so that a point's pixel follows from its
# place in the die
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [list 0 0 [expr { double([$die xMax]) / $micron }] [expr { double([$die yMax]) / $micron }]]
set view {}
foreach {control value} [list "Layers/*" false "Nets/*" false "Misc/Instances/*" true] {
  lappend view -display_option [list $control $value]
}
save_image -width 1280 -area $area {*}$view $::env(LAYOUT_IMAGE)
