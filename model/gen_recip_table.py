import argparse
import os
import sys

import numpy as np

ERROR_BOUND = 1.4
CLAMP = 65535


def evaluate(a0, a1, a2, t):
    return np.minimum(a0 - ((a1 * t) >> 10) + ((a2 * t * t) >> 20), CLAMP)


def fit_segment(index):
    t = np.arange(1024, dtype=np.int64)
    exact = 2.0 ** 31 / (32768 + index * 1024 + t)

    # least squares, then the least largest error within one step of it
    design = np.stack([np.ones(1024), -t / 1024, t * t / 2.0 ** 20], 1)
    start, *_ = np.linalg.lstsq(design, exact, rcond=None)
    best = None
    for step0 in (-1, 0, 1):
        for step1 in (-1, 0, 1):
            for step2 in (-1, 0, 1):
                a0 = int(round(start[0])) + step0
                a1 = int(round(start[1])) + step1
                a2 = int(round(start[2])) + step2
                error = float(np.max(np.abs(evaluate(a0, a1, a2, t) - exact)))
                if best is None or error < best[0]:
                    best = (error, a0, a1, a2)
    return best


def largest_error(table):
    # every normalized disparity n from 2**15 to 2**16 - 1
    t = np.arange(1024, dtype=np.int64)
    worst = 0.0
    for index, (a0, a1, a2) in enumerate(table):
        exact = 2.0 ** 31 / (32768 + index * 1024 + t)
        worst = max(worst, float(np.max(np.abs(evaluate(a0, a1, a2, t) - exact))))
    return worst


def main():
    parser = argparse.ArgumentParser(description="fit the reciprocal coefficient table")
    parser.add_argument("--check", action="store_true",
                        help="compare with the model's table and the error bound")
    arguments = parser.parse_args()

    fits = [fit_segment(index) for index in range(32)]
    table = [fit[1:] for fit in fits]
    for index, (a0, a1, a2) in enumerate(table):
        print("   * - %d\n     - %d\n     - %d\n     - %d" % (index, a0, a1, a2))
    worst = largest_error(table)
    print("largest error %.4f" % worst, file=sys.stderr)

    if arguments.check:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        from norfork_model import RECIP_TABLE
        failures = 0
        for index, (fitted, used) in enumerate(zip(table, RECIP_TABLE)):
            if tuple(fitted) != tuple(used):
                print("row %d fitted %s, model has %s" % (index, fitted, used), file=sys.stderr)
                failures += 1
        model_error = largest_error(RECIP_TABLE)
        if model_error > ERROR_BOUND:
            print("model table error %.4f exceeds %.1f" % (model_error, ERROR_BOUND), file=sys.stderr)
            failures += 1
        print("check: %d failures" % failures, file=sys.stderr)
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
