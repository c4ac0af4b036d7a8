# Ring SRAM column on the west edge, recent-row SRAMs east of it

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]
set halo $::env(MACRO_ROWS_HALO_X)
set least_row 14.0

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc in_sites { length site_width } {
  expr { int(ceil($length / $site_width - 1e-6)) }
}

# Every SRAM pin is on M4 at the macro's west edge, and the router reaches
# it only along an M4 track. A macro's y is therefore moved to the nearest
# place, up or down, at which its pins meet the tracks.
proc on_pin_tracks { master y direction } {
  set block [ord::get_db_block]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set start [lindex $tracks 0]
  set step [expr { [lindex $tracks 1] - $start }]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
      if { [[$box getTechLayer] getName] == "M4" } {
        set pin [expr { ([$box yMin] + [$box yMax]) / 2 }]
        break
      }
    }
    if { [info exists pin] } {
      break
    }
  }
  set at [expr { [ord::microns_to_dbu $y] + $pin - $start }]
  set tracks_up [expr { $direction == "up" ? int(ceil(double($at) / $step)) : int(floor(double($at) / $step)) }]
  ord::dbu_to_microns [expr { $start + $tracks_up * $step - $pin }]
}

proc put_macro { name x y orient } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Face-to-face pairs
# The pins of fakeram_256x64 are all on its west edge, so the western SRAM of a
# pair is mirrored and both face the channel. The channel is the least whole
# number of sites that keeps a row of at least 14 um between the two halos;
# a shorter row would get no tap. Rank 0's rings form the upper row and
# rank 1's the lower one.
set ring_srams [macros_of fakeram_256x64]
set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set channel_sites [expr { [in_sites [expr { $ram_width + $halo }] $site_width] \
  + [in_sites $least_row $site_width] + [in_sites $halo $site_width] }]
set pair_offset [expr { $channel_sites * $site_width }]

# The pairs stand back to back at least 24 nm apart. The SRAMs' M4 supply
# pins stop 48 nm short of their edges, and wide M4 needs 72 nm to the
# obstruction of the next SRAM. At 20 nm the router's check flagged every
# one of those supply pins.
set back_gap 0.024
set pair_width [expr { [in_sites [expr { $pair_offset + $ram_width + $back_gap }] $site_width] * $site_width }]

set lower_y [on_pin_tracks $ram_master $core_bottom up]
set upper_y [on_pin_tracks $ram_master [expr { $core_top - $ram_height }] down]

set row_y [concat [lrepeat 4 $upper_y] [lrepeat 4 $lower_y]]
foreach name $ring_srams y $row_y slot {0 1 2 3 0 1 2 3} {
  put_macro $name [expr { $core_left + ($slot / 2) * $pair_width + ($slot % 2) * $pair_offset }] \
    $y [expr { $slot % 2 ? "R0" : "MY" }]
}
set column_right [expr { $core_left + 2 * $pair_width }]

# Recent-row SRAMs
# Stacked 8 rows apart, inside each other's halo, with their west pins toward
# the insertion bus. The rows between them and the column keep 4 um more than
# the 14 um that a row beside a macro needs.
set recent_srams [macros_of fakeram7_64x28]
set small_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_64x28] getHeight]]
set small_x [expr { $core_left + $site_width \
  * [in_sites [expr { $column_right - $core_left + 2 * $halo + $least_row + 4.0 }] $site_width] }]
set middle_row [expr { round(($core_top - $core_bottom) / 2 / $row_height) }]
set gap_rows 8
set small_rows [expr { int(ceil($small_height / $row_height - 1e-6)) }]
set small_master [[ord::get_db] findMaster fakeram7_64x28]
set upper_small_y [on_pin_tracks $small_master \
  [expr { $core_bottom + ($middle_row + $gap_rows / 2) * $row_height }] up]
set lower_small_y [on_pin_tracks $small_master \
  [expr { $core_bottom + ($middle_row - $gap_rows / 2 - $small_rows) * $row_height }] down]
foreach name $recent_srams y [list $upper_small_y $lower_small_y] {
  put_macro $name $small_x $y R0
}

utl::report [format "Macros: SRAM channel %.3f um, column %.3f um wide, band %.3f um high" \
  [expr { $pair_offset - $ram_width }] [expr { $column_right - $core_left }] \
  [expr { $upper_y - $lower_y - $ram_height }]]
