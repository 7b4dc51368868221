# Lane impairments and serial capture

from dataclasses import dataclass, field

import numpy as np

from .eye import Eye
from .frame import channel, prbs_phase, schedule_bits, tributary_bits


@dataclass
class Lane:
    tributary: int
    skew: int = 0
    inverted: bool = False
    bit_offset: int = 0
    # (line, tributary) from that line on
    swaps: list = field(default_factory=list)
    # (line, inverted) from that line on
    inversions: list = field(default_factory=list)
    # (line, "drop" | "repeat")
    slips: list = field(default_factory=list)
    # (first line, end line or None, shift applied after the outage)
    dead: list = field(default_factory=list)
    # (frame, symbol positions) with the hard decision flipped
    corrupt: list = field(default_factory=list)
    # data to clock offset and jitter zone width at the pins
    skew_ps: int = 0
    jitter_ps: int = 0


@dataclass
class Subcarrier:
    lanes: list
    ppm: int = 0
    ber: float = 0.0
    first_mfc: int = 0
    lead: int = 1300
    seed: int = 1
    # (first frame, frame length) of a line that changes its frame length
    switch: tuple = None
    # falling edges of the forwarded clock moved by this much
    duty_ps: int = 0
    # frames in the repeated part of a cyclic stream, a whole number of multiframes
    cycle_frames: int = None
    # noiseless soft values with random magnitudes
    random_magnitudes: bool = False
    # (tributary, first symbol, end symbol, soft value) sent in place of the channel's values
    holds: list = field(default_factory=list)


def lane_eye(subcarrier, lane):
    return Eye(lane.skew_ps, subcarrier.duty_ps, lane.jitter_ps)


def frame_lengths(subcarrier, frame_length, frames):
    """Length of every transmit frame of a subcarrier."""
    if subcarrier.switch is None:
        return [frame_length] * frames
    first, length = subcarrier.switch
    return [frame_length if frame < first else length for frame in range(frames)]


def frame_start(subcarrier, frame_length, frame):
    """Transmit symbol index of the first symbol of a frame."""
    return sum(frame_lengths(subcarrier, frame_length, frame))


def tributary_soft(subcarrier, index, frame_length, lines, rng=None):
    """Soft values of the four tributaries of a subcarrier, as the front end sends them."""
    if rng is None:
        rng = np.random.default_rng([subcarrier.seed, index])
    frames = lines // frame_length + 2
    if subcarrier.switch is not None:
        frames = lines // min(frame_length, subcarrier.switch[1]) + 2
    if subcarrier.cycle_frames is not None:
        frames = subcarrier.cycle_frames
    soft = []
    for ident in range(4):
        if subcarrier.switch is None:
            hard = tributary_bits(frame_length, frames, ident, subcarrier.first_mfc, prbs_phase(index, ident))
        else:
            hard = schedule_bits(frame_lengths(subcarrier, frame_length, frames), ident,
                                 subcarrier.first_mfc, prbs_phase(index, ident))
        values = channel(hard.ravel(), subcarrier.ber, rng)
        if subcarrier.random_magnitudes:
            if subcarrier.ber:
                raise ValueError("random magnitudes need a noiseless channel")
            values = values & 8 | rng.integers(0, 8, values.shape, dtype=np.uint8)
        for held, first, end, value in subcarrier.holds:
            if held == ident:
                values[first:end] = value
        soft.append(values)
    return soft


def lane_streams(subcarrier, index, frame_length, lines):
    """Symbols sent on the four lanes of a subcarrier, shape (4, lines)."""
    rng = np.random.default_rng([subcarrier.seed, index])
    soft = tributary_soft(subcarrier, index, frame_length, lines, rng)
    streams = np.zeros((4, lines), dtype=np.uint8)
    for number, lane in enumerate(subcarrier.lanes):
        line = np.arange(lines)

        # shift the source index at slips and outages
        offset = np.zeros(lines, dtype=np.int64)
        for at, kind in lane.slips:
            if kind == "drop":
                offset[at:] += 1
            elif kind == "repeat":
                offset[at + 1:] -= 1
            else:
                raise ValueError(f"unknown slip {kind}")
        for start, end, shift in lane.dead:
            if end is not None:
                offset[end:] += shift
        source = line - subcarrier.lead - lane.skew + offset
        if subcarrier.cycle_frames is not None:
            # a lane dead from the first line on repeats its random symbols
            outage = any(span[:2] != (0, None) for span in lane.dead)
            if lane.slips or outage or lane.swaps or lane.inversions or subcarrier.switch is not None:
                raise ValueError("a cyclic stream has no slips, outages, swaps, inversions or length change")
            period = subcarrier.cycle_frames * frame_length
            source = np.where(source >= 0, source % period, source)

        # pick the tributary of each line
        carried = np.full(lines, lane.tributary)
        for at, ident in sorted(lane.swaps):
            carried[at:] = ident
        values = np.zeros(lines, dtype=np.uint8)
        valid = source >= 0
        for ident in range(4):
            pick = valid & (carried == ident)
            values[pick] = soft[ident][source[pick]]

        # flip corrupted overhead symbols
        for frame, positions in lane.corrupt:
            for position in positions:
                values[source == frame_start(subcarrier, frame_length, frame) + position] ^= 8

        # fill the lead-in and dead spans
        random = rng.integers(0, 16, lines, dtype=np.uint8)
        values[~valid] = random[~valid]
        for start, end, _ in lane.dead:
            stop = lines if end is None else end
            values[start:stop] = random[start:stop]

        # invert the sign bit from each change of polarity on
        inverted = np.full(lines, lane.inverted)
        for at, flag in sorted(lane.inversions):
            inverted[at:] = flag
        values[inverted] ^= 8
        streams[number] = values
    return streams


def serial_bits(symbols, bit_offset, boundary=0):
    """Receiver bit stream of one lane with four zero bits ahead of the first word.

    The word boundary is the bit of the forwarded clock's edge count, 0 or 2,
    at which the gearing starts its words. Bit 4 of the result is the first
    bit of a word.
    """
    if boundary not in (0, 2):
        raise ValueError(f"word boundary {boundary} is not 0 or 2")
    symbols = np.asarray(symbols, dtype=np.uint8)
    start = 4 + bit_offset - boundary
    bits = np.zeros(4 + bit_offset + 4 * len(symbols) + 8, dtype=np.uint8)
    for k in range(4):
        bits[start + k:start + 4 * len(symbols):4] = (symbols >> (3 - k)) & 1
    return bits


def captured_bits(symbols, bit_offset, boundary=0, shifts=((0, 0),)):
    """Receiver bit stream of a lane whose capture runs ahead of the pins by a whole number of bits.

    shifts lists (link cycle, bits ahead) from that cycle on, the first at
    cycle 0. One bit ahead takes the stream as if its bit offset were one
    less, so a step drops or repeats one bit at the cycle.
    """
    if tuple(shifts) == ((0, 0),):
        return serial_bits(symbols, bit_offset, boundary)
    symbols = np.asarray(symbols, dtype=np.uint8)
    length = 4 * len(symbols) + 24
    out = np.zeros(length, dtype=np.uint8)
    ends = [cycle for cycle, _ in shifts[1:]] + [None]
    for (cycle, ahead), end in zip(shifts, ends):
        effective = bit_offset - ahead
        start = 4 + effective - boundary
        stream = np.zeros(length + 8, dtype=np.uint8)
        for k in range(4):
            positions = start + k + 4 * np.arange(len(symbols))
            keep = (positions >= 0) & (positions < length)
            stream[positions[keep]] = (symbols[keep] >> (3 - k)) & 1
        first, last = 4 * cycle, length if end is None else 4 * end
        out[first:last] = stream[first:last]
    return out


def rotation_hard(bits, rotation, cycles):
    """Hard decision of each link cycle in one rotation."""
    return bits[rotation:rotation + 4 * cycles:4][:cycles]


def rotation_symbols(bits, rotation, cycles):
    """Symbol of each link cycle in one rotation, first bit as bit 3."""
    out = np.zeros(cycles, dtype=np.uint8)
    for k in range(4):
        out |= rotation_hard(bits, rotation + k, cycles) << (3 - k)
    return out
