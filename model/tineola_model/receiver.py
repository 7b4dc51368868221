# Receiver model of a whole case

from dataclasses import dataclass

from .core import Core, LaneData, ModelError
from .lanes import lane_streams, rotation_symbols, serial_bits
from .tracker import track

SYMBOL_NS = 8.0
REF_NS = 40.0
CORE_RESET_NS = 16 * REF_NS
CONTROL_RESET_NS = 2000.0
READ_NS = 6000.0
SC_STATUS = 0x0020
LANE_STATUS = 0x0030
ACCEPTED = ("lock", "hit", "early", "late")


@dataclass
class Timing:
    """One corner of the delays that the testbench does not fix."""
    restart_ns: float = 0.0      # clock good or link reset release to tracker start
    shift_ns: float = 0.0        # added to every host action


@dataclass
class Result:
    frames: list                 # per subcarrier
    reads: dict                  # (ns, address) -> (mask, value)
    cores: list
    tracks: list                 # per lane
    segments: list               # per subcarrier


def symbol_ns(ppm):
    return SYMBOL_NS / (1 + ppm * 1e-6)


def restart_window(qualify):
    """Earliest and latest tracker start after a clock starts or returns or a link reset ends."""
    # Two lost monitor windows and the gearing start-up add 146 cycles, and a time below 64 acts as 64.
    return 0.0, (max(qualify, 64) + 146) * REF_NS


def build_streams(case):
    return [lane_streams(sc, index, case.frame_length, case.lines)
            for index, sc in enumerate(case.subcarriers)]


def link_segments(case, index, cycle, restart):
    """Link cycles [start, end) during which the subcarrier's link domain runs."""
    downs = [(line, line + count + restart) for line, count in case.clock_stops.get(index, [])]
    for ns, what in case.resets:
        if what == f"link{index}":
            downs.append((cycle(ns), cycle(ns + CONTROL_RESET_NS) + restart))
        elif what == "pin":
            raise ModelError("a pin reset is not modelled")
    segments = []
    start = restart
    for down, up in sorted(downs):
        segments.append((start, down))
        start = up
    segments.append((start, case.lines + 1))
    return [(start, end) for start, end in segments if end > start]


def lane_data(case, bits, result):
    """Buffer words of one lane, taken in the rotation that the tracker held at each cycle."""
    cycles = case.lines + 2
    symbols = [0] * cycles
    by_rotation = {}
    changes = result.rotations + [(cycles, 0)]
    for (first, rotation), (last, _) in zip(changes, changes[1:]):
        if last <= first:
            continue
        if rotation not in by_rotation:
            by_rotation[rotation] = rotation_symbols(bits, rotation, cycles).tolist()
        symbols[first:last] = by_rotation[rotation][first:last]
    accepted = [(d.time, d.marker) for d in result.decisions if d.kind in ACCEPTED]
    return LaneData(symbols, result.markers, accepted)


def buffer_words(data, result, first, last):
    """Nine-bit skew buffer words of one lane over cycles [first, last), with no tick markers."""
    locked = [0] * (last - first)
    for start, end in result.locked_spans(last):
        for cycle in range(max(start, first), min(end, last)):
            locked[cycle - first] = 1
    words = []
    for cycle in range(first, last):
        word = data.symbols[cycle] | locked[cycle - first] << 8
        flags = data.markers.get(cycle)
        if flags is not None:
            word |= 1 << 4 | flags[0] << 5 | flags[1] << 6
        words.append(word)
    return words


def core_events(case, index, cycle, segments):
    events = [(0, "arm", None)] if case.core_settings(index).auto_start else []
    for ns, mask in case.disables.get(index, []):
        events.append((cycle(ns), "disable", mask))
    for ns, what in case.resets:
        if what == "core":
            events.append((cycle(ns), "core_reset", None))
            events.append((cycle(ns + CORE_RESET_NS), "core_release", None))
        elif what == "out":
            events.append((cycle(ns), "out_reset", cycle(ns + CONTROL_RESET_NS)))
    for _, down in segments:
        events.append((down, "link_down", None))

    # sample the state at both ends of every status read
    for ns, address in case.status_reads:
        if status_subcarrier(address) == index:
            for edge, extra in enumerate((0.0, READ_NS)):
                events.append((cycle(ns + extra), "probe", (ns, address, edge)))
    return events


def status_subcarrier(address):
    if SC_STATUS <= address < SC_STATUS + 4:
        return address - SC_STATUS
    if LANE_STATUS <= address < LANE_STATUS + 16:
        return (address - LANE_STATUS) // 4
    raise ModelError(f"no model value for register 0x{address:04X}")


def run(case, streams, timing, cache=None):
    """Expected frames and status values at one timing corner."""
    if cache is None:
        cache = {}
    frames, cores, tracks, all_segments = [], [], [], []
    for index, sc in enumerate(case.subcarriers):
        period = symbol_ns(sc.ppm)

        def cycle(ns):
            return int(round((ns + timing.shift_ns) / period)) + 1

        segments = link_segments(case, index, cycle, int(round(timing.restart_ns / period)))
        all_segments.append(segments)

        # trackers
        lanes = []
        for number, lane in enumerate(sc.lanes):
            bits = serial_bits(streams[index][number], lane.bit_offset)
            key = (index, number, tuple(segments))
            if key not in cache:
                cache[key] = track(bits, segments, case.frame_length, case.thresholds, lane=number)
            lanes.append(lane_data(case, bits, cache[key]))
            tracks.append(cache[key])

        # arbiter, readers and deframer
        core = Core(case.core_settings(index), lanes, segments)
        reports = sorted((r for t in tracks[-4:] for r in t.reports), key=lambda r: (r.time, r.lane))
        frames.append(core.run(reports, core_events(case, index, cycle, segments)))
        cores.append(core)

    reads = {}
    for ns, address in case.status_reads:
        reads[(ns, address)] = status_value(case, cores, tracks, all_segments, ns, address, timing)
    return Result(frames, reads, cores, tracks, all_segments)


def status_value(case, cores, tracks, segments, ns, address, timing):
    """Mask and value of a status read, which must hold over the whole read."""
    index = status_subcarrier(address)
    sc = case.subcarriers[index]
    values = []
    for edge, extra in enumerate((0.0, READ_NS)):
        committed, started, latest, mismatch = cores[index].probes[(ns, address, edge)]
        time = int(round((ns + extra + timing.shift_ns) / symbol_ns(sc.ppm))) + 1
        if address < LANE_STATUS:
            ready = any(start <= time < end for start, end in segments[index])
            stopped = any(line <= time < line + count + 1
                          for line, count in case.clock_stops.get(index, []))
            locked = sum(bool(report and report.locked) << k for k, report in enumerate(latest))
            value = (not stopped) | ready << 1 | committed << 2 | started << 3 | locked << 4
            values.append((0xFF, value))
            continue

        # lane status, with lock_lost left out where a reset may also set it
        lane = address - LANE_STATUS
        report = latest[lane % 4]
        decisions = [d.kind for d in tracks[lane].decisions if d.time < time]
        mask = 0xF000F
        if case.clock_stops.get(index) or any(what == f"link{index}" for _, what in case.resets):
            mask &= ~(1 << 18)
        value = 0
        if report is not None and report.locked:
            value |= 1 | report.ident << 1 | report.inverted << 3
        value |= ((mismatch >> (lane % 4)) & 1) << 17
        value |= ("loss" in decisions) << 18
        value |= any(kind in ("early", "late") for kind in decisions) << 19
        values.append((mask, value))
    if values[0] != values[1]:
        raise ModelError(f"{case.name}: status 0x{address:04X} changes during the read at {ns} ns")
    return values[0]


def expected(case, streams=None, delta_ns=1200.0):
    """Expected frames, checked to be the same at every timing corner."""
    if streams is None:
        streams = build_streams(case)
    early, late = restart_window(case.qualify)
    corners = [Timing(late, 0.0), Timing(early, -delta_ns), Timing(late, delta_ns),
               Timing(early, delta_ns), Timing(late, -delta_ns)]
    cache = {}
    results = [run(case, streams, corner, cache) for corner in corners]
    reference = outcome(results[0])
    for corner, result in zip(corners[1:], results[1:]):
        if outcome(result) != reference:
            raise ModelError(f"{case.name}: expected output depends on timing ({corner})")
    return results[0]


def outcome(result):
    frames = [[(f.mfc, tuple(f.beats), f.err, f.cut) for f in frames] for frames in result.frames]
    return frames, result.reads
