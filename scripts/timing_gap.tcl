# Setup gap by path group, at the slow corner
#
# Sorts every failing setup endpoint into a group: the start and end unit
# (the instance's top-level name, or "port") and the clocks. Prints one line
# a group (endpoints, worst and total slack) and the worst path of each of
# the worst groups in full.
#
# On a routed layout (GAP_NETLIST set) the script reads the netlist, its
# extracted parasitics and a mode's constraints in sta. In a layout session
# (GAP_STAGE set, the flow's load script) it loads that stage's database and
# estimates the wires from the global routes, or from placement before them.
#
# Environment: GAP_NETLIST, GAP_SPEF, GAP_SDC, GAP_LIBS (space separated) and
# GAP_TOP, or GAP_STAGE; GAP_OUT (report file), GAP_PATHS (groups in full).

if { [info exists ::env(GAP_STAGE)] } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(GAP_STAGE).odb $::env(GAP_STAGE).sdc
  if { [grt::have_routes] } {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
} else {
  foreach lib $::env(GAP_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(GAP_NETLIST)
  link_design $::env(GAP_TOP)
  read_spef $::env(GAP_SPEF)

  # Port budgets count from the mean clock arrival of the built tree
  set ::clock_tree_built 1
  read_sdc $::env(GAP_SDC)
  set_propagated_clock [all_clocks]
}

proc unit_of { pin } {
  if { [get_property $pin is_port] } {
    return "port"
  }
  set name [get_full_name $pin]
  return [lindex [split $name ./] 0]
}

# Worst end of each path group, failing or not
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $::env(GAP_OUT)

set out [open $::env(GAP_OUT) a]
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0.0]
array set count {}
array set worst {}
array set total {}
array set example {}
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set from_clock [get_property $path_end startpoint_clock]
  set to_clock [get_property $path_end endpoint_clock]
  set key [format "%s -> %s (%s -> %s)" [unit_of $start] [unit_of $end] \
    [expr { $from_clock == "NULL" || $from_clock == "" ? "none" : [get_name $from_clock] }] \
    [expr { $to_clock == "NULL" || $to_clock == "" ? "none" : [get_name $to_clock] }]]
  if { ![info exists count($key)] } {
    set count($key) 0
    set total($key) 0.0
    set worst($key) 1e9
  }
  incr count($key)
  set total($key) [expr { $total($key) + $slack }]
  if { $slack < $worst($key) } {
    set worst($key) $slack
    set example($key) [list [get_full_name $start] [get_full_name $end]]
  }
}

set keys [lsort -command { apply { {a b} { expr { $::worst($a) < $::worst($b) ? -1 : 1 } } } } [array names count]]
puts $out [format "%-70s %9s %10s %11s" "group (start unit -> end unit, clocks)" "endpoints" "worst ps" "total ps"]
set all 0
foreach key $keys {
  puts $out [format "%-70s %9d %10.1f %11.1f" $key $count($key) [expr { $worst($key) }] [expr { $total($key) }]]
  incr all $count($key)
}
puts $out "failing setup endpoints: $all"
puts $out ""
set shown 0
foreach key $keys {
  if { $shown >= $::env(GAP_PATHS) } {
    break
  }
  lassign $example($key) from to
  puts $out "== $key"
  close $out
  if { [string match "port" [lindex $key 0]] } {
    report_checks -path_delay max -from [get_ports $from] -to [expr { [llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to] }] \
      -fields {slew cap fanout} -digits 1 >> $::env(GAP_OUT)
  } else {
    report_checks -path_delay max -from [get_pins $from] -to [expr { [llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to] }] \
      -fields {slew cap fanout} -digits 1 >> $::env(GAP_OUT)
  }
  set out [open $::env(GAP_OUT) a]
  incr shown
}
close $out
