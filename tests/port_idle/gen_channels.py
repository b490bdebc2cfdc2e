# ============================================================================
# gen_channels.py : channels and users of the port idle test
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402

# The QR schedule must not depend on the data, so the kinds run from plain
# random rows to a zero subband, a muted antenna and full-scale -1.0.
KINDS = [
    ("random", gen_cases.random_channel),
    ("parallel_layers", gen_cases.parallel_layers_channel),
    ("muted_antenna", gen_cases.muted_channel),
    ("full_scale", gen_cases.full_scale_channel),
    ("zero", gen_cases.zero_channel),
    ("parallel_users", gen_cases.parallel_users_channel),
]


def word(elements):
    value = 0
    for slot, (real, imag) in enumerate(elements):
        value |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * slot)
    return value


def main():
    parser = argparse.ArgumentParser(description="Writes chan.hex and user.hex for the port idle test.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chan.hex"), "w") as chan, \
         open(os.path.join(args.out, "user.hex"), "w") as users:
        for index in range(args.jobs):
            name, make = KINDS[index % len(KINDS)]
            channel = make(rng)
            for row in channel:
                for start in range(0, len(row), 4):
                    chan.write("%032x\n" % word(row[start:start + 4]))
            users.write("%x\n" % (index % 4))
            print("job %d: %s, user %d" % (index, name, index % 4))


if __name__ == "__main__":
    main()
