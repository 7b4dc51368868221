# Generated RTL case tests

import concurrent.futures
import dataclasses
import os
from pathlib import Path

import numpy as np
import pytest

from tineola_model import cases
from tineola_model.frame import COUNT_MODULUS
from tineola_model.lanes import tributary_soft
from tineola_model.lanes import serial_bits
from tineola_model.core import Frame, ModelError
from tineola_model.tracker import Marker, Thresholds
from tineola_model.receiver import (MOVE_GUARD, MOVE_MEMORY, MOVE_REACH, Timing, buffer_words, build_streams,
                                    expected, lane_data, move_flags, restart_window, run, symbol_ns)

REPOSITORY = Path(__file__).resolve().parents[2]
CASE_FOLDER = REPOSITORY / "tests" / "cases"
NAMES = [make.__name__ for make in cases.CASES]


def generate(name, out):
    case = getattr(cases, name)()
    return case, cases.write_case(case, out)


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    # Write the cases side by side, because the full-length ones take a minute each.
    out = tmp_path_factory.mktemp("cases")
    workers = min(8, len(os.sched_getaffinity(0)))
    with concurrent.futures.ProcessPoolExecutor(workers) as pool:
        jobs = {name: pool.submit(generate, name, out) for name in NAMES}
        results = {}
        for name, job in jobs.items():
            print(f"generating {name}", flush=True)
            results[name] = job.result()
    return out, results


def full(frames):
    return [f for f in frames if not f.cut]


def frame_indices(case, sc, frames):
    """Transmit frame number of each listed frame, unwrapping the 4-bit count.

    The first frame is taken within the first 16 frames and no two listed
    frames are 16 or more frames apart, which holds for every case.
    """
    first = case.subcarriers[sc].first_mfc
    indices = []
    for frame in frames:
        if not indices:
            indices.append((frame.mfc - first) % COUNT_MODULUS)
        else:
            indices.append(indices[-1] + (frame.mfc - previous) % COUNT_MODULUS)
        previous = frame.mfc
    return indices


def payload_line(case, sc, index):
    """Line of the last lane's first payload symbol of a transmit frame."""
    sub = case.subcarriers[sc]
    skew = max(lane.skew for lane in sub.lanes)
    return sub.lead + skew + index * case.frame_length + 48


def consecutive(frames):
    counts = [f.mfc for f in frames]
    return all((b - a) % COUNT_MODULUS == 1 for a, b in zip(counts, counts[1:]))


@pytest.mark.parametrize("name", NAMES)
def test_regenerated_files_are_identical(generated, name):
    out, _ = generated
    fresh = sorted(p.name for p in (out / name).iterdir())
    assert fresh == ["case.txt", "expected_sc0.txt", "expected_sc1.txt", "expected_sc2.txt",
                     "expected_sc3.txt", "sc0.hex", "sc1.hex", "sc2.hex", "sc3.hex"]
    for file in fresh:
        committed = CASE_FOLDER / name / file
        assert committed.exists(), f"{committed} is missing"
        assert committed.read_bytes() == (out / name / file).read_bytes(), f"{name}/{file} differs"


@pytest.mark.parametrize("name", NAMES)
def test_case_size(generated, name):
    case, result = generated[1][name]
    # Pair checks need several intervals at the minimum tick period, so do the
    # check words and counters of the driver, the dead lane's relock budgets and
    # two interrupt services fill a hundred frames, and the 4,096-symbol mode cases
    # run whole frames of 4,096 and 6,144 symbols.
    # Cases at 3e-2 and the scan at 4,096 symbols fill the testbench's stream of 131,072 lines at most.
    limit = 100000 if name in ("ticks", "driver_bringup", "driver_dead_slip") else 120000 if name in MODE_NAMES else 131072 \
        if name in BER_NAMES or name == "train_4096" else 40000
    assert case.lines <= limit
    for frames in result.frames:
        assert len(full(frames)) >= 2


def test_basic_payload_matches_transmitter(generated):
    case, result = generated[1]["basic"]
    for s, frames in enumerate(result.frames):
        assert consecutive(frames) and not any(f.err for f in full(frames))
        soft = tributary_soft(case.subcarriers[s], s, case.frame_length, case.lines)
        for frame, index in zip(frames, frame_indices(case, s, frames)):
            if frame.cut:
                continue
            start = index * case.frame_length + 48
            symbols = np.array([[(beat >> (16 * k + 4 * j)) & 15 for j in range(4)]
                                for beat in frame.beats for k in range(4)])
            for ident in range(4):
                assert np.array_equal(symbols[:, ident], soft[ident][start:start + len(symbols)])


def test_buffer_words_carry_markers_on_symbol_47(generated):
    case, result = generated[1]["basic"]
    streams = build_streams(case)
    for s, sc in enumerate(case.subcarriers):
        for k, lane in enumerate(sc.lanes):
            track = result.tracks[4 * s + k]
            bits = serial_bits(streams[s][k], lane.bit_offset)
            data = lane_data(case, bits, track)
            first = track.reports[0].address - 10
            words = buffer_words(data, track, first, first + 3 * case.frame_length)
            markers = [n for n, word in enumerate(words) if word & 0x10]
            assert [m + first for m in markers] == [r.address for r in track.reports[:3]]
            assert all(word >> 8 == (n >= 10) for n, word in enumerate(words))
            for m in markers:
                # the marker word lands on symbol 47, the last bit of the count, and carries the
                # locked ID and polarity with the move flag clear in place of that symbol
                line = first + m - 1
                source = line - sc.lead - lane.skew
                assert source % case.frame_length == 47
                assert words[m] & 0xF == lane.tributary | lane.inverted << 2
                assert words[m] & 0x60 == 0
            payload = [n for n in range(len(words)) if n not in markers]
            assert all(words[n] & 0xF == data.symbols[first + n] for n in payload)


def test_buffer_words_refuse_an_unplaced_move_flag(generated):
    case, result = generated[1]["basic"]
    track = result.tracks[0]
    cycle = track.reports[1].address
    data = lane_data(case, serial_bits(build_streams(case)[0][0], 0), track, moves=[cycle + MOVE_REACH])
    assert data.markers[cycle].moved is None
    with pytest.raises(ModelError, match="not placed"):
        buffer_words(data, track, cycle - 5, cycle + 5)


@pytest.mark.parametrize("moves, flags", [
    ([300], [False, True, False]),
    ([600], [False, True, True]),
    ([100 - MOVE_MEMORY + MOVE_REACH + MOVE_GUARD + 1], [True, True, False]),
    ([593], [False, True, None]),
    ([625], [False, None, True]),
    ([5, 2100], [False, False, False]),
])
def test_move_flags_cover_the_memory_before_the_previous_marker(moves, flags):
    # markers at 100, 612 and 1,124, the first with no marker before it in its tracker run
    markers = {cycle: Marker() for cycle in (100, 612, 1124)}
    flagged = move_flags(markers, [(0, 2000)], moves)
    assert [flagged[cycle].moved for cycle in (100, 612, 1124)] == flags


def test_move_flags_restart_with_the_tracker():
    # a move after the last marker flags the next, unless the tracker restarts between them
    markers = {cycle: Marker() for cycle in (100, 612, 1124)}
    assert [flag.moved for _, flag in sorted(move_flags(markers, [(0, 2000)], [690]).items())] == \
        [False, False, True]
    flagged = move_flags(markers, [(0, 700), (1000, 2000)], [690])
    assert [flagged[cycle].moved for cycle in (100, 612, 1124)] == [False, False, False]


def test_slips_flag_only_damaged_frames(generated):
    case, result = generated[1]["slips"]
    for s in range(4):
        damaged = set()
        sub = case.subcarriers[s]
        for lane in sub.lanes:
            for line, _ in lane.slips:
                damaged.add((sub.first_mfc + (line - sub.lead - lane.skew) // case.frame_length)
                            % COUNT_MODULUS)
        frames = full(result.frames[s])
        assert consecutive(frames)
        assert {f.mfc for f in frames if f.err} == damaged
    assert [core.status.commits for core in result.cores] == [1, 1, 1, 1]


def test_sync_corrupt_keeps_lock(generated):
    case, result = generated[1]["sync_corrupt"]
    # a miss flags the frames that end and begin on its marker, an ID error too
    expected = {1: {15, 0, 2, 3}, 3: {5, 6, 8, 9}, 0: set(), 2: set()}
    for s in range(4):
        frames = full(result.frames[s])
        assert consecutive(frames)
        assert {f.mfc for f in frames if f.err} == expected[s]
    assert [core.status.commits for core in result.cores] == [1, 1, 1, 1]


def test_disable_recommits_with_erasures(generated):
    case, result = generated[1]["disable"]
    frames = result.frames[1]
    cut = [k for k, f in enumerate(frames) if f.cut]
    assert len(cut) == 3 and result.cores[1].status.commits == 3
    for position, slots in zip(cut[:2], ((1,), (1, 2))):
        after = frames[position + 1]
        assert after.mfc == (frames[position].mfc + 1) % COUNT_MODULUS and not after.err
        for beat in after.beats:
            for k in range(4):
                for slot in slots:
                    assert (beat >> (16 * k + 4 * slot)) & 15 == 0
        assert any((beat >> 12) & 15 for beat in after.beats)


def test_clock_loss_recommits_without_start_value(generated):
    case, result = generated[1]["clock_loss"]
    frames = result.frames[2]
    line, count = case.clock_stops[2][0]
    indices = dict(zip(map(id, frames), frame_indices(case, 2, frames)))
    resumed = full(frames)[1]
    assert frames[0].mfc == case.start_value and frames[0].cut
    assert resumed.mfc != case.start_value
    # the clock returns in the frame after the start value
    back = line + count
    source = back - case.subcarriers[2].lead - case.subcarriers[2].lanes[0].skew
    assert source // case.frame_length == indices[id(frames[0])] + 1
    frames_to_return = (payload_line(case, 2, indices[id(resumed)]) - back) / case.frame_length
    print(f"subcarrier 2 resumes {frames_to_return:.2f} frames after its clock returns")
    assert frames_to_return < 8
    for s in (0, 1, 3):
        assert consecutive(full(result.frames[s])) and result.frames[s][0].mfc == case.start_value


def test_start_value_first_frame(generated):
    case, result = generated[1]["start_value"]
    for s, frames in enumerate(result.frames):
        assert frames[0].mfc == case.start_value
        assert frame_indices(case, s, frames)[0] > 2


def test_error_gate_recommits(generated):
    case, result = generated[1]["error_gate"]
    for s in (0, 1, 2):
        assert result.cores[s].status.commits == 2
        assert result.cores[s].fillers[{0: 1, 1: 2, 2: 1}[s]]
    assert result.frames[1][0].mfc == case.start_value
    sc2 = case.subcarriers[2]
    back = sc2.lanes[1].dead[0][1]
    frames = result.frames[2]
    lines = [payload_line(case, 2, index) for index in frame_indices(case, 2, frames)]
    resumed = [line for frame, line in zip(frames, lines) if not frame.cut and line > back][0]
    frames_to_return = (resumed - back) / case.frame_length
    print(f"subcarrier 2 resumes {frames_to_return:.2f} frames after the lane returns")
    assert frames_to_return < 8


def test_ticks_lock_on_the_first_output_frame(generated):
    # The first check word pair covers the payload from lock, so every lane must lock on the
    # frame that starts the output.
    case, result = generated[1]["ticks"]
    for s, frames in enumerate(result.frames):
        locks = [result.tracks[4 * s + k].reports[0].mfc for k in range(4)]
        assert locks == [frames[0].mfc] * 4
        assert consecutive(full(frames)) and not any(f.err for f in full(frames))


def test_snapshot_while_stopped(generated):
    case, result = generated[1]["snapshot"]
    line, count = case.clock_stops[3][0]
    period = symbol_ns(case.subcarriers[3].ppm)
    starts = [ns for ns, kind, _ in case.actions if kind == "snapshot"]
    # the clock monitor sees a stopped clock within 5.3 us
    assert starts[0] < line * period
    assert line * period + 5300 + 2000 < starts[1] < (line + count) * period
    assert result.cores[3].status.commits == 2
    for s in (0, 1, 2):
        assert consecutive(full(result.frames[s])) and not any(f.err for f in full(result.frames[s]))


def test_swap_midframe_flags_and_relocks(generated):
    case, result = generated[1]["swap_midframe"]
    frames = result.frames[0]
    errors = [f.mfc for f in full(frames) if f.err]
    assert errors == [9, 10, 11, 12, 13]
    assert result.cores[0].status.commits == 2
    latest = result.tracks[0].reports[-1], result.tracks[2].reports[-1]
    assert (latest[0].ident, latest[1].ident) == (2, 0)


def test_brief_outage_back_within_eight_frames(generated):
    case, result = generated[1]["brief_outage"]
    _, back, _ = case.subcarriers[1].lanes[3].dead[0]
    frames = full(result.frames[1])
    indices = frame_indices(case, 1, frames)
    gap = [b for a, b in zip(indices, indices[1:]) if b - a != 1]
    assert len(gap) == 1
    frames_to_return = (payload_line(case, 1, gap[0]) - back) / case.frame_length
    print(f"subcarrier 1 resumes {frames_to_return:.2f} frames after the lane returns")
    # the lane relocks from lock after N frames of hits, not after M misses and N hits
    assert 0 < frames_to_return < case.thresholds.lock_hits + 1


def test_dead_lane_squelches_its_subcarrier_only(generated):
    case, result = generated[1]["dead_lane"]
    assert not any(f.cut for f in result.frames[2])
    assert [f.mfc for f in result.frames[2] if f.err] == [14, 15, 0, 1, 2]
    assert not result.cores[2].committed
    for s in (0, 1, 3):
        assert consecutive(full(result.frames[s])) and not any(f.err for f in full(result.frames[s]))


def test_skew_growth_refuses_recommit(generated):
    case, result = generated[1]["skew_growth"]
    sub = case.subcarriers[1]
    tracks = result.tracks[4:8]
    # the spread of the markers grows from 3 at the commit to 5 after the two late slips
    assert [d.kind for d in tracks[3].decisions if d.kind not in ("hit",)] == ["lock", "late", "late"]
    for k in range(3):
        assert [d.kind for d in tracks[k].decisions if d.kind != "hit"] == ["lock"]
    first = [t.reports[0].address for t in tracks]
    last = [t.reports[-1].address for t in tracks]
    assert max(first) - min(first) == 3 and max(last) - min(last) == 5 > case.skew_limit
    assert last[3] - last[0] == 5

    frames = result.frames[1]
    damaged = {(sub.first_mfc + (line - sub.lead - sub.lanes[3].skew) // case.frame_length)
               % COUNT_MODULUS for line, _ in sub.lanes[3].slips}
    assert consecutive(frames) and {f.mfc for f in full(frames) if f.err} == damaged
    # the squelch cuts the frame of the disable write and nothing follows it
    assert frames[-1].cut and not any(f.cut for f in frames[:-1])
    core = result.cores[1]
    assert (core.status.commits, core.status.squelches, core.committed) == (1, 1, False)
    for s in (0, 2, 3):
        assert result.cores[s].status.commits == 1
        assert consecutive(full(result.frames[s])) and not any(f.err for f in full(result.frames[s]))

    # a marker may be one cycle from the model's where the bit offsets differ, so such a
    # subcarrier keeps a margin below the limit
    for s, other in enumerate(case.subcarriers):
        spread = max(lane.skew for lane in other.lanes) - min(lane.skew for lane in other.lanes)
        margin = 0 if len({lane.bit_offset for lane in other.lanes}) == 1 else 1
        assert spread + margin <= case.skew_limit or s == 1
    assert len({lane.bit_offset for lane in sub.lanes}) == 1

    reads = {address: value & mask for (_, address), (mask, value) in result.reads.items()}
    assert not reads[cases.SC_STATUS + 1] & 0x4
    assert reads[cases.LANE_STATUS + 7] & 1 << 19


def test_skew_growth_blocked_by_the_spread_alone():
    # with a limit of 5 the same stream recommits after the disable and again after the enable
    case = cases.skew_growth()
    case.skew_limit = 5
    result = run(case, build_streams(case), Timing(restart_window(case.qualify)[1], 0.0))
    assert result.cores[1].status.commits == 3


def test_skew_limit_setup_write():
    assert (cases.SKEW_LIMIT, 4) in cases.skew_growth().setup_writes()
    assert all(address != cases.SKEW_LIMIT for address, _ in cases.basic().setup_writes())
    case = cases.skew_growth()
    case.skew_limit = 2048
    with pytest.raises(ValueError):
        case.setup_writes()


def test_start_value_must_be_a_4_bit_count():
    case = cases.start_value()
    case.start_value = COUNT_MODULUS
    with pytest.raises(ValueError):
        case.setup_writes()


def spreads(result, sc):
    """Marker spread of the first and the last report of each lane of a subcarrier."""
    tracks = result.tracks[4 * sc:4 * sc + 4]
    first = [t.reports[0].address for t in tracks]
    last = [t.reports[-1].address for t in tracks]
    return max(first) - min(first), max(last) - min(last)


def test_lane_reset_squelches_and_recommits_from_fresh_reports(generated):
    case, result = generated[1]["lane_reset"]
    core = result.cores[0]
    # one squelch at the reset, with nothing charged, one recommit once lane 1 relocks, and
    # the squelch at the end of the stream
    assert (core.status.commits, core.status.squelches, core.status.mismatch) == (2, 2, 0)
    frames = result.frames[0]
    cut = [k for k, f in enumerate(frames[:-1]) if f.cut]
    assert len(cut) == 1
    # lane 1 is held for 19 frames, so the count of its last report comes round again inside it
    track = result.tracks[1]
    held = [d for d in track.decisions if d.kind == "lock"]
    assert len(held) == 2 and (held[1].marker - held[0].marker) // case.frame_length > 16
    assert (frames[cut[0] + 1].mfc - frames[cut[0]].mfc) % COUNT_MODULUS > 1
    # the short lane reset of subcarrier 1, and the disabled lane of subcarrier 3 that changes nothing
    assert result.cores[1].status.commits == 2 and result.cores[3].status.commits == 1
    assert not any(f.cut for f in result.frames[3][:-1]) and not any(f.cut for f in result.frames[2][:-1])
    reads = {address: value for (_, address), (_, value) in result.reads.items()}
    assert reads[cases.SC_STATUS + 3] & 0xF4 == 0xD4


def test_out_reset_held_blocks_commits(generated):
    case, result = generated[1]["out_reset_held"]
    (on, off, _), = [span for span in case.reset_spans if span[2] == "out"]
    for s in range(4):
        core = result.cores[s]
        assert core.status.commits == (2 if s in (1, 2) else 1)
        frames = result.frames[s]
        # one frame cut by the reset and output again from a start of frame after it
        cut = [k for k, f in enumerate(frames[:-1]) if f.cut]
        assert len(cut) == 1 and not frames[cut[0] + 1].cut
    reads = sorted(result.reads.items())
    inside = [value for (ns, address), (_, value) in reads if on < ns < off and address < cases.LANE_STATUS]
    assert inside == [0xFB, 0xFB]


def test_map_wait_first_commit_after_the_release(generated):
    case, result = generated[1]["map_wait"]
    for s in range(4):
        assert result.cores[s].status.commits == 1
        assert not any(f.cut for f in result.frames[s][:-1])
    for (ns, address), (mask, value) in result.reads.items():
        if address < cases.LANE_STATUS and ns < 60000:
            assert value == 0xF3


def test_skew_limit_within_one_symbol(generated):
    case, result = generated[1]["skew_limit"]
    assert case.skew_limit == 608
    assert spreads(result, 0) == (608, 608)
    assert spreads(result, 1) == (609, 608)
    assert spreads(result, 2) == (607, 607)
    assert [core.status.commits for core in result.cores] == [1, 1, 1, 1]
    # subcarrier 1 commits only after the drop, on the frame after it
    slip = case.subcarriers[1].lanes[1].slips[0][0]
    first = result.frames[1][0]
    assert payload_line(case, 1, frame_indices(case, 1, result.frames[1])[0]) > slip
    assert not first.cut


def test_skew_limit_at_the_other_word_boundary():
    # Subcarrier 2 spans both halves of a symbol: with its word boundary on bit 2 the lane
    # with offset 1 is taken a cycle earlier and the spread is 608, still within the limit.
    case = cases.skew_limit()
    late = restart_window(case.qualify)[1]
    result = run(case, build_streams(case), Timing(late, 0.0, (2,)))
    assert spreads(result, 2) == (608, 608)
    assert spreads(result, 0) == (608, 608) and spreads(result, 1) == (609, 608)


def test_spread_across_the_word_boundary_is_refused():
    # at 609 symbols a subcarrier whose extreme lanes start in different halves of the
    # symbol commits at one word boundary and not at the other
    case = cases.skew_limit()
    case.subcarriers[3] = cases.subcarrier((0, 609, 300, 200), 1803, 0, 200, offsets=(2, 1, 3, 0))
    with pytest.raises(ModelError, match="word boundary"):
        expected(case)


def resumes_within(case, result, sc, line):
    """Frames from a stream line to the first payload of the next full frame after it."""
    frames = result.frames[sc]
    lines = [payload_line(case, sc, index) for index in frame_indices(case, sc, frames)]
    back = [first for frame, first in zip(frames, lines) if not frame.cut and first > line][0]
    return (back - line) / case.frame_length


def untouched(result, subcarriers):
    for s in subcarriers:
        frames = result.frames[s]
        assert consecutive(frames) and not any(f.cut or f.err for f in frames[:-1])


def line_at(case, sc, ns):
    return int(ns / symbol_ns(case.subcarriers[sc].ppm))


def reads_of(result, address):
    return [value for (_, item), (_, value) in sorted(result.reads.items()) if item == address]


def test_reset_link_alone(generated):
    case, result = generated[1]["reset_link"]
    untouched(result, (0, 2, 3))
    (down, up, _), = case.reset_spans
    frames = result.frames[1]
    assert sum(f.cut for f in frames[:-1]) == 1
    returned = resumes_within(case, result, 1, line_at(case, 1, up))
    print(f"subcarrier 1 resumes {returned:.2f} frames after its link reset ends")
    assert returned < 8
    # clock good, started, no link domain, no commit and no lock during the reset
    assert reads_of(result, cases.SC_STATUS + 1)[:2] == [0x09, 0x09]
    assert result.accesses[(up, cases.SC_STATUS + 1)] == (0xFF, 0x0B)
    assert [result.irq[ns] for ns in case.irq_checks] == [1, 0, 1, 0, 1]
    assert result.reads[(down + 15000, cases.LANE_STATUS + 5)] == (0xF000F, 0x40000)


def test_reset_lane_alone(generated):
    case, result = generated[1]["reset_lane"]
    untouched(result, (0, 1, 3))
    (down, up, _), = case.reset_spans
    returned = resumes_within(case, result, 2, line_at(case, 2, up))
    print(f"subcarrier 2 resumes {returned:.2f} frames after its lane reset ends")
    assert returned < 8
    # lanes 8, 10 and 11 stay locked, lane 9 loses lock and no mismatch is charged
    assert result.reads[(down + 3000, cases.SC_STATUS + 2)] == (0xFF, 0xDB)
    assert result.reads[(down + 30000, cases.LANE_STATUS + 9)] == (0xF000F, 0x40000)
    assert result.accesses[(up, cases.LANE_STATUS + 9)] == (0xF000F, 0x40000)
    assert [result.irq[ns] for ns in case.irq_checks] == [1, 0, 1]
    assert result.cores[2].status.mismatch == 0


def test_reset_out_alone(generated):
    case, result = generated[1]["reset_out"]
    (down, up, _), = case.reset_spans
    for s in range(4):
        frames = result.frames[s]
        assert sum(f.cut for f in frames[:-1]) == 1
        # every subcarrier goes on at the first frame that starts after the release
        returned = resumes_within(case, result, s, line_at(case, s, up))
        assert returned < 1
    assert result.accesses[(up, cases.SC_STATUS)] == (0xFF, 0xFF)
    assert [result.irq[ns] for ns in case.irq_checks] == [1, 0, 0, 0, 1]


def test_reset_core_alone(generated):
    case, result = generated[1]["reset_core"]
    starts = [start for start, _, _ in case.reset_spans]
    for s in range(4):
        frames = result.frames[s]
        assert sum(f.cut for f in frames[:-1]) == 3
        for start in starts:
            # the trackers stay locked, so the next frame recommits
            assert resumes_within(case, result, s, line_at(case, s, start)) < 2
    assert [result.irq[ns] for ns in case.irq_checks] == [0, 0, 0, 0, 1]


def test_reset_pin_restarts_everything(generated):
    from tineola_model.receiver import pin_setup_ns
    case, result = generated[1]["reset_pin"]
    starts = [start for start, _, what in case.reset_spans]
    for s in range(4):
        frames = result.frames[s]
        assert sum(f.cut for f in frames[:-1]) == 2
        for start in starts:
            written = line_at(case, s, start + pin_setup_ns(case, start))
            returned = resumes_within(case, result, s, written)
            print(f"subcarrier {s} resumes {returned:.2f} frames after FRAME_LENGTH is written again")
            assert returned < 8
    assert [result.irq[ns] for ns in case.irq_checks] == [0, 1, 1, 1, 1]
    counts = [value for (_, address), (_, value) in sorted(result.reads.items())
              if address == cases.TICK_COUNT]
    explicit = [args[2] for _, kind, args in sorted(case.actions, key=lambda item: item[0])
                if kind == "read" and args[0] == cases.TICK_COUNT]
    assert explicit == [1, 1, 1] and not counts


def test_host_pins(generated):
    case, result = generated[1]["host_pins"]
    explicit = [args[2] for _, kind, args in sorted(case.actions, key=lambda item: item[0])
                if kind == "read" and args[0] == cases.TICK_COUNT]
    assert explicit == [1, 1, 2]
    assert [result.irq[ns] for ns in case.irq_checks] == [1, 0, 1, 0, 1]
    assert case.snapshot_words == 512 and case.check_snapshot == 0xF
    cut = [args for _, kind, args in case.actions if kind.startswith("cut_")]
    assert [int(args[-1]) for args in cut] == [47, 20, 30, 8]


def test_tick_pulse_near_its_guard_is_refused():
    case = cases.host_pins()
    case.actions.append((120000.0 + cases.TICK_GUARD_NS + 500, "tick_pin", ()))
    with pytest.raises(ValueError):
        cases.tick_counts(case, [300000.0])


@pytest.mark.parametrize("address, value", [(cases.CONTROL, 0x11), (cases.CONTROL, 0x201),
                                            (cases.LANE_CONTROL + 9, cases.LANE_RESET)])
def test_write_of_a_reset_bit_is_refused(address, value):
    # a held reset comes only from the reset and release actions, which the testbench tracks
    case = cases.out_reset_held()
    case.actions.append((90000.0, "write", (address, value)))
    with pytest.raises(ValueError, match="reset and release actions"):
        expected(case)


# 4,096-symbol mode cases

MODE_NAMES = [make.__name__ for make in cases.MODE_CASES]


@pytest.fixture(scope="module")
def mode_generated(generated):
    return generated


def mode_frame_lines(case, sc, frames):
    """First payload line of the last lane for every frame, on a line that may change length."""
    sub = case.subcarriers[sc]
    last = max(range(4), key=lambda lane: sub.lanes[lane].skew)
    first = sub.first_mfc
    lines, index, previous = [], None, None
    for frame in frames:
        index = (frame.mfc - first) % COUNT_MODULUS if index is None else \
            index + (frame.mfc - previous) % COUNT_MODULUS
        previous = frame.mfc
        lines.append(cases.mode_line(sub, last, index, 48, case.frame_length))
    return lines


def write_line(case):
    ns = next(at for at, kind, args in case.actions if kind == "write" and args[0] == cases.FRAME_LENGTH)
    return ns, [ns / symbol_ns(sc.ppm) for sc in case.subcarriers]


def test_mode_cases_are_in_the_case_folder():
    assert set(MODE_NAMES) <= set(NAMES)
    for name in MODE_NAMES:
        assert (CASE_FOLDER / name / "case.txt").is_file(), f"{name} is not in tests/cases"


@pytest.mark.parametrize("name", ["mode_down", "mode_up"])
def test_mode_change_within_eight_frames_of_the_write(mode_generated, name):
    case, result = mode_generated[1][name]
    old, new = case.frame_length, case.subcarriers[0].switch[1]
    _, lines = write_line(case)
    for s, frames in enumerate(result.frames):
        starts = mode_frame_lines(case, s, frames)
        before = [f for f, line in zip(frames, starts) if line < lines[s]]
        after = [(f, line) for f, line in zip(frames, starts) if line > lines[s]]
        # the frame in progress at the write leaves cut and flagged
        assert before and before[-1].cut and before[-1].err
        assert all(len(f.beats) == (old - 48) // 4 for f in before)
        first, line = next((f, line) for f, line in after if not f.cut)
        frames_to_output = (line - lines[s]) / new
        print(f"sc{s}: first frame of {new} symbols {frames_to_output:.2f} frames after the write")
        assert frames_to_output < 8
        complete = [f for f, _ in after if not f.cut]
        assert all(len(f.beats) == (new - 48) // 4 for f in complete)
        assert consecutive(complete) and not any(f.err for f in complete)
        assert result.cores[s].status.mismatch == 0


def test_mode_change_in_reset_takes_the_new_length(mode_generated):
    case, result = mode_generated[1]["mode_in_reset"]
    _, lines = write_line(case)
    stop, count = case.clock_stops[2][0]
    release_ns = next(at for at, kind, args in case.actions if kind == "release")
    back = {1: release_ns / symbol_ns(case.subcarriers[1].ppm), 2: stop + count}
    for s, frames in enumerate(result.frames):
        starts = mode_frame_lines(case, s, frames)
        origin = back.get(s, lines[s])
        after = [(f, line) for f, line in zip(frames, starts) if line > origin and not f.cut]
        frames_to_output = (after[0][1] - origin) / cases.SHORT
        print(f"sc{s}: first frame {frames_to_output:.2f} frames after "
              f"{'its return' if s in back else 'the write'}")
        assert frames_to_output < 8
        assert all(len(f.beats) == (cases.SHORT - 48) // 4 for f, _ in after)
        assert consecutive([f for f, _ in after])
        assert result.cores[s].status.mismatch == 0


@pytest.mark.parametrize("name", ["other_length_down", "other_length_up"])
def test_other_length_line_loses_lock_and_flags_every_frame(mode_generated, name):
    case, result = mode_generated[1][name]
    register = case.frame_length
    switch_frame = case.subcarriers[0].switch[0]
    for s, frames in enumerate(result.frames):
        sub = case.subcarriers[s]
        switch = cases.mode_line(sub, 0, switch_frame, 0, register) + max(lane.skew for lane in sub.lanes)
        starts = mode_frame_lines(case, s, frames)
        after = [f for f, line in zip(frames, starts) if line + register - 48 > switch]
        print(f"sc{s}: {len(after)} frames after the switch, out_err {[int(f.err) for f in after]}")
        assert after and all(f.err for f in after)
        assert len(after) <= case.thresholds.loss_frames
        assert not result.cores[s].committed
        assert not any(t.reports[-1].locked for t in result.tracks[4 * s:4 * s + 4])


def test_other_length_line_without_the_rule_keeps_lock():
    case = cases.other_length_down()
    case.thresholds = Thresholds(successor=False)
    result = run(case, build_streams(case), Timing())
    # hits every second frame hold the lock, so the subcarrier sends misframed payload for good
    assert all(t.reports[-1].locked for t in result.tracks)
    assert all(core.status.commits == 1 for core in result.cores)
    switch = case.subcarriers[0].switch[0]
    late = [f for f, line in zip(result.frames[0], mode_frame_lines(case, 0, result.frames[0]))
            if line > cases.mode_line(case.subcarriers[0], 0, switch + 2, 0, case.frame_length)]
    assert len(late) > case.thresholds.loss_frames


def test_gate_pause_recommits(mode_generated):
    case, result = mode_generated[1]["gate_pause"]
    for s, lane in ((0, 1), (1, 2)):
        assert result.cores[s].status.commits == 2
        pauses = result.cores[s].fillers[lane]
        assert pauses
        for first, last in pauses:
            assert (last - first) % case.frame_length != 0
        resumed = full(result.frames[s])[-3:]
        assert consecutive(resumed) and not any(f.err for f in resumed)


def test_tick_squelch_outlasts_the_tick_period(mode_generated):
    case, result = mode_generated[1]["tick_squelch"]
    core = result.cores[1]
    # the second squelch is the end of the stream
    assert core.status.commits == 2 and core.status.squelches == 2
    frames = result.frames[1]
    starts = mode_frame_lines(case, 1, frames)
    gap = [b - a for a, b in zip(starts, starts[1:]) if b - a > case.frame_length]
    assert len(gap) == 1
    # the squelch holds no output for longer than the shortest tick period
    assert (gap[0] - case.frame_length) * 8.0 > 16384 / 130e6 * 1e9


# cases at 3e-2 with the shipped settings

BER_NAMES = [make.__name__ for make in cases.BER_CASES]


def one_corner(case):
    """Outcome at the latest tracker start, enough to judge a case's own check."""
    return run(case, build_streams(case), Timing(restart_window(case.qualify)[1], 0.0))


def test_ber_cases_use_the_shipped_settings():
    assert set(BER_NAMES) <= set(NAMES)
    for make in cases.BER_CASES:
        case = make()
        assert (CASE_FOLDER / case.name / "case.txt").is_file(), f"{case.name} is not in tests/cases"
        assert case.qualify == cases.PRODUCT_QUALIFY[case.frame_length]
        assert case.thresholds == Thresholds() and case.thresholds.successor
        assert case.skew_limit == 608 and case.check is not None
        assert all(sc.ber == 3e-2 and sc.lead == cases.BER_LEAD for sc in case.subcarriers)
        assert {sc.ppm for sc in case.subcarriers} >= {-200, 200}


def test_ber_mode_change_writes_qualify_time_first():
    for make, new in ((cases.ber_mode_down, cases.SHORT), (cases.ber_mode_up, cases.LONG)):
        writes = sorted((ns, args) for ns, kind, args in make().actions if kind == "write")
        assert [args for _, args in writes] == [(cases.QUALIFY_TIME, cases.PRODUCT_QUALIFY[new]),
                                                 (cases.FRAME_LENGTH, new)]
        assert writes[1][0] - writes[0][0] > 4950


def late_sync(case, sc, lane, first, frames):
    """Corrupt the sync words of a lane for some frames, so that it cannot relock before them."""
    case.subcarriers[sc].lanes[lane].corrupt += [(frame, tuple(range(0, 24, 2))) for frame in
                                                 range(first, first + frames)]
    case.lines += frames * case.frame_length


@pytest.mark.parametrize("role, lane, first", [("dead", 1, 11), ("clock", 2, 7)])
def test_ber_relock_check_fails_on_a_late_relock(role, lane, first):
    # Lane 1 of the dead lane's subcarrier, or lane 2 of the stopped one, misses
    # the sync words of the six frames after its return, so it relocks more than
    # 8 frames after it.
    case = cases.ber_traffic_short()
    sc = {"clock": 0, "dead": 1}[role]
    late_sync(case, sc, lane, first, 6)
    with pytest.raises(ModelError, match=f"subcarrier {sc} sends its first whole frame .* more than 8"):
        case.check(case, one_corner(case))


def test_ber_cold_start_check_fails_on_a_short_lead():
    case = cases.ber_traffic_short()
    case.qualify = 750
    for sc in case.subcarriers:
        sc.lead = 4000
    with pytest.raises(ModelError, match="latest tracker start reaches the first sync word"):
        case.check(case, one_corner(case))


def test_ber_slip_check_fails_on_a_double_slip():
    # two drops in one frame are a mismatch, so the subcarrier squelches and recommits
    case = cases.ber_traffic_short()
    sub = case.subcarriers[2]
    sub.lanes[1].slips.append((cases.line_of(sub, 1, 5, 2000, case.frame_length), "drop"))
    with pytest.raises(ModelError, match="subcarrier 2 recommits or skips a frame at a slip"):
        case.check(case, one_corner(case))


def test_ber_mode_check_fails_on_a_late_first_frame():
    case = cases.ber_mode_down()
    late_sync(case, 3, 0, 7, 6)
    with pytest.raises(ModelError, match="subcarrier 3 sends its first whole frame .* more than 8"):
        case.check(case, one_corner(case))


def test_ber_other_length_check_fails_without_the_successor_rule():
    # hits every second frame keep every lane locked to the end
    case = cases.ber_other_down()
    case.thresholds = Thresholds(successor=False)
    with pytest.raises(ModelError, match=r"lanes \[0, 1, 2, 3\] still hold lock"):
        case.check(case, one_corner(case))


@pytest.mark.parametrize("fault, message", [("clear", "with out_err clear"),
                                            ("late", "after a lane loses lock")])
def test_ber_other_length_check_fails_on_a_bad_frame(fault, message):
    # a misframed frame with out_err clear, or a frame sent after the loss of lock
    case = cases.ber_other_up()
    result = one_corner(case)
    frames = result.frames[2]
    if fault == "clear":
        frames[-1].err = False
    else:
        frames.append(Frame((frames[-1].mfc + 2) % COUNT_MODULUS, err=True))
    with pytest.raises(ModelError, match=f"subcarrier 2 sends frames .* {message}"):
        case.check(case, result)


def test_ber_qualify_write_before_a_restart_is_refused():
    case = cases.ber_mode_down()
    case.clock_stops = {1: [(case.lines - 20000, 3000)]}
    with pytest.raises(ModelError, match="QUALIFY_TIME write before a restart"):
        cases.check_quiet_qualify(case)


# input delay cases

TRAIN_NAMES = [make.__name__ for make in cases.TRAIN_CASES]


def lane_symbol(stream, case, sc, lane, index):
    """Symbol that a lane sends for a transmit symbol index, read from its hex stream."""
    sub = case.subcarriers[sc]
    line = sub.lead + sub.lanes[lane].skew + index
    return int(stream[lane][line]) ^ (8 if sub.lanes[lane].inverted else 0)


@pytest.mark.parametrize("name", TRAIN_NAMES)
def test_training_lists_one_period_of_the_sent_frames(generated, name):
    case, result = generated[1][name]
    streams = build_streams(case)
    period = cases.TRAIN_CYCLE * case.frame_length
    repeat, _ = case.repeat
    assert case.lines == repeat + period
    for s, frames in enumerate(result.frames):
        sub = case.subcarriers[s]
        assert [f.mfc for f in frames] == list(range(COUNT_MODULUS))
        assert all(not f.cut and not f.err and len(f.beats) == (case.frame_length - 48) // 4 for f in frames)
        for number, frame in enumerate(frames):
            for beat_index in (0, 57, len(frame.beats) - 1):
                beat = frame.beats[beat_index]
                for k in range(4):
                    index = number * case.frame_length + 48 + 4 * beat_index + k
                    for lane, item in enumerate(sub.lanes):
                        # a disabled lane's slot carries erasures
                        disabled = case.lane_control.get(4 * s + lane, 0) & cases.DISABLE
                        expect = 0 if disabled else lane_symbol(streams[s], case, s, lane, index)
                        assert (beat >> (16 * k + 4 * item.tributary)) & 15 == expect
        # magnitudes vary, so a wrong edge shows in bits 2 to 0
        values = {(beat >> shift) & 7 for beat in frames[0].beats for shift in range(0, 64, 4)}
        assert values == set(range(8))


@pytest.mark.parametrize("name", TRAIN_NAMES)
def test_repeated_lines_continue_every_lane(generated, name):
    case, _ = generated[1][name]
    repeat, _ = case.repeat
    period = case.lines - repeat
    longer = getattr(cases, name)()
    longer.lines += period
    first, second = build_streams(case), build_streams(longer)
    for s in range(4):
        # a dead lane repeats its random symbols in the testbench, not in a longer model stream
        live = [lane for lane, item in enumerate(case.subcarriers[s].lanes) if not item.dead]
        assert np.array_equal(second[s][live, repeat + period:], first[s][live, repeat:])
        # every lane is inside its frames from the repeated line on
        sub = case.subcarriers[s]
        assert all(repeat >= sub.lead + lane.skew for lane in sub.lanes)


def test_train_offsets_check_fails_on_a_centred_front_end():
    case = cases.train_offsets()
    for lane in case.subcarriers[1].lanes:
        lane.skew_ps = 200
    with pytest.raises(ModelError, match="clear at the load value"):
        case.check(case, None)


def test_train_duty_check_fails_without_the_duty_offset():
    case = cases.train_duty()
    case.subcarriers[2].duty_ps = 0
    with pytest.raises(ModelError, match="sign edge alone trains lane 8 right"):
        case.check(case, None)


def test_train_interrupt_check_fails_on_a_lane_with_whole_runs():
    case = cases.train_interrupt()
    # with a zone of 1,700 ps the runs are 12 taps wide, and this skew puts both inside the range
    lane = case.subcarriers[0].lanes[0]
    lane.skew_ps, lane.jitter_ps = -250, 1700
    with pytest.raises(ModelError, match="no run cut by the end"):
        case.check(case, None)


def test_every_trained_lane_has_a_window(generated):
    for name in TRAIN_NAMES:
        case, _ = generated[1][name]
        if case.scan is not None:
            assert case.train is None and not case.trained_windows
            continue
        untrained = [lane for lane, rule in case.trained_rules.items() if rule == 0]
        assert sorted(case.trained_windows) == sorted(set(range(16)) - set(untrained))
        assert case.train[0] == 0xFFFF
        for lane, (low, high) in case.trained_windows.items():
            assert -11 < low <= high < 116


WALK_NAMES = [make.__name__ for make in cases.WALK_CASES]


def trim_reads(result, lane):
    return [value for (_, address), (_, value) in sorted(result.reads.items()) if address == 0x0060 + lane]


def test_walk_range_stops_at_both_ends(generated):
    case, result = generated[1]["walk_range"]
    assert trim_reads(result, 2) == [0x80 | 0xF5 << 8 | 1 << 17, 0x00]
    assert trim_reads(result, 13) == [0x7F | 116 << 8 | 1 << 17, 0x78 | 116 << 8 | 1 << 17, 0x64 | 100 << 8]
    # after the streams end every link domain is in reset
    assert result.end_reads[0x0062] == (0x3FFFF, 1 << 16)
    assert result.end_reads[0x006D] == (0x3FFFF, 0x64 | 1 << 16)
    untouched(result, (1, 2, 3))
    # the frames in which lane 2 walks carry the move flag, and only they
    frames = result.frames[0]
    assert consecutive(frames) and not any(f.cut for f in frames[:-1])
    flagged = [k for k, f in enumerate(frames[:-1]) if f.err]
    assert len(flagged) == 2 and flagged[1] - flagged[0] == 4
    frames = result.frames[3]
    assert all((beat >> (16 * k + 4)) & 15 == 0 for f in frames for beat in f.beats for k in range(4))


def test_walk_range_check_fails_on_a_wrong_read(generated):
    case, result = generated[1]["walk_range"]
    key = sorted(k for k in result.reads if k[1] == 0x0062)[0]
    reads = dict(result.reads)
    reads[key] = (0x3FFFF, 0x80 | 0xF5 << 8)
    with pytest.raises(ModelError, match="DELAY_TRIM reads"):
        case.check(case, cases.Result(result.frames, reads, result.cores, result.tracks, result.segments))


def test_walk_reset_ends_every_walk_at_its_target(generated):
    case, result = generated[1]["walk_reset"]
    assert trim_reads(result, 1) == [30 | 1 << 16, 30 | 30 << 8]
    assert trim_reads(result, 6) == [100 | 1 << 16, 100 | 100 << 8]
    assert trim_reads(result, 9) == [34 | 34 << 8]
    # lane 9 is enabled again and its subcarrier recommits with it
    assert result.cores[2].status.commits == 2 and result.cores[2].enabled == [True] * 4
    assert result.reads[max(k for k in result.reads if k[1] == 0x0022)][1] & 0xF4 == 0xF4


def test_walk_reset_check_fails_without_the_turn():
    case = cases.walk_reset()
    case.actions = [item for item in case.actions if item[2] != (0x0069, 34)]
    with pytest.raises(ModelError, match="DELAY_TRIM reads|does not turn"):
        case.check(case, one_corner(case))


def test_walk_core_reset_access_reads_the_end_of_the_walk(generated):
    case, result = generated[1]["walk_core_reset"]
    assert sorted(value for _, value in result.accesses.values()) == [5 | 5 << 8, 100 | 100 << 8]
    assert trim_reads(result, 12) == [100 | 100 << 8, 5 | 5 << 8]


def test_walk_core_reset_check_fails_on_a_reset_after_the_walk():
    case = cases.walk_core_reset()
    case.actions = [(ns + 4000 if kind == "reset" else ns, kind, args) for ns, kind, args in case.actions]
    case.accesses = [(ns + 4000, address) for ns, address in case.accesses]
    with pytest.raises(ModelError, match="not in the middle of a walk"):
        case.check(case, one_corner(case))


def test_trim_traffic_flags_only_the_moved_subcarrier(generated):
    case, result = generated[1]["trim_traffic"]
    untouched(result, (0, 2, 3))
    frames = result.frames[1]
    errors = [k for k, f in enumerate(frames[:-1]) if f.err]
    assert len(errors) == 4 and errors == list(range(errors[0], errors[0] + 4))
    assert not any(f.cut for f in frames[:-1])
    # lane 5 misses three sync words and relocks one bit ahead, in another rotation
    track = result.tracks[5]
    assert [d.kind for d in track.decisions if d.kind != "hit"] == ["lock", "miss", "miss", "miss", "lock"]
    assert track.rotations[-1][1] != track.rotations[-2][1]
    # a walk that ends on the last tap of the range reads cflag too
    assert trim_reads(result, 5)[0] == 0xF5 | 0xF5 << 8 | 1 << 17


def test_trim_traffic_corners_fail_with_the_usual_host_spread():
    # with host actions moved by 1.2 us the move reaches the payload of the frame before
    case = cases.trim_traffic()
    case.host_spread_ns = 1200.0
    with pytest.raises(ModelError, match="depends on the timing"):
        expected(case)


def test_trim_traffic_check_fails_without_a_crossing():
    case = cases.trim_traffic()
    case.subcarriers[1].lanes[1].skew_ps = 0
    with pytest.raises(ModelError, match="does not cross"):
        case.check(case, one_corner(case))


def test_walk_return_flags_the_frame_of_the_walk_alone(generated):
    case, result = generated[1]["walk_return"]
    untouched(result, (0, 2, 3))
    frames = result.frames[1]
    assert consecutive(frames) and not any(f.cut for f in frames[:-1])
    assert [k for k, f in enumerate(frames[:-1]) if f.err] == [3]
    assert result.cores[1].status.commits == 1
    # lane 5 hits every sync word, so the move flag of one marker alone flags the frame
    assert {d.kind for d in result.tracks[5].decisions[1:]} == {"hit"}
    assert [m.moved for m in result.cores[1].lanes[1].markers.values()].count(True) == 1


def unflagged(result, sc):
    """The outcome with out_err cleared on every frame of a subcarrier."""
    frames = list(result.frames)
    frames[sc] = [dataclasses.replace(frame, err=False) for frame in frames[sc]]
    return dataclasses.replace(result, frames=frames)


def test_walk_return_check_fails_on_an_unflagged_frame(generated):
    case, result = generated[1]["walk_return"]
    with pytest.raises(ModelError, match="not frame 5 alone"):
        case.check(case, unflagged(result, 1))


def test_walk_return_corners_differ_without_the_holds():
    # the crossings move with the corners, and so would the damaged symbols
    case = cases.walk_return()
    case.subcarriers[1].holds = []
    with pytest.raises(ModelError, match="depends on the timing"):
        expected(case)


def test_move_flag_check_fails_on_a_flag_far_from_the_moves(generated):
    case, result = generated[1]["walk_return"]
    frames = list(result.frames)
    frames[1] = [dataclasses.replace(frame, err=True) if k == 1 else frame for k, frame in enumerate(frames[1])]
    with pytest.raises(ModelError, match="far from every move"):
        cases.check_move_flags(case, dataclasses.replace(result, frames=frames), 1)


def test_relock_polarity_squelches_and_recommits_with_the_new_map(generated):
    case, result = generated[1]["relock_polarity"]
    untouched(result, (0, 3))
    # the frames from the first miss to the relock carry out_err, and the relock's own frame
    # leaves nothing
    for sc, flagged, resumed in ((1, [0, 1, 2], 4), (2, [7, 8, 9], 14)):
        frames = result.frames[sc]
        counts = [f.mfc for f in frames]
        assert [f.mfc for f in frames[:-1] if f.err] == flagged
        assert counts[counts.index(flagged[-1]) + 1] == resumed and not any(f.cut for f in frames[:-1])
        assert result.cores[sc].status.commits == 2 and result.cores[sc].status.mismatch == 0
    reads = {address: value for (_, address), (_, value) in result.reads.items()}
    assert reads[cases.LANE_STATUS + 7] == 1
    assert reads[cases.LANE_STATUS + 10] == 1 | 1 << 3
    # lane 8 keeps its lock with a disagreeing ID until the loss threshold
    kinds = [d.kind for d in result.tracks[8].decisions]
    assert kinds.count("loss") == 1 and kinds.count("lock") == 2


@pytest.mark.parametrize("sc", [1, 2])
def test_relock_polarity_check_fails_on_a_wrong_slot_without_out_err(generated, sc):
    case, result = generated[1]["relock_polarity"]
    with pytest.raises(ModelError, match="wrong slot and out_err clear"):
        case.check(case, unflagged(result, sc))


def test_tracker_waits_for_its_lane_walk_after_the_clock_returns():
    case = cases.walk_reset()
    result = one_corner(case)
    start = result.segments[0][1][0]
    trim = result.trims[1]
    assert trim.ready[start] == start + 4 * 30 + 7
    # lane 1 walks to 30, lane 0 has nothing to walk
    first = {lane: [at for at, _ in result.tracks[lane].rotations if at >= start][0] for lane in (0, 1)}
    assert first[0] == start + 4 and first[1] == trim.ready[start]


def length_counts(values):
    return [value >> 8 & 0xFF for value in values]


def test_length_writes_counts_every_write(generated):
    case, result = generated[1]["length_writes"]
    accesses = [value for _, (_, value) in sorted(result.accesses.items())]
    assert length_counts(accesses) == [2, 2, 3, 5]
    assert [value & 1 for value in accesses] == [1, 0, 0, 0]
    assert result.end_reads[cases.CORE_STATUS] == (0xFF01, 0x0500)
    # the restore leaves the value, and every subcarrier recommits once
    assert all(core.status.commits == 2 for core in result.cores)


def test_length_writes_check_fails_when_only_changes_count(generated):
    case, result = generated[1]["length_writes"]
    accesses = dict(result.accesses)
    for key, count in zip(sorted(accesses), (1, 1, 1, 3)):
        mask, value = accesses[key]
        accesses[key] = (mask, value & ~0xFF00 | count << 8)
    bad = cases.Result(result.frames, result.reads, result.cores, result.tracks, result.segments, accesses,
                       result.end_reads)
    with pytest.raises(ModelError, match="CORE_STATUS reads"):
        case.check(case, bad)


def test_core_status_in_a_pin_reset_case_is_refused():
    case = cases.reset_pin()
    case.end_reads.append((cases.CORE_STATUS,))
    with pytest.raises(ModelError, match="CORE_STATUS in a case with a pin reset"):
        run(case, build_streams(case), Timing(restart_window(case.qualify)[1], 0.0))


def test_overlapping_spi_transfers_are_refused():
    case = cases.walk_range()
    cases.check_spi(case)
    # a read that starts before the next write has finished
    ns, _, _ = case.actions[1]
    case.status_reads.append((ns - 1000.0, cases.DELAY_TRIM + 2))
    with pytest.raises(ModelError, match="starts before the write"):
        cases.check_spi(case)
