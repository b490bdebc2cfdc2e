#!/usr/bin/env python3
# ============================================================================
# bdp_stats.py : accuracy and sweep statistics of the model
# ============================================================================

import argparse
import cmath
import collections
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bdp_cycles
import bdp_memory
import bdp_model
import gen_cases


def to_complex(rows):
    return np.array([[complex(real, imag) for real, imag in row] for row in rows]) / 32768.0


def job_figures(channel, user, eps):
    """Sweeps, nulling ratios, unit-norm errors and cross products of one job."""
    result = bdp_model.run_job(channel, user, eps, 6)
    matrix = to_complex(channel)
    weights = to_complex(result.weights).T
    others = [row for row in range(bdp_model.ROWS) if row // bdp_model.LAYERS != user]
    lengths = np.linalg.norm(matrix[others], axis=1)[:, None]
    nulling = (np.abs(matrix[others] @ weights) / lengths).ravel()
    norm_error = np.abs(np.linalg.norm(weights, axis=0) - 1.0)
    gram = weights.conj().T @ weights
    cross = np.abs(gram[~np.eye(bdp_model.LAYERS, dtype=bool)])
    return result.sweeps, result.saturated, nulling, norm_error, cross


def decibels(value):
    return 20.0 * np.log10(max(value, 1e-12))


def channel_set(name, count, seed, eps, users=range(bdp_model.USERS)):
    rng = random.Random(seed)
    make = {
        'random': gen_cases.random_channel,
        'parallel layers': gen_cases.parallel_layers_channel,
        'parallel users': gen_cases.parallel_users_channel,
    }[name]
    sweeps = collections.Counter()
    saturated = 0
    nulling = []
    norm_error = []
    cross = []
    for _ in range(count):
        channel = make(rng)
        for user in users:
            figures = job_figures(channel, user, eps)
            sweeps[figures[0]] += 1
            saturated += figures[1]
            nulling.append(figures[2])
            norm_error.append(figures[3])
            cross.append(figures[4])
    return {
        'jobs': sum(sweeps.values()),
        'sweeps': sweeps,
        'saturated': saturated,
        'nulling': np.concatenate(nulling),
        'norm_error': np.concatenate(norm_error),
        'cross': np.concatenate(cross),
    }


def table_range_errors():
    """Worst relative error of frsqrt and frecip over every 18-bit mantissa."""
    worst_rsqrt = 0.0
    worst_recip = 0.0
    for exponent in (-17, -18):
        for mantissa in range(1 << 17, 1 << 18):
            value = bdp_model.Float(0, mantissa, exponent)
            exact = value.value()
            worst_rsqrt = max(worst_rsqrt, abs(bdp_model.frsqrt(value).value() * exact ** 0.5 - 1.0))
            if exponent == -17:
                worst_recip = max(worst_recip, abs(bdp_model.frecip(value).value() * exact - 1.0))
    return worst_rsqrt, worst_recip


def concentrated_channel(seed):
    """User 0's four layers at the top of exponent 3 on antennas 0 to 15,
    each a copy of one row turned by its own phase, and the other users on
    antennas 16 to 31, so that B keeps the whole energy of the four rows.
    """
    rng = random.Random(seed)
    base = [cmath.rect(1.0, rng.uniform(0.0, 2.0 * math.pi)) for _ in range(16)]
    scale = math.sqrt(2.0 ** 34 * (1.0 - rng.uniform(0.0, 3e-5)) / 16)
    channel = []
    for layer in range(bdp_model.LAYERS):
        turn = cmath.rect(1.0, rng.uniform(0.0, 2.0 * math.pi)) if layer else 1.0
        channel.append([(round((value * turn * scale).real), round((value * turn * scale).imag))
                        for value in base] + [(0, 0)] * 16)
    for _ in range(bdp_model.ROWS - bdp_model.LAYERS):
        channel.append([(0, 0)] * 16 + [gen_cases.gaussian_element(rng) for _ in range(16)])
    return channel


def normalization_range(seed):
    """Largest squared norm of a B column, over 2**30, seen by normalize_scale."""
    seen = []
    original = bdp_model.normalize_scale

    def spy(norm, exp_col):
        seen.append(norm / 2.0 ** 30)
        return original(norm, exp_col)

    bdp_model.normalize_scale = spy
    try:
        bdp_model.run_job(concentrated_channel(seed), 0, 0x0040, 6)
        stopped = False
    except AssertionError:
        stopped = True
    finally:
        bdp_model.normalize_scale = original
    return max(seen), stopped


def main():
    parser = argparse.ArgumentParser(description='Print the model statistics as reStructuredText tables.')
    parser.add_argument('--channels', type=int, default=300, help='random channels a set')
    parser.add_argument('--parallel', type=int, default=100, help='nearly parallel channels a set')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    # Channel sets
    sets = [
        ('random', 0x0040, args.channels, args.seed, range(4)),
        ('random', 0x0000, args.channels, args.seed, range(4)),
        ('parallel layers', 0x0040, args.parallel, args.seed + 1, (2,)),
        ('parallel layers', 0x0040, args.parallel, args.seed + 1, (0, 1, 3)),
        ('parallel users', 0x0040, args.parallel, args.seed + 2, (0, 1)),
        ('parallel users', 0x0040, args.parallel, args.seed + 2, (2, 3)),
    ]
    results = []
    for name, eps, count, seed, users in sets:
        results.append(channel_set(name, count, seed, eps, users))

    # Sweeps
    print('Sweeps and cycles')
    print()
    print('%-16s %-6s %-6s %-5s %s' % ('set', 'eps', 'users', 'jobs', ' '.join('s=%d' % n for n in range(1, 7))))
    for (name, eps, count, seed, users), result in zip(sets, results):
        histogram = ' '.join('%4d' % result['sweeps'][n] for n in range(1, 7))
        print('%-16s 0x%04x %-6s %-5d %s  sat %d  seed %d  channels %d' % (
            name, eps, ''.join(str(user) for user in users), result['jobs'], histogram,
            result['saturated'], seed, count))
    print()

    # Accuracy
    print('Accuracy')
    print()
    print('%-16s %-6s %-6s %12s %12s %12s %12s %12s' % (
        'set', 'eps', 'users', 'null worst', 'null median', 'norm worst', 'orth worst', 'orth median'))
    for (name, eps, count, seed, users), result in zip(sets, results):
        print('%-16s 0x%04x %-6s %9.1f dB %9.1f dB %12.2e %12.2e %12.2e' % (
            name, eps, ''.join(str(user) for user in users),
            decibels(result['nulling'].max()), decibels(np.median(result['nulling'])),
            result['norm_error'].max(), result['cross'].max(), np.median(result['cross'])))
    print()

    # Cycles
    histogram = results[0]['sweeps']
    mean = sum(bdp_cycles.job_cycles(sweeps) * count for sweeps, count in histogram.items()) / results[0]['jobs']
    print('Cycles, target %d: mean of the first set %.0f, %s' % (
        bdp_cycles.TARGET_CYCLES, mean,
        ', '.join('%d sweeps %d' % (sweeps, bdp_cycles.job_cycles(sweeps)) for sweeps in range(1, 7))))
    for phase, cycles in bdp_cycles.phase_cycles(6).items():
        print('  %-20s %5d' % (phase, cycles))
    print()

    # Tables and memory map
    worst_rsqrt, worst_recip = table_range_errors()
    print('Table range: rsqrt worst relative error %.3e, recip %.3e' % (worst_rsqrt, worst_recip))
    for seed in range(args.seed, args.seed + 8):
        largest, stopped = normalization_range(seed)
        print('Normalization range, concentrated channel seed %d: largest |b|^2 = 2^30 * %.6f%s' % (
            seed, largest, ', model stopped' if stopped else ''))
    for lanes in bdp_memory.SUPPORTED_LANES:
        print('Memory map, %d lanes: %d conflicts' % (lanes, len(bdp_memory.check_memory_map(lanes))))
    return 0


if __name__ == '__main__':
    sys.exit(main())
