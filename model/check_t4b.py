# ------------------------------------------------------------------
# check_t4b.py  T4B components against their defining properties
# ------------------------------------------------------------------

import argparse
import sys

import numpy as np

from ranging import CLOCK, COMPONENTS, bipolar

# CCSDS informational report on pseudo-noise ranging systems, section 2,
# Table 2-15: the coefficient C(Lr/2) of the code with clock weight 2 (T2B),
# read here as its correlation with the clock component over one period.
T2B_CLOCK_COEFFICIENT = 0.62736


def legendre(length):
    residues = {(k * k) % length for k in range(1, length)}
    return np.array([1] + [1 if k in residues else -1 for k in range(1, length)], dtype=np.int64)


def autocorrelation(sequence):
    return [int(np.dot(sequence, np.roll(sequence, shift))) for shift in range(len(sequence))]


def clock_correlation(components, clock_weight):
    lengths = [len(CLOCK)] + [len(pattern) for pattern, _ in components]
    period = int(np.prod(lengths))
    index = np.arange(period)
    clock = bipolar(CLOCK)[index % 2]
    total = clock_weight * clock
    for pattern, weight in components:
        sequence = bipolar(pattern)
        total = total + weight * sequence[index % len(sequence)]
    return float(np.dot(np.sign(total), clock)) / period


def check(components):
    failures = []

    # each component is a PN sequence: two-level periodic autocorrelation
    for number, (pattern, _) in enumerate(components, start=2):
        values = autocorrelation(bipolar(pattern))
        off_peak = sorted(set(values[1:]))
        if values[0] != len(pattern) or off_peak != [-1]:
            failures.append(f"C{number} is not a PN sequence: off-peak autocorrelation {off_peak}")

    # C5 from element 4 of the Legendre sequence of length 19
    c5 = "".join("1" if value > 0 else "0" for value in np.roll(legendre(19), -4))
    if components[3][0] != c5:
        failures.append(f"C5 {components[3][0]} is not the Legendre sequence of length 19 from its element 4, {c5}")

    # component signs, through the clock coefficient of the T2B code
    coefficient = clock_correlation(components, 2)
    if round(coefficient, 5) != T2B_CLOCK_COEFFICIENT:
        signs = " ".join(f"{weight:+d}" for _, weight in components)
        failures.append(f"T2B clock coefficient {coefficient:.5f} with component signs {signs}, "
                        f"expected {T2B_CLOCK_COEFFICIENT}")
    return failures


# A spoilt set for the check's own test: C5 that is not a PN sequence
# (off-peak autocorrelation -9, -1 and +3) and C6 added
SPOILT_C5 = "1111010110010000110"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spoilt", action="store_true",
                        help="check a spoilt copy of the components, which must fail")
    args = parser.parse_args()

    components = list(COMPONENTS)
    if args.spoilt:
        components[3] = (SPOILT_C5, components[3][1])
        components[4] = (components[4][0], -components[4][1])

    failures = check(components)
    for line in failures:
        print("FAIL:", line)
    if failures:
        return 1
    print("PASS: T4B components")
    return 0


if __name__ == "__main__":
    sys.exit(main())
