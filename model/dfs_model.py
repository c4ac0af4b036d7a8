#!/usr/bin/env python3
"""Reference model of the Dalby-DFS descriptor stream, deadlines, missed lines and fetch-ahead credit."""

import argparse
from dataclasses import dataclass

PLANES = 4
BURST_BYTES = 64
ROW_BURSTS = 32
BURST_ADDRESS_BITS = 27
TIME_BITS = 19

# Register reset values
PIXEL_RATIO = 0x0184
LINE_PERIOD = 0x1A0A
GUARD = 0x40
ACTIVE_LINES = 2160
TOTAL_LINES = 2250
CREDIT_TOTAL = 8
REBALANCE_THRESHOLD = 16


@dataclass(frozen=True)
class Descriptor:
    plane: int
    line: int
    row: int
    rank: int
    bank_group: int
    bank: int
    column: int
    count: int
    deadline: int = 0
    epoch: int = 0

    @property
    def ring(self):
        return self.rank * 4 + self.bank_group

    @property
    def bank_number(self):
        return self.rank * 16 + self.bank_group * 4 + self.bank

    def bursts(self):
        """Burst addresses (byte address / 64) read by this descriptor."""
        page = (self.row << 5 | self.rank << 4 | self.bank << 2 | self.bank_group) << 5
        return [page + self.column + k for k in range(self.count)]


def split_burst(burst):
    """Fields of a burst address, that is, byte address bits [32:6]."""
    return {
        "column": burst & 0x1F,
        "bank_group": burst >> 5 & 0x3,
        "bank": burst >> 7 & 0x3,
        "rank": burst >> 9 & 0x1,
        "row": burst >> 10,
    }


def line_bursts(line, base, stride, width):
    modulus = 1 << BURST_ADDRESS_BITS
    return [(base + line * stride + k) % modulus for k in range(width)]


def line_descriptors(plane, line, base, stride, width, deadline_value=0, epoch=0):
    """Split one line of a plane into descriptors at 2 KB row boundaries."""
    descriptors = []
    bursts = line_bursts(line, base, stride, width)
    start = 0
    while start < len(bursts):
        end = start + 1
        while (end < len(bursts) and bursts[end] == bursts[end - 1] + 1
               and bursts[end] // ROW_BURSTS == bursts[start] // ROW_BURSTS):
            end += 1
        fields = split_burst(bursts[start])
        descriptors.append(Descriptor(plane=plane, line=line, count=end - start,
                                      deadline=deadline_value, epoch=epoch, **fields))
        start = end
    return descriptors


def check_line(descriptors, line, base, stride, width):
    """Raise ValueError unless the descriptors read every burst of the line exactly once."""
    expected = line_bursts(line, base, stride, width)
    issued = [burst for descriptor in descriptors for burst in descriptor.bursts()]
    if sorted(issued) != sorted(expected) or len(set(issued)) != len(issued):
        raise ValueError("descriptors do not cover the line exactly once")
    for descriptor in descriptors:
        if not 1 <= descriptor.count <= ROW_BURSTS:
            raise ValueError(f"burst count {descriptor.count} out of range")
        if descriptor.column + descriptor.count > ROW_BURSTS:
            raise ValueError("descriptor crosses a 2 KB row boundary")


def deadline(line, snap_time, snap_line, snap_hpos, pixel_ratio=PIXEL_RATIO,
             line_period=LINE_PERIOD, guard=GUARD, total_lines=TOTAL_LINES):
    """Deadline of a line in core cycles modulo 2^19, estimated from one snapshot.

    The pixel ratio is unsigned 8.8 and the product with the horizontal
    position is truncated to whole cycles.
    """
    ahead = (line - snap_line) % total_lines
    value = snap_time - (snap_hpos * pixel_ratio >> 8) + ahead * line_period - guard
    return value % (1 << TIME_BITS)


def split_credit(total, enabled):
    """Equal split among enabled planes; the remainder goes to the lowest-numbered ones."""
    planes = [plane for plane in range(PLANES) if enabled[plane]]
    credit = [0] * PLANES
    if not planes:
        return credit
    if total < len(planes):
        raise ValueError("credit total is smaller than the number of enabled planes")
    share, remainder = divmod(total, len(planes))
    for index, plane in enumerate(planes):
        credit[plane] = share + (1 if index < remainder else 0)
    return credit


def rebalance(credit, fill, enabled, threshold=REBALANCE_THRESHOLD):
    """One move at a rising edge of hblank. Returns the new credit and (donor, receiver) or None."""
    planes = [plane for plane in range(PLANES) if enabled[plane]]
    if len(planes) < 2:
        return list(credit), None
    donor = min(planes, key=lambda plane: (-fill[plane], plane))
    receiver = min(planes, key=lambda plane: (fill[plane], plane))
    if fill[donor] - fill[receiver] <= threshold or credit[donor] <= 1:
        return list(credit), None
    moved = list(credit)
    moved[donor] -= 1
    moved[receiver] += 1
    return moved, (donor, receiver)


class CreditTracker:
    """Credit as the block holds it across snapshots and enable changes."""

    def __init__(self, total=CREDIT_TOTAL, threshold=REBALANCE_THRESHOLD):
        self.total = total
        self.threshold = threshold
        self.enabled = [False] * PLANES
        self.credit = [0] * PLANES
        # No move on the first snapshot after a reset, whatever its hblank.
        self.last_hblank = True

    def set_enabled(self, enabled):
        enabled = [bool(value) for value in enabled]
        if enabled != self.enabled:
            self.enabled = enabled
            self.credit = split_credit(self.total, enabled)

    def snapshot(self, hblank, fill):
        move = None
        if hblank and not self.last_hblank:
            self.credit, move = rebalance(self.credit, fill, self.enabled, self.threshold)
        self.last_hblank = hblank
        return move


def in_credit(line, scan_line, credit, total_lines=TOTAL_LINES):
    return (line - scan_line) % total_lines <= credit


# Missed lines: MISSED and, from release 1.1, UNDERRUN

MISSED_LIMIT = 0xFFFF


def line_missed(transfer_time, deadline_value):
    """Whether a line whose last RD is transferred at transfer_time (core cycles)
    is counted as missed against its deadline field, both modulo 2^19."""
    late = (transfer_time - deadline_value) % (1 << TIME_BITS)
    return 0 < late < 1 << (TIME_BITS - 1)


class MissedLines:
    """MISSED and the UNDERRUN flags, one core edge at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.missed = 0
        self.underrun = 0

    def edge(self, missed_planes=(), clear=0):
        """Count the lines of missed_planes and serve a write of clear to UNDERRUN
        at one edge. A new late line wins over the clear of its own flag. Returns
        (MISSED, UNDERRUN) as a read served at this edge gives them, from before it."""
        read = (self.missed, self.underrun)
        new = 0
        for plane in missed_planes:
            new |= 1 << plane
            self.missed = min(self.missed + 1, MISSED_LIMIT)
        self.underrun = ((self.underrun & ~clear) | new) & ((1 << PLANES) - 1)
        return read


# Ring order

def ring_streams(plane_lines, ordered=True):
    """Ring contents, in write order, as the generator fills them.

    plane_lines[p] lists plane p's lines as (distance ahead of scan_line,
    descriptors), in the order the plane begins them. One descriptor is written
    per step. With ordered, a plane goes only while no other plane has a line
    at a smaller distance left to write, and planes on the same line take
    turns. Without it, every plane with work takes its turn.
    """
    queues = [[(distance, d) for distance, descriptors in lines for d in descriptors]
              for lines in plane_lines]
    rings = {}
    last = PLANES - 1
    while any(queues):
        waiting = [plane for plane in range(PLANES) if queues[plane]]
        if ordered:
            nearest = min(queues[plane][0][0] for plane in waiting)
            waiting = [plane for plane in waiting if queues[plane][0][0] == nearest]
        plane = min(waiting, key=lambda candidate: (candidate - last - 1) % PLANES)
        distance, descriptor = queues[plane].pop(0)
        rings.setdefault(descriptor.ring, []).append((distance, descriptor))
        last = plane
    return rings


def ring_order_faults(rings):
    """Descriptors written into a ring behind one of a later line."""
    faults = []
    for ring, entries in sorted(rings.items()):
        furthest = None
        for distance, descriptor in entries:
            if furthest is not None and distance < furthest[0]:
                faults.append((ring, descriptor, furthest[1]))
            if furthest is None or distance > furthest[0]:
                furthest = (distance, descriptor)
    return faults


# End of a line: all R reads left in one bank, counted from the cycle in
# which the line crosses the urgency limit (specification, Throughput)

def end_of_line_cycles(reads, t_rcd=17, t_ras=38, t_rp=17, t_rc=55, t_rfc_ab=252,
                       class_age=21, event_latency=4):
    activate = max(t_ras + 1 + t_rp + 1, t_rc + 1)
    row_change = activate + t_rcd + 1
    refresh = t_rfc_ab + 1 + event_latency + t_rcd + 1
    return class_age + row_change + 4 * (reads - 1) + refresh


def end_of_line_margin(reads, read_interval=5, **timing):
    """Least urgency margin that covers the end-of-line worst case."""
    return end_of_line_cycles(reads, **timing) - read_interval * reads


# Examples printed by the command line

def print_table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    for values in [header, *rows]:
        print("  ".join(str(value).rjust(width) for value, width in zip(values, widths)))
    print()


def descriptor_rows(descriptors):
    return [(d.plane, d.line, d.ring, d.bank_number, hex(d.row), d.column, d.count)
            for d in descriptors]


DESCRIPTOR_HEADER = ("plane", "line", "ring", "bank", "row", "column", "count")


def example_line():
    base = 0x0100_0000 // BURST_BYTES
    print("4K60 plane, 3840 pixels of 4 bytes, BASE 0x40000 (byte 0x1000000), STRIDE 240, WIDTH 240")
    for line in (0, 1):
        descriptors = line_descriptors(0, line, base, 240, 240)
        total = sum(d.count for d in descriptors)
        rings = sorted({d.ring for d in descriptors})
        print(f"line {line}: {total} bursts in {len(descriptors)} descriptors, rings {rings}")
        print_table(DESCRIPTOR_HEADER, descriptor_rows(descriptors))


def example_aligned():
    print("Four planes with 64 KB-aligned bases (bytes 0x1000000 * (p + 1)), line 0")
    rows = []
    for plane in range(PLANES):
        base = 0x0100_0000 * (plane + 1) // BURST_BYTES
        descriptors = line_descriptors(plane, 0, base, 240, 240)
        rows.append((plane, " ".join(str(d.bank_number) for d in descriptors),
                     hex(descriptors[0].row)))
    print_table(("plane", "banks in order", "row"), rows)


def example_deadlines():
    snap_time, snap_line, snap_hpos = 100_000, 100, 1000
    print(f"Deadlines from a snapshot at cycle {snap_time}, line {snap_line}, hpos {snap_hpos}")
    rows = [(line, deadline(line, snap_time, snap_line, snap_hpos))
            for line in (100, 101, 102, 140, 170)]
    print_table(("line", "deadline"), rows)


def example_credit():
    tracker = CreditTracker()
    rows = []
    for enabled in ([1, 1, 1, 1], [1, 1, 1, 0], [1, 0, 1, 0], [0, 1, 1, 1]):
        tracker.set_enabled(enabled)
        rows.append(("".join(str(value) for value in enabled), tracker.credit))
    print(f"Credit split of a total of {CREDIT_TOTAL} lines")
    print_table(("enabled 0123", "credit"), rows)

    tracker = CreditTracker()
    tracker.set_enabled([1, 1, 1, 1])
    steps = [
        (False, [128, 128, 128, 128]),
        (True, [200, 100, 150, 120]),
        (True, [200, 100, 150, 120]),
        (False, [200, 100, 150, 120]),
        (True, [200, 100, 150, 120]),
        (False, [120, 100, 200, 150]),
        (True, [120, 100, 200, 150]),
        (False, [180, 170, 175, 170]),
        (True, [180, 170, 175, 170]),
    ]
    rows = []
    for hblank, fill in steps:
        move = tracker.snapshot(hblank, fill)
        rows.append((int(hblank), fill, "-" if move is None else f"{move[0]} to {move[1]}",
                     tracker.credit))
    print("Rebalancing at rising edges of hblank (threshold 16 sixteenths)")
    print_table(("hblank", "fill", "move", "credit"), rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command")
    commands.add_parser("examples", help="print the examples of the specification")
    line = commands.add_parser("line", help="descriptors of one line")
    line.add_argument("--plane", type=int, default=0)
    line.add_argument("--line", type=int, default=0)
    line.add_argument("--base", type=lambda text: int(text, 0), required=True,
                      help="BASE register, in 64-byte units")
    line.add_argument("--stride", type=lambda text: int(text, 0), required=True)
    line.add_argument("--width", type=lambda text: int(text, 0), required=True)
    arguments = parser.parse_args()

    if arguments.command == "line":
        descriptors = line_descriptors(arguments.plane, arguments.line, arguments.base,
                                       arguments.stride, arguments.width)
        check_line(descriptors, arguments.line, arguments.base, arguments.stride,
                   arguments.width)
        print_table(DESCRIPTOR_HEADER, descriptor_rows(descriptors))
        return

    example_line()
    example_aligned()
    example_deadlines()
    example_credit()


if __name__ == "__main__":
    main()
