# Driver training case tests

import pytest

from tineola_model import cases, training_cases
from tineola_model.core import ModelError
from tineola_model.eye import BOUNDED, NOT_TRAINED, ONE_ZONE, lane_window
from tineola_model.training_cases import skew_of

DRIVER_CASES = [training_cases.train_centred, training_cases.train_ber, training_cases.train_core_reset]


def refresh(case):
    """Rules and windows of the live lanes after a change to their eyes."""
    for lane, eye, bit_offset in cases.lane_eyes(case):
        if case.trained_rules[lane] != NOT_TRAINED:
            case.trained_rules[lane], case.trained_windows[lane] = lane_window(eye, bit_offset=bit_offset)


def test_new_cases_are_in_the_training_list():
    names = [make.__name__ for make in cases.TRAIN_CASES]
    assert names[-4:] == ["train_centred", "train_ber", "train_core_reset", "train_4096"]
    assert all(make in cases.CASES for make in cases.TRAIN_CASES)


@pytest.mark.parametrize("make", DRIVER_CASES)
def test_every_target_window_comes_from_the_rule(make):
    case = make()
    case.check(case, None)
    assert case.train == (0xFFFF, cases.TRAIN_START_NS) and case.scan is None
    for lane, rule in case.trained_rules.items():
        if rule == NOT_TRAINED:
            assert lane not in case.trained_windows
        else:
            low, high = case.trained_windows[lane]
            assert rule in (BOUNDED, ONE_ZONE) and high - low <= 16


def test_centred_lanes_reach_both_ends_of_the_band():
    case = training_cases.train_centred()
    centres = sorted(-lane.skew_ps / 25 for sc in case.subcarriers for lane in sc.lanes if not lane.dead)
    assert centres[0] == -11 and 30 in centres
    # the lanes above the band measure the duty offsets of subcarriers 1 and 3
    assert [lane for lane, centre in enumerate(-item.skew_ps / 25 for sc in case.subcarriers for item in sc.lanes)
            if centre > 30] == [4, 12]
    assert case.trained_rules[10] == NOT_TRAINED and case.lane_control[10] & cases.DISABLE


def test_disabled_lane_slot_is_erased():
    case = training_cases.train_centred()
    frames = cases.transmitted(case).frames[2]
    tributary = case.subcarriers[2].lanes[2].tributary
    assert all((beat >> (16 * k + 4 * tributary)) & 15 == 0 for frame in frames for beat in frame.beats
               for k in range(4))
    assert any((beat >> 4 * (tributary ^ 1)) & 15 for beat in frames[0].beats)


def test_dead_lane_check_fails_on_a_live_lane():
    case = training_cases.train_centred()
    training_cases.check_dead_lanes(case)
    case.subcarriers[2].lanes[2].dead.clear()
    with pytest.raises(ModelError, match="dead lane 10 holds sync words"):
        training_cases.check_dead_lanes(case)


def test_centred_check_fails_without_the_other_edge_order():
    case = training_cases.train_centred()
    for sc in case.subcarriers:
        sc.duty_ps = 0
    refresh(case)
    with pytest.raises(ModelError, match="both edge orders"):
        case.check(case, None)


def test_centred_check_fails_without_a_lane_at_the_end_of_the_band():
    case = training_cases.train_centred()
    case.subcarriers[0].lanes[0].skew_ps = skew_of(-10)
    refresh(case)
    with pytest.raises(ModelError, match="both ends"):
        case.check(case, None)


def test_sign_edge_check_fails_with_a_small_duty_offset():
    case = training_cases.train_centred()
    for sc in case.subcarriers:
        sc.duty_ps = min(sc.duty_ps, 150)
    refresh(case)
    with pytest.raises(ModelError, match="sign edge alone trains every lane"):
        training_cases.check_sign_edge_caught(case)


def test_ber_check_fails_on_a_period_with_a_bad_overhead():
    case = training_cases.train_ber()
    # this seed sends a count with two bit errors in frame 0 of tributary 2
    case.subcarriers[0].seed = 7110
    with pytest.raises(ModelError, match="frame 0 of tributary 2 on subcarrier 0"):
        training_cases.check_clean_overhead(case)


def test_ber_check_fails_with_one_rule_on_a_subcarrier():
    case = training_cases.train_ber()
    # eye centres of 20 and 11 taps give lanes 0 and 2 a single zone each
    lanes = case.subcarriers[0].lanes
    lanes[0].skew_ps, lanes[2].skew_ps = skew_of(20), skew_of(11)
    refresh(case)
    with pytest.raises(ModelError, match="subcarrier 0 does not have lanes on both rules"):
        case.check(case, None)


def test_driver_case_check_fails_on_a_stale_window():
    case = training_cases.train_core_reset()
    case.trained_windows[5] = (60, 76)
    with pytest.raises(ModelError, match="lane 5 has the bounded rule and window"):
        case.check(case, None)


def test_core_reset_check_fails_on_a_reset_after_the_coarse_scan():
    case = training_cases.train_core_reset()
    case.actions[-1] = (20.0e6, "reset", ("core",))
    with pytest.raises(ModelError, match="outside the coarse scan"):
        case.check(case, None)
    assert case.voided_min == {lane: 1 for lane in range(16)}


def test_scan_case_writes_a_scan_and_no_training():
    case = training_cases.train_4096()
    case.check(case, None)
    mask, low, high, _ = case.scan
    assert case.train is None and case.frame_length == 4096 and case.qualify == 400
    assert sorted(case.scan_zones) == [lane for lane in range(16) if mask >> lane & 1]
    assert high - low + 1 <= 12
    assert 0x0060 + 1 in dict(case.setup_writes())


def test_scan_check_fails_on_a_lane_closed_at_its_target():
    case = training_cases.train_4096()
    case.delay_targets[2] = 48
    with pytest.raises(ModelError, match="lane 2 is not 500 ps clear"):
        case.check(case, None)


def test_scan_check_fails_on_a_zone_that_misses_the_lane():
    case = training_cases.train_4096()
    case.scan_zones[1] = (44, 46, 50, 52)
    with pytest.raises(ModelError, match="lane 1 reads closed at 41"):
        case.check(case, None)


def test_case_file_carries_the_new_records(tmp_path):
    case = training_cases.train_4096()
    case.check = None
    cases.write_case(case, tmp_path)
    text = (tmp_path / "train_4096" / "case.txt").read_text().splitlines()
    mask, low, high, ns = case.scan
    assert f"scan 0x{mask:04X} {low} {high} {int(ns)}" in text
    assert f"scan_zone 1 {' '.join(str(v) for v in case.scan_zones[1])}" in text
    assert not any(line.startswith("train ") for line in text)
