"""Tests of the Dalby-DFS reference model against the interface examples."""

import dataclasses
import random

import pytest

import dfs_model as model

BASE_16M = 0x0100_0000 // model.BURST_BYTES


# Addressing

def test_address_fields():
    # byte 0x1_2345_6780: row 0x12345, rank 0, bank 3, bank group 0, column 30
    fields = model.split_burst(0x1_2345_6780 >> 6)
    assert fields == {"column": 30, "bank_group": 0, "bank": 3, "rank": 0, "row": 0x12345}


def test_descriptor_bursts_round_trip():
    for burst in (0, 31, 32, 0x3FF, 0x400, (1 << 27) - 1):
        descriptor = model.Descriptor(plane=0, line=0, count=1, **model.split_burst(burst))
        assert descriptor.bursts() == [burst]


# Descriptor stream

def test_4k60_line_is_240_bursts_in_8_descriptors():
    descriptors = model.line_descriptors(0, 0, BASE_16M, 240, 240)
    assert sum(d.count for d in descriptors) == 240
    assert [d.count for d in descriptors] == [32] * 7 + [16]
    assert [d.ring for d in descriptors] == [0, 1, 2, 3, 0, 1, 2, 3]
    assert [d.bank_number for d in descriptors] == [0, 4, 8, 12, 1, 5, 9, 13]
    assert {d.row for d in descriptors} == {0x100}


def test_4k60_second_line_starts_mid_row():
    descriptors = model.line_descriptors(0, 1, BASE_16M, 240, 240)
    assert (descriptors[0].bank_number, descriptors[0].column, descriptors[0].count) == (13, 16, 16)
    assert [d.count for d in descriptors] == [16] + [32] * 7


def test_aligned_bases_share_banks():
    banks = []
    for plane in range(model.PLANES):
        base = 0x0100_0000 * (plane + 1) // model.BURST_BYTES
        banks.append([d.bank_number for d in model.line_descriptors(plane, 0, base, 240, 240)])
    assert all(order == banks[0] for order in banks)


def test_wrap_at_top_of_address_space():
    base = (1 << 27) - 8
    descriptors = model.line_descriptors(0, 0, base, 0, 20)
    assert [d.count for d in descriptors] == [8, 12]
    assert descriptors[1].bursts()[0] == 0


def test_zero_width_fetches_nothing():
    assert model.line_descriptors(0, 0, BASE_16M, 240, 0) == []


def test_random_lines_cover_every_burst_once():
    generator = random.Random(7)
    for _ in range(300):
        base = generator.randrange(1 << 27)
        stride = generator.randrange(1 << 18)
        width = generator.randrange(1, 1024)
        line = generator.randrange(2160)
        descriptors = model.line_descriptors(1, line, base, stride, width)
        model.check_line(descriptors, line, base, stride, width)


def test_check_line_rejects_a_missing_burst():
    descriptors = model.line_descriptors(0, 0, BASE_16M, 240, 240)
    short = dataclasses.replace(descriptors[-1], count=descriptors[-1].count - 1)
    with pytest.raises(ValueError):
        model.check_line(descriptors[:-1] + [short], 0, BASE_16M, 240, 240)


def test_check_line_rejects_a_row_crossing():
    descriptors = model.line_descriptors(0, 1, BASE_16M, 240, 240)
    merged = dataclasses.replace(descriptors[0], column=0, count=32)
    with pytest.raises(ValueError):
        model.check_line([merged] + descriptors[1:], 1, BASE_16M, 240, 240)


# Deadlines

def test_deadline_of_next_line():
    # 1000 pixels at 388/256 cycles each is 1515.6, truncated to 1515
    assert model.deadline(101, 100_000, 100, 1000) == 100_000 - 1515 + 6666 - 64


def test_deadline_wraps_modulo_2_19():
    assert model.deadline(170, 100_000, 100, 1000) == (100_000 - 1515 + 70 * 6666 - 64) % (1 << 19)


def test_deadline_across_frame_end():
    assert model.deadline(1, 0, 2249, 0) == 2 * 6666 - 64


# Credit

@pytest.mark.parametrize("enabled, credit", [
    ([1, 1, 1, 1], [2, 2, 2, 2]),
    ([1, 1, 1, 0], [3, 3, 2, 0]),
    ([0, 1, 1, 1], [0, 3, 3, 2]),
    ([0, 0, 1, 0], [0, 0, 8, 0]),
    ([0, 0, 0, 0], [0, 0, 0, 0]),
])
def test_split(enabled, credit):
    assert model.split_credit(8, enabled) == credit


def test_split_needs_a_line_per_plane():
    with pytest.raises(ValueError):
        model.split_credit(3, [1, 1, 1, 1])


def test_move_from_fullest_to_emptiest():
    credit, move = model.rebalance([2, 2, 2, 2], [200, 100, 150, 120], [1, 1, 1, 1])
    assert move == (0, 1)
    assert credit == [1, 3, 2, 2]


def test_no_move_within_threshold():
    assert model.rebalance([2, 2, 2, 2], [116, 100, 100, 100], [1, 1, 1, 1])[1] is None
    assert model.rebalance([2, 2, 2, 2], [117, 100, 100, 100], [1, 1, 1, 1])[1] == (0, 1)


def test_donor_keeps_one_line():
    assert model.rebalance([1, 3, 2, 2], [200, 100, 150, 120], [1, 1, 1, 1])[1] is None


def test_ties_go_to_lower_plane():
    assert model.rebalance([2, 2, 2, 2], [150, 150, 100, 100], [1, 1, 1, 1])[1] == (0, 2)


def test_disabled_plane_takes_no_part():
    credit, move = model.rebalance([4, 0, 4, 0], [200, 0, 100, 0], [1, 0, 1, 0])
    assert move == (0, 2)
    assert credit == [3, 0, 5, 0]


def test_one_move_per_rising_edge():
    tracker = model.CreditTracker()
    tracker.set_enabled([1, 1, 1, 1])
    fill = [200, 100, 150, 120]
    moves = [tracker.snapshot(hblank, fill) for hblank in (False, True, True, False, True)]
    assert moves == [None, (0, 1), None, None, None]
    assert tracker.credit == [1, 3, 2, 2]
    assert sum(tracker.credit) == 8


def test_first_snapshot_moves_nothing():
    tracker = model.CreditTracker()
    tracker.set_enabled([1, 1, 1, 1])
    assert tracker.snapshot(True, [200, 100, 150, 120]) is None


def test_enable_change_splits_again():
    tracker = model.CreditTracker()
    tracker.set_enabled([1, 1, 1, 1])
    tracker.snapshot(False, [0] * 4)
    tracker.snapshot(True, [200, 100, 150, 120])
    tracker.set_enabled([1, 1, 0, 1])
    assert tracker.credit == [3, 3, 0, 2]


def test_in_credit():
    assert model.in_credit(102, 100, 2)
    assert not model.in_credit(103, 100, 2)
    assert model.in_credit(0, 2249, 1)


# Missed lines and UNDERRUN

def test_line_missed_only_after_the_deadline():
    assert not model.line_missed(1000, 1000)
    assert model.line_missed(1001, 1000)
    assert not model.line_missed(999, 1000)


def test_line_missed_across_the_wrap():
    assert model.line_missed(5, (1 << 19) - 3)
    assert not model.line_missed((1 << 19) - 3, 5)


def test_underrun_sets_only_the_late_plane():
    lines = model.MissedLines()
    assert lines.edge() == (0, 0)
    lines.edge(missed_planes=[2])
    assert (lines.missed, lines.underrun) == (1, 0b0100)


def test_read_at_the_counting_edge_gives_the_value_before():
    lines = model.MissedLines()
    assert lines.edge(missed_planes=[1]) == (0, 0)
    assert lines.edge() == (1, 0b0010)


def test_write_of_ones_clears_and_zeros_leave():
    lines = model.MissedLines()
    lines.edge(missed_planes=[0])
    lines.edge(missed_planes=[3])
    lines.edge(clear=0)
    assert lines.underrun == 0b1001
    lines.edge(clear=0b0110)
    assert lines.underrun == 0b1001
    lines.edge(clear=0b1000)
    assert lines.underrun == 0b0001
    lines.edge(clear=0xFFFF_FFFF)
    assert (lines.missed, lines.underrun) == (2, 0)


def test_clear_and_new_late_line_at_one_edge_leave_the_flag_set():
    lines = model.MissedLines()
    lines.edge(missed_planes=[2])
    lines.edge(missed_planes=[2], clear=0b0100)
    assert lines.underrun == 0b0100
    lines.edge(missed_planes=[2], clear=0b0101)
    assert lines.underrun == 0b0100


def test_clear_the_edge_after_the_count_wins():
    lines = model.MissedLines()
    lines.edge(missed_planes=[2])
    lines.edge(clear=0b0100)
    assert lines.underrun == 0


def test_flag_sets_while_missed_is_saturated():
    lines = model.MissedLines()
    lines.missed = model.MISSED_LIMIT
    lines.edge(missed_planes=[3])
    assert (lines.missed, lines.underrun) == (model.MISSED_LIMIT, 0b1000)


def test_reset_clears_the_flags():
    lines = model.MissedLines()
    lines.edge(missed_planes=[0])
    lines.edge(missed_planes=[2])
    lines.reset()
    assert (lines.missed, lines.underrun) == (0, 0)


# Ring order

def workload_planes(lines=(0, 1)):
    """The workload's four planes: BASE 0x40000 x p + 85 x p, STRIDE and WIDTH 240."""
    return [[(line + 1, model.line_descriptors(plane, line, 0x4_0000 * plane + 85 * plane, 240, 240))
             for line in lines] for plane in range(model.PLANES)]


def test_round_robin_puts_a_later_line_ahead_in_a_ring():
    faults = model.ring_order_faults(model.ring_streams(workload_planes(), ordered=False))
    assert faults
    ring, behind, ahead = faults[0]
    assert behind.line == 0 and ahead.line == 1


def test_line_order_keeps_every_ring_in_deadline_order():
    rings = model.ring_streams(workload_planes((0, 1, 2)))
    assert model.ring_order_faults(rings) == []
    assert sum(len(entries) for entries in rings.values()) == sum(
        len(descriptors) for plane in workload_planes((0, 1, 2)) for _, descriptors in plane)


def test_line_order_with_random_planes():
    generator = random.Random(7)
    for _ in range(200):
        plane_lines = []
        for plane in range(model.PLANES):
            base = generator.randrange(1 << 20)
            stride = generator.choice((240, 256, 1024, 2048))
            width = generator.randrange(1, 1024)
            first = generator.randrange(1, 4)
            count = generator.randrange(0, 4)
            plane_lines.append([(first + k, model.line_descriptors(plane, k, base, stride, width))
                                for k in range(count)])
        assert model.ring_order_faults(model.ring_streams(plane_lines)) == []


def test_end_of_line_worst_case_matches_the_specification():
    assert model.end_of_line_cycles(1) == 367 + 4
    assert model.end_of_line_cycles(32) == 367 + 128
    assert max(model.end_of_line_margin(reads) for reads in range(1, 2000)) == 366


def test_reset_margin_covers_the_end_of_a_line():
    assert all(model.end_of_line_margin(reads) <= 384 for reads in range(1, 2000))
    assert model.end_of_line_margin(1) > 256
