#!/usr/bin/env python3
# ------------------------------------------------------------------
# scale_spef.py  SPEF with every capacitance scaled
# ------------------------------------------------------------------
"""Writes a copy of a SPEF file with each net's total capacitance and every
ground and coupling capacitance multiplied by a factor, resistances kept."""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py IN.spef OUT.spef FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    nets = 0
    in_caps = False
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if line.startswith("*D_NET"):
                fields = line.split()
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    if nets == 0:
        sys.exit(f"scale_spef: no net in {source}")
    print(f"scale_spef: {nets} nets of {source} scaled by {factor}")


if __name__ == "__main__":
    main()
