# Training result, counter reads, time-outs and frame-length writes

import ctypes
import os
import random
import subprocess

import pytest

from tineola_model import registers as regs

from driver import FAILED, OK, TIMEOUT, Config
from emulator import LANES, SUBCARRIERS, Device
from geometry import RULE_NOT_TRAINED, LaneEye, centred

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

PARTIAL = 1
SHORTEST_TICK = regs.TICK_PERIOD_VALUE_MIN

# SPI clocks: the highest that the core's sampling allows, the design goal, and a slower host
SPI_CLOCKS = [16.25e6, 10e6, 8e6]


class Counters(ctypes.Structure):
    _fields_ = [("tick", ctypes.c_uint8 * LANES), ("repeated", ctypes.c_uint16),
                ("value", (ctypes.c_uint32 * regs.COUNTER_INDEX_COUNT) * LANES),
                ("in_check", ctypes.c_uint32 * LANES), ("out_check", ctypes.c_uint32 * LANES)]


class Check(ctypes.Structure):
    _fields_ = [("compared", ctypes.c_uint16), ("mismatched", ctypes.c_uint16),
                ("pairs", ctypes.c_uint32 * LANES), ("failures", ctypes.c_uint32 * LANES)]


PROBE = """#include <stddef.h>
#include <stdio.h>
#include "tineola_driver.h"
int main(void)
{
  printf("size %zu\\n", sizeof(NAME));
MEMBERS  return 0;
}
"""


def header_layout(request, structure, name):
    """Fail unless the header's layout of a structure matches its ctypes copy here."""
    folder = request.config.getoption("--probe-dir")
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, f"{name}_layout.c")
    members = "".join(f'  printf("{member} %zu\\n", offsetof({name}, {member}));\n'
                      for member, _ in structure._fields_)
    with open(source, "w") as handle:
        handle.write(PROBE.replace("NAME", name).replace("MEMBERS", members))
    probe = source[:-2]
    built = subprocess.run(["gcc", "-std=c99", "-Wall", "-Wextra", "-Werror", "-I", os.path.join(ROOT, "sw"),
                            "-o", probe, source], capture_output=True, text=True)
    if built.returncode:
        pytest.fail(f"the header's {name} differs from the interface:\n" + built.stderr[-1500:], pytrace=False)
    output = subprocess.run([probe], check=True, capture_output=True, text=True).stdout
    found = []
    for line in output.splitlines():
        member, value = line.split()
        actual = ctypes.sizeof(structure) if member == "size" else getattr(structure, member).offset
        if actual != int(value):
            found.append(f"{name} {member} {actual} in ctypes, {value} in the header")
    if found:
        pytest.fail("; ".join(found), pytrace=False)


@pytest.fixture(scope="module")
def counters_layout(request):
    header_layout(request, Counters, "tineola_counters")


@pytest.fixture(scope="module")
def check_layout(request):
    header_layout(request, Check, "tineola_check")


def bind(driver, name, *arguments):
    function = getattr(driver.library, name)
    function.argtypes = [ctypes.c_void_p, *arguments]
    function.restype = ctypes.c_int
    return lambda *values: driver.check(function(driver.context, *values), name)


def power_up(driver, frame_length=6144, tick_period=SHORTEST_TICK):
    config = Config()
    config.frame_length = frame_length
    config.qualify_time = 400 if frame_length == 4096 else 750
    config.thresholds = 5 | 3 << 8 | 5 << 16
    config.tick_period = tick_period
    status = driver.library.tineola_power_up(driver.context, ctypes.byref(config), 200000)
    assert driver.check(status, "tineola_power_up") == OK


def open_eyes(seed, dead=()):
    """Eyes open at the load value with room on both sides, and dead lanes where asked."""
    source = random.Random(seed)
    eyes = []
    for lane in range(LANES):
        if lane in dead:
            eyes.append(LaneEye(dead=True))
        else:
            eyes.append(centred(source.uniform(-3, 3), source.uniform(-150, 150), source.uniform(100, 250)))
    return eyes


def running(connect, seed=1, dead=(), sclk_hz=10e6, frame_length=6144):
    """Device at the shortest tick, powered up and run until every live lane is locked."""
    device = Device(open_eyes(seed, dead), sclk_hz=sclk_hz, seed=seed)
    driver = connect(device)
    power_up(driver, frame_length)
    device.wait_us(1500)
    unlocked = [lane for lane in range(LANES) if lane not in dead and not device.lanes[lane].locked]
    assert not unlocked, f"lanes {unlocked} not locked after power-up"
    return device, driver


def lane_mask(lanes):
    return sum(1 << lane for lane in lanes)


# training result

def training_eyes(seed, dead=()):
    """Eyes of both placement rules on every subcarrier, with a duty reference lane first."""
    source = random.Random(seed)
    eyes, bit_offsets = [], []
    for subcarrier in range(SUBCARRIERS):
        duty = source.uniform(-300, 300)
        eyes.append(centred(source.uniform(50, 55), duty, 200))
        for k in range(3):
            eyes.append(centred(source.choice([-8, 0, 8, 16, 24, 45, 50, 55]), duty, source.uniform(120, 300)))
        bit_offsets += [source.randrange(4) for _ in range(4)]
    for lane in dead:
        eyes[lane] = LaneEye(duty_ps=eyes[lane].duty_ps, dead=True)
    return eyes, bit_offsets


def train(bring_up, eyes, bit_offsets, mask=0xFFFF, frame_length=6144, setup=None, **options):
    device, driver = bring_up(eyes, bit_offsets, frame_length=frame_length, **options)
    if setup:
        setup(device)
    status, training = driver.train(mask)
    print(f"training: status {status}, {training.steps} steps, untrained "
          f"{getattr(training, 'untrained', 'not reported')}", flush=True)
    return device, status, training


def untrained_failures(training, mask, expected):
    failures = []
    if training.untrained != expected:
        failures.append(f"untrained {training.untrained:#06x}, expected {expected:#06x}")
    for lane in range(LANES):
        if not mask >> lane & 1:
            continue
        result = training.lane[lane]
        if expected >> lane & 1 and (result.target != 0 or result.rule != RULE_NOT_TRAINED):
            failures.append(f"lane {lane} untrained with target {result.target} rule {result.rule}")
        if not expected >> lane & 1 and result.rule == RULE_NOT_TRAINED:
            failures.append(f"lane {lane} reported trained in untrained but has no rule")
    return failures


def test_every_lane_trained(bring_up):
    eyes, bit_offsets = training_eyes(101)
    device, status, training = train(bring_up, eyes, bit_offsets)
    failures = [] if status == OK else [f"status {status}, expected TINEOLA_OK"]
    failures += untrained_failures(training, 0xFFFF, 0)
    assert not failures, "; ".join(failures)


@pytest.mark.parametrize("dead,mask", [((2, 7, 13), 0xFFFF), ((5,), 0xFFFF), ((2, 13), 0x0F0F)])
def test_dead_lanes_partial(bring_up, dead, mask):
    # a dead lane outside the mask is neither trained nor listed
    eyes, bit_offsets = training_eyes(102 + len(dead), dead)
    device, status, training = train(bring_up, eyes, bit_offsets, mask=mask)
    expected = lane_mask(dead) & mask
    failures = [] if status == PARTIAL else [f"status {status}, expected TINEOLA_PARTIAL (1)"]
    failures += untrained_failures(training, mask, expected)
    assert not failures, "; ".join(failures)


@pytest.mark.parametrize("dead,mask", [(range(4, 8), 0xFFFF), (range(4, 8), 0x00F0), (range(LANES), 0xFFFF),
                                       ((8, 9, 10, 11, 1), 0x0F0F)])
def test_whole_failure(bring_up, dead, mask):
    # a subcarrier of the mask without a trained lane fails the training
    eyes, bit_offsets = training_eyes(110 + len(dead), dead)
    device, status, training = train(bring_up, eyes, bit_offsets, mask=mask, frame_length=1024)
    expected = lane_mask(dead) & mask
    failures = [] if status == FAILED else [f"status {status}, expected TINEOLA_FAILED"]
    failures += untrained_failures(training, mask, expected)
    assert not failures, "; ".join(failures)


def test_voided_past_the_limit_fails(bring_up):
    # a clock lost in every reading of subcarrier 1 leaves it without a trained lane
    eyes, bit_offsets = training_eyes(120)

    def setup(device):
        for count in range(1, 80):
            device.after_restart(5, count, 2 * device.frame_ns(), lambda: device.lose_clock(1, 100_000))
    device, status, training = train(bring_up, eyes, bit_offsets, setup=setup)
    failures = [] if status == FAILED else [f"status {status}, expected TINEOLA_FAILED"]
    failures += untrained_failures(training, 0xFFFF, 0x00F0)
    assert not failures, "; ".join(failures)


# counters at the shortest tick

def test_ticks_latch_as_the_device(connect):
    # the emulator's own tick model: period, labels and the late output word
    device, driver = running(connect, seed=6)
    assert device.tick_period_ns() == round(SHORTEST_TICK * 1000 / 130)
    start = device.tick_number
    while device.tick_number == start:
        device.wait_us(1)
    tick = device.tick_number
    in_word = device.read(regs.REG_IN_CHECK + 3)
    out_early = device.read(regs.REG_OUT_CHECK + 3)
    device.wait_us(25)
    out_late = device.read(regs.REG_OUT_CHECK + 3)
    counter = device.read(regs.REG_COUNTER + 3 * regs.COUNTER_LANE_STRIDE + regs.COUNTER_FRAMES)
    print(f"emulator: tick {tick}, IN_CHECK {in_word:#07x}, OUT_CHECK {out_early:#07x} then {out_late:#07x}, "
          f"output delay {device.out_delay_ns[3]} ns", flush=True)
    assert (in_word & regs.IN_CHECK_SEQUENCE_MASK) >> regs.IN_CHECK_SEQUENCE_LSB == tick & 0xFF
    assert (out_late & regs.OUT_CHECK_SEQUENCE_MASK) >> regs.OUT_CHECK_SEQUENCE_LSB == tick & 0xFF
    assert out_late == in_word
    assert device.interval(3, tick)["counters"][regs.COUNTER_FRAMES] == counter
    if device.out_delay_ns[3] > 2 * device.read_ns:
        assert out_early != out_late



def read_counters(driver, mask):
    counters = Counters()
    status = bind(driver, "tineola_read_counters", ctypes.c_uint16, ctypes.POINTER(Counters))(
        mask, ctypes.byref(counters))
    return status, counters


def judge_counters(device, counters, mask, first, last):
    """Every lane of the mask read from one interval that its label names, and the lanes outside zero."""
    failures = []
    for lane in range(LANES):
        values = list(counters.value[lane])
        words = (counters.in_check[lane], counters.out_check[lane])
        if not mask >> lane & 1:
            if any(values) or any(words) or counters.tick[lane]:
                failures.append(f"lane {lane} outside the mask not left zero")
            continue
        label = counters.tick[lane]
        numbers = [number for number in range(first, last + 1) if number & 0xFF == label]
        interval = device.interval(lane, numbers[0]) if numbers else None
        if interval is None:
            failures.append(f"lane {lane}: tick label {label} names no interval of the call "
                            f"({first & 0xFF}..{last & 0xFF})")
            continue
        if values != interval["counters"]:
            others = [number for number in range(first - 1, last + 1)
                      if device.interval(lane, number) and device.interval(lane, number)["counters"] == values]
            failures.append(f"lane {lane}: counters are not those of interval {label}"
                            f"{f' but of {others}' if others else ', they mix intervals'}")
        if words != (interval["in"], interval["out"]):
            failures.append(f"lane {lane}: check words {words[0]:#07x} {words[1]:#07x}, interval {label} has "
                            f"{interval['in'] or 0:#07x} {interval['out'] or 0:#07x}")
    return failures


def counter_passes(device, before, mask):
    """Times the driver read each lane's counters, from the most read counter of the lane."""
    passes = {}
    for lane in range(LANES):
        if mask >> lane & 1:
            addresses = [regs.REG_COUNTER + lane * regs.COUNTER_LANE_STRIDE + k
                         for k in range(regs.COUNTER_INDEX_COUNT)]
            passes[lane] = max(device.reads.get(address, 0) - before.get(address, 0) for address in addresses)
    return passes


def run_counters(device, driver, mask):
    first = device.tick_number
    before = dict(device.reads)
    start = device.now
    status, counters = read_counters(driver, mask)
    passes = counter_passes(device, before, mask)
    print(f"counters: status {status}, {(device.now - start) / 1000:.1f} us for ticks {first}..{device.tick_number}, "
          f"read {device.read_ns} ns, repeated {counters.repeated}, passes {passes}", flush=True)
    assert status == OK, f"tineola_read_counters returned {status}"
    failures = judge_counters(device, counters, mask, first, device.tick_number)
    repeats = sum(count - 1 for count in passes.values())
    if counters.repeated != repeats:
        failures.append(f"repeated {counters.repeated}, the device served {repeats} repeated lane reads")
    if any(count == 0 for count in passes.values()):
        failures.append("a lane of the mask was not read")
    return passes, failures


@pytest.mark.parametrize("sclk_hz", SPI_CLOCKS)
def test_counters_every_lane_at_the_shortest_tick(connect, counters_layout, sclk_hz):
    device, driver = running(connect, seed=7, sclk_hz=sclk_hz)

    # one lane's counters and check words fit in a tick, all 16 lanes do not
    lane_reads = regs.COUNTER_INDEX_COUNT + 2
    assert lane_reads * device.read_ns < device.tick_period_ns() < LANES * lane_reads * device.read_ns
    passes, failures = run_counters(device, driver, 0xFFFF)
    assert not failures, "\n".join(failures)


@pytest.mark.parametrize("mask", [0xFFFF, 0x5A5A])
def test_counters_lane_read_across_a_tick(connect, counters_layout, mask):
    # The host stalls for more than a tick period in the middle of lane 5's first read, so a tick
    # falls inside that lane's reads
    device, driver = running(connect, seed=8)
    lane = 5 if mask >> 5 & 1 else 6
    stall_ns = device.tick_period_ns() + 2000
    device.before_read(regs.REG_COUNTER + lane * regs.COUNTER_LANE_STRIDE + 6, 1,
                       lambda: device.advance(device.now + stall_ns))
    passes, failures = run_counters(device, driver, mask)
    if passes[lane] < 2:
        failures.append(f"lane {lane}: read {passes[lane]} times although a tick fell inside its reads")
    assert not failures, "\n".join(failures)


# time-outs within one hook call

LIMITS_US = [100, 137, 250, 1009]


def timed(device, call):
    start = device.now
    status = call()
    return status, device.now - start


def time_out_failures(device, name, limit_us, status, took_ns):
    # One SPI read is the longest hook call that the driver cannot cut, and the hook's clock counts whole us
    allowed = limit_us * 1000 + device.read_ns + 1000
    print(f"{name}: limit {limit_us} us, status {status}, returned after {took_ns / 1000:.1f} us "
          f"(allowed {allowed / 1000:.1f})", flush=True)
    failures = []
    if status != TIMEOUT:
        failures.append(f"{name} with a {limit_us} us limit returned {status}, not TINEOLA_TIMEOUT")
    if took_ns > allowed:
        failures.append(f"{name} with a {limit_us} us limit returned after {took_ns / 1000:.1f} us, more than "
                        f"{allowed / 1000:.1f}")
    return failures


def test_change_mode_time_out(connect):
    # subcarrier 2 has no live lane, so no length commits
    failures = []
    for limit in LIMITS_US:
        device, driver = running(connect, seed=9, dead=range(8, 12))
        change_mode = bind(driver, "tineola_change_mode", ctypes.c_uint16, ctypes.c_uint32)
        status, took = timed(device, lambda: change_mode(4096, limit))
        failures += time_out_failures(device, "tineola_change_mode", limit, status, took)
    assert not failures, "\n".join(failures)


def test_wait_committed_time_out(connect):
    device, driver = running(connect, seed=10, dead=range(8, 12))
    wait_committed = bind(driver, "tineola_wait_committed", ctypes.c_uint8, ctypes.c_uint32)
    failures = []
    for limit in LIMITS_US:
        status, took = timed(device, lambda: wait_committed(0xF, limit))
        failures += time_out_failures(device, "tineola_wait_committed", limit, status, took)
    assert not failures, "\n".join(failures)


def test_set_targets_time_out(connect):
    # the link domain of subcarrier 1 stays in reset, so its walks stay busy
    device, driver = running(connect, seed=11)
    device.lose_clock(1, 1_000_000_000)
    set_targets = bind(driver, "tineola_set_targets", ctypes.c_uint16, ctypes.POINTER(ctypes.c_int8 * LANES),
                       ctypes.c_uint32)
    targets = (ctypes.c_int8 * LANES)(*[3] * LANES)
    failures = []
    for limit in LIMITS_US:
        status, took = timed(device, lambda: set_targets(0x00F0, ctypes.byref(targets), limit))
        failures += time_out_failures(device, "tineola_set_targets", limit, status, took)
    assert not failures, "\n".join(failures)


def test_compare_check_words_time_out(connect, check_layout):
    # the lanes of subcarrier 2 are dead and never give a pair
    device, driver = running(connect, seed=12, dead=range(8, 12))
    compare = bind(driver, "tineola_compare_check_words", ctypes.c_uint16, ctypes.c_uint32, ctypes.c_uint32,
                   ctypes.POINTER(Check))
    failures = []
    for limit in LIMITS_US:
        check = Check()
        status, took = timed(device, lambda: compare(0x0F00, 1, limit, ctypes.byref(check)))
        failures += time_out_failures(device, "tineola_compare_check_words", limit, status, took)
    assert not failures, "\n".join(failures)


# frame-length writes in a training reading

def test_length_writes_modelled(connect):
    device = Device(open_eyes(13), sclk_hz=10e6)
    device.length_writes = 254
    for value in (6144, 6144, 1000, 4096):
        device.write(regs.REG_FRAME_LENGTH, value)
    device.write_frame_length(6144)
    status = device.read(regs.REG_CORE_STATUS)
    print(f"emulator: CORE_STATUS {status:#06x} after five FRAME_LENGTH writes from 254", flush=True)
    assert (status & 0xFF00) >> 8 == 3
    assert status & regs.CORE_STATUS_RESET_SEEN_MASK


def test_unchanged_length_writes_void_nothing(bring_up):
    # the count stands at a non-zero value and no write falls inside a reading
    eyes, bit_offsets = training_eyes(130)
    device, status, training = train(
        bring_up, eyes, bit_offsets, setup=lambda device: setattr(device, "length_writes", 200))
    assert status == OK
    voided = {lane: training.lane[lane].voided for lane in range(LANES) if training.lane[lane].voided}
    assert not voided, f"readings voided without a FRAME_LENGTH write inside them: {voided}"


def test_same_frame_length_written_in_a_reading(bring_up):
    # A write of the value in force restarts nothing, but it counts, and the reading is voided
    eyes, bit_offsets = training_eyes(131)

    def setup(device):
        for count in (5, 10, 15):
            device.after_restart(5, count, 2 * device.frame_ns(), lambda: device.write_frame_length(6144))
    device, status, training = train(bring_up, eyes, bit_offsets, setup=setup)
    assert status == OK
    assert training.lane[5].voided >= 3, f"lane 5: {training.lane[5].voided} voided readings after 3 writes"
