# ============================================================================
# test_stream.py : feeder tag check, output beats and registers
# ============================================================================

import random

import pytest

import bdp_model as m
import bdp_stream as s
import gen_cases
from bdp_stream import Beat


def pattern_channel(seed):
    rng = random.Random(seed)
    return [[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(m.ANTENNAS)]
            for _ in range(m.ROWS)]


def subband(number, seed=None):
    return s.subband_beats(number, pattern_channel(number if seed is None else seed))


def numbers(fed):
    return [number for number, _ in fed.good]


# ----------------------------------------------------------------------------
# Words and beats
# ----------------------------------------------------------------------------

def test_word_layout():
    elements = [(1, -1), (-32768, 0x7FFF), (0, -32768), (0x1234, -0x1234)]
    word = s.pack_word(elements)
    assert word & 0xFFFF == 1 and (word >> 16) & 0xFFFF == 0xFFFF
    assert (word >> 32) & 0xFFFF == 0x8000 and (word >> 48) & 0xFFFF == 0x7FFF
    assert word >> 112 == 0xEDCC
    assert s.unpack_word(word) == elements


def test_subband_beats_and_tags():
    channel = pattern_channel(9)
    beats = s.subband_beats(0x3A5, channel)
    assert len(beats) == 128
    assert [beat.tlast for beat in beats] == [0] * 127 + [1]
    assert beats[8 * 5 + 3].tuser == (0x3A5 << 4) | 5
    assert s.unpack_word(beats[8 * 5 + 3].tdata) == channel[5][12:16]


def test_good_stream_round_trip():
    beats = subband(17) + subband(3) + subband(1023)
    fed = s.feed(beats)
    assert numbers(fed) == [17, 3, 1023] and fed.dropped == [] and fed.err_subband == 0
    assert fed.good[1][1] == pattern_channel(3)


# ----------------------------------------------------------------------------
# Malformed subbands
# ----------------------------------------------------------------------------

def test_missing_tlast_ends_on_beat_127():
    fed = s.feed(gen_cases.without_tlast(subband(5)) + subband(6) + subband(7))
    assert numbers(fed) == [6, 7] and fed.dropped == [5]
    assert fed.err_subband == 0x80000005


def test_early_tlast_ends_the_subband():
    fed = s.feed(subband(4) + gen_cases.early_tlast(subband(5), 90) + subband(6))
    assert numbers(fed) == [4, 6] and fed.dropped == [5]


def test_restart_with_new_number():
    fed = s.feed(gen_cases.truncated(subband(5), 61) + subband(8) + subband(9))
    assert numbers(fed) == [8, 9] and fed.dropped == [5]
    assert fed.good[0][1] == pattern_channel(8)


def test_repeat_after_row_zero_keeps_the_copy():
    first = subband(5)
    fed = s.feed(gen_cases.truncated(first, 50) + first + subband(6))
    assert numbers(fed) == [5, 6] and fed.dropped == [5]
    assert fed.good[0][1] == pattern_channel(5)


def test_repeat_within_row_zero_is_not_accepted():
    # The resent beats join the open subband, which ends on its beat 127. The
    # last five resent beats then open a subband of their own, also dropped.
    first = subband(5)
    fed = s.feed(gen_cases.truncated(first, 5) + first + subband(6))
    assert numbers(fed) == [6] and fed.dropped == [5, 5]


def test_tlast_ends_a_truncated_row_zero():
    first = subband(5)
    fed = s.feed(gen_cases.early_tlast(first, 4) + first)
    assert numbers(fed) == [5] and fed.dropped == [5]


def test_new_number_on_row_zero_opens_a_subband():
    fed = s.feed(gen_cases.truncated(subband(5), 3) + subband(6))
    assert numbers(fed) == [6] and fed.dropped == [5]


@pytest.mark.parametrize('index, tuser', [(20, (5 << 4) | 3), (20, (7 << 4) | 2), (127, (5 << 4) | 14)])
def test_wrong_tag_drops_at_beat_127(index, tuser):
    beats = subband(5)
    beats[index] = Beat(tuser, beats[index].tlast, beats[index].tdata)
    fed = s.feed(beats + subband(6))
    assert numbers(fed) == [6] and fed.dropped == [5]


def test_subband_opened_mid_row_is_dropped():
    fed = s.feed(subband(5)[40:] + subband(6))
    assert numbers(fed) == [6] and fed.dropped == [5]


def test_unfinished_subband_is_left_out():
    fed = s.feed(subband(5) + subband(6)[:100])
    assert numbers(fed) == [5] and fed.dropped == []


# ----------------------------------------------------------------------------
# Registers and output beats
# ----------------------------------------------------------------------------

@pytest.mark.parametrize('written, stored', [(0, 1), (1, 1), (2, 2), (5, 5), (6, 6), (7, 6), (8, 1), (15, 6)])
def test_sweep_limit_register(written, stored):
    assert s.sweep_limit_register(written) == stored


@pytest.mark.parametrize('written, sweeps', [(0, 1), (7, 6), (8, 1)])
def test_stream_applies_sweep_limit(written, sweeps):
    result = s.run_stream(s.subband_beats(12, gen_cases.random_channel(random.Random(3))), 0, written)
    assert [job.sweeps for job in result.jobs] == [sweeps] * 4


def test_output_beats():
    channel = gen_cases.random_channel(random.Random(4))
    beats = gen_cases.truncated(subband(2), 30) + s.subband_beats(0x2C1, channel)
    result = s.run_stream(beats)
    assert len(result.beats) == 128 and [job.user for job in result.jobs] == [0, 1, 2, 3]
    assert result.counters() == {'SUBBANDS': 1, 'JOBS': 4, 'DROPPED': 1,
                                 'ERR_SUBBAND': 0x80000002, 'SAT_JOBS': 0}
    weights = [m.run_job(channel, user, s.EPS_RESET, 6).weights for user in range(m.USERS)]
    for index, beat in enumerate(result.beats):
        user, rest = divmod(index, 32)
        layer, chunk = divmod(rest, 8)
        assert beat.tuser == (0x2C1 << 4) | (user << 2) | layer
        assert beat.tlast == int(rest == 31)
        assert s.unpack_word(beat.tdata) == weights[user][layer][4 * chunk:4 * chunk + 4]
