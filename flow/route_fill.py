#!/usr/bin/env python3
# ------------------------------------------------------------------
# route_fill.py  share of each layer's tracks that routes fill
# ------------------------------------------------------------------
"""Reads the routed wires of a DEF and prints, for each signal layer, the
share of its tracks that they fill in 7.2 um gcells: mean, 99th and 99.9th
percentile and the largest, over the gcells that hold any wire."""

import re
import sys

import numpy

GCELL = 7.2
PITCH = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
VERTICAL = {"Metal2", "Metal4"}

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE = re.compile(r"(?:ROUTED|NEW)\s+(Metal\d)\s+(?:\d+\s+)?(.*)")


def add_segment(fill, layer, start, end):
    (x0, y0), (x1, y1) = start, end
    vertical = layer in VERTICAL
    if (x0 != x1) if vertical else (y0 != y1):
        return
    low, high = sorted((y0, y1) if vertical else (x0, x1))
    across = int((x0 if vertical else y0) / GCELL)
    for along in range(int(low / GCELL), int(high / GCELL) + 1):
        length = min(high, (along + 1) * GCELL) - max(low, along * GCELL)
        if length > 0:
            key = (along, across) if vertical else (across, along)
            fill[layer][key] = fill[layer].get(key, 0.0) + length


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: route_fill.py ROUTED.def")
    units = None
    fill = {layer: {} for layer in PITCH}
    in_nets = False
    with open(sys.argv[1]) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = WIRE.search(line)
                if not match or match.group(1) not in PITCH:
                    continue
                previous = None
                for x_text, y_text in POINT.findall(match.group(2)):
                    x = previous[0] if x_text == "*" else int(x_text) / units
                    y = previous[1] if y_text == "*" else int(y_text) / units
                    if previous is not None:
                        add_segment(fill, match.group(1), previous, (x, y))
                    previous = (x, y)
    if units is None or not any(fill.values()):
        sys.exit("route_fill: no units or no routed wire in " + sys.argv[1])

    print(f"{'Layer':8} {'Mean':>6} {'99%':>6} {'99.9%':>6} {'Largest':>8}")
    for layer, pitch in PITCH.items():
        tracks = GCELL / pitch * GCELL
        shares = numpy.array(list(fill[layer].values())) / tracks
        print(f"{layer:8} {shares.mean():6.2f} {numpy.percentile(shares, 99):6.2f} "
              f"{numpy.percentile(shares, 99.9):6.2f} {shares.max():8.2f}")


if __name__ == "__main__":
    main()
