# Synthesis of Dalby-DFS on the seven-layer ASAP7 copy, slow corner
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# Standard cells at SS in three Vt flavours. The first file read sets the
# units (ps, fF), so the SRAM views in ns come last.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# SRAM macros, typical view only
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

# Wires of the reduced stack
read_lef $platform/lef/asap7_tech_7m.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
flow_source $platform/setRC.tcl

# Cells kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, and the negative-edge and latch
# cells have no place in this design. Scan flops come in at layout, where
# each DFFHQN is swapped for the SDFH of its size. The sub-x1 cells crowd M1
# pin access.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers as written
# Every register keeps its name, value and polarity, so that the sign-off
# comparison with the RTL and the scan swap find them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
if {$::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}
set parameters {}
if {[info exists ::env(WINDOW_DEPTH)] && $::env(WINDOW_DEPTH) ne ""} {
    lappend parameters -parameter WINDOW_DEPTH=$::env(WINDOW_DEPTH)
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
link_design $top

# Instantiated clock gates stay, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Reset synchronisers kept as written
# At 1000 ps synthesis folded the test bypass of a synchroniser's output into
# the logic behind it, where the raw reset pin then reached thousands of
# flops and clock gates with test_mode low. The gated pin (test_release) stays
# a net of its own where the build asks for it (SYNTH_KEEP_RESET_SYNC), which
# leaves the releases built at 1111 ps as they were.
if {[info exists ::env(SYNTH_KEEP_RESET_SYNC)] && $::env(SYNTH_KEEP_RESET_SYNC) ne ""} {
    # The ring node's copy of the core reset shares the core's net
    set bypass [get_nets -hierarchical *_reset_sync.test_release]
    if {[llength $bypass] != 3} {
        error "expected the test bypass of three reset pins, found [llength $bypass]"
    }
    set_dont_touch $bypass
}

# A unit alone is timed at the core period on each of its clock ports
if {$::env(SYNTH_SDC) ne ""} {
    read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
} else {
    foreach port [get_ports *clk] {
        create_clock -name [get_name $port] -period 1111 $port
    }
}

synthesize -effort medium -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_memories > $out/memories.rpt
