#!/usr/bin/env python3
"""NCO quarter-wave table: prints the case items of quarter_sine in rtl/nco.sv."""

import math
import sys


def quarter_sine(index):
    value = 32767 * math.sin(2 * math.pi * (index + 0.5) / 1024)
    # Refuse a value that float error could push across a half.
    fraction = value - math.floor(value)
    if abs(fraction - 0.5) < 1e-9:
        sys.exit(f"rounding of entry {index} is ambiguous")
    return math.floor(value + 0.5)


def main():
    for index in range(256):
        print(f"      8'd{index}: value = 15'd{quarter_sine(index)};")


if __name__ == "__main__":
    main()
