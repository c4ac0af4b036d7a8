#!/usr/bin/env python3
"""Check the hand-off SDC files against the sign-off constraints, port by port."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

# Names that tie a file to the sign-off's arrival procedures or to the shell
NOT_STANDALONE = re.compile(r"^\s*source\b|\bat_mean_arrival\b|\bmean_clock_arrival\b|\bclock_arrival\b"
                            r"|::env\b|\$env\b|\bgetenv\b", re.M)

# The worst path that starts at an input or ends at an output. A clock port,
# and a port that case analysis holds constant, has none.
PORT_SLACKS = r"""
puts "== timing"
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
foreach port [get_ports *] {
    set line "slack [get_full_name $port]"
    set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
    foreach delay {max min} {
        set worst INF
        foreach end [find_timing_paths $side $port -path_delay $delay] {
            set value [get_property $end slack]
            if {$worst eq "INF" || $value < $worst} { set worst $value }
        }
        append line " $worst"
    }
    puts $line
}
puts "== end"
"""

# The hand-off file alone, in OpenSTA. The ASAP7 libraries give a timing group
# on an output pin at every corner (STA 1212), so that message is left out.
# Any other warning or error while reading fails the file.
HANDOFF = r"""
suppress_msg 1212
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
puts "== reading"
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
""" + PORT_SLACKS

# The sign-off constraints as the sign-off reads them: openroad with the LEFs
# (so the SRAMs count as macros), the arrival procedures, a built tree and
# propagated clocks.
SIGNOFF = r"""
suppress_message STA 1212
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
puts "== reading"
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} $::env(CHECK_VARS) { set ::$name $value; set ::env($name) $value }
foreach file $::env(CHECK_SDC) { source $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
""" + PORT_SLACKS


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"{'ok  ' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed.append(name)


def slack(text):
    """A slack in ps, or None for an unconstrained port; anything else raises ValueError."""
    if text.lstrip("-").upper() == "INF":
        return None
    value = float(text)
    return None if abs(value) >= 1e20 else value


def time_ports(tool, script, env, log, timeout):
    """Port slacks {port: (setup, hold)}, the warnings and errors while reading, and a failure or None."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as handle:
        handle.write(script)
        handle.flush()
        try:
            run = subprocess.run([tool, "-no_init", "-no_splash", "-threads", "1", "-exit", handle.name],
                                 env=dict(os.environ, **env), capture_output=True, text=True, timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            log.write_text(str(error))
            return {}, [], f"{Path(tool).name} did not finish: {error}"
    text = run.stdout + run.stderr
    log.write_text(text)
    lines = run.stdout.splitlines()
    if "== reading" not in lines or "== timing" not in lines or "== end" not in lines:
        last = [line for line in text.splitlines() if line.strip()][-1:] or ["no output"]
        return {}, [], f"{Path(tool).name} stopped (exit {run.returncode}): {last[0]}"
    reading = lines[lines.index("== reading") + 1:lines.index("== timing")]
    messages = [line for line in reading if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line)]
    messages += [line for line in run.stderr.splitlines() if line.strip()]
    slacks = {}
    for line in lines[lines.index("== timing") + 1:lines.index("== end")]:
        words = line.split()
        if words[:1] != ["slack"]:
            continue
        try:
            if len(words) != 4:
                raise ValueError
            slacks[words[1]] = (slack(words[2]), slack(words[3]))
        except ValueError:
            return {}, messages, f"cannot read the line '{line}'"
    if not slacks:
        return {}, messages, "no port slacks reported"
    return slacks, messages, None


def write_table(path, handoff, signoff):
    def text(value):
        return "none" if value is None else f"{value:.3f}"

    lines = ["port\tsetup hand-off\tsetup sign-off\thold hand-off\thold sign-off"]
    for port in sorted(set(handoff) | set(signoff)):
        ours = handoff.get(port, (None, None))
        theirs = signoff.get(port, (None, None))
        lines.append("\t".join([port, text(ours[0]), text(theirs[0]), text(ours[1]), text(theirs[1])]))
    path.write_text("\n".join(lines) + "\n")


def compare(report, name, handoff, signoff, tolerance):
    ports = sorted(set(handoff) | set(signoff))
    for index, kind in enumerate(("setup", "hold")):
        compared, largest, worst, wrong = 0, 0.0, None, []
        for port in ports:
            ours = handoff.get(port, (None, None))[index]
            theirs = signoff.get(port, (None, None))[index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                wrong.append(f"{port} {'none' if ours is None else f'{ours:.2f}'} against "
                             f"{'none' if theirs is None else f'{theirs:.2f}'}")
                continue
            compared += 1
            difference = abs(ours - theirs)
            if difference > largest:
                largest, worst = difference, port
            if difference > tolerance:
                wrong.append(f"{port} {ours:.2f} against {theirs:.2f} ps")
        slacks = [(values[index], port) for port, values in handoff.items() if values[index] is not None]
        least = min(slacks, default=None)
        detail = (f"{compared} ports, largest difference {largest:.3f} ps"
                  + (f" ({worst})" if worst else "")
                  + (f", least slack {least[0]:.1f} ps ({least[1]})" if least else ""))
        if wrong:
            detail += f", {len(wrong)} apart: " + "; ".join(wrong[:4]) + ("; ..." if len(wrong) > 4 else "")
        report.check(f"{name}.{kind}", compared > 0 and not wrong, detail)


def signoff_modes(config):
    """{mode: (sdc files, vars)} from the sign-off configuration and the files it includes."""
    data = tomllib.loads(Path(config).read_text())
    modes = list(data.get("mode", []))
    for included in [data["include"]] if isinstance(data.get("include"), str) else data.get("include", []):
        modes += tomllib.loads(Path(included).read_text()).get("mode", [])
    return {mode["name"]: (mode["sdc"], mode.get("vars", {})) for mode in modes}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--handoff", required=True, help="folder of TOP_MODE_CORNER.sdc")
    parser.add_argument("--views", required=True, help="folder of TOP.v and TOP_CORNER.spef")
    parser.add_argument("--signoff-config", required=True, help="the sign-off configuration with its modes")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME LIB",
                        help="a corner and its Liberty files")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    report = Report()
    try:
        modes = signoff_modes(args.signoff_config)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL inputs: {args.signoff_config}: {error}")
        return 1
    unknown = [mode for mode in args.modes if mode not in modes]
    netlist = Path(args.views) / f"{args.top}.v"
    missing = [str(path) for path in [netlist, *map(Path, args.lefs)] if not path.is_file()]
    missing += [str(Path(args.views) / f"{args.top}_{corner[0]}.spef") for corner in args.corner
                if not (Path(args.views) / f"{args.top}_{corner[0]}.spef").is_file()]
    if unknown or missing:
        print(f"FAIL inputs: {'no sign-off mode ' + ' '.join(unknown) if unknown else ''}"
              f"{' missing ' + ' '.join(missing) if missing else ''}")
        return 1
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    # Timing runs
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        for mode in args.modes:
            files, variables = modes[mode]
            for corner, *libs in args.corner:
                sdc = Path(args.handoff) / f"{args.top}_{mode}_{corner}.sdc"
                common = {"CHECK_TOP": args.top, "CHECK_NETLIST": str(netlist), "CHECK_LIBS": " ".join(libs),
                          "CHECK_SPEF": str(Path(args.views) / f"{args.top}_{corner}.spef"),
                          "CHECK_LEFS": " ".join(args.lefs)}
                handoff_env = dict(common, CHECK_SDC=str(sdc))
                signoff_env = dict(common, CHECK_SDC=" ".join(files),
                                   CHECK_VARS=" ".join(f"{key} {value}" for key, value in variables.items()))
                jobs[mode, corner] = (
                    sdc,
                    pool.submit(time_ports, args.sta, HANDOFF, handoff_env,
                                logs / f"handoff_{mode}_{corner}.log", args.timeout)
                    if sdc.is_file() else None,
                    pool.submit(time_ports, args.openroad, SIGNOFF, signoff_env,
                                logs / f"signoff_{mode}_{corner}.log", args.timeout))

        # Results
        for (mode, corner), (sdc, handoff_run, signoff_run) in jobs.items():
            name = f"{mode}.{corner}"
            if handoff_run is None:
                report.check(f"{name}.file", False, f"{sdc} is missing")
                signoff_run.cancel()
                continue
            text = sdc.read_text()
            found = sorted({match.group(0).strip() for match in NOT_STANDALONE.finditer(text)})
            generated = text.startswith("# Generated by ")
            report.check(f"{name}.standalone", generated and not found,
                         ("generated header" if generated else "no generated header")
                         + (f", names {', '.join(found)}" if found else ", no source, arrival procedure or environment"))
            handoff, messages, error = handoff_run.result()
            report.check(f"{name}.read", error is None and not messages,
                         error or (f"{len(messages)} messages, first: {messages[0]}" if messages
                                   else "read in OpenSTA without a warning"))
            signoff, _, signoff_error = signoff_run.result()
            report.check(f"{name}.signoff", signoff_error is None,
                         signoff_error or f"{len(signoff)} ports timed with the sign-off constraints")
            if error is None and signoff_error is None:
                write_table(logs / f"ports_{mode}_{corner}.tsv", handoff, signoff)
                compare(report, name, handoff, signoff, args.tolerance)

    if report.failed:
        print(f"hand-off SDC check: {len(report.failed)} failed ({', '.join(report.failed)})")
        return 1
    print("hand-off SDC check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
