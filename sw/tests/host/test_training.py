# Delay training by the driver against emulated eyes

import math
import random

import pytest

from tineola_model import registers as regs

from emulator import LANES
from geometry import (FALLING, OFFSET_HIGH, OFFSET_LOW, RISING, RULE_BOUNDED, RULE_NOT_TRAINED, RULE_ONE_ZONE,
                      TAP_CLOSED, LaneEye, best_offset, centred, crossings, expected_rules, offsets, rotation,
                      tap_state, window)

RULE_NAMES = {RULE_NOT_TRAINED: "not trained", RULE_BOUNDED: "bounded", RULE_ONE_ZONE: "one zone"}
ONE_ZONE_CENTRES = [-11, -8, -4, 0, 4, 8, 12, 16, 20, 24, 27, 30]


def describe(eye, bit_offset):
    if eye.dead:
        return "dead"
    return (f"skew {eye.skew_ps:.0f} duty {eye.duty_ps:.0f} jitter {eye.jitter_ps:.0f} tap {eye.tap_ps:.2f} ps, "
            f"bit offset {bit_offset}")


def next_transition(eye, edge, above):
    """First offset above a tap, fractional, at which an edge samples the middle of a bit transition."""
    base = (eye.sample(edge, 0) + 1000) / eye.tap_ps
    step = 2000 / eye.tap_ps
    return base - step * math.floor((base - above) / step)


def edge_order(eye, bit_offset):
    """For every crossing with an open tap below it, whether the edge carrying the sign there crosses first."""
    states = [tap_state(eye, offset, bit_offset) for offset in offsets()]
    orders = []
    for zone in crossings(states):
        below = zone.first - 1
        if below < OFFSET_LOW or zone.last >= OFFSET_HIGH:
            continue
        sign = rotation(eye, below, bit_offset) % 2
        transitions = {edge: next_transition(eye, edge, zone.first - 1000 / eye.tap_ps) for edge in (RISING, FALLING)}
        first = min(transitions, key=transitions.get)
        orders.append("sign first" if first == sign else "other first")
    return orders


def judge(device, training, lanes=range(LANES), rules=None):
    """Every lane's target in its window and its rule one that its readings allow."""
    failures = []
    for lane in lanes:
        result = training.lane[lane]
        emulated = device.lanes[lane]
        eye, bit_offset = emulated.eye, emulated.bit_offset
        allowed = rules[lane] if rules and lane in rules else expected_rules(eye, bit_offset)
        taps = window(eye)
        print(f"training lane {lane}: target {result.target} rule {result.rule} margin {result.margin} "
              f"readings {result.readings} voided {result.voided}", flush=True)
        where = f"lane {lane} ({describe(eye, bit_offset)})"
        if result.rule not in allowed:
            failures.append(f"{where}: rule {RULE_NAMES.get(result.rule, result.rule)}, expected "
                            f"{' or '.join(RULE_NAMES[rule] for rule in allowed)}")
        if result.rule == RULE_NOT_TRAINED:
            if result.target != 0:
                failures.append(f"{where}: not trained with target {result.target}, not 0")
        elif not result.low_end <= result.target <= result.high_end:
            failures.append(f"{where}: target {result.target} outside its reported run {result.low_end}.."
                            f"{result.high_end}")
        elif result.target not in taps:
            failures.append(f"{where}: target {result.target} outside the window "
                            f"{format_taps(taps)} (best clearance at {best_offset(eye)})")
        if emulated.final[0] != result.target and result.rule != RULE_NOT_TRAINED:
            failures.append(f"{where}: DELAY_TRIM applies {emulated.final[0]}, reported target {result.target}")
    return failures


def report(failures):
    if failures:
        pytest.fail("\n".join(failures), pytrace=False)


def format_taps(taps):
    if not taps:
        return "(none)"
    ordered = sorted(taps)
    runs, start = [], ordered[0]
    for previous, tap in zip(ordered, ordered[1:] + [None]):
        if tap != previous + 1:
            runs.append(f"{start}..{previous}")
            start = tap
    return " ".join(runs)


def train(bring_up, eyes, bit_offsets, mask=0xFFFF, frame_length=6144, setup=None, loss_frames=5, **options):
    device, driver = bring_up(eyes, bit_offsets, frame_length=frame_length, loss_frames=loss_frames, **options)
    if setup:
        setup(device)
    start = device.now
    status, training = driver.train(mask)
    print(f"training: status {status}, {training.steps} steps, {(device.now - start) / 1e6:.1f} ms simulated, "
          f"{device.accesses} accesses, bit {training.bit_taps} taps (measured {training.bit_measured}), "
          f"duty mask {training.duty_measured:#x} taps {list(training.duty_taps)}", flush=True)
    return device, status, training


def reference_lane(duty_ps, jitter_ps, random_source, tap_ps=25.0):
    """A lane with both edges' zones inside the range, from which the driver measures the duty offset."""
    return centred(random_source.uniform(50, 55), duty_ps, jitter_ps, tap_ps)


# bounded rule

@pytest.mark.parametrize("seed", range(11, 17))
def test_bounded_eyes(bring_up, seed):
    source = random.Random(seed)
    eyes, bit_offsets = [], []
    for subcarrier in range(4):
        duty = source.choice([-1, 1]) * source.uniform(0, 500)
        for k in range(4):
            jitter = source.uniform(100, 300)
            eyes.append(centred(source.uniform(45, 60), duty, jitter))
            bit_offsets.append(source.randrange(4))
    device, status, training = train(bring_up, eyes, bit_offsets)
    assert status == 0
    rules = {lane: [RULE_BOUNDED] for lane in range(LANES)}
    assert all(expected_rules(eye, offset) == [RULE_BOUNDED] for eye, offset in zip(eyes, bit_offsets))
    report(judge(device, training, rules=rules))


@pytest.mark.parametrize("jitter_ps,duty_ps", [(450, 420), (450, -420), (600, 500)])
def test_bounded_duty_just_inside_the_zone(bring_up, jitter_ps, duty_ps):
    eyes = [centred(44 + 4 * k, duty_ps, jitter_ps) for _ in range(4) for k in range(4)]
    bit_offsets = [(k + subcarrier) % 4 for subcarrier in range(4) for k in range(4)]
    device, status, training = train(bring_up, eyes, bit_offsets, frame_length=1024)
    assert status == 0
    report(judge(device, training))


# one-zone rule for a centred front end

def one_zone_band(duty_ps, jitter_ps):
    """Centres at which a lane of either bit offset parity has one zone and no run bounded by a placed zone."""
    return [centre for centre in range(-11, 31)
            if all(expected_rules(centred(centre, duty_ps, jitter_ps), parity) == [RULE_ONE_ZONE]
                   for parity in (0, 1))]


@pytest.mark.parametrize("duty_ps", [-500, -150, 150, 500])
def test_one_zone_centred(bring_up, duty_ps):
    # A duty offset of 150 ps against zones of 300 ps is smaller than the zone, and one of 500 ps against
    # zones of 150 ps larger. The ends of the centred band are always among the centres, and most lanes
    # sit where only the one-zone rule applies.
    source = random.Random(duty_ps)
    jitter = 300 if abs(duty_ps) < 300 else 150
    band = one_zone_band(duty_ps, jitter)
    centres = [-11, 30] + [source.uniform(band[0], band[-1]) for _ in range(10)]
    eyes, bit_offsets, orders = [], [], set()
    for subcarrier in range(4):
        eyes.append(reference_lane(duty_ps, jitter, source))
        bit_offsets.append(subcarrier % 4)
        for k in range(3):
            eyes.append(centred(centres.pop(source.randrange(len(centres))), duty_ps, jitter))
            bit_offsets.append((subcarrier + k) % 2)
    for lane in range(LANES):
        if lane % 4:
            orders.update(edge_order(eyes[lane], bit_offsets[lane]))
    assert orders == {"sign first", "other first"}

    device, status, training = train(bring_up, eyes, bit_offsets)
    assert status == 0
    failures = judge(device, training)
    one_zone = [lane for lane in range(LANES) if expected_rules(eyes[lane], bit_offsets[lane]) == [RULE_ONE_ZONE]]
    assert len(one_zone) >= 6
    for lane in one_zone:
        if training.lane[lane].rule != RULE_ONE_ZONE:
            failures.append(f"lane {lane}: rule {training.lane[lane].rule}, one zone expected")

    # duty offset measured on every subcarrier, signed by the falling edge's zone
    for subcarrier in range(4):
        if not training.duty_measured >> subcarrier & 1:
            failures.append(f"subcarrier {subcarrier}: duty offset not measured")
        elif abs(training.duty_taps[subcarrier] - duty_ps / 25) > 1:
            failures.append(f"subcarrier {subcarrier}: duty offset {training.duty_taps[subcarrier]} taps, "
                            f"expected {duty_ps / 25:+.0f}")
    report(failures)


def test_one_zone_without_duty_reference(bring_up):
    # no lane of a subcarrier shows both crossings, so the assumed offset of 100 ps stays unmeasured
    source = random.Random(5)
    eyes, bit_offsets = [], []
    for subcarrier in range(4):
        duty = (-100, -60, 60, 100)[subcarrier]
        for k in range(4):
            eyes.append(centred(source.choice(ONE_ZONE_CENTRES[2:]), duty, 250))
            bit_offsets.append(k % 2)
    device, status, training = train(bring_up, eyes, bit_offsets)
    assert status == 0
    failures = judge(device, training)
    if training.duty_measured:
        failures.append(f"duty offset reported measured ({training.duty_measured:#x}) with no lane showing both "
                        "crossings")
    report(failures)


# dead lanes

def test_dead_lane(bring_up):
    source = random.Random(25)
    eyes, bit_offsets = [], []
    for subcarrier in range(4):
        duty = source.uniform(-300, 300)
        eyes.append(reference_lane(duty, 200, source))
        for k in range(3):
            eyes.append(centred(source.choice(ONE_ZONE_CENTRES + [45, 50, 55]), duty, 200))
        bit_offsets += [0, 1, 2, 3]
    dead = [2, 7, 13]
    for lane in dead:
        eyes[lane] = LaneEye(duty_ps=eyes[lane].duty_ps, dead=True)
    device, status, training = train(bring_up, eyes, bit_offsets)
    failures = judge(device, training)
    for lane in dead:
        result = training.lane[lane]
        if result.rule != RULE_NOT_TRAINED or result.target != 0:
            failures.append(f"dead lane {lane}: rule {result.rule} target {result.target}")
    for lane in set(range(LANES)) - set(dead):
        if training.lane[lane].rule == RULE_NOT_TRAINED:
            failures.append(f"lane {lane} beside a dead lane not trained")
    report(failures)


# voided readings

def mixed_eyes(seed, duty_limit=300, jitter=(120, 300)):
    """Eyes of either rule on every subcarrier, with a duty reference lane first."""
    source = random.Random(seed)
    eyes, bit_offsets = [], []
    for subcarrier in range(4):
        duty = source.uniform(-duty_limit, duty_limit)
        eyes.append(reference_lane(duty, source.uniform(*jitter), source))
        for k in range(3):
            eyes.append(centred(source.uniform(-11, 70), duty, source.uniform(*jitter)))
        bit_offsets += [source.randrange(4) for _ in range(4)]
    return eyes, bit_offsets


def disturb(device, lane, times, action):
    # Each event lands two frames after one of the lane's restarts, inside a reading
    for number in times:
        device.after_restart(lane, number, 2 * device.frame_ns(), action)


def test_voided_core_reset(bring_up):
    eyes, bit_offsets = mixed_eyes(31)
    device, status, training = train(
        bring_up, eyes, bit_offsets, setup=lambda device: disturb(device, 5, (6, 14, 22), device.core_reset))
    assert status == 0
    failures = judge(device, training)
    if training.lane[5].voided < 3:
        failures.append(f"lane 5: {training.lane[5].voided} voided readings after 3 core resets in its readings")
    report(failures)


def test_voided_target_refused_in_core_reset(bring_up):
    # A core reset as a target write lands refuses the write, so the lane ends its reading at the old tap
    eyes, bit_offsets = mixed_eyes(32)

    def setup(device):
        for count in (5, 12, 19):
            device.before_write(regs.REG_DELAY_TRIM + 9, count, device.core_reset)
    device, status, training = train(bring_up, eyes, bit_offsets, setup=setup)
    assert status == 0
    failures = judge(device, training)
    if training.lane[9].voided < 3:
        failures.append(f"lane 9: {training.lane[9].voided} voided readings after 3 refused targets")
    report(failures)


def test_core_reset_on_a_lane_reset_release(bring_up):
    # A release of lane_reset refused by a core reset leaves the tracker held for that reading only
    eyes, bit_offsets = mixed_eyes(37)

    def setup(device):
        for count in (4, 9, 15):
            device.before_write(regs.REG_LANE_CONTROL + 6, count, device.core_reset,
                                regs.LANE_CONTROL_LANE_RESET_MASK, 0)
    device, status, training = train(bring_up, eyes, bit_offsets, setup=setup)
    assert status == 0
    failures = judge(device, training)
    if training.lane[6].voided < 3:
        failures.append(f"lane 6: {training.lane[6].voided} voided readings after 3 refused releases")
    report(failures)


def test_core_reset_on_the_last_release(bring_up):
    # The same refusal on the release after placement must not end in a success with the lane still held
    eyes, bit_offsets = mixed_eyes(38)
    device, status, training = train(bring_up, eyes, bit_offsets)
    releases = device.lanes[6].restarts
    device, status, training = train(
        bring_up, eyes, bit_offsets,
        setup=lambda device: device.before_write(regs.REG_LANE_CONTROL + 6, releases, device.core_reset,
                                                 regs.LANE_CONTROL_LANE_RESET_MASK, 0))
    held = [lane for lane in range(LANES) if device.lanes[lane].control & regs.LANE_CONTROL_LANE_RESET_MASK]
    print(f"training: status {status}, lanes left in lane reset {held}", flush=True)
    if status == 0 and held:
        pytest.fail(f"training reported success with lanes {held} left in lane reset", pytrace=False)


def test_voided_clock_loss(bring_up):
    eyes, bit_offsets = mixed_eyes(33)
    device, status, training = train(
        bring_up, eyes, bit_offsets,
        setup=lambda device: disturb(device, 5, (6, 14, 22), lambda: device.lose_clock(1, 150_000)))
    assert status == 0
    failures = judge(device, training)
    for lane in (5,):
        if training.lane[lane].voided < 3:
            failures.append(f"lane {lane}: {training.lane[lane].voided} voided readings after 3 clock losses")
    report(failures)


def test_voided_frame_length_write(bring_up):
    eyes, bit_offsets = mixed_eyes(34)
    lengths = iter((4096, 6144, 4096))
    device, status, training = train(
        bring_up, eyes, bit_offsets,
        setup=lambda device: disturb(device, 5, (6, 14, 22), lambda: device.write_frame_length(next(lengths))))
    assert status == 0
    assert device.frame_writes == 3
    failures = judge(device, training)
    if training.lane[5].voided < 3:
        failures.append(f"lane 5: {training.lane[5].voided} voided readings after 3 FRAME_LENGTH writes in its "
                        "readings")
    report(failures)


def test_persistent_clock_loss_stops_its_lanes(bring_up):
    # A clock lost in every reading of subcarrier 1 voids its lanes past the limit of 32, and the
    # other subcarriers train as usual
    eyes, bit_offsets = mixed_eyes(35)
    device, status, training = train(
        bring_up, eyes, bit_offsets,
        setup=lambda device: disturb(device, 5, range(1, 80), lambda: device.lose_clock(1, 100_000)))
    assert status != 0
    failures = judge(device, training, range(4))
    failures += judge(device, training, range(8, LANES))
    for lane in range(4, 8):
        result = training.lane[lane]
        print(f"training lane {lane}: target {result.target} rule {result.rule} voided {result.voided}", flush=True)
        if result.voided <= 32 or result.rule != RULE_NOT_TRAINED or result.target != 0:
            failures.append(f"lane {lane}: {result.voided} voided readings, rule {result.rule}, target "
                            f"{result.target}, expected not trained at 0 after more than 32")
    report(failures)


def test_partial_mask_leaves_other_lanes(bring_up):
    eyes, bit_offsets = mixed_eyes(36)
    device, driver = bring_up(eyes, bit_offsets)
    targets = [best_offset(eye) for eye in eyes]
    assert driver.set_targets(0xFFFF, targets) == 0
    before = dict(device.writes)
    mask = 0x0F0F
    status, training = driver.train(mask)
    assert status == 0
    failures = judge(device, training, [lane for lane in range(LANES) if mask >> lane & 1])
    for lane in range(LANES):
        if mask >> lane & 1:
            continue
        address = regs.REG_DELAY_TRIM + lane
        if device.writes.get(address, 0) != before.get(address, 0):
            failures.append(f"lane {lane} outside the mask: DELAY_TRIM written during the training")
        if device.lanes[lane].final[0] != targets[lane]:
            failures.append(f"lane {lane} outside the mask: moved to {device.lanes[lane].final[0]}")
    report(failures)


@pytest.mark.xfail(strict=True, reason="a FRAME_LENGTH write and its restore inside one reading leave the epoch "
                   "unchanged, and the lanes that lose lock to the restart read closed at open taps, which the "
                   "reading counts as closed and not as void")
def test_frame_length_written_and_restored_in_a_reading(bring_up):
    eyes, bit_offsets = mixed_eyes(93)

    def setup(device):
        for count in (5, 10, 15, 20, 25):
            device.after_restart(5, count, 2 * device.frame_ns(), lambda: device.write_frame_length(4096))
            device.after_restart(5, count, 3 * device.frame_ns(), lambda: device.write_frame_length(6144))
    device, status, training = train(bring_up, eyes, bit_offsets, setup=setup)
    failures = judge(device, training)
    if training.lane[5].voided < 5:
        failures.append(f"lane 5: {training.lane[5].voided} voided readings after 5 writes and restores")
    report(failures)


# frame lengths, with a loss of lock as late as M + 2 frames after a move

@pytest.mark.parametrize("frame_length,loss_frames", [(6144, 5), (4096, 5), (512, 5), (6144, 2), (4096, 9)])
def test_frame_length_late_loss(bring_up, frame_length, loss_frames):
    eyes, bit_offsets = mixed_eyes(40 + frame_length % 7 + loss_frames, duty_limit=500)
    device, status, training = train(bring_up, eyes, bit_offsets, frame_length=frame_length, loss="late",
                                     loss_frames=loss_frames)
    assert status == 0
    report(judge(device, training))


@pytest.mark.parametrize("frame_length", [6144, 4096])
def test_scan_late_loss(bring_up, frame_length):
    # Every tap of the scan must read as the eye model says, which a lock carried over from the tap before breaks
    eyes, bit_offsets = mixed_eyes(50 + frame_length % 7, duty_limit=500)
    device, driver = bring_up(eyes, bit_offsets, frame_length=frame_length, loss="late")
    targets = [best_offset(device.lanes[lane].eye) for lane in range(LANES)]
    assert driver.set_targets(0xFFFF, targets) == 0
    low, high = 20, 70
    status, scan = driver.scan(0xFFFF, low, high)
    assert status == 0
    failures = []
    for lane in range(LANES):
        emulated = device.lanes[lane]
        read = [scan.state[lane][tap - low] for tap in range(low, high + 1)]
        expected = [tap_state(emulated.eye, tap, emulated.bit_offset) for tap in range(low, high + 1)]
        print(f"scan lane {lane}: {''.join('?eo.'[state] for state in read)}", flush=True)
        wrong = [low + index for index, (got, want) in enumerate(zip(read, expected)) if got != want]
        if wrong:
            failures.append(f"lane {lane}: taps {wrong[:6]} read {[read[tap - low] for tap in wrong[:6]]}, "
                            f"the eye gives {[expected[tap - low] for tap in wrong[:6]]}")
        if emulated.final[0] != targets[lane]:
            failures.append(f"lane {lane}: left at {emulated.final[0]}, target before the scan {targets[lane]}")
    assert any(state == TAP_CLOSED for lane in range(LANES)
               for state in (tap_state(device.lanes[lane].eye, tap, device.lanes[lane].bit_offset)
                             for tap in range(low, high + 1)))
    report(failures)


# measured bit spacing

@pytest.mark.parametrize("bit_taps", [84, 76])
def test_measured_bit_spacing(bring_up, bit_taps):
    # Zones centred on whole taps and no duty offset, so that a one-zone lane's best tap is exact and
    # placing it with the nominal 80 taps misses it by 2
    tap_ps = 2000 / bit_taps
    jitter = 7 * tap_ps
    source = random.Random(bit_taps)
    eyes, bit_offsets = [], []
    for subcarrier in range(4):
        eyes.append(centred(50 + source.randrange(-3, 4), 0, jitter, tap_ps))
        for k in range(3):
            eyes.append(centred(source.randrange(-11, 21), 0, jitter, tap_ps))
        bit_offsets += [0, 1, 2, 3]
    device, status, training = train(bring_up, eyes, bit_offsets)
    assert status == 0
    failures = judge(device, training)
    if not training.bit_measured or abs(training.bit_taps - bit_taps) > 1:
        failures.append(f"bit {training.bit_taps} taps (measured {training.bit_measured}), expected {bit_taps}")
    for lane in range(LANES):
        result = training.lane[lane]
        if result.rule != RULE_ONE_ZONE:
            continue
        eye = device.lanes[lane].eye
        centre = round(-eye.skew_ps / tap_ps)
        best = [centre + shift * bit_taps for shift in (-1, 0, 1) if -11 <= centre + shift * bit_taps <= 116]
        if min(abs(result.target - tap) for tap in best) > 1:
            failures.append(f"lane {lane}: one-zone target {result.target}, best taps {best}")
    assert sum(training.lane[lane].rule == RULE_ONE_ZONE for lane in range(LANES)) >= 6
    report(failures)


# seeded random eyes at a short test length

@pytest.mark.parametrize("seed", range(61, 81))
def test_random_eyes(bring_up, seed):
    # the second half of the seeds gives the device a tap other than 25 ps
    source = random.Random(seed)
    tap_ps = 25.0 if seed < 71 else source.uniform(23.0, 27.5)
    eyes, bit_offsets = [], []
    for subcarrier in range(4):
        duty = source.uniform(-500, 500)
        for k in range(4):
            if k == 0 and abs(duty) > 100:
                eye = reference_lane(duty, source.uniform(80, 350), source, tap_ps)
            elif source.random() < 0.08:
                eye = LaneEye(duty_ps=duty, tap_ps=tap_ps, dead=True)
            else:
                eye = centred(source.uniform(-40, 140), duty, source.uniform(80, 350), tap_ps)
            eyes.append(eye)
            bit_offsets.append(source.randrange(4))
    device, status, training = train(bring_up, eyes, bit_offsets, frame_length=1024, loss="random", seed=seed)
    report(judge(device, training))
