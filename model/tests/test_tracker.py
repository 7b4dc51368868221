# Frame tracker rule tests on hand-built streams

import numpy as np
import pytest

from tineola_model.frame import channel, tributary_bits
from tineola_model.lanes import serial_bits
from tineola_model.tracker import SLIP_EARLY, SLIP_LATE, Thresholds, track

LENGTH = 512
LEAD = 100


def clean_stream(frames=8, ident=0, first_mfc=0, lead=LEAD, length=LENGTH, seed=5):
    """Noiseless symbols of one tributary after a random lead-in."""
    rng = np.random.default_rng(seed)
    hard = tributary_bits(length, frames, ident, first_mfc, 77 * (ident + 1)).ravel()
    lead_in = rng.integers(0, 16, lead, dtype=np.uint8)
    return np.concatenate([lead_in, channel(hard, 0, rng)])


def run_tracker(symbols, bit_offset=0, length=LENGTH, **thresholds):
    bits = serial_bits(symbols, bit_offset)
    return track(bits, [(0, len(symbols) + 1)], length, Thresholds(**thresholds))


def marker_cycle(frame, lead=LEAD, length=LENGTH, shift=0):
    """Link cycle that carries symbol 47 of a frame."""
    return lead + frame * length + 47 + shift + 1


def kinds(result):
    return [(d.kind, d.marker) for d in result.decisions]


def frame_start(frame, shift=0):
    return LEAD + frame * LENGTH + shift


@pytest.mark.parametrize("offset", range(4))
def test_lock_on_third_sync_word(offset):
    symbols = clean_stream(frames=6, ident=1, first_mfc=13)
    result = run_tracker(symbols, bit_offset=offset)
    first = result.reports[0]
    print("first report", first)
    assert first.locked and first.address == marker_cycle(2)
    assert (first.ident, first.inverted, first.rotation, first.mfc) == (1, False, offset, 15)
    assert kinds(result) == [("lock", marker_cycle(2))] + [("hit", marker_cycle(f)) for f in range(3, 6)]
    assert [r.mfc for r in result.reports] == [15, 0, 1, 2]


def test_inverted_lane():
    symbols = clean_stream(frames=5, ident=3) ^ 8
    result = run_tracker(symbols)
    assert result.reports[0].inverted and result.reports[0].ident == 3
    assert result.reports[0].mfc == 2


def test_single_hit_threshold():
    symbols = clean_stream(frames=4, ident=2)
    result = run_tracker(symbols, lock_hits=1)
    assert kinds(result)[0] == ("lock", marker_cycle(1))


def test_count_must_step_by_one():
    symbols = clean_stream(frames=6, ident=0)
    # frame 2 repeats the count of frame 1
    start = frame_start(2)
    symbols[start + 40:start + 48] = symbols[frame_start(1) + 40:frame_start(1) + 48]
    result = run_tracker(symbols)
    # the stored count follows the received one, so frame 4 is the first to step by one
    assert kinds(result)[0] == ("lock", marker_cycle(4))


def flip_count(symbols, frame, positions):
    for position in positions:
        symbols[frame_start(frame) + 40 + position] ^= 8


def test_single_count_error_is_corrected():
    symbols = clean_stream(frames=6, ident=2, first_mfc=3)
    for frame in range(6):
        flip_count(symbols, frame, [frame % 8])
    result = run_tracker(symbols)
    assert kinds(result)[0] == ("lock", marker_cycle(2))
    assert [r.mfc for r in result.reports] == [5, 6, 7, 8]


def test_undecodable_count_keeps_candidate():
    # the candidate of frame 1 survives frame 2 with its count stepped and locks at frame 3
    symbols = clean_stream(frames=6, ident=2, first_mfc=3)
    flip_count(symbols, 2, [0, 5])
    result = run_tracker(symbols)
    assert kinds(result)[0] == ("lock", marker_cycle(3))
    assert result.reports[0].mfc == 6


def test_undecodable_count_takes_no_candidate():
    # frame 1 cannot start a candidate, so frame 2 does and frame 3 locks
    symbols = clean_stream(frames=6, ident=2, first_mfc=3)
    flip_count(symbols, 1, [2, 3])
    result = run_tracker(symbols)
    assert kinds(result)[0] == ("lock", marker_cycle(3))


def test_miscorrected_count_fails_the_lock_test():
    # count 5 (0x5A) with its last three bits flipped reads as 0x5D, within 1 of count 4 (0x4D)
    symbols = clean_stream(frames=7, ident=0, first_mfc=3)
    flip_count(symbols, 2, [5, 6, 7])
    result = run_tracker(symbols)
    assert kinds(result)[0] == ("lock", marker_cycle(4))
    assert result.reports[0].mfc == 7


def test_early_and_late_slip():
    symbols = clean_stream(frames=8, ident=0)
    drop = frame_start(3) + 200
    symbols = np.delete(symbols, drop)
    repeat = frame_start(5, -1) + 300
    symbols = np.insert(symbols, repeat, symbols[repeat])
    result = run_tracker(symbols)
    decisions = kinds(result)
    print(decisions)
    assert decisions[2] == ("early", marker_cycle(4, shift=-1))
    assert decisions[3] == ("hit", marker_cycle(5, shift=-1))
    assert decisions[4] == ("late", marker_cycle(6))
    slips = [r.slip for r in result.reports]
    assert slips[1:6] == [0, SLIP_EARLY, 0, SLIP_LATE, 0]
    assert all(r.locked for r in result.reports)


def test_sync_miss_and_id_disagreement_keep_lock():
    symbols = clean_stream(frames=8, ident=0)
    for position in (1, 4, 9, 14, 20, 27):
        symbols[frame_start(4) + position] ^= 8
    for position in (32, 34, 36):
        symbols[frame_start(6) + position] ^= 8
    result = run_tracker(symbols)
    by_marker = {r.address: r for r in result.reports}
    miss = by_marker[marker_cycle(4)]
    assert miss.miss and miss.locked and miss.errors == 6
    assert result.markers[marker_cycle(4)][:2] == (True, False)
    bad = by_marker[marker_cycle(6)]
    assert bad.id_bad and not bad.miss
    assert result.markers[marker_cycle(6)][:2] == (False, True)
    assert all(r.locked for r in result.reports)


def test_misses_apart_keep_lock():
    symbols = clean_stream(frames=12, ident=2)
    for frame in (3, 5, 7, 9):
        for position in (1, 4, 9, 14, 20, 27):
            symbols[frame_start(frame) + position] ^= 8
    result = run_tracker(symbols, loss_frames=2)
    decisions = [kind for kind, _ in kinds(result)]
    assert decisions == ["lock", "miss", "hit", "miss", "hit", "miss", "hit", "miss", "hit", "hit"]


def test_loss_after_misses():
    symbols = clean_stream(frames=12, ident=1)
    rng = np.random.default_rng(3)
    dead = frame_start(4)
    symbols[dead:] = rng.integers(0, 16, symbols.size - dead)
    result = run_tracker(symbols, loss_frames=5)
    decisions = kinds(result)
    print(decisions)
    assert [kind for kind, _ in decisions[1:]] == ["hit", "miss", "miss", "miss", "miss", "loss"]
    loss = result.reports[-1]
    assert not loss.locked
    assert marker_cycle(8) not in result.markers


def test_loss_after_id_disagreement():
    symbols = clean_stream(frames=12, ident=0)
    other = clean_stream(frames=12, ident=2)
    swap = frame_start(4) + 300
    symbols[swap:] = other[swap:]
    result = run_tracker(symbols, loss_frames=3)
    decisions = kinds(result)
    print(decisions)
    assert [kind for kind, _ in decisions[:6]] == ["lock", "hit", "hit", "hit", "hit", "loss"]
    assert [r.id_bad for r in result.reports[3:6]] == [True, True, True]
    relock = result.reports[6]
    # loss at frame 7, candidate at frame 8, lock at frame 9
    assert relock.locked and relock.ident == 2 and relock.address == marker_cycle(9)


def test_relock_from_lock_after_shift():
    symbols = clean_stream(frames=14, ident=3)
    rng = np.random.default_rng(4)
    start, end = frame_start(4) + 400, frame_start(5) + 300
    symbols[start:end] = rng.integers(0, 16, end - start)
    symbols = np.delete(symbols, [end, end + 1])
    result = run_tracker(symbols)
    decisions = kinds(result)
    print(decisions)
    # misses at frames 5 to 7, then the hypothesis two symbols early passes its lock test
    assert [kind for kind, _ in decisions[3:7]] == ["miss", "miss", "miss", "lock"]
    assert decisions[6][1] == marker_cycle(8, shift=-2)
    assert all(kind != "loss" for kind, _ in decisions)


def test_no_lock_on_random_data():
    rng = np.random.default_rng(8)
    symbols = rng.integers(0, 16, 20 * LENGTH, dtype=np.uint8)
    result = run_tracker(symbols)
    assert result.reports == []


def replace_count(symbols, frame, count):
    """Write the codeword of another count into a frame's count field."""
    from tineola_model.frame import COUNT_CODES
    start = frame_start(frame) + 40
    for k in range(8):
        bit = (COUNT_CODES[count] >> (7 - k)) & 1
        symbols[start + k] = (symbols[start + k] & 7) | bit << 3


def test_successor_rule_takes_a_wrong_count_as_a_miss():
    symbols = clean_stream(frames=8, ident=1, first_mfc=4)
    replace_count(symbols, 4, 12)
    print("rule off")
    plain = run_tracker(symbols, successor=False)
    assert kinds(plain)[2] == ("hit", marker_cycle(4))
    print("rule on")
    result = run_tracker(symbols, successor=True)
    assert kinds(result)[:4] == [("lock", marker_cycle(2)), ("hit", marker_cycle(3)),
                                 ("miss", marker_cycle(4)), ("hit", marker_cycle(5))]
    assert result.markers[marker_cycle(4)][:2] == (True, False)
    assert [r.mfc for r in result.reports] == [6, 7, 8, 9, 10, 11]


def test_successor_rule_keeps_an_undecodable_count_a_hit():
    symbols = clean_stream(frames=8, ident=1, first_mfc=4)
    flip_count(symbols, 4, [1, 6])
    result = run_tracker(symbols, successor=True)
    assert kinds(result)[2] == ("hit", marker_cycle(4))


@pytest.mark.parametrize("receiver, line", [(768, 512), (512, 768)])
def test_successor_rule_loses_lock_on_the_other_length(receiver, line):
    print(f"register {receiver} symbols, line from {receiver} to {line} after frame 5")
    rng = np.random.default_rng(9)
    head = tributary_bits(receiver, 6, 2, 7, 300).ravel()
    tail = tributary_bits(line, 30, 2, 13, 900).ravel()
    lead_in = rng.integers(0, 16, LEAD, dtype=np.uint8)
    symbols = np.concatenate([lead_in, channel(np.concatenate([head, tail]), 0, rng)])
    # the first frame of the new length still begins where the register expects it
    switch = LEAD + 6 * receiver + 48
    for successor in (False, True):
        result = run_tracker(symbols, length=receiver, successor=successor)
        after = [d for d in result.decisions if d.marker > switch]
        losses = [d for d in after if d.kind == "loss"]
        if not successor:
            assert not losses
            continue
        assert losses
        before = [d.kind for d in after if d.time < losses[0].time]
        print(before)
        assert before == ["miss"] * 4
        # the decision that ends the lock writes no marker
        assert not any(cycle > switch and flags[0] is False for cycle, flags in result.markers.items()
                       if cycle < losses[0].time)


def test_relock_in_lock_marks_the_new_polarity():
    # the lane turns upright at frame 4, misses twice and relocks in lock at frame 6
    symbols = clean_stream(frames=10, ident=3) ^ 8
    symbols[frame_start(4):] ^= 8
    result = run_tracker(symbols)
    assert [kind for kind, _ in kinds(result)][:7] == ["lock", "hit", "miss", "miss", "lock", "hit", "hit"]
    locked = result.markers[marker_cycle(3)]
    relocked = result.markers[marker_cycle(6)]
    assert (locked.ident, locked.inverted) == (3, True)
    assert (relocked.ident, relocked.inverted, relocked.miss) == (3, False, False)
    assert result.markers[marker_cycle(5)][:4] == (True, True, 3, True)
    assert len(result.pieces) == 1
