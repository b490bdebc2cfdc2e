# ============================================================================
# gen_vectors.py : tile test jobs and their expected weights
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bdp_model as model  # noqa: E402

# Channel kinds, taken in turn. The corner cases follow the plan review:
# full-scale -1.0 (R4), a muted antenna and an all-zero subband (R5), and
# the sweep limits 0, 1 and 7 with eps = 0 (R7).
KINDS = [
    "random", "muted", "full_scale", "zero", "parallel", "six_sweeps", "limit_one",
    "small", "large", "mixed", "zero_row", "spike", "pivot_min", "limit_edges",
]


def clip(value):
    return max(-32768, min(32767, int(round(value))))


def gaussian_rows(rng, low, high):
    rows = []
    for _ in range(model.ROWS):
        sigma = 32768 * 2 ** rng.uniform(low, high)
        rows.append([(clip(rng.gauss(0, sigma)), clip(rng.gauss(0, sigma))) for _ in range(model.ANTENNAS)])
    return rows


def full_scale_rows(rng):
    rows = []
    for _ in range(model.ROWS):
        row = []
        for _ in range(model.ANTENNAS):
            pick = rng.random()
            if pick < 0.3:
                row.append((-32768, -32768))
            elif pick < 0.5:
                row.append((rng.randint(-32768, 32767), -32768))
            elif pick < 0.7:
                row.append((-32768, rng.randint(-32768, 32767)))
            else:
                row.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        rows.append(row)
    return rows


def spike_rows(rng):
    # One large element a row on its own antenna: the projection of a user
    # column is then a single element, which normalizes to 1.0 and clips.
    amplitude = rng.choice([32767, -32768, 16384, 30000, 23170, rng.randint(1000, 32767)])
    rows = [[(0, 0)] * model.ANTENNAS for _ in range(model.ROWS)]
    antennas = list(range(model.ANTENNAS))
    rng.shuffle(antennas)
    for row in range(model.ROWS):
        real = amplitude if rng.random() < 0.5 else 0
        imag = amplitude if rng.random() < 0.5 else clip(-amplitude)
        rows[row][antennas[row]] = (real, imag)
        if rng.random() < 0.5:
            rows[row][antennas[16 + row]] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    return rows


def make_job(kind, rng):
    eps = rng.choice([0x40, 0x40, 0x10, 0x200, 0x1000])
    limit = rng.randint(1, 6)
    if kind == "muted":
        rows = gaussian_rows(rng, -9, -1)
        for row in rows:
            row[0] = (0, 0)
    elif kind == "full_scale":
        rows = full_scale_rows(rng)
    elif kind == "zero":
        rows = [[(0, 0)] * model.ANTENNAS for _ in range(model.ROWS)]
    elif kind == "parallel":
        rows = gaussian_rows(rng, -9, -1)
        for user in range(model.USERS):
            base = rows[model.LAYERS * user]
            for layer in range(1, model.LAYERS):
                rows[model.LAYERS * user + layer] = [(clip(x + rng.gauss(0, 3)), clip(y + rng.gauss(0, 3)))
                                                     for x, y in base]
        eps = 0
    elif kind == "six_sweeps":
        rows = gaussian_rows(rng, -6, -1)
        eps = 0
        limit = 6
    elif kind == "limit_one":
        rows = gaussian_rows(rng, -9, -1)
        eps = 0
        limit = 1
    elif kind == "limit_edges":
        rows = gaussian_rows(rng, -9, -1)
        eps = 0
        limit = rng.choice([0, 7])
    elif kind == "small":
        rows = gaussian_rows(rng, -14, -9)
    elif kind == "large":
        rows = gaussian_rows(rng, -3, 0.5)
    elif kind == "mixed":
        rows = gaussian_rows(rng, -14, 0)
    elif kind == "zero_row":
        rows = gaussian_rows(rng, -9, -1)
        rows[rng.randrange(model.ROWS)] = [(0, 0)] * model.ANTENNAS
    elif kind == "spike":
        rows = spike_rows(rng)
    elif kind == "pivot_min":
        rows = gaussian_rows(rng, -8, -7)
        for row in rows:
            row[0] = (rng.randint(-2000, 2000), -32768)
    else:
        rows = gaussian_rows(rng, -9, -1)
    return rows, rng.randrange(model.USERS), eps, limit


def word(elements):
    value = 0
    for slot, (real, imag) in enumerate(elements):
        value |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * slot)
    return value


def main():
    parser = argparse.ArgumentParser(description="Writes chan.hex, job.hex and wgt.hex for the tile bench.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "tile-dev", "vectors"))
    parser.add_argument("--jobs", type=int, default=140)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chan.hex"), "w") as chan, \
         open(os.path.join(args.out, "job.hex"), "w") as jobs, \
         open(os.path.join(args.out, "wgt.hex"), "w") as weights:
        for index in range(args.jobs):
            kind = KINDS[index % len(KINDS)]
            rows, user, eps, limit = make_job(kind, rng)
            result = model.run_job(rows, user, eps, limit)
            for row in rows:
                for start in range(0, model.ANTENNAS, 4):
                    chan.write("%032x\n" % word(row[start:start + 4]))
            for column in result.weights:
                for start in range(0, model.ANTENNAS, 4):
                    weights.write("%032x\n" % word(column[start:start + 4]))
            # user[1:0], eps[17:2], limit[20:18], sweeps[23:21], saturated[24]
            jobs.write("%08x\n" % (user | (eps << 2) | (limit << 18) | (result.sweeps << 21)
                                   | (int(result.saturated) << 24)))
    print("%d jobs in %s" % (args.jobs, args.out))


if __name__ == "__main__":
    main()
