# ============================================================================
# test_cycles.py : planned job schedule
# ============================================================================

import bdp_cycles as c


def test_lane_cycles_of_the_plan():
    qr_lanes = c.qr_cycles() - 12 * c.QR_STEP_OVERHEAD
    assert qr_lanes == 1660
    assert c.qr_cycles() == 2200
    words = sum(c.column_words(step) for step in range(12))
    assert words == 84
    assert c.back_cycles() - words - 12 * c.BACK_STEP_BUBBLE == 672


def test_job_cycles_grow_with_sweeps():
    counts = [c.job_cycles(sweeps) for sweeps in range(1, 7)]
    steps = {later - earlier for earlier, later in zip(counts, counts[1:])}
    assert steps == {3 * (c.JACOBI_ROUND_CYCLES + c.ROUND_NORM_CYCLES)}


def test_six_sweeps_within_target():
    assert c.job_cycles(6) == sum(c.phase_cycles(6).values())
    assert c.job_cycles(6) <= c.TARGET_CYCLES
