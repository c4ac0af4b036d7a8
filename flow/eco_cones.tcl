# Functional ECO on the routed database: the changed registers take their
# data cones from the patched netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set prefix $::env(ECO_PREFIX)

# Start state
# Every net's pins and wiring and every cell's status are kept, so that the
# nets whose pins change can be routed again, the unchanged cells locked and
# the unchanged wires checked.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc net_wiring { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set shapes {}
  set shape_itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shape_itr begin $wire
  while { [$shape_itr next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      lappend shapes "[$via getName] [$shape getViaXY]"
    } else {
      lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  lsort $shapes
}

set start_pins [dict create]
set start_wiring [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
  dict set start_wiring [$net getName] [net_wiring $net]
}
set start_status [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if { [[$inst getMaster] getType] != "CORE_SPACER" } {
    dict set start_place [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

# Cells of the release that moved or changed since the start
proc moved_cells { step } {
  global block start_place
  set moved {}
  dict for {name place} $start_place {
    set inst [$block findInst $name]
    if { $inst != "NULL" && [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place } {
      lappend moved "$name ($place -> [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName])"
    }
  }
  utl::report "ECO check after $step: [llength $moved] cells of the release moved or changed [lrange $moved 0 4]"
  return [llength $moved]
}

# Global routes of the released wiring, so that the change is routed
# incrementally on top of them
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30
global_route -start_incremental

# Cone file
set gates {}
set inputs {}
set flops {}
set targets {}
set cones [open $::env(ECO_CONES)]
while { [gets $cones line] >= 0 } {
  if { [string match #* $line] } {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    gate { lappend gates [lrange $fields 1 2] }
    input { lappend inputs [lrange $fields 1 3] }
    flop { lappend flops [lrange $fields 1 end] }
    target { lappend targets [lrange $fields 1 3] }
    default { utl::error FLW 950 "Unknown line in the cone file: $line" }
  }
}
close $cones

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 951 "No instance $name in the database."
  }
  return $inst
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# New gates and scan flops
foreach gate $gates {
  lassign $gate name master_name
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 952 "No master $master_name."
  }
  odb::dbInst_create $block $master $name
}

# SDFH has the D, CLK and QN of DFFHQN, so the new registers are scan flops
# from the start, like every register of the release.
set new_flops {}
foreach flop $flops {
  lassign $flop name master_name peers
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    utl::error FLW 953 "New register $name is a $master_name."
  }
  odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name
  lappend new_flops $name
}

# A reference is a pin of a copied gate, of a new register, of an unchanged
# cell, or a port
set eco_nets [dict create]
proc reference_net { reference } {
  global block eco_nets prefix
  set kind [lindex $reference 0]
  switch $kind {
    copy {
      lassign $reference kind gate pin net_name
      if { ![dict exists $eco_nets $net_name] } {
        set net [odb::dbNet_create $block $net_name]
        [[find_inst $gate] findITerm $pin] connect $net
        dict set eco_nets $net_name $net
      }
      return [dict get $eco_nets $net_name]
    }
    new {
      lassign $reference kind flop pin
      set iterm [[find_inst $flop] findITerm $pin]
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block ${prefix}q[dict size $eco_nets]]
        dict set eco_nets [$net getName] $net
        $iterm connect $net
      }
      return $net
    }
    cell {
      lassign $reference kind cell pin
      set net [[[find_inst $cell] findITerm $pin] getNet]
      if { $net == "NULL" } {
        utl::error FLW 954 "Pin $cell/$pin of the release is not connected."
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if { $bterm == "NULL" } {
        utl::error FLW 955 "No port [lindex $reference 1]."
      }
      # A port that feeds a single input buffer is taken at the buffer's
      # output, so that the port's load stays as released.
      set net [$bterm getNet]
      set sinks [$net getITerms]
      if { [llength $sinks] == 1 } {
        set buffer [[lindex $sinks 0] getInst]
        if { [regexp {^BUF} [[$buffer getMaster] getName]] } {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  utl::error FLW 956 "Unknown reference $reference."
}

foreach input $inputs {
  lassign $input gate pin reference
  [[find_inst $gate] findITerm $pin] connect [reference_net $reference]
}

# Changed and new registers take their data from the copied cones. The old
# data nets of the changed registers are kept for the sweep below.
set old_data {}
foreach target $targets {
  lassign $target name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    lappend old_data [$old getName]
    $iterm disconnect
  }
  $iterm connect [reference_net $reference]
}

# Sweep
# Cells of the old cones that now drive nothing are removed, from the
# registers' old data nets backwards.
proc loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

set removed {}
set pending $old_data
while { [llength $pending] } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if { $net == "NULL" || [loads $net] > 0 } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" } {
    odb::dbNet_destroy $net
    continue
  }
  if { [$driver findITerm CLK] != "NULL" || [[$driver getMaster] isBlock] } {
    continue
  }
  set outputs 0
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net } {
      incr outputs [loads [$iterm getNet]]
    }
  }
  if { $outputs > 0 } {
    continue
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend pending [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
utl::report "ECO sweep: [llength $removed] cells of the old cones removed"
set listing [open $results/eco_removed.txt w]
puts $listing [join [lsort $removed] \n]
close $listing

# Placement
# Each new cell starts at the mean of the cells it connects to, repeated so
# that chains of new gates spread between their ends. Only new cells move.
set new_insts {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_status [$inst getName]] } {
    lappend new_insts $inst
  }
}
set location [dict create]
foreach inst $new_insts {
  dict set location [$inst getName] {}
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour == $inst } {
          continue
        }
        set name [$neighbour getName]
        if { [dict exists $location $name] } {
          set point [dict get $location $name]
          if { $point == {} } {
            continue
          }
        } else {
          set point [centre $neighbour]
        }
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if { [llength $xs] } {
      dict set location [$inst getName] [list [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
        [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]]
    }
  }
}

# A new buffer between two nets of high fanout takes the mean of its driver
# and loads all the same
foreach inst $new_insts {
  if { [dict get $location [$inst getName]] != {} } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if { $name == [$inst getName] } {
        continue
      }
      if { [dict exists $location $name] } {
        set point [dict get $location $name]
      } else {
        set point [centre [$other getInst]]
      }
      if { $point != {} } {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
  }
  if { ![llength $xs] } {
    utl::error FLW 960 "New cell [$inst getName] connects to no placed cell."
  }
  dict set location [$inst getName] [list [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
    [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]]
}

# Clock and scan-enable of each new register from the nearest register of
# its module on the same clock
proc distance { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

foreach flop $flops {
  lassign $flop name master_name peers
  set here [dict get $location $name]
  set best ""
  foreach peer $peers {
    set candidate [find_inst $peer]
    if { [$candidate findITerm SE] == "NULL" } {
      continue
    }
    set span [distance $here [centre $candidate]]
    if { $best == "" || $span < $best_span } {
      set best $candidate
      set best_span $span
    }
  }
  if { $best == "" } {
    utl::error FLW 957 "No scan register beside $name."
  }
  set inst [find_inst $name]
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  utl::report "ECO clock: $name on [[[$best findITerm CLK] getNet] getName] beside [$best getName]"
}

# Scan
# The new registers join the chain of the register block after its register
# nearest to them, in order of a short path from there.
if { [llength $new_flops] } {
  set first [find_inst [lindex $new_flops 0]]
  set here [dict get $location [$first getName]]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match u_regs.* $name] || [$inst findITerm SI] == "NULL" || [lsearch -exact $new_flops $name] >= 0 } {
      continue
    }
    lappend candidates [list [distance $here [centre $inst]] $inst]
  }

  # The next scan input after the anchor, through any buffers on the way
  proc next_scan_input { flop } {
    set nets [list [[$flop findITerm QN] getNet]]
    while { [llength $nets] } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if { [[$iterm getMTerm] getName] == "SI" } {
          return $iterm
        }
        if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} $master] } {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    return ""
  }

  # The anchor is no synchroniser stage, whose first stage must feed only the
  # second, and no chain's last register, whose output goes to a scan port.
  set anchor ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    if { [regexp {_sync\.stage} [$inst getName]] } {
      continue
    }
    set successor [next_scan_input $inst]
    if { $successor != "" && ![regexp {_sync\.stage} [[$successor getInst] getName]] } {
      set anchor $inst
      break
    }
  }
  if { $anchor == "" } {
    utl::error FLW 958 "No register of the register block can take the new registers after it."
  }
  set chain_net [$successor getNet]
  set remaining $new_flops
  set point [centre $anchor]
  while { [llength $remaining] } {
    set best ""
    foreach name $remaining {
      set span [distance $point [dict get $location $name]]
      if { $best == "" || $span < $best_span } {
        set best $name
        set best_span $span
      }
    }
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    set inst [find_inst $best]
    [$inst findITerm SI] connect $chain_net
    set chain_net [reference_net [list new $best QN]]
    set point [dict get $location $best]
    utl::report "ECO scan: $best"
  }
  $successor disconnect
  $successor connect $chain_net
  utl::report "ECO scan: after [$anchor getName], before [[$successor getInst] getName]"
}

# Legal places
# Fillers come out only in the tiles of 12 um by four rows around the new
# cells, which gives the legalizer room beside each one.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr { 12 * [$block getDbUnitsPerMicron] }]
set reach_y [expr { 4 * $row_height }]
set near [dict create]
foreach name [dict keys $location] {
  lassign [dict get $location $name] new_x new_y
  dict set near [expr { $new_x / $reach_x }],[expr { $new_y / $reach_y }] 1
}
set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE_SPACER" } {
    continue
  }
  lassign [centre $inst] x y
  set column [expr { $x / $reach_x }]
  set row [expr { $y / $reach_y }]
  set hit 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      incr hit [dict exists $near [expr { $column + $dx }],[expr { $row + $dy }]]
    }
  }
  if { $hit } {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::report "ECO fillers removed: $fillers"
foreach inst $new_insts {
  lassign [dict get $location [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Cells of the release are locked, and take back their own status after
proc lock_unchanged { locked } {
  global block start_status
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_status $name] } {
      $inst setPlacementStatus [expr { $locked ? "LOCKED" : [dict get $start_status $name] }]
    }
  }
}

lock_unchanged 1
detailed_placement
lock_unchanged 0
check_placement
moved_cells "placement"

# Timing repair on the new cells only
# Every unchanged cell is left alone, so repair adds buffers and sizes the
# new gates but resizes nothing of the release.
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net] } {
    $net setDoNotTouch 1
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
lock_unchanged 1
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
lock_unchanged 0
moved_cells "repair"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Wires of every net whose pins changed are routed again
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::report "ECO nets to route: $rerouted"
set added 0
set listing [open $results/eco_added.txt w]
foreach inst [$block getInsts] {
  if { ![dict exists $start_status [$inst getName]] } {
    puts $listing [$inst getName]
    incr added
  }
}
close $listing
utl::report "ECO cells: $added added, [llength $removed] removed"
orfs_write_db $results/eco_placed.odb

# Held wiring
# The router rewires neighbours of the nets it routes even when their wires
# are FIXED or dont_touch, but it never moves a special net. Every net that
# keeps its wire is made special for the route, with its shapes copied as
# special wires, and takes its own wire back after.
proc hold_wires { } {
  global block
  set held [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire == "NULL" } {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shape_itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shape_itr begin $wire
    while { [$shape_itr next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] $wire
  }
  utl::report "ECO nets held: [dict size $held]"
  return $held
}

proc release_wires { held } {
  global block
  dict for {name wire} $held {
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

# New cells in the way
# A new cell is moved when the held wires shut in its pins or when it sits at
# a violation of its own nets. A copy of its master keeps the old site until
# the route is clean, so that the legalizer takes the cell elsewhere.
proc move_new_cells { names } {
  global block blockers start_status
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst == "NULL" || [dict exists $start_status $name] } {
      utl::error FLW 961 "The held wires shut in $name, a cell of the release."
    }
    set blocker [odb::dbInst_create $block [$inst getMaster] eco_route_block[llength $blockers]]
    $blocker setOrient [$inst getOrient]
    $blocker setLocation {*}[$inst getLocation]
    $blocker setPlacementStatus FIRM
    lappend blockers $blocker
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  lock_unchanged 1
  detailed_placement
  lock_unchanged 0
}

# New cells on the routed nets of each violation, within half a micron
proc cells_at_violations { report } {
  global block start_status
  set unit [$block getDbUnitsPerMicron]
  set margin [expr { $unit / 2 }]
  set names {}
  set violations 0
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {srcs: (.*)} $line -> sources] } {
      set insts {}
      foreach source $sources {
        if { [regexp {^iterm:([^/]+)/} $source -> name] } {
          lappend insts [$block findInst $name]
        } elseif { [regexp {^net:(.+)$} $source -> name] } {
          set net [$block findNet $name]
          if { $net != "NULL" && ![$net isSpecial] } {
            foreach iterm [$net getITerms] {
              lappend insts [$iterm getInst]
            }
          }
        }
      }
    }
    if { ![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1] } {
      continue
    }
    incr violations
    foreach inst $insts {
      if { $inst == "NULL" || [dict exists $start_status [$inst getName]]
           || [string match eco_route_block* [$inst getName]] } {
        continue
      }
      set box [$inst getBBox]
      if { [$box xMax] >= $x0 * $unit - $margin && [$box xMin] <= $x1 * $unit + $margin
           && [$box yMax] >= $y0 * $unit - $margin && [$box yMin] <= $y1 * $unit + $margin } {
        lappend names [$inst getName]
      }
    }
  }
  close $file
  list $violations [lsort -unique $names]
}

# Detailed routing of the nets without wires
# Each trial stops after 12 iterations, by which the violations at cells in
# the way no longer fall. The last route runs to the end.
proc route_open_nets { } {
  global block blockers
  set blockers {}
  set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  for { set round 1 } { $round <= 12 } { incr round } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_args -droute_end_iter 12 } message]
    set route_log [utl::teeStringEnd]
    if { $failed } {
      if { $message ne "DRT-0073" } {
        error $message
      }
      set names [lsort -unique [lmap {match name} [regexp -all -inline {No access point for ([^/ ]+)/} $route_log] { set name }]]
      utl::report "ECO route $round: pins without access on [join $names]"
    } else {
      lassign [cells_at_violations $drc_report] violations names
      utl::report "ECO route $round: $violations violations, new cells moved: [join $names]"
      if { !$violations || ![llength $names] } {
        break
      }
    }
    move_new_cells $names
  }
  foreach blocker $blockers {
    odb::dbInst_destroy $blocker
  }
  detailed_route {*}$route_args
  if { [repair_antennas] } {
    detailed_route {*}$route_args
  }
  set violations [lindex [cells_at_violations $drc_report] 0]
  if { $violations } {
    utl::error FLW 962 "The ECO's route ends with $violations violations."
  }
  set routed 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      incr routed
    }
  }
  utl::report "ECO nets routed: $routed, cells moved for room: [llength $blockers]"
}

# Release 1.1's ECO routes around the released wiring and lets the router
# rewire neighbours, as it was signed off. Later ECOs hold every net whose
# pins did not change.
set hold [expr { [info exists ::env(ECO_HOLD_WIRES)] && $::env(ECO_HOLD_WIRES) }]
if { !$hold } {
  # Detailed routing of the changed nets, around the released wiring
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  if { [repair_antennas] } {
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
} else {
  set held [hold_wires]
  route_open_nets
  release_wires $held

  # Timing repair on the routed wires
  # The detours around the held wires cost the new cones more than their
  # global routes showed. The new cells are repaired on the extracted wires,
  # and only the nets that this changes are routed again, for up to three
  # rounds until the setup margin is met. Timing takes the extracted wires
  # only from a SPEF file.
  proc net_cells { net } {
    set cells {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend cells "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend cells [$bterm getName]
    }
    lsort $cells
  }

  define_process_corner -ext_model_index 0 X
  for { set round 1 } { $round <= 3 } { incr round } {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/eco_route.spef
    read_spef $::env(OBJECTS_DIR)/eco_route.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set slack [sta::worst_slack -max]
    utl::report "ECO repair round $round: worst setup slack $slack"
    if { $slack >= $::env(SETUP_SLACK_MARGIN) } {
      break
    }

    set routed_cells [dict create]
    foreach net [$block getNets] {
      set name [$net getName]
      if { [dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net] } {
        $net setDoNotTouch 1
      } elseif { [$net getWire] != "NULL" } {
        dict set routed_cells $name [net_cells $net]
      }
    }
    foreach inst [$block getInsts] {
      if { [dict exists $start_status [$inst getName]] } {
        $inst setDoNotTouch 1
      }
    }
    lock_unchanged 1
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    detailed_placement
    lock_unchanged 0
    foreach inst [$block getInsts] {
      $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
      $net setDoNotTouch 0
    }
    moved_cells "repair on routed wires"
    set rerouted 0
    foreach net [$block getNets] {
      set name [$net getName]
      if { [dict exists $routed_cells $name] && [dict get $routed_cells $name] ne [net_cells $net] } {
        if { [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
      }
    }
    utl::report "ECO nets to route again: $rerouted"

    set held [hold_wires]
    route_open_nets
    release_wires $held
  }
  if { [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] } {
    utl::error FLW 963 "The ECO leaves antenna violations."
  }
}

# Wiring of the release
set rewired {}
dict for {name wiring} $start_wiring {
  set net [$block findNet $name]
  if { $net != "NULL" && [dict get $start_pins $name] eq [net_pins $net] && [net_wiring $net] ne $wiring } {
    lappend rewired $name
  }
}
utl::report "ECO check after routing: [llength $rewired] nets of the release rewired [lrange $rewired 0 4]"
if { $hold && [llength $rewired] } {
  utl::error FLW 964 "The ECO rewired [llength $rewired] nets of the release."
}

# Fill, and the database for the final stage
filler_placement -prefix ${prefix}FILLER_ $::env(FILL_CELLS)
check_placement
if { [moved_cells "routing and fill"] } {
  utl::error FLW 959 "The ECO moved or changed cells of the release."
}
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
