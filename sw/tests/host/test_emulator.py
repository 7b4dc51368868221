# Emulated device against the eye model, read by the guide's procedure

import pytest

from tineola_model import registers as regs

from emulator import Device
from geometry import (RULE_BOUNDED, RULE_NOT_TRAINED, RULE_ONE_ZONE, TAP_CLOSED, TAP_OPEN_EVEN, TAP_OPEN_ODD,
                      LaneEye, centred, crossings, expected_rules, offsets, tap_state, window)


def read_tap(device, lane, tap, restart=True):
    """One reading of one lane in Python, as the programming guide gives it."""
    frame_us = device.frame_ns() // 1000
    loss_frames = device.loss_frames()
    device.write(regs.REG_DELAY_TRIM + lane, tap & 0xFF)
    while device.read(regs.REG_DELAY_TRIM + lane) & regs.DELAY_TRIM_BUSY_MASK:
        device.wait_us(1)
    if restart:
        device.write(regs.REG_LANE_CONTROL + lane, regs.LANE_CONTROL_LANE_RESET_MASK)
        device.write(regs.REG_LANE_CONTROL + lane, 0)
    device.write(regs.REG_LANE_STATUS + lane, regs.LANE_STATUS_LOCK_LOST_MASK)
    start = device.wait_us(0)
    while device.wait_us(0) < start + (loss_frames + 8) * frame_us:
        status = device.read(regs.REG_SC_STATUS + lane // 4)
        if status >> (regs.SC_STATUS_LOCKED_LSB + lane % 4) & 1:
            locked_at = device.wait_us((loss_frames + 1) * frame_us)
            value = device.read(regs.REG_LANE_STATUS + lane)
            if value & regs.LANE_STATUS_LOCK_LOST_MASK or not value & regs.LANE_STATUS_LOCKED_MASK:
                return TAP_CLOSED, locked_at
            odd = value >> regs.LANE_STATUS_ROTATION_LSB & 1
            return (TAP_OPEN_ODD if odd else TAP_OPEN_EVEN), locked_at
    return TAP_CLOSED, None


def single_lane(eye, bit_offset=0, **options):
    eyes = [eye] + [LaneEye(dead=True)] * 15
    return Device(eyes, [bit_offset] + [0] * 15, **options)


@pytest.mark.parametrize("duty_ps,bit_offset", [(400, 0), (400, 1), (-300, 0), (0, 2)])
def test_readings_follow_the_eye(duty_ps, bit_offset):
    eye = centred(50, duty_ps, 200)
    device = single_lane(eye, bit_offset, seed=3)
    device.registers[regs.REG_FRAME_LENGTH] = 512
    taps = range(-11, 117, 3)
    read = [read_tap(device, 0, tap)[0] for tap in taps]
    expected = [tap_state(eye, tap, bit_offset) for tap in taps]
    print(f"emulator: duty {duty_ps} ps, bit offset {bit_offset}: {''.join('.eo.'[s] for s in read)}", flush=True)
    assert read == expected


def test_both_edge_orders_in_one_eye():
    # consecutive crossings alternate the edge that crosses first
    eye = centred(50, 400, 200)
    states = [tap_state(eye, offset, 0) for offset in offsets()]
    kinds = [zone.last >= zone.first for zone in crossings(states)]
    assert kinds == [False, True]
    assert expected_rules(eye, 0) == [RULE_BOUNDED]
    assert min(window(eye)) > -11 and max(window(eye)) < 116


def test_rules_of_model_eyes():
    assert expected_rules(LaneEye(dead=True), 0) == [RULE_NOT_TRAINED]
    assert expected_rules(centred(10, 100, 300), 0)[0] == RULE_ONE_ZONE
    assert expected_rules(centred(50, 0, 100, tap_ps=5), 0) == [RULE_NOT_TRAINED]


def test_lock_timing_after_restart():
    eye = centred(50, 0, 200)
    device = single_lane(eye, seed=5)
    device.registers[regs.REG_FRAME_LENGTH] = 6144
    frame_us = device.frame_ns() / 1000
    for tap in (40, 50, 60):
        device.write(regs.REG_DELAY_TRIM, tap)
        device.wait_us(10)
        device.write(regs.REG_LANE_CONTROL, regs.LANE_CONTROL_LANE_RESET_MASK)
        device.write(regs.REG_LANE_CONTROL, 0)
        start = device.wait_us(0)
        while not device.read(regs.REG_SC_STATUS) >> regs.SC_STATUS_LOCKED_LSB & 1:
            device.wait_us(1)
        took = (device.wait_us(0) - start) / frame_us
        print(f"emulator: lock {took:.2f} frames after a restart at tap {tap}", flush=True)
        assert 2 <= took <= 3.2


def test_late_loss_without_restart():
    # a step into a zone without a lane reset reads open when the loss comes late
    eye = centred(50, 0, 300)
    device = single_lane(eye, seed=7, loss="late")
    read_tap(device, 0, 80)
    assert tap_state(eye, 90, 0) == TAP_CLOSED
    state, locked_at = read_tap(device, 0, 90, restart=False)
    assert state != TAP_CLOSED and locked_at is not None
    assert read_tap(device, 0, 90)[0] == TAP_CLOSED


def test_walk_range_and_cflag():
    device = single_lane(centred(50))
    for target, offset, cflag in ((-128, -11, True), (127, 116, True), (40, 40, False), (-11, -11, True)):
        device.write(regs.REG_DELAY_TRIM, target & 0xFF)

        # the whole range takes 127 moves of 32 ns, longer than one transfer
        if target == 127:
            assert device.read(regs.REG_DELAY_TRIM) & regs.DELAY_TRIM_BUSY_MASK
        device.wait_us(10)
        value = device.read(regs.REG_DELAY_TRIM)
        assert not value & regs.DELAY_TRIM_BUSY_MASK
        assert ((value >> 8 & 0xFF) ^ 0x80) - 0x80 == offset
        assert bool(value & regs.DELAY_TRIM_CFLAG_MASK) == cflag


def test_core_reset_hides_reports_and_refuses_writes():
    device = single_lane(centred(0))
    device.wait_us(500)
    assert device.read(regs.REG_LANE_STATUS) & regs.LANE_STATUS_LOCKED_MASK
    device.write(regs.REG_CORE_STATUS, 1)
    assert device.read(regs.REG_CORE_STATUS) == 0
    device.before_write(regs.REG_DELAY_TRIM, 1, device.core_reset)
    device.write(regs.REG_DELAY_TRIM, 30)
    device.wait_us(1)
    value = device.read(regs.REG_DELAY_TRIM)
    assert value & 0xFF == 0
    assert device.read(regs.REG_CORE_STATUS) == 1
    assert not device.read(regs.REG_LANE_STATUS) & regs.LANE_STATUS_LOCK_LOST_MASK
