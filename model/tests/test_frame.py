# Frame format and channel tests

import numpy as np
import pytest

from tineola_model.frame import (COUNT_CODES, ID_CODES, PRBS15, PRBS_PERIOD, SYNC_BITS, channel,
                                 count_codeword, decode_count, decode_id, tributary_bits)


def test_overhead_fields():
    bits = tributary_bits(512, 3, 2, 14, 0)
    for frame, mfc in enumerate((14, 15, 0)):
        assert bits[frame, :32].tolist() == SYNC_BITS.tolist()
        assert int("".join(map(str, bits[frame, :32])), 2) == 0xBD477658
        assert int("".join(map(str, bits[frame, 32:40])), 2) == ID_CODES[2]
        assert int("".join(map(str, bits[frame, 40:48])), 2) == COUNT_CODES[mfc]


def test_payload_is_continuous_prbs():
    bits = tributary_bits(512, 4, 0, 0, 123)
    payload = bits[:, 48:].ravel()
    expected = PRBS15[(123 + np.arange(payload.size)) % PRBS_PERIOD]
    assert np.array_equal(payload, expected)


def test_prbs_is_maximal_length():
    assert PRBS15.size == 32767
    assert int(PRBS15.sum()) == 16384
    runs = np.diff(np.flatnonzero(np.diff(PRBS15.astype(int)) != 0))
    assert runs.max() <= 15


@pytest.mark.parametrize("ident", range(4))
def test_id_decoding_distance(ident):
    code = ID_CODES[ident]
    assert decode_id(code) == ident
    for bit in range(8):
        assert decode_id(code ^ (1 << bit)) == ident
    for first in range(8):
        for second in range(first + 1, 8):
            assert decode_id(code ^ (1 << first) ^ (1 << second)) == ident
    others = [c for k, c in enumerate(ID_CODES) if k != ident]
    for flips in ((0, 1, 2), (5, 6, 7), (1, 3, 5)):
        field = code
        for bit in flips:
            field ^= 1 << bit
        if all(bin(field ^ c).count("1") > 2 for c in others):
            assert decode_id(field) is None


def test_count_codewords():
    # m3 m2 m1 m0 q2 q1 q0 q from the parity equations, typed in for a few counts
    assert [count_codeword(m) for m in (0, 1, 2, 5, 8, 15)] == [0x00, 0x17, 0x2B, 0x5A, 0x8E, 0xFF]
    for m, code in enumerate(COUNT_CODES):
        m3, m2, m1, m0 = (m >> 3) & 1, (m >> 2) & 1, (m >> 1) & 1, m & 1
        assert code >> 4 == m
        assert (code >> 3) & 1 == m3 ^ m2 ^ m1
        assert (code >> 2) & 1 == m3 ^ m2 ^ m0
        assert (code >> 1) & 1 == m3 ^ m1 ^ m0
        assert bin(code).count("1") % 2 == 0
    distances = [bin(a ^ b).count("1") for a in COUNT_CODES for b in COUNT_CODES if a != b]
    assert min(distances) == 4


@pytest.mark.parametrize("count", range(16))
def test_count_single_error_correction(count):
    code = COUNT_CODES[count]
    assert decode_count(code) == count
    for bit in range(8):
        assert decode_count(code ^ (1 << bit)) == count


@pytest.mark.parametrize("count", range(16))
def test_count_double_error_rejection(count):
    code = COUNT_CODES[count]
    for first in range(8):
        for second in range(first + 1, 8):
            assert decode_count(code ^ (1 << first) ^ (1 << second)) is None


def test_noiseless_channel():
    rng = np.random.default_rng(0)
    hard = rng.integers(0, 2, 1000, dtype=np.uint8)
    soft = channel(hard, 0, rng)
    assert np.array_equal(soft >> 3, hard)
    assert set((soft & 7).tolist()) == {4}


@pytest.mark.parametrize("ber", [1e-3, 1e-2, 3e-2])
def test_channel_error_ratio(ber):
    rng = np.random.default_rng(1)
    count = 2_000_000
    hard = rng.integers(0, 2, count, dtype=np.uint8)
    soft = channel(hard, ber, rng)
    errors = int(((soft >> 3) != hard).sum())
    sigma = (count * ber * (1 - ber)) ** 0.5
    print(f"ber {ber}: {errors} errors in {count}, expected {count * ber:.0f}")
    assert abs(errors - count * ber) < 5 * sigma
    magnitude = soft & 7
    assert magnitude.min() == 0 and magnitude.max() == 7
    # errors carry small magnitudes
    assert magnitude[(soft >> 3) != hard].mean() < magnitude[(soft >> 3) == hard].mean()
