# Sampling geometry of a trimmed lane

import math
from dataclasses import dataclass

BIT_PS = 2000
TAP_PS = 25
LOAD_TAPS = 11
LAST_TAP = 127
OFFSET_LOW = -LOAD_TAPS
OFFSET_HIGH = LAST_TAP - LOAD_TAPS
RISING, FALLING = 0, 1

# The trained target must keep both edges within this much of the best
# clearance that the lane's run offers.
WINDOW_LOSS_PS = 200


def clamp(target):
    """Offset at which a walk towards a signed 8-bit target stops."""
    return max(OFFSET_LOW, min(OFFSET_HIGH, target))


@dataclass(frozen=True)
class Eye:
    skew_ps: float = 0.0
    duty_ps: float = 0.0
    jitter_ps: float = 0.0

    def sample(self, edge, offset):
        """Sample time of an edge in ps after the middle of the pin bit of its own edge count."""
        moved = self.duty_ps if edge == FALLING else 0.0
        return moved - TAP_PS * offset - self.skew_ps

    def shift(self, edge, offset):
        """Pin bit that the edge takes, counted from the bit of its own edge count."""
        return math.floor((self.sample(edge, offset) + BIT_PS / 2) / BIT_PS)

    def clearance(self, edge, offset):
        """Distance in ps from the sample to the nearest jitter zone, zero or negative inside one."""
        phase = self.sample(edge, offset) - BIT_PS * self.shift(edge, offset)
        return BIT_PS / 2 - abs(phase) - self.jitter_ps / 2

    def margin(self, offset):
        """Clearance of the worse edge, or None where the edges take bits of different shifts."""
        if self.shift(RISING, offset) != self.shift(FALLING, offset):
            return None
        return min(self.clearance(RISING, offset), self.clearance(FALLING, offset))

    def clear(self, offset, margin=0.0):
        value = self.margin(offset)
        return value is not None and value > 0 and value >= margin

    def bit_shift(self, offset):
        """Whole bits by which the captured stream runs ahead of the pin stream, None unless clear."""
        return self.shift(RISING, offset) if self.clear(offset) else None

    def sign_edge(self, offset, bit_offset):
        """Edges whose samples carry the sign bits at an offset, for a lane with that bit offset.

        Edge 0 of the forwarded clock's count is rising, and the sign bits sit
        on pin bits of the parity of the bit offset.
        """
        edges = []
        for edge in (RISING, FALLING):
            if (edge + self.shift(edge, offset)) % 2 == bit_offset % 2:
                edges.append(edge)
        return edges

    def sign_open(self, offset, bit_offset):
        """Whether a tracker can lock, judged from the sign bits alone."""
        return any(self.clearance(edge, offset) > 0 for edge in self.sign_edge(offset, bit_offset))


def runs(flags, low=OFFSET_LOW):
    """(first, last) offsets of every run of true flags, the flags starting at offset low."""
    found, start = [], None
    for index, flag in enumerate(list(flags) + [False]):
        if flag and start is None:
            start = index
        elif not flag and start is not None:
            found.append((low + start, low + index - 1))
            start = None
    return found


def offsets():
    return range(OFFSET_LOW, OFFSET_HIGH + 1)


def bounded(found):
    """Runs that end inside the delay range on both sides."""
    return [(first, last) for first, last in found if first > OFFSET_LOW and last < OFFSET_HIGH]


def clear_runs(eye):
    return runs(eye.clear(offset) for offset in offsets())


def locked_parity(eye, offset, bit_offset):
    """Parity of the rotation that a fresh acquisition locks, None where the lane reads closed.

    Where both edges carry a clean copy of the sign, the edge that has not
    yet crossed the transition puts its copy one stream bit earlier, and the
    tracker takes that lower rotation.
    """
    carriers = [edge for edge in eye.sign_edge(offset, bit_offset) if eye.clearance(edge, offset) > 0]
    if not carriers:
        return None
    edge = max(carriers, key=lambda edge: eye.shift(edge, offset))
    return (bit_offset - eye.shift(edge, offset)) % 2


def whole_crossing_below(eye, bit_offset, first):
    """Whether the readings below an offset show a crossing with a reading below it inside the range."""
    states = [locked_parity(eye, offset, bit_offset) for offset in range(OFFSET_LOW, first)]
    seen = None
    for state in states:
        if seen is not None and state != seen:
            return True
        if state is not None:
            seen = state
    return False


def placed(found, eye=None, bit_offset=None):
    """Runs that begin above a whole zone and end below a zone inside the range.

    The first clear run counts only where the readings below it, given the
    lane's bit offset, show a whole crossing. A zone that begins at the low
    end of the range bounds no run.
    """
    return [run for index, run in enumerate(found)
            if run[1] < OFFSET_HIGH
            and (index > 0 or (bit_offset is not None and run[0] > OFFSET_LOW
                               and whole_crossing_below(eye, bit_offset, run[0])))]


def trained_window(eye, loss_ps=WINDOW_LOSS_PS, bit_offset=None):
    """Targets that training may set: the run of taps with both edges clear that placed zones bound
    inside the range, narrowed to the taps within loss_ps of its best clearance."""
    found = placed(clear_runs(eye), eye, bit_offset)
    if len(found) != 1:
        raise ValueError(f"{eye}: {len(found)} runs with both edges clear lie between placed zones")
    first, last = found[0]
    best = max(eye.margin(offset) for offset in range(first, last + 1))
    chosen = [offset for offset in range(first, last + 1) if eye.margin(offset) >= best - loss_ps]
    return min(chosen), max(chosen)


def sign_centre(eye, bit_offset):
    """Centre of the widest run of taps at which the sign bits alone show the eye open."""
    found = runs(eye.sign_open(offset, bit_offset) for offset in offsets())
    if not found:
        raise ValueError(f"{eye}: the sign bits are never clear")
    first, last = max(found, key=lambda run: (run[1] - run[0], -run[0]))
    return (first + last) // 2


def walk_taps(start, target):
    """Offsets applied, in order, by a walk from one offset towards a target."""
    end = clamp(target)
    step = 1 if end > start else -1
    return list(range(start + step, end + step, step)) if end != start else []


# placement rules of the host driver
NOT_TRAINED, BOUNDED, ONE_ZONE = 0, 1, 2
HALF_BIT_TAPS = BIT_PS // (2 * TAP_PS)


def gaps(found):
    """(first, last) closed offsets between consecutive clear runs, the zones that lie whole in range."""
    return [(before[1] + 1, after[0] - 1) for before, after in zip(found, found[1:])]


def best_window(eye, run, loss_ps=WINDOW_LOSS_PS):
    """Offsets of a run whose worse edge is within loss_ps of the run's best clearance."""
    first, last = run
    best = max(eye.margin(offset) for offset in range(first, last + 1))
    chosen = [offset for offset in range(first, last + 1) if eye.margin(offset) >= best - loss_ps]
    return min(chosen), max(chosen)


def one_zone_side(eye):
    """(run, target) that the one-zone rule takes, or None.

    The target is half a bit from the middle of the lane's one whole zone.
    A side qualifies when the target lies in range and the clear run on that
    side is at least half a bit wide. Where both sides qualify, the side
    nearer the load value is taken.
    """
    found = clear_runs(eye)
    whole = gaps(found)
    if len(whole) != 1:
        return None
    (low, high), below, above = whole[0], found[0], found[1]
    middle = (low + high) / 2
    sides = []
    for run, target in ((below, middle - HALF_BIT_TAPS), (above, middle + HALF_BIT_TAPS)):
        if OFFSET_LOW <= target <= OFFSET_HIGH and run[1] - run[0] + 1 >= HALF_BIT_TAPS:
            sides.append((run, target))
    if not sides:
        return None
    return min(sides, key=lambda side: abs(side[1]))


def lane_window(eye, loss_ps=WINDOW_LOSS_PS, bit_offset=None):
    """(rule, window) of a lane: the bounded run's window, else the one-zone window, else (NOT_TRAINED, None).

    Either rule needs a clear run of at least half a bit.

    A one-zone window takes its best clearance over the clear run on the
    rule's side, also where an end of the range cuts that run. The rule
    puts the target half a bit from the middle of the zone, which is the
    middle of the two edges' transitions, so with the bit and the duty
    offset known it lands where the worse edge's clearance peaks. That peak
    lies in the run whenever the target is in range, so the bar is the
    same as for a bounded run.
    """
    found = placed(clear_runs(eye), eye, bit_offset)
    if len(found) == 1:
        if found[0][1] - found[0][0] + 1 < HALF_BIT_TAPS:
            return NOT_TRAINED, None
        return BOUNDED, trained_window(eye, loss_ps, bit_offset)
    side = one_zone_side(eye)
    if side is None:
        return NOT_TRAINED, None
    return ONE_ZONE, best_window(eye, side[0], loss_ps)


def reading(eye, offset, bit_offset):
    """Edges whose samples carry the sign bits clear of a zone, empty where the lane reads closed.

    Where both edges carry the sign the tracker locks the lowest rotation
    that qualifies, so either parity can be read.
    """
    return frozenset(edge for edge in eye.sign_edge(offset, bit_offset) if eye.clearance(edge, offset) > 0)


def sign_edge_target(eye, bit_offset, run):
    """Target that centres the sign edge alone in a clear run, ignoring the other edge."""
    first, last = run
    edge = eye.sign_edge((first + last) // 2, bit_offset)
    if len(edge) != 1:
        raise ValueError(f"{eye}: both edges carry the sign in the middle of {run}")
    return max(range(first, last + 1), key=lambda offset: (eye.clearance(edge[0], offset), -offset))


def sign_crosses_first(eye, bit_offset, zone):
    """Whether the edge that carries the sign below a zone takes its transition there no later than the other.

    Then the lane reads closed from the sign edge's zone entry to the other
    edge's zone exit. Otherwise the other edge carries a copy of the sign
    across the zone, and the lane may read open throughout.
    """
    first, last = zone
    below = first - 1
    moved = {}
    for edge in (RISING, FALLING):
        moved[edge] = next(offset for offset in range(first, last + 2)
                           if eye.shift(edge, offset) != eye.shift(edge, below))
    sign = eye.sign_edge(below, bit_offset)
    if len(sign) != 1:
        raise ValueError(f"{eye}: both edges carry the sign below {zone}")
    return moved[sign[0]] <= moved[1 - sign[0]]


def scan_zone(eye, bit_offset, low, high, spread=1):
    """(enter_low, enter_high, leave_low, leave_high) of the one closed run in a scan from low to high.

    The closed run's first tap and the first open tap after it are each
    given spread taps either way, for the zone's edges and for an
    acquisition at the edge of a zone.
    """
    states = [reading(eye, offset, bit_offset) for offset in range(low, high + 1)]
    closed = [low + index for index, edges in enumerate(states) if not edges]
    if not closed:
        raise ValueError(f"{eye}: no closed tap from {low} to {high}")
    enter, last = closed[0], closed[-1]
    if last - enter + 1 != len(closed):
        raise ValueError(f"{eye}: more than one closed run from {low} to {high}")
    leave = last + 1
    if enter - spread <= low or leave + spread > high:
        raise ValueError(f"{eye}: the closed run {enter} to {last} is too near the ends of {low} to {high}")
    before, after = states[enter - 1 - low], states[leave - low]
    if len(before) != 1 or len(after) != 1 or before == after:
        raise ValueError(f"{eye}: the parity does not change across {enter} to {last}")
    return enter - spread, enter + spread, leave - spread, leave + spread
