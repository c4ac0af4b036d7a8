# Pins of a frozen slot: every signal pin where the reference layout has it
#
# The reference is the final DEF of the release whose slot this layout takes
# (PINS_REFERENCE_DEF). Each pin gets the same layer and rectangle and stays
# FIXED, so that the pin placer does not run and the top level can swap the
# views alone. A pin of the netlist that the reference lacks, or one of the
# reference that the netlist lacks, stops the run.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reference $::env(PINS_REFERENCE_DEF)

set text [read [open $reference]]
if { ![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins] } {
  utl::error FLW 970 "No PINS section in $reference."
}
set dbu [[ord::get_db] getDbuPerMicron]
if { ![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_dbu] || $def_dbu != $dbu } {
  utl::error FLW 971 "$reference is not in $dbu units per micron."
}

set placed 0
set seen {}
foreach entry [lrange [split $pins ";"] 0 end-1] {
  if { ![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name] } {
    continue
  }
  if { [string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry] } {
    continue
  }
  set shapes [regexp -all -inline {LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry]
  if { [llength $shapes] != 6
       || ![regexp {(FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $entry -> status x y orient] } {
    utl::error FLW 972 "Pin $name in $reference is not one rectangle with a placement."
  }
  if { $orient != "N" } {
    utl::error FLW 973 "Pin $name in $reference has orientation $orient; only N is read."
  }
  lassign $shapes -> layer_name x1 y1 x2 y2
  set bterm [$block findBTerm [string map {"\\" ""} $name]]
  if { $bterm == "NULL" } {
    utl::error FLW 974 "Pin $name of $reference is not a port of the netlist."
  }
  set layer [$tech findLayer $layer_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]
  $bpin setPlacementStatus FIRM
  lappend seen [$bterm getName]
  incr placed
}

foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  if { [lsearch -exact $seen [$bterm getName]] < 0 } {
    utl::error FLW 975 "Port [$bterm getName] has no pin in $reference."
  }
}
utl::report "Pins: $placed placed as in $reference"
