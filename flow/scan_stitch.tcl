# Scan chains stitched by location after the first global placement

set db [ord::get_db]
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc clock_root { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc pin_centre { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Stitch units by clock
# The two stages of a synchroniser go into a chain as one unit, first stage
# ahead, so that its first stage feeds nothing but its second stage.
set units [dict create core_clk {} pix_clk {} ring_clk {}]
set stages [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^(.+_sync)\.stage\\?\[(\d+)\\?\]} $name -> synchroniser stage] } {
    dict lappend stages $synchroniser [list $stage $inst]
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if { ![dict exists $units $clock] } {
    lappend unclocked $name
    continue
  }
  dict lappend units $clock [list {*}[centre $inst] [list $inst]]
}
dict for {synchroniser flops} $stages {
  set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
  set clock [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
  if { ![dict exists $units $clock] } {
    lappend unclocked $synchroniser
    continue
  }
  dict lappend units $clock [list {*}[centre [lindex $flops 0]] $flops]
}
if { [llength $unclocked] } {
  utl::error FLW 930 "Scan flops without a clock port: [lrange $unclocked 0 4]"
}

# Order within a strip
# Each chain runs up one half of its strip and down the other, so that both
# of its ends lie near the scan pins on the south edge. Rows are taken in
# bands of eight, left to right and back.
set band [expr { 8 * $row_height }]
proc snake { units band upward } {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set level [expr { int($y / $band) }]
    set across [expr { ($level % 2) ? -$x : $x }]
    lappend keyed [list [expr { $upward ? $level : -$level }] $across $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lindex $entry 2
  }
}

proc u_path { units band from_west } {
  set units [lsort -real -index 0 $units]
  set half [expr { [llength $units] / 2 }]
  set west [lrange $units 0 [expr { $half - 1 }]]
  set east [lrange $units $half end]
  if { $from_west } {
    concat [snake $west $band 1] [snake $east $band 0]
  } else {
    concat [snake $east $band 1] [snake $west $band 0]
  }
}

# Chains 0 to 13 on core_clk, in strips of equal count from west to east,
# each strip given to the chain whose pins lie furthest west among the rest
set core_chains {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
  set pin_x [expr { ([lindex [pin_centre "scan_in\[$chain\]"] 0] \
    + [lindex [pin_centre "scan_out\[$chain\]"] 0]) / 2 }]
  lappend core_chains [list $chain $pin_x]
}
set core_chains [lsort -real -index 1 $core_chains]

set core_units [lsort -real -index 0 [dict get $units core_clk]]
set count [llength $core_units]
set order [dict create]
foreach entry $core_chains strip {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
  set chain [lindex $entry 0]
  set first [expr { $count * $strip / 14 }]
  set last [expr { $count * ($strip + 1) / 14 - 1 }]
  set from_west [expr { [lindex [pin_centre "scan_in\[$chain\]"] 0] \
    <= [lindex [pin_centre "scan_out\[$chain\]"] 0] }]
  dict set order $chain [u_path [lrange $core_units $first $last] $band $from_west]
}

# Chain 14 on pix_clk, chain 15 on ring_clk
foreach {chain clock} {14 pix_clk 15 ring_clk} {
  set from_west [expr { [lindex [pin_centre "scan_in\[$chain\]"] 0] \
    <= [lindex [pin_centre "scan_out\[$chain\]"] 0] }]
  dict set order $chain [u_path [dict get $units $clock] $band $from_west]
}

# Chain ends
# In functional mode scan_out follows the last flop of its chain, so each chain
# ends on a flop that its domain's reset clears. Of the units whose last flop
# takes its D input from the output stage of its domain's reset synchroniser,
# and from neither an SRAM nor a register of another clock, the one that adds
# the least scan wire moves to the end. A synchroniser's first stage is never
# the last of its unit.
#
# The search looks back SCAN_RESET_LEVELS gates from the D input (8 unless the
# settings say otherwise), since a netlist timed at a shorter period can buffer
# the reset one level deeper.
set ::reset_levels [expr { [info exists ::env(SCAN_RESET_LEVELS)] ? $::env(SCAN_RESET_LEVELS) : 8 }]
proc fanin_registers { iterm levels } {
  set registers {}
  set seen [dict create]
  set nets [list [$iterm getNet]]
  for { set level 0 } { $level < $levels && [llength $nets] } { incr level } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set inst [$driver getInst]
        if { [$inst findITerm CLK] != "NULL" || [[$inst getMaster] isBlock] } {
          lappend registers $inst
          continue
        }
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  lsort -unique $registers
}

proc cleared_by_reset { flop clock } {
  set reset 0
  foreach register [fanin_registers [$flop findITerm D] $::reset_levels] {
    if { [[$register getMaster] isBlock] } {
      return 0
    }
    if { [clock_root [[$register findITerm CLK] getNet]] != $clock } {
      return 0
    }
    if { [regexp {^\\?u_[a-z]+_reset_sync\.assert_sync} [$register getName]] } {
      set reset 1
    }
  }
  return $reset
}

proc distance { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

set bare_chains {}
dict for {chain chain_units} $order {
  set clock [clock_root [[[lindex $chain_units 0 2 0] findITerm CLK] getNet]]
  set points [list [pin_centre "scan_in\[$chain\]"]]
  foreach unit $chain_units {
    lappend points [lrange $unit 0 1]
  }
  set last [lindex $points end]
  set pin [pin_centre "scan_out\[$chain\]"]

  # Scan wire that each unit would add at the end, taken out where it is
  set costs {}
  for { set index 0 } { $index < [llength $chain_units] - 1 } { incr index } {
    lassign [lrange $points $index [expr { $index + 2 }]] before here after
    lappend costs [list [expr { [distance $before $after] - [distance $before $here] \
      - [distance $here $after] + [distance $last $here] + [distance $here $pin] \
      - [distance $last $pin] }] $index]
  }
  lappend costs [list 0 [expr { [llength $chain_units] - 1 }]]

  set end ""
  foreach entry [lsort -integer -index 0 $costs] {
    lassign $entry added index
    if { [cleared_by_reset [lindex $chain_units $index 2 end] $clock] } {
      set end $index
      break
    }
  }
  if { $end == "" } {
    lappend bare_chains $chain
    continue
  }
  set unit [lindex $chain_units $end]
  dict set order $chain [linsert [lreplace $chain_units $end $end] end $unit]
  utl::report [format "Scan chain %2d: ends on %s, for %.1f um more scan wire" \
    $chain [[lindex $unit 2 end] getName] [ord::dbu_to_microns $added]]
}

# A chain that lies wholly among flops without a reset, such as the request
# rings' SRAM-fed entries, takes the nearest suitable unit of another chain of
# its clock, other than that chain's end.
foreach chain $bare_chains {
  set chain_units [dict get $order $chain]
  set clock [clock_root [[[lindex $chain_units 0 2 0] findITerm CLK] getNet]]
  set pin [pin_centre "scan_out\[$chain\]"]
  set offers {}
  dict for {donor donor_units} $order {
    if { $donor == $chain || [lsearch $bare_chains $donor] >= 0 } {
      continue
    }
    if { [clock_root [[[lindex $donor_units 0 2 0] findITerm CLK] getNet]] != $clock } {
      continue
    }
    for { set index 0 } { $index < [llength $donor_units] - 1 } { incr index } {
      lappend offers [list [distance [lrange [lindex $donor_units $index] 0 1] $pin] $donor $index]
    }
  }
  set taken ""
  foreach offer [lsort -integer -index 0 $offers] {
    lassign $offer reach donor index
    set unit [lindex [dict get $order $donor] $index]
    if { [cleared_by_reset [lindex $unit 2 end] $clock] } {
      set taken $offer
      break
    }
  }
  if { $taken == "" } {
    utl::error FLW 932 "Scan chain $chain has no flop with a synchronous reset to end on."
  }
  dict set order $donor [lreplace [dict get $order $donor] $index $index]
  dict set order $chain [linsert $chain_units end $unit]
  utl::report [format "Scan chain %2d: ends on %s of chain %d, %.1f um from scan_out" \
    $chain [[lindex $unit 2 end] getName] $donor [ord::dbu_to_microns $reach]]
}

# Stitching
set core [$block getCoreArea]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set ::used_ties {}

proc port_buffer { master name x y } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc feed_scan_input { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    lappend ::used_ties $old
  }
  $iterm connect $net
}

foreach chain [lsort -integer [dict keys $order]] {
  set chain_units [dict get $order $chain]
  set flops [concat {*}[lmap unit $chain_units { lindex $unit 2 }]]
  if { ![llength $flops] } {
    utl::error FLW 931 "Scan chain $chain has no flops."
  }

  # scan_in through a buffer at the pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  lassign [pin_centre "scan_in\[$chain\]"] x y
  set head [port_buffer $buffer "scan_in_buffer_$chain" $x [$core yMin]]
  [$head findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$head findITerm Y] connect $previous

  foreach flop $flops {
    feed_scan_input [$flop findITerm SI] $previous
    set previous [output_net $flop QN]
  }

  # The RTL ties scan_out low, so the tie gives way to the chain's end
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    lappend ::used_ties $port_net
    $iterm disconnect
  }
  lassign [pin_centre "scan_out\[$chain\]"] x y
  set tail [port_buffer $buffer "scan_out_buffer_$chain" $x [$core yMin]]
  [$tail findITerm A] connect $previous
  [$tail findITerm Y] connect $port_net

  set clock [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
  utl::report [format "Scan chain %2d: %s, %4d flops, from %s to %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Ties left without a load
set removed 0
foreach net [lsort -unique $::used_ties] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match TIE* $master] } {
    continue
  }
  set output [$inst findITerm [expr { [string match TIEHI* $master] ? "H" : "L" }]]
  if { [$output getNet] == "NULL" } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
global_connect
utl::report "Scan chains: [dict size $order] stitched, $removed tie cells removed"
