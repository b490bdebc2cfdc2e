# ============================================================================
# bdp_memory.py : SRAM occupancy of one job
# ============================================================================

import bdp_model

SRAM_WORDS = 256
SUPPORTED_LANES = (2, 4)


def words_per_column(lanes):
    return bdp_model.ANTENNAS // lanes


def column_word(row, element, lanes):
    """Word holding element `element` of channel row `row`."""
    return row * words_per_column(lanes) + element // lanes


def weight_base(user, lanes):
    """First word of the user's weights: the user's own four rows."""
    return user * bdp_model.LAYERS * words_per_column(lanes)


def weight_word(base, layer, element, lanes):
    return base + layer * words_per_column(lanes) + element // lanes


def job_occupancy(lanes, user, base=None):
    """Walk one job through the SRAM and list every access that finds the wrong owner.

    Each word carries its owner: a channel column, a reflector, a weight
    column, or nothing. Returns the conflicts as strings, empty when the
    layout is safe.
    """
    if lanes not in SUPPORTED_LANES:
        raise ValueError('lanes must be one of %s' % (SUPPORTED_LANES,))
    if base is None:
        base = weight_base(user, lanes)
    memory = [None] * SRAM_WORDS
    conflicts = []
    width = words_per_column(lanes)

    def check(word, owner, action):
        if not 0 <= word < SRAM_WORDS:
            conflicts.append('%s: word %d outside the SRAM' % (action, word))
            return False
        if memory[word] != owner:
            conflicts.append('%s: word %d holds %s, expected %s' % (action, word, memory[word], owner))
            return False
        return True

    def live_rows(first_row):
        return range(first_row // lanes, width)

    # Channel load
    for row in range(bdp_model.ROWS):
        for offset in range(width):
            word = row * width + offset
            if check(word, None, 'load row %d' % row):
                memory[word] = ('column', row)

    # QR in place
    order = [row for row in range(bdp_model.ROWS) if row // bdp_model.LAYERS != user]
    order += [user * bdp_model.LAYERS + layer for layer in range(bdp_model.LAYERS)]
    for step in range(bdp_model.REFLECTORS):
        pivot_row = order[step]
        for offset in range(width):
            word = pivot_row * width + offset
            if offset in live_rows(step):
                if check(word, ('column', pivot_row), 'reflector %d' % step):
                    memory[word] = ('reflector', step)
            elif memory[word] == ('column', pivot_row):
                memory[word] = None
        for target in order[step + 1:]:
            for offset in live_rows(step):
                check(target * width + offset, ('column', target), 'update step %d' % step)

    # Projection load frees the user's own rows
    for layer in range(bdp_model.LAYERS):
        row = order[bdp_model.REFLECTORS + layer]
        for offset in live_rows(bdp_model.REFLECTORS):
            check(row * width + offset, ('column', row), 'projection load')
        for offset in range(width):
            word = row * width + offset
            if memory[word] == ('column', row):
                memory[word] = None

    # Normalized columns written over free words
    for layer in range(bdp_model.LAYERS):
        for offset in range(width):
            word = base + layer * width + offset
            if check(word, None, 'weight write layer %d' % layer):
                memory[word] = ('weight', layer)

    # Back-application, last reflector first
    for step in reversed(range(bdp_model.REFLECTORS)):
        pivot_row = order[step]
        for offset in live_rows(step):
            check(pivot_row * width + offset, ('reflector', step), 'back-application step %d' % step)
        for layer in range(bdp_model.LAYERS):
            for offset in live_rows(step):
                check(base + layer * width + offset, ('weight', layer), 'back-application step %d' % step)
        for offset in range(width):
            word = pivot_row * width + offset
            if memory[word] == ('reflector', step):
                memory[word] = None

    # Result read by the gather
    for layer in range(bdp_model.LAYERS):
        for offset in range(width):
            check(base + layer * width + offset, ('weight', layer), 'result read')

    return conflicts


def check_memory_map(lanes, base_of=None):
    """Conflicts over the four users; base_of(user, lanes) overrides the weight area."""
    conflicts = []
    for user in range(bdp_model.USERS):
        base = None if base_of is None else base_of(user, lanes)
        conflicts += ['user %d: %s' % (user, text) for text in job_occupancy(lanes, user, base)]
    return conflicts
