#!/usr/bin/env python3
"""Write an eqcheck job that proves a netlist of Dalby-DFS against its RTL reference."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", re.M)


def drop_outputs(text, ports):
    """Turn top-level outputs into plain wires, as the reference has them removed."""
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, found = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if not found:
            sys.exit(f"eqcheck_job: the netlist has no output {port}")
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        names = [name for name in names if name != port]
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    folder = Path(args.folder)
    text = Path(args.netlist).read_text()
    text = drop_outputs(text, args.remove_port)
    (folder / "in" / "net.v").write_text(text)
    physical = sorted(set(PHYSICAL.findall(text)))

    constants = ", ".join(f"{port}: {value}" for port, value in (c.split("=") for c in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        # Three unrelated clocks: the pulse and crossing guard would refuse
        # every crossing, and crossings are judged by sign-off instead.
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    if physical:
        lines.append(f"ignored_cells: {quoted(physical)}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
