# Pictures of a layout: the cells alone, and the routing congestion estimated
# from them, or the routed wires

set platform $::env(LAYOUT_PLATFORM)
read_lef $platform/lef/asap7_tech_7m.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(LAYOUT_DEF)

set routed [expr { [info exists ::env(LAYOUT_ROUTED)] && $::env(LAYOUT_ROUTED) }]
set view {}
foreach {control value} [list \
  "Layers/*" $routed "Nets/*" $routed "Nets/Power" false "Nets/Ground" false "Misc/Instances/*" true] {
  lappend view -display_option [list $control $value]
}
save_image -width 1280 {*}$view $::env(LAYOUT_IMAGE)
if { [info exists ::env(LAYOUT_CONGESTION_IMAGE)] } {
  save_image -width 1280 {*}$view -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} \
    $::env(LAYOUT_CONGESTION_IMAGE)
}
