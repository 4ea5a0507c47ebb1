#!/usr/bin/env python3
import argparse
import math
import os
import sys

# numpy's blas starts a thread for every core on import, and nothing here uses it, so hold it to one
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

SEED = 3301
GAUSSIAN_RMS = (32, 64, 96, 128, 192, 256)
TONE_AMPLITUDES = (100, 128, 160, 256, 512)
CLIPS = (("asymmetric", -128, 127), ("symmetric", -127, 127))


def round_half_even(product):
    quotient = (product + 32768) >> 16
    tie = (product & 0xFFFF) == 0x8000
    return quotient - (tie & (quotient & 1 == 1))


def mirrored(values):
    # quantize one half and negate it for the other, so every set is exactly symmetric about zero and the
    # finite sample adds no mean of its own
    half = np.rint(values * 65536).astype(np.int64)
    return np.concatenate((half, -half))


def figures(product, low, high):
    rounded = round_half_even(product)
    level = np.clip(rounded, low, high)
    samples = np.int64(level.size)
    exact_error = level - product / 65536

    # an empty set gives nan figures, which the caller reports as a failure
    with np.errstate(invalid="ignore", divide="ignore"):
        return {
            "samples": int(samples),
            "clipped": np.count_nonzero(level != rounded) / samples,
            "at_low": np.count_nonzero(level == -128) / samples,
            "mean_output": level.sum() / samples,
            "mean_error": (level - rounded).sum() / samples,
            "rms_error": np.sqrt(np.sum(exact_error * exact_error) / samples),
        }


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def table_rows(label, product, failures):
    rows = []
    for name, low, high in CLIPS:
        result = figures(product, low, high)
        not_numbers = [key for key, value in result.items() if math.isnan(value)]
        if result["samples"] == 0 or not_numbers:
            failures.append(f"{label} {name}: {result['samples']} samples, not a number: {' '.join(not_numbers)}")
        rows.append((label, name, str(result["samples"]), f"{result['clipped']:.6f}", f"{result['at_low']:.6f}",
                     f"{result['mean_output']:+.6f}", f"{result['mean_error']:+.6f}", f"{result['rms_error']:.4f}"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", type=int, default=2000000, help="samples in each set, made even")
    arguments = parser.parse_args()
    half = max(arguments.samples // 2, 0)
    generator = np.random.default_rng(SEED)
    failures = []
    header_tail = ("clip", "samples", "clipped", "at -128", "mean output", "mean error", "rms error")

    # gaussian sums
    rows = []
    for rms in GAUSSIAN_RMS:
        product = mirrored(generator.normal(0.0, rms, half))
        rows.extend(table_rows(str(rms), product, failures))
    print(f"Gaussian sums, seed {SEED}")
    print()
    print(rst_table(("rms",) + header_tail, rows))
    print()

    # one period of a tone at evenly spaced phases
    offset = generator.random()
    phase = 2 * np.pi * (np.arange(half) + offset) / (2 * half) if half else np.zeros(0)
    rows = []
    for amplitude in TONE_AMPLITUDES:
        product = mirrored(amplitude * np.sin(phase))
        rows.extend(table_rows(str(amplitude), product, failures))
    print(f"Sine tone, one period, phase offset {offset:.6f} of a phase step, seed {SEED}")
    print()
    print(rst_table(("amplitude",) + header_tail, rows))

    for failure in failures:
        print(f"FAIL: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
