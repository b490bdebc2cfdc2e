# ============================================================================
# test_tables.py : reciprocal square root and reciprocal accuracy
# ============================================================================

import bdp_model as m

# Worst relative error allowed after the Newton step
BOUND = 2.0 ** -15


def mantissas(entries):
    """Ends and every eighth mantissa of every table interval."""
    for index in range(entries):
        first = (128 + index) << 10
        yield from range(first, first + 1024, 8)
        yield first + 1023


def test_table_sizes():
    assert len(m.RSQRT_TABLE) == m.RSQRT_ENTRIES
    assert len(m.RECIP_TABLE) == m.RECIP_ENTRIES
    assert all(value < 1 << 16 for value in m.RSQRT_TABLE)
    assert all(value < 1 << 17 for value in m.RECIP_TABLE)


def test_rsqrt_over_table_range():
    worst = 0.0
    for fraction in mantissas(m.RSQRT_ENTRIES):
        # fractions of 2**18 and above take the odd exponent
        if fraction < 1 << 18:
            value = m.Float(0, fraction, -17)
        else:
            value = m.Float(0, fraction >> 1, -16)
        result = m.frsqrt(value)
        worst = max(worst, abs(result.value() * value.value() ** 0.5 - 1.0))
    assert worst < BOUND


def test_rsqrt_scales_with_exponent():
    value = m.Float(0, 200000, -17)
    base = m.frsqrt(value)
    for shift in range(-40, 41, 2):
        scaled = m.frsqrt(m.Float(0, 200000, -17 + shift))
        assert scaled.mag == base.mag and scaled.exp == base.exp - shift // 2
    assert m.frsqrt(m.ZERO) == m.ZERO


def test_recip_over_table_range():
    worst = 0.0
    for fraction in mantissas(m.RECIP_ENTRIES):
        for sign in (0, 1):
            value = m.Float(sign, fraction, -17)
            result = m.frecip(value)
            assert result.sign == sign
            worst = max(worst, abs(result.value() * value.value() - 1.0))
    assert worst < BOUND
    assert m.frecip(m.ZERO) == m.ZERO
