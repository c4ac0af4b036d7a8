#!/usr/bin/env python3
"""Compares the port arcs of the block's timing model with flat timing of the routed netlist."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Port groups: clock, direction and the ports as get_ports takes them
GROUPS = [
    ("mc_evt_*", "core_clk", "in", "mc_evt_*"),
    ("mc_cmd_ready", "core_clk", "in", "mc_cmd_ready"),
    ("mc_cmd_*", "core_clk", "out", "mc_cmd_valid mc_cmd_data[*]"),
    ("dp_*", "pix_clk", "in", "dp_*"),
]
ARCS = {"in": ("setup", "hold"), "out": ("clock to output, max", "clock to output, min")}

# Largest gap in ps, about twice what the models' straight-line interpolation
# between their load points can cost at 5 fF
TOLERANCE = 2.0
TIMEOUT = 1800

# Worst slack of every port bit, the same on both sides
QUERY = """
set_cmd_units -time ps -capacitance fF
foreach {group clock direction pattern} {%(groups)s} {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    foreach delay {max min} {
      if { $direction eq "in" } {
        set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay]
      } else {
        set paths [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay]
      }
      if { [llength $paths] } {
        puts "arc $name $delay [get_property [lindex $paths 0] slack]"
      } else {
        puts "arc $name $delay none"
      }
    }
    %(fanout)s
  }
}
foreach clock [all_clocks] {
  puts "period [get_name $clock] [get_property $clock period]"
}
puts "end"
"""

# A port whose net cannot be found counts as loaded
FANOUT = (
    "set net [get_nets -quiet $name]\n"
    '    puts "fanout $name [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : -1}]"')


def boundary(sdc):
    """Clocks, derates and output load from the functional constraints, one line each."""
    text = sdc.read_text()
    clocks = re.findall(r"^create_clock\b.*$", text, re.M)
    derates = re.findall(r"^set_timing_derate\b.*$", text, re.M)
    loads = re.findall(r"^set_load\b.*\[all_outputs\]\s*$", text, re.M)
    return clocks, derates, loads


def wrapper(netlist, top):
    """A top that instantiates the block with every port wired to its own port."""
    text = netlist.read_text()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        return None
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", module.group(1), re.M)
    if not ports:
        return None
    names = [name for _, _, name in ports]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_sta(sta, script, folder, name):
    """Runs one sta session and returns its answers, or an error."""
    path = folder / f"{name}.tcl"
    path.write_text(script)
    log = folder / f"{name}.log"
    try:
        run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(path)],
                             capture_output=True, text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    log.write_text(run.stdout + run.stderr)
    errors = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith("Error")]
    if run.returncode != 0 or errors:
        return None, errors[0] if errors else f"exit code {run.returncode}, see {log}"
    answers = {"arcs": {}, "fanout": {}, "periods": {}, "end": False}
    for line in run.stdout.splitlines():
        words = line.split()
        if not words or words[0] not in ("arc", "fanout", "period", "end"):
            continue
        try:
            if words[0] == "arc" and len(words) == 4:
                answers["arcs"][(words[1], words[2])] = None if words[3] == "none" else float(words[3])
            elif words[0] == "fanout" and len(words) == 3:
                answers["fanout"][words[1]] = int(words[2])
            elif words[0] == "period" and len(words) == 3:
                answers["periods"][words[1]] = float(words[2])
            elif words == ["end"]:
                answers["end"] = True
            else:
                return None, f"unparsed line in {log}: {line}"
        except ValueError:
            return None, f"unparsed line in {log}: {line}"
    if not answers["end"]:
        return None, f"the session ended early, see {log}"
    return answers, ""


def arc_value(direction, delay, slack, period):
    """An arc's value from its worst slack, with zero port delays and no uncertainty."""
    if slack is None:
        return None
    if direction == "in":
        return period - slack if delay == "max" else -slack
    return period - slack if delay == "max" else slack


def pattern_regex(pattern):
    """The bits of a get_ports pattern, as a regular expression over sta's port names."""
    words = [re.escape(word).replace(r"\*", ".*") for word in pattern.split()]
    return "|".join(f"(?:{word})" for word in words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="cell and SRAM libraries of the corner")
    parser.add_argument("--model", help="timing model to check, by default the corner's one in the views")
    parser.add_argument("--groups", nargs="+", help="port groups to compare, by default all")
    parser.add_argument("--block-derate", action="store_true",
                        help="derate the model's delay arcs as the block's cells, not its checks")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        top = json.loads(Path(args.design).read_text())["top"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL inputs: {args.design}: {error}")
        return 1
    model = Path(args.model) if args.model else views / f"{top}_{args.corner}.lib"
    netlist = views / f"{top}.v"
    spef = views / f"{top}_{args.corner}.spef"
    sdc = views / f"{top}_func.sdc"
    inputs = [model, netlist, spef, sdc] + [Path(lib) for lib in args.libs]
    missing = [str(path) for path in inputs if not path.is_file() or not path.stat().st_size]
    if missing:
        print(f"FAIL inputs: missing or empty {' '.join(missing)}")
        return 1
    groups = [group for group in GROUPS if not args.groups or group[0] in args.groups]
    unknown = sorted(set(args.groups or []) - {group[0] for group in GROUPS})
    if unknown or not groups:
        print(f"FAIL inputs: no port group {' '.join(unknown) or 'chosen'}")
        return 1

    clocks, derates, loads = boundary(sdc)
    if len(clocks) != 3 or not derates or len(loads) != 1:
        print(f"FAIL inputs: {sdc} gives {len(clocks)} clocks, {len(derates)} derates, {len(loads)} output loads")
        return 1
    text = wrapper(netlist, top)
    if text is None:
        print(f"FAIL inputs: no module {top} with ports in {netlist}")
        return 1
    (work / "wrapper.v").write_text(text)

    # Zero port delays and no uncertainty
    table = " ".join(f"{{{name}}} {clock} {direction} {{{pattern}}}" for name, clock, direction, pattern in groups)
    delays = []
    for _, clock, direction, pattern in groups:
        command = "set_input_delay" if direction == "in" else "set_output_delay"
        delays.append(f"{command} 0 -clock {clock} [get_ports {{{pattern}}}]")
    common = "\n".join(clocks + loads + delays) + "\nset_propagated_clock [all_clocks]\n"

    # Flat netlist with the corner's parasitics and the block's derates
    flat = "\n".join(f"read_liberty {{{lib}}}" for lib in args.libs)
    flat += f"\nread_verilog {{{netlist}}}\nlink_design {top}\nread_spef {{{spef}}}\n"
    flat += common + "\n".join(derates) + "\n"
    flat += QUERY % {"groups": table, "fanout": FANOUT}

    # Model as a cell under a wrapper, ideal boundary
    # Propagated clocks put the edge at the model's clock pin. With an ideal
    # clock, sta takes the edge to be at the registers inside and moves the pin
    # earlier by the model's clock tree delay.
    wrapped = f"read_liberty {{{model}}}\nread_verilog {{{work / 'wrapper.v'}}}\nlink_design {top}_wrapper\n"
    wrapped += common
    if args.block_derate:
        cell_derates = [line for line in derates if re.fullmatch(r"set_timing_derate\s+-(early|late)\s+[\d.]+"
                                                                 r"\s+-cell_delay\s*", line)]
        if len(cell_derates) != 2:
            print(f"FAIL inputs: {sdc} gives {len(cell_derates)} cell derates for the whole design, not 2")
            return 1
        wrapped += "".join(f"{line} [get_cells u_block]\n" for line in cell_derates)
    wrapped += QUERY % {"groups": table, "fanout": ""}

    sides = {}
    for side, script in (("model", wrapped), ("flat", flat)):
        answers, error = run_sta(args.sta, script, work, f"{args.corner}_{side}")
        if answers is None:
            print(f"FAIL {args.corner}.{side}: {error}")
            return 1
        sides[side] = answers
    periods = sides["flat"]["periods"]
    if periods != sides["model"]["periods"]:
        print(f"FAIL {args.corner}.clocks: the two sides differ, {periods} and {sides['model']['periods']}")
        return 1

    # Compare bit by bit, report each port by its worst bit
    failed = []
    rows = []
    for name, clock, direction, pattern in groups:
        match = pattern_regex(pattern)
        bits = sorted({bit for bit, _ in sides["flat"]["arcs"] if re.fullmatch(match, bit)})
        if not bits:
            failed.append(f"{args.corner}.{name}")
            print(f"FAIL {args.corner}.{name}: no port matches")
            continue
        for port in sorted({bit.split("[")[0] for bit in bits}):
            port_bits = [bit for bit in bits if bit.split("[")[0] == port]
            for delay, arc in zip(("max", "min"), ARCS[direction]):
                label = f"{args.corner}.{port}.{re.sub(r'[ ,]+', '_', arc)}"
                model_values, flat_values, lacking, loaded = {}, {}, [], []
                for bit in port_bits:
                    model_value = arc_value(direction, delay, sides["model"]["arcs"].get((bit, delay)), periods[clock])
                    flat_value = arc_value(direction, delay, sides["flat"]["arcs"].get((bit, delay)), periods[clock])
                    if model_value is not None:
                        model_values[bit] = model_value
                    if flat_value is not None:
                        flat_values[bit] = flat_value
                    if (model_value is None) != (flat_value is None):
                        lacking.append(f"{bit} in the {'flat netlist' if model_value is not None else 'model'}")
                    elif model_value is None and sides["flat"]["fanout"].get(bit) != 0:
                        loaded.append(bit)
                worst = max if direction == "in" or delay == "max" else min
                model_worst = worst(model_values.values(), default=None)
                flat_worst = worst(flat_values.values(), default=None)
                gaps = {bit: model_values[bit] - flat_values[bit] for bit in model_values if bit in flat_values}
                widest = max(gaps, key=lambda bit: abs(gaps[bit]), default=None)
                passed = not lacking and not loaded and (widest is None or abs(gaps[widest]) <= TOLERANCE)
                rows.append((port, arc, model_worst, flat_worst, gaps.get(widest), passed))
                if lacking:
                    print(f"FAIL {label}: no arc for {', '.join(lacking[:3])}")
                elif loaded:
                    print(f"FAIL {label}: no arc on either side, though {loaded[0]} has loads")
                elif widest is None:
                    print(f"ok   {label}: no loads, no arc on either side")
                else:
                    print(f"{'ok  ' if passed else 'FAIL'} {label}: model {model_worst:.1f} ps, "
                          f"flat {flat_worst:.1f} ps, widest gap {gaps[widest]:+.1f} ps at {widest}")
                if not passed:
                    failed.append(label)

    print()
    print(f"{args.corner} corner, arcs in ps, tolerance {TOLERANCE:.1f} ps")
    print(f"{'port':<14} {'arc':<22} {'model':>9} {'flat':>9} {'gap':>7}  {'verdict'}")
    for port, arc, model_worst, flat_worst, gap, passed in rows:
        model_text, flat_text, gap_text = ("-" if value is None else format(value, form) for value, form in
                                           ((model_worst, ".1f"), (flat_worst, ".1f"), (gap, "+.1f")))
        print(f"{port:<14} {arc:<22} {model_text:>9} {flat_text:>9} {gap_text:>7}  {'ok' if passed else 'FAIL'}")
    if failed:
        print(f"abstract check, {args.corner}: {len(failed)} failed ({', '.join(failed)})")
        return 1
    print(f"abstract check, {args.corner}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
