#!/usr/bin/env python3
"""Runs one bench entry over a range of core_clk periods, with PIXEL programmed for each."""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from decimal import Decimal, InvalidOperation
from pathlib import Path

# Pixel clock and line length of the display
PIXEL_MHZ = 594
LINE_PIXELS = 4400

ERROR = re.compile(r"%Error|^ERROR|BENCH FAIL", re.M)


def picoseconds(text):
    """A period in ns, written in decimal, as whole ps."""
    try:
        value = Decimal(text) * 1000
    except InvalidOperation:
        raise argparse.ArgumentTypeError(f"not a period in ns: {text}")
    if value <= 0 or value != value.to_integral_value():
        raise argparse.ArgumentTypeError(f"not a positive whole number of ps: {text} ns")
    return int(value)


def pixel_value(period_ps):
    """PIXEL for a period: the line period in cycles rounded down in [31:16]
    and the core cycles per pixel clock (8.8) rounded up in [15:0], so that
    both put the block's deadlines early rather than late."""
    pixel_scale = PIXEL_MHZ * period_ps
    ratio = -(-256 * 10**6 // pixel_scale)
    line = LINE_PIXELS * 10**6 // pixel_scale
    if line >= 1 << 16 or ratio >= 1 << 16:
        raise ValueError(f"PIXEL out of range at {period_ps} ps")
    return (line << 16) | ratio


def period_name(period_ps):
    return f"{period_ps // 1000}.{period_ps % 1000:03d}"


def first_error(text):
    """The first error line as sim_judge prints it."""
    found = ERROR.search(text)
    if not found:
        return ""
    start = text.rfind("\n", 0, found.start()) + 1
    end = text.find("\n", found.start())
    line = text[start:end if end >= 0 else len(text)]
    return re.sub(r".*Assertion failed in [^:]*: ", "", line)[:160]


def run_period(bench, plusargs, period_ps, timeout, logs):
    """One run at a period: None on a pass, or the reason it fails."""
    name = period_name(period_ps)
    log = logs / f"period_{name}.log"
    command = [str(bench), *plusargs, f"+pixel={pixel_value(period_ps):08X}", f"+period_ns={name}"]
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - start
    if status is None:
        return period_ps, seconds, f"no end within {timeout} s"

    text = log.read_text(errors="replace")
    error = first_error(text)
    lines = text.split("\n")
    if lines[-1] == "":
        lines.pop()
    own_lines = [line for line in lines if not line.startswith("- ")]
    if status < 0:
        return period_ps, seconds, f"killed by signal {-status}" + (f": {error}" if error else "")
    if error:
        return period_ps, seconds, error
    if status != 0:
        return period_ps, seconds, f"exit status {status}"
    if not own_lines or own_lines[-1] != "BENCH PASS":
        return period_ps, seconds, "no BENCH PASS at the end"
    return period_ps, seconds, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, type=Path, help="Verilator binary of the bench")
    parser.add_argument("--test", required=True, help="plusargs of the bench entry, as the design file has them")
    parser.add_argument("--first", type=picoseconds, default="1.000", help="first period in ns")
    parser.add_argument("--last", type=picoseconds, default="1.200", help="last period in ns")
    parser.add_argument("--step", type=picoseconds, default="0.001", help="step in ns")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for one run")
    parser.add_argument("--rtl", default="", help="name of the RTL under test, for the result file")
    parser.add_argument("--out", required=True, type=Path, help="directory for the logs and result.txt")
    args = parser.parse_args()

    if args.last < args.first:
        sys.exit("period-sweep: --last is below --first")
    # The sweep sets the period and PIXEL itself
    plusargs = [word for word in args.test.split() if not word.startswith(("+period_ns=", "+pixel="))]
    if not plusargs:
        sys.exit("period-sweep: no plusargs in --test")

    label = f"RTL: {args.rtl}" if args.rtl else "RTL: working tree"
    logs = args.out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    (args.out / "result.txt").unlink(missing_ok=True)
    if not args.bench.is_file():
        (args.out / "result.txt").write_text(f"{label}\nno bench binary at {args.bench}\nresult: FAIL\n")
        print(f"period-sweep: no bench binary at {args.bench}", file=sys.stderr)
        return 1

    periods = list(range(args.first, args.last + 1, args.step))
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda period: run_period(args.bench, plusargs, period, args.timeout, logs), periods))
    wall = time.monotonic() - start

    failed = [(period, reason) for period, _, reason in results if reason]
    slowest_period, slowest, _ = max(results, key=lambda item: item[1])
    lines = [label,
             f"run: {' '.join(plusargs)}",
             f"periods run: {period_name(periods[0])} to {period_name(periods[-1])} ns in steps of "
             f"{period_name(args.step)} ns ({len(periods)})",
             f"periods failed: {len(failed)}" + (" (" + " ".join(period_name(period) for period, _ in failed) + ")" if failed else "")]
    for period, reason in failed:
        lines.append(f"  {period_name(period)} ns (PIXEL 0x{pixel_value(period):08X}): {reason}")
    lines.append("result: " + ("FAIL" if failed else "PASS"))

    text = "\n".join(lines) + "\n"
    (args.out / "result.txt").write_text(text)
    print(text, end="")
    print(f"period-sweep: {wall:.0f} s in all, slowest run {slowest:.0f} s at {period_name(slowest_period)} ns, "
          f"written to {args.out / 'result.txt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
