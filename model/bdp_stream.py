# ============================================================================
# bdp_stream.py : channel feeder and weight stream model
# ============================================================================

from dataclasses import dataclass, field

import bdp_model
import bdp_cycles

BEATS_PER_SUBBAND = 128
BEATS_PER_ROW = 8
BEATS_PER_JOB = 32
ELEMENTS_PER_WORD = 4
EPS_RESET = 0x0040
MAX_SWEEPS_RESET = 6


# ----------------------------------------------------------------------------
# Beats and words
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Beat:
    tuser: int
    tlast: int
    tdata: int


def pack_word(elements):
    """Four (re, im) integers into one 128-bit word, element k in bits 32k+31:32k."""
    word = 0
    for index, (real, imag) in enumerate(elements):
        word |= (real & 0xFFFF) << (32 * index)
        word |= (imag & 0xFFFF) << (32 * index + 16)
    return word


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def unpack_word(word):
    return [(signed16((word >> (32 * index)) & 0xFFFF), signed16((word >> (32 * index + 16)) & 0xFFFF))
            for index in range(ELEMENTS_PER_WORD)]


def channel_tuser(subband, row):
    return ((subband & 0x3FF) << 4) | (row & 0xF)


def weight_tuser(subband, user, layer):
    return ((subband & 0x3FF) << 4) | ((user & 3) << 2) | (layer & 3)


def subband_beats(subband, channel):
    """The 128 well-formed input beats of one subband."""
    beats = []
    for row in range(bdp_model.ROWS):
        for chunk in range(BEATS_PER_ROW):
            index = BEATS_PER_ROW * row + chunk
            elements = channel[row][ELEMENTS_PER_WORD * chunk:ELEMENTS_PER_WORD * (chunk + 1)]
            beats.append(Beat(channel_tuser(subband, row), int(index == BEATS_PER_SUBBAND - 1),
                              pack_word(elements)))
    return beats


def job_beats(subband, user, weights):
    """The 32 output beats of one job, layer l on beats 8l to 8l+7."""
    beats = []
    for layer in range(bdp_model.LAYERS):
        for chunk in range(BEATS_PER_ROW):
            index = BEATS_PER_ROW * layer + chunk
            elements = weights[layer][ELEMENTS_PER_WORD * chunk:ELEMENTS_PER_WORD * (chunk + 1)]
            beats.append(Beat(weight_tuser(subband, user, layer), int(index == BEATS_PER_JOB - 1),
                              pack_word(elements)))
    return beats


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def sweep_limit_register(written):
    """Value held by MAX_SWEEPS after a write: bits 2:0, with 0 stored as 1 and 7 as 6."""
    stored = written & 0x7
    if stored == 0:
        return 1
    if stored == 7:
        return 6
    return stored


def eps_register(written):
    return written & 0xFFFF


# ----------------------------------------------------------------------------
# Feeder tag check
# ----------------------------------------------------------------------------

@dataclass
class FeedResult:
    good: list = field(default_factory=list)
    dropped: list = field(default_factory=list)

    @property
    def err_subband(self):
        """ERR_SUBBAND as read after the stream: bit 31 and the last dropped number."""
        if not self.dropped:
            return 0
        return (1 << 31) | self.dropped[-1]


class Feeder:
    """Tag check of the channel stream, beat by beat."""

    def __init__(self):
        self.result = FeedResult()
        self.open = False
        self.number = 0
        self.count = 0
        self.bad = False
        self.rows = []
        self.previous_row = 0

    def close(self):
        if self.bad:
            self.result.dropped.append(self.number)
        else:
            channel = [[element for word in self.rows[BEATS_PER_ROW * row:BEATS_PER_ROW * (row + 1)]
                        for element in unpack_word(word)] for row in range(bdp_model.ROWS)]
            self.result.good.append((self.number, channel))
        self.open = False

    def accept(self, beat):
        subband = beat.tuser >> 4
        row = beat.tuser & 0xF

        # A row 0 beat after another row, or with a new number, starts the next
        # subband, so the open one can never have reached its beat 127 here.
        if self.open and row == 0 and (self.previous_row != 0 or subband != self.number):
            self.bad = True
            self.close()

        if not self.open:
            self.open = True
            self.number = subband
            self.count = 0
            self.bad = False
            self.rows = []

        # expected tag
        if row != self.count // BEATS_PER_ROW or subband != self.number:
            self.bad = True
        if beat.tlast != int(self.count == BEATS_PER_SUBBAND - 1):
            self.bad = True

        self.rows.append(beat.tdata)
        self.count += 1
        self.previous_row = row
        if beat.tlast or self.count == BEATS_PER_SUBBAND:
            self.close()

    def finish(self):
        """Result of the beats so far; a subband still open is left out."""
        return self.result


def feed(beats):
    feeder = Feeder()
    for beat in beats:
        feeder.accept(beat)
    return feeder.finish()


# ----------------------------------------------------------------------------
# Whole stream
# ----------------------------------------------------------------------------

@dataclass
class Job:
    subband: int
    user: int
    sweeps: int
    saturated: bool
    cycles: int
    weights: list
    held_sines: int


@dataclass
class StreamResult:
    good: list
    dropped: list
    err_subband: int
    jobs: list
    beats: list

    def counters(self):
        """Counter registers after every job of the stream has been sent."""
        return {
            'SUBBANDS': len(self.good),
            'JOBS': len(self.jobs),
            'DROPPED': len(self.dropped),
            'ERR_SUBBAND': self.err_subband,
            'SAT_JOBS': sum(1 for job in self.jobs if job.saturated),
        }


def run_stream(beats, eps=EPS_RESET, max_sweeps_written=MAX_SWEEPS_RESET):
    """Weights of every good subband, in acceptance order, users 0 to 3."""
    fed = feed(beats)
    eps = eps_register(eps)
    limit = sweep_limit_register(max_sweeps_written)
    jobs = []
    output = []
    for subband, channel in fed.good:
        for user in range(bdp_model.USERS):
            result = bdp_model.run_job(channel, user, eps, limit)
            jobs.append(Job(subband, user, result.sweeps, result.saturated,
                            bdp_cycles.job_cycles(result.sweeps), result.weights, result.held_sines))
            output.extend(job_beats(subband, user, result.weights))
    return StreamResult([number for number, _ in fed.good], fed.dropped, fed.err_subband, jobs, output)
