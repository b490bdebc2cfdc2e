# ============================================================================
# test_job.py : weights of whole jobs in real arithmetic
# ============================================================================

import random

import numpy as np
import pytest

import bdp_model as m
import gen_cases

EPS = 0x0040
NULL_LIMIT_DB = -60.0
NORM_LIMIT = 5e-4
CROSS_LIMIT = 3e-3


def to_complex(rows):
    return np.array([[complex(real, imag) for real, imag in row] for row in rows]) / 32768.0


def check_weights(channel, user, result):
    matrix = to_complex(channel)
    weights = to_complex(result.weights).T
    others = [row for row in range(m.ROWS) if row // m.LAYERS != user]
    lengths = np.linalg.norm(matrix[others], axis=1)[:, None]
    nulling = np.abs(matrix[others] @ weights) / lengths
    assert 20 * np.log10(nulling.max()) < NULL_LIMIT_DB
    assert np.abs(np.linalg.norm(weights, axis=0) - 1.0).max() < NORM_LIMIT
    gram = weights.conj().T @ weights
    assert np.abs(gram - np.diag(np.diag(gram))).max() < CROSS_LIMIT


@pytest.mark.parametrize('make, seed', [
    (gen_cases.random_channel, 1),
    (gen_cases.random_channel, 2),
    (gen_cases.full_scale_channel, 3),
    (gen_cases.muted_channel, 4),
])
def test_weights_null_other_users(make, seed):
    channel = make(random.Random(seed))
    for user in range(m.USERS):
        result = m.run_job(channel, user, EPS, 6)
        assert 1 <= result.sweeps <= 6
        check_weights(channel, user, result)


def test_zero_subband_gives_zero_weights():
    channel = gen_cases.zero_channel(None)
    result = m.run_job(channel, 1, EPS, 6)
    assert result.sweeps == 1 and result.rotations == 0 and not result.saturated
    assert all(element == (0, 0) for column in result.weights for element in column)


@pytest.mark.parametrize('limit, expected', [(0, 1), (1, 1), (3, 3), (6, 6), (7, 6)])
def test_sweep_limit_with_eps_zero(limit, expected):
    channel = gen_cases.random_channel(random.Random(5))
    assert m.run_job(channel, 0, 0, limit).sweeps == expected


def rotate_pair(first, second, exp_p, exp_q, eps=0):
    """One Jacobi rotation as the job does it, with the new exponents."""
    sat = m.Saturation()
    norm_p = m.squared_norm(first)
    norm_q = m.squared_norm(second)
    cross = m.inner_product(first, second, 0, sat)
    rotate, cosine, sigma, sigma_exp = m.jacobi_parameters(norm_p, norm_q, cross, eps, exp_p, exp_q)
    assert rotate
    out_p = m.rotated_exponent(norm_p, exp_p, norm_q, exp_q, sigma, sigma_exp)
    out_q = m.rotated_exponent(norm_q, exp_q, norm_p, exp_p, sigma, sigma_exp)
    pairs = [m.lane_rotate(p, q, cosine, sigma, (exp_p, exp_q, out_p, out_q, sigma_exp), sat)
             for p, q in zip(first, second)]
    assert not sat.seen
    return [pair[0] for pair in pairs], [pair[1] for pair in pairs], out_p, out_q


@pytest.mark.parametrize('seed', range(8))
def test_column_50_db_below_keeps_its_precision(seed):
    rng = random.Random(seed)
    rows = m.ANTENNAS - m.REFLECTORS
    big = [(round(rng.gauss(0, 2500)), round(rng.gauss(0, 2500))) for _ in range(rows)]
    small = [(round(0.003 * real + rng.gauss(0, 8)), round(0.003 * imag + rng.gauss(0, 8)))
             for real, imag in big]
    exp_big = 2
    exp_small = exp_big - 8
    small = [(real * 256, imag * 256) for real, imag in small]
    new_small, new_big, out_small, out_big = rotate_pair(small, big, exp_small, exp_big)

    # The small column stays within two of its own exponent. At the common
    # exponent of the big one it would keep about six bits.
    assert out_small <= exp_small + 2
    assert out_big <= exp_big + 1
    assert m.squared_norm(new_small) > 1 << 22

    # Its cross product with the big column is at the rounding of its own size
    small_value = to_complex([new_small])[0] * 2.0 ** out_small
    big_value = to_complex([new_big])[0] * 2.0 ** out_big
    cosine = abs(np.vdot(small_value, big_value)) / np.linalg.norm(small_value) / np.linalg.norm(big_value)
    assert cosine < 2.0 ** -11


def jammed(value, shift):
    """Arithmetic right shift with the dropped bits kept as a sticky bit 0."""
    if shift <= 0:
        return value << -shift
    shift = min(shift, 31)
    result = value >> shift
    if value != result << shift:
        result |= 1
    return result


def lane_rotate_sum(first, exp_first, second, exp_second, exp_out):
    """The sum as the lanes form it, before the saturation."""
    guard = m.ROTATE_GUARD
    if exp_second > exp_first:
        first, exp_first, second, exp_second = second, exp_second, first, exp_first
    total = jammed(first, exp_out - exp_first - guard) + jammed(second, exp_out - exp_second - guard)
    return m.round_even(jammed(total, guard), 15)


def test_rotate_sum_matches_aligned_sticky_sum():
    # The lanes shift the larger-exponent product left by G + e - e_out
    # (at least 1) and the other by the same rule, right with a sticky bit
    # when negative, add in 52 bits and round G + 15 bits.
    rng = random.Random(7)
    cases = []
    for _ in range(20000):
        first = rng.randint(-(1 << 31), 1 << 31) >> rng.randint(0, 31)
        second = rng.randint(-(1 << 31), 1 << 31) >> rng.randint(0, 31)
        exp_first = rng.randint(-16, 8)
        exp_second = exp_first - rng.randint(-40, 40)
        exp_out = max(exp_first, exp_second) + 2 - rng.randint(0, 12)
        cases.append((first, exp_first, second, exp_second, exp_out))

    # Sums within a quarter step of a rounding tie, with both terms shifted
    # right when there are too few guard bits
    for _ in range(20000):
        total = ((2 * rng.randint(0, 1 << 14) + 1) << 16) + rng.randint(-3, 3)
        first = rng.randint(0, total)
        exp_first = rng.randint(-16, 8)
        cases.append((first, exp_first, total - first, exp_first, exp_first + 2))

    for first, exp_first, second, exp_second, exp_out in cases:
        sat = m.Saturation()
        expected = m.rotate_sum(first, exp_first, second, exp_second, exp_out, sat)
        if not sat.seen:
            assert lane_rotate_sum(first, exp_first, second, exp_second, exp_out) == expected
