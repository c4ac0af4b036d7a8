# Die and core outline from the netlist's area

set db [ord::get_db]
set block [ord::get_db_block]
set utilisation $::env(CORE_TARGET_UTILIZATION)
set aspect $::env(CORE_TARGET_ASPECT)

set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc master_area { master } {
  expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }
}

# Cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    incr plain_flops
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

# Die at the outline's aspect ratio, core inset by a margin on every side.
# With a margin m, core width = aspect * core height + 2 (aspect - 1) m.
set margin [expr { 4 * $row_height }]
set core_area [expr { ($cell_area + $macro_area) / $utilisation }]
set skew [expr { 2 * ($aspect - 1) * $margin }]
set core_height [expr { (-$skew + sqrt($skew * $skew + 4 * $aspect * $core_area)) / (2 * $aspect) }]
set rows [expr { round($core_height / $row_height) }]
set core_height [expr { $rows * $row_height }]
set sites [expr { round($core_area / $core_height / $site_width) }]
set core_width [expr { $sites * $site_width }]

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

# The ring SRAM column needs two SRAM rows and a band for the generators between them
set sram_height [ord::dbu_to_microns [[$db findMaster fakeram_256x64] getHeight]]
set band [expr { $core_height - 2 * ceil($sram_height / $row_height) * $row_height }]
if { $band < 20.0 } {
  utl::error FLW 901 "Core height $core_height um leaves a band of $band um between the SRAM rows."
}

utl::report [format "Floorplan: %d flops to become scan flops, cells %.1f um2 after the swap, macros %.1f um2" \
  $plain_flops $cell_area $macro_area]
utl::report [format "Floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um (%.3f:1), utilisation %.1f%%" \
  $core_width $core_height $rows $die_width $die_height [expr { $die_width / $die_height }] \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
