#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the testbench vectors
# ============================================================================

import argparse
import collections
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bdp_model
import bdp_stream
from bdp_stream import Beat

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, 'tests', 'cases')
PART_STD = 0.25 * 32768
PARALLEL_DB = -50.0
FULL_SCALE_SHARE = 0.3


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

def clip16(value):
    return max(-32768, min(32767, value))


def gaussian_element(rng, std=PART_STD):
    return (clip16(round(rng.gauss(0.0, std))), clip16(round(rng.gauss(0.0, std))))


def random_channel(rng):
    return [[gaussian_element(rng) for _ in range(bdp_model.ANTENNAS)] for _ in range(bdp_model.ROWS)]


def full_scale_channel(rng):
    channel = random_channel(rng)
    for row in channel:
        for antenna, (real, imag) in enumerate(row):
            if rng.random() < FULL_SCALE_SHARE:
                real = -32768
            if rng.random() < FULL_SCALE_SHARE:
                imag = -32768
            row[antenna] = (real, imag)
    return channel


def muted_channel(rng):
    channel = random_channel(rng)
    for row in channel:
        row[0] = (0, 0)
    return channel


def zero_channel(rng):
    return [[(0, 0)] * bdp_model.ANTENNAS for _ in range(bdp_model.ROWS)]


def near_copy(rng, row):
    std = PART_STD * 10.0 ** (PARALLEL_DB / 20.0)
    return [(clip16(real + round(rng.gauss(0.0, std))), clip16(imag + round(rng.gauss(0.0, std))))
            for real, imag in row]


def parallel_layers_channel(rng, user=2):
    """The user's four rows are one common row plus independent noise at -50 dB."""
    channel = random_channel(rng)
    common = [gaussian_element(rng) for _ in range(bdp_model.ANTENNAS)]
    for layer in range(bdp_model.LAYERS):
        channel[user * bdp_model.LAYERS + layer] = near_copy(rng, common)
    return channel


def parallel_users_channel(rng, first=0, second=1):
    """The second user's rows repeat the first user's rows plus noise at -50 dB."""
    channel = random_channel(rng)
    for layer in range(bdp_model.LAYERS):
        channel[second * bdp_model.LAYERS + layer] = near_copy(rng, channel[first * bdp_model.LAYERS + layer])
    return channel


def split_channel(rng, user, split=12, scale=0.06):
    """The user's rows on antennas split and up, the other rows below split.

    Every layer of the user gets the same column exponent, so that the
    projection holds the user's rows exactly.
    """
    channel = random_channel(rng)
    std = scale * 32768
    for row in range(bdp_model.ROWS):
        inside = row // bdp_model.LAYERS == user
        for antenna in range(bdp_model.ANTENNAS):
            if inside == (antenna < split):
                channel[row][antenna] = (0, 0)
            elif inside:
                channel[row][antenna] = gaussian_element(rng, std)
    return channel


def near_orthogonal_channel(rng, user=1, split=12, scale=0.06):
    """Layers 0 and 1 of the user are orthogonal but for one unit.

    Their cross product is then tiny beside their norm difference, so with
    EPS at 0 the first rotation of the pair has a zeta above 2**17.
    """
    channel = split_channel(rng, user, split, scale)
    first = user * bdp_model.LAYERS
    for antenna in range(split, bdp_model.ANTENNAS, 2):
        strong = channel[first][antenna]
        weak = channel[first + 1][antenna]
        weak = (weak[0] // 2, weak[1] // 2) if antenna > split else (1, -1)
        channel[first][antenna + 1] = strong
        channel[first + 1][antenna] = weak
        channel[first + 1][antenna + 1] = (-weak[0], -weak[1])
    real, imag = channel[first][split]
    channel[first][split] = (real + 1, imag)
    return channel


def peak_channel(rng, user=0, split=12, scale=0.06, antenna=14, peak=7000):
    """One large imaginary part in layer 0 of the user.

    The projection holds its conjugate, -7000, whose bits 13:11 are 100 and
    give a Booth digit of -2 in the squares of the norm unit.
    """
    channel = split_channel(rng, user, split, scale)
    first = user * bdp_model.LAYERS
    channel[first][antenna] = (channel[first][antenna][0], peak)
    return channel


def tiny_sine_channel(rng, user=0, split=12, std=12000):
    """Layer 1 of the user is one unit element, which layer 0 also holds.

    Layers 0 and 3 are orthogonal on the other antennas, in pairs (x, 2x)
    against (2y, -y), and layer 2 is zero. With EPS at 0 the rotation of
    layers 0 and 1 moves layer 1 to an exponent near -13, and its rounding
    leaves it a cross product with layer 3 of a few units of that grid. The
    rotation of layers 1 and 3 then has a sine below 2**-33, under the hold
    of the sine exponent at -32.
    """
    channel = split_channel(rng, user, split)
    first = user * bdp_model.LAYERS
    strong = channel[first]
    partner = [(0, 0)] * bdp_model.ANTENNAS
    for antenna in range(split + 1, bdp_model.ANTENNAS - 1, 2):
        x = tuple(max(-16384, min(16383, part)) for part in gaussian_element(rng, std))
        y = tuple(max(-16384, min(16383, part)) for part in gaussian_element(rng, std))
        strong[antenna] = x
        strong[antenna + 1] = (2 * x[0], 2 * x[1])
        partner[antenna] = (2 * y[0], 2 * y[1])
        partner[antenna + 1] = (-y[0], -y[1])
    channel[first + 1] = [(0, 0)] * bdp_model.ANTENNAS
    channel[first + 1][split] = (1, 0)
    channel[first + 2] = [(0, 0)] * bdp_model.ANTENNAS
    channel[first + 3] = partner
    return channel


def lone_element_channel(rng, lone, split=12, apart=None):
    """Every layer of a user in lone is one element that all other rows lack.

    lone maps a user to its first antenna and element, and layer l sits on
    the first antenna plus l, so that the four layers use the four lanes.
    The other users are random below split. Each weight is its element
    conjugated and scaled to unit magnitude, and the scale rounds it just
    beyond full scale. A part of 14150 or -14150 then saturates at -32768
    or 32767, after the conjugate for the imaginary part. All cross products
    are zero, so these jobs do not rotate.

    The user apart, if given, is random on antennas 20 to 31 alone, with
    layer 0 on antennas 20 to 23 and layers 1 to 3 on 24 to 31. Layer 0's
    cross products are then exactly zero, so in every Jacobi round only the
    pair without column 0 can rotate, and a sweep rotates through that pair
    alone.
    """
    channel = random_channel(rng)
    for row in range(bdp_model.ROWS):
        user = row // bdp_model.LAYERS
        if user in lone:
            first, element = lone[user]
            channel[row] = [(0, 0)] * bdp_model.ANTENNAS
            channel[row][first + row % bdp_model.LAYERS] = element
        elif user == apart:
            layer = row % bdp_model.LAYERS
            start, end = (20, 24) if layer == 0 else (24, 32)
            channel[row] = [element if start <= antenna < end else (0, 0)
                            for antenna, element in enumerate(channel[row])]
        else:
            channel[row][split:] = [(0, 0)] * (bdp_model.ANTENNAS - split)
    return channel


# ----------------------------------------------------------------------------
# Malformed subbands
# ----------------------------------------------------------------------------

def without_tlast(beats):
    return beats[:-1] + [Beat(beats[-1].tuser, 0, beats[-1].tdata)]


def early_tlast(beats, last=90):
    return beats[:last] + [Beat(beats[last].tuser, 1, beats[last].tdata)]


def truncated(beats, length):
    return beats[:length]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

class CaseBuilder:
    """Beats of one case, with its own seed and distinct subband numbers."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.numbers = self.rng.sample(range(1024), 16)
        self.beats = []

    def next_number(self):
        return self.numbers.pop(0)

    def subband(self, make_channel=random_channel, number=None):
        if number is None:
            number = self.next_number()
        return bdp_stream.subband_beats(number, make_channel(self.rng))

    def good(self, make_channel=random_channel, count=1):
        for _ in range(count):
            self.beats += self.subband(make_channel)


def case_random(builder):
    builder.good(count=3)


def case_workload(builder):
    builder.good(count=8)


def case_two_random(builder):
    builder.good(count=2)


def case_three_random(builder):
    builder.good(count=3)


def case_one_random(builder):
    builder.good(count=1)


def case_full_scale(builder):
    builder.good(full_scale_channel, count=2)


def case_muted_antenna(builder):
    builder.good(muted_channel, count=1)


def case_zero_subband(builder):
    builder.good()
    builder.good(zero_channel)
    builder.good()


def case_no_tlast(builder):
    builder.beats += without_tlast(builder.subband())
    builder.good(count=2)


def case_early_tlast(builder):
    builder.good()
    builder.beats += early_tlast(builder.subband())
    builder.good(count=2)


def case_restart(builder):
    builder.beats += truncated(builder.subband(), 61)
    builder.good(count=2)


def case_repeat(builder):
    builder.good()
    beats = builder.subband()
    builder.beats += truncated(beats, 50) + beats
    builder.good()


def case_idle_gap(builder):
    builder.beats += builder.subband(number=9)


def case_idle_restart(builder):
    builder.beats += truncated(builder.subband(number=275), 3)
    builder.beats += builder.subband(number=930)


def case_parallel_layers(builder):
    builder.good(parallel_layers_channel)
    builder.good(parallel_users_channel)


def case_split_users(builder):
    builder.good(peak_channel)
    builder.good(near_orthogonal_channel)


def case_tiny_sine(builder):
    builder.good(tiny_sine_channel)


def case_saturation(builder):
    builder.good(lambda rng: lone_element_channel(rng, {0: (12, (0, 14150)), 1: (16, (-14150, 0))}, apart=2))
    builder.good(lambda rng: lone_element_channel(rng, {2: (12, (0, -14150)), 3: (16, (14150, 0))}))


def all_sweeps(count):
    return lambda result: all(job.sweeps == count for job in result.jobs)


def dropped(count):
    return lambda result: len(result.dropped) == count


def no_drop(result):
    return not result.dropped


def saturated_users(*users):
    return lambda result: tuple(job.user for job in result.jobs if job.saturated) == users


def held_sines(*users):
    return lambda result: tuple(job.user for job in result.jobs if job.held_sines) == users


# name, seed, EPS, MAX_SWEEPS as written, beats, property the result must have
CASES = [
    ('random',                101, 0x0040, 6, case_random,          no_drop),
    ('workload',              102, 0x0040, 6, case_workload,        no_drop),
    ('six_sweeps',            103, 0x0000, 6, case_three_random,      all_sweeps(6)),
    ('full_scale',            104, 0x0040, 6, case_full_scale,      no_drop),
    ('muted_antenna',         105, 0x0040, 6, case_muted_antenna,   no_drop),
    ('zero_subband',          106, 0x0040, 6, case_zero_subband,    no_drop),
    ('eps0_limit1',           107, 0x0000, 1, case_one_random,      all_sweeps(1)),
    ('limit0',                108, 0x0040, 0, case_one_random,      all_sweeps(1)),
    ('limit7',                109, 0x0000, 7, case_one_random,      all_sweeps(6)),
    ('malformed_no_tlast',    110, 0x0040, 6, case_no_tlast,        dropped(1)),
    ('malformed_early_tlast', 111, 0x0040, 6, case_early_tlast,     dropped(1)),
    ('malformed_restart',     112, 0x0040, 6, case_restart,         dropped(1)),
    ('malformed_repeat',      113, 0x0040, 6, case_repeat,          dropped(1)),
    ('parallel_layers',       114, 0x0040, 6, case_parallel_layers, no_drop),
    ('split_users',           115, 0x0000, 1, case_split_users,     all_sweeps(1)),
    ('saturation',            116, 0x0040, 6, case_saturation,      saturated_users(0, 1, 2, 3)),
    ('tiny_sine',             137, 0x0000, 1, case_tiny_sine,       held_sines(0)),
    ('idle_gap',              138, 0x0040, 6, case_idle_gap,        no_drop),
    ('idle_restart',          139, 0x0040, 6, case_idle_restart,    dropped(1)),
]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# Every case folder holds:
#   input.hex     channel beats in stream order, "TUSER TLAST TDATA" a line
#                 (4, 1 and 32 hex digits, TDATA with bit 127 first)
#   expected.hex  every weight beat in output order, same format
#   settings.txt  "EPS <4 hex digits>" and "MAX_SWEEPS <decimal value to write>",
#                 written to the registers before the first beat
#   jobs.txt      "subband user sweeps sat model_cycles" a job, in output order
#   counters.txt  SUBBANDS, JOBS, DROPPED, ERR_SUBBAND (hex) and SAT_JOBS
#                 once every job has been sent
# Each file opens with one comment line naming this generator, and carries no
# other. Every case has its own fixed seed, and a run rewrites them byte for
# byte.

HEADER = '# Generated by model/gen_cases.py from the reference model, not to be edited\n'


def beat_line(beat):
    return '%04x %x %032x\n' % (beat.tuser, beat.tlast, beat.tdata)


def write_lines(path, lines):
    with open(path, 'w', newline='\n') as stream:
        stream.write(HEADER)
        stream.writelines(lines)


def write_case(folder, eps, max_sweeps, beats, result):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, 'input.hex'), [beat_line(beat) for beat in beats])
    write_lines(os.path.join(folder, 'expected.hex'), [beat_line(beat) for beat in result.beats])
    write_lines(os.path.join(folder, 'settings.txt'), ['EPS %04x\n' % eps, 'MAX_SWEEPS %d\n' % max_sweeps])
    write_lines(os.path.join(folder, 'jobs.txt'),
                ['%d %d %d %d %d\n' % (job.subband, job.user, job.sweeps, int(job.saturated), job.cycles)
                 for job in result.jobs])
    counters = result.counters()
    write_lines(os.path.join(folder, 'counters.txt'),
                ['SUBBANDS %d\n' % counters['SUBBANDS'], 'JOBS %d\n' % counters['JOBS'],
                 'DROPPED %d\n' % counters['DROPPED'], 'ERR_SUBBAND %08x\n' % counters['ERR_SUBBAND'],
                 'SAT_JOBS %d\n' % counters['SAT_JOBS']])


def summary(name, beats, result):
    histogram = collections.Counter(job.sweeps for job in result.jobs)
    sweeps = ' '.join('%d:%d' % (count, histogram[count]) for count in sorted(histogram))
    saturated = [(job.subband, job.user) for job in result.jobs if job.saturated]
    longest = max((job.cycles for job in result.jobs), default=0)
    text = ('%-22s in %4d beats  out %4d beats  subbands %d  dropped %d  jobs %3d  '
            'sweeps %-12s max cycles %d' % (name, len(beats), len(result.beats), len(result.good),
                                            len(result.dropped), len(result.jobs), sweeps, longest))
    if saturated:
        text += '  saturated ' + ' '.join('%d/%d' % job for job in saturated)
    return text


def generate(name, out_dir):
    for case, seed, eps, max_sweeps, build, holds in CASES:
        if case != name:
            continue
        builder = CaseBuilder(seed)
        build(builder)
        result = bdp_stream.run_stream(builder.beats, eps, max_sweeps)
        if not holds(result):
            raise RuntimeError('case %s does not have its intended property' % name)
        write_case(os.path.join(out_dir, name), eps, max_sweeps, builder.beats, result)
        return summary(name, builder.beats, result)
    raise KeyError(name)


def same_tree(left, right):
    comparison = filecmp.dircmp(left, right)
    if comparison.left_only or comparison.right_only:
        return False
    _, mismatch, errors = filecmp.cmpfiles(left, right, comparison.common_files, shallow=False)
    return not mismatch and not errors and all(
        same_tree(os.path.join(left, sub), os.path.join(right, sub)) for sub in comparison.common_dirs)


def main():
    parser = argparse.ArgumentParser(description='Write the testbench cases from the reference model.')
    parser.add_argument('cases', nargs='*', help='case names, all by default')
    parser.add_argument('--out', default=CASES_DIR, help='folder of the case folders')
    parser.add_argument('--check', action='store_true',
                        help='regenerate into a temporary folder and compare with --out')
    args = parser.parse_args()
    names = args.cases or [case[0] for case in CASES]

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            for name in names:
                print(generate(name, scratch))
            failed = [name for name in names
                      if not os.path.isdir(os.path.join(args.out, name))
                      or not same_tree(os.path.join(scratch, name), os.path.join(args.out, name))]
        for name in failed:
            print('MISMATCH %s' % name)
        return 1 if failed else 0

    for name in names:
        print(generate(name, args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
