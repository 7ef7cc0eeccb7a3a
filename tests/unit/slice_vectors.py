#!/usr/bin/env python3
"""Gradient terms and expected LMS deltas for the spine slice unit bench."""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import arithmetic  # noqa: E402
from model.arithmetic import TONES  # noqa: E402

# step, mode, labels, decisions, error scale; the last shots drive the saturation and
# the largest step
SHOTS = [
    (9, 0, 0xA5, 0x3C, 1000),
    (12, 1, 0x0F, 0x96, 8000),
    (0, 1, 0x00, 0x5A, 300),
    (1, 0, 0xFF, 0x00, 32767),
    (31, 1, 0x11, 0xE1, 32767),
]


def signed_hex(value, bits):
    return f"{value & ((1 << bits) - 1):0{bits // 4}x}"


def main(folder):
    rng = random.Random(7)
    terms = []
    params = []
    deltas = []
    for step, mode, labels, decisions, scale in SHOTS:
        sums = {}
        for vector in range(16):
            samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(TONES)]
            errors = [[(rng.randint(-scale, scale), rng.randint(-scale, scale))
                       for _ in range(TONES)] for _ in range(2)]
            # lane order: i, then j, then h fastest
            for i in range(TONES):
                for j in range(TONES):
                    for h in range(2):
                        g_i, g_q = arithmetic.gradient_term(errors[h][i], samples[j])
                        index = (h << 6) | (i << 3) | j
                        previous = sums.get(index, (0, 0)) if vector else (0, 0)
                        sums[index] = (previous[0] + g_i, previous[1] + g_q)
                        terms.append(signed_hex(g_i, 32) + signed_hex(g_q, 32))
        chosen = arithmetic.hypotheses(mode, labels, [(decisions >> i) & 1 for i in range(TONES)])
        for i in range(TONES):
            for j in range(TONES):
                total = sums[(chosen[i] << 6) | (i << 3) | j]
                arithmetic.check_width(total[0], 32, "GI")
                arithmetic.check_width(total[1], 32, "GQ")
                d_i, d_q = arithmetic.delta(total, step)
                deltas.append(signed_hex(d_i, 16) + signed_hex(d_q, 16))
        params.append(f"{step:02x}{mode:02x}{labels:02x}{decisions:02x}")
    os.makedirs(folder, exist_ok=True)
    for name, lines in (("terms.hex", terms), ("params.hex", params), ("deltas.hex", deltas)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.writelines(line + "\n" for line in lines)


if __name__ == "__main__":
    main(sys.argv[1])
