# Arbiter, reader and deframer tests on synthetic buffer words

import pytest

from tineola_model.core import MISMATCH, Core, LaneData, ModelError, Settings
from tineola_model.tracker import Marker, Report

LENGTH = 512
FIRST = 10
LEAD = 100


def symbol(lane, cycle):
    return (cycle * 7 + lane * 5 + cycle // 16) & 15


def synthetic(frames=8, skews=(0, 3, 7, 2), ids=(0, 1, 2, 3), inverted=(False,) * 4,
              shifts=None, missing=(), flags=None, first=FIRST, relocks=None, moved=None):
    """Buffer words and reports of four lanes. shifts maps (lane, frame) to a marker offset,
    relocks maps it to the (ID, polarity) of a lock from that frame on, and moved to a move flag."""
    shifts = shifts or {}
    flags = flags or {}
    relocks = relocks or {}
    moved = moved or {}
    lanes, reports = [], []
    total = LEAD + (frames - 1) * LENGTH + 300
    for lane in range(4):
        markers, accepted = {}, []
        offset = 0
        ident, polarity = ids[lane], inverted[lane]
        for frame in range(frames):
            offset = shifts.get((lane, frame), offset)
            ident, polarity = relocks.get((lane, frame), (ident, polarity))
            marker = LEAD + skews[lane] + frame * LENGTH + 47 + offset
            if (lane, frame) in missing:
                reports.append(Report(marker + 1, lane, False, marker, ident, polarity))
                continue
            miss, id_bad = flags.get((lane, frame), (False, False))
            markers[marker] = Marker(miss, id_bad, ident, polarity, moved.get((lane, frame), False))
            accepted.append((marker + 1, marker))
            reports.append(Report(marker + 1, lane, True, marker, ident, polarity, 0,
                                  (first + frame) % 16, miss=miss, id_bad=id_bad))
        lanes.append(LaneData([symbol(lane, c) for c in range(total)], markers, accepted))
    return lanes, reports, total


def run(lanes, reports, total, events=(), **settings):
    core = Core(Settings(frame_length=LENGTH, **settings), lanes, [(0, total)])
    frames = core.run(reports, [(0, "arm", None), (total, "link_down", None)] + list(events))
    return core, frames


def summary(frames):
    return [(f.mfc, len(f.beats), int(f.err), f.cut) for f in frames]


def test_commit_and_beat_layout():
    inverted = (False, True, False, False)
    ids = (2, 0, 3, 1)
    lanes, reports, total = synthetic(frames=5, ids=ids, inverted=inverted)
    core, frames = run(lanes, reports, total)
    print(summary(frames))
    assert [f.mfc for f in frames if not f.cut] == [10, 11, 12, 13]
    beats = (LENGTH - 48) // 4
    for f in frames[:-1]:
        assert len(f.beats) == beats and not f.cut
    frame = frames[1]
    for n in (0, 1, beats - 1):
        value = frame.beats[n]
        for k in range(4):
            for lane in range(4):
                cycle = LEAD + (0, 3, 7, 2)[lane] + 1 * LENGTH + 48 + 4 * n + k
                expected = symbol(lane, cycle) ^ (8 if inverted[lane] else 0)
                assert (value >> (16 * k + 4 * ids[lane])) & 15 == expected


def test_duplicate_ids_never_commit():
    lanes, reports, total = synthetic(frames=5, ids=(0, 1, 1, 3))
    core, frames = run(lanes, reports, total)
    assert frames == [] and core.status.commits == 0


@pytest.mark.parametrize("limit, commits", [(6, 0), (7, 1)])
def test_skew_limit(limit, commits):
    lanes, reports, total = synthetic(frames=5, skews=(0, 3, 7, 2))
    core, frames = run(lanes, reports, total, skew_limit=limit)
    assert core.status.commits == commits


def test_one_symbol_early_and_late_markers():
    # lane 1 slips early before frame 3, lane 2 late before frame 5
    lanes, reports, total = synthetic(shifts={(1, 3): -1, (2, 5): 1})
    core, frames = run(lanes, reports, total)
    print(summary(frames))
    assert [(f.mfc, int(f.err)) for f in frames if not f.cut] == [
        (10, 0), (11, 0), (12, 1), (13, 0), (14, 1), (15, 0), (0, 0)]
    assert core.status.squelches == 1  # the cut at the end of the words only


def test_two_symbols_early_is_a_mismatch():
    lanes, reports, total = synthetic(frames=8, shifts={(1, 3): -2})
    core, frames = run(lanes, reports, total, err_gate=0b0010)
    print(summary(frames))
    assert summary(frames)[:4] == [(10, 116, 0, False), (11, 116, 0, False), (12, 116, 1, False),
                                   (14, 116, 0, False)]
    assert core.status.mismatch == 0b0010
    assert core.fillers[1] and core.fillers[1][0][1] == LEAD + 3 + 4 * LENGTH + 47 - 2


def test_marker_mismatch_excludes_next_frame():
    # lane 3 reports frame 13 late, after the readers have found the early marker of lane 1
    lanes, reports, total = synthetic(frames=8, skews=(0, 0, 0, 0), shifts={(1, 3): -2})
    late = [r for r in reports if r.lane == 3 and r.mfc == 13][0]
    late.time += 40
    core, frames = run(lanes, reports, total)
    assert [f.mfc for f in frames if not f.cut][:4] == [10, 11, 12, 14]


def test_squelch_count_wraps():
    # the mismatch at the marker of count 0 records 0, not 16
    lanes, reports, total = synthetic(frames=8, skews=(0, 0, 0, 0), shifts={(1, 3): -2}, first=13)
    late = [r for r in reports if r.lane == 3 and r.mfc == 0][0]
    late.time += 40
    core, frames = run(lanes, reports, total)
    print(summary(frames))
    assert [f.mfc for f in frames if not f.cut][:4] == [13, 14, 15, 1]


def test_missing_marker_is_a_mismatch():
    lanes, reports, total = synthetic(frames=8, missing={(2, 3)})
    core, frames = run(lanes, reports, total)
    print(summary(frames))
    assert summary(frames)[:4] == [(10, 116, 0, False), (11, 116, 0, False), (12, 116, 1, False),
                                   (14, 116, 0, False)]
    assert core.status.mismatch == 0b0100


def test_error_flags_on_markers():
    flags = {(0, 3): (True, False), (3, 5): (False, True)}
    lanes, reports, total = synthetic(frames=8, flags=flags)
    core, frames = run(lanes, reports, total)
    errors = [f.mfc for f in frames if f.err and not f.cut]
    assert errors == [12, 14, 15]


def test_start_value_and_recommit():
    lanes, reports, total = synthetic(frames=9, shifts={(1, 5): -2})
    core, frames = run(lanes, reports, total, start_value_enable=True, start_value=13)
    print(summary(frames))
    # started at 13, squelched at the boundary of 15, resumed at the commit frame 0
    assert [f.mfc for f in frames if not f.cut] == [13, 14, 0, 1]


def test_start_value_waits_after_early_recommit():
    lanes, reports, total = synthetic(frames=9, shifts={(1, 2): -2})
    core, frames = run(lanes, reports, total, start_value_enable=True, start_value=0)
    assert [f.mfc for f in frames if not f.cut] == [0, 1]


def test_disabled_lane_slot_carries_erasures():
    lanes, reports, total = synthetic(frames=5, ids=(3, 2, 1, 0))
    core, frames = run(lanes, reports, total, disable=0b0100)
    assert core.status.commits == 1
    for value in frames[0].beats:
        for k in range(4):
            assert (value >> (16 * k + 4)) & 15 == 0
    assert any((value >> 8) & 15 for value in frames[0].beats)


def test_disable_in_traffic_recommits_next_frame():
    lanes, reports, total = synthetic(frames=8)
    time = LEAD + 7 + 3 * LENGTH + 300
    core, frames = run(lanes, reports, total, events=[(time, "disable", 0b1000)])
    print(summary(frames))
    assert [(f.mfc, f.cut) for f in frames][:5] == [(10, False), (11, False), (12, False),
                                                    (13, True), (14, False)]
    assert all((value >> 12) & 15 == 0 for value in frames[4].beats)


def test_squelch_frame_count_is_not_recommitted():
    lanes, reports, total = synthetic(frames=8)
    core = Core(Settings(frame_length=LENGTH), lanes, [(0, total)])
    core.squelch_count = 10
    frames = core.run(reports, [(0, "arm", None), (total, "link_down", None)])
    assert frames[0].mfc == 11


def test_core_reset_restarts_at_next_frame():
    lanes, reports, total = synthetic(frames=8)
    time = LEAD + 7 + 2 * LENGTH + 300
    events = [(time, "core_reset", None), (time + 80, "core_release", None)]
    core, frames = run(lanes, reports, total, events=events)
    assert [(f.mfc, f.cut) for f in frames][:4] == [(10, False), (11, False), (12, True), (13, False)]


def test_core_reset_waits_for_the_start_value_again():
    lanes, reports, total = synthetic(frames=8)
    time = LEAD + 7 + 2 * LENGTH + 300
    events = [(time, "core_reset", None), (time + 80, "core_release", None)]
    core, frames = run(lanes, reports, total, events=events, start_value_enable=True, start_value=11)
    assert [(f.mfc, f.cut) for f in frames] == [(11, False), (12, True)]


def test_reports_during_core_reset_are_served_after_release():
    lanes, reports, total = synthetic(frames=8)
    first_report = min(r.time for r in reports if r.mfc == 13)
    events = [(first_report - 20, "core_reset", None), (first_report + 60, "core_release", None)]
    core, frames = run(lanes, reports, total, events=events)
    assert [(f.mfc, f.cut) for f in frames][:4] == [(10, False), (11, False), (12, True), (13, False)]


def test_out_reset_loses_frames_until_next_start():
    lanes, reports, total = synthetic(frames=8)
    time = LEAD + 7 + 2 * LENGTH + 400
    core, frames = run(lanes, reports, total, events=[(time, "out_reset", time + 250)])
    assert [(f.mfc, f.cut) for f in frames][:4] == [(10, False), (11, False), (12, True), (14, False)]


def test_report_from_before_a_link_reset_is_discarded():
    # the frame 1 reports reach the arbiter after a link reset at cycle 1100
    lanes, reports, total = synthetic(frames=6, skews=(0, 0, 0, 0))
    reports = [r for r in reports if r.mfc != FIRST]
    for r in reports:
        if r.mfc == FIRST + 1:
            r.time = 1150
    core = Core(Settings(frame_length=LENGTH), lanes, [(0, 1100), (1100, total)])
    events = [(0, "arm", None), (1100, "link_down", None), (total, "link_down", None)]
    frames = core.run(reports, events)
    print(summary(frames))
    assert frames[0].mfc == FIRST + 2


def test_miss_at_the_beginning_marker_sets_out_err():
    flags = {(2, 3): (True, False)}
    lanes, reports, total = synthetic(frames=8, flags=flags)
    print("rule off")
    core, frames = run(lanes, reports, total)
    assert [f.mfc for f in frames if f.err and not f.cut] == [12]
    print("rule on")
    core, frames = run(lanes, reports, total, begin_miss=True)
    assert [f.mfc for f in frames if f.err and not f.cut] == [12, 13]


@pytest.mark.parametrize("relocks", [{(2, 4): (2, True)}, {(1, 4): (3, False), (3, 4): (1, True)}],
                         ids=["polarity", "id"])
def test_marker_that_differs_from_the_lane_map_squelches(relocks):
    # the marker of frame 4 ends count 13 as usual, count 14 leaves nothing, and 15 is recommitted
    lanes, reports, total = synthetic(frames=8, relocks=relocks)
    core, frames = run(lanes, reports, total)
    print(summary(frames))
    assert summary(frames)[:5] == [(10, 116, 0, False), (11, 116, 0, False), (12, 116, 0, False),
                                   (13, 116, 0, False), (15, 116, 0, False)]
    assert core.status.commits == 2 and core.status.mismatch == 0
    assert not any(bit == MISMATCH for _, _, bit in core.sticky)
    assert core.status.squelches == 2  # and the cut at the end of the words
    for lane, (ident, polarity) in relocks.items():
        assert (core.slot[lane[0]], core.inverted[lane[0]]) == (ident, polarity)

    # the recommit takes the new map
    frame, lane = frames[4], next(iter(relocks))[0]
    ident, polarity = relocks[(lane, 4)]
    cycle = LEAD + (0, 3, 7, 2)[lane] + 5 * LENGTH + 48
    assert (frame.beats[0] >> (4 * ident)) & 15 == symbol(lane, cycle) ^ (8 if polarity else 0)


def test_marker_that_matches_the_lane_map_keeps_the_commit():
    lanes, reports, total = synthetic(frames=8, relocks={(2, 4): (2, False)})
    core, frames = run(lanes, reports, total)
    assert core.status.commits == 1 and [f.mfc for f in frames if not f.cut] == [10, 11, 12, 13, 14, 15, 0]


def test_relock_squelch_comes_after_the_start_condition():
    # armed for count 14, the subcarrier starts at the release that squelches it and resumes at 15
    lanes, reports, total = synthetic(frames=8, relocks={(0, 4): (0, True)})
    core, frames = run(lanes, reports, total, start_value_enable=True, start_value=14)
    print(summary(frames))
    assert core.started and [f.mfc for f in frames if not f.cut] == [15, 0]


def test_relock_squelch_records_the_count_it_begins():
    # a report of count 14 that reaches the arbiter after the squelch cannot commit
    lanes, reports, total = synthetic(frames=8, skews=(0, 0, 0, 0), relocks={(2, 4): (2, True)})
    late = [r for r in reports if r.lane == 3 and r.mfc == 14][0]
    late.time += 40
    core, frames = run(lanes, reports, total)
    assert [f.mfc for f in frames if not f.cut][:5] == [10, 11, 12, 13, 15]


def test_move_flag_of_the_closing_marker_sets_out_err():
    lanes, reports, total = synthetic(frames=8, moved={(1, 3): True})
    core, frames = run(lanes, reports, total)
    assert [f.mfc for f in frames if f.err and not f.cut] == [12]
    assert core.status.commits == 1


def test_unplaced_move_flag_that_decides_out_err_is_refused():
    lanes, reports, total = synthetic(frames=8, moved={(1, 3): None})
    with pytest.raises(ModelError, match="decides out_err"):
        run(lanes, reports, total)
    # the miss on the same marker flags the frame anyway
    lanes, reports, total = synthetic(frames=8, moved={(1, 3): None}, flags={(0, 3): (True, False)})
    core, frames = run(lanes, reports, total)
    assert [f.mfc for f in frames if f.err and not f.cut] == [12]
    # an opening marker's flag decides nothing
    lanes, reports, total = synthetic(frames=8, moved={(1, 0): None})
    core, frames = run(lanes, reports, total)
    assert not any(f.err for f in frames if not f.cut)
