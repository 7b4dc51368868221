# Frame tracker of one lane

from dataclasses import dataclass, field
from typing import NamedTuple

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from . import registers
from .frame import COUNT_MODULUS, ID_CODES, SYNC_BITS, decode_count, decode_id, popcount
from .lanes import rotation_hard

ID_TABLE = [decode_id(value) for value in range(256)]
COUNT_TABLE = [decode_count(value) for value in range(256)]
WEIGHTS = np.array([128, 64, 32, 16, 8, 4, 2, 1])

SLIP_NONE, SLIP_EARLY, SLIP_LATE = 0, 1, 2


@dataclass
class Thresholds:
    sync_errors: int = registers.THRESHOLDS_SYNC_ERRORS_RESET
    lock_hits: int = registers.THRESHOLDS_LOCK_HITS_RESET
    loss_frames: int = registers.THRESHOLDS_LOSS_FRAMES_RESET
    # in lock, a window whose count decodes to other than the successor is no hit
    successor: bool = True


@dataclass
class Report:
    time: int
    lane: int
    locked: bool
    address: int = 0
    ident: int = 0
    inverted: bool = False
    rotation: int = 0
    mfc: int = 0
    slip: int = SLIP_NONE
    miss: bool = False
    id_bad: bool = False
    errors: int = 0
    generation: int = 0


class Marker(NamedTuple):
    """Flags of a marker word, and the lock and move flag that it carries in place of its symbol."""
    miss: bool = False
    id_bad: bool = False
    ident: int = 0
    inverted: bool = False
    # True, False, or None where a move lies too near an edge of the flag's window to place
    moved: object = False


@dataclass
class Decision:
    time: int
    kind: str          # lock, hit, early, late, miss, loss
    marker: int = None


@dataclass
class Track:
    reports: list = field(default_factory=list)
    markers: dict = field(default_factory=dict)     # cycle -> Marker
    rotations: list = field(default_factory=list)   # (first cycle, rotation)
    decisions: list = field(default_factory=list)
    pieces: list = field(default_factory=list)      # [start, end) of every tracker run

    def locked_spans(self, end):
        """Cycles [first, last) whose buffer words carry the lock bit."""
        spans, first = [], None
        for decision in self.decisions:
            if decision.kind == "lock":
                if first is not None:
                    spans.append((first, decision.marker))
                first = decision.marker
            elif decision.kind == "loss" and first is not None:
                spans.append((first, decision.marker))
                first = None
        if first is not None:
            spans.append((first, end))
        return spans


def correlate(bits, start, end, sync_errors):
    """Hit codes, sync errors, ID fields and counts of every rotation over cycles [start, end)."""
    rows = []
    for rotation in range(4):
        hard = rotation_hard(bits, rotation, end)[start:end]
        history = np.concatenate([np.zeros(47, dtype=np.uint8), hard])
        window = sliding_window_view(history, 48)
        errors = (window[:, :32] != SYNC_BITS).sum(axis=1)
        ident = window[:, 32:40].astype(np.int64) @ WEIGHTS
        count = window[:, 40:48].astype(np.int64) @ WEIGHTS
        code = np.where(errors <= sync_errors, 1, np.where(errors >= 32 - sync_errors, 2, 0))
        rows.append((code.tolist(), errors.tolist(), ident.tolist(), count.tolist()))
    return rows


def track(bits, segments, frame_length, thresholds=None, lane=0, generations=None):
    """Run the tracker over the active segments [start, end) of the lane's link cycles.

    bits is the receiver bit stream, or a list of them with one per segment
    where the word boundary changes from one start-up to the next.
    frame_length is one length, or a list with the length of each segment,
    and generations numbers the FRAME_LENGTH value that each segment runs
    with, which every report carries.
    """
    thresholds = thresholds or Thresholds()
    result = Track()
    if isinstance(bits, np.ndarray):
        bits = [bits] * len(segments)
    lengths = frame_length if isinstance(frame_length, (list, tuple)) else [frame_length] * len(segments)
    generations = generations or [0] * len(segments)
    for segment_bits, (start, end), length, generation in zip(bits, segments, lengths, generations,
                                                              strict=True):
        _segment(result, segment_bits, start, end, length, thresholds, lane, generation)
    result.reports.sort(key=lambda report: report.time)
    return result


def _segment(result, bits, start, end, length, thresholds, lane, generation=0):
    result.pieces.append((start, end))
    rows = correlate(bits, start, end, thresholds.sync_errors)
    codes = [row[0] for row in rows]
    combined = [codes[0][k] | codes[1][k] << 2 | codes[2][k] << 4 | codes[3][k] << 6
                for k in range(end - start)]
    candidate_hits = max(thresholds.lock_hits - 1, 1)
    lock_hits = max(thresholds.lock_hits, 1)
    loss_frames = max(thresholds.loss_frames, 1)

    metric = [0] * length
    candidate = None          # position, rotation, polarity, ID, count
    locked = None             # rotation, polarity, ID
    expect = mfc = 0
    miss_run = bad_run = 0
    last_miss = False
    result.rotations.append((start, 0))

    def hit(rotation, polarity, t):
        return codes[rotation][t - start] == polarity + 1

    def fields(rotation, polarity, t):
        flip = 0xFF if polarity else 0
        k = t - start
        return rows[rotation][2][k] ^ flip, rows[rotation][3][k] ^ flip

    def counted(rotation, polarity, t, successor):
        if not hit(rotation, polarity, t):
            return False
        if not thresholds.successor:
            return True
        decoded = COUNT_TABLE[fields(rotation, polarity, t)[1]]
        return decoded is None or decoded == successor

    def sync_errors(rotation, polarity, t):
        errors = rows[rotation][1][t - start]
        return 32 - errors if polarity else errors

    def lock_to(t, rotation, polarity, ident, count):
        nonlocal locked, expect, mfc, miss_run, bad_run, last_miss
        locked = (rotation, polarity, ident)
        expect = t + length
        mfc = count
        miss_run = bad_run = 0
        last_miss = False
        result.rotations.append((t, rotation))
        result.markers[t] = Marker(False, False, ident, bool(polarity))
        result.decisions.append(Decision(t, "lock", t))
        result.reports.append(Report(t, lane, True, t, ident, bool(polarity), rotation, mfc,
                                     errors=sync_errors(rotation, polarity, t), generation=generation))

    for t in range(start, end):
        position = (t - start) % length
        code = combined[t - start]
        word = metric[position]
        check_due = locked is not None and t == expect + 1
        visit = candidate is not None and candidate[0] == position
        if not (code or word & 0x7777 or check_due or visit):
            continue

        # update the metric word
        updated = 0
        counts = [0, 0, 0, 0]
        for rotation in range(4):
            hit_code = (code >> (2 * rotation)) & 3
            old_count = (word >> (4 * rotation)) & 7
            old_polarity = (word >> (4 * rotation + 3)) & 1
            if hit_code:
                polarity = hit_code - 1
                count = min(7, old_count + 1) if polarity == old_polarity and old_count else 1
            else:
                polarity, count = old_polarity, 0
            counts[rotation] = count
            updated |= (count | polarity << 3) << (4 * rotation)
        metric[position] = updated

        # decide the locked frame one cycle after its position
        if check_due:
            rotation, polarity, ident = locked
            successor = (mfc + 1) % COUNT_MODULUS
            early, centre, late = (counted(rotation, polarity, t - k, successor) for k in (2, 1, 0))
            slip = SLIP_NONE
            miss = False
            if centre:
                kind, marker = "hit", t - 1
            elif early and not late:
                kind, marker, slip = "early", t - 2, SLIP_EARLY
            elif late and not early:
                kind, marker, slip = "late", t, SLIP_LATE
            else:
                kind, marker, miss = "miss", t - 1, True
            expect = marker + length
            mfc = (mfc + 1) % COUNT_MODULUS
            field_id, _ = fields(rotation, polarity, marker)
            id_bad = popcount(field_id ^ ID_CODES[ident]) > 2
            miss_run = miss_run + 1 if miss else 0
            bad_run = bad_run + 1 if id_bad else 0
            last_miss = miss
            errors = sync_errors(rotation, polarity, marker)
            if miss_run >= loss_frames or bad_run >= loss_frames:
                # Loss of lock writes no marker, and its report takes the marker's place.
                locked = None
                result.rotations.append((t, 0))
                result.decisions.append(Decision(t, "loss", marker))
                result.reports.append(Report(t, lane, False, marker, ident, bool(polarity), rotation,
                                             mfc, slip, miss, id_bad, errors, generation))
            else:
                result.markers[marker] = Marker(miss, id_bad, ident, bool(polarity))
                result.decisions.append(Decision(t, kind, marker))
                result.reports.append(Report(t, lane, True, marker, ident, bool(polarity), rotation,
                                             mfc, slip, miss, id_bad, errors, generation))

        # visit the candidate
        if visit:
            _, rotation, polarity, ident, count = candidate
            field_id, field_count = fields(rotation, polarity, t)
            decoded = ID_TABLE[field_id]
            decoded_count = COUNT_TABLE[field_count]
            if not hit(rotation, polarity, t):
                candidate = None
            elif decoded is None or decoded_count is None:
                candidate = (position, rotation, polarity, ident, (count + 1) % COUNT_MODULUS)
            elif (counts[rotation] >= lock_hits and decoded == ident
                  and decoded_count == (count + 1) % COUNT_MODULUS
                  and (locked is None or last_miss)):
                candidate = None
                lock_to(t, rotation, polarity, decoded, decoded_count)
            else:
                candidate = (position, rotation, polarity, decoded, decoded_count)
            continue

        # take a new candidate, lowest rotation first
        if candidate is None and code:
            for rotation in range(4):
                hit_code = (code >> (2 * rotation)) & 3
                if not hit_code or counts[rotation] < candidate_hits:
                    continue
                polarity = hit_code - 1
                if locked is not None and locked[:2] == (rotation, polarity) and position == (expect - start) % length:
                    continue
                field_id, field_count = fields(rotation, polarity, t)
                decoded = ID_TABLE[field_id]
                decoded_count = COUNT_TABLE[field_count]
                if decoded is None or decoded_count is None:
                    continue
                candidate = (position, rotation, polarity, decoded, decoded_count)
                break
