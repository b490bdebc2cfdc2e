# ============================================================================
# test_memory.py : SRAM occupancy at two and four lanes
# ============================================================================

import pytest

import bdp_memory


@pytest.mark.parametrize('lanes', bdp_memory.SUPPORTED_LANES)
def test_weights_never_overwrite_live_data(lanes):
    assert bdp_memory.check_memory_map(lanes) == []


@pytest.mark.parametrize('lanes, user, base', [(4, 0, 0), (4, 3, 96), (2, 0, 0), (2, 1, 64), (2, 3, 192)])
def test_weight_area_is_the_own_rows(lanes, user, base):
    assert bdp_memory.weight_base(user, lanes) == base


def test_fixed_area_at_two_lanes_hits_reflectors():
    # Weights at word 128 lie over rows 8 to 11, which hold reflectors 4 to 7 of user 0.
    conflicts = bdp_memory.job_occupancy(2, 0, 128)
    assert conflicts
    assert any("('reflector', 4)" in text for text in conflicts)
    assert bdp_memory.job_occupancy(4, 0, 128) == []


def test_three_lanes_refused():
    with pytest.raises(ValueError):
        bdp_memory.job_occupancy(3, 0)
