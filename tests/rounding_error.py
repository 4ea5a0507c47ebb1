#!/usr/bin/env python3
import random

SCALES = (0x8000, 0x4000, 0x0100, 0x1235)
SEED = 1301
RANDOM_SUMS = 100000


def round_half_up(total, scale):
    return (total * scale + 32768) >> 16


def round_half_even(total, scale):
    product = total * scale
    quotient = (product + 32768) >> 16
    if product % 65536 == 32768 and quotient % 2 == 1:
        quotient -= 1
    return quotient


def saturate(quotient):
    return max(-128, min(127, quotient))


def is_tie(total, scale):
    return total * scale % 65536 == 32768


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    generator = random.Random(SEED)
    sum_sets = (
        ("range", range(-(1 << 16), 1 << 16)),
        ("random", [generator.randrange(-(1 << 24), 1 << 24) for _ in range(RANDOM_SUMS)]),
    )
    print(f"sums: range is every sum in [-65536, 65536), random is {RANDOM_SUMS} random 25-bit sums (seed {SEED})")
    print("error = q - sum x S / 65536 in output steps, over outputs that do not saturate")
    print()

    # error of each rule at each scale
    rows = []
    for name, rounding in (("half up", round_half_up), ("half to even", round_half_even)):
        for scale in SCALES:
            for set_name, sums in sum_sets:
                samples = 0
                ties = 0
                total_error = 0
                largest = 0
                for total in sums:
                    quotient = rounding(total, scale)
                    if quotient != saturate(quotient):
                        continue
                    error = quotient * 65536 - total * scale
                    samples += 1
                    ties += is_tie(total, scale)
                    total_error += error
                    largest = max(largest, abs(error))
                mean = f"{total_error / (samples * 65536):+.6f}" if samples else "n/a"
                rows.append((name, f"0x{scale:04X}", set_name, str(samples), str(ties), mean,
                             f"{largest / 65536:.6f}" if samples else "n/a"))

    print(rst_table(("rule", "scale", "sums", "samples", "ties", "mean error", "largest abs error"), rows))


if __name__ == "__main__":
    main()
