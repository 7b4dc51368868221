# RTL cases of the host driver procedures

from . import registers
from .core import ModelError
from .receiver import build_streams, expected, symbol_ns

DRIVER_LENGTH = 512
# 16 MHz SCLK, as in the walk cases, to keep the SPI traffic of the driver short
DRIVER_SPI_HALF_NS = 31
TICK_PERIOD = registers.TICK_PERIOD_VALUE_MIN
TICK_NS = TICK_PERIOD * 1000.0 / 130
STICKY_FIELDS = (registers.LANE_STATUS_LOCK_LOST_MASK, registers.LANE_STATUS_SLIP_MASK,
                 registers.LANE_STATUS_MISMATCH_MASK, registers.LANE_STATUS_OVERFLOW_MASK)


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


def driver_bringup():
    # The driver configures the device in place of the setup writes, waits
    # for the commit, serves the interrupt of a lane reset, captures a
    # snapshot, compares check words over one tick interval and reads the
    # counters of lanes 0 and 1. The 22 counter reads must fit in one tick
    # period (126 us), or the consistent read never ends. The snapshot is
    # read back after the streams end, which is faster to simulate.
    length = DRIVER_LENGTH
    subcarriers = [subcarrier((0, 40, 90, 10), 8000, 3, -120),
                   subcarrier((25, 0, 90, 5), 8001, 7, 90, offsets=(1, 0, 3, 2)),
                   subcarrier((0, 0, 30, 90), 8002, 11, 150, inverted=(False, True, False, False)),
                   subcarrier((90, 20, 0, 35), 8003, 14, -200, offsets=(0, 2, 1, 3))]
    at = frame_middle(subcarriers[1], length)
    reset_ns = at(9)
    service_ns = at(21)
    lines = LEAD + 200 + 120 * length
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
    case = Case("driver_recovery", "lane control, disable mask, lost clock and mode change by the driver",
                length, lines, subcarriers, tick_period=TICK_PERIOD, control=AUTO_START | IRQ_ENABLE,
                spi_half_ns=DRIVER_SPI_HALF_NS, repeat=(repeat, RECOVERY_RUN_US),
                clock_stops={2: [(stop, 12000)]}, check_after_training=4)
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
        driver_line("service_interrupt", stop_ns + 10e3, "0x0F00", "0x0", "0x0", "0x0", "0x44", -1),
        driver_line("recover", stop_ns + 120e3, 400, "0x4", 0, 0, 0, 0),
        driver_line("change_mode", 500e3, 1024, 100, -1),
        driver_line("change_mode", 620e3, length, 400, 0),
    ]
    return case


DRIVER_CASES = [driver_bringup, driver_recovery]


# The case writer imports this module at its end, so its names come last
from .cases import AUTO_START, IRQ_ENABLE, LANE_STATUS, LEAD, Case, frame_middle, subcarrier  # noqa: E402
