# SRAM leaf buffers, constraints again, timing repair

source [file join [file dirname [info script]] stage_summary.tcl]
set block [ord::get_db_block]

# Leaf nets of the core_clk tree that no clock gate lies behind
proc ungated_core_clock { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [expr { [$bterm getName] == "core_clk" }]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [string match SDFH* [[[$iterm getInst] getMaster] getName]]
               && [[$iterm getMTerm] getName] == "CLK" } {
      incr flops
    }
  }
  if { $flops == 0 || $driver == "" || ![ungated_core_clock $net] } {
    continue
  }
  lassign [$driver getAvgXY] found x y
  if { $found } {
    lappend leaves [list $net $x $y]
  }
}

# Each SRAM gets a leaf buffer of its own beside the nearest leaf buffer of
# the register tree, driven from the same net, so that it is clocked with the
# head buffers in its channel. Its clock pin is 25 fF, as much as a whole
# leaf of registers: hung on a register leaf it slowed that leaf's edges to
# 91 ps at the slow corner.
set sram_buffers 0
foreach name $::sram_clocks {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 940 "No leaf of the core_clk tree to clock $name."
  }
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      set sibling [$iterm getInst]
    }
  }

  # The buffer stands in the channel, just clear of the 2 um halo
  set box [$sram getBBox]
  set outward [expr { $x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1 }]
  set buffer_x [expr { $x + $outward * [ord::microns_to_dbu 2.5] }]
  set buffer [odb::dbInst_create $block [$sibling getMaster] "sram_clock_buffer_$sram_buffers"]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_clock_$sram_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr sram_buffers
  utl::report [format "Clock tree: %s on a %s beside %s" $name [[$sibling getMaster] getName] [$sibling getName]]
}
global_connect

# Port budgets count from the mean clock arrival at the port registers, which
# exists only now.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_summary "clock tree, before repair"

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_summary "clock tree"

write_def $::env(RESULTS_DIR)/4_cts.def
