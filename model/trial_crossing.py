# ------------------------------------------------------------------
# trial_crossing.py  timing loops from 2 to 3 samples
# ------------------------------------------------------------------

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

from check_timing import CHIP_WORD, SYMBOL_LIMIT, SYMBOL_WORD, THREE_WORD, Stream, judge, make_stream

# frequency word and samples per interval, nearest word to each rate
WORDS = [
    ("2_0000", 0x7FF97247),
    ("2_0039", 0x7FC00000),
    ("2_0039b", 0x7FBFFFFF),
    ("2_004", 0x7FBE9845),
    ("2_0059", 0x7FA00000),
    ("2_006", 0x7F9DFD73),
    ("2_01", 0x7F5CF9A2),
    ("2_02", 0x7EBEE90B),
    ("2_05", 0x7CE0C7CE),
    ("2_10", 0x79E79E7A),
    ("2_20", 0x745D1746),
    ("2_25", 0x71C71C72),
    ("2_30", 0x6F4DE9BD),
    ("2_40", 0x6AAAAAAB),
    ("2_50", 0x66666666),
    ("2_60", 0x62762762),
    ("2_75", 0x5D1745D1),
    ("2_90", 0x58469EE6),
    ("2_99", 0x559E6508),
    ("2_994", 0x55800000),
    ("2_9995", 0x5558F98E),
    ("3_00", 0x55555556),
    ("3_005", 0x55380000),
    ("3_01", 0x550AE3A8),
]

# Each clock offset with the start in eighths of an interval, and the
# nominal rate half an interval off
CONDITIONS = ([(f"fast_100ppm_start_{k}", dict(offset=1e-4, phase=k / 8)) for k in range(8)]
              + [(f"slow_100ppm_start_{k}", dict(offset=-1e-4, phase=k / 8)) for k in range(8)]
              + [("half_interval", dict(phase=0.5))])

# loop word and noise, with the judge's bounds for that noise
SETTINGS = [
    ("reset_clean", SYMBOL_WORD, dict(noise=0.0)),
    ("reset", SYMBOL_WORD, dict()),
    ("three", THREE_WORD, dict()),
    ("reset_sigma_400", SYMBOL_WORD, dict(noise=400.0, stretch_limit=240)),
    ("chip_sigma_400", CHIP_WORD, dict(noise=400.0, stretch_limit=240)),
    ("reset_sigma_750", SYMBOL_WORD, dict(noise=750.0, stretch_limit=480)),
]

# In the two-sample mode also clean symbols of several levels: one in 12
# erased to 0, and a second component of 8 samples a symbol beside them at
# 7/8 and 13/16 of their level. The clock offset moves the symbols' edges
# against the component's, so that these also fall inside the intervals.
TWO_SAMPLE_SETTINGS = [
    ("reset_erasures", SYMBOL_WORD, dict(noise=0.0, erasure=1 / 12)),
    ("reset_beside", SYMBOL_WORD, dict(noise=0.0, chip_amplitude=630.0, chip_phase=0.0)),
    ("chip_beside", CHIP_WORD, dict(noise=0.0, chip_amplitude=585.0, chip_phase=0.5)),
]

# And the T4B ranging code beside the data, at 4 and 8 samples a chip, at
# 7/8 of their level clean and at half their level at sigma 150 and 400,
# from a code phase that each point draws. Its edges start one sample from
# the data's, and the clock offset moves them through the intervals.
T4B_SETTINGS = [
    ("reset_t4b_four", SYMBOL_WORD, dict(noise=0.0, samples_per_chip=4.0, chip_amplitude=630.0)),
    ("reset_t4b_eight", SYMBOL_WORD, dict(noise=0.0, samples_per_chip=8.0, chip_amplitude=630.0)),
    ("reset_t4b_four_sigma_150", SYMBOL_WORD, dict(noise=150.0, samples_per_chip=4.0, chip_amplitude=360.0)),
    ("reset_t4b_four_sigma_400", SYMBOL_WORD,
     dict(noise=400.0, samples_per_chip=4.0, chip_amplitude=360.0, stretch_limit=240)),
    ("reset_t4b_eight_sigma_400", SYMBOL_WORD,
     dict(noise=400.0, samples_per_chip=8.0, chip_amplitude=360.0, stretch_limit=240)),
]
TWO_SAMPLE_FREQ = 0x7FA00000
T4B_PERIOD      = 1009470

# Points are judged from the 4,000th interval on, after the pull-in
ACQUISITION = 4000
FIGURES    = ["intervals", "slips", "stretches", "longest", "right", "lost", "offedge", "stray", "signs",
              "expected"]
SYMBOLS    = 20000
FIRST_SEED = 101


# ------------------------------------------------------------------
# Points
# ------------------------------------------------------------------

# Every setting of a word and condition takes the same seed, so that the
# settings are compared on the same symbols.
def make_points():
    points = []
    seed = FIRST_SEED
    for label, freq in WORDS:
        extra = TWO_SAMPLE_SETTINGS if freq >= TWO_SAMPLE_FREQ else []
        codes = T4B_SETTINGS if freq >= TWO_SAMPLE_FREQ else []
        for condition, settings in CONDITIONS:
            for setting, word, bounds in SETTINGS + extra:
                name = f"rate_{label}_{condition}_{setting}"
                points.append(Stream(name, seed, SYMBOLS, freq=freq, loop=word, acquisition=ACQUISITION,
                                     **settings, **bounds))
            phase = (seed * 7919) % T4B_PERIOD
            for setting, word, bounds in codes:
                name = f"rate_{label}_{condition}_{setting}"
                start = (settings["phase"] + 0.5) / bounds["samples_per_chip"] * 2.0
                points.append(Stream(name, seed, SYMBOLS, freq=freq, loop=word, acquisition=ACQUISITION,
                                     chip_code="t4b", code_phase=phase,
                                     chip_phase=start, **{k: v for k, v in settings.items() if k != "phase"},
                                     phase=settings["phase"], **bounds))
            seed += 1
    return points


# ------------------------------------------------------------------
# One point
# ------------------------------------------------------------------

def load_model(folder):
    if folder:
        sys.path.insert(0, folder)
    global Loop, timing_loop
    from registers import Loop
    from timing import timing_loop


def run_point(stream):
    samples, symbol_index, bits, clean = make_stream(stream)
    loop = Loop(stream.loop)
    ends = []
    prompts = timing_loop(samples.tolist(), stream.freq, loop, ends)
    values = [max(-SYMBOL_LIMIT, min(SYMBOL_LIMIT, p >> loop.shift)) for p in prompts]
    return judge(stream, symbol_index, bits, clean, ends, values, loop.shift)


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

HEADER = (f"{'point':34s} {'word':10s} {'samples':>7s} {'ppm':>5s} {'phase':>5s} {'gains':10s} "
          f"{'intervals':>9s} {'slips':>5s} {'stretches':>9s} {'longest':>7s} {'right':>6s} "
          f"{'lost':>4s} {'offedge':>7s} {'stray':>5s} {'signs':>5s} {'expected':>8s}  verdict")


def table_line(stream, figures, verdict):
    samples = 2.0**32 / stream.freq
    ppm = round(stream.offset * 1e6)
    return (f"{stream.name:34s} 0x{stream.freq:08X} {samples:7.3f} {ppm:+5d} {stream.phase:5.1f} "
            f"0x{stream.loop:08X} {figures['intervals']:9d} {figures['slips']:5d} "
            f"{figures['stretches']:9d} {figures['longest']:7d} {figures['right']:>6s} "
            f"{figures['lost']:4d} {figures['offedge']:7d} {figures['stray']:5.2f} {figures['signs']:5d} "
            f"{figures['expected']:8.1f}  {verdict}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", help="folder of the timing model to run, before this one")
    parser.add_argument("--expect-fail", default="", metavar="NAME,...",
                        help="points that must fail, while every other point must pass")
    parser.add_argument("--jobs", type=int, default=4, help="processes that run points")
    args = parser.parse_args()

    points = make_points()
    names = [stream.name for stream in points]
    listed = [name for name in args.expect_fail.split(",") if name]
    unknown = [name for name in listed if name not in names]
    if unknown:
        print(f"ERROR: timing trial, no point named {', '.join(unknown)}")
        return 2

    try:
        load_model(args.model)
    except Exception as error:
        print(f"ERROR: timing trial, timing model not loaded: {type(error).__name__}: {error}")
        return 2
    loaded = os.path.realpath(sys.modules["timing"].__file__)
    if args.model and os.path.dirname(loaded) != os.path.realpath(args.model):
        print(f"ERROR: timing trial, no timing.py in {args.model}, {loaded} was found instead")
        return 2
    print(f"model: {loaded}")

    # A point that raises is kept as its exception and reported as not
    # judged, to avoid a traceback whose status 1 reads like failed points.
    with ProcessPoolExecutor(max_workers=args.jobs, initializer=load_model,
                             initargs=(args.model,)) as pool:
        futures = [pool.submit(run_point, stream) for stream in points]
        results = []
        for future in futures:
            try:
                results.append(future.result())
            except Exception as error:
                results.append(error)
    print(HEADER)

    unjudged = []
    failing = []
    for stream, result in zip(points, results):
        if isinstance(result, Exception):
            unjudged.append(stream.name)
            print(f"ERROR: {stream.name}: {type(result).__name__}: {result}")
            continue
        figures, failures = result
        if list(figures) != FIGURES:
            unjudged.append(stream.name)
            print(f"ERROR: {stream.name}: not judged: {'; '.join(failures)}")
            continue
        verdict = "FAIL" if failures else "PASS"
        if stream.name in listed:
            verdict += " (listed)"
        print(table_line(stream, figures, verdict))
        for line in failures:
            print(f"FAIL: {stream.name}: {line}")
        if failures:
            failing.append(stream.name)

    # Verdicts against the listed misses
    total = len(points)
    if unjudged:
        print(f"ERROR: timing trial, {len(unjudged)} of {total} points not judged")
        return 2
    if not listed:
        if failing:
            print(f"FAIL: timing trial, {len(failing)} of {total} points fail")
            return 1
        print(f"PASS: timing trial, {total} of {total} points pass")
        return 0

    unlisted = [name for name in failing if name not in listed]
    passing = [name for name in listed if name not in failing]
    for name in unlisted:
        print(f"FAIL: {name}: fails, but is not listed")
    for name in passing:
        print(f"FAIL: {name}: listed to fail, but passes")
    if unlisted or passing:
        print(f"FAIL: timing trial, {len(failing)} of {total} points fail, "
              f"unlisted failures {len(unlisted)}, listed passes {len(passing)}")
        return 1
    print(f"PASS: timing trial, exactly the {len(listed)} listed of {total} points fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
