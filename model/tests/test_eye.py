# Eye geometry tests

import pytest

from tineola_model.eye import (BOUNDED, FALLING, NOT_TRAINED, OFFSET_HIGH, OFFSET_LOW, ONE_ZONE, RISING, Eye,
                               clamp, clear_runs, gaps, lane_window, one_zone_side, placed, reading, scan_zone,
                               sign_centre, sign_crosses_first, sign_edge_target, trained_window, walk_taps,
                               whole_crossing_below)


def test_centred_lane_is_sampled_mid_eye():
    eye = Eye()
    assert eye.clearance(RISING, 0) == eye.clearance(FALLING, 0) == 1000
    assert eye.bit_shift(0) == 0
    # 40 taps is 1,000 ps, on the transition
    assert eye.clear(39) and not eye.clear(40) and eye.bit_shift(41) == -1
    assert eye.bit_shift(-11) == 0


def test_edge_aligned_lane_fails_at_the_load_value():
    eye = Eye(skew_ps=1000, jitter_ps=200)
    assert not eye.clear(0)
    assert not eye.sign_open(0, 0) and not eye.sign_open(0, 1)
    # the next bit's middle is 40 taps later, and the window keeps 700 ps either side
    assert trained_window(eye) == (32, 48)
    assert all(eye.clear(offset, 700) for offset in range(32, 49))


def test_jitter_zone_width_is_centred():
    eye = Eye(skew_ps=0, jitter_ps=400)
    # the zone runs 200 ps either side of the transition at 1,000 ps
    assert eye.clear(31) and not eye.clear(32)


def test_duty_moves_the_falling_edge_only():
    eye = Eye(duty_ps=400)
    assert eye.clearance(RISING, 0) == 1000 and eye.clearance(FALLING, 0) == 600
    assert eye.shift(FALLING, -25) == 1 and eye.shift(RISING, -25) == 0
    # the edges take bits of different shifts between their transitions
    assert eye.margin(-25) is None and not eye.clear(-25)


def test_trained_window_is_the_bounded_run_narrowed_to_the_best_taps():
    eye = Eye(skew_ps=-900, jitter_ps=150)
    runs = clear_runs(eye)
    assert runs[0][0] == OFFSET_LOW and runs[-1][1] == OFFSET_HIGH
    low, high = trained_window(eye)
    assert (low, high) == (28, 44)
    centre = sum(runs[1]) / 2
    assert low <= centre <= high


def test_trained_window_refuses_a_lane_without_a_bounded_run():
    with pytest.raises(ValueError):
        trained_window(Eye(skew_ps=0, duty_ps=400, jitter_ps=150))


def test_trained_window_needs_the_zone_below_the_run_placed():
    # the zone below taps -4 to 68 begins at the low end of the range, so the host cannot place it
    eye = Eye(skew_ps=-800, jitter_ps=150)
    assert clear_runs(eye) == [(-4, 68), (76, 116)]
    with pytest.raises(ValueError):
        trained_window(eye)


def test_sign_edge_alone_lands_where_the_other_edge_is_wrong():
    # 400 ps of duty offset against a 150 ps zone merges the runs of the sign edge
    eye = Eye(skew_ps=300, duty_ps=400, jitter_ps=150)
    centre = sign_centre(eye, 1)
    assert eye.sign_open(centre, 1) and not eye.clear(centre)
    low, high = trained_window(eye)
    assert not low <= centre <= high
    # with the other bit offset parity the same lane trains right from the sign edge
    assert eye.clear(sign_centre(eye, 0))


def test_sign_edge_moves_at_each_crossing():
    eye = Eye(skew_ps=0)
    assert eye.sign_edge(0, 0) == [RISING]
    assert eye.sign_edge(50, 0) == [FALLING]
    assert eye.sign_edge(0, 1) == [FALLING]


def test_walk_stops_at_the_ends():
    assert clamp(-128) == OFFSET_LOW == -11 and clamp(127) == OFFSET_HIGH == 116
    assert walk_taps(0, 3) == [1, 2, 3]
    assert walk_taps(5, -128)[-1] == -11 and len(walk_taps(5, -128)) == 16
    assert walk_taps(7, 7) == []


def test_lane_window_keeps_the_bounded_window():
    eye = Eye(skew_ps=-900, jitter_ps=150)
    assert lane_window(eye) == (BOUNDED, trained_window(eye))


def test_one_zone_window_is_centred_on_the_eye_near_the_load_value():
    # a centred front end: one zone at 37 to 43, both runs cut by an end of the range
    eye = Eye(jitter_ps=150)
    assert clear_runs(eye) == [(-11, 36), (44, 116)]
    assert lane_window(eye) == (ONE_ZONE, (-8, 8))
    assert all(eye.clear(offset, 700) for offset in range(-8, 9))


def test_one_zone_window_takes_the_side_whose_run_is_half_a_bit():
    # the run above the zone at 62 to 78 is 38 taps, short of half a bit
    eye = Eye(skew_ps=-750, jitter_ps=400)
    assert one_zone_side(eye)[0] == (-1, 61)
    assert lane_window(eye) == (ONE_ZONE, (22, 38))
    # with the narrower zone both sides qualify, and the one nearer the load value is taken
    assert one_zone_side(Eye(skew_ps=-750, jitter_ps=150))[1] == 30


def test_one_zone_window_centres_both_edges():
    # the falling edge's zone lies 20 taps above the rising edge's
    eye = Eye(skew_ps=-350, duty_ps=500, jitter_ps=150)
    rule, (low, high) = lane_window(eye)
    assert rule == ONE_ZONE and (low + high) / 2 == 24
    assert not low <= 14 <= high and not low <= 34 <= high


def test_a_dead_lane_has_no_window():
    # a zone of 1,800 ps leaves a bounded run of 7 taps, short of half a bit
    eye = Eye(jitter_ps=1800)
    assert placed(clear_runs(eye)) == [(77, 83)]
    assert lane_window(eye) == (NOT_TRAINED, None)


def test_edge_order_follows_the_bit_offset_and_the_duty_sign():
    eye = Eye(skew_ps=-350, duty_ps=500, jitter_ps=150)
    zone = gaps(clear_runs(eye))[0]
    # the rising edge crosses first, and carries the sign below the zone at an even bit offset
    assert sign_crosses_first(eye, 0, zone) and not sign_crosses_first(eye, 1, zone)
    assert all(not reading(eye, offset, 0) for offset in range(zone[0] + 3, zone[1] - 2))
    assert all(reading(eye, offset, 1) for offset in range(zone[0], zone[1] + 1))
    flipped = Eye(skew_ps=-350, duty_ps=-500, jitter_ps=150)
    assert sign_crosses_first(flipped, 1, gaps(clear_runs(flipped))[0])


def test_sign_edge_target_centres_the_sign_edge():
    eye = Eye(skew_ps=-350, duty_ps=500, jitter_ps=150)
    run = one_zone_side(eye)[0]
    assert sign_edge_target(eye, 0, run) == 14 and sign_edge_target(eye, 1, run) == 34


def test_scan_zone_spreads_both_ends_by_a_tap():
    eye = Eye(skew_ps=-100, jitter_ps=150)
    assert [offset for offset in range(36, 52) if not reading(eye, offset, 0)] == list(range(41, 48))
    assert scan_zone(eye, 0, 38, 50) == (40, 42, 47, 49)
    with pytest.raises(ValueError, match="too near"):
        scan_zone(eye, 0, 40, 50)
    with pytest.raises(ValueError, match="no closed tap"):
        scan_zone(eye, 0, 0, 30)


def test_first_run_bounded_where_the_readings_show_a_crossing_below():
    # the edge without the sign enters its zone at -7, where the reading changes parity
    eye = Eye(skew_ps=-375, duty_ps=520, jitter_ps=150)
    assert lane_window(eye)[0] == ONE_ZONE
    rule, (low, high) = lane_window(eye, bit_offset=0)
    assert rule == BOUNDED and low <= 25 <= high
    assert not whole_crossing_below(eye, 0, -8)
