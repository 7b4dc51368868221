# RTL cases of the host driver procedures

import math
from dataclasses import dataclass
from types import SimpleNamespace

from . import registers
from .core import ModelError
from .receiver import build_streams, expected, sticky_clears, sticky_value, symbol_ns

DRIVER_LENGTH = 512
# 16 MHz SCLK, as in the walk cases, to keep the SPI traffic of the driver short
DRIVER_SPI_HALF_NS = 31
TICK_PERIOD = registers.TICK_PERIOD_VALUE_MIN
TICK_NS = TICK_PERIOD * 1000.0 / 130
STICKY_FIELDS = (registers.LANE_STATUS_LOCK_LOST_MASK, registers.LANE_STATUS_SLIP_MASK,
                 registers.LANE_STATUS_MISMATCH_MASK, registers.LANE_STATUS_OVERFLOW_MASK)


# SPI transfers of the testbench in SCLK half periods: a read, a write, and
# the landing of a write from its start
READ_NS = 115 * DRIVER_SPI_HALF_NS
WRITE_NS = 99 * DRIVER_SPI_HALF_NS
LANDING_NS = 95 * DRIVER_SPI_HALF_NS
RELOCK_FRAMES = 8
SC_UP = registers.SC_STATUS_CLOCK_GOOD_MASK | registers.SC_STATUS_LINK_READY_MASK


def driver_line(name, ns, *args):
    return " ".join(["driver", name, str(int(round(ns)))] + [str(a) for a in args])


def sticky_masks(result, ns):
    """Lane masks of the sticky bits the model reads at a time, as service_interrupt collects them."""
    masks = [0] * len(STICKY_FIELDS)
    for lane in range(16):
        value = result.reads[(ns, LANE_STATUS + lane)][1]
        for field, bit in enumerate(STICKY_FIELDS):
            if value & bit:
                masks[field] |= 1 << lane
    return masks


def log_masks(case, result, ns):
    """Sticky masks at a time from the cores' own log, lock_lost included where a clock stops."""
    cycles = [lambda at, period=symbol_ns(sc.ppm): int(round(at / period)) + 1 for sc in case.subcarriers]
    clears = sticky_clears(case, cycles)
    masks = [0] * len(STICKY_FIELDS)
    for index, core in enumerate(result.cores):
        for number in range(4):
            value = sticky_value(core, number, cycles[index](ns), clears[index])
            for field, bit in enumerate(STICKY_FIELDS):
                if value & bit:
                    masks[field] |= 1 << (4 * index + number)
    return masks


def predict_sticky(case, times):
    """Sticky masks at each time, from status reads that the written case leaves out."""
    probes = [(ns, LANE_STATUS + lane) for ns in times for lane in range(16)]
    case.status_reads = case.status_reads + probes
    result = expected(case, build_streams(case))
    masks = [sticky_masks(result, ns) for ns in times]
    for probe in probes:
        result.reads.pop(probe)
    case.status_reads = case.status_reads[:-len(probes)]
    return result, masks


def frame_us(length, frames):
    return math.ceil(frames * length * 8 / 1000)


def poll_us(length):
    return max(1, frame_us(length, 1) // 4)


def service_writes(start_ns, masks):
    """Landings of the clearing writes of tineola_service_interrupt, and the end of the service.

    The end allows one TICK_COUNT read for a subcarrier seen newly committed.
    """
    at = start_ns
    writes = []
    for lane in range(16):
        at += READ_NS
        bits = sum(bit for field, bit in enumerate(STICKY_FIELDS) if masks[field] >> lane & 1)
        if bits:
            writes.append((at + LANDING_NS, LANE_STATUS + lane, bits, False))
            at += WRITE_NS
    return writes, at + 5 * READ_NS


@dataclass
class Recovery:
    """Reads and writes of one tineola_recover, and its expected outcome."""
    polls: list             # (ns, subcarrier) of every SC_STATUS read up to the decision
    writes: list            # (ns, address, value, checked) landings of the lane control writes
    end_ns: float = 0.0     # time of the SC_STATUS read that finds every subcarrier committed
    relocked: int = 0
    clock_missing: int = 0
    disabled: int = 0
    enabled: int = 0
    slipped: int = 0


def recover_timeline(start_ns, length, events, auto_disabled, iterations, lane_control):
    """Times of tineola_recover's status reads and of its lane control writes.

    The driver polls the subcarriers of the events once a quarter frame and
    decides after the given number of polls: when the relock budget has
    run out at the end of a poll's reads, or at the first poll that finds
    every lane locked again. Its microsecond clock is whole microseconds of
    simulated time, so the poll that ends the budget must be clear of it by
    a microsecond either way.
    """
    lock_lost, slip, _, _, clock_lost, link_down = events
    lanes = lock_lost | auto_disabled
    subcarriers = [s for s in range(4) if (clock_lost | link_down) >> s & 1 or lanes >> (4 * s) & 0xF]
    reads = len(subcarriers) * READ_NS
    step = reads + 1000 * poll_us(length)
    budget = 1000 * frame_us(length, RELOCK_FRAMES)
    if iterations is None:
        iterations = math.ceil((budget - reads) / step)
        if (iterations - 1) * step + reads > budget - 1000:
            raise ModelError(f"the poll that ends the relock budget at {start_ns} ns falls within 1 us of it")
    polls = [(start_ns + k * step + n * READ_NS, s) for k in range(iterations + 1)
             for n, s in enumerate(subcarriers)]
    return Recovery(polls, [], slipped=slip), start_ns + iterations * step + len(subcarriers) * READ_NS, lanes


def simulate_recover(case, start_ns, events, auto_disabled, control, timeout_us, frames=True):
    """tineola_recover run against the model's status, for a recovery that waits on a clock.

    Every poll up to the time-out is probed in one model run and the driver's
    loop is then followed through them. A poll closer than 1 us to a
    deadline is refused, because the driver counts whole microseconds.
    Returns the recovery, the time of its decision and the lanes of the events.
    """
    length = case.frame_length
    lock_lost, slip, _, _, clock_lost, link_down = events
    lanes = lock_lost | auto_disabled
    clock_wait = (clock_lost | link_down) & 0xF
    subcarriers = [s for s in range(4) if clock_wait >> s & 1 or lanes >> (4 * s) & 0xF]
    step = len(subcarriers) * READ_NS + 1000 * poll_us(length)
    budget = 1000 * frame_us(length, RELOCK_FRAMES)
    limit = 1000 * timeout_us
    count = int(limit // step) + 2
    recovery = Recovery([], [], slipped=slip)
    deadline = {s: budget for s in subcarriers}
    unlocked = lanes
    result = None
    seen = {}
    for k in range(count):
        now = k * step
        polls = [(start_ns + now + n * READ_NS, s) for n, s in enumerate(subcarriers)]
        if result is None or (polls[0][0], SC_STATUS + polls[0][1]) not in result.reads:
            result = poll_probes(case, start_ns, step, subcarriers, k, count, frames)
        for at, s in polls:
            recovery.polls.append((at, s))
            seen[(at, SC_STATUS + s)] = result.reads[(at, SC_STATUS + s)]
            value = seen[(at, SC_STATUS + s)][1]
            if value & SC_UP != SC_UP:
                clock_wait |= 1 << s
                deadline[s] = now + n * READ_NS + budget
                continue
            clock_wait &= ~(1 << s)
            unlocked &= ~((value >> registers.SC_STATUS_LOCKED_LSB & 0xF) << (4 * s))

        # the budget is judged at the end of the poll's reads
        waiting = clock_wait
        for s in subcarriers:
            if unlocked >> (4 * s) & 0xF:
                if abs(now + len(subcarriers) * READ_NS - deadline[s]) < 1000:
                    raise ModelError(f"{case.name}: a poll of the recovery at {start_ns} ns is within 1 us of "
                                     "the relock budget")
                if now + len(subcarriers) * READ_NS < deadline[s]:
                    waiting |= 1 << s
        if abs(now - limit) < 1000:
            raise ModelError(f"{case.name}: a poll of the recovery at {start_ns} ns is within 1 us of its time-out")
        if not waiting or now >= limit:
            break
    return recovery, start_ns + now + len(subcarriers) * READ_NS, lanes, SimpleNamespace(reads=seen)


def poll_probes(case, start_ns, step, subcarriers, first, count, frames):
    """Model status at the next few polls of a recovery.

    A poll after the decision may meet a change of status, where the model
    refuses to give a value, so the polls are probed four at a time, and one
    at a time where four fail.
    """
    for size in (4, 1):
        times = [(start_ns + k * step + n * READ_NS, SC_STATUS + s)
                 for k in range(first, min(first + size, count)) for n, s in enumerate(subcarriers)]
        try:
            return status_probes(case, times, frames)
        except ModelError:
            if size == 1:
                raise
    return None


def judge_recovery(case, result, recovery, lanes, write_at, auto_disabled, control):
    """Expected outcome of a recovery from the model's status at its polls.

    Returns the lane control writes and the new set of lanes the driver disabled.
    """
    unlocked = lanes
    up = 0xF
    for ns, s in recovery.polls:
        value = result.reads[(ns, SC_STATUS + s)][1]
        if value & SC_UP != SC_UP:
            up &= ~(1 << s)
            continue
        up |= 1 << s
        locked = value >> registers.SC_STATUS_LOCKED_LSB & 0xF
        unlocked &= ~(locked << (4 * s))
    recovery.clock_missing = 0xF & ~up & sum(1 << s for _, s in recovery.polls)
    at = write_at
    for lane in range(16):
        bit = 1 << lane
        if not lanes & bit or recovery.clock_missing >> (lane // 4) & 1:
            continue
        if unlocked & bit and not control[lane] & DISABLE:
            control[lane] |= DISABLE
            auto_disabled |= bit
            recovery.disabled |= bit
        elif not unlocked & bit and auto_disabled & bit:
            control[lane] &= ~DISABLE
            auto_disabled &= ~bit
            recovery.enabled |= bit
        else:
            continue
        recovery.writes.append((at + LANDING_NS, LANE_CONTROL + lane, control[lane], True))
        at += WRITE_NS
    return auto_disabled


def driver_bringup():
    # The driver configures the device in place of the setup writes, waits
    # for the commit, serves the interrupt of a lane reset, captures a
    # snapshot, compares check words over one tick interval and reads the
    # counters of lanes 0 and 1, which ends near 680 us when a lane's reads
    # meet a tick and are made again, so the streams run to about 740 us. The
    # snapshot is read back after the streams end, which is faster to
    # simulate.
    length = DRIVER_LENGTH
    subcarriers = [subcarrier((0, 40, 90, 10), 8000, 3, -120),
                   subcarrier((25, 0, 90, 5), 8001, 7, 90, offsets=(1, 0, 3, 2)),
                   subcarrier((0, 0, 30, 90), 8002, 11, 150, inverted=(False, True, False, False)),
                   subcarrier((90, 20, 0, 35), 8003, 14, -200, offsets=(0, 2, 1, 3))]
    at = frame_middle(subcarriers[1], length)
    reset_ns = at(9)
    service_ns = at(21)
    lines = LEAD + 200 + 180 * length
    case = Case("driver_bringup", "power-up, commit, interrupt, check words, counters and snapshot by the driver",
                length, lines, subcarriers, tick_period=TICK_PERIOD, control=AUTO_START | IRQ_ENABLE,
                spi_half_ns=DRIVER_SPI_HALF_NS, actions=[(reset_ns, "reset", ("lane5",))])
    result, (before, after) = predict_sticky(case, [service_ns, at(51)])
    if before != after:
        raise ModelError(f"{case.name}: the sticky bits change during the interrupt service")
    if not before[0] >> 5 & 1:
        raise ModelError(f"{case.name}: the lane reset sets no lock_lost on lane 5")
    commits = result.cores[0].status.commits
    frames_ns = length * 8.0

    case.records = [
        "driver power_up 0 1000",
        driver_line("wait_committed", at(3), "0xF", 400, 0),
        driver_line("service_interrupt", service_ns, *(f"0x{mask:04X}" for mask in before), "0x0", 1),
        driver_line("wait_committed", service_ns + 1000, "0xF", 400, 0),
        driver_line("snapshot_capture", service_ns + 2000, 200, "0xF"),
        driver_line("compare_check_words", service_ns + 3000, "0xFFFF", 1, 1000),
        driver_line("read_counters", service_ns + 4000, "0x3"),
    ]
    # subcarrier 0 runs untouched with no line errors
    last_ns = lines * symbol_ns(subcarriers[0].ppm)
    most_frames = int(last_ns / frames_ns) + 1
    for lane in range(2):
        case.records += [f"counter {lane} {registers.COUNTER_FRAMES} 1 {most_frames}",
                         f"counter {lane} {registers.COUNTER_COMMITS} {commits} {commits}",
                         f"counter {lane} {registers.COUNTER_PAYLOAD_SYMBOLS} 1 {most_frames * (length - 48)}"]
        for index in (registers.COUNTER_SYNC_ERRORS, registers.COUNTER_MISSES, registers.COUNTER_EARLY_SLIPS,
                      registers.COUNTER_LATE_SLIPS, registers.COUNTER_LOSSES, registers.COUNTER_OVERFLOWS,
                      registers.COUNTER_MISMATCHES, registers.COUNTER_CLOCK_LOSSES):
            case.records.append(f"counter {lane} {index} 0 0")
    case.records.append(driver_line("snapshot_read", service_ns + 5000, "0x1"))
    return case


RECOVERY_CYCLE = 16
RECOVERY_RUN_US = 1000


def driver_recovery():
    # Cyclic streams judged after every procedure that can disturb the bus.
    # Lane 7 is disabled and enabled again, subcarrier 2 loses its clock for
    # 96 us with the interrupt served while it is away, and the frame length
    # goes to 1,024, where nothing commits on a line of 512, and back. Every
    # lane carries the tributary of its own number, so a disabled lane's
    # erasures fall in the slot of its number.
    length = DRIVER_LENGTH
    subcarriers = [subcarrier((0, 40, 90, 10), 8100, 2, -90),
                   subcarrier((25, 0, 90, 5), 8101, 6, 60),
                   subcarrier((0, 0, 30, 90), 8102, 9, 150),
                   subcarrier((90, 20, 0, 35), 8103, 13, -150)]
    for sc in subcarriers:
        sc.cycle_frames = RECOVERY_CYCLE
        sc.random_magnitudes = True
    repeat = LEAD + max(lane.skew for sc in subcarriers for lane in sc.lanes)
    lines = repeat + RECOVERY_CYCLE * length
    stop_ns = 260.0e3
    stop = int(stop_ns / symbol_ns(subcarriers[2].ppm))
    clock_stops = {2: [(stop, 12000)]}
    case = Case("driver_recovery", "lane control, disable mask, lost clock and mode change by the driver",
                length, lines, subcarriers, tick_period=TICK_PERIOD, control=AUTO_START | IRQ_ENABLE,
                spi_half_ns=DRIVER_SPI_HALF_NS, repeat=(repeat, RECOVERY_RUN_US),
                clock_stops=clock_stops, check_after_training=4)
    service_ns = stop_ns + 10e3
    recover_ns = stop_ns + 120e3
    service, recovery = recovery_expectations(case, service_ns, recover_ns)
    case.records = [
        "driver power_up 0 1000",
        driver_line("wait_committed", 30e3, "0xF", 400, 0),
        driver_line("arm", 60e3),
        driver_line("set_targets", 70e3, "0x1", 0, 200),
        driver_line("set_lane_control", 100e3, 7, 1, 0, 0),
        driver_line("wait_committed", 110e3, "0x2", 400, 0),
        driver_line("set_disable_mask", 180e3, "0x0"),
        driver_line("wait_committed", 190e3, "0x2", 400, 0),
        f"disturb 0x4 {int(stop_ns)}",
        service,
        recover_record(recover_ns, RECOVERY_TIMEOUT_US, recovery),
        driver_line("change_mode", 500e3, 1024, 100, -1),
        driver_line("change_mode", 620e3, length, 400, 0),
    ]
    return case


RECOVERY_TIMEOUT_US = 400


def recovery_expectations(case, service_ns, recover_ns):
    """The service and recovery of driver_recovery against the model of its repeated streams.

    The model runs the repeated stream up to the end of the recovery with the
    driver's lane control writes and the clearing writes of the service. The
    status reads leave out lock_lost where a clock stops, so that bit comes
    from the cores' own log. Writes that leave the bus as it is (the arm, the
    target write of lane 0) are left out of the model.
    """
    until_ns = recover_ns + 100e3
    lines = int(until_ns / symbol_ns(max(sc.ppm for sc in case.subcarriers))) + 1
    model = Case(case.name, case.title, case.frame_length, lines, case.subcarriers, tick_period=case.tick_period,
                 control=case.control, spi_half_ns=case.spi_half_ns, clock_stops=case.clock_stops)
    writes = [(100e3 + LANDING_NS, LANE_CONTROL + 7, DISABLE, False)]
    writes += [(180e3 + lane * WRITE_NS + LANDING_NS, LANE_CONTROL + lane, 0, False) for lane in range(16)]
    add_driver_writes(model, writes)

    # sticky bits over the service, and the subcarrier status it reads at its end
    # The subcarrier reads follow one clearing write per lane with sticky
    # bits, so they are probed for up to 4 such lanes, before the clock returns.
    probe_end = service_ns + 16 * (READ_NS + WRITE_NS) + 5 * READ_NS
    read_times = [[service_ns + 16 * READ_NS + writes * WRITE_NS + s * READ_NS for s in range(4)]
                  for writes in range(5)]
    probes = [(ns, LANE_STATUS + lane) for ns in (service_ns, probe_end) for lane in range(16)]
    probes += [(ns, SC_STATUS + s) for times in read_times for s, ns in enumerate(times)]
    result = status_probes(model, probes, frames=False)
    masks = [sticky_masks(result, ns) for ns in (service_ns, probe_end)]
    logged = [log_masks(model, result, ns) for ns in (service_ns, probe_end)]
    if masks[0] != masks[1] or logged[0] != logged[1]:
        raise ModelError(f"{case.name}: the sticky bits change during the interrupt service")
    stopped = sum(0xF << (4 * s) for s in case.clock_stops)
    masks = [masks[0][0] | logged[0][0] & stopped] + masks[0][1:]
    sticky_lanes = sum(1 << lane for lane in range(16) if any(mask >> lane & 1 for mask in masks))
    if bin(sticky_lanes).count("1") >= len(read_times):
        raise ModelError(f"{case.name}: the service clears more lanes than its subcarrier reads were probed for")
    values = [result.reads[(ns, SC_STATUS + s)][1] for s, ns in enumerate(read_times[bin(sticky_lanes).count("1")])]
    clock_lost = sum((not value & registers.SC_STATUS_CLOCK_GOOD_MASK) << s for s, value in enumerate(values))
    link_down = sum((not value & registers.SC_STATUS_LINK_READY_MASK) << s for s, value in enumerate(values))
    clears, service_end = service_writes(service_ns, masks)
    add_driver_writes(model, clears)
    after = log_masks(model, status_probes(model, [], frames=False), service_end + 1000.0)
    irq = 0 if any(after) else 1
    service = driver_line("service_interrupt", service_ns, *(f"0x{mask:04X}" for mask in masks),
                          f"0x{clock_lost | link_down << 4:X}", irq)

    # the recovery waits for the clock, then for lock and the commit
    control = [0] * 16
    events = tuple(masks) + (clock_lost, link_down)
    recovery, decision, lanes, result = simulate_recover(model, recover_ns, events, 0, control,
                                                         RECOVERY_TIMEOUT_US, frames=False)
    judge_recovery(model, result, recovery, lanes, decision, 0, control)
    if recovery.writes:
        raise ModelError(f"{case.name}: the model has the recovery write lane controls, which the case leaves out")
    recovery.end_ns = decision + 4 * case.frame_length * SYMBOL_NS
    waiting = {s for _, s in recovery.polls} - {s for s in range(4) if recovery.clock_missing >> s & 1}
    result = status_probes(model, [(recovery.end_ns, SC_STATUS + s) for s in sorted(waiting)], frames=False)
    for s in waiting:
        if result.reads[(recovery.end_ns, SC_STATUS + s)][1] & registers.SC_STATUS_COMMITTED_MASK:
            recovery.relocked |= 1 << s
    return service, recovery


def status_probes(case, times, frames=True):
    """Model status at the given (ns, address) reads, which the written case leaves out."""
    probes = [probe for probe in times if probe not in case.status_reads]
    case.status_reads = case.status_reads + probes
    result = expected(case, build_streams(case), frames=frames)
    case.status_reads = case.status_reads[:len(case.status_reads) - len(probes)]
    return result


def add_driver_writes(case, writes):
    case.driver_writes += writes
    case.actions += [(ns, "write", (address, value)) for ns, address, value, _ in writes]


def service_record(ns, masks, after):
    """A service_interrupt line with the sticky masks it must collect and irq_n after it."""
    irq = 0 if any(after) else 1
    return driver_line("service_interrupt", ns, *(f"0x{mask:04X}" for mask in masks), "0x0", irq)


def recover_record(ns, timeout_us, recovery):
    return driver_line("recover", ns, timeout_us, f"0x{recovery.relocked:X}", f"0x{recovery.clock_missing:X}",
                       f"0x{recovery.disabled:04X}", f"0x{recovery.enabled:04X}", f"0x{recovery.slipped:04X}")


def serve_and_recover(case, service_ns, frame_ns, land_after, auto_disabled, control, timeout_us, last_ns,
                      iterations=None):
    """Service one interrupt and recover through the driver, with every expectation from the model.

    The recovery starts so that its lane control writes land in the middle of
    a frame, away from the reports and frame boundaries whose order they
    would change, at or after land_after frames of frame_ns. Returns the
    records, the recovery, the lanes the driver has disabled and the end of
    the recovery.
    """
    length = case.frame_length
    probe_end = service_ns + 16 * (READ_NS + WRITE_NS) + 5 * READ_NS
    result, (before, after) = predict_sticky(case, [service_ns, probe_end])
    if before != after:
        raise ModelError(f"{case.name}: the sticky bits change during the interrupt service at {service_ns} ns")
    clears, service_end = service_writes(service_ns, before)
    add_driver_writes(case, clears)
    events = tuple(before) + (0, 0)

    # start the recovery where its writes land mid-frame after the service
    _, decision, lanes = recover_timeline(0.0, length, events, auto_disabled, iterations, control)
    frame = land_after
    while frame_ns(frame) - decision - LANDING_NS < service_end + 2000.0:
        frame += 1
    start = frame_ns(frame) - decision - LANDING_NS
    recovery, decision, lanes = recover_timeline(start, length, events, auto_disabled, iterations, control)
    if decision + 16 * WRITE_NS > last_ns:
        raise ModelError(f"{case.name}: the recovery at {start} ns ends after the streams")

    # decide from the model's status at the polls, then check the commit after the writes
    result = status_probes(case, [(ns, SC_STATUS + s) for ns, s in recovery.polls])
    auto_disabled = judge_recovery(case, result, recovery, lanes, decision, auto_disabled, control)
    add_driver_writes(case, recovery.writes)
    landing = recovery.writes[-1][0] if recovery.writes else decision
    recovery.end_ns = landing + 4 * length * SYMBOL_NS
    subcarriers = {s for _, s in recovery.polls} - {s for s in range(4) if recovery.clock_missing >> s & 1}
    result = status_probes(case, [(recovery.end_ns, SC_STATUS + s) for s in sorted(subcarriers)])
    for s in subcarriers:
        if result.reads[(recovery.end_ns, SC_STATUS + s)][1] & registers.SC_STATUS_COMMITTED_MASK:
            recovery.relocked |= 1 << s
    _, cleared = predict_sticky(case, [service_end + 1000.0])
    records = [service_record(service_ns, before, cleared[0]), recover_record(start, timeout_us, recovery)]
    return records, recovery, auto_disabled, recovery.end_ns


DEAD_SLIP_FRAMES = 100
DEAD_SLIP_TIMEOUT_US = 200


def driver_dead_slip():
    # A dead span on lane 6 and a one-symbol drop on lane 13, served and
    # recovered through the driver in traffic. The driver disables lane 6
    # once its relock budget has run out, subcarrier 1 commits with erasures
    # in its slot, and after the lane returns and locks again a second
    # service and recovery enable it. Every lane control write of the driver
    # must land within the host spread of the model's time, and every frame
    # of every subcarrier is judged against the model.
    length = DRIVER_LENGTH
    subcarriers = [subcarrier((0, 40, 90, 10), 8200, 4, -110),
                   subcarrier((30, 0, 90, 60), 8201, 9, 80, offsets=(2, 0, 1, 3)),
                   subcarrier((90, 0, 25, 50), 8202, 13, 170, inverted=(False, False, True, False)),
                   subcarrier((10, 90, 0, 45), 8203, 1, -190, offsets=(1, 3, 0, 2))]
    for sc in subcarriers:
        sc.random_magnitudes = True
    dead_sc, dead_number = 1, 2
    slip_sc, slip_number = 3, 1
    sc_dead, sc_slip = subcarriers[dead_sc], subcarriers[slip_sc]
    at = frame_middle(sc_dead, length)
    sc_slip.lanes[slip_number].slips.append((line_of(sc_slip, slip_number, 12, 200, length), "drop"))
    lines = LEAD + 200 + DEAD_SLIP_FRAMES * length
    case = Case("driver_dead_slip", "dead lane disabled and enabled again and a slip, served and recovered by the driver",
                length, lines, subcarriers, control=AUTO_START | IRQ_ENABLE, spi_half_ns=DRIVER_SPI_HALF_NS,
                host_spread_ns=1000.0)
    case.records = ["driver power_up 0 1000", driver_line("wait_committed", at(3), "0xF", 400, 0)]
    control = [0] * 16
    last_ns = lines * symbol_ns(max(sc.ppm for sc in subcarriers))

    # dead from frame 10, back only after the driver has disabled it
    dead = sc_dead.lanes[dead_number]
    dead.dead.append((line_of(sc_dead, dead_number, 10, 300, length), None, 0))
    records, first, auto_disabled, end = serve_and_recover(case, at(18), at, 40, 0, control, DEAD_SLIP_TIMEOUT_US,
                                                           last_ns)
    back = int(math.ceil((first.writes[-1][0] - at(0)) / (length * symbol_ns(sc_dead.ppm)))) + 6
    dead.dead[0] = (dead.dead[0][0], line_of(sc_dead, dead_number, back, 300, length), 0)
    case.records += records

    # a later service finds the lane locked again and enables it
    second_service = max(at(back + 8), end + 2000.0)
    records, second, auto_disabled, end = serve_and_recover(case, second_service, at, back + 20, auto_disabled,
                                                            control, DEAD_SLIP_TIMEOUT_US, last_ns, iterations=0)
    case.records += records
    if not (first.disabled == 1 << (4 * dead_sc + dead_number) and second.enabled == first.disabled
            and not second.disabled and not first.enabled and first.slipped == 1 << (4 * slip_sc + slip_number) and first.relocked and second.relocked):
        raise ModelError(f"{case.name}: the model does not disable and enable lane {4 * dead_sc + dead_number} "
                         f"and report the slip of lane {4 * slip_sc + slip_number}")
    if end > last_ns - 8 * length * SYMBOL_NS:
        raise ModelError(f"{case.name}: the second recovery ends {end} ns, too close to the end of the streams")
    case.check = partial(check_dead_slip, untouched=(0, 2), slipped=slip_sc)
    return case


def check_dead_slip(case, result, untouched, slipped):
    """The untouched subcarriers send every frame clean, the slipped one loses none.

    The frame that the end of the streams cuts is left out.
    """
    for s in untouched + (slipped,):
        frames = result.frames[s]
        if frames and frames[-1].cut:
            frames = frames[:-1]
        counts = [frame.mfc for frame in frames]
        if any(frame.cut for frame in frames) or any((b - a) % 16 != 1 for a, b in zip(counts, counts[1:])):
            raise ModelError(f"{case.name}: subcarrier {s} drops or cuts a frame")
        errors = sum(frame.err for frame in frames)
        if errors != (1 if s == slipped else 0):
            raise ModelError(f"{case.name}: subcarrier {s} sends {errors} frames with out_err")


COUNTERS_START_NS = 300e3
COUNTERS_RUN_US = 3000
COUNTERS_FRAMES = 40
EVENT_COUNTERS = {registers.COUNTER_EARLY_SLIPS: "early", registers.COUNTER_LATE_SLIPS: "late",
                  registers.COUNTER_MISSES: "miss", registers.COUNTER_LOSSES: "loss"}


def driver_counters():
    # tineola_read_counters on all 16 lanes at the shortest tick period. One
    # lane's counters and check words take 17 reads (61 us at 16 MHz SCLK),
    # about half a tick interval, so many lanes are read again after the next
    # tick. Every counter is judged against the model, and the tick label and
    # check words of every lane against each other. The cyclic streams carry
    # no error, so the counts of events are those of the acquisition.
    length = DRIVER_LENGTH
    subcarriers = [subcarrier((0, 40, 90, 10), 8300, 3, -140),
                   subcarrier((25, 0, 90, 5), 8301, 7, 110, offsets=(1, 0, 3, 2)),
                   subcarrier((0, 0, 30, 90), 8302, 11, 60, inverted=(False, True, False, False)),
                   subcarrier((90, 20, 0, 35), 8303, 14, -190, offsets=(0, 2, 1, 3))]
    for sc in subcarriers:
        sc.cycle_frames = RECOVERY_CYCLE
        sc.random_magnitudes = True
    repeat = LEAD + max(lane.skew for sc in subcarriers for lane in sc.lanes)
    lines = repeat + RECOVERY_CYCLE * length
    case = Case("driver_counters", "counters, tick labels and check words of all 16 lanes by the driver",
                length, lines, subcarriers, tick_period=TICK_PERIOD, control=AUTO_START | IRQ_ENABLE,
                spi_half_ns=DRIVER_SPI_HALF_NS, repeat=(repeat, COUNTERS_RUN_US), check_after_training=4)
    case.records = ["release_only",
                    "driver power_up 0 1000",
                    driver_line("wait_committed", 30e3, "0xF", 400, 0),
                    driver_line("read_counters", COUNTERS_START_NS, "0xFFFF"),
                    "counter_checks 0xFFFF"]
    case.records += counter_expectations(case, COUNTERS_START_NS, 1000.0 * COUNTERS_RUN_US)
    return case


def counter_expectations(case, start_ns, end_ns):
    """Counter lines of every lane from the model of the first frames of the repeated streams.

    Event counts are the model's over those frames, and the streams repeat
    without error after them. The frame and payload symbol counters are
    bounded by the frames in lock from one tick period before the read to
    the end of the run.
    """
    lines = case.lines - RECOVERY_CYCLE * case.frame_length + COUNTERS_FRAMES * case.frame_length
    model = Case(case.name, case.title, case.frame_length, lines, case.subcarriers, tick_period=case.tick_period,
                 control=case.control, spi_half_ns=case.spi_half_ns)
    result = status_probes(model, [], frames=False)
    tick_ns = TICK_NS
    payload = case.frame_length - 48
    records = []
    for index, sc in enumerate(case.subcarriers):
        period = symbol_ns(sc.ppm)
        frame_ns = case.frame_length * period
        core = result.cores[index]
        for number in range(4):
            lane = 4 * index + number
            track = result.tracks[lane]
            kinds = [decision.kind for decision in track.decisions]
            if "lock" not in kinds or kinds.count("loss"):
                raise ModelError(f"{case.name}: lane {lane} does not lock once and hold lock in the model")
            locked = next(d.time for d in track.decisions if d.kind == "lock") * period
            modelled = model.lines * period
            if track.decisions[-1].time * period < modelled - 2 * frame_ns:
                raise ModelError(f"{case.name}: lane {lane} has no steady lock at the end of the modelled frames")
            low = max(0, int((start_ns - tick_ns - locked) / frame_ns) - 1)
            high = int((end_ns - locked) / frame_ns) + 2
            errors = sum(report.errors for report in track.reports)
            mismatches = sum(1 for _, item, bit in core.sticky if item == number and bit == MISMATCH)
            exact = {registers.COUNTER_SYNC_ERRORS: errors, registers.COUNTER_COMMITS: core.status.commits,
                     registers.COUNTER_OVERFLOWS: 0, registers.COUNTER_MISMATCHES: mismatches,
                     registers.COUNTER_CLOCK_LOSSES: len(case.clock_stops.get(index, []))}
            exact.update({counter: kinds.count(kind) for counter, kind in EVENT_COUNTERS.items()})
            records.append(f"counter {lane} {registers.COUNTER_FRAMES} {low} {high}")
            records.append(f"counter {lane} {registers.COUNTER_PAYLOAD_SYMBOLS} {max(0, low - 2) * payload} "
                           f"{high * payload}")
            records += [f"counter {lane} {counter} {value} {value}" for counter, value in sorted(exact.items())]
    return records


DRIVER_CASES = [driver_bringup, driver_recovery, driver_dead_slip, driver_counters]


# The case writer imports this module at its end, so its names come last
from functools import partial  # noqa: E402

from .cases import (AUTO_START, DISABLE, IRQ_ENABLE, LANE_CONTROL, LANE_STATUS, LEAD, SC_STATUS, Case,  # noqa: E402
                    frame_middle, line_of, subcarrier)
from .core import MISMATCH  # noqa: E402
from .receiver import SYMBOL_NS  # noqa: E402
