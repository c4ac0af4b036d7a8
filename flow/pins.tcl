# Pins by interface, each on the edge that faces its neighbour

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Band between the SRAM rows, and the east end of the column
set band_bottom 0.0
set band_top $die_height
set column_right 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  set box [$inst getBBox]
  set column_right [expr { max($column_right, [ord::dbu_to_microns [$box xMax]]) }]
  if { [ord::dbu_to_microns [$box yMin]] > $die_height / 2 } {
    set band_top [expr { min($band_top, [ord::dbu_to_microns [$box yMin]]) }]
  } else {
    set band_bottom [expr { max($band_bottom, [ord::dbu_to_microns [$box yMax]]) }]
  }
}

# Display pipe, west, in the band's opening
set_io_pin_constraint -pin_names [get_ports {dp_* pix_clk pix_rst_n}] \
  -region left:[expr { $band_bottom + 2 }]-[expr { $band_top - 2 }]

# Memory controller, east
set_io_pin_constraint -pin_names [get_ports {mc_*}] -region right:*

# Register ring, north, where the ring node sits beside the column
set_io_pin_constraint -pin_names [get_ports {rr_in_* rr_out_* strap_node_id* ring_clk ring_rst_n}] \
  -region top:[expr { $column_right + 4 }]-[expr { $column_right + 44 }]

# Test, south, east of the column
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] \
  -region bottom:[expr { $column_right + 4 }]-[expr { $die_width - 4 }]

# Core clock and reset at the middle of the south edge, four M5 tracks apart
set m5_pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M5] getPitch]]
set middle [expr { round($die_width / 2 / $m5_pitch) * $m5_pitch }]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr { $middle + 4 * $m5_pitch }] 0] \
  -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Later steps keep the pins where they are.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
