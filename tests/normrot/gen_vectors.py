# ============================================================================
# gen_vectors.py : tile_normrot test vectors from the reference model
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bdp_model as model  # noqa: E402

# Field widths of one record, first field in the top bits. The testbench
# unpacks the same lists.
FIELDS = {
    "hh": [("norm", 48), ("pivot_re", 16), ("pivot_im", 16), ("exp_x", 6), ("exp_col", 6),
           ("v0_re", 16), ("v0_im", 16), ("tau_mag", 18), ("tau_exp", 10)],
    "upd": [("inner_re", 48), ("inner_im", 48), ("tau_mag", 18), ("tau_exp", 10),
            ("exp_inner", 8), ("exp_colase", 8),
            ("scalar_re", 16), ("scalar_im", 16), ("shift", 4)],
    "jac": [("norm_p0", 48), ("norm_q0", 48), ("cross_re0", 48), ("cross_im0", 48),
            ("norm_p1", 48), ("norm_q1", 48), ("cross_re1", 48), ("cross_im1", 48), ("eps", 16),
            ("diff0", 48), ("diff_exp0", 6), ("diff1", 48), ("diff_exp1", 6),
            ("rotate0", 1), ("cos0", 16), ("sin_re0", 16), ("sin_im0", 16), ("sin_exp0", 6),
            ("rotate1", 1), ("cos1", 16), ("sin_re1", 16), ("sin_im1", 16), ("sin_exp1", 6)],
    "nrm": [("norm", 48), ("exp_col", 6), ("scale", 15), ("shift", 4), ("zero", 1)],
}

# First output field of each record, where --corrupt flips a bit
FIRST_OUTPUT = {"hh": "v0_re", "upd": "scalar_re", "jac": "rotate0", "nrm": "scale"}

NORM_MAX = (1 << 48) - 1
CROSS_MAX = (1 << 47) - 1
CROSS_MIN = -(1 << 47)


def pack(kind, values):
    word = 0
    for name, width in FIELDS[kind]:
        word = (word << width) | (values[name] & ((1 << width) - 1))
    return word


def record_width(kind):
    return sum(width for _, width in FIELDS[kind])


def field_lsb(kind, field):
    names = [name for name, _ in FIELDS[kind]]
    return sum(width for name, width in FIELDS[kind][names.index(field) + 1:])


# ----------------------------------------------------------------------------
# Operand choices
# ----------------------------------------------------------------------------

def random_width(rnd, bits):
    """Uniform bit length, then uniform value of that length."""
    width = rnd.randint(0, bits)
    if width == 0:
        return 0
    return rnd.randint(1 << (width - 1), (1 << width) - 1)


def unsigned48(rnd):
    pick = rnd.random()
    if pick < 0.05:
        return rnd.choice([0, 1, 2, 3, NORM_MAX, NORM_MAX - 1, 1 << 47, 1 << 40, (1 << 40) - 1])
    if pick < 0.15:
        return (1 << rnd.randint(1, 46)) + rnd.choice([-1, 0, 1])
    return random_width(rnd, 48)


def signed48(rnd):
    pick = rnd.random()
    if pick < 0.05:
        return rnd.choice([0, 1, -1, CROSS_MAX, CROSS_MIN, CROSS_MIN + 1, -2, 2])
    magnitude = random_width(rnd, 47)
    return -magnitude if rnd.random() < 0.5 else magnitude


def q15(rnd):
    pick = rnd.random()
    if pick < 0.1:
        return rnd.choice([0, -32768, 32767, 1, -1])
    return rnd.randint(-32768, 32767)


def random_float(rnd, exp_low, exp_high):
    if rnd.random() < 0.03:
        return model.Float(0, 0, rnd.randint(-512, 511))
    pick = rnd.random()
    if pick < 0.05:
        mag = rnd.choice([1 << 17, (1 << 18) - 1])
    else:
        mag = rnd.randint(1 << 17, (1 << 18) - 1)
    return model.Float(0, mag, rnd.randint(exp_low, exp_high))


def column(rnd, rows, scale_bits):
    limit = 1 << scale_bits
    return [(rnd.randint(-limit, limit - 1), rnd.randint(-limit, limit - 1)) for _ in range(rows)]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def hh_case(rnd, index):
    style = index % 4
    if style == 0:
        # A column as the tile sees it
        values = column(rnd, 32 - rnd.randint(0, 11), rnd.randint(0, 15))
        if rnd.random() < 0.1:
            values[0] = (0, 0)
        if rnd.random() < 0.1:
            values[0] = (-32768, rnd.choice([-32768, 0, 5]))
        norm = model.squared_norm(values)
        exp_col = model.column_exponent(norm)
        exp_x = exp_col if rnd.random() < 0.8 else rnd.randint(model.EXP_MIN, model.EXP_MAX)
        pivot = values[0]
    else:
        norm = unsigned48(rnd)
        pivot = (q15(rnd), q15(rnd))
        if rnd.random() < 0.1:
            pivot = (0, 0)
        if style == 3:
            exp_x = rnd.randint(-32, 31)
            exp_col = rnd.randint(-32, 31)
        else:
            exp_x = rnd.randint(model.EXP_MIN, model.EXP_MAX)
            exp_col = rnd.randint(model.EXP_MIN, model.EXP_MAX)
    v0, tau = model.householder(norm, pivot, exp_x, exp_col)
    return {"norm": norm, "pivot_re": pivot[0], "pivot_im": pivot[1], "exp_x": exp_x, "exp_col": exp_col,
            "v0_re": v0[0], "v0_im": v0[1], "tau_mag": tau.mag, "tau_exp": tau.exp}


def upd_case(rnd, index):
    style = index % 4
    inner = (signed48(rnd), signed48(rnd))
    if style == 0:
        # tau of a real reflector and the exponents of the QR update
        values = column(rnd, 32, rnd.randint(4, 15))
        norm = model.squared_norm(values)
        exp_v = model.column_exponent(norm)
        _, tau = model.householder(norm, values[0], exp_v, exp_v)
        exp_in = rnd.randint(model.EXP_MIN, model.EXP_MAX)
        exp_out = rnd.randint(model.EXP_MIN, model.EXP_MAX)
        exp_inner = exp_v + exp_in - 30
        exp_colase = exp_out - exp_v + model.UPDATE_K
    elif style == 3:
        tau = random_float(rnd, -512, 511)
        exp_inner = rnd.randint(-128, 127)
        exp_colase = rnd.randint(-128, 127)
    else:
        # exp_colase near the wider part, so that every shift is reached
        tau = random_float(rnd, -120, 40)
        exp_inner = rnd.randint(-60, 10)
        parts = [model.fmul(tau, model.from_int(part, exp_inner)) for part in inner]
        widest = max((part.exp + model.FLOAT_BITS for part in parts if part.mag), default=0)
        exp_colase = max(-128, min(127, widest - rnd.randint(-4, 19)))
    if rnd.random() < 0.05:
        inner = (rnd.choice([0, CROSS_MIN, CROSS_MAX]), rnd.choice([0, CROSS_MIN, CROSS_MAX]))
    scalar, shift = model.update_scalar(inner, tau, exp_inner, exp_colase)
    return {"inner_re": inner[0], "inner_im": inner[1], "tau_mag": tau.mag, "tau_exp": tau.exp,
            "exp_inner": exp_inner, "exp_colase": exp_colase,
            "scalar_re": scalar[0], "scalar_im": scalar[1], "shift": shift}


def jac_pair(rnd, style):
    if style == 0:
        # Two projection columns
        scale = rnd.randint(0, 15)
        first = column(rnd, 20, scale)
        second = column(rnd, 20, scale)
        if rnd.random() < 0.3:
            # nearly orthogonal or nearly parallel columns
            second = [(x[0] + rnd.randint(-3, 3), x[1] + rnd.randint(-3, 3)) for x in first]
        norm_p = model.squared_norm(first)
        norm_q = model.squared_norm(second)
        sat = model.Saturation()
        cross = model.inner_product(first, second, 0, sat)
    else:
        # The tile's norms have 40 bits, and their difference must fit 48
        norm_p = unsigned48(rnd) >> 2
        norm_q = unsigned48(rnd) >> 2
        cross = (signed48(rnd), signed48(rnd))
        pick = rnd.random()
        if pick < 0.1:
            norm_q = norm_p
        elif pick < 0.15:
            cross = (0, 0)
        elif pick < 0.2:
            cross = (0, cross[1])
        elif pick < 0.25:
            cross = (cross[0], 0)
    # Column exponents, mostly close together
    exp_p = rnd.randint(model.JACOBI_EXP_MIN, model.JACOBI_EXP_MAX)
    if rnd.random() < 0.5:
        exp_q = max(model.JACOBI_EXP_MIN, min(model.JACOBI_EXP_MAX, exp_p + rnd.randint(-3, 3)))
    else:
        exp_q = rnd.randint(model.JACOBI_EXP_MIN, model.JACOBI_EXP_MAX)
    return norm_p, norm_q, cross, exp_p, exp_q


def norm_difference(norm_p, norm_q, exp_p, exp_q):
    """Difference and its exponent as the sequencer presents them."""
    top = max(exp_p, exp_q)
    difference = (norm_q >> (2 * (top - exp_q))) - (norm_p >> (2 * (top - exp_p)))
    return difference, abs(exp_p - exp_q) - 1


def jac_case(rnd, index):
    style = index % 3
    pairs = [jac_pair(rnd, style), jac_pair(rnd, style)]
    pick = rnd.random()
    if pick < 0.1:
        eps = 0
    elif pick < 0.2:
        eps = 0xFFFF
    elif pick < 0.4:
        eps = 0x0040
    else:
        eps = rnd.randint(0, 0xFFFF) if rnd.random() < 0.5 else rnd.randint(0, 0x400)
    values = {"eps": eps}
    for number, (norm_p, norm_q, cross, exp_p, exp_q) in enumerate(pairs):
        rotate, cosine, sigma, sigma_exp = model.jacobi_parameters(norm_p, norm_q, cross, eps, exp_p, exp_q)
        difference, difference_exp = norm_difference(norm_p, norm_q, exp_p, exp_q)
        values.update({
            "norm_p%d" % number: norm_p, "norm_q%d" % number: norm_q,
            "cross_re%d" % number: cross[0], "cross_im%d" % number: cross[1],
            "diff%d" % number: difference, "diff_exp%d" % number: difference_exp,
            "rotate%d" % number: int(rotate), "cos%d" % number: cosine,
            "sin_re%d" % number: sigma[0], "sin_im%d" % number: sigma[1],
            "sin_exp%d" % number: sigma_exp,
        })
    return values


def nrm_case(rnd, index):
    while True:
        if index % 50 == 0:
            norm = 0
            exp_col = rnd.randint(model.EXP_MIN, model.EXP_MAX)
        elif index % 3 == 0:
            scale = rnd.randint(0, 15)
            norm = model.squared_norm(column(rnd, 20, scale))
            exp_col = model.column_exponent(norm) + rnd.choice([0, 0, 0, 1, 2])
        else:
            norm = random_width(rnd, 40)
            exp_col = rnd.randint(-32, 31)
        if norm == 0:
            return {"norm": 0, "exp_col": exp_col, "scale": 0, "shift": 0, "zero": 1}
        try:
            scale, shift = model.normalize_scale(norm, exp_col)
        except AssertionError:
            # outside what the tile can present
            continue
        return {"norm": norm, "exp_col": exp_col, "scale": scale, "shift": shift, "zero": 0}


MAKERS = {"hh": hh_case, "upd": upd_case, "jac": jac_case, "nrm": nrm_case}


def main():
    parser = argparse.ArgumentParser(description="tile_normrot test vectors")
    parser.add_argument("--count", type=int, default=20000, help="cases per operation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "normrot"))
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit in the first record of each operation")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for kind, maker in MAKERS.items():
        rnd = random.Random("%s-%d" % (kind, args.seed))
        digits = (record_width(kind) + 3) // 4
        path = os.path.join(args.out, "%s.hex" % kind)
        with open(path, "w") as handle:
            for index in range(args.count):
                word = pack(kind, maker(rnd, index))
                if args.corrupt and index == 0:
                    word ^= 1 << field_lsb(kind, FIRST_OUTPUT[kind])
                handle.write("%0*x\n" % (digits, word))
        print("%s: %d cases in %s" % (kind, args.count, path))


if __name__ == "__main__":
    main()
