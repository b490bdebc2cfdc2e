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
