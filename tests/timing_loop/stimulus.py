# ------------------------------------------------------------------
# stimulus.py  timing loop bench streams and their judgement
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent.parent
MODEL_DIR  = REPOSITORY / "model"
UNITS      = ["symbol", "chip"]


def load(model):
    # A model folder named on the command line is searched before the
    # project's, which still supplies the check itself.
    sys.path.append(str(MODEL_DIR))
    if model:
        sys.path.insert(0, str(Path(model).resolve()))
    import check_timing
    from registers import Loop
    from timing import timing_loop
    return check_timing, Loop, timing_loop


# Streams that only the bit-exact comparison judges, with loop words at
# the ends of their fields and frequency words beside the two-sample
# mode's border and above half the sample rate. Their samples are spread
# four to seven cycles apart.
def directed(check_timing):
    Stream = check_timing.Stream
    return [
        Stream("integers_wide_words", 31, 4000, integers=4, loop=0x00011F13),
        Stream("integers_zero_words", 32, 4000, integers=3, loop=0x00010000),
        Stream("integers_three_samples", 33, 4000, integers=5, freq=check_timing.THIRD_FREQ,
               loop=0x00011F1F),
        Stream("below_border", 34, 4000, freq=check_timing.TWO_SAMPLE_FREQ - 1, phase=0.3),
        Stream("above_half_rate", 35, 4000, integers=6, freq=0xC0000000, loop=0x0201020E),
        Stream("pair_t4b_noise", 36, 6000, freq=0x7FBFFFFF, offset=-1e-4, phase=0.25, noise=400.0,
               chip_code="t4b", code_phase=459109, samples_per_chip=4.0, chip_amplitude=360.0, chip_phase=0.4),
        Stream("pair_long_period", 37, 24000, freq=check_timing.HALF_FREQ, offset=-5e-5, phase=0.6),
    ] + swept(Stream)


# The start in eighths of an interval with the clock 100 ppm fast and slow,
# at the two-sample mode's old border, just below it, at three samples an
# interval and at both ends of the three-sample band, where the grouping
# moves, 3,000 symbols each with noise sigma 150
SWEPT_WORDS = [("pairs", 0x7FC00000), ("border", 0x7FBFFFFF), ("three", 0x55555556),
               ("band_low", 0x55480000), ("band_high", 0x555FFFFF)]


def swept(Stream):
    streams = []
    seed = 61
    for label, freq in SWEPT_WORDS:
        for sign, offset in (("fast", 1e-4), ("slow", -1e-4)):
            for start in range(8):
                streams.append(Stream(f"{label}_{sign}_start_{start}", seed, 3000, freq=freq, offset=offset,
                                      phase=start / 8))
                seed += 1
    return streams


def selected(check_timing, names):
    cases = [case for case in check_timing.CASES + directed(check_timing)
             if not names or case.name in names]
    if names and len(cases) != len(names):
        raise SystemExit(f"unknown case in {names}")
    return cases


# ------------------------------------------------------------------
# Stimulus and expected values
# ------------------------------------------------------------------

def write(args):
    check_timing, Loop, timing_loop = load(args.model)
    out = Path(args.out)
    judged = {case.name for case in check_timing.CASES}
    names = []
    for case in selected(check_timing, args.case):
        samples, _, _, _ = check_timing.make_stream(case)
        loop = Loop(case.loop)
        ends = []
        states = []
        prompts = timing_loop(samples.tolist(), case.freq, loop, ends, states)
        folder = out / case.name
        folder.mkdir(parents=True, exist_ok=True)

        spread = int(case.name not in judged)
        config = [case.freq, loop.kp, loop.ki, loop.enable, loop.shift, len(samples), len(prompts), spread]
        (folder / "config.hex").write_text("".join(f"{word:08x}\n" for word in config))
        (folder / "samples.hex").write_text("".join(f"{int(y) & 0x1FFF:04x}\n" for y in samples))

        # interval end in bits 31:8, prompt value clamped to 8 bits below
        lines = []
        for end, prompt in zip(ends, prompts):
            value = max(-127, min(127, prompt >> loop.shift))
            lines.append(f"{end << 8 | value & 0xFF:08x}\n")
        (folder / "expected.hex").write_text("".join(lines))

        # theta, integrator and correction as the interval ends
        (folder / "phase.hex").write_text("".join(f"{theta:08x} {integ:08x} {corr:08x}\n"
                                                  for theta, integ, corr in states))
        names.append(case.name)
        print(f"{case.name:26s} {len(samples):7d} samples {len(prompts):6d} intervals")
    (out / "cases.txt").write_text("".join(f"{name}\n" for name in names))
    return 0


# ------------------------------------------------------------------
# Judgement of the bench's outputs
# ------------------------------------------------------------------

def read_outputs(path):
    taken = []
    values = []
    for line in path.read_text().split("\n"):
        if line.strip():
            count, value = line.split()
            taken.append(int(count))
            values.append(int(value))
    return np.array(taken, dtype=np.int64), values


def check(args):
    check_timing, Loop, _ = load(args.model)
    out = Path(args.out)
    names = out.joinpath("cases.txt").read_text().split()
    judged = [case for case in selected(check_timing, names) if case.name in
              {stream.name for stream in check_timing.CASES}]
    listed = check_timing.listed_names(args.expect_fail, [case.name for case in judged])

    # Missing outputs fail the target whatever the list holds.
    broken = 0
    failing = []
    for case in judged:
        samples, symbol_index, bits, clean = check_timing.make_stream(case)
        loop = Loop(case.loop)
        folder = out / case.name
        first_end = int(folder.joinpath("expected.hex").read_text().split()[0], 16) >> 8
        mark = " (listed)" if case.name in listed else ""
        for unit in UNITS:
            path = folder / f"rtl_{unit}.txt"
            if not path.exists():
                print(f"FAIL: {case.name} {unit}: no outputs")
                broken += 1
                continue
            taken, values = read_outputs(path)
            if len(taken) == 0:
                print(f"FAIL: {case.name} {unit}: no soft values")
                broken += 1
                continue

            # The first interval holds no correction, so its end places the
            # unit's output delay.
            delay = taken[0] - first_end - 1
            ends = taken - delay - 1
            figures, failures = check_timing.judge(case, symbol_index, bits, clean, ends, values,
                                                   loop.shift)
            print(f"{case.name:26s} {unit:6s} {check_timing.figure_text(figures)}{mark}")
            for line in failures:
                print(f"FAIL: {case.name} {unit}: {line}")
            if failures and case.name not in failing:
                failing.append(case.name)
    if broken:
        print(f"FAIL: timing loop outputs, {broken} outputs missing or empty, "
              f"{len(failing)} cases fail at symbol level")
        return 1
    return check_timing.verdict(failing, listed, len(judged), "timing loop outputs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["write", "check"])
    parser.add_argument("--out", required=True, help="folder of the bench's files")
    parser.add_argument("--model", help="folder of the timing model, before the project's")
    parser.add_argument("--case", action="append", help="only the named cases")
    parser.add_argument("--expect-fail", default="", metavar="NAME,...",
                        help="judged cases that must fail, while every other one must pass")
    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
