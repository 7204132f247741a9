# ------------------------------------------------------------------
# check_timing.py  timing loop judged at symbol level
# ------------------------------------------------------------------

import argparse
import math
import os
import sys

import numpy as np

HIGHEST_FREQ    = 0x7FF97247
HALF_FREQ       = 0x80000000
TWO_SAMPLE_FREQ = 0x7FA00000
THIRD_FREQ      = 0x55555555
BAND_FREQ       = 0x7F5CF9A2
MIDDLE_FREQ     = 0x7CE0C7CE
BAND_EDGE_FREQ  = 0x79E79E7A
SYMBOL_WORD     = 0x0601040E
CHIP_WORD       = 0x0401040E
OPEN_WORD       = 0x06000000
THREE_WORD      = 0x07010211
MIX_LIMIT       = 2892
SYMBOL_LIMIT    = 31
SLIP_WINDOW     = 2
EDGE_DISTANCE   = 0.5
ERROR_MARGIN    = 5.0
CERTAIN_MARGIN  = 6.0


# ------------------------------------------------------------------
# Streams
# ------------------------------------------------------------------

class Stream:
    def __init__(self, name, seed, symbols, **settings):
        self.name = name
        self.seed = seed
        self.symbols = symbols
        self.freq = HIGHEST_FREQ
        self.loop = SYMBOL_WORD
        self.offset = 0.0
        self.phase = 0.0
        self.amplitude = 720.0
        self.chip_amplitude = 0.0
        self.samples_per_chip = 8.0
        self.chip_phase = 0.0
        self.chip_code = "random"
        self.code_phase = 0
        self.noise = 150.0
        self.erasure = 0.0
        self.integers = 0
        self.acquisition = 200
        self.stretch_limit = 120
        for name, value in settings.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)


def make_stream(stream):
    rng = np.random.default_rng(stream.seed)
    rate = stream.freq / 2.0**32 * (1.0 + stream.offset)
    count = int((stream.symbols - stream.phase) / rate)
    n = np.arange(count)

    # data symbols and the slower second component
    symbol_index = np.floor(n * rate + stream.phase).astype(np.int64)
    bits = rng.integers(0, 2, stream.symbols + 1) * 2 - 1
    levels = stream.amplitude * bits

    # erased symbols, at level 0
    if stream.erasure:
        levels = np.where(rng.random(stream.symbols + 1) < stream.erasure, 0.0, levels)
    clean = levels[symbol_index]
    # The second component is random, or the CCSDS T4B ranging code from
    # the given code phase, which changes at 94% of its chip edges.
    chip_index = np.floor(n / stream.samples_per_chip + stream.chip_phase).astype(np.int64)
    chips = rng.integers(0, 2, chip_index[-1] + 1) * 2 - 1
    if stream.chip_code == "t4b":
        # imported here, so that a timing model given to the trial is the
        # one that the case generator's receiver finds
        from make_cases import ccsds_t4b_chips
        chips = ccsds_t4b_chips(np.arange(chip_index[-1] + 1) + stream.code_phase) * 2 - 1
    clean = clean + stream.chip_amplitude * chips[chip_index]

    # noise, rounding and the mixer's range
    noisy = clean + rng.normal(0.0, stream.noise, count)
    samples = np.clip(np.rint(noisy), -MIX_LIMIT, MIX_LIMIT).astype(np.int64)

    # Small integers alone, with no symbols in them, make equal magnitudes
    # of E and 2P common, which random symbols seldom give.
    if stream.integers:
        samples = rng.integers(-stream.integers, stream.integers + 1, count)
    return samples, symbol_index, bits, clean


# ------------------------------------------------------------------
# Judgement at symbol level
# ------------------------------------------------------------------

def q_function(x):
    return 0.5 * math.erfc(x / math.sqrt(2.0))


# A wrong interval may hold one stray sample at either end, outside the
# symbol that holds the rest of it. Of two samples in two symbols the one
# nearer the edge is the stray. The result is the larger distance of a stray
# from its edge in samples, or None where an end holds more than one stray.
def stray_distance(start, end, symbol_index, rate, phase):
    low = symbol_index[start]
    high = symbol_index[end]
    counts = np.bincount(symbol_index[start:end + 1] - low)
    early = (low + 1 - start * rate - phase) / rate
    late = (end * rate + phase - high) / rate
    if high == low + 2 and counts[0] == 1 and counts[2] == 1:
        return max(early, late)
    if high != low + 1:
        return None
    if counts[0] == 1 and counts[1] == 1:
        return min(early, late)
    if counts[1] == 1:
        return late
    if counts[0] == 1:
        return early
    return None


# ends holds the last sample of each interval, values its soft value.
def judge(stream, symbol_index, bits, clean, ends, values, shift):
    failures = []
    ends = np.asarray(ends, dtype=np.int64)
    total = len(ends)
    if total <= stream.acquisition + stream.stretch_limit:
        return {"intervals": total}, [f"{total} intervals, too few to judge"]
    starts = np.concatenate([[0], ends[:-1] + 1])
    first = symbol_index[starts]
    last = symbol_index[ends]
    right = first == last

    # A rate slip is a whole symbol whose sample count is not the frequency
    # word's nearest whole count.
    counts = np.bincount(symbol_index)
    nominal = int(round(2.0**32 / stream.freq))
    slips = np.flatnonzero(counts[1:-1] != nominal) + 1

    # stretches of wrong grouping that reach past acquisition
    stretches = []
    m = 0
    while m < total:
        if right[m]:
            m += 1
            continue
        begin = m
        while m < total and not right[m]:
            m += 1
        if m > stream.acquisition:
            stretches.append((begin, m - begin))
    longest = max(stretches, key=lambda stretch: stretch[1], default=(0, 0))
    too_long = sum(length > stream.stretch_limit for _, length in stretches)
    if too_long:
        failures.append(f"{too_long} stretches of wrong grouping longer than {stream.stretch_limit} "
                        f"intervals, the longest {longest[1]} from interval {longest[0]}")

    # At two samples per interval the grouping moves only at a rate slip.
    two_sample = stream.freq >= TWO_SAMPLE_FREQ
    unexplained = []
    for begin, length in stretches:
        symbol = first[begin]
        if not np.any((slips <= symbol) & (slips >= symbol - SLIP_WINDOW)):
            unexplained.append(begin)
    if two_sample and unexplained:
        failures.append(f"{len(unexplained)} stretches of wrong grouping with no rate slip before them, "
                        f"first at interval {unexplained[0]}")

    # stray samples near the edge, at every word
    rate = stream.freq / 2.0**32 * (1.0 + stream.offset)
    judged = [m for begin, length in stretches
              for m in range(max(begin, stream.acquisition), begin + length)]
    off_edge = []
    farthest = 0.0
    for m in judged:
        stray = stray_distance(starts[m], ends[m], symbol_index, rate, stream.phase)
        if stray is not None:
            farthest = max(farthest, stray)
        if stray is None or stray >= EDGE_DISTANCE:
            off_edge.append(m)
    if off_edge:
        failures.append(f"{len(off_edge)} wrong intervals whose stray samples are not the one sample "
                        f"nearest the edge, first at interval {off_edge[0]}")

    # one interval for each symbol
    settled = np.flatnonzero(right[stream.acquisition:]) + stream.acquisition
    lead = last[settled] - settled
    steps = np.flatnonzero(np.diff(lead))
    if len(steps):
        where = settled[steps[0] + 1]
        failures.append(f"{len(steps)} symbols lost or repeated, first at interval {where} "
                        f"({int(np.diff(lead)[steps[0]]):+d})")

    # signs where the grouping is right
    wrong_sign = 0
    certain_wrong = 0
    expected = 0.0
    for m in settled:
        bit = bits[last[m]]
        correct = values[m] > 0 if bit > 0 else values[m] < 0
        mean = clean[starts[m]:ends[m] + 1].sum()
        spread = stream.noise * math.sqrt(ends[m] - starts[m] + 1)
        # A soft value above 0 needs a prompt sum of 2^shift or more.
        margin = mean - (1 << shift) if bit > 0 else -mean
        # A clean stream's sign is wrong only where its mean is.
        expected += q_function(margin / spread) if spread > 0 else float(margin <= 0)
        if not correct:
            wrong_sign += 1
            certain_wrong += margin > CERTAIN_MARGIN * spread
    sign_limit = expected + ERROR_MARGIN * math.sqrt(expected) + 1.0
    if wrong_sign > sign_limit:
        failures.append(f"{wrong_sign} wrong signs where the grouping is right, "
                        f"at most {sign_limit:.1f} from the noise")
    if certain_wrong:
        failures.append(f"{certain_wrong} wrong signs more than {CERTAIN_MARGIN:.0f} sigma from 0")

    figures = {
        "intervals": total,
        "slips": len(slips),
        "stretches": len(stretches),
        "longest": longest[1],
        "right": f"{100.0 * right[stream.acquisition:].mean():.1f}%",
        "lost": len(steps),
        "offedge": len(off_edge),
        "stray": round(farthest, 2),
        "signs": wrong_sign,
        "expected": round(expected, 1),
    }
    return figures, failures


def figure_text(figures):
    return " ".join(f"{name} {value}" for name, value in figures.items())


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

LOW_SNR   = dict(noise=400.0, stretch_limit=240)
NOISE_750 = dict(noise=750.0, acquisition=400, stretch_limit=480)
CHIPS     = dict(chip_amplitude=312.0, samples_per_chip=8.0 * (1 + 3e-5), chip_phase=0.3)

CASES = [
    Stream("fast_100ppm", 11, 20000, offset=1e-4),
    Stream("slow_100ppm", 12, 20000, offset=-1e-4),
    Stream("half_interval", 13, 20000, phase=0.5),
    Stream("long_zero_offset", 14, 40000, phase=0.2),
    Stream("chips_beside", 15, 20000, offset=-1e-4, phase=0.5, **CHIPS),
    Stream("fast_100ppm_low_snr", 16, 20000, offset=1e-4, phase=0.7, **LOW_SNR),
    Stream("slow_100ppm_low_snr", 17, 20000, offset=-1e-4, phase=0.3, **LOW_SNR),
    Stream("half_interval_low_snr", 18, 20000, phase=0.5, **LOW_SNR),
    Stream("chips_beside_low_snr", 19, 20000, offset=-1e-4, phase=0.5, **CHIPS, **LOW_SNR),
    Stream("chip_word", 20, 10000, offset=-1e-4, phase=0.6, loop=CHIP_WORD, **LOW_SNR),
    Stream("slow_100ppm_noise_750", 21, 20000, offset=-1e-4, phase=0.5, **CHIPS, **NOISE_750),
    Stream("half_rate", 22, 10000, freq=HALF_FREQ, phase=0.5),
    Stream("mode_edge", 23, 10000, freq=TWO_SAMPLE_FREQ, phase=0.3),
    Stream("open_loop", 24, 10000, freq=HALF_FREQ, loop=OPEN_WORD),
    Stream("three_samples", 25, 20000, freq=THIRD_FREQ, loop=THREE_WORD, offset=1e-4, phase=0.4),

    # normal mode between two and 2.1 samples per interval
    Stream("fast_100ppm_2_01", 41, 20000, freq=BAND_FREQ, offset=1e-4),
    Stream("slow_100ppm_2_01", 42, 20000, freq=BAND_FREQ, offset=-1e-4),
    Stream("half_interval_2_01", 43, 20000, freq=BAND_FREQ, phase=0.5),
    Stream("fast_100ppm_low_snr_2_01", 44, 20000, freq=BAND_FREQ, offset=1e-4, **LOW_SNR),
    Stream("slow_100ppm_low_snr_2_01", 45, 20000, freq=BAND_FREQ, offset=-1e-4, **LOW_SNR),
    Stream("half_interval_low_snr_2_01", 46, 20000, freq=BAND_FREQ, phase=0.5, **LOW_SNR),
    Stream("chip_word_2_01", 47, 10000, freq=BAND_FREQ, offset=-1e-4, phase=0.6, loop=CHIP_WORD, **LOW_SNR),
    Stream("slow_100ppm_below_border", 48, 20000, freq=TWO_SAMPLE_FREQ - 1, offset=-1e-4),
    Stream("half_interval_2_05", 49, 20000, freq=MIDDLE_FREQ, phase=0.5),
    Stream("slow_100ppm_low_snr_2_05", 50, 20000, freq=MIDDLE_FREQ, offset=-1e-4, **LOW_SNR),
    Stream("half_interval_2_10", 51, 20000, freq=BAND_EDGE_FREQ, phase=0.5),
    Stream("fast_100ppm_low_snr_2_10", 52, 20000, freq=BAND_EDGE_FREQ, offset=1e-4, **LOW_SNR),
]


# ------------------------------------------------------------------
# Verdict against the listed misses
# ------------------------------------------------------------------

# With no list every case must pass. With a list exactly the listed cases
# must fail, so that a miss that is mended or a new failure both show.
def verdict(failing, listed, total, subject):
    if not listed:
        if failing:
            print(f"FAIL: {subject}, {len(failing)} of {total} cases fail at symbol level")
            return 1
        print(f"PASS: {subject} at symbol level, {total} cases")
        return 0
    unlisted = [name for name in failing if name not in listed]
    passing = [name for name in listed if name not in failing]
    for name in unlisted:
        print(f"FAIL: {name}: fails, but is not listed")
    for name in passing:
        print(f"FAIL: {name}: listed to fail, but passes")
    if unlisted or passing:
        print(f"FAIL: {subject}, {len(failing)} of {total} cases fail at symbol level, "
              f"unlisted failures {len(unlisted)}, listed passes {len(passing)}")
        return 1
    print(f"PASS: {subject} at symbol level, exactly the {len(listed)} listed of {total} cases fail")
    return 0


def listed_names(text, known):
    listed = [name for name in text.split(",") if name]
    unknown = [name for name in listed if name not in known]
    if unknown:
        raise SystemExit(f"ERROR: no case named {', '.join(unknown)}")
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", help="folder of the timing model to check, before this one")
    parser.add_argument("--case", action="append", help="only the named cases")
    parser.add_argument("--expect-fail", default="", metavar="NAME,...",
                        help="cases that must fail, while every other case must pass")
    args = parser.parse_args()
    streams = [stream for stream in CASES if not args.case or stream.name in args.case]
    if args.case and len(streams) != len(set(args.case)):
        print(f"ERROR: no case named in {', '.join(args.case)}")
        return 2
    listed = listed_names(args.expect_fail, [stream.name for stream in streams])

    if args.model:
        sys.path.insert(0, args.model)
    from registers import Loop
    import timing
    loaded = os.path.dirname(os.path.realpath(timing.__file__))
    if args.model and loaded != os.path.realpath(args.model):
        print(f"ERROR: no timing.py in {args.model}, {loaded} was found instead")
        return 2
    print(f"model: {os.path.realpath(timing.__file__)}")

    failing = []
    for stream in streams:
        samples, symbol_index, bits, clean = make_stream(stream)
        loop = Loop(stream.loop)
        ends = []
        prompts = timing.timing_loop(samples.tolist(), stream.freq, loop, ends)
        values = [max(-SYMBOL_LIMIT, min(SYMBOL_LIMIT, p >> loop.shift)) for p in prompts]
        figures, failures = judge(stream, symbol_index, bits, clean, ends, values, loop.shift)
        mark = " (listed)" if stream.name in listed else ""
        print(f"{stream.name:26s} {figure_text(figures)}{mark}")
        for line in failures:
            print(f"FAIL: {stream.name}: {line}")
        if failures:
            failing.append(stream.name)
    return verdict(failing, listed, len(streams), "timing loop")


if __name__ == "__main__":
    sys.exit(main())
