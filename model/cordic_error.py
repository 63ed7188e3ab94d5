#!/usr/bin/env python3
# ==============================================================================
# cordic_error.py : phase error of the specified CORDIC by amplitude
# ==============================================================================

import math
import random

from ventoux_model import cordic

BANDS = [1, 8, 16, 32, 64, 128, 256, 512, 1024, 2048, 2897]
TURN = 1 << 16


def phase_error(i, q):
    phase, _ = cordic(i, q)
    exact = math.atan2(q, i) / (2 * math.pi) * TURN % TURN
    difference = abs(phase - exact) % TURN
    return min(difference, TURN - difference)


def main():
    worst = {band: (0.0, None) for band in BANDS[:-1]}
    counts = {band: 0 for band in BANDS[:-1]}

    # Every input up to 128 in each part, then a fixed random sample
    points = [(i, q) for i in range(-128, 129) for q in range(-128, 129)]
    generator = random.Random(1)
    points += [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(200000)]

    for i, q in points:
        amplitude = math.hypot(i, q)
        if amplitude < 1:
            continue
        band = max(low for low in BANDS[:-1] if amplitude >= low)
        error = phase_error(i, q)
        counts[band] += 1
        if error > worst[band][0]:
            worst[band] = (error, (i, q))

    print(f"{'amplitude':>14} {'inputs':>8} {'worst error (LSB of 2^-16 turn)':>32}  at (I, Q)")
    for low, high in zip(BANDS[:-1], BANDS[1:]):
        error, point = worst[low]
        print(f"{low:>6} to {high - 1:>5} {counts[low]:>8} {error:>32.1f}  {point}")


if __name__ == "__main__":
    main()
