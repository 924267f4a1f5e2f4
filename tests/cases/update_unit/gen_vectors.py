#!/usr/bin/env python3
"""Vectors for the update unit: directed cases with hand-written results, and biased random cases."""
import argparse
import sys

import numpy as np

SIGN = np.uint32(0x8000_0000)
QUIET_NAN = 0x7FC0_0000
SMALLEST_NORMAL = 2.0 ** -126


def reference(op, stored, contribution):
    """Expected results for arrays of operation codes and operand bits."""
    op = np.asarray(op, dtype=np.uint32)
    stored = np.asarray(stored, dtype=np.uint32)
    contribution = np.asarray(contribution, dtype=np.uint32)

    # integer operations
    int_sum = (stored.astype(np.uint64) + contribution.astype(np.uint64)) & 0xFFFF_FFFF
    int_min = np.minimum(stored, contribution).astype(np.uint64)
    result = np.where(op == 1, int_sum, int_min).astype(np.uint32)

    # subnormal inputs become zeros of their sign
    def flush(bits):
        return np.where((bits >> 23) & 0xFF == 0, bits & SIGN, bits).astype(np.uint32)

    x = flush(stored).view(np.float32)
    y = flush(contribution).view(np.float32)
    with np.errstate(all="ignore"):
        total = (x + y).astype(np.float32)
        # A sum of two float32 numbers whose magnitude is below the smallest
        # normal is exact in float64, so this decides the flush to zero exactly.
        exact = x.astype(np.float64) + y.astype(np.float64)
    float_result = total.view(np.uint32).copy()

    tiny = (exact != 0.0) & (np.abs(exact) < SMALLEST_NORMAL)
    float_result = np.where(tiny, np.where(exact < 0.0, SIGN, np.uint32(0)), float_result)
    nan = np.isnan(x) | np.isnan(y) | np.isnan(total)
    float_result = np.where(nan, np.uint32(QUIET_NAN), float_result).astype(np.uint32)

    return np.where(op == 0, float_result, result).astype(np.uint32)


# DIRECTED CASES
# Each row gives the operation, both operands and the result worked out by hand.
DIRECTED = [
    (0, 0x3F80_0000, 0x3F80_0000, 0x4000_0000),  # 1 + 1
    (0, 0x3F80_0000, 0xBF80_0000, 0x0000_0000),  # 1 - 1 is +0
    (0, 0x0000_0000, 0x0000_0000, 0x0000_0000),
    (0, 0x8000_0000, 0x0000_0000, 0x0000_0000),
    (0, 0x0000_0000, 0x8000_0000, 0x0000_0000),
    (0, 0x8000_0000, 0x8000_0000, 0x8000_0000),  # -0 + -0
    (0, 0x8000_0001, 0x8000_0000, 0x8000_0000),  # subnormal taken as -0
    (0, 0x8000_0001, 0x0000_0001, 0x0000_0000),
    (0, 0x807F_FFFF, 0x807F_FFFF, 0x8000_0000),
    (0, 0x007F_FFFF, 0x3F80_0000, 0x3F80_0000),  # subnormal does not round
    (0, 0x0080_0001, 0x8080_0000, 0x0000_0000),  # 2^-149 difference flushed, sign +
    (0, 0x0080_0000, 0x8080_0001, 0x8000_0000),  # flushed with the sign of the difference
    (0, 0x0100_0000, 0x8080_0001, 0x0000_0000),  # 2^-125 - (2^-126 + 2^-149) is below 2^-126
    (0, 0x0100_0000, 0x8080_0000, 0x0080_0000),  # exactly 2^-126 stays
    (0, 0x0080_0000, 0x0080_0000, 0x0100_0000),
    (0, 0x00FF_FFFF, 0x8080_0000, 0x0000_0000),  # one place of normalization, then below 2^-126
    (0, 0x3F80_0000, 0x3380_0000, 0x3F80_0000),  # 1 + 2^-24 ties to even
    (0, 0x3F80_0001, 0x3380_0000, 0x3F80_0002),  # odd tie rounds up
    (0, 0x3F80_0000, 0x3380_0001, 0x3F80_0001),  # just above the tie
    (0, 0x3F80_0000, 0xB380_0000, 0x3F7F_FFFF),  # 1 - 2^-24 is exact
    (0, 0x3F80_0000, 0xB300_0000, 0x3F80_0000),  # 1 - 2^-25 ties to even
    (0, 0x3FFF_FFFF, 0x3400_0000, 0x4000_0000),  # rounding carries into the exponent
    (0, 0x4B7F_FFFF, 0x3F00_0000, 0x4B80_0000),
    (0, 0x4B80_0000, 0xBF80_0000, 0x4B7F_FFFF),  # 2^24 - 1
    (0, 0x3F80_0000, 0x0080_0000, 0x3F80_0000),  # large exponent difference
    (0, 0x7F7F_FFFF, 0x7F7F_FFFF, 0x7F80_0000),  # overflow
    (0, 0xFF7F_FFFF, 0xFF7F_FFFF, 0xFF80_0000),
    (0, 0x7F7F_FFFF, 0x7380_0000, 0x7F80_0000),  # overflow by rounding
    (0, 0x7F7F_FFFF, 0x7300_0000, 0x7F80_0000),  # the tie rounds to even, which overflows
    (0, 0x7F7F_FFFF, 0x72FF_FFFF, 0x7F7F_FFFF),
    (0, 0x7F7F_FFFF, 0xFF7F_FFFF, 0x0000_0000),
    (0, 0x7F80_0000, 0x3F80_0000, 0x7F80_0000),
    (0, 0xFF80_0000, 0x7F7F_FFFF, 0xFF80_0000),
    (0, 0x7F80_0000, 0x7F80_0000, 0x7F80_0000),
    (0, 0x7F80_0000, 0xFF80_0000, QUIET_NAN),
    (0, 0xFF80_0000, 0x7F80_0000, QUIET_NAN),
    (0, 0x7F80_0001, 0x3F80_0000, QUIET_NAN),  # signalling NaN
    (0, 0x3F80_0000, 0xFFFF_FFFF, QUIET_NAN),
    (0, 0x7FC0_0000, 0x7F80_0000, QUIET_NAN),
    (0, 0xFFC0_0001, 0x0000_0000, QUIET_NAN),
    (0, 0x4049_0FDB, 0xC049_0FDA, 0x3480_0000),  # cancellation leaves one ulp
    (0, 0x3F80_0001, 0xBF80_0000, 0x3400_0000),
    (0, 0xC000_0000, 0x3F80_0000, 0xBF80_0000),
    (1, 0xFFFF_FFFF, 0x0000_0001, 0x0000_0000),
    (1, 0x7FFF_FFFF, 0x0000_0001, 0x8000_0000),
    (1, 0x1234_5678, 0x8765_4321, 0x9999_9999),
    (2, 0x8000_0000, 0x7FFF_FFFF, 0x7FFF_FFFF),  # unsigned, not signed
    (2, 0xFFFF_FFFF, 0xFFFF_FFFE, 0xFFFF_FFFE),
    (2, 0x0000_0000, 0xFFFF_FFFF, 0x0000_0000),
    (3, 0x8000_0000, 0x7FFF_FFFF, 0x7FFF_FFFF),  # code 3 behaves as 2
    (3, 0x0000_0005, 0x0000_0005, 0x0000_0005),
]


# RANDOM CASES
def random_float_pairs(rng, count):
    """Operand bits biased toward the hard corners of the adder."""
    kind = rng.integers(0, 12, count)
    sign_x = rng.integers(0, 2, count, dtype=np.uint32)
    sign_y = rng.integers(0, 2, count, dtype=np.uint32)
    exp_x = rng.integers(1, 255, count, dtype=np.int64)
    mant_x = rng.integers(0, 1 << 23, count, dtype=np.uint32)
    mant_y = rng.integers(0, 1 << 23, count, dtype=np.uint32)
    gap = rng.integers(0, 40, count, dtype=np.int64)
    exp_y = exp_x - gap

    # sparse mantissas give exact ties and round-up carries
    sparse = rng.integers(0, 2, count).astype(bool)
    keep = rng.integers(0, 24, count, dtype=np.uint32)
    low_mask = ((np.uint64(1) << keep.astype(np.uint64)) - np.uint64(1)).astype(np.uint32)
    mant_y = np.where(sparse, mant_y & ~low_mask & np.uint32(0x7F_FFFF), mant_y)
    all_ones = rng.integers(0, 4, count) == 0
    mant_x = np.where(all_ones & sparse, np.uint32(0x7F_FFFF), mant_x)

    # 0: raw bits, 1: equal exponents, 2: near cancellation, 3: gap near the guard bits,
    # 4: overflow, 5: subnormal and tiny normals, 6: specials, 7..11: general gaps
    exp_y = np.where(kind == 1, exp_x, exp_y)
    exp_y = np.where(kind == 2, exp_x - rng.integers(0, 2, count), exp_y)
    exp_y = np.where(kind == 3, exp_x - rng.integers(22, 35, count), exp_y)
    exp_x = np.where(kind == 4, rng.integers(250, 255, count), exp_x)
    exp_y = np.where(kind == 4, exp_x - rng.integers(0, 3, count), exp_y)
    sign_y = np.where(kind == 4, sign_x, sign_y)
    exp_x = np.where(kind == 5, rng.integers(0, 4, count), exp_x)
    exp_y = np.where(kind == 5, rng.integers(0, 4, count), exp_y)
    mant_y = np.where(kind == 2, (mant_x ^ rng.integers(0, 16, count, dtype=np.uint32)) & np.uint32(0x7F_FFFF), mant_y)
    sign_y = np.where(kind == 2, sign_x ^ np.uint32(1), sign_y)
    exp_y = np.clip(exp_y, 0, 254)

    x = (sign_x << 31) | (exp_x.astype(np.uint32) << 23) | mant_x
    y = (sign_y << 31) | (exp_y.astype(np.uint32) << 23) | mant_y

    raw = kind == 0
    x = np.where(raw, rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32), x)
    y = np.where(raw, rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32), y)

    specials = np.array([0x0000_0000, 0x8000_0000, 0x7F80_0000, 0xFF80_0000, 0x7FC0_0000, 0xFFC0_0000,
                         0x7F80_0001, 0x7FFF_FFFF, 0x0000_0001, 0x807F_FFFF, 0x0080_0000, 0x8080_0000,
                         0x7F7F_FFFF, 0xFF7F_FFFF, 0x3F80_0000, 0xBF80_0000], dtype=np.uint32)
    special = kind == 6
    pick = rng.integers(0, 3, count)
    x = np.where(special & (pick != 1), specials[rng.integers(0, len(specials), count)], x)
    y = np.where(special & (pick != 0), specials[rng.integers(0, len(specials), count)], y)

    swap = rng.integers(0, 2, count).astype(bool)
    return np.where(swap, y, x).astype(np.uint32), np.where(swap, x, y).astype(np.uint32)


def random_int_pairs(rng, count):
    edges = np.array([0, 1, 0x7FFF_FFFF, 0x8000_0000, 0xFFFF_FFFE, 0xFFFF_FFFF], dtype=np.uint32)
    x = rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)
    y = rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)
    x = np.where(rng.integers(0, 8, count) == 0, edges[rng.integers(0, len(edges), count)], x)
    y = np.where(rng.integers(0, 8, count) == 0, edges[rng.integers(0, len(edges), count)], y)
    y = np.where(rng.integers(0, 8, count) == 0, x, y)
    return x, y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--random", type=int, default=0, help="number of random float pairs")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    op, x, y, z = (np.array(column, dtype=np.uint32) for column in zip(*DIRECTED))
    expected = reference(op, x, y)
    wrong = np.nonzero(expected != z)[0]
    if wrong.size:
        for row in wrong:
            print(f"reference disagrees with directed row {row}: {expected[row]:08x} != {z[row]:08x}", file=sys.stderr)
        sys.exit(1)

    if args.random:
        rng = np.random.default_rng(args.seed)
        float_x, float_y = random_float_pairs(rng, args.random)
        int_count = max(args.random // 8, 1)
        int_x, int_y = random_int_pairs(rng, int_count)
        int_op = rng.integers(1, 4, int_count, dtype=np.uint32)
        op = np.concatenate([op, np.zeros(args.random, dtype=np.uint32), int_op])
        x = np.concatenate([x, float_x, int_x])
        y = np.concatenate([y, float_y, int_y])
        order = np.concatenate([np.arange(len(DIRECTED)), len(DIRECTED) + rng.permutation(args.random + int_count)])
        op, x, y = op[order], x[order], y[order]
        z = reference(op, x, y)

    with open(args.output, "w") as handle:
        command = "gen_vectors.py" + (f" --random {args.random} --seed {args.seed}" if args.random else "")
        handle.write(f"# generated by tests/cases/update_unit/{command}; op stored contribution result\n")
        for row in zip(op, x, y, z):
            handle.write("%x %08x %08x %08x\n" % row)
    print(f"wrote {len(op)} vectors to {args.output}")


if __name__ == "__main__":
    main()
