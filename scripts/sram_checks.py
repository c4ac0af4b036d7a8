#!/usr/bin/env python3
"""Setup and hold values at the SRAM pins, against the views' own values times the stated factor."""

import argparse
import concurrent.futures
import csv
import os
import subprocess
import sys
from pathlib import Path


def run(job, args):
    mode, sdc, corner, libs = job
    out = Path(args.out) / f"{mode}_{corner}"
    env = dict(os.environ, CHECK_LIBS=" ".join(libs), CHECK_NETLIST=args.netlist, CHECK_TOP=args.top,
               CHECK_SDC=" ".join(sdc.split(",")), CHECK_OUT=str(out))
    table = out.with_suffix(".tsv")
    table.unlink(missing_ok=True)
    with out.with_suffix(".log").open("w") as log:
        try:
            status = subprocess.run([args.sta, "-no_splash", "-exit", args.script], env=env, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0 or not table.is_file():
        return mode, corner, None, f"sta ended with {status} (see {out}.log)"
    with table.open() as handle:
        return mode, corner, list(csv.DictReader(handle, delimiter="\t")), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"),
                        help="a mode and its constraints, several files joined by commas")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME LIB",
                        help="a corner name and its Liberty files")
    parser.add_argument("--factor", type=float, default=1.10)
    parser.add_argument("--out", required=True)
    parser.add_argument("--script", default=str(Path(__file__).with_name("sram_checks.tcl")))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    Path(args.out).mkdir(parents=True, exist_ok=True)
    jobs = [(mode, sdc, corner[0], corner[1:]) for mode, sdc in args.mode for corner in args.corner]
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        for mode, corner, rows, error in pool.map(lambda job: run(job, args), jobs):
            if error:
                print(f"FAIL {mode}.{corner}: {error}")
                failed += 1
                continue
            timed = {}
            for row in rows:
                name = f"{mode}.{corner} {row['macro']}/{row['pin']} {row['check']}"
                if not row["view_ps"] or not row["constrained_ps"]:
                    print(f"     {name}: untimed in this mode")
                    continue
                view, constrained = float(row["view_ps"]), float(row["constrained_ps"])
                timed[(row["macro"], row["check"])] = True
                ratio = constrained / view if view else 0.0
                verdict = "ok  " if abs(constrained - view * args.factor) <= 0.01 else "FAIL"
                failed += verdict == "FAIL"
                print(f"{verdict} {name}: view {view:.2f} ps, constrained {constrained:.2f} ps ({ratio:.3f})")
            for macro in sorted({row["macro"] for row in rows}):
                for check in ("setup", "hold"):
                    if (macro, check) not in timed:
                        print(f"FAIL {mode}.{corner} {macro}: no {check} check is timed")
                        failed += 1
    print(f"SRAM checks: {'FAIL' if failed else 'pass'}, {failed} failed, factor {args.factor:.2f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
