# Arbiter, readers and deframer of one subcarrier

from dataclasses import dataclass, field

from . import registers
from .frame import COUNT_MODULUS, OVERHEAD

# link cycles from a marker write to its read
READ_LATENCY = 12
# link cycles from a mismatch to the error gate in the link domain
GATE_LATENCY = 10

# sticky LANE_STATUS bits
OVERFLOW = registers.LANE_STATUS_OVERFLOW_MASK
MISMATCH = registers.LANE_STATUS_MISMATCH_MASK
LOCK_LOST = registers.LANE_STATUS_LOCK_LOST_MASK
SLIP = registers.LANE_STATUS_SLIP_MASK


class ModelError(Exception):
    pass


@dataclass
class Settings:
    frame_length: int = 1024
    skew_limit: int = 608
    auto_start: bool = True
    start_value_enable: bool = False
    start_value: int = 0
    disable: int = 0            # lane mask of the subcarrier
    err_gate: int = 0           # lane mask of the subcarrier
    # out_err also when a marker that begins the frame was written on a miss
    begin_miss: bool = False


@dataclass
class Frame:
    mfc: int
    beats: list = field(default_factory=list)
    err: bool = False
    cut: bool = False
    read: int = 0               # beats of a cut frame read before the cut, the rest is filled in


@dataclass
class LaneData:
    symbols: list               # symbol per link cycle in the lane's rotation
    markers: dict               # cycle -> Marker
    accepted: list              # (decision time, marker cycle) of accepted sync words


@dataclass
class Status:
    commits: int = 0
    squelches: int = 0
    mismatch: int = 0           # lane mask, sticky


def signed11(value):
    return (value + 1024) % 2048 - 1024


class Core:
    def __init__(self, settings, lanes, segments):
        self.settings = settings
        self.lanes = lanes
        self.segments = segments
        self.length = settings.frame_length
        self.enabled = [not (settings.disable >> k) & 1 for k in range(4)]
        self.frames = []
        self.status = Status()
        self.latest = [None] * 4
        self.squelch_count = None
        self.armed = False
        self.started = False
        self.committed = False
        self.in_core_reset = False
        self.pending = []
        self.fifo_blocked_until = -1
        self.fillers = [[] for _ in range(4)]
        self.frame = None
        self.segment_end = None
        self.probes = {}
        self.generation = 0
        # (time, lane, bit) of every sticky bit set, lane None clears all
        self.sticky = []

    # buffer words

    def word(self, lane, cycle):
        fillers = self.fillers[lane]
        if fillers:
            for low, high in fillers:
                if low <= cycle < high:
                    return 0, None
        data = self.lanes[lane]
        return data.symbols[cycle], data.markers.get(cycle)

    def segment_start(self, cycle):
        for start, end in self.segments:
            if start <= cycle <= end:
                return start
        return None

    def written_end(self, cycle):
        for start, end in self.segments:
            if start <= cycle < end:
                return end
        return None

    # commit

    def report(self, time, report):
        # take no report found with an earlier FRAME_LENGTH
        if report.generation != self.generation:
            return
        previous = self.latest[report.lane]
        if report.slip:
            self.sticky.append((time, report.lane, SLIP))
        if previous is not None and previous.locked and not report.locked:
            self.sticky.append((time, report.lane, LOCK_LOST))
        self.latest[report.lane] = report
        if self.committed or self.in_core_reset or not self.enabled[report.lane]:
            return
        # no commit while the output side is in reset, because the lane map could not be sent
        if time < self.fifo_blocked_until:
            return
        lanes = [k for k in range(4) if self.enabled[k]]
        if not lanes:
            return
        reports = [self.latest[k] for k in lanes]
        if any(item is None or not item.locked for item in reports):
            return
        count = reports[0].mfc
        if any(item.mfc != count for item in reports) or count == self.squelch_count:
            return
        if len({item.ident for item in reports}) != len(reports):
            return

        # drop reports whose marker was written before the buffers last left reset
        first = self.segment_start(time)
        if first is None or any(item.address < first for item in reports):
            return
        offsets = [signed11(item.address - report.address) for item in reports]
        if max(offsets) - min(offsets) > self.settings.skew_limit:
            return
        self.commit(time, lanes, reports)

    def commit(self, time, lanes, reports):
        self.committed = True
        self.status.commits += 1
        self.read_lanes = lanes
        self.slot = {item.lane: item.ident for item in reports}
        self.inverted = {item.lane: item.inverted for item in reports}
        self.pointer = {item.lane: item.address for item in reports}
        self.segment_end = self.written_end(max(self.pointer.values()))
        self.frame_count = (reports[0].mfc - 1) % COUNT_MODULUS
        self.advance = None
        self.held = {k: 0 for k in lanes}
        self.frame = None

    # squelch

    def squelch(self, time, count, charged=()):
        if not self.committed:
            return
        self.status.squelches += 1
        self.end_frame(squelched=True)
        self.committed = False
        self.squelch_count = count
        for lane in charged:
            self.status.mismatch |= 1 << lane
            self.sticky.append((time, lane, MISMATCH))
            if (self.settings.err_gate >> lane) & 1:
                self.gate(lane, time + GATE_LATENCY)

    def gate(self, lane, time):
        release = next((marker for decided, marker in self.lanes[lane].accepted if decided >= time), None)
        self.fillers[lane].append((time, 1 << 62 if release is None else release))

    def end_frame(self, squelched=False, reset=False):
        frame, self.frame = self.frame, None
        if frame is None:
            return
        complete = len(frame.beats) == (self.length - OVERHEAD) // 4
        if reset or (squelched and not complete):
            frame.read = len(frame.beats)
            self.complete(frame)
            frame.cut = True
        frame.err = frame.err or squelched or reset
        self.frames.append(frame)

    def complete(self, frame):
        """Fill the beats that the frame would have had, for a frame cut short."""
        payload = self.length - OVERHEAD
        taken = self.payload_taken
        pointer = dict(self.pointer)
        partial = self.partial
        limit = min(len(self.lanes[lane].symbols) for lane in pointer)
        while taken < payload and max(pointer.values()) < limit:
            partial.append(self.symbol_time(pointer))
            for lane in pointer:
                pointer[lane] += 1
            taken += 1
            if len(partial) == 4:
                frame.beats.append(beat(partial))
                partial = []

    def symbol_time(self, pointer):
        value = 0
        for lane in self.read_lanes:
            symbol, _ = self.word(lane, pointer[lane])
            if self.inverted[lane]:
                symbol ^= 8
            value |= symbol << (4 * self.slot[lane])
        return value

    # reading

    def read_time(self):
        if not self.committed or self.in_core_reset:
            return None
        latest = max(self.pointer.values())
        if self.segment_end is None or latest >= self.segment_end:
            return None
        return latest + READ_LATENCY

    def step(self, time):
        length = self.length
        lanes = self.read_lanes
        markers = {}
        for lane in lanes:
            _, flags = self.word(lane, self.pointer[lane])
            markers[lane] = flags

        # check the fill
        for lane in lanes:
            if time - self.pointer[lane] > 1536:
                raise ModelError("skew buffer overflow is not modelled")

        at_marker = [lane for lane in lanes if markers[lane] is not None]
        if self.advance is None:
            if len(at_marker) != len(lanes):
                raise ModelError("commit pointer not on a marker")
            self.release(time, markers, first=True)
            return

        number = self.advance + 1
        if at_marker and number <= length - 2:
            self.squelch(time, (self.frame_count + 1) % COUNT_MODULUS, at_marker)
            return
        if len(at_marker) == len(lanes):
            self.release(time, markers)
            return
        if number >= length + 1:
            missing = [lane for lane in lanes if markers[lane] is None]
            self.squelch(time, (self.frame_count + 1) % COUNT_MODULUS, missing)
            return
        for lane in at_marker:
            self.held[lane] += 1
            if self.held[lane] > 1:
                missing = [k for k in lanes if markers[k] is None]
                self.squelch(time, (self.frame_count + 1) % COUNT_MODULUS, missing)
                return

        # deframe one symbol time
        if not at_marker and number <= length - OVERHEAD and self.frame is not None:
            self.partial.append(self.symbol_time(self.pointer))
            self.payload_taken += 1
            if len(self.partial) == 4:
                self.frame.beats.append(beat(self.partial))
                self.partial = []
        for lane in lanes:
            if lane not in at_marker:
                self.pointer[lane] += 1
        self.advance = number

    def release(self, time, markers, first=False):
        lanes = self.read_lanes
        id_bad = any(markers[lane].id_bad for lane in lanes)
        begin_bad = id_bad or (self.settings.begin_miss and any(markers[lane].miss for lane in lanes))
        if not first:
            miss = any(markers[lane].miss for lane in lanes)
            slipped = any(self.held[lane] for lane in lanes)
            moved = [markers[lane].moved for lane in lanes]
            if self.frame is not None:
                err = self.frame.err or miss or slipped or id_bad
                if not err and None in moved and True not in moved:
                    raise ModelError(f"a move near the edge of a move flag's window decides out_err of "
                                     f"the frame with count {self.frame.mfc} at cycle {time}")
                self.frame.err = err or True in moved
                self.end_frame()
        # a marker from a relock in lock to another ID or polarity
        differs = [lane for lane in lanes
                   if (markers[lane].ident, markers[lane].inverted) != (self.slot[lane], self.inverted[lane])]
        self.frame_count = (self.frame_count + 1) % COUNT_MODULUS
        for lane in lanes:
            self.pointer[lane] += 1
            self.held[lane] = 0
        self.advance = 0
        self.payload_taken = 0
        self.partial = []

        # start condition and output
        settings = self.settings
        if not self.started and self.armed:
            if not settings.start_value_enable or self.frame_count == settings.start_value:
                self.started = True
        if self.started and time >= self.fifo_blocked_until:
            self.frame = Frame(self.frame_count, err=begin_bad)
        else:
            self.frame = None

        # Squelch a cycle after the release, before the new frame has a beat, so that it
        # leaves nothing, and record its count. No lane is charged.
        if differs:
            self.frame = None
            self.squelch(time, self.frame_count)

    # host and clock events

    def clear_report(self, time, lane):
        previous = self.latest[lane]
        if previous is not None and previous.locked:
            self.sticky.append((time, lane, LOCK_LOST))
        self.latest[lane] = None

    def link_down(self, time):
        for lane in range(4):
            self.clear_report(time, lane)
        self.squelch(time, self.frame_count if self.committed else None)

    def lane_reset(self, time, lane):
        self.clear_report(time, lane)
        if self.committed and lane in self.read_lanes:
            self.squelch(time, self.frame_count)

    def set_frame_length(self, time, length, generation):
        for lane in range(4):
            self.clear_report(time, lane)
        self.squelch(time, None)
        self.squelch_count = None
        self.length = length
        self.generation = generation

    def pin_reset(self, time):
        self.sticky.append((time, None, 0))
        self.status.mismatch = 0
        self.core_reset(time)

    def set_disable(self, time, mask):
        enabled = [not (mask >> k) & 1 for k in range(4)]
        if enabled != self.enabled:
            self.enabled = enabled
            self.squelch(time, self.frame_count if self.committed else None)

    def core_reset(self, time):
        self.end_frame(reset=True)
        self.committed = False
        self.latest = [None] * 4
        self.squelch_count = None
        self.started = False
        self.armed = False
        self.in_core_reset = True

    def core_release(self, time):
        self.in_core_reset = False
        self.armed = self.settings.auto_start
        pending, self.pending = self.pending, []
        for report in pending:
            self.report(time, report)

    def out_reset(self, time, end):
        self.end_frame(reset=True)
        self.fifo_blocked_until = end

    # run

    def run(self, reports, events):
        """Process reports and host events in time order with the readers."""
        queue = [(report.time, 0, report.lane, "report", report) for report in reports]
        queue += [(time, 1, order, kind, data) for order, (time, kind, data) in enumerate(events)]
        queue.sort(key=lambda item: item[:3])
        index = 0
        while True:
            read = self.read_time()
            if index < len(queue) and (read is None or queue[index][0] <= read):
                time, _, _, kind, data = queue[index]
                index += 1
                self.event(time, kind, data)
            elif read is not None:
                self.step(read)
            else:
                break
        return self.frames

    def event(self, time, kind, data):
        if kind == "report":
            if self.in_core_reset:
                self.pending.append(data)
            else:
                self.report(time, data)
        elif kind == "arm":
            self.armed = True
        elif kind == "link_down":
            self.link_down(time)
        elif kind == "disable":
            self.set_disable(time, data)
        elif kind == "core_reset":
            self.core_reset(time)
        elif kind == "pin_reset":
            self.pin_reset(time)
        elif kind == "lane_reset":
            self.lane_reset(time, data)
        elif kind == "core_release":
            self.core_release(time)
        elif kind == "out_reset":
            self.out_reset(time, data)
        elif kind == "frame_length":
            self.set_frame_length(time, *data)
        elif kind == "probe":
            self.probes[data] = (self.committed, self.started, list(self.latest), self.status.mismatch)
        else:
            raise ModelError(f"unknown event {kind}")


def beat(symbols):
    value = 0
    for n, symbol in enumerate(symbols):
        value |= symbol << (16 * n)
    return value
