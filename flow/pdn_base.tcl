# Supply grid of the tape-out base: M1 rails, M7 straps from outline to
# outline, denser over the SRAMs, and M6 straps joined to M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# M7 bands
# The chip feeds the straps only at the outline and at two rows of mesh vias,
# so each strap carries its load along up to 41 um. The SRAMs draw most of the
# current, so the bands over the ring SRAMs and over the recent-row SRAMs have
# their own widths and pitches, and the logic east of the ring SRAMs has its
# own.
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]

proc macro_span { master } {
  set low {}
  set high {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    if { $low == "" || $left < $low } { set low $left }
    if { $high == "" || $right > $high } { set high $right }
  }
  if { $low == "" } {
    utl::error FLW 986 "No $master instance for the dense M7 band."
  }
  return [list $low $high]
}

set sparse_width $::env(PDN_SPARSE_WIDTH)
set sparse_pitch $::env(PDN_SPARSE_PITCH)

lassign [macro_span fakeram_256x64] ring_left ring_right
lassign [macro_span fakeram7_64x28] recent_left recent_right

# Band edges
# Rows stop at a macro's halo, so a rail beside a macro ends there. A band that
# starts inside the halo would leave that rail end to a strap of the next band,
# fed from one side, so the logic bands keep clear of the halos.
set halo $::env(MACRO_ROWS_HALO_X)
set clear 0.3
set bands [list \
  [list $core_x $ring_right $::env(PDN_RING_WIDTH) $::env(PDN_RING_PITCH)] \
  [list [expr { $ring_right + $halo + $clear }] [expr { $recent_left - $halo - $clear }] \
    $sparse_width $sparse_pitch] \
  [list [expr { $recent_left - $::env(PDN_RECENT_MARGIN) }] [expr { $recent_right + $::env(PDN_RECENT_MARGIN) }] \
    $::env(PDN_RECENT_WIDTH) $::env(PDN_RECENT_PITCH)] \
  [list [expr { $recent_right + $halo + $clear }] $core_right $sparse_width $sparse_pitch]]

# Each band starts with a VDD strap at its west edge and ends with a VSS strap
# at its east edge, at the nominal pitch or a little less, so that a rail end
# at a band edge is never more than half a pitch from a strap of each net.
set placed {}
foreach band $bands {
  lassign $band left right width pitch
  set span [expr { $right - $left - $width }]
  if { $span < $pitch / 2.0 } {
    continue
  }
  set count [expr { int(ceil($span / $pitch + 0.5)) }]
  set pitch [expr { $span / ($count - 0.5) }]
  set pitch [expr { floor($pitch / 0.128) * 0.128 }]
  set first [expr { $left + $width / 2.0 + ($span - ($count - 0.5) * $pitch) / 2.0 }]
  add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch \
    -offset [expr { $first - $width / 2.0 - $core_x }] -number_of_straps $count -extend_to_boundary -snap_to_grid
  lappend placed [list $left $right $first $pitch $count $width]
}

# Neighbouring bands must keep the wide-wire spacing between their straps
for { set index 1 } { $index < [llength $placed] } { incr index } {
  lassign [lindex $placed [expr { $index - 1 }]] left right first pitch count width
  set west_edge [expr { $first + ($count - 0.5) * $pitch + $width / 2.0 }]
  lassign [lindex $placed $index] left right first pitch count width
  set east_edge [expr { $first - $width / 2.0 }]
  if { $east_edge - $west_edge < 0.2 } {
    utl::error FLW 987 "M7 bands $index and [expr { $index + 1 }] leave [expr { $east_edge - $west_edge }] um between their straps."
  }
}

# M6 straps are the least width and run midway between two rails. A wider
# strap, or one over a rail, stops the rails' via stacks to M7 along the whole
# row, for both nets.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
add_pdn_stripe -grid core -layer M6 -width 0.032 -pitch [expr { 40 * $row_height }] \
  -offset [expr { 10.5 * $row_height }] -extend_to_boundary
# A rail stack as wide as a wide strap would close the M3 and M5 tracks under
# the strap over the whole height, and the rails draw little current, so the
# stacks keep to a few cut columns. Every M7 strap is 0.288 um wide, the one
# width for which the stack's V6 is a single bar cut. Under a wider strap the
# V6 array puts its cuts 34 nm apart, where the DRC deck asks for 45 nm.
add_pdn_connect -grid core -layers {M1 M7} -max_columns $::env(PDN_RAIL_VIA_COLUMNS)

# The stock via arrays between M6 and M7 put cuts 34 nm apart, and the DRC deck
# asks for 45 nm between V6 cuts. A 78 nm cut pitch leaves 46 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins
define_pdn_grid -name srams -macro -cells fakeram_256x64 -grid_over_boundary
add_pdn_connect -grid srams -layers {M4 M7} -cut_pitch 0.078

# Recent-row SRAMs
# Each draws 4.5 mA in 88 um2, and its M4 pins meet only the few M7 straps
# that cross it. A mesh of M5 and M6 straps over the macro joins every pin to
# every strap above it. The M5 straps keep clear of the pin edge on the west.
# The M6 straps start 0.1 um above the macro's edge: at 0.2 um the top one
# ran 51 nm from the core's M6 strap that ends at the macro's west edge.
define_pdn_grid -name recent -macro -cells fakeram7_64x28 -grid_over_boundary
if { $::env(PDN_RECENT_MESH) } {
  add_pdn_stripe -grid recent -layer M5 -width 0.312 -pitch $::env(PDN_RECENT_M5_PITCH) -offset 1.5
  add_pdn_stripe -grid recent -layer M6 -width 0.288 -pitch 1.536 -offset 0.1
  add_pdn_connect -grid recent -layers {M4 M5} -cut_pitch 0.078
  add_pdn_connect -grid recent -layers {M5 M6} -cut_pitch 0.078
  add_pdn_connect -grid recent -layers {M6 M7} -cut_pitch 0.078
} else {
  add_pdn_connect -grid recent -layers {M4 M7} -cut_pitch 0.078
}
