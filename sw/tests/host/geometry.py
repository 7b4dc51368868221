# Lane readings and trained windows from the eye model

from dataclasses import dataclass

from tineola_model.eye import BIT_PS, FALLING, OFFSET_HIGH, OFFSET_LOW, RISING, TAP_PS, Eye  # noqa: F401

WINDOW_LOSS_PS = 200
NOMINAL_BIT_TAPS = 80
HALF_BIT_TAPS = NOMINAL_BIT_TAPS // 2

RULE_NOT_TRAINED, RULE_BOUNDED, RULE_ONE_ZONE = 0, 1, 2
TAP_OPEN_EVEN, TAP_OPEN_ODD, TAP_CLOSED = 1, 2, 3


@dataclass(frozen=True)
class LaneEye(Eye):
    """Eye of one lane with its own tap size, or a dead lane that reads closed everywhere."""
    tap_ps: float = TAP_PS
    dead: bool = False

    def sample(self, edge, offset):
        moved = self.duty_ps if edge == FALLING else 0.0
        return moved - self.tap_ps * offset - self.skew_ps

    def bit_taps(self):
        return BIT_PS / self.tap_ps


def offsets():
    return range(OFFSET_LOW, OFFSET_HIGH + 1)


def centred(centre_taps, duty_ps=0.0, jitter_ps=0.0, tap_ps=TAP_PS):
    """Eye whose best sample point lies at an offset given in taps, possibly fractional."""
    return LaneEye(duty_ps / 2 - tap_ps * centre_taps, duty_ps, jitter_ps, tap_ps)


def rotation(eye, offset, bit_offset):
    """Rotation that a fresh acquisition locks at an offset, or None where the lane cannot lock.

    Only an edge outside its jitter zone delivers clean sign bits. Where the
    two edges take bits of different shifts, either both carry a copy of the
    sign or neither does. The edge whose shift is larger (the one that has not
    yet crossed the transition) puts its copy one stream bit earlier, so its
    rotation is the lower one, or lies in the previous word when the other
    copy is in rotation 0. Its sync word therefore qualifies first and the
    tracker, which takes the lowest qualifying rotation, locks it. A reading
    thus changes parity where the old sign edge enters its zone.
    """
    if eye.dead:
        return None
    carriers = [edge for edge in eye.sign_edge(offset, bit_offset) if eye.clearance(edge, offset) > 0]
    if not carriers:
        return None
    edge = max(carriers, key=lambda edge: eye.shift(edge, offset))
    return (bit_offset - eye.shift(edge, offset)) % 4


def tap_state(eye, offset, bit_offset):
    found = rotation(eye, offset, bit_offset)
    if found is None:
        return TAP_CLOSED
    return TAP_OPEN_ODD if found % 2 else TAP_OPEN_EVEN


def window(eye, loss_ps=WINDOW_LOSS_PS):
    """Offsets with both edges clear and within loss_ps of the best clearance in range."""
    if eye.dead:
        return set()
    margins = {}
    for offset in offsets():
        margin = eye.margin(offset)
        if margin is not None and margin > 0:
            margins[offset] = margin
    if not margins:
        return set()
    best = max(margins.values())
    return {offset for offset, margin in margins.items() if margin >= best - loss_ps}


def best_offset(eye):
    """Offset of the largest clearance in range, the middle one of a tie."""
    margins = [(eye.margin(offset), offset) for offset in offsets() if eye.margin(offset) is not None]
    best = max(margin for margin, _ in margins)
    tied = [offset for margin, offset in margins if margin == best]
    return tied[len(tied) // 2]


@dataclass
class Crossing:
    first: int       # first closed tap, or first tap of the new parity
    last: int        # last closed tap, or first - 1 for a change of no width
    complete: bool   # open taps on both sides inside the range


def crossings(states):
    """Closed runs and parity changes of a list of tap states from the low end."""
    found, start, parity = [], None, None
    for index, state in enumerate(states):
        offset = OFFSET_LOW + index
        if state == TAP_CLOSED:
            if start is None:
                start = offset
            continue
        if start is not None:
            found.append(Crossing(start, offset - 1, start > OFFSET_LOW))
            start = None
        elif parity is not None and state != parity:
            found.append(Crossing(offset, offset - 1, True))
        parity = state
    if start is not None:
        found.append(Crossing(start, OFFSET_HIGH, False))
    return found


def open_runs(states):
    """(first, last, crossing below or None, crossing above or None) of every open run."""
    zones = crossings(states)
    runs, low = [], OFFSET_LOW
    below = None
    for zone in zones + [None]:
        high = OFFSET_HIGH if zone is None else zone.first - 1
        if zone is not None and zone.first == OFFSET_LOW:
            below, low = zone, zone.last + 1
            continue
        if high >= low:
            runs.append((low, high, below, zone))
        if zone is not None:
            below, low = zone, zone.last + 1
    return runs


def expected_rules(eye, bit_offset):
    """Rules that the readings of a lane allow, the first of them the one expected.

    A run is bounded only between two crossings that were read, the lower
    one whole. A run that a zone placed one bit from the only crossing would
    bound, or that begins at a crossing cut by the low end, is left to the
    one-zone rule.
    """
    states = [tap_state(eye, offset, bit_offset) for offset in offsets()]
    zones = crossings(states)
    runs = open_runs(states)
    if not zones or not any(last - first + 1 >= HALF_BIT_TAPS for first, last, _, _ in runs):
        return [RULE_NOT_TRAINED]
    if any(below and above and below.complete and above.complete for _, _, below, above in runs):
        return [RULE_BOUNDED]
    if any(below and above and below.complete for _, _, below, above in runs):
        return [RULE_ONE_ZONE, RULE_BOUNDED]
    if any(zone.complete for zone in zones):
        return [RULE_ONE_ZONE]
    return [RULE_ONE_ZONE, RULE_NOT_TRAINED]


def zones_of_edge(eye, edge):
    """Offsets, fractional, at which an edge's sample sits on a bit transition in range."""
    found = []
    for offset in offsets():
        if eye.shift(edge, offset) != eye.shift(edge, offset + 1):
            phase = eye.sample(edge, offset) + BIT_PS / 2
            found.append(offset + (phase - BIT_PS * eye.shift(edge, offset)) / eye.tap_ps)
    return found
