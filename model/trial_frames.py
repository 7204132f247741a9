# ------------------------------------------------------------------
# trial_frames.py  frames through the receiver model at chosen rates
# ------------------------------------------------------------------

# Each point is a symbol case of the kind that make_cases.py writes for the
# rates beside the loops' borders: 4,000 random symbols, five frames and 60
# random symbols of +/-320 with the carrier loop off, at one frequency word,
# with the clock 100 ppm fast or slow and the start in eighths of a symbol,
# over one or more draws of symbols and noise. The receiver model decodes it, and a point passes where every frame is
# found and decoded right with SYNC_STATUS locked and no miss. The trial
# reports; it lists no misses of its own.

import argparse
import contextlib
import io
import os
import sys
import tempfile
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import make_cases

FIRST_SEED = 1064


def run_point(point):
    freq, offset, start, noise, seed = point
    case = make_cases.symbol_rate_case("trial", seed, freq, offset, start, noise)
    text = io.StringIO()
    with tempfile.TemporaryDirectory() as folder, contextlib.redirect_stdout(text):
        make_cases.build(case, Path(folder))
    verdict = text.getvalue().split(" model ")[-1].strip()
    return point, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--words", required=True, help="frequency words, comma-separated, in hex")
    parser.add_argument("--noise", type=float, default=0.0, help="sigma per sample on +/-320")
    parser.add_argument("--draws", type=int, default=1, help="draws of symbols and noise a point, seeds from 1064")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    points = [(int(word, 16), offset, start / 8, args.noise, FIRST_SEED + draw)
              for word in args.words.split(",") for offset in (1e-4, -1e-4) for start in range(8)
              for draw in range(args.draws)]
    failing = 0
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for (freq, offset, start, noise, seed), verdict in pool.map(run_point, points):
            passed = verdict == "meets the criteria"
            failing += not passed
            print(f"0x{freq:08X} {offset * 1e6:+5.0f} ppm start {start:5.3f} sigma {noise:5.1f} seed {seed}  "
                  f"{'PASS' if passed else 'FAIL'}  {verdict}")
    print(f"{'FAIL' if failing else 'PASS'}: frames trial, {failing} of {len(points)} points fail")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
