#!/usr/bin/env python3
import argparse
import random
import sys

from rounding_error import is_tie, round_half_even, round_half_up, rst_table, saturate

SEED = 1302
FIXED_SCALES = (0x8000, 0x0001, 0xFFFF, 0x0100, 0x00FF, 0x1235, 0x4000, 0xFF00, 0x0000)
RANDOM_SCALES = 8
RANDOM_SUMS = 50000
TIE_SUMS = 2000
EDGE = 512
OPERAND_LOW = -(1 << 24)
OPERAND_HIGH = (1 << 24) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def requantizer(total, scale, even, tie_low_bit=8):
    operand = total & 0x1FFFFFF
    value = signed(operand, 25)

    # product registers, 32 bits each
    product_low = signed(value * (scale & 0xFF), 32)
    product_high = signed(value * (scale >> 8), 32)
    low_byte_zero = (operand & 0xFF) * (scale & 0xFF) & 0xFF == 0

    # 40-bit sum with the low product sign-extended
    rounded = (((product_high & 0xFFFFFFFF) << 8) + (product_low & 0xFFFFFFFFFF) + 32768) & 0xFFFFFFFFFF
    tie = even and low_byte_zero and (rounded >> tie_low_bit) & ((1 << (16 - tie_low_bit)) - 1) == 0
    quotient = (rounded >> 16) & 0xFFFFFF
    if tie:
        quotient &= 0xFFFFFE

    # saturate to 8 bits
    negative = quotient >> 23
    middle = (quotient >> 7) & 0xFFFF
    if not negative and middle:
        return 127
    if negative and middle != 0xFFFF:
        return -128
    return signed(quotient, 8)


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def exact_range(scale):
    low = OPERAND_LOW
    high = OPERAND_HIGH

    # value x scale[7:0] within the 32-bit product_low
    scale_low = scale & 0xFF
    if scale_low:
        low = max(low, ceil_div(-(1 << 31), scale_low))
        high = min(high, ((1 << 31) - 1) // scale_low)

    # floor((value x S + 32768) / 65536) within the 24-bit quotient
    if scale:
        low = max(low, ceil_div(-(1 << 39) - 32768, scale))
        high = min(high, ((1 << 39) - 32769) // scale)
    return low, high


def high_wrap_range(scale):
    scale_high = scale >> 8
    if not scale_high:
        return None
    return ceil_div(-(1 << 31), scale_high), ((1 << 31) - 1) // scale_high


def filter_sum_range():
    tap_low, tap_high = -(1 << 15), (1 << 15) - 1
    input_low, input_high = -8, 7
    products = [h * x for h in (tap_low, tap_high) for x in (input_low, input_high)]
    part_low = 16 * (min(products) - max(products))
    part_high = 16 * (max(products) - min(products))
    q_low = 16 * 2 * min(products)
    q_high = 16 * 2 * max(products)
    return min(part_low, q_low), max(part_high, q_high)


def test_sums(scale, generator):
    sums = set(range(-(1 << 16), 1 << 16))
    sums.update(generator.randrange(OPERAND_LOW, OPERAND_HIGH + 1) for _ in range(RANDOM_SUMS))

    # ties, value x S = 32768 mod 65536
    if scale:
        zeros = (scale & -scale).bit_length() - 1
        if zeros <= 15:
            modulus = 1 << (16 - zeros)
            first = ((1 << (15 - zeros)) * pow(scale >> zeros, -1, modulus)) % modulus
            for _ in range(TIE_SUMS):
                sums.add(first + modulus * generator.randrange(OPERAND_LOW // modulus, OPERAND_HIGH // modulus))

    # both edges of the exact range, and of the high product's own range
    edges = list(exact_range(scale))
    wrap = high_wrap_range(scale)
    if wrap:
        edges += wrap
    for edge in edges:
        sums.update(range(edge - EDGE, edge + EDGE + 1))
    return sorted(total for total in sums if OPERAND_LOW <= total <= OPERAND_HIGH)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad-tie", action="store_true",
                        help="test rounded[15:9] for the tie instead of rounded[15:8]")
    arguments = parser.parse_args()
    tie_low_bit = 9 if arguments.bad_tie else 8

    generator = random.Random(SEED)
    scales = list(FIXED_SCALES) + [generator.randrange(0, 1 << 16) for _ in range(RANDOM_SCALES)]
    print(f"tie test: low_byte_zero and rounded[15:{tie_low_bit}] == 0")
    print(f"sums at each scale: every sum in [-65536, 65536), {RANDOM_SUMS} random 25-bit sums, up to {TIE_SUMS} "
          f"ties, {EDGE} on each side of each range edge (seed {SEED})")
    print()

    rows = []
    misses = []
    for scale in scales:
        low, high = exact_range(scale)
        wrap = high_wrap_range(scale)
        checked = 0
        ties = 0
        odd_ties = 0
        outside = 0
        old_misses = 0
        nearest = None
        high_wraps = 0
        for total in test_sums(scale, generator):
            old_formula = saturate(round_half_up(total, scale))
            new_formula = saturate(round_half_even(total, scale))
            old_rtl = requantizer(total, scale, False)
            new_rtl = requantizer(total, scale, True, tie_low_bit)
            inside = low <= total <= high

            # inside the exact range both rules must match, outside only where the old one did
            if inside:
                checked += 1
                if is_tie(total, scale):
                    ties += 1
                    odd_ties += round_half_up(total, scale) % 2
                if wrap and not wrap[0] <= total <= wrap[1]:
                    high_wraps += 1
                if old_rtl != old_formula:
                    misses.append(("half up", scale, total, old_formula, old_rtl))
            else:
                outside += 1
                if old_rtl != old_formula:
                    old_misses += 1
                    if nearest is None or abs(total) < abs(nearest):
                        nearest = total
            if new_rtl != new_formula and (inside or old_rtl == old_formula):
                misses.append(("half to even", scale, total, new_formula, new_rtl))

        rows.append((f"0x{scale:04X}", f"[{low}, {high}]", checked, ties, odd_ties, high_wraps, outside, old_misses,
                     "" if nearest is None else nearest))

    header = ("scale", "exact range", "checked", "ties", "odd ties", "high wraps", "outside", "old misses",
              "nearest old miss")
    print(rst_table(header, rows))
    print()

    # exact range over every scale against the filter's sums
    common_low = max(exact_range(scale)[0] for scale in range(1 << 16))
    common_high = min(exact_range(scale)[1] for scale in range(1 << 16))
    sum_low, sum_high = filter_sum_range()
    print(f"exact range at every scale 0x0000 to 0xFFFF: [{common_low}, {common_high}]")
    print(f"filter sums (16 taps of 16 bits, 4-bit inputs): [{sum_low}, {sum_high}]")
    if not common_low <= sum_low <= sum_high <= common_high:
        misses.append(("range", None, None, None, None))
        print("filter sums reach outside the exact range")

    for rule_name, scale, total, expected, got in misses[:10]:
        if scale is None:
            continue
        print(f"miss: {rule_name}, scale 0x{scale:04X}, sum {total}: formula {expected}, model {got}")
    checked = sum(row[2] for row in rows)
    ties = sum(row[3] for row in rows)
    if misses:
        print(f"FAIL: {len(misses)} misses in {checked} sums checked at {len(scales)} scales ({ties} ties)")
        sys.exit(1)
    print(f"PASS: {checked} sums checked at {len(scales)} scales ({ties} ties), no miss")


if __name__ == "__main__":
    main()
