#!/usr/bin/env python3
"""Write stand-alone hand-off SDC files, one for each mode and corner of the routed block."""

import argparse
import concurrent.futures
import hashlib
import os
import subprocess
import sys
import tempfile
from pathlib import Path

# Runs in openroad with the cell and SRAM LEFs read, so that the port budgets
# leave out the SRAM clock pins exactly as in sign-off. Every statement of the
# source file is run as it is. Comments are copied, Tcl variables are written
# out as the objects they hold, and the sourced arrival procedures become a
# plain set_propagated_clock.
RUN = r"""
suppress_message STA 1212
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

namespace eval handoff {
    variable queries {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
        LibertyCell get_lib_cells}
    variable constraints {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_case_analysis set_timing_derate set_driving_cell
        set_drive set_input_transition set_load set_input_delay set_output_delay set_max_delay
        set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
        set_max_transition set_max_capacitance set_max_fanout set_clock_sense set_sense
        set_clock_gating_check set_min_pulse_width set_max_time_borrow set_logic_zero set_logic_one
        set_units group_path}
    variable allowed {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs
        all_outputs all_clocks all_registers}

    proc kind {value} {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $value -> kind]} { return $kind }
        return ""
    }

    proc word {text} {
        if {[regexp {^[-\w.:/*]+$} $text]} { return $text }
        if {[regexp {[{}\\]} $text]} { error "cannot write '$text' as one word" }
        return "{$text}"
    }

    proc query {kind names} {
        variable queries
        if {![dict exists $queries $kind]} { error "no query for objects of kind $kind" }
        foreach name $names {
            if {[regexp {[\s{}\\]} $name]} { error "cannot write the name '$name'" }
        }
        return "\[[dict get $queries $kind] [expr {[llength $names] == 1 ? [word [lindex $names 0]] : "{[join $names]}"}]\]"
    }

    # One variable as the words of a plain SDC line
    proc render {name expand} {
        if {![info exists ::$name]} { error "the variable $name is not set" }
        set value [set ::$name]
        if {$expand} {
            return [join [lmap element $value {
                set kind [kind $element]
                expr {$kind eq "" ? [word $element] : [query $kind [list [get_full_name $element]]]}
            }]]
        }
        set kinds [lsort -unique [lmap element $value { kind $element }]]
        if {$kinds eq {{}}} { return [word $value] }
        if {[llength $kinds] != 1} { error "the variable $name mixes objects and words" }
        return [query [lindex $kinds 0] [lmap element $value { get_full_name $element }]]
    }

    proc resolve {statement} {
        variable allowed
        set text ""
        set rest $statement
        while {[regexp -indices {(\{\*\})?\$(?:::)?(\w+)} $rest match expand name]} {
            append text [string range $rest 0 [lindex $match 0]-1]
            append text [render [string range $rest {*}$name] [expr {[lindex $expand 0] >= 0}]]
            set rest [string range $rest [lindex $match 1]+1 end]
        }
        append text $rest
        foreach {- command} [regexp -all -inline {\[\s*([A-Za-z_]\w*)} $statement] {
            if {$command ni $allowed} { error "\[$command ...\] is not plain SDC" }
        }
        return $text
    }

    proc comment {target text} {
        foreach line [split $text \n] { puts $target [string trimright "# $line"] }
    }
}

set source [open $::env(HANDOFF_SDC)]
set target [open $::env(HANDOFF_BODY) w]
set statement ""
set number 0
foreach line [split [read $source] \n] {
    incr number
    append statement $line \n
    if {![info complete $statement]} continue
    set trimmed [string trim $statement]
    set statement ""
    regexp {^(\S+)} $trimmed -> command
    if {$trimmed eq ""} {
        puts $target ""
    } elseif {[string index $trimmed 0] eq "#"} {
        puts $target $trimmed
    } elseif {$command eq "source"} {
        if {[file tail [lindex $trimmed end]] ne "sdc.tcl"} { error "line $number: cannot write out a sourced file" }
        uplevel #0 $trimmed
        handoff::comment $target "The tree is built. Every budget counts from the register clock pin nearest\nits clock's mean arrival at this corner, named in -reference_pin."
        puts $target "set_propagated_clock \[all_clocks\]"
    } elseif {$command eq "set"} {
        uplevel #0 $trimmed
        regexp {^set\s+(\S+)} $trimmed -> name
        set value [set ::$name]
        set at [lsearch -exact $value -reference_pin]
        if {$at < 0 && [string match *at_mean_arrival* $trimmed]} {
            error "line $number: at_mean_arrival gave no reference pin"
        }
        if {$at >= 0} {
            set clock [lindex $value [lsearch -exact $value -clock]+1]
            set pin [get_full_name [lindex $value $at+1]]
            set mean [format %.1f [mean_clock_arrival $clock]]
            handoff::comment $target "Reference $pin, nearest the mean arrival of $clock ($mean ps)"
            puts stderr "reference $clock $pin $mean"
        }
    } elseif {$command in $handoff::constraints} {
        if {[catch { puts $target [handoff::resolve $trimmed] } message]} { error "line $number: $message" }
        uplevel #0 $trimmed
    } else {
        error "line $number: $command is not an SDC command"
    }
}
close $target
"""

KITS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODE_NAMES = {"func": "functional mode", "shift": "scan shift mode"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def generate(job, args, script):
    mode, sdc, corner, libs = job
    out = Path(args.out) / f"{args.top}_{mode}_{corner}.sdc"
    out.unlink(missing_ok=True)
    body = out.with_suffix(".body")
    log = Path(args.logs) / f"handoff_sdc_{mode}_{corner}.log"
    env = dict(os.environ, HANDOFF_LEFS=" ".join(args.lefs), HANDOFF_LIBS=" ".join(libs),
               HANDOFF_NETLIST=args.netlist, HANDOFF_TOP=args.top,
               HANDOFF_SPEF=str(Path(args.spef_dir) / f"{args.top}_{corner}.spef"),
               HANDOFF_SDC=sdc, HANDOFF_BODY=str(body))
    with log.open("w") as handle:
        try:
            run = subprocess.run([args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                 env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            failed = run.returncode != 0
        except subprocess.TimeoutExpired:
            failed = True
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if failed or errors or not body.is_file():
        body.unlink(missing_ok=True)
        return mode, corner, None, (errors or text.splitlines()[-5:] or ["no output"])
    references = [line.split()[1:] for line in text.splitlines() if line.startswith("reference ")]
    spef = Path(env["HANDOFF_SPEF"])
    header = [
        f"# Generated by scripts/write_handoff_sdc.py, do not edit",
        f"# Constraints: {sdc} (sha256 {digest(sdc)}), {MODE_NAMES.get(mode, mode)}",
        f"# Layout: {Path(args.layout).name} (sha256 {digest(args.layout)}), timed at the {corner} corner "
        f"({KITS.get(corner, corner)})",
        f"# with {Path(args.netlist).name} and {spef.name} (sha256 {digest(spef)})",
        "# The reference pins below belong to this layout and corner only.",
    ]
    out.write_text("\n".join(header) + "\n\n" + body.read_text())
    body.unlink()
    return mode, corner, references, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"),
                        help="a mode and its sign-off constraints")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME LIB",
                        help="a corner and its Liberty files")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--netlist", required=True, help="the delivered netlist")
    parser.add_argument("--spef-dir", required=True, help="folder of TOP_CORNER.spef")
    parser.add_argument("--layout", required=True, help="the routed DEF, named in each header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    for path in [args.netlist, args.layout, *args.lefs] + [sdc for _, sdc in args.mode]:
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            return 1
    Path(args.out).mkdir(parents=True, exist_ok=True)
    Path(args.logs).mkdir(parents=True, exist_ok=True)

    jobs = [(mode, sdc, corner[0], corner[1:]) for mode, sdc in args.mode for corner in args.corner]
    failed = 0
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(RUN)
        script.flush()
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            for mode, corner, references, errors in pool.map(lambda job: generate(job, args, script.name), jobs):
                if errors:
                    failed += 1
                    print(f"FAIL {mode}.{corner}: {errors[0]}")
                else:
                    pins = ", ".join(f"{clock} {pin}" for clock, pin, _ in references)
                    print(f"ok   {mode}.{corner}: {args.top}_{mode}_{corner}.sdc, {pins}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
