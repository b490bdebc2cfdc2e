# ============================================================================
# test_householder.py : reflectors on known vectors
# ============================================================================

import numpy as np
import pytest

import bdp_model as m


def reflect(column):
    """Apply the model's reflector to its own Q1.15 column in floating point.

    The pivot of the reflector is stored at the column exponent, as in the
    first QR step.
    """
    norm = m.squared_norm(column)
    exponent = m.column_exponent(norm)
    v0, tau = m.householder(norm, column[0], 0, exponent)
    x = np.array([complex(*element) for element in column]) / 32768.0
    v = x.copy()
    v[0] = complex(*v0) * 2.0 ** (exponent - 15)
    reflected = x - tau.value() * v * np.vdot(v, x)
    return v0, tau, v, x, reflected


def check_reflector(column):
    v0, tau, v, x, reflected = reflect(column)
    length = np.linalg.norm(x)
    assert abs(tau.value() * np.vdot(v, v).real - 2.0) < 1e-4
    assert np.linalg.norm(reflected[1:]) < 1e-4 * length
    assert abs(abs(reflected[0]) - length) < 1e-4 * length
    if column[0] != (0, 0):
        # the pivot goes to minus its own phase times the length
        phase = complex(*column[0]) / abs(complex(*column[0]))
        assert abs(reflected[0] + phase * length) < 1e-4 * length
    return v0, tau


def test_pivot_only():
    column = [(8192, 0)] + [(0, 0)] * 31
    v0, tau = check_reflector(column)
    assert m.column_exponent(m.squared_norm(column)) == 0
    assert abs(v0[0] - 16384) <= 1 and v0[1] == 0
    assert abs(tau.value() - 8.0) < 8.0 * 2.0 ** -15


def test_imaginary_pivot():
    column = [(0, -4096), (4096, 0), (0, 4096)] + [(0, 0)] * 29
    v0, _ = check_reflector(column)
    assert v0[0] == 0 and v0[1] < 0


@pytest.mark.parametrize('seed', range(4))
def test_random_columns(seed):
    rng = np.random.default_rng(seed)
    parts = np.clip(np.rint(rng.normal(0, 8192 >> (3 * seed), (32, 2))), -32768, 32767).astype(int)
    column = [(int(real), int(imag)) for real, imag in parts]
    check_reflector(column)


def test_zero_pivot_takes_phase_one():
    column = [(0, 0)] + [(3000, -2000)] * 31
    v0, tau = check_reflector(column)
    assert v0[1] == 0 and v0[0] > 0


def test_full_scale_pivot():
    # conjugated 0x8000 in I and Q, as the first step sees it
    column = [(-32768, 32768)] + [(-32768, -32768)] * 3 + [(0, 0)] * 28
    check_reflector(column)


def test_zero_column():
    v0, tau = m.householder(0, (0, 0), 0, 0)
    assert v0 == (0, 0) and tau == m.ZERO
