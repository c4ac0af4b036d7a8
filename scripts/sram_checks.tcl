# Setup and hold values at the SRAM pins, as the constraints give them and as
# the SRAM views give them
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
foreach sdc $::env(CHECK_SDC) { read_sdc $sdc }

set macros {fakeram_256x64 fakeram7_64x28}
set pins {we_in ce_in addr_in[0] wd_in[0]}
set work $::env(CHECK_OUT)
set table [open $work.tsv w]
puts $table "macro\tpin\tcheck\tview_ps\tconstrained_ps"

# One check value from a path report
proc check_value {pin delay file} {
  report_checks -to $pin -path_delay $delay -format full -digits 3 > $file
  set report [open $file]
  set text [read $report]
  close $report
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $text -> value]} {
    return [expr {abs($value)}]
  }
  return ""
}

# Constrained values first, then with the check derate of the SRAMs set to 1
foreach pass {constrained view} {
  if {$pass eq "view"} {
    foreach macro $macros {
      set_timing_derate -early 1.0 -cell_check [get_lib_cells */$macro]
      set_timing_derate -late 1.0 -cell_check [get_lib_cells */$macro]
    }
  }
  foreach macro $macros {
    set instance [lindex [get_cells -hierarchical -filter "ref_name == $macro"] 0]
    if {$instance eq ""} { error "no instance of $macro" }
    foreach name $pins {
      set pin [get_pins [get_full_name $instance]/$name]
      foreach {check delay} {setup max hold min} {
        set value($pass,$macro,$name,$check) [check_value $pin $delay $work.$pass.rpt]
      }
    }
  }
}

foreach macro $macros {
  foreach name $pins {
    foreach check {setup hold} {
      puts $table "$macro\t$name\t$check\t$value(view,$macro,$name,$check)\t$value(constrained,$macro,$name,$check)"
    }
  }
}
close $table
