# Delay trim walks and DELAY_TRIM status of one lane

from dataclasses import dataclass, field

from . import registers
from .eye import OFFSET_HIGH, OFFSET_LOW, clamp

DELAY_TRIM = registers.REG_DELAY_TRIM
TRIM_MASK = (registers.DELAY_TRIM_TARGET_MASK | registers.DELAY_TRIM_OFFSET_MASK | registers.DELAY_TRIM_BUSY_MASK
             | registers.DELAY_TRIM_CFLAG_MASK)

# link cycles of the sequencer: a move every 4 cycles, 2 more when DIRECTION
# changes, and the first move 5 cycles after the configuration update
MOVE_CYCLES = 4
SETTLE_CYCLES = 2
FIRST_MOVE_CYCLES = 5
# from the configuration update to ready when no move is needed
IDLE_CYCLES = 2
# ready to the release of the tracker hold
HOLD_CYCLES = 2
# status register and crossing to the core copy
STATUS_CYCLES = 10
# configuration update to the first status that reflects it, which carries the set's number
TAG_CYCLES = 3
# core reset release to the configuration update of the set that the core sends at once
RESEND_CYCLES = 5
# landing of a DELAY_TRIM write to the configuration update in the link domain
TRIM_EARLY_NS = 40.0
TRIM_LATE_NS = 200.0


def signed8(value):
    return (value + 128) % 256 - 128


def walk_cycles(moves, reversals=0):
    """Link cycles from the configuration update to ready for a walk of that many moves."""
    if moves == 0:
        return IDLE_CYCLES
    return FIRST_MOVE_CYCLES + MOVE_CYCLES * moves + SETTLE_CYCLES * reversals


@dataclass
class Status:
    offset: int = 0
    busy: bool = True
    cflag: bool = False


@dataclass
class Trim:
    """Applied offsets and status of one lane over one corner's link cycles."""
    taps: list = field(default_factory=list)        # (cycle, offset) of every applied move
    changes: list = field(default_factory=list)     # (cycle, Status) as the link side offers it
    ready: dict = field(default_factory=dict)       # segment start -> cycle at which the tracker may start
    waits: list = field(default_factory=list)       # [first, last) cycles in which the core copy holds busy

    def offset_at(self, cycle):
        value = 0
        for at, offset in self.taps:
            if at > cycle:
                break
            value = offset
        return value

    def waiting(self, cycle):
        return any(first <= cycle < last for first, last in self.waits)

    def status_at(self, cycle):
        value = Status()
        for at, status in self.changes:
            if at > cycle:
                break
            value = status
        return value


def walk(start, offset, cflag, updates, end):
    """Moves of one walk that starts with a configuration update at cycle start.

    updates is a list of (cycle, target) of the configuration updates. The
    walk stops at the target, or after a move onto an end of the range, or at
    cycle end. Returns the applied taps, the cycle at which busy clears (None
    if the walk is cut), the final offset and cflag.
    """
    taps = []
    updates = sorted(updates)

    def target_at(cycle):
        chosen = None
        for at, value in updates:
            if at <= cycle:
                chosen = value
        return chosen

    target = target_at(start)
    if target is None:
        raise ValueError("a walk needs a target")
    goal = clamp(target)
    direction = 0 if goal >= offset else 1
    if goal == offset or (cflag and _past_end(offset, target)):
        done = start + IDLE_CYCLES
        return taps, (done if done < end else None), offset, cflag

    move = start + FIRST_MOVE_CYCLES
    while move < end:
        offset += 1 if direction == 0 else -1
        taps.append((move, offset))
        decide = move + MOVE_CYCLES - 1
        if decide >= end:
            return taps, None, offset, False
        if offset in (OFFSET_LOW, OFFSET_HIGH) and _toward_end(offset, direction):
            return taps, decide + 1, offset, True
        goal = clamp(target_at(decide))
        if goal == offset:
            return taps, decide + 1, offset, False
        turn = 0 if goal > offset else 1
        move += MOVE_CYCLES + (SETTLE_CYCLES if turn != direction else 0)
        direction = turn
    return taps, None, offset, False


def _toward_end(offset, direction):
    return (offset == OFFSET_HIGH and direction == 0) or (offset == OFFSET_LOW and direction == 1)


def _past_end(offset, target):
    return (offset == OFFSET_HIGH and target >= OFFSET_HIGH) or (offset == OFFSET_LOW and target <= OFFSET_LOW)


def lane_trim(segments, writes, initial=0):
    """Walks of one lane over its subcarrier's link segments.

    segments are the link cycles [start, end) during which the link domain
    runs, with the configuration update at each start. writes are (cycle,
    target) of the configuration updates that carry a new target. initial is
    the target set before the first segment.
    """
    trim = Trim()
    for start, end in segments:
        earlier = [value for at, value in writes if at <= start]
        target = earlier[-1] if earlier else initial
        later = [(at, value) for at, value in writes if start < at < end]
        offset, cflag = 0, False
        trim.changes.append((start, Status(0, True, False)))
        begin, first = start, True
        updates = [(start, target)] + later
        while True:
            before = (offset, cflag)
            taps, done, offset, cflag = walk(begin, offset, cflag, updates, end)
            if taps and begin + TAG_CYCLES < taps[0][0]:
                trim.changes.append((begin + TAG_CYCLES, Status(before[0], True, before[1])))
            trim.taps.extend(taps)
            for at, value in taps:
                trim.changes.append((at, Status(value, True, False)))
            if first:
                trim.ready[start] = (done if done is not None else end) + HOLD_CYCLES
                first = False
            if done is None:
                break
            trim.changes.append((done, Status(offset, False, cflag)))
            following = [u for u in updates if u[0] >= done]
            if not following:
                break
            begin = following[0][0]
            updates = following
        trim.changes.append((end, Status(0, True, False)))
        trim.taps.append((end, 0))
    trim.taps.sort(key=lambda item: item[0])
    trim.changes.sort(key=lambda item: item[0])
    return trim


def trim_value(target, status):
    return trim_word(target, status.offset, status.busy, status.cflag)


def trim_word(target, offset=0, busy=False, cflag=False):
    """DELAY_TRIM as a read returns it."""
    return ((target << registers.DELAY_TRIM_TARGET_LSB & registers.DELAY_TRIM_TARGET_MASK)
            | (offset << registers.DELAY_TRIM_OFFSET_LSB & registers.DELAY_TRIM_OFFSET_MASK)
            | int(busy) << registers.DELAY_TRIM_BUSY_LSB | int(cflag) << registers.DELAY_TRIM_CFLAG_LSB)
