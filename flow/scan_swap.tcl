# Scan flops in place of the functional flops

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has the same D, CLK and QN as DFFHQN, so the swap keeps every
# register's polarity. Only the scan path inverts, from QN to the next SI.
# The reset synchronisers' flops need their asynchronous reset and stay.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour] } {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $twin == "NULL" } {
    utl::error FLW 910 "No scan flop for [$master getName]."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Scan inputs tied low until the chains are stitched
set tie_master [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm $tie_port] connect $tie_net
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm SI] connect $tie_net
  }
}
set tie_lib [get_name [get_property [lindex [get_lib_cells $tie_master] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_master/$tie_port

set kept {}
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    lappend kept [[$inst getMaster] getName]
  }
}
utl::report "Scan swap: $swapped flops to SDFH, [llength $kept] kept ([lsort -unique $kept])"
