# Receiver model of a whole case

from dataclasses import dataclass

import numpy as np

from . import registers
from .core import Core, LaneData, ModelError
from .lanes import captured_bits, lane_eye, lane_streams, rotation_symbols
from .trim import (DELAY_TRIM, RESEND_CYCLES, STATUS_CYCLES, TAG_CYCLES, TRIM_EARLY_NS, TRIM_LATE_NS, TRIM_MASK, Status, lane_trim,
                   signed8, trim_value)
from .tracker import track

SYMBOL_NS = 8.0
REF_NS = 40.0
CORE_RESET_NS = 16 * REF_NS
READ_NS = 6000.0
CONTROL = registers.REG_CONTROL
FRAME_LENGTH = registers.REG_FRAME_LENGTH
CORE_STATUS = registers.REG_CORE_STATUS
LANE_CONTROL = registers.REG_LANE_CONTROL
SC_STATUS = registers.REG_SC_STATUS
LANE_STATUS = registers.REG_LANE_STATUS
IRQ_ENABLE = registers.CONTROL_IRQ_ENABLE_MASK
DV_GATE = registers.LANE_CONTROL_DV_GATE_MASK
STICKY_BITS = (registers.LANE_STATUS_OVERFLOW_MASK | registers.LANE_STATUS_MISMATCH_MASK
               | registers.LANE_STATUS_LOCK_LOST_MASK | registers.LANE_STATUS_SLIP_MASK)
ACCEPTED = ("lock", "hit", "early", "late")

# A move is marked in the tracker MOVE_REACH link cycles before its first
# changed sample reaches the buffer words, and a marker word carries the move
# flag for the moves marked from MOVE_MEMORY cycles before the previous marker
# word up to its own. The model's cycles may be a few off the RTL's, so a
# move within MOVE_GUARD cycles of either edge of that window is not placed.
MOVE_REACH = 11
MOVE_MEMORY = 32
MOVE_GUARD = 4

# rst_n low, from its rise to the core's release, and to spi_cs_n of a transfer in reset
PIN_LOW_NS = 1000.0
PIN_RELEASE_NS = 200.0
IN_RESET_NS = 100.0
# latest start of a link domain or lane tracker after its CONTROL or LANE_CONTROL bit clears
RELEASE_NS = 400.0
# latest tracker restart after the FRAME_LENGTH write of the setup that follows a pin reset
PIN_RESTART_NS = 1500.0
# an access samples its register once its address is in, 16 SCLK periods after spi_cs_n falls
ACCESS_WINDOW = (800.0, 2400.0)
# irq_n must hold this long either side of a check
IRQ_MARGIN_NS = 1000.0
ATTACHED = ("access", "read_in_reset", "write_in_reset")
# status fields that the model gives, rotation and mfc of LANE_STATUS being left to the testbench
SC_STATUS_MASK = (registers.SC_STATUS_CLOCK_GOOD_MASK | registers.SC_STATUS_LINK_READY_MASK
                  | registers.SC_STATUS_COMMITTED_MASK | registers.SC_STATUS_STARTED_MASK
                  | registers.SC_STATUS_LOCKED_MASK)
CORE_STATUS_MASK = registers.CORE_STATUS_RESET_SEEN_MASK | registers.CORE_STATUS_LENGTH_WRITES_MASK
LANE_STATUS_MASK = (registers.LANE_STATUS_LOCKED_MASK | registers.LANE_STATUS_ID_MASK
                    | registers.LANE_STATUS_INVERTED_MASK | STICKY_BITS)


def field(value, name):
    """A field value at its position in the register word."""
    return int(value) << getattr(registers, f"{name}_LSB") & getattr(registers, f"{name}_MASK")


@dataclass
class Timing:
    """One corner of the delays and phases that the testbench does not fix."""
    restart_ns: float = 0.0      # clock good or link reset release to the configuration update
    shift_ns: float = 0.0        # added to every host action
    boundaries: tuple = (0,)     # word boundary of each link start-up, repeated as a pattern
    trim_ns: float = TRIM_LATE_NS  # landing of a DELAY_TRIM write to its configuration update

    def boundary(self, segment):
        return self.boundaries[segment % len(self.boundaries)]


@dataclass
class Result:
    frames: list                 # per subcarrier
    reads: dict                  # (ns, address) -> (mask, value)
    cores: list
    tracks: list                 # per lane
    segments: list               # per subcarrier
    accesses: dict = None        # (ns, address) -> (mask, value)
    end_reads: dict = None       # address -> (mask, value)
    irq: dict = None             # ns -> irq_n level
    trims: list = None           # per lane


def symbol_ns(ppm):
    return SYMBOL_NS / (1 + ppm * 1e-6)


def restart_window(qualify):
    """Earliest and latest tracker start after a clock starts or returns or a link reset ends."""
    # Two lost monitor windows and the gearing start-up add 146 cycles, and a time below 64 acts as 64.
    return 0.0, (max(qualify, 64) + 146) * REF_NS


def build_streams(case):
    return [lane_streams(sc, index, case.frame_length, case.lines)
            for index, sc in enumerate(case.subcarriers)]


def pin_setup_ns(case, start):
    """Time from a pin reset to the landing of the setup write of FRAME_LENGTH that follows it."""
    return pin_write_ns(case, start, FRAME_LENGTH)


def pin_write_ns(case, start, address):
    """Time from a pin reset to the landing of one setup write, as the testbench repeats them."""
    half = case.spi_half_ns
    read_busy, write_busy, landing = 115 * half, 99 * half, 95 * half
    free = PIN_LOW_NS + PIN_RELEASE_NS
    kinds = [kind for ns, kind, _ in case.actions if ns == start and kind in ATTACHED]
    kinds += ["access" for item in case.accesses if item[0] == start]
    if "access" in kinds:
        free += read_busy
    elif kinds:
        free = max(free, IN_RESET_NS + (read_busy if "read_in_reset" in kinds else write_busy))
    writes = [item for item, _ in case.setup_writes()]
    if FRAME_LENGTH not in writes:
        writes.insert(0, FRAME_LENGTH)
    return free + read_busy + writes.index(address) * write_busy + landing


def link_segments(case, index, cycle, restart, release, pin_restart):
    """Link cycles [start, end) during which the subcarrier's link domain runs."""
    downs = [(line, line + count + restart) for line, count in case.clock_stops.get(index, [])]
    for start, end, what in case.reset_spans:
        if what == f"link{index}":
            downs.append((cycle(start), cycle(end) + release))
        elif what == "pin":
            downs.append((cycle(start), cycle(start + pin_setup_ns(case, start)) + pin_restart))
    segments = []
    start = restart
    for down, up in sorted(downs):
        segments.append((start, down))
        start = max(start, up)
    segments.append((start, case.lines + 1))
    return [(start, end) for start, end in segments if end > start]


def lane_control_at(case, lane, ns):
    """LANE_CONTROL of a lane as the case has written it by a host time."""
    value = case.lane_control.get(lane, 0)
    for at, kind, args in sorted(case.actions, key=lambda item: item[0]):
        if kind == "write" and args[0] == LANE_CONTROL + lane and at <= ns:
            value = args[1]
    return value


def lane_resets(case, lane, cycle, release):
    """Link cycles [down, up) of every lane reset of a lane, and whether LANE_CONTROL.dv_gate gates it."""
    return [(cycle(start), cycle(end) + release, bool(lane_control_at(case, lane, start) & DV_GATE))
            for start, end, what in case.reset_spans if what == f"lane{lane}"]


def lane_segments(segments, resets):
    """Segments of one lane's tracker, the link segments less its lane resets."""
    pieces = list(segments)
    for down, up, _ in resets:
        cut = []
        for first, last in pieces:
            if down < last and up > first:
                cut += [(first, min(down, last)), (max(up, first), last)]
            else:
                cut.append((first, last))
        pieces = [(first, last) for first, last in cut if last > first]
    return pieces


def move_flags(markers, pieces, moves):
    """Markers with the move flag set from the buffer cycles at which the lane's moves take effect.

    The flag is None where a move lies within MOVE_GUARD cycles of an edge
    of the marker's window and no move lies clearly inside it.
    """
    flagged = dict(markers)
    for start, end in pieces:
        previous = None
        for cycle in sorted(c for c in markers if start <= c < end):
            low = start + MOVE_REACH if previous is None else previous - MOVE_MEMORY + MOVE_REACH
            high = cycle + MOVE_REACH
            inside = any(low + MOVE_GUARD < at <= high - MOVE_GUARD for at in moves)
            near = any(abs(at - edge) <= MOVE_GUARD for at in moves for edge in (low, high))
            flagged[cycle] = markers[cycle]._replace(moved=True if inside else None if near else False)
            previous = cycle
    return flagged


def lane_data(case, bits, result, segments=None, resets=(), moves=()):
    """Buffer words of one lane, taken in the rotation that the tracker held at each cycle.

    With one bit stream per segment, the cycles from the start of a segment
    to the start of the next are taken from that segment's stream. A lane in
    its lane reset writes rotation 0 without markers, or zeros where
    LANE_CONTROL.dv_gate is set with the reset. moves lists the buffer
    cycles at which the lane's delay moves take effect.
    """
    cycles = case.lines + 2
    if isinstance(bits, np.ndarray):
        streams = [(0, bits)]
    else:
        streams = [(start, stream) for (start, _), stream in zip(segments, bits, strict=True)]
        streams[0] = (0, streams[0][1])
    changes = result.rotations + [(cycles, 0)]
    symbols = [0] * cycles
    for number, (begin, stream) in enumerate(streams):
        finish = streams[number + 1][0] if number + 1 < len(streams) else cycles
        by_rotation = {}
        for (first, rotation), (last, _) in zip(changes, changes[1:]):
            first, last = max(first, begin), min(last, finish)
            if last <= first:
                continue
            if rotation not in by_rotation:
                by_rotation[rotation] = rotation_symbols(stream, rotation, cycles).tolist()
            symbols[first:last] = by_rotation[rotation][first:last]
        for on, off, gated in resets:
            first, last = max(on, begin), min(off, finish)
            if last > first:
                symbols[first:last] = [0] * (last - first) if gated else \
                    rotation_symbols(stream, 0, cycles)[first:last].tolist()
    accepted = [(d.time, d.marker) for d in result.decisions if d.kind in ACCEPTED]
    return LaneData(symbols, move_flags(result.markers, result.pieces, moves), accepted)


def buffer_words(data, result, first, last):
    """Nine-bit skew buffer words of one lane over cycles [first, last), with no tick markers.

    A marker word carries the locked ID, polarity and move flag in place of
    its symbol.
    """
    locked = [0] * (last - first)
    for start, end in result.locked_spans(last):
        for cycle in range(max(start, first), min(end, last)):
            locked[cycle - first] = 1
    words = []
    for cycle in range(first, last):
        marker = data.markers.get(cycle)
        if marker is None:
            word = data.symbols[cycle]
        elif marker.moved is None:
            raise ModelError(f"the move flag of the marker at cycle {cycle} is not placed")
        else:
            word = (1 << 4 | marker.miss << 5 | marker.id_bad << 6 | marker.ident
                    | marker.inverted << 2 | marker.moved << 3)
        words.append(word | locked[cycle - first] << 8)
    return words


def length_changes(case):
    """(ns, value, generation) of every FRAME_LENGTH write that changes the frame length."""
    changes = []
    value = case.frame_length
    for ns, kind, args in sorted(case.actions, key=lambda item: item[0]):
        if kind == "reset" and args[0] == "pin" and any(k == "write" and a[0] == FRAME_LENGTH
                                                        for _, k, a in case.actions):
            raise ModelError(f"{case.name}: a pin reset with FRAME_LENGTH writes is not modelled")
        if kind == "write" and args[0] == FRAME_LENGTH and args[1] != value:
            value = args[1]
            changes.append((ns, value, len(changes) + 1))
    return changes


def tracker_pieces(case, active, active_bits, cycle, restart):
    """Split a lane's tracker segments at the restarts of FRAME_LENGTH writes.

    Returns the segments, their bit streams, lengths and generations. A
    segment that begins at a release takes the length written before it.
    """
    changes = [(cycle(ns), value, generation) for ns, value, generation in length_changes(case)]
    segments, bits, lengths, generations = [], [], [], []
    for (first, last), stream in zip(active, active_bits, strict=True):
        cuts = [first] + [at + restart for at, _, _ in changes if first < at + restart < last] + [last]
        for start, end in zip(cuts, cuts[1:]):
            landed = [item for item in changes if item[0] <= start]
            segments.append((start, end))
            bits.append(stream)
            lengths.append(landed[-1][1] if landed else case.frame_length)
            generations.append(landed[-1][2] if landed else 0)
    return segments, bits, lengths, generations


def core_events(case, index, cycle, segments, probes):
    events = [(0, "arm", None)] if case.core_settings(index).auto_start else []
    for ns, value, generation in length_changes(case):
        events.append((cycle(ns), "frame_length", (value, generation)))
    for ns, mask in case.disables.get(index, []):
        events.append((cycle(ns), "disable", mask))
    for start, end, what in case.reset_spans:
        if what == "core":
            events.append((cycle(start), "core_reset", None))
            events.append((cycle(end), "core_release", None))
        elif what == "out":
            events.append((cycle(start), "out_reset", cycle(end)))
        elif what == "pin":
            release = cycle(start + PIN_LOW_NS + PIN_RELEASE_NS)
            events.append((cycle(start), "pin_reset", None))
            events.append((cycle(start), "out_reset", release))
            events.append((release, "core_release", None))
        elif what.startswith("lane") and int(what[4:]) // 4 == index:
            events.append((cycle(start), "lane_reset", int(what[4:]) % 4))
    for _, down in segments:
        events.append((down, "link_down", None))

    # sample the state at both ends of every status read
    for ns, address, window in probes:
        if status_subcarrier(address) == index:
            for edge, extra in enumerate(window):
                events.append((cycle(ns + extra), "probe", (ns, address, edge)))
    return events


def trim_status(case, trims, cycles, lane, ns, extra):
    """DELAY_TRIM of a lane read at a host time, with the status of the core copy.

    The core copy trails the link side by the status crossing, shows the
    reset status while the core is in reset and until the next arrival
    after it, and while the link domain is in reset. From a target write or
    a core reset it shows busy until the status of a later set arrives.
    """
    cycle = cycles[lane // 4]
    time = cycle(ns + extra)
    status = trims[lane].status_at(time - STATUS_CYCLES)
    if ns >= case.end_ns:
        status = Status()
    if trims[lane].waiting(time):
        status = Status(status.offset, True, status.cflag)
    for start, end, what in case.reset_spans:
        if what == "core" and cycle(start) <= time < cycle(end) + STATUS_CYCLES:
            status = Status()
    return trim_value(trim_target(case, lane, ns), status) & TRIM_MASK


def core_status(case, ns):
    """CORE_STATUS at a host time.

    reset_seen is set by the pin reset and every core reset and cleared by
    a write of one. length_writes counts the FRAME_LENGTH write of the setup
    and every FRAME_LENGTH write of the case, whatever its value.
    """
    if any(kind == "reset" and args[0] == "pin" for _, kind, args in case.actions):
        raise ModelError(f"{case.name}: CORE_STATUS in a case with a pin reset is not modelled")
    if case.train is not None or case.records:
        raise ModelError(f"{case.name}: CORE_STATUS in a case that runs the driver is not modelled")
    for start, end, what in case.reset_spans:
        if what == "core" and start <= ns < end + PIN_RELEASE_NS:
            raise ModelError(f"{case.name}: CORE_STATUS read at {ns} ns in a core reset")
    reset_seen = 1
    writes = 1
    events = [(at, 1, None) for at, _, what in case.reset_spans if what == "core"]
    events += [(at, 0, args) for at, kind, args in case.actions if kind == "write"]
    for at, _, args in sorted(events, key=lambda event: event[:2]):
        if at > ns:
            break
        if args is None:
            reset_seen = 1
        elif args[0] == FRAME_LENGTH:
            writes += 1
        elif args[0] == CORE_STATUS and args[1] & registers.CORE_STATUS_RESET_SEEN_MASK:
            reset_seen = 0
    return field(reset_seen, "CORE_STATUS_RESET_SEEN") | field(writes % 256, "CORE_STATUS_LENGTH_WRITES")


def status_subcarrier(address):
    if address == CORE_STATUS:
        return None
    if DELAY_TRIM <= address < DELAY_TRIM + 16:
        return (address - DELAY_TRIM) // 4
    if SC_STATUS <= address < SC_STATUS + 4:
        return address - SC_STATUS
    if LANE_STATUS <= address < LANE_STATUS + 16:
        return (address - LANE_STATUS) // 4
    raise ModelError(f"no model value for register 0x{address:04X}")


def trim_writes(case, lane):
    """(ns, target) of every DELAY_TRIM write of a lane, and the target of the setup."""
    writes = [(ns, signed8(args[1])) for ns, kind, args in case.actions
              if kind == "write" and args[0] == DELAY_TRIM + lane]
    if writes or case.delay_targets.get(lane):
        if any(kind == "reset" and args[0] == "pin" for _, kind, args in case.actions):
            raise ModelError(f"{case.name}: a pin reset with DELAY_TRIM targets is not modelled")
    return sorted(writes), signed8(case.delay_targets.get(lane, 0))


def trim_target(case, lane, ns):
    """DELAY_TRIM.target of a lane as the host has written it by a host time."""
    writes, initial = trim_writes(case, lane)
    value = initial
    for at, target in writes:
        if at <= ns:
            value = target
    return value


def lane_shifts(case, index, number, trim, segments, ready):
    """(cycle, bits ahead) of the capture of a lane for each link segment.

    Each segment starts with the shift of the offset that its restart walk
    reaches, and every move in traffic that changes the shift adds a step.
    A move onto a tap where an edge is not clear is refused on an enabled
    lane, because the lane's bits would be random.
    """
    sc = case.subcarriers[index]
    eye = lane_eye(sc, sc.lanes[number])
    lane = 4 * index + number
    enabled = not case.lane_control.get(lane, 0) & 1 and not any(
        kind == "write" and args[0] == registers.REG_LANE_CONTROL + lane and args[1] & registers.LANE_CONTROL_DISABLE_MASK
        for _, kind, args in case.actions)
    result = []
    for start, end in segments:
        begin = ready.get(start, start)
        offset = trim.offset_at(begin)
        shift = eye.bit_shift(offset)
        if shift is None:
            if enabled and begin < end:
                raise ModelError(f"{case.name}: lane {lane} starts at offset {offset}, where an edge is not clear")
            shift = 0
        shifts = [(0, shift)]
        for at, value in trim.taps:
            if not begin < at < end:
                continue
            moved = eye.bit_shift(value)
            if moved is None:
                if enabled:
                    raise ModelError(f"{case.name}: lane {lane} moves onto offset {value} in traffic, "
                                     "where an edge is not clear")
                continue
            if moved != shifts[-1][1]:
                shifts.append((at, moved))
        result.append(tuple(shifts))
    return result


def run(case, streams, timing, cache=None):
    """Expected frames and status values at one timing corner."""
    if cache is None:
        cache = {}
    end_ns = case.end_ns
    probes = [(ns, address, (0.0, READ_NS)) for ns, address in case.status_reads]
    probes += [(item[0], item[1], ACCESS_WINDOW) for item in case.accesses if len(item) < 4]
    probes += [(end_ns, item[0], (0.0, 0.0)) for item in case.end_reads if len(item) == 1]
    frames, cores, tracks, all_segments, cycles, trims = [], [], [], [], [], []
    for index, sc in enumerate(case.subcarriers):
        period = symbol_ns(sc.ppm)

        def cycle(ns, period=period):
            return int(round((ns + timing.shift_ns) / period)) + 1

        cycles.append(cycle)
        release = int(round(min(timing.restart_ns, RELEASE_NS) / period))
        pin_restart = int(round(min(timing.restart_ns, PIN_RESTART_NS) / period))
        segments = link_segments(case, index, cycle, int(round(timing.restart_ns / period)), release,
                                 pin_restart)
        all_segments.append(segments)
        boundaries = tuple(timing.boundary(k) for k in range(len(segments)))

        # walks from the configuration update of each DELAY_TRIM write
        def landing(ns, period=period, cycle=cycle):
            return cycle(ns) + int(round(timing.trim_ns / period))

        # trackers, each start-up with its own word boundary, each held for its lane's walk
        lanes = []
        for number, lane in enumerate(sc.lanes):
            resets = lane_resets(case, 4 * index + number, cycle, release)
            writes, initial = trim_writes(case, 4 * index + number)
            trim = lane_trim(segments, [(landing(ns), target) for ns, target in writes], initial)
            # The core copy holds busy from a write, and from a core reset, until the
            # status returns the number of a set sent after it.
            trim.waits = [(cycle(ns), landing(ns) + TAG_CYCLES + STATUS_CYCLES) for ns, _ in writes]
            trim.waits += [(cycle(start), cycle(end) + RESEND_CYCLES + TAG_CYCLES + STATUS_CYCLES)
                           for start, end, what in case.reset_spans if what == "core"]
            trims.append(trim)
            shifts = lane_shifts(case, index, number, trim, segments, trim.ready)
            bits = [captured_bits(streams[index][number], lane.bit_offset, b, steps)
                    for b, steps in zip(boundaries, shifts)]
            active = [(trim.ready.get(start, start), end) for start, end in lane_segments(segments, resets)]
            active = [(start, end) for start, end in active if end > start]
            active_bits = [bits[next(k for k, (first, last) in enumerate(segments) if first <= start < last)]
                           for start, _ in active]
            pieces, piece_bits, lengths, generations = tracker_pieces(case, active, active_bits, cycle,
                                                                      release)
            key = (index, number, tuple(pieces), tuple(lengths), boundaries, tuple(shifts))
            if key not in cache:
                cache[key] = track(piece_bits, pieces, lengths, case.thresholds, lane=number,
                                   generations=generations)
            loads = {end for _, end in segments}
            moves = [at for at, _ in trim.taps if at not in loads]
            lanes.append(lane_data(case, bits, cache[key], segments, resets, moves))
            tracks.append(cache[key])

        # arbiter, readers and deframer
        core = Core(case.core_settings(index), lanes, segments)
        reports = sorted((r for t in tracks[-4:] for r in t.reports), key=lambda r: (r.time, r.lane))
        frames.append(core.run(reports, core_events(case, index, cycle, segments, probes)))
        cores.append(core)

    state = (case, cores, all_segments, cycles, sticky_clears(case, cycles), trims)
    reads = {(ns, address): status_value(state, ns, address, (0.0, READ_NS))
             for ns, address in case.status_reads}
    accesses = {}
    for item in case.accesses:
        mask = item[2] if len(item) == 3 else None
        value = item[2:] if len(item) == 4 else status_value(state, item[0], item[1], ACCESS_WINDOW, mask)
        accesses[(item[0], item[1])] = tuple(value)
    end_reads = {}
    for item in case.end_reads:
        value = item[1:] if len(item) == 3 else status_value(state, end_ns, item[0], (0.0, 0.0))
        end_reads[item[0]] = tuple(value)
    irq = {ns: irq_level(state, ns) for ns in case.irq_checks}
    return Result(frames, reads, cores, tracks, all_segments, accesses, end_reads, irq, trims)


def sticky_clears(case, cycles):
    """W1C writes of LANE_STATUS as (link cycle, lane, bits) per subcarrier."""
    clears = [[] for _ in cycles]
    for ns, kind, args in case.actions:
        if kind == "write" and LANE_STATUS <= args[0] < LANE_STATUS + 16:
            lane = args[0] - LANE_STATUS
            clears[lane // 4].append((cycles[lane // 4](ns), lane % 4, args[1] & STICKY_BITS))
    return clears


def sticky_value(core, lane, time, clears):
    """Sticky bits of a lane at a link cycle. A new error wins over a clear in the same cycle."""
    events = [(t, 0, item, bits) for t, item, bits in clears]
    events += [(t, 1, item, bits) for t, item, bits in core.sticky]
    value = 0
    for t, kind, item, bits in sorted(events, key=lambda event: event[:2]):
        if t > time:
            break
        if kind == 0 and item == lane:
            value &= ~bits
        elif kind == 1 and item is None:
            value = 0
        elif kind == 1 and item == lane:
            value |= bits
    return value


def irq_enabled(case, ns):
    """CONTROL.irq_enable at a host time, with the setup repeated after a pin reset."""
    setup = case.control if case.control is not None else 1
    changes = []
    for at, kind, args in case.actions:
        if kind == "write" and args[0] == CONTROL:
            changes.append((at, args[1]))
        elif kind == "reset" and args[0] == "pin":
            changes.append((at, 1))
            if case.control is not None:
                changes.append((at + pin_write_ns(case, at, CONTROL), case.control))
    value = setup
    for at, written in sorted(changes, key=lambda item: item[0]):
        if at <= ns:
            value = written
    return bool(value & IRQ_ENABLE)


def irq_level(state, ns):
    """Level of irq_n, which must hold for IRQ_MARGIN_NS either side of the check."""
    case, cores, _, cycles, clears, _ = state
    levels = []
    for at in (ns - IRQ_MARGIN_NS, ns + IRQ_MARGIN_NS):
        raised = any(sticky_value(core, lane, cycles[index](at), clears[index])
                     for index, core in enumerate(cores) for lane in range(4))
        levels.append(0 if raised and irq_enabled(case, at) else 1)
    if levels[0] != levels[1]:
        raise ModelError(f"{case.name}: irq_n changes within {IRQ_MARGIN_NS} ns of {ns} ns")
    return levels[0]


def status_value(state, ns, address, window, only=None):
    """Mask and value of a status read, which must hold over the sampling window.

    only narrows the mask to the fields that the read compares.
    """
    case, cores, segments, cycles, clears, trims = state
    index = status_subcarrier(address)
    values = []
    for edge, extra in enumerate(window):
        if address == CORE_STATUS:
            values.append((CORE_STATUS_MASK, core_status(case, ns + extra)))
            continue
        if DELAY_TRIM <= address < DELAY_TRIM + 16:
            values.append((TRIM_MASK, trim_status(case, trims, cycles, address - DELAY_TRIM, ns, extra)))
            continue
        committed, started, latest, _ = cores[index].probes[(ns, address, edge)]
        time = cycles[index](ns + extra)
        if address < LANE_STATUS:
            ready = any(start <= time < end for start, end in segments[index])
            stopped = time > case.lines or any(line <= time < line + count + 1
                                               for line, count in case.clock_stops.get(index, []))
            locked = sum(bool(report and report.locked) << k for k, report in enumerate(latest))
            value = (field(not stopped, "SC_STATUS_CLOCK_GOOD") | field(ready, "SC_STATUS_LINK_READY")
                     | field(committed, "SC_STATUS_COMMITTED") | field(started, "SC_STATUS_STARTED")
                     | field(locked, "SC_STATUS_LOCKED"))
            values.append((SC_STATUS_MASK, value))
            continue

        # lane status, with lock_lost left out where a clock stops
        lane = address - LANE_STATUS
        report = latest[lane % 4]
        mask = LANE_STATUS_MASK
        if case.clock_stops.get(index):
            mask &= ~registers.LANE_STATUS_LOCK_LOST_MASK
        value = sticky_value(cores[index], lane % 4, time, clears[index])
        if report is not None and report.locked:
            value |= (registers.LANE_STATUS_LOCKED_MASK | field(report.ident, "LANE_STATUS_ID")
                      | field(report.inverted, "LANE_STATUS_INVERTED"))
        values.append((mask, value & mask))
    if only is not None:
        values = [(mask & only, value & only) for mask, value in values]
    if values[0] != values[1]:
        raise ModelError(f"{case.name}: status 0x{address:04X} changes during the read at {ns} ns")
    return values[0]


def expected(case, streams=None, delta_ns=None, frames=True):
    """Expected frames, checked to be the same at every timing corner.

    Without frames only the host values are checked, for a case whose bus is
    judged without the model's frames.
    """
    if delta_ns is None:
        delta_ns = case.host_spread_ns
    if streams is None:
        streams = build_streams(case)
    # The word boundary of a start-up is 0 or 2 by the phase of the gearing
    # start-up, which the model cannot know, so every combination of two
    # successive start-ups is run.
    early, late = restart_window(case.qualify)
    corners = [Timing(late, 0.0), Timing(early, -delta_ns, trim_ns=TRIM_EARLY_NS), Timing(late, delta_ns),
               Timing(early, delta_ns, trim_ns=TRIM_EARLY_NS), Timing(late, -delta_ns),
               Timing(late, 0.0, (2,)), Timing(early, delta_ns, (2, 0), TRIM_EARLY_NS),
               Timing(late, -delta_ns, (0, 2))]
    cache = {}
    results = [run(case, streams, corner, cache) for corner in corners]
    reference = outcome(results[0])
    for corner, result in zip(corners[1:], results[1:]):
        if frames and not same_outcome(outcome(result), reference) or outcome(result)[1:] != reference[1:]:
            raise ModelError(f"{case.name}: expected output depends on the timing or the word boundary "
                             f"({corner})")
    return results[0]


def outcome(result):
    frames = [[(f.mfc, tuple(f.beats), f.err, f.cut, f.read) for f in frames] for frames in result.frames]
    return frames, result.reads, result.accesses, result.end_reads, result.irq


def same_outcome(first, second):
    """Equal frames and host values, where two cut frames need only agree on the beats both read before the cut.

    The testbench takes any prefix of a cut frame. The beats that the model
    fills in after the cut come from words that the design may never write
    or never read, such as those of a link or lane reset or of the end of
    the stream, and which of them the cut reaches depends on the timing.
    """
    if first[1:] != second[1:] or len(first[0]) != len(second[0]):
        return False
    for frames, others in zip(first[0], second[0]):
        if len(frames) != len(others):
            return False
        for frame, other in zip(frames, others):
            mfc, beats, err, cut, read = frame
            if (mfc, err, cut) != other[0:1] + other[2:4]:
                return False
            if not cut and beats != other[1]:
                return False
            common = min(read, other[4])
            if cut and beats[:common] != other[1][:common]:
                return False
    return True
