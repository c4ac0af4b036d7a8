#!/usr/bin/env python3
"""Runs the bench's workload run over seeds 1 to N and sums up its figures."""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FIGURES = ("missed_deadlines", "cycles_per_read", "deadline_margin")


def run_seed(bench, seed, period, timeout, logs):
    """One workload run: its figures, or the reason it counts as a miss."""
    log = logs / f"seed_{seed}.log"
    command = [str(bench), "+test=workload", f"+seed={seed}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        log.write_text(output.decode(errors="replace") if isinstance(output, bytes) else output)
        return seed, None, f"no end within {timeout} s"
    log.write_text(text)

    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) (.*)$", text, re.M):
        try:
            figures[name] = float(value)
        except ValueError:
            return seed, None, f"figure {name} unreadable: {value[:40]}"
    first = re.search(r"(%Error.*|^ERROR.*|BENCH FAIL.*)$", text, re.M)
    error = first.group(1)[:160] if first else ""
    own_lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    if figures.get("missed_deadlines", 0) != 0 or "deadline passed" in text:
        return seed, figures, f"missed deadline: {error}"
    if status != 0:
        return seed, figures, f"exit status {status}: {error}"
    if not own_lines or own_lines[-1] != "BENCH PASS":
        return seed, figures, error or "no BENCH PASS at the end"
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        return seed, figures, "no figure " + ", ".join(missing)
    return seed, figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, type=Path, help="Verilator binary of the bench")
    parser.add_argument("--seeds", type=int, default=400, help="last seed, the sweep runs 1 to this")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--period", default="1.111", help="core_clk period in ns")
    parser.add_argument("--timeout", type=int, default=120, help="seconds allowed for one run")
    parser.add_argument("--rtl", default="", help="name of the RTL under test, for the result file")
    parser.add_argument("--out", required=True, type=Path, help="directory for the logs and result.txt")
    args = parser.parse_args()

    if not args.bench.is_file():
        sys.exit(f"workload-sweep: no bench binary at {args.bench}")
    logs = args.out / "logs"
    logs.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda seed: run_seed(args.bench, seed, args.period, args.timeout, logs),
                                range(1, args.seeds + 1)))

    missed = [(seed, reason) for seed, _, reason in results if reason]
    passed = [(seed, figures) for seed, figures, reason in results if not reason]
    lines = [f"RTL: {args.rtl}" if args.rtl else "RTL: working tree",
             f"seeds run: 1 to {args.seeds} ({len(results)})",
             f"seeds missed: {len(missed)}" + (" (" + " ".join(str(seed) for seed, _ in missed) + ")" if missed else "")]
    for seed, reason in missed:
        lines.append(f"  seed {seed}: {reason}")
    if passed:
        margin_seed, margin = min(((seed, figures["deadline_margin"]) for seed, figures in passed), key=lambda item: item[1])
        read_seed, read = max(((seed, figures["cycles_per_read"]) for seed, figures in passed), key=lambda item: item[1])
        lines.append(f"worst deadline margin: {margin:.0f} cycles (seed {margin_seed})")
        lines.append(f"worst cycles per read: {read:.3f} (seed {read_seed})")
    else:
        lines.append("worst deadline margin: none, no seed passed")
        lines.append("worst cycles per read: none, no seed passed")
    lines.append("result: " + ("FAIL" if missed else "PASS"))

    text = "\n".join(lines) + "\n"
    (args.out / "result.txt").write_text(text)
    print(text, end="")
    print(f"workload-sweep: written to {args.out / 'result.txt'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
