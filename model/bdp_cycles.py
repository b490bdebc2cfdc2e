# ============================================================================
# bdp_cycles.py : planned cycle count of one job
# ============================================================================

import bdp_model

# ----------------------------------------------------------------------------
# Schedule constants, four lanes
# ----------------------------------------------------------------------------

LANES = 4
FIRST_NORM_CYCLES = 140
QR_STEP_OVERHEAD = 45
PROJECTION_LOAD_CYCLES = 30
JACOBI_ROUND_CYCLES = 107
ROUND_NORM_CYCLES = 10
NORMALIZE_CYCLES = 120
BACK_STEP_BUBBLE = 16
RESULT_WRITE_CYCLES = 40
TARGET_CYCLES = 6000


def column_words(step, lanes=LANES):
    """SRAM words that hold rows step to 31 of a column."""
    return bdp_model.ANTENNAS // lanes - step // lanes


def qr_cycles():
    """Two passes of n words for each column right of the pivot, plus set-up and drain."""
    total = 0
    for step in range(bdp_model.REFLECTORS):
        targets = bdp_model.ROWS - step - 1
        total += 2 * column_words(step) * targets + QR_STEP_OVERHEAD
    return total


def jacobi_cycles(sweeps):
    rounds = len(bdp_model.JACOBI_ROUNDS) * sweeps
    return rounds * (JACOBI_ROUND_CYCLES + ROUND_NORM_CYCLES)


def back_cycles():
    """Four weight columns a step, plus the reflector read and a bubble."""
    total = 0
    for step in range(bdp_model.REFLECTORS):
        words = column_words(step)
        total += 2 * words * bdp_model.LAYERS + words + BACK_STEP_BUBBLE
    return total


def phase_cycles(sweeps):
    return {
        'first norms': FIRST_NORM_CYCLES,
        'QR and user update': qr_cycles(),
        'projection load': PROJECTION_LOAD_CYCLES,
        'Jacobi': jacobi_cycles(sweeps),
        'normalization': NORMALIZE_CYCLES,
        'back-application': back_cycles(),
        'result write': RESULT_WRITE_CYCLES,
    }


def job_cycles(sweeps):
    return sum(phase_cycles(sweeps).values())
