# ============================================================================
# bdp_model.py : bit-accurate reference model of the precoder
# ============================================================================

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Constants shared with the RTL
# ----------------------------------------------------------------------------

EXP_MIN = -8
EXP_MAX = 5
UPDATE_K = 3
SCALAR_RANGE = 15
FLOAT_BITS = 18
ROWS = 16
ANTENNAS = 32
USERS = 4
LAYERS = 4
REFLECTORS = 12
JACOBI_EXP_MIN = -16
JACOBI_EXP_MAX = 15
ROTATE_GUARD = 3
SINE_EXP_MIN = -32
JACOBI_ROUNDS = (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2)))


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def round_even(value, shift):
    """Round value / 2**shift to nearest, ties to even (shift >= 0)."""
    if shift <= 0:
        return value << (-shift)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


class Saturation:
    """Sticky saturation flag of one job."""

    def __init__(self):
        self.seen = False

    def clip16(self, value):
        if value > 32767:
            self.seen = True
            return 32767
        if value < -32768:
            self.seen = True
            return -32768
        return value

    def clip48(self, value):
        limit = 1 << 47
        if value >= limit:
            self.seen = True
            return limit - 1
        if value < -limit:
            self.seen = True
            return -limit
        return value


def clamp16(value):
    return max(-32768, min(32767, value))


def cmul(a, b, conj_a=False, conj_b=False):
    """Exact complex product; conjugation only selects partial-product signs."""
    ar, ai = a
    br, bi = b
    if conj_a:
        ai = -ai
    if conj_b:
        bi = -bi
    return (ar * br - ai * bi, ar * bi + ai * br)


def conj(x):
    return (x[0], -x[1])


# ----------------------------------------------------------------------------
# Scalar float of the norm and rotation unit
#
# Sign and magnitude, magnitude normalized to [2**17, 2**18) or zero.
# Every shift right truncates the magnitude.
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Float:
    sign: int
    mag: int
    exp: int

    def value(self):
        return (-1) ** self.sign * self.mag * 2.0 ** self.exp


ZERO = Float(0, 0, 0)
ONE = Float(0, 1 << (FLOAT_BITS - 1), -(FLOAT_BITS - 1))


def fnorm(sign, mag, exp):
    if mag == 0:
        return ZERO
    width = mag.bit_length()
    if width > FLOAT_BITS:
        shift = width - FLOAT_BITS
        mag >>= shift
        exp += shift
    elif width < FLOAT_BITS:
        shift = FLOAT_BITS - width
        mag <<= shift
        exp -= shift
    return Float(sign, mag, exp)


def from_int(value, exp):
    return fnorm(1 if value < 0 else 0, abs(value), exp)


def fmul(a, b):
    if a.mag == 0 or b.mag == 0:
        return ZERO
    return fnorm(a.sign ^ b.sign, a.mag * b.mag, a.exp + b.exp)


def fadd_positive(a, b):
    if a.mag == 0:
        return b
    if b.mag == 0:
        return a
    if a.exp < b.exp:
        a, b = b, a
    total = a.mag + (b.mag >> (a.exp - b.exp))
    return fnorm(0, total, a.exp)


def fgreater(a, b):
    """a > b for non-negative floats."""
    if a.mag == 0:
        return False
    if b.mag == 0:
        return True
    return (a.exp, a.mag) > (b.exp, b.mag)


def fabs(a):
    return Float(0, a.mag, a.exp)


def to_fixed16(a, exp):
    """Round a to a 16-bit mantissa at column exponent exp (value q * 2**(exp-15)).

    Scalars clamp without raising the job's saturation flag.
    """
    if a.mag == 0:
        return 0
    shift = exp - 15 - a.exp
    magnitude = round_even(a.mag, shift)
    if a.sign:
        return max(-32768, -magnitude)
    return min(32767, magnitude)


# ----------------------------------------------------------------------------
# Tables and Newton steps
# ----------------------------------------------------------------------------

RSQRT_ENTRIES = 384
RECIP_ENTRIES = 128


def rsqrt_table():
    # f' in [1, 4) in steps of 1/128, entry at the middle of each step, Q0.16
    return [round(65536.0 / ((index + 128.5) / 128.0) ** 0.5) for index in range(RSQRT_ENTRIES)]


def recip_table():
    # f in [1, 2) in steps of 1/128, entry at the middle of each step, Q0.17
    return [round(131072.0 / ((index + 128.5) / 128.0)) for index in range(RECIP_ENTRIES)]


RSQRT_TABLE = rsqrt_table()
RECIP_TABLE = recip_table()


def frsqrt(a):
    if a.mag == 0:
        return ZERO
    exponent = a.exp + FLOAT_BITS - 1
    if exponent & 1:
        fraction = a.mag << 1
        exponent -= 1
    else:
        fraction = a.mag
    seed = RSQRT_TABLE[(fraction >> 10) - 128]
    square = (seed * seed) >> 15
    product = (fraction * square) >> 17
    correction = 3 * (1 << 17) - product
    refined = (seed * correction) >> 16
    return fnorm(0, refined, -FLOAT_BITS - exponent // 2)


def frecip(a):
    if a.mag == 0:
        return ZERO
    exponent = a.exp + FLOAT_BITS - 1
    fraction = a.mag
    seed = RECIP_TABLE[(fraction >> 10) - 128]
    product = (fraction * seed) >> 17
    correction = (1 << 18) - product
    refined = (seed * correction) >> 16
    return fnorm(a.sign, refined, -FLOAT_BITS - exponent)


# ----------------------------------------------------------------------------
# Norm and rotation unit operations
# ----------------------------------------------------------------------------

def column_exponent(norm):
    """Smallest exponent e with norm < 2**(28 + 2e), within the exponent range."""
    for exponent in range(EXP_MIN, EXP_MAX + 1):
        if norm < (1 << (28 + 2 * exponent)):
            return exponent
    return EXP_MAX


def householder(norm, pivot, exp_x, exp_col):
    """Reflector of a column with squared norm `norm` and pivot element `pivot`.

    Returns the new pivot element v0 (16-bit at exp_col) and tau.
    """
    if norm == 0:
        return (0, 0), ZERO
    norm_f = from_int(norm, 2 * exp_x - 30)
    length = fmul(norm_f, frsqrt(norm_f))
    pivot_sq = pivot[0] * pivot[0] + pivot[1] * pivot[1]
    if pivot_sq == 0:
        phase_re = ONE
        phase_im = ZERO
        pivot_abs = ZERO
    else:
        pivot_sq_f = from_int(pivot_sq, 2 * exp_x - 30)
        inverse = frsqrt(pivot_sq_f)
        pivot_abs = fmul(pivot_sq_f, inverse)
        phase_re = fmul(from_int(pivot[0], exp_x - 15), inverse)
        phase_im = fmul(from_int(pivot[1], exp_x - 15), inverse)
    total = fadd_positive(length, pivot_abs)
    v0 = (to_fixed16(fmul(phase_re, total), exp_col), to_fixed16(fmul(phase_im, total), exp_col))

    # tau = 2 / ||v||^2 from the stored v, rounded v0 included, so that the
    # reflector stays exactly a reflection when few bits of v0 are left.
    rest = from_int(norm - pivot_sq, 2 * exp_x - 30)
    head = from_int(v0[0] * v0[0] + v0[1] * v0[1], 2 * exp_col - 30)
    inverse = frecip(fadd_positive(rest, head))
    tau = Float(inverse.sign, inverse.mag, inverse.exp + 1)
    return v0, tau


def update_scalar(inner, tau, exp_inner, exp_base):
    """c = tau * inner as 16-bit mantissas and the lanes' extra left shift.

    The mantissas sit at exponent exp_base + shift, with the shift in
    0..SCALAR_RANGE chosen so that the larger part just fits.
    """
    parts = (fmul(tau, from_int(inner[0], exp_inner)), fmul(tau, from_int(inner[1], exp_inner)))
    widest = max((part.exp + FLOAT_BITS for part in parts if part.mag), default=exp_base)
    shift = min(SCALAR_RANGE, max(0, widest - exp_base))
    scalar = (to_fixed16(parts[0], exp_base + shift), to_fixed16(parts[1], exp_base + shift))
    return scalar, shift


def jacobi_parameters(norm_p, norm_q, cross, eps, exp_p=0, exp_q=0):
    """Rotation of one pair: (rotate, c, sigma, sigma exponent)."""
    return jacobi_rotation(norm_p, norm_q, cross, eps, exp_p, exp_q)[:4]


def jacobi_rotation(norm_p, norm_q, cross, eps, exp_p=0, exp_q=0):
    """Rotation of one pair and the sine's exponent before its hold.

    Returns (rotate, c, sigma, sigma exponent, sine exponent), where the
    last is the one that SINE_EXP_MIN holds.

    The norms are taken at exponents 2 exp_p and 2 exp_q and the cross
    product at exp_p + exp_q. Their difference is formed at the larger
    column exponent, the other norm shifted right with truncation. The parts
    of sigma are rounded at the exponent of the sine, so that a small
    rotation keeps 15 bits.
    """
    cross_re = from_int(cross[0], exp_p + exp_q)
    cross_im = from_int(cross[1], exp_p + exp_q)
    cross_sq = fadd_positive(fmul(cross_re, cross_re), fmul(cross_im, cross_im))
    eps_f = from_int(eps, -16)
    threshold = fmul(fmul(eps_f, eps_f), fmul(from_int(norm_p, 2 * exp_p), from_int(norm_q, 2 * exp_q)))
    if not fgreater(cross_sq, threshold):
        return False, 0, (0, 0), 0, 0
    top = max(exp_p, exp_q)
    difference = (norm_q >> (2 * (top - exp_q))) - (norm_p >> (2 * (top - exp_p)))
    inverse = frsqrt(cross_sq)
    zeta = fmul(from_int(difference, 2 * top - 1), inverse)
    one_plus = fadd_positive(ONE, fmul(zeta, zeta))
    root = fmul(one_plus, frsqrt(one_plus))
    denominator = fadd_positive(fabs(zeta), root)
    tangent = frecip(Float(zeta.sign, denominator.mag, denominator.exp))
    cosine = frsqrt(fadd_positive(ONE, fmul(tangent, tangent)))
    sine = fmul(cosine, tangent)
    sine_top = min(0, sine.exp + FLOAT_BITS) if sine.mag else 0
    sine_exp = max(SINE_EXP_MIN, sine_top)
    sigma = (to_fixed16(fmul(sine, fmul(cross_re, inverse)), sine_exp),
             to_fixed16(fmul(sine, fmul(cross_im, inverse)), sine_exp))
    return True, to_fixed16(cosine, 0), sigma, sine_exp, sine_top


def rotated_exponent(norm_own, exp_own, norm_other, exp_other, sigma, sigma_exp):
    """Exponent of a rotated column from a bound on its squared norm.

    With c below 2**15 and |sigma|**2 below 2**(2 L(m) + 1), where m is the
    larger magnitude of the parts of sigma and L the bit length, the exact
    rotation output is below 2**(A + 2) with
    A = max(30 + L(N_own) + 2 e_own,
            2 L(m) + 1 + L(N_other) + 2 (e_other + e_sigma))
    on the grid of the products. The smallest e that keeps its squared norm
    below 2**29 at e is ceil((A - 57) / 2).
    """
    largest = max(abs(sigma[0]), abs(sigma[1]))
    own = 30 + norm_own.bit_length() + 2 * exp_own
    other = 2 * largest.bit_length() + 1 + norm_other.bit_length() + 2 * (exp_other + sigma_exp)
    exponent = -((57 - max(own, other)) // 2)
    assert exponent <= JACOBI_EXP_MAX
    return max(JACOBI_EXP_MIN, exponent)


def normalize_scale(norm, exp_col):
    """Scale 1/||b|| as a 15-bit mantissa and the lanes' right shift."""
    inverse = frsqrt(from_int(norm, 2 * exp_col - 30))
    mantissa = inverse.mag >> (FLOAT_BITS - 15)
    shift = -(exp_col + inverse.exp + (FLOAT_BITS - 15) - 1)

    # A squared norm from 2**29 up to 2**30 at the column exponent needs a
    # shift of 16. Halve the mantissa to keep the shift in 4 bits.
    if shift == 16:
        mantissa >>= 1
        shift = 15
    assert 0 <= shift < 16
    return mantissa, shift


# ----------------------------------------------------------------------------
# Lane operations with their write-back
# ----------------------------------------------------------------------------

def lane_update(element, scalar, reflector, exp_shift, sat, scalar_shift=0):
    """element * 2**exp_shift - scalar * reflector * 2**(K+shift-15), rounded to 16 bits."""
    product = cmul(scalar, reflector)
    result = []
    for part in range(2):
        wide = (element[part] << (15 + exp_shift)) - (product[part] << (UPDATE_K + scalar_shift))
        result.append(sat.clip16(round_even(wide, 15)))
    return tuple(result)


def rotate_sum(first, exp_first, second, exp_second, exp_out, sat):
    """first * 2**exp_first + second * 2**exp_second at exponent exp_out.

    Both terms are exact products of the grid 2**-30, the sum is formed
    exactly and rounded once.
    """
    low = min(exp_first, exp_second, exp_out)
    total = (first << (exp_first - low)) + (second << (exp_second - low))
    return sat.clip16(round_even(total, 15 + exp_out - low))


def lane_rotate(first, second, cosine, sigma, exponents, sat):
    """c*b_p - conj(sigma)*b_q and sigma*b_p + c*b_q at the new exponents.

    exponents holds e_p, e_q, e_p', e_q' and the exponent of sigma.
    """
    exp_p, exp_q, out_p, out_q, sigma_exp = exponents
    cross_p = cmul(sigma, second, conj_a=True)
    cross_q = cmul(sigma, first)
    new_p = tuple(rotate_sum(cosine * first[part], exp_p, -cross_p[part], exp_q + sigma_exp, out_p, sat)
                  for part in range(2))
    new_q = tuple(rotate_sum(cross_q[part], exp_p + sigma_exp, cosine * second[part], exp_q, out_q, sat)
                  for part in range(2))
    return new_p, new_q


def lane_scale(element, mantissa, shift, sat):
    return tuple(sat.clip16(round_even(2 * element[part] * mantissa, shift)) for part in range(2))


def inner_product(left, right, first_row, sat, conj_right=False):
    """sum conj(left_i) * right_i over rows first_row..end, 48-bit saturating."""
    total_re = 0
    total_im = 0
    for row in range(first_row, len(left)):
        term = cmul(left[row], right[row], conj_a=True, conj_b=conj_right)
        total_re = sat.clip48(total_re + term[0])
        total_im = sat.clip48(total_im + term[1])
    return (total_re, total_im)


def squared_norm(column, first_row=0):
    return sum(x[0] * x[0] + x[1] * x[1] for x in column[first_row:])


# ----------------------------------------------------------------------------
# One job: one subband, one user
# ----------------------------------------------------------------------------

@dataclass
class JobResult:
    weights: list
    sweeps: int
    saturated: bool
    rotations: int
    held_sines: int


def run_job(channel, user, eps, max_sweeps):
    """channel: 16 rows of 32 (re, im) Q1.15 integers as received."""
    sat = Saturation()
    max_sweeps = min(6, max(1, max_sweeps))
    order = [row for row in range(ROWS) if row // LAYERS != user]
    order += [user * LAYERS + layer for layer in range(LAYERS)]

    # Norm pass over the raw rows, which are the columns conjugated
    columns = [list(channel[row]) for row in order]
    raw = [True] * ROWS
    norms = [squared_norm(column) for column in columns]
    exponents = [column_exponent(norm) for norm in norms]
    taus = []

    # Householder QR with the user update
    for step in range(REFLECTORS):
        if step == 0:
            pivot_norm = norms[0]
            pivot = conj(columns[0][0])
            exp_x = 0
        else:
            pivot_norm = squared_norm(columns[step], step)
            pivot = columns[step][step]
            exp_x = exponents[step]
        v0, tau = householder(pivot_norm, pivot, exp_x, exponents[step])
        taus.append(tau)

        if step == 0:
            shift = -exponents[0]
            columns[0] = [lane_update(conj(x), (0, 0), (0, 0), shift, sat) for x in columns[0]]
            raw[0] = False
        columns[step][step] = v0
        reflector = columns[step]
        exp_v = exponents[step]

        for target in range(step + 1, ROWS):
            exp_in = 0 if raw[target] else exponents[target]
            exp_out = exponents[target]
            inner = inner_product(reflector, columns[target], step, sat, conj_right=raw[target])
            scalar, shift = update_scalar(inner, tau, exp_v + exp_in - 30, exp_out - exp_v + UPDATE_K)
            updated = list(columns[target][:step])
            for row in range(step, ANTENNAS):
                element = conj(columns[target][row]) if raw[target] else columns[target][row]
                updated.append(lane_update(element, scalar, reflector[row], exp_in - exp_out, sat, shift))
            columns[target] = updated
            raw[target] = False

    # Projection load, each column at its own exponent
    layer_exponents = list(exponents[REFLECTORS:])
    projection = [list(columns[REFLECTORS + layer][REFLECTORS:]) for layer in range(LAYERS)]

    # Round-based cyclic Jacobi
    sweeps = 0
    rotations = 0
    held_sines = 0
    while True:
        sweeps += 1
        rotated = False
        for pairs in JACOBI_ROUNDS:
            lengths = [squared_norm(column) for column in projection]
            plans = []
            for first, second in pairs:
                cross = inner_product(projection[first], projection[second], 0, sat)
                plans.append(jacobi_rotation(lengths[first], lengths[second], cross, eps,
                                             layer_exponents[first], layer_exponents[second]))
            for (first, second), (rotate, cosine, sigma, sigma_exp, sine_top) in zip(pairs, plans):
                if not rotate:
                    continue
                rotated = True
                rotations += 1
                held_sines += sine_top < SINE_EXP_MIN
                exp_p = layer_exponents[first]
                exp_q = layer_exponents[second]
                out_p = rotated_exponent(lengths[first], exp_p, lengths[second], exp_q, sigma, sigma_exp)
                out_q = rotated_exponent(lengths[second], exp_q, lengths[first], exp_p, sigma, sigma_exp)
                pair_exponents = (exp_p, exp_q, out_p, out_q, sigma_exp)
                pairs_out = [lane_rotate(p, q, cosine, sigma, pair_exponents, sat)
                             for p, q in zip(projection[first], projection[second])]
                projection[first] = [pair[0] for pair in pairs_out]
                projection[second] = [pair[1] for pair in pairs_out]
                layer_exponents[first] = out_p
                layer_exponents[second] = out_q
        if not rotated or sweeps >= max_sweeps:
            break

    # Normalization below twelve zero rows, each column at its own exponent
    weights = []
    for layer in range(LAYERS):
        length = squared_norm(projection[layer])
        if length == 0:
            scaled = [(0, 0)] * (ANTENNAS - REFLECTORS)
        else:
            mantissa, shift = normalize_scale(length, layer_exponents[layer])
            scaled = [lane_scale(x, mantissa, shift, sat) for x in projection[layer]]
        weights.append([(0, 0)] * REFLECTORS + scaled)

    # Back-application, last reflector first
    for step in reversed(range(REFLECTORS)):
        reflector = columns[step]
        exp_v = exponents[step]
        for layer in range(LAYERS):
            inner = inner_product(reflector, weights[layer], step, sat)
            scalar, shift = update_scalar(inner, taus[step], exp_v - 30, -exp_v + UPDATE_K)
            updated = list(weights[layer][:step])
            for row in range(step, ANTENNAS):
                updated.append(lane_update(weights[layer][row], scalar, reflector[row], 0, sat, shift))
            weights[layer] = updated

    return JobResult(weights, sweeps, sat.seen, rotations, held_sines)
