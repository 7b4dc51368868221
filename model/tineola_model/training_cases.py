# Eye training cases of the host driver

import numpy as np

from . import registers
from .core import ModelError
from .eye import (BOUNDED, NOT_TRAINED, ONE_ZONE, TAP_PS, clear_runs, gaps, lane_window, one_zone_side,
                  placed, reading, scan_zone, sign_centre, sign_crosses_first, sign_edge_target)
from .frame import COUNT_CODES, SYNC_BITS, decode_count, decode_id
from .lanes import lane_eye, serial_bits, tributary_soft

DISABLE = registers.LANE_CONTROL_DISABLE_MASK
RULE_NAMES = {NOT_TRAINED: "not trained", BOUNDED: "bounded", ONE_ZONE: "one zone"}

# The driver steps all 16 lanes in lock step at about 0.7 ms a reading, so
# the training takes some 30 ms. The run is an upper bound, and the
# testbench stops once every subcarrier is judged.
DRIVER_RUN_US = 60000
SCAN_LENGTH = 4096
SCAN_QUALIFY = 400
SCAN_RUN_US = 20000
SHORT_LENGTH = 512


def skew_of(centre):
    """lane_skew_ps that puts the lane's eye centre at this offset."""
    return -TAP_PS * centre


def lane_subcarrier(centres, jitters, bit_offsets, seed, ppm=0, duty_ps=0, ber=0.0, symbol_skews=(0, 0, 0, 0)):
    sc = base.subcarrier(symbol_skews, seed, 0, ppm, ber, bit_offsets)
    for lane, centre, jitter in zip(sc.lanes, centres, jitters):
        lane.skew_ps, lane.jitter_ps = skew_of(centre), jitter
    sc.duty_ps = duty_ps
    sc.cycle_frames = base.TRAIN_CYCLE
    sc.random_magnitudes = not ber
    return sc


def cyclic_case(name, title, subcarriers, seed, length, run_us, **settings):
    repeat = base.LEAD + max(lane.skew for sc in subcarriers for lane in sc.lanes)
    lines = repeat + base.TRAIN_CYCLE * length
    return base.Case(name, title, length, lines, subcarriers, tick_period=16384, repeat=(repeat, run_us),
                     jitter_seed=seed, check_after_training=base.TRAIN_FRAMES,
                     spi_half_ns=base.TRAIN_SPI_HALF_NS, **settings)


def driver_training_case(name, title, subcarriers, seed, dead=(), actions=()):
    """Every lane trained by the driver, each with the window and rule that its eye gives."""
    lane_control = {lane: DISABLE for lane in dead}
    case = cyclic_case(name, title, subcarriers, seed, SHORT_LENGTH, DRIVER_RUN_US, lane_control=lane_control,
                       actions=list(actions), train=(0xFFFF, base.TRAIN_START_NS))
    for index, sc in enumerate(subcarriers):
        for number, lane in enumerate(sc.lanes):
            number += 4 * index
            if number in dead:
                lane.dead.append((0, None, 0))
                case.trained_rules[number] = NOT_TRAINED
                continue
            rule, window = lane_window(lane_eye(sc, lane), bit_offset=lane.bit_offset)
            if rule == NOT_TRAINED:
                raise ModelError(f"{name}: lane {number} cannot be trained")
            case.trained_rules[number] = rule
            case.trained_windows[number] = window
    return case


def check_rules(case):
    """Refuse rules and windows that the lanes' eyes no longer give."""
    for lane, eye, bit_offset in base.lane_eyes(case):
        if case.trained_rules.get(lane) == NOT_TRAINED:
            continue
        rule, window = lane_window(eye, bit_offset=bit_offset)
        if (rule, window) != (case.trained_rules.get(lane), case.trained_windows.get(lane)):
            raise ModelError(f"{case.name}: lane {lane} has the {RULE_NAMES[rule]} rule and window {window} "
                             "from its eye, not the case's")
        # keep the zone above a bounded run whole, so the driver sees both of its edges
        found = clear_runs(eye)
        if rule == BOUNDED and placed(found, eye, bit_offset)[0] == found[-1]:
            raise ModelError(f"{case.name}: the zone above lane {lane}'s run is cut by the end of the range")


def live_lanes(case):
    return [(lane, eye, bit_offset) for lane, eye, bit_offset in base.lane_eyes(case)
            if case.trained_rules.get(lane) != NOT_TRAINED]


def report_lanes(case):
    for lane, eye, bit_offset in base.lane_eyes(case):
        rule = case.trained_rules.get(lane)
        if rule == NOT_TRAINED:
            print(f"  lane {lane}: dead, not trained at target 0", flush=True)
            continue
        low, high = case.trained_windows[lane]
        text = f"  lane {lane}: centre {-eye.skew_ps / TAP_PS:+.0f}, {RULE_NAMES[rule]}, window {low} to {high}"
        if rule == ONE_ZONE:
            zone = gaps(clear_runs(eye))[0]
            order = "sign edge first" if sign_crosses_first(eye, bit_offset, zone) else "other edge first"
            text += f", zone {zone[0]} to {zone[1]}, {order}"
        print(text, flush=True)


def other_edge_first(case):
    """One-zone lanes whose zone the other edge crosses first, from a moved falling edge."""
    chosen = []
    for lane, eye, bit_offset in live_lanes(case):
        if case.trained_rules[lane] == ONE_ZONE and eye.duty_ps:
            if not sign_crosses_first(eye, bit_offset, gaps(clear_runs(eye))[0]):
                chosen.append(lane)
    return chosen


def check_sign_edge_caught(case):
    """Refuse a case in which training on the sign edge alone would land every lane in its window.

    A one-zone lane whose other edge crosses first shows only a crossing of
    no width, so a driver that ignores the duty offset centres the sign edge
    alone. A bounded lane trained on the sign edge takes the centre of the
    widest run in which the sign bits lock.
    """
    caught = []
    for lane, eye, bit_offset in live_lanes(case):
        low, high = case.trained_windows[lane]
        if case.trained_rules[lane] == ONE_ZONE:
            if lane not in other_edge_first(case):
                continue
            target = sign_edge_target(eye, bit_offset, one_zone_side(eye)[0])
        else:
            target = sign_centre(eye, bit_offset)
        if not low <= target <= high:
            print(f"  lane {lane}: the sign edge alone sets {target}, outside {low} to {high}", flush=True)
            caught.append(lane)
    if not caught:
        raise ModelError(f"{case.name}: the sign edge alone trains every lane inside its window")


def check_dead_lanes(case):
    """A lane disabled for being dead must hold no sync words a frame apart, so it reads closed at every tap."""
    length = case.frame_length
    for index, sc in enumerate(case.subcarriers):
        for number, lane in enumerate(sc.lanes):
            if not case.lane_control.get(4 * index + number, 0) & DISABLE:
                continue
            streams = base.build_streams(case)[index]
            bits = serial_bits(streams[number][:case.lines], lane.bit_offset)
            for rotation in range(4):
                hard = bits[rotation::4][:case.lines]
                window = np.lib.stride_tricks.sliding_window_view(hard, 32)
                errors = (window != SYNC_BITS).sum(axis=1)
                hits = set(np.flatnonzero((errors <= 5) | (errors >= 27)).tolist())
                if any(hit + length in hits for hit in hits):
                    raise ModelError(f"{case.name}: dead lane {4 * index + number} holds sync words a frame apart")


def check_clean_overhead(case):
    """Refuse a cyclic stream with a miss, a bad ID or a bad count anywhere in its period.

    The period repeats, so such a frame would carry out_err in every pass.
    """
    length = case.frame_length
    for index, sc in enumerate(case.subcarriers):
        soft = tributary_soft(sc, index, length, case.lines)
        worst = 0
        for ident in range(4):
            hard = (soft[ident] >> 3).reshape(-1, length)
            for frame, row in enumerate(hard):
                errors = int((row[:32] != SYNC_BITS).sum())
                field = int("".join(str(b) for b in row[32:40]), 2)
                count = int("".join(str(b) for b in row[40:48]), 2)
                good_count = COUNT_CODES[(sc.first_mfc + frame) % base.COUNT_MODULUS]
                if errors > 5 or decode_id(field) != ident or decode_count(count) != decode_count(good_count):
                    raise ModelError(f"{case.name}: frame {frame} of tributary {ident} on subcarrier {index} "
                                     f"has {errors} sync errors, ID 0x{field:02X}, count 0x{count:02X}")
                worst = max(worst, errors)
        print(f"  sc{index}: every overhead of the period clean, at most {worst} sync errors", flush=True)


# a front end that centres its clock

def train_centred():
    # Eye centres run over the band that the bounded rule alone cannot
    # train, -11 to +30 taps. Subcarriers 1 and 3 move their falling edges
    # by 520 and 150 ps, and lanes 4 and 12, centred above the band, show
    # both crossings for the driver to measure that. Subcarrier 2 moves them
    # by -100 ps with no such lane, and its lane 10 is dead.
    centres = [(-11, 4, 9, 30), (38, 14, 19, 24), (16, 21, 0, 27), (40, 7, 12, 18)]
    jitters = [(150, 200, 150, 400), (150, 150, 200, 150), (150, 200, 150, 150), (200, 150, 150, 250)]
    offsets = [(0, 1, 2, 3), (2, 0, 1, 3), (0, 1, 2, 3), (1, 0, 3, 2)]
    duties = (0, 520, -100, 150)
    symbol_skews = [(0, 30, 60, 10), (45, 0, 20, 75), (10, 0, 0, 50), (0, 85, 25, 40)]
    subcarriers = [lane_subcarrier(centres[s], jitters[s], offsets[s], 7000 + s, (-80, 100, 40, -150)[s],
                                   duties[s], symbol_skews=symbol_skews[s]) for s in range(4)]
    case = driver_training_case("train_centred", "a front end that centres its clock, one-zone lanes and a dead lane",
                                subcarriers, 21, dead=(10,))
    case.check = check_train_centred
    return case


def check_train_centred(case, result):
    check_rules(case)
    report_lanes(case)
    rules = case.trained_rules
    if sorted(set(rules.values())) != [NOT_TRAINED, BOUNDED, ONE_ZONE]:
        raise ModelError(f"{case.name}: the lanes do not cover every rule")
    centres = [-eye.skew_ps / TAP_PS for lane, eye, _ in live_lanes(case)]
    if min(centres) != -11 or 30 not in centres:
        raise ModelError(f"{case.name}: the eye centres do not reach both ends of -11 to +30")
    one_zone = [lane for lane, rule in rules.items() if rule == ONE_ZONE]
    other = other_edge_first(case)
    if not other or not set(one_zone) - set(other):
        raise ModelError(f"{case.name}: the one-zone lanes do not show both edge orders")
    dead = [lane for lane, rule in rules.items() if rule == NOT_TRAINED]
    for lane in dead:
        if not any(rules[4 * (lane // 4) + k] != NOT_TRAINED for k in range(4)):
            raise ModelError(f"{case.name}: dead lane {lane} has no trained neighbour")
    check_dead_lanes(case)
    check_sign_edge_caught(case)


# every lane at the acceptance bit error ratio

def train_ber():
    # Subcarriers 1 and 2 move their falling edges by 520 and -200 ps, and
    # every subcarrier has lanes on both rules. The seeds give a period in
    # which no overhead misses, because a miss would repeat in every pass.
    centres = [(-9, 20, 50, 11), (3, 15, 22, 45), (46, 17, 25, 8), (55, 28, 13, -11)]
    jitters = [(150, 150, 200, 150), (150, 150, 150, 200), (200, 150, 150, 150), (150, 250, 150, 200)]
    offsets = [(0, 3, 1, 2), (1, 0, 1, 2), (3, 0, 1, 2), (2, 1, 0, 3)]
    duties = (0, 520, -200, 0)
    seeds = (7113, 7120, 7141, 7168)
    symbol_skews = [(20, 0, 35, 5), (0, 60, 15, 30), (70, 10, 0, 25), (5, 50, 0, 90)]
    subcarriers = [lane_subcarrier(centres[s], jitters[s], offsets[s], seeds[s], (60, -120, 180, 0)[s], duties[s],
                                   base.BER, symbol_skews[s]) for s in range(4)]
    case = driver_training_case("train_ber", "every lane trained at a bit error ratio of 3e-2", subcarriers, 22)
    case.check = check_train_ber
    return case


def check_train_ber(case, result):
    check_rules(case)
    report_lanes(case)
    if any(sc.ber != base.BER for sc in case.subcarriers):
        raise ModelError(f"{case.name}: a subcarrier is not at {base.BER}")
    for index in range(4):
        rules = {case.trained_rules[4 * index + k] for k in range(4)}
        if rules != {BOUNDED, ONE_ZONE}:
            raise ModelError(f"{case.name}: subcarrier {index} does not have lanes on both rules")
    if not other_edge_first(case):
        raise ModelError(f"{case.name}: no one-zone lane has its other edge crossing first")
    check_clean_overhead(case)
    check_sign_edge_caught(case)


# a core reset inside a reading

CORE_RESETS_NS = (2.1e6, 4.7e6, 7.3e6)


def train_core_reset():
    # Three core resets land in the coarse scan, when every lane is read in
    # each step. A reset before the reading clears CORE_STATUS.reset_seen is
    # not seen, so three are placed for at least one to void a reading.
    centres = [(-10, 45, 12, 60), (38, 33, 66, 20), (52, 26, -11, 70), (8, 58, 42, -8)]
    jitters = [(150, 200, 250, 150), (200, 150, 150, 300), (150, 150, 200, 250), (250, 150, 200, 150)]
    offsets = [(1, 0, 3, 2), (0, 2, 1, 3), (3, 1, 0, 2), (2, 3, 1, 0)]
    symbol_skews = [(0, 25, 50, 75), (10, 0, 40, 20), (60, 30, 0, 15), (0, 5, 95, 45)]
    subcarriers = [lane_subcarrier(centres[s], jitters[s], offsets[s], 7200 + s, (0, 90, -60, 150)[s],
                                   (0, 100, 0, -150)[s], symbol_skews=symbol_skews[s]) for s in range(4)]
    actions = [(ns, "reset", ("core",)) for ns in CORE_RESETS_NS]
    case = driver_training_case("train_core_reset", "core resets inside training readings", subcarriers, 23,
                                actions=actions)
    case.voided_min = {lane: 1 for lane in range(16)}
    case.check = check_train_core_reset
    return case


def check_train_core_reset(case, result):
    check_rules(case)
    report_lanes(case)
    start = case.train[1]
    if not all(start + 1.0e6 < ns < start + 10.0e6 for ns, kind, _ in case.actions if kind == "reset"):
        raise ModelError(f"{case.name}: a core reset falls outside the coarse scan")
    if len([kind for _, kind, _ in case.actions if kind == "reset"]) < 3:
        raise ModelError(f"{case.name}: fewer than three core resets")


# a partial scan at 4,096 symbols

SCANNED = {1: (4, 150), 6: (4, 100), 11: (4, 100), 12: (5, 150)}


def train_4096():
    # Lanes 1, 6, 11 and 12 are scanned across the zone above their eye
    # centres. Subcarrier 2 moves its falling edges by 50 ps, and lane 11's
    # sign edge crosses first, so it reads closed over both edges' zones.
    # Every lane sits at its eye centre before and after the scan.
    centres = [[-3, 0, 10, 15], [20, -6, 0, 8], [12, 2, -9, 5], [0, 18, -5, 25]]
    jitters = [[150, 0, 200, 150], [200, 150, 0, 150], [150, 150, 200, 0], [0, 150, 250, 200]]
    for lane, (centre, jitter) in SCANNED.items():
        centres[lane // 4][lane % 4], jitters[lane // 4][lane % 4] = centre, jitter
    offsets = [(2, 0, 1, 3), (1, 2, 0, 3), (0, 3, 1, 2), (3, 1, 2, 0)]
    symbol_skews = [(0, 15, 30, 45), (20, 0, 10, 5), (35, 10, 0, 20), (0, 40, 5, 25)]
    subcarriers = [lane_subcarrier(centres[s], jitters[s], offsets[s], 7300 + s, (-40, 110, 0, -170)[s],
                                   (0, 0, 50, 0)[s], symbol_skews=symbol_skews[s]) for s in range(4)]
    targets = {4 * s + k: centres[s][k] for s in range(4) for k in range(4)}
    case = cyclic_case("train_4096", "a partial scan across one zone crossing at 4,096 symbols", subcarriers, 24,
                       SCAN_LENGTH, SCAN_RUN_US, qualify=SCAN_QUALIFY,
                       delay_targets={lane: target for lane, target in targets.items() if target})
    low, high = scan_range(case)
    case.scan = (sum(1 << lane for lane in SCANNED), low, high, base.TRAIN_START_NS)
    for lane, eye, bit_offset in base.lane_eyes(case):
        if lane in SCANNED:
            case.scan_zones[lane] = scan_zone(eye, bit_offset, low, high)
    case.check = check_train_4096
    return case


def scan_range(case):
    """Fewest taps that hold every scanned lane's closed run and the spread of its ends, with an open tap below."""
    firsts, lasts = [], []
    for lane, eye, bit_offset in base.lane_eyes(case):
        if lane in SCANNED:
            closed = [offset for offset in range(0, 80) if not reading(eye, offset, bit_offset)]
            firsts.append(min(closed))
            lasts.append(max(closed))
    return min(firsts) - 2, max(lasts) + 2


def check_train_4096(case, result):
    if case.frame_length != SCAN_LENGTH or case.qualify != SCAN_QUALIFY:
        raise ModelError(f"{case.name}: not at {SCAN_LENGTH} symbols with QUALIFY_TIME {SCAN_QUALIFY}")
    mask, low, high, _ = case.scan
    for lane, eye, bit_offset in base.lane_eyes(case):
        target = case.delay_targets.get(lane, 0)
        if not eye.clear(target, 500):
            raise ModelError(f"{case.name}: lane {lane} is not 500 ps clear at its target {target}")
        if not mask >> lane & 1:
            continue
        enter_low, enter_high, leave_low, leave_high = case.scan_zones[lane]
        for offset in range(low, high + 1):
            if (offset < enter_low or offset > leave_high) and not eye.sign_open(offset, bit_offset):
                raise ModelError(f"{case.name}: lane {lane} reads closed at {offset}, outside its zone")
        if not all(not reading(eye, offset, bit_offset) for offset in range(enter_high, leave_low)):
            raise ModelError(f"{case.name}: lane {lane} reads open inside its zone")
        print(f"  lane {lane}: scan from {low} to {high}, enters its zone at {enter_low} to {enter_high}, "
              f"leaves at {leave_low} to {leave_high}", flush=True)
    print(f"  {high - low + 1} readings, about {scan_estimate_ms(case):.1f} ms of simulated time", flush=True)


def scan_estimate_ms(case):
    """Simulated time from the start of the scan to the last frame judged, at the longest reading."""
    loss = 5
    frame_us = case.frame_length * 8 / 1000
    mask, low, high, _ = case.scan
    lanes = bin(mask).count("1")
    transfers = 9 * lanes + 6
    reading_us = (2 * loss + 9) * frame_us + 6 * transfers
    judged_us = (base.RELOCK_FRAMES + 2 * case.check_after_training) * frame_us
    return ((high - low + 1) * reading_us + judged_us) / 1000


# imported last, because the case list of cases.py takes the cases above
from . import cases as base  # noqa: E402
