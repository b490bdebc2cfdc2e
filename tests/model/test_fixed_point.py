# ============================================================================
# test_fixed_point.py : rounding, saturation and the scalar float
# ============================================================================

import random
from fractions import Fraction

import pytest

import bdp_model as m


def exact(value):
    return Fraction(value.mag) * Fraction(2) ** value.exp * (-1 if value.sign else 1)


def random_float(rng, sign=None):
    mag = rng.randrange(1 << 17, 1 << 18)
    sign = rng.randrange(2) if sign is None else sign
    return m.Float(sign, mag, rng.randrange(-60, 20))


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

@pytest.mark.parametrize('value, shift, expected', [
    (5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4),
    (6, 2, 2), (10, 2, 2), (14, 2, 4), (-6, 2, -2), (-10, 2, -2),
    (9, 2, 2), (11, 2, 3), (-9, 2, -2), (-11, 2, -3),
    (3, 0, 3), (3, -2, 12),
])
def test_round_even_ties(value, shift, expected):
    assert m.round_even(value, shift) == expected


def test_round_even_nearest():
    rng = random.Random(11)
    for _ in range(2000):
        value = rng.randrange(-1 << 40, 1 << 40)
        shift = rng.randrange(1, 30)
        result = m.round_even(value, shift)
        error = Fraction(value, 1 << shift) - result
        assert abs(error) <= Fraction(1, 2)
        if abs(error) == Fraction(1, 2):
            assert result % 2 == 0


def test_saturation_is_sticky():
    sat = m.Saturation()
    assert sat.clip16(32767) == 32767 and sat.clip16(-32768) == -32768
    assert not sat.seen
    assert sat.clip16(40000) == 32767 and sat.seen
    assert sat.clip16(5) == 5 and sat.seen

    wide = m.Saturation()
    assert wide.clip48((1 << 47) - 1) == (1 << 47) - 1 and not wide.seen
    assert wide.clip48(-(1 << 47) - 1) == -(1 << 47) and wide.seen


# ----------------------------------------------------------------------------
# Float operations against exact arithmetic
# ----------------------------------------------------------------------------

def test_fmul_truncates_within_one_ulp():
    rng = random.Random(12)
    for _ in range(3000):
        a, b = random_float(rng), random_float(rng)
        result = m.fmul(a, b)
        assert (1 << 17) <= result.mag < (1 << 18)
        true = abs(exact(a) * exact(b))
        assert abs(exact(result)) <= true
        assert true - abs(exact(result)) < true * Fraction(1, 1 << 17)
        assert result.sign == a.sign ^ b.sign
    assert m.fmul(m.ZERO, a) == m.ZERO


def test_fadd_positive_within_two_ulps():
    rng = random.Random(13)
    for _ in range(3000):
        a = random_float(rng, 0)
        b = m.Float(0, rng.randrange(1 << 17, 1 << 18), a.exp - rng.randrange(0, 24))
        result = m.fadd_positive(a, b)
        true = exact(a) + exact(b)
        assert exact(result) <= true
        assert true - exact(result) < 2 * Fraction(2) ** result.exp
        assert m.fadd_positive(b, a) == result
    assert m.fadd_positive(m.ZERO, a) == a


def test_from_int_and_to_fixed16():
    rng = random.Random(14)
    for _ in range(2000):
        value = rng.randrange(-1 << 40, 1 << 40)
        converted = m.from_int(value, -5)
        true = Fraction(value, 32)
        assert abs(true - exact(converted)) < abs(true) * Fraction(1, 1 << 17) + Fraction(1, 1 << 60)
    for _ in range(2000):
        value = random_float(rng)
        exponent = value.exp + 18 + rng.randrange(0, 6)
        fixed = m.to_fixed16(value, exponent)
        assert abs(Fraction(fixed) * Fraction(2) ** (exponent - 15) - exact(value)) <= Fraction(2) ** (exponent - 16)
    assert m.to_fixed16(m.from_int(1, 0), 0) == 32767
    assert m.to_fixed16(m.from_int(-1, 0), 0) == -32768


def test_fgreater_matches_exact_order():
    rng = random.Random(15)
    for _ in range(2000):
        a, b = random_float(rng, 0), random_float(rng, 0)
        if rng.random() < 0.2:
            b = m.Float(0, b.mag, a.exp)
        assert m.fgreater(a, b) == (exact(a) > exact(b))
    assert not m.fgreater(m.ZERO, m.ZERO)
    assert m.fgreater(a, m.ZERO) and not m.fgreater(m.ZERO, a)
