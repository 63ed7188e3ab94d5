#!/usr/bin/env python3
# ==============================================================================
# cordic_error.py : phase error of the specified CORDIC by amplitude
# ==============================================================================
#
# Every input pair I, Q from -2048 to 2047 is evaluated, by a vectorized copy
# of the model's CORDIC. The copy is first compared with the model itself on
# every pair up to 128 in each part and on a fixed random sample, and the
# script exits 1 on any difference.

import math
import random
import sys

import numpy as np

from ventoux_model import CORDIC_ANGLES, HALF_TURN, cordic

BANDS = [1, 8, 16, 32, 64, 128, 256, 512, 1024, 2048, 2897]
TURN = 1 << 16
LOW, HIGH = -2048, 2047


def cordic_phases(i, q):
    """Phase of the specified CORDIC for arrays of I and Q, as the model's cordic()."""
    negative = i < 0
    x = np.where(negative, -i, i) << 4
    y = np.where(negative, -q, q) << 4
    z = np.where(negative, HALF_TURN, 0)
    for step, angle in enumerate(CORDIC_ANGLES):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> step), x - (y >> step)),
                   np.where(up, y - (x >> step), y + (x >> step)),
                   np.where(up, z + angle, z - angle))
    return (((z % (1 << 20)) + 8) >> 4) & 0xFFFF


def phase_errors(i, q):
    exact = np.arctan2(q, i) / (2 * math.pi) * TURN % TURN
    difference = np.abs(cordic_phases(i, q) - exact) % TURN
    return np.minimum(difference, TURN - difference)


def compare_with_model():
    points = [(i, q) for i in range(-128, 129) for q in range(-128, 129)]
    generator = random.Random(1)
    points += [(generator.randint(LOW, HIGH), generator.randint(LOW, HIGH)) for _ in range(20000)]
    i = np.array([p[0] for p in points], dtype=np.int64)
    q = np.array([p[1] for p in points], dtype=np.int64)
    phases = cordic_phases(i, q)
    for k, (a, b) in enumerate(points):
        if int(phases[k]) != cordic(a, b)[0]:
            print(f"FAIL the vectorized CORDIC gives {int(phases[k])} at ({a}, {b}), "
                  f"the model {cordic(a, b)[0]}")
            return False
    print(f"the vectorized CORDIC equals the model's on {len(points)} inputs")
    return True


def main():
    if not compare_with_model():
        return 1

    worst = {band: (0.0, None) for band in BANDS[:-1]}
    counts = {band: 0 for band in BANDS[:-1]}
    q = np.arange(LOW, HIGH + 1, dtype=np.int64)
    for row in range(LOW, HIGH + 1):
        i = np.full_like(q, row)
        amplitude = np.hypot(i, q)
        errors = phase_errors(i, q)
        for low, high in zip(BANDS[:-1], BANDS[1:]):
            in_band = (amplitude >= low) & (amplitude < high)
            if not in_band.any():
                continue
            counts[low] += int(in_band.sum())
            band_errors = np.where(in_band, errors, -1.0)
            k = int(np.argmax(band_errors))
            if band_errors[k] > worst[low][0]:
                worst[low] = (float(band_errors[k]), (row, int(q[k])))

    print(f"every input pair I, Q from {LOW} to {HIGH}")
    print(f"{'amplitude':>14} {'inputs':>9} {'worst error (LSB of 2^-16 turn)':>32}  at (I, Q)")
    for low, high in zip(BANDS[:-1], BANDS[1:]):
        error, point = worst[low]
        print(f"{low:>6} to {high - 1:>5} {counts[low]:>9} {error:>32.3f}  {point}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
