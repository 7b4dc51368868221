# Rules and targets of the RTL training cases, on the emulated device

import pytest

from tineola_model import cases
from tineola_model.eye import NOT_TRAINED
from tineola_model.lanes import lane_eye

from geometry import LaneEye

LANES = 16


def case_lanes(case):
    """Eye and bit offset of every lane of a case, dead lanes reading closed."""
    eyes, bit_offsets = [], []
    for sc in case.subcarriers:
        for lane in sc.lanes:
            eye = lane_eye(sc, lane)
            eyes.append(LaneEye(eye.skew_ps, eye.duty_ps, eye.jitter_ps, dead=bool(lane.dead)))
            bit_offsets.append(lane.bit_offset)
    return eyes, bit_offsets


# The RTL cases take an hour each, so their rules and windows are first
# judged here against the same eyes in seconds
# train_4096 scans part of the range and trains no lane
@pytest.mark.parametrize("make_case", [make_case for make_case in cases.TRAIN_CASES if make_case.__name__ != "train_4096"],
                         ids=lambda make_case: make_case.__name__)
def test_training_case_rules(bring_up, make_case):
    case = make_case()
    if not case.trained_rules and not case.trained_windows:
        pytest.fail(f"{case.name}: no expected rules or windows")
    eyes, bit_offsets = case_lanes(case)
    device, driver = bring_up(eyes, bit_offsets, frame_length=case.frame_length)
    status, training = driver.train(0xFFFF)
    failures = []
    for lane in range(LANES):
        result = training.lane[lane]
        expected = case.trained_rules.get(lane)
        window = case.trained_windows.get(lane)
        print(f"{case.name} lane {lane}: rule {result.rule} (expected {expected}), target {result.target}, "
              f"window {window}, placed end {result.placed_end}")
        if expected is not None and result.rule != expected:
            failures.append(f"lane {lane}: rule {result.rule}, expected {expected}")
        if window and not window[0] <= result.target <= window[1]:
            failures.append(f"lane {lane}: target {result.target} outside {window}")
    dead = [lane for lane in range(LANES) if case.trained_rules.get(lane) == NOT_TRAINED]
    if status != (1 if dead else 0):
        failures.append(f"training returned {status} with dead lanes {dead}")
    assert not failures, f"{case.name}: " + "; ".join(failures)
