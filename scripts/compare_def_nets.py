#!/usr/bin/env python3
"""Compare the NETS sections of two DEF files, net by net."""

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"{path}: no NETS section")
        entry = []
        for line in stream:
            if line.startswith("END NETS"):
                break
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                name = text.split()[1]
                connections, _, wiring = text.partition(" + ")
                pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
                nets[name] = (pins, wiring)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="DEF of the release")
    parser.add_argument("new", help="DEF after the ECO")
    parser.add_argument("--list", type=int, default=10, help="nets to name per kind")
    args = parser.parse_args()

    old = read_nets(args.old)
    new = read_nets(args.new)
    same_pins = [name for name in old if name in new and old[name][0] == new[name][0]]
    rewired = [name for name in same_pins if old[name][1] != new[name][1]]
    changed = [name for name in old if name in new and old[name][0] != new[name][0]]
    removed = [name for name in old if name not in new]
    added = [name for name in new if name not in old]

    print(f"nets with the same pins: {len(same_pins)}, of them rewired: {len(rewired)}")
    print(f"nets with changed pins: {len(changed)}, removed: {len(removed)}, added: {len(added)}")
    for name in rewired[:args.list]:
        print(f"rewired: {name}")
    return 1 if rewired else 0


if __name__ == "__main__":
    sys.exit(main())
