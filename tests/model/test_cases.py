# ============================================================================
# test_cases.py : committed cases match the generator
# ============================================================================

import os

import gen_cases


def test_random_case_regenerates_byte_for_byte(tmp_path):
    gen_cases.generate('random', str(tmp_path))
    committed = os.path.join(gen_cases.CASES_DIR, 'random')
    assert gen_cases.same_tree(str(tmp_path / 'random'), committed)


def test_every_case_is_committed():
    for name, *_ in gen_cases.CASES:
        folder = os.path.join(gen_cases.CASES_DIR, name)
        for file_name in ('input.hex', 'expected.hex', 'settings.txt', 'jobs.txt', 'counters.txt'):
            assert os.path.isfile(os.path.join(folder, file_name)), (name, file_name)
