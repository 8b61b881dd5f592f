#!/usr/bin/env python3
# Exhaustive check of the LMS step rounding

import argparse
import sys
import time

import numpy as np

# u_step of cru_tap: a 27-bit sum (XW) shifted right by mu, 0 to 15
WIDTH = 27
SHIFTS = range(16)
CHUNK = 1 << 23


# Rounding offset and shift of cru_cmul, with the sign test written as x < limit
def rounded(x, bias_shift, shift, limit):
    if shift == 0:
        return x
    bias = (1 << (bias_shift - 1)) if bias_shift > 0 else 0
    biased = x + bias - (x < limit).astype(np.int64)
    return biased >> shift


# Count the inputs on which two sign tests give different results
def count_differences(limit, bias_shift_of=lambda s: s):
    low = -(1 << (WIDTH - 1))
    high = 1 << (WIDTH - 1)
    total = 0
    first = None
    for shift in SHIFTS:
        for start in range(low, high, CHUNK):
            x = np.arange(start, min(start + CHUNK, high), dtype=np.int64)
            reference = rounded(x, bias_shift_of(shift), shift, 0)
            other = rounded(x, bias_shift_of(shift), shift, limit)
            differ = np.nonzero(reference != other)[0]
            if differ.size:
                total += int(differ.size)
                if first is None:
                    first = (int(x[differ[0]]), shift)
    return total, first


def main():
    parser = argparse.ArgumentParser(description="Compare the rounding offset of cru_cmul with its sign test "
                                                 "changed, over every 27-bit sum and every step shift.")
    parser.parse_args()
    failed = 0

    # The first change must be equal everywhere; the other two must differ somewhere
    cases = [
        ("x < 1, shift copies equal", 1, lambda s: s, True),
        ("x < 2, shift copies equal", 2, lambda s: s, False),
        ("x < 1, offset copy at shift 0", 1, lambda s: 0, False),
    ]
    for name, limit, bias_shift_of, equal in cases:
        start = time.time()
        print("checking %s, expected %s" % (name, "equal" if equal else "to differ"), flush=True)
        total, first = count_differences(limit, bias_shift_of)
        verdict = (total == 0) == equal
        failed += not verdict
        where = "" if first is None else ", first at x = %d, shift %d" % first
        print("%s: %s: %d of %d inputs differ%s (%.1f s)" % (
            "PASS" if verdict else "FAIL", name, total, len(SHIFTS) << WIDTH, where, time.time() - start), flush=True)
    print("%d passed, %d failed" % (len(cases) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
