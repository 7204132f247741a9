#!/usr/bin/env python3
# ------------------------------------------------------------------
# abstract_lef.py  block obstructions over the L, pins kept open
# ------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

BLOCK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


def read_settings(path):
    script = f"source {{{path}}}\nputs $die_box\nputs $notch_box\nputs $tech_lef\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"abstract_lef: {path} did not source: {result.stderr.strip()}")
    die_box, notch_box, tech_lef = result.stdout.splitlines()[-3:]
    return [float(v) for v in die_box.split()], [float(v) for v in notch_box.split()], tech_lef


def layer_spacing(tech_lef):
    """Widest spacing of each layer, as between wide metal and a pin."""
    spacing = {}
    text = re.sub(r"#.*", "", open(tech_lef).read())
    for layer, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        values = []
        for statement in body.split(";"):
            words = statement.split()
            if words[:1] == ["SPACING"]:
                values.append(float(words[1]))
            elif words[:1] == ["SPACINGTABLE"]:
                lengths = len(words[words.index("PARALLELRUNLENGTH") + 1:words.index("WIDTH")])
                for index, word in enumerate(words):
                    if word == "WIDTH":
                        values.extend(float(v) for v in words[index + 2:index + 2 + lengths])
        if values:
            spacing[layer] = max(values)
    return spacing


def subtract(rects, hole):
    """Each rectangle less the hole, as at most four rectangles."""
    hx0, hy0, hx1, hy1 = hole
    out = []
    for x0, y0, x1, y1 in rects:
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            out.append((x0, y0, x1, y1))
            continue
        if hy0 > y0:
            out.append((x0, y0, x1, hy0))
        if hy1 < y1:
            out.append((x0, hy1, x1, y1))
        if hx0 > x0:
            out.append((x0, max(y0, hy0), hx0, min(y1, hy1)))
        if hx1 < x1:
            out.append((hx1, max(y0, hy0), x1, min(y1, hy1)))
    return out


def pin_shapes(text):
    """(layer, rect, signal) of every pin shape of the macro."""
    shapes = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        signal = re.search(r"USE (POWER|GROUND)", body) is None
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", body, re.S):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
                shapes.append((layer, tuple(float(v) for v in rect), signal))
    return shapes


def window(rect, gap, die):
    """Pin shape grown by the spacing, and out to the nearest die edge."""
    x0, y0, x1, y1 = rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap
    dx0, dy0, dx1, dy1 = die
    edges = {"west": rect[0] - dx0, "east": dx1 - rect[2], "south": rect[1] - dy0, "north": dy1 - rect[3]}
    nearest = min(edges, key=edges.get)
    if nearest == "west":
        x0 = dx0
    elif nearest == "east":
        x1 = dx1
    elif nearest == "south":
        y0 = dy0
    else:
        y1 = dy1
    return (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    die, notch, tech_lef = read_settings(args.settings)
    spacing = layer_spacing(tech_lef)
    text = open(args.lef_in).read()
    if not re.search(r"^  OBS\n.*?^  END\n", text, re.S | re.M):
        sys.exit(f"abstract_lef: no OBS in {args.lef_in}")

    # The abstract from the layout blocks every layer over the whole die,
    # notch and TopMetal2 included. The block's layers are blocked over
    # the L only, and TopMetal2 is left to the chip.
    outline = [(die[0], die[1], die[2], notch[1]), (die[0], notch[1], notch[0], die[3])]
    obstructions = {layer: list(outline) for layer in BLOCK_LAYERS}

    # Signal pins open out to their edge; supply straps are windows
    for layer, rect, signal in pin_shapes(text):
        if layer not in obstructions:
            continue
        gap = spacing[layer]
        if signal:
            hole = window(rect, gap, die)
        else:
            hole = (rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap)
        obstructions[layer] = subtract(obstructions[layer], hole)

    lines = ["  OBS"]
    for layer in BLOCK_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in sorted(obstructions[layer]):
            lines.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    lines.append("  END")
    text = re.sub(r"^  OBS\n.*?^  END\n", "\n".join(lines) + "\n", text, count=1, flags=re.S | re.M)
    with open(args.lef_out, "w") as handle:
        handle.write(text)
    print(f"abstract_lef: {args.lef_out}, {sum(len(r) for r in obstructions.values())} obstructions "
          f"on {len(BLOCK_LAYERS)} layers")


if __name__ == "__main__":
    main()
