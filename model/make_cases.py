# ------------------------------------------------------------------
# make_cases.py  generates the test cases from the reference model
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import numpy as np

import registers as reg
from casefiles import write_case, write_hex
from channel import Signal, chip_index, clock_rate, frame_bits, modulate, random_info, sample_count, symbol_index
from loader import CODE_SYMBOLS, FRAME_SYMBOLS, MARKER, MARKER_LENGTH
from ranging import CLOCK, COMPONENTS, SKIPPED_CHIPS, bipolar, code_phase_word, t4b_chips
from receiver import FRAME_WORDS, output_words, receive
from turbo import interleaver, turbo_encode

REPOSITORY          = Path(__file__).resolve().parent.parent
TRAIL_SYMBOLS       = 16
CORRUPT_MARKER_BITS = 10
DECISION_MARGIN     = 6

# Channel errors forced into the last steps of each frame: systematic and
# parity symbols of both constituent codes, counted from the first code symbol.
TAIL_ERROR_SYMBOLS = [3560, 3563, 3568, 3571, 3573, 3574]

# Highest nominal chip or symbol frequency word for +/-100 ppm
TWO_SAMPLE_FREQ = 0x7FF97247

# Criteria of the transmitter cases, as bits of criteria.hex
JUDGE_FRAMES       = 1
JUDGE_CHIPS        = 2
JUDGE_CHIP_OFFSETS = 4
TRANSMITTER        = "the transmitter's figures"

# Count offsets 0 to 4 taken by JUDGE_CHIP_OFFSETS
CHIP_OFFSETS = 5


class Case:
    def __init__(self, name, seed, signal, writes=(), frames=(), lead=200, spacing=4,
                 expected=None, exact=True, tail_errors=False, quiet=0, judge=0, first_frame=0,
                 ranging_chips=0, residual=False, level=0, trail=TRAIL_SYMBOLS,
                 erasure=0.0, inverted_erasures=0, beside=(), stretch=0):
        self.name = name
        self.seed = seed
        self.signal = signal
        self.writes = list(writes)
        self.frames = list(frames)
        self.lead = lead
        self.spacing = spacing
        self.expected = list(range(len(self.frames))) if expected is None else expected
        self.exact = exact
        self.tail_errors = tail_errors
        self.quiet = quiet
        self.judge = judge
        self.first_frame = first_frame
        self.ranging_chips = ranging_chips
        self.residual = residual
        self.level = level
        self.trail = trail
        self.erasure = erasure
        self.inverted_erasures = inverted_erasures
        self.beside = beside
        self.stretch = stretch


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

# These cases run the symbol loop open at exactly two samples per symbol,
# as they were written before the loop's two-sample mode, and keep their
# samples and expected outputs. The cases at the end run it closed.
SYMBOL_LOOP_OFF = (reg.SYMBOL_LOOP, 0x06000000)

CASES = [
    Case("workload", 101,
         Signal(noise=150.0,
                carrier_freq=3e-5, carrier_phase=1.0, code_phase=1000, chip_offset=3),
         writes=[SYMBOL_LOOP_OFF],
         frames=["normal"] * 3, lead=600),
    Case("corr", 202,
         Signal(samples_per_chip=4, noise=150.0, data_index=0.15, ranging_index=0.90,
                carrier_freq=-2e-5, carrier_phase=-0.5, code_phase=123457, chip_offset=1),
         writes=[(reg.CHIP_FREQ, 0x40000000),
                 (reg.CHIP_LOOP, 0x0301030D),
                 (reg.CORR_LENGTH, 200)],
         lead=2400),
    Case("nondefault", 303,
         Signal(samples_per_symbol=3, samples_per_chip=12, symbol_offset=2, chip_offset=5,
                noise=170.0,
                carrier_freq=1 / 256, carrier_phase=0.5, code_phase=54321),
         writes=[(reg.CARRIER_FREQ, 0x01000000),
                 (reg.CARRIER_LOOP, 0x0001030B),
                 (reg.CHIP_FREQ, 0x15555555),
                 (reg.CHIP_LOOP, 0x0501030D),
                 (reg.SYMBOL_FREQ, 0x55555555),
                 (reg.SYMBOL_LOOP, 0x0701030D),
                 (reg.CORR_LENGTH, 300),
                 (reg.SYNC, 0x00000106)],
         frames=["normal"], lead=700, spacing=6),
    Case("sync", 404,
         Signal(noise=150.0,
                carrier_freq=1e-5, carrier_phase=-2.0, code_phase=777),
         writes=[SYMBOL_LOOP_OFF, (reg.SYNC, 0x00000004)],
         frames=["normal", "inverted", "corrupt", "normal"], lead=500, expected=[0, 1, 3]),
    Case("low_snr", 505,
         Signal(noise=750.0,
                carrier_freq=2e-5, carrier_phase=0.3, code_phase=4242),
         writes=[SYMBOL_LOOP_OFF, (reg.SYNC, 0x0000020C)],
         frames=["normal"] * 2, lead=500, exact=False, tail_errors=True),
    # One frame past the decoder's threshold, which keeps bit errors after
    # the last half-iteration. Every metric of the last iterations then
    # reaches the decoded bits, while a frame that converges hides an error
    # of a few units in a single state.
    Case("residual", 1102,
         Signal(noise=800.0,
                carrier_freq=-1e-5, carrier_phase=0.7, code_phase=5151),
         writes=[SYMBOL_LOOP_OFF, (reg.SYNC, 0x0000020C)],
         frames=["normal"], lead=300, exact=False, residual=True),
    # The chip loop is off and its NCO runs 0.4% fast, so the chip count
    # follows CHIP_FREQ alone. The second marker is corrupt and is missed
    # within the loss limit.
    Case("tracking", 606,
         Signal(samples_per_symbol=3, symbol_offset=1, samples_per_chip=10, chip_offset=3,
                noise=170.0,
                carrier_freq=-1.5e-5, carrier_phase=0.8, code_phase=31337),
         writes=[(reg.CHIP_FREQ, 0x19B3D07C),
                 (reg.CHIP_LOOP, 0x0400030D),
                 (reg.SYMBOL_FREQ, 0x55555555),
                 (reg.SYMBOL_LOOP, 0x07010211),
                 (reg.CORR_LENGTH, 150),
                 (reg.SYNC, 0x00000202)],
         frames=["normal", "corrupt"], lead=300, expected=[0, 1]),
    # Frames back to back at the highest sample rate for as long as one
    # engine takes to fall a whole frame behind.
    Case("sustained", 707,
         Signal(noise=150.0,
                carrier_freq=-2.5e-5, carrier_phase=0.6, code_phase=8086, chip_offset=5),
         writes=[SYMBOL_LOOP_OFF],
         frames=["normal"] * 20, lead=500),
    # Ten frames at the highest sample rate, long enough to hold both engines
    # and change ENGINE_MASK several times in one pass.
    Case("engines", 808,
         Signal(noise=150.0,
                carrier_freq=1.5e-5, carrier_phase=-1.2, code_phase=65000, chip_offset=1),
         writes=[SYMBOL_LOOP_OFF],
         frames=["normal"] * 10, lead=300),
    # Zero samples give every loop a zero error, so the case decodes the same
    # whether the first samples meet the reset configuration or the written one.
    Case("quiet", 909,
         Signal(noise=150.0,
                carrier_freq=2e-5, carrier_phase=0.4, code_phase=3030, chip_offset=6),
         writes=[SYMBOL_LOOP_OFF],
         frames=["normal"] * 3, lead=300, quiet=800),
]

# ------------------------------------------------------------------
# Two samples per interval
# ------------------------------------------------------------------

# The loops run at the highest nominal word with their reset gains. The
# transmitted clock runs 100 ppm off that word, or starts half an interval
# off the loop's first grouping. These cases hold what the transmitter sent
# and not what the model receives, so every frame from first_frame on must be
# found and decoded, and the regenerated chips and CODE_PHASE must follow the
# transmitted code.
SYMBOL_TWO_SAMPLE = [(reg.SYMBOL_FREQ, TWO_SAMPLE_FREQ), (reg.SYMBOL_LOOP, 0x0601040E)]
CHIP_TWO_SAMPLE   = [(reg.CHIP_FREQ, TWO_SAMPLE_FREQ), (reg.CHIP_LOOP, 0x0401040E),
                     (reg.CORR_LENGTH, 1000)]

CASES += [
    Case("symbol_fast", 1011,
         Signal(symbol_freq=TWO_SAMPLE_FREQ, symbol_clock_offset=1e-4, noise=150.0,
                carrier_freq=2e-5, carrier_phase=0.4, code_phase=1000, chip_offset=2),
         writes=SYMBOL_TWO_SAMPLE, frames=["normal"] * 2, lead=300,
         judge=JUDGE_FRAMES, first_frame=0),
    Case("symbol_slow", 1012,
         Signal(symbol_freq=TWO_SAMPLE_FREQ, symbol_clock_offset=-1e-4, noise=150.0,
                carrier_freq=-2e-5, carrier_phase=-0.7, code_phase=2000, chip_offset=5),
         writes=SYMBOL_TWO_SAMPLE, frames=["normal"] * 2, lead=300,
         judge=JUDGE_FRAMES, first_frame=0),
    # Sample 0 lies in the middle of symbol 0, so the loop's first grouping
    # straddles every symbol boundary.
    Case("symbol_half", 1013,
         Signal(symbol_freq=TWO_SAMPLE_FREQ, symbol_phase=0.5, noise=150.0,
                carrier_freq=1e-5, carrier_phase=1.1, code_phase=3000, chip_offset=1),
         writes=SYMBOL_TWO_SAMPLE, frames=["normal"] * 4, lead=300,
         judge=JUDGE_FRAMES, first_frame=0),
    Case("chip_fast", 1021,
         Signal(chip_freq=TWO_SAMPLE_FREQ, chip_clock_offset=1e-4, noise=150.0,
                data_index=0.15, ranging_index=0.90,
                carrier_freq=-2e-5, carrier_phase=-0.5, code_phase=123457),
         writes=CHIP_TWO_SAMPLE, lead=6000, judge=JUDGE_CHIPS),
    Case("chip_slow", 1022,
         Signal(chip_freq=TWO_SAMPLE_FREQ, chip_clock_offset=-1e-4, noise=150.0,
                data_index=0.15, ranging_index=0.90,
                carrier_freq=2e-5, carrier_phase=0.9, code_phase=4321),
         writes=CHIP_TWO_SAMPLE, lead=4000, judge=JUDGE_CHIPS),
    # The same start for the chips, over eleven decisions
    Case("chip_half", 1023,
         Signal(chip_freq=TWO_SAMPLE_FREQ, chip_phase=0.5, noise=150.0,
                data_index=0.15, ranging_index=0.90,
                carrier_freq=1e-5, carrier_phase=0.3, code_phase=77777),
         writes=CHIP_TWO_SAMPLE, lead=12000, judge=JUDGE_CHIPS),
]


# ------------------------------------------------------------------
# 2.01 samples per interval
# ------------------------------------------------------------------

# The same clocks at 0x7F5CF9A2 (2.01 samples per interval), where both
# loops run in the normal mode. The symbol cases start with 3,000 symbols,
# because the model's normal mode took 2,800 symbols to pull in from half a
# symbol off at 2.25 samples per symbol. The chip cases hold about 6,000
# chips, five decisions of 1,000.
NEAR_TWO_FREQ    = 0x7F5CF9A2
SYMBOL_NEAR_TWO  = [(reg.SYMBOL_FREQ, NEAR_TWO_FREQ), (reg.SYMBOL_LOOP, 0x0601040E)]
CHIP_NEAR_TWO    = [(reg.CHIP_FREQ, NEAR_TWO_FREQ), (reg.CHIP_LOOP, 0x0401040E),
                    (reg.CORR_LENGTH, 1000)]

CASES += [
    Case("symbol_fast_2_01", 1031,
         Signal(symbol_freq=NEAR_TWO_FREQ, symbol_clock_offset=1e-4, noise=150.0,
                carrier_freq=2e-5, carrier_phase=0.4, code_phase=1000, chip_offset=2),
         writes=SYMBOL_NEAR_TWO, frames=["normal"] * 2, lead=3000,
         judge=JUDGE_FRAMES, first_frame=0),
    Case("symbol_slow_2_01", 1032,
         Signal(symbol_freq=NEAR_TWO_FREQ, symbol_clock_offset=-1e-4, noise=150.0,
                carrier_freq=-2e-5, carrier_phase=-0.7, code_phase=2000, chip_offset=5),
         writes=SYMBOL_NEAR_TWO, frames=["normal"] * 2, lead=3000,
         judge=JUDGE_FRAMES, first_frame=0),
    Case("symbol_half_2_01", 1033,
         Signal(symbol_freq=NEAR_TWO_FREQ, symbol_phase=0.5, noise=150.0,
                carrier_freq=1e-5, carrier_phase=1.1, code_phase=3000, chip_offset=1),
         writes=SYMBOL_NEAR_TWO, frames=["normal"] * 2, lead=3000,
         judge=JUDGE_FRAMES, first_frame=0),
    Case("chip_fast_2_01", 1041,
         Signal(chip_freq=NEAR_TWO_FREQ, chip_clock_offset=1e-4, noise=150.0,
                data_index=0.15, ranging_index=0.90,
                carrier_freq=-2e-5, carrier_phase=-0.5, code_phase=123457),
         writes=CHIP_NEAR_TWO, lead=6000, judge=JUDGE_CHIPS),
    Case("chip_slow_2_01", 1042,
         Signal(chip_freq=NEAR_TWO_FREQ, chip_clock_offset=-1e-4, noise=150.0,
                data_index=0.15, ranging_index=0.90,
                carrier_freq=2e-5, carrier_phase=0.9, code_phase=4321),
         writes=CHIP_NEAR_TWO, lead=6000, judge=JUDGE_CHIPS),
    Case("chip_half_2_01", 1043,
         Signal(chip_freq=NEAR_TWO_FREQ, chip_phase=0.5, noise=150.0,
                data_index=0.15, ranging_index=0.90,
                carrier_freq=1e-5, carrier_phase=0.3, code_phase=77777),
         writes=CHIP_NEAR_TWO, lead=6000, judge=JUDGE_CHIPS),
]


# ------------------------------------------------------------------
# CCSDS T4B code
# ------------------------------------------------------------------

# The code of the CCSDS recommended standard on PN ranging systems, as the
# Cortex CRT Quantum User's Manual (section 3.6.12.3) gives it. It is kept
# apart from the block's own table in ranging.py, so that the case does not
# follow that table. C5 is element (k + 4) mod 19 of the Legendre sequence
# of length 19, and C6 is subtracted.
CCSDS_COMPONENTS = [
    ("1110010",                 +1),
    ("11100010110",             -1),
    ("111100010011010",         -1),
    ("1111010100001101100",     +1),
    ("11111010110011001010000", -1),
]


def ccsds_t4b_chips(index):
    index = np.asarray(index, dtype=np.int64)
    total = 4 * bipolar(CLOCK)[index % 2]
    for pattern, weight in CCSDS_COMPONENTS:
        sequence = bipolar(pattern)
        total = total + weight * sequence[index % len(sequence)]
    return (total > 0).astype(np.int64)


# Bare code on the quadrature arm, four samples a chip with the carrier
# and chip loops open. q of +41 and -40 leaves y at +40 and -40 after the
# mixer's rounding.
T4B_HIGH_Q = 41
T4B_LOW_Q  = -40

CASES += [
    Case("t4b", 1051,
         Signal(samples_per_chip=4, code_phase=934113),
         writes=[(reg.CARRIER_FREQ, 0x00000000),
                 (reg.CARRIER_LOOP, 0x00000000),
                 (reg.CHIP_FREQ, 0x40000000),
                 (reg.CHIP_LOOP, 0x0000040E),
                 (reg.CORR_LENGTH, 2000)],
         judge=JUDGE_CHIPS, ranging_chips=2500),
]


def t4b_samples(case):
    count = case.ranging_chips * case.signal.samples_per_chip
    chips = ccsds_t4b_chips(chip_index(np.arange(count), case.signal) + case.signal.code_phase)
    return [(0, T4B_HIGH_Q if chip else T4B_LOW_Q) for chip in chips.tolist()]


# ------------------------------------------------------------------
# Rates beside the borders of the loops' modes
# ------------------------------------------------------------------

# The carrier loop is off at frequency 0, so that y(n) is the transmitted
# level itself: the mixer gives y = floor(511 q / 512), and q is the least
# value that gives the wanted y. The symbol cases hold 4,000 random symbols,
# five frames and 60 random symbols, the chip cases 18,000 chips of the T4B
# code. Every case failed on the loops of release 2.2: the first frame is
# lost at 0x7FC00000, symbols or chips are lost at 0x7FBFFFFF, and symbols are
# lost near three samples a symbol with noise of sigma 178 on +/-320, and
# chips near three samples a chip with sigma 67. The two cases near three
# samples also fail where the three-sample band's moves are taken out
# (frames found 4 of 5, a chip repeated).
LEVEL       = 320
RATE_WRITES = [(reg.CARRIER_FREQ, 0x00000000), (reg.CARRIER_LOOP, 0x0000040C),
               (reg.SYMBOL_LOOP, 0x0601040E), (reg.CHIP_LOOP, 0x0401040E)]
RATE_CHIPS  = 18000


def symbol_rate_case(name, seed, freq, offset, phase, noise=0.0):
    return Case(name, seed,
                Signal(symbol_freq=freq, symbol_clock_offset=offset, symbol_phase=phase, noise=noise),
                writes=RATE_WRITES + [(reg.SYMBOL_FREQ, freq)], frames=["normal"] * 5, lead=4000,
                trail=60, judge=JUDGE_FRAMES, first_frame=0, level=LEVEL)


def chip_rate_case(name, seed, freq, offset, phase, noise=0.0):
    return Case(name, seed,
                Signal(chip_freq=freq, chip_clock_offset=offset, chip_phase=phase, noise=noise),
                writes=RATE_WRITES + [(reg.CHIP_FREQ, freq), (reg.CORR_LENGTH, 2000)],
                judge=JUDGE_CHIPS, ranging_chips=RATE_CHIPS, level=LEVEL)


CASES += [
    symbol_rate_case("symbol_pairs_slow", 1061, 0x7FC00000, -1e-4, 0.25),
    symbol_rate_case("symbol_border_slow", 1062, 0x7FBFFFFF, -1e-4, 0.25),
    chip_rate_case("chip_border_slow", 1063, 0x7FBFFFFF, -1e-4, 0.75),
    symbol_rate_case("symbol_three_noise", 1064, 0x55555556, -1e-4, 0.375, noise=178.0),
    chip_rate_case("chip_three_noise", 1065, 0x55555556, -1e-4, 0.125, noise=67.0),
]


# Both loops at 0xF1000000, above half the sample rate, which the
# two-sample mode also takes: theta falls by 0x0F000000 a sample, so an
# interval holds 17 or 18 samples. Blocks of 20 samples of q = +/-2047 with
# random signs make P and E reach past the 15 bits that the two-sample mode
# holds them to, and each half sum's sample count past 7. Correlations of 16
# chips start the regenerator early, so that its strobes follow the chip
# loop. The case holds the model's chips and is judged bit-exactly.
SATURATION_FREQ = 0xF1000000

CASES += [
    Case("saturation", 1071, Signal(),
         writes=[(reg.CARRIER_FREQ, 0x00000000), (reg.CARRIER_LOOP, 0x0000040C),
                 (reg.CHIP_FREQ, SATURATION_FREQ), (reg.CHIP_LOOP, 0x0401040E), (reg.CORR_LENGTH, 16),
                 (reg.SYMBOL_FREQ, SATURATION_FREQ), (reg.SYMBOL_LOOP, 0x0601040E)],
         level=2047),
]


def saturation_samples(case, rng):
    signs = rng.integers(0, 2, 200) * 2 - 1
    return [(0, int(case.level * sign)) for sign in signs for _ in range(20)]


def level_q(y):
    return -((-y * 512) // 511)


def level_samples(levels, noise, rng):
    y = np.asarray(levels, dtype=float)
    if noise:
        y = y + rng.normal(0.0, noise, len(y))
    return [(0, level_q(int(v))) for v in np.rint(y).astype(np.int64).tolist()]


# Code symbols sent at level 0
def erased_symbols(case, count, rng):
    erased = np.zeros(count, dtype=bool)
    for f, kind in enumerate(case.frames):
        first = case.lead + f * FRAME_SYMBOLS + MARKER_LENGTH
        code = erased[first:first + CODE_SYMBOLS]
        if case.erasure:
            code |= rng.random(CODE_SYMBOLS) < case.erasure
        if kind == "inverted" and case.inverted_erasures:
            code[rng.choice(CODE_SYMBOLS, case.inverted_erasures, replace=False)] = True
    return erased


# Level of the stream beside the judged one, taken in turn over stretches
def beside_levels(case, count):
    return np.asarray(case.beside)[np.arange(count) // case.stretch % len(case.beside)]


def rate_symbol_samples(bits, case, rng):
    signal = case.signal
    count = sample_count(len(bits), signal)
    n = np.arange(count)
    symbols = case.level * (2 * np.asarray(bits) - 1)
    if case.erasure or case.inverted_erasures:
        symbols[erased_symbols(case, len(bits), rng)] = 0
    levels = symbols[symbol_index(n, signal)]
    if case.beside:
        chips = ccsds_t4b_chips(chip_index(n, signal) + signal.code_phase)
        levels = levels + beside_levels(case, count) * (2 * chips - 1)
    return level_samples(levels, signal.noise, rng)


def rate_chip_samples(case, rng):
    signal = case.signal
    rate = clock_rate(signal.chip_freq, signal.chip_clock_offset)
    count = int((case.ranging_chips - signal.chip_phase) / rate)
    n = np.arange(count)
    chips = ccsds_t4b_chips(chip_index(n, signal) + signal.code_phase)
    levels = case.level * (2 * chips - 1)
    if case.beside:
        symbols = symbol_index(n, signal)
        data = rng.integers(0, 2, int(symbols[-1]) + 1)
        levels = levels + beside_levels(case, count) * (2 * data[symbols] - 1)
    return level_samples(levels, signal.noise, rng)


# ------------------------------------------------------------------
# Two samples an interval with the loops closed
# ------------------------------------------------------------------

PAIR_FREQ         = 0x80000000
EIGHT_SAMPLE_FREQ = 0x20000000
PAIR_WRITES       = RATE_WRITES + [(reg.SYNC, 0x00000204)]
PAIR_BESIDE       = (280, 260)
PAIR_FRAMES       = ["normal"] * 5
SLOW_OFFSET       = -1e-4
PAIR_NOISE        = 178.0
PAIR_CORR_LENGTH  = 4000


def pair_symbol_case(name, seed, signal, frames=PAIR_FRAMES, writes=(), **options):
    options.setdefault("level", LEVEL)
    return Case(name, seed, signal,
                writes=PAIR_WRITES + [(reg.SYMBOL_FREQ, signal.symbol_freq)] + list(writes),
                frames=frames, lead=4000, trail=60, judge=JUDGE_FRAMES, first_frame=0, **options)


# The chip cases correlate over 4,000 chips, because at 2,000 the data beside
# the chips pulls some decisions to a wrong C5 or C6 phase even with exact
# chip timing.
def pair_chip_case(name, seed, signal):
    return Case(name, seed, signal,
                writes=PAIR_WRITES + [(reg.CHIP_FREQ, signal.chip_freq), (reg.CORR_LENGTH, PAIR_CORR_LENGTH)],
                judge=JUDGE_CHIP_OFFSETS, ranging_chips=RATE_CHIPS, level=LEVEL,
                beside=PAIR_BESIDE, stretch=4000)


# Symbols occupy samples 2k and 2k+1. The ranging chips of pair_ranging
# start on odd samples, inside a symbol, and those of pair_ranging_edges on
# even ones, with the symbols. The data beside the chips of pair_chips starts
# on odd samples, inside a chip. Cases of one seed carry the same data.
CASES += [
    pair_symbol_case("pair_erasures", 1081,
                     Signal(symbol_freq=PAIR_FREQ, symbol_phase=0.25),
                     erasure=1 / 12),
    pair_symbol_case("pair_ranging", 1082,
                     Signal(symbol_freq=PAIR_FREQ, symbol_phase=0.25,
                            chip_freq=EIGHT_SAMPLE_FREQ, chip_phase=0.375, code_phase=5000),
                     beside=PAIR_BESIDE, stretch=2 * FRAME_SYMBOLS),
    pair_symbol_case("pair_ranging_edges", 1082,
                     Signal(symbol_freq=PAIR_FREQ, symbol_phase=0.25,
                            chip_freq=EIGHT_SAMPLE_FREQ, chip_phase=0.25, code_phase=5000),
                     beside=PAIR_BESIDE, stretch=2 * FRAME_SYMBOLS),
    pair_symbol_case("pair_saturated", 1083,
                     Signal(symbol_freq=PAIR_FREQ, symbol_phase=0.25),
                     frames=["normal", "inverted", "normal", "normal", "inverted", "normal"],
                     writes=[(reg.SYMBOL_LOOP, 0x0101040E)], level=31, spacing=5,
                     inverted_erasures=300),
    pair_chip_case("pair_chips", 1084,
                   Signal(chip_freq=PAIR_FREQ, chip_phase=0.25, code_phase=60000,
                          symbol_freq=EIGHT_SAMPLE_FREQ, symbol_phase=0.375)),
    pair_chip_case("pair_chips_slow", 1084,
                   Signal(chip_freq=0x7FC00000, chip_clock_offset=SLOW_OFFSET, chip_phase=0.25,
                          code_phase=60000, symbol_freq=EIGHT_SAMPLE_FREQ, symbol_phase=0.375)),
    pair_symbol_case("pair_noise_slow", 1085,
                     Signal(symbol_freq=0x7FC00000, symbol_clock_offset=SLOW_OFFSET, symbol_phase=0.75,
                            noise=PAIR_NOISE)),
    pair_symbol_case("pair_noise_border", 1086,
                     Signal(symbol_freq=0x7FBFFFFF, symbol_clock_offset=SLOW_OFFSET, symbol_phase=0.25,
                            noise=PAIR_NOISE)),
    pair_symbol_case("pair_noise_lowest", 1087,
                     Signal(symbol_freq=0x7FA00000, symbol_clock_offset=SLOW_OFFSET, symbol_phase=0.125,
                            noise=PAIR_NOISE)),
]


# The CCSDS T4B code beside the data at 4 and 8 samples a chip, with its
# edges between the two samples of a symbol, from random code phases and
# starts. The code changes at 94% of its chip edges, so that inside the
# intervals of the right grouping its steps come nearly as often as the
# data's steps between them. Every case lost frames on release 2.4's loops:
# the first three find 1, 0 and 0 frames of 5 at half the data's level, at
# +/-260 and at 7/8 of it, and the last 4 of 5.
T4B_FOUR_FREQ  = 0x40000000
T4B_EIGHT_FREQ = 0x20000000

CASES += [
    pair_symbol_case("pair_t4b_half", 1100,
                     Signal(symbol_freq=PAIR_FREQ, symbol_phase=0.9945,
                            chip_freq=T4B_FOUR_FREQ, chip_phase=0.0772, code_phase=459109),
                     beside=(160,), stretch=1),
    pair_symbol_case("pair_t4b_four", 1106,
                     Signal(symbol_freq=PAIR_FREQ, symbol_phase=0.1098,
                            chip_freq=T4B_FOUR_FREQ, chip_phase=0.4963, code_phase=307983),
                     beside=(260,), stretch=1),
    pair_symbol_case("pair_t4b_seven_eighths", 1109,
                     Signal(symbol_freq=PAIR_FREQ, symbol_phase=0.7660,
                            chip_freq=T4B_FOUR_FREQ, chip_phase=0.5737, code_phase=812200),
                     beside=(280,), stretch=1),
    pair_symbol_case("pair_t4b_eight", 1125,
                     Signal(symbol_freq=PAIR_FREQ, symbol_phase=0.1036,
                            chip_freq=T4B_EIGHT_FREQ, chip_phase=0.2398, code_phase=249321),
                     beside=(260,), stretch=1),
]


# Two frames after 4,000 symbols at sigma 178 on +/-320, where the
# received clock moves a sample: in the two-sample mode, 100 ppm slow,
# once in 243 intervals at 0x7FBFFFFF, and in the three-sample band, 100
# ppm fast, once in 3,334 at 0x55555556. The loops of release 2.4 lost a
# frame or the lock at each of these draws, where a marker fell in the
# wrong intervals after a move. Two frames keep the bench run short.
FAST_OFFSET  = 1e-4
MOVES_FRAMES = ["normal"] * 2


def moves_case(name, seed, freq, offset, phase):
    return Case(name, seed,
                Signal(symbol_freq=freq, symbol_clock_offset=offset, symbol_phase=phase, noise=PAIR_NOISE),
                writes=RATE_WRITES + [(reg.SYMBOL_FREQ, freq)], frames=MOVES_FRAMES, lead=4000,
                trail=60, judge=JUDGE_FRAMES, first_frame=0, level=LEVEL)


CASES += [
    moves_case("pair_moves_border", 1074, 0x7FBFFFFF, SLOW_OFFSET, 0.25),
    moves_case("pair_moves_slow", 1068, 0x7FC00000, SLOW_OFFSET, 0.75),
    moves_case("three_moves_fast", 1069, 0x55555556, FAST_OFFSET, 0.932),
    moves_case("three_moves_other", 1075, 0x55555556, FAST_OFFSET, 0.932),
]


# ------------------------------------------------------------------
# Transmit stream
# ------------------------------------------------------------------

def transmitted_frame(kind, info, perm, rng, tail_errors):
    bits = frame_bits(info, perm)
    if tail_errors:
        bits[MARKER_LENGTH + np.array(TAIL_ERROR_SYMBOLS)] ^= 1
    if kind == "corrupt":
        bits[rng.choice(MARKER_LENGTH, CORRUPT_MARKER_BITS, replace=False)] ^= 1
    if kind == "inverted":
        bits = 1 - bits
    return bits


def transmit_stream(case, rng, perm):
    infos = []
    parts = [rng.integers(0, 2, case.lead)]
    for kind in case.frames:
        info = random_info(rng)
        infos.append(info)
        parts.append(transmitted_frame(kind, info, perm, rng, case.tail_errors))
    if case.frames:
        parts.append(rng.integers(0, 2, case.trail))
    return np.concatenate(parts), infos


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def early_marker_hit(symbols, threshold):
    history = 0
    for index, symbol in enumerate(symbols[:MARKER_LENGTH - 1]):
        history = history << 1 | int(symbol >= 0)
        distance = bin(history ^ MARKER).count("1")
        if distance <= threshold or distance >= MARKER_LENGTH - threshold:
            return index
    return None


def channel_errors(result, code_bits):
    counts = []
    for (first, inverted), code in zip(result.frame_starts, code_bits):
        received = np.array(result.symbols[first:first + CODE_SYMBOLS])
        if inverted:
            received = -received
        counts.append(int(np.sum((received >= 0) != code)))
    return counts


def check_case(case, result, infos, code_bits, config):
    problems = []
    if result.incomplete_frames:
        problems.append("a frame runs past the last sample")
    if early_marker_hit(result.symbols, config.threshold) is not None:
        problems.append("marker hit before 64 symbols")
    if result.decisions and result.decisions[-1][0] > len(result.chips) - DECISION_MARGIN:
        problems.append("last decision too close to the end")
    if len(result.frames) != len(case.expected):
        problems.append(f"{len(result.frames)} frames taken, {len(case.expected)} expected")
    elif case.exact:
        for bits, index in zip(result.frames, case.expected):
            if np.any(bits != infos[index]):
                problems.append(f"frame {index} decoded with errors")
    if case.tail_errors:
        for (first, inverted), code in zip(result.frame_starts, code_bits):
            tail = np.array(result.symbols)[first + np.array(TAIL_ERROR_SYMBOLS)]
            if np.all((tail >= 0) == code[TAIL_ERROR_SYMBOLS]):
                problems.append("no channel error in a frame tail")
    if case.residual:
        for bits, index in zip(result.frames, case.expected):
            if np.array_equal(bits, infos[index]):
                problems.append(f"frame {index} decoded without bit errors")
    if case.name == "corr" and len(result.decisions) < 3:
        problems.append("fewer than 3 decisions")
    return problems


# ------------------------------------------------------------------
# Transmitter expectations
# ------------------------------------------------------------------

# Intervals that hold a sample more than most
def long_intervals(index):
    lengths = np.bincount(index)
    return np.nonzero(lengths > np.bincount(lengths).argmax())[0].tolist()


def code_phase_of(index):
    return code_phase_word([index % 2] + [index % len(pattern) for pattern, _ in COMPONENTS])


# First chip that starts at or after sample 0, and the whole chips from it
def counted_chips(case, count):
    index = chip_index(np.arange(-1, count + 1), case.signal)
    first = int(index[1]) + int(index[0] == index[1])
    return first, int(index[-1]) - first


# Chips after the last decision
def decision_margin(whole, length):
    decisions = (whole + SKIPPED_CHIPS) // (length + SKIPPED_CHIPS)
    return whole - ((decisions - 1) * (length + SKIPPED_CHIPS) + length - 1)


# The chip loop counts from the first chip that starts at or after sample 0
# and ends with the last whole chip. Its decisions are the phases of the code
# at that first chip.
def transmitted_chips(case, count):
    signal = case.signal
    first, whole = counted_chips(case, count)
    length = reg.Config(case.writes).corr_length
    span = np.arange(first + length + SKIPPED_CHIPS, first + whole)
    code = ccsds_t4b_chips if case.ranging_chips else t4b_chips
    regenerated = code(span + signal.code_phase)
    return regenerated.tolist(), code_phase_of(first + signal.code_phase), decision_margin(whole, length)


# At count offset k the last sample of interval m lies in chip first + k + m.
# The loop then regenerates that chip at count m, gives the code phase of
# chip first + k and counts k chips fewer. The chips run CHIP_OFFSETS - 1 past
# the span at offset 0, and the margin is taken at the largest offset.
def offset_chips(case, count):
    signal = case.signal
    first, whole = counted_chips(case, count)
    length = reg.Config(case.writes).corr_length
    span = np.arange(first + length + SKIPPED_CHIPS, first + whole + CHIP_OFFSETS - 1)
    phases = [code_phase_of(first + k + signal.code_phase) for k in range(CHIP_OFFSETS)]
    if len(set(phases)) != CHIP_OFFSETS:
        sys.exit(f"{case.name}: two count offsets give one code phase")
    margin = decision_margin(whole - (CHIP_OFFSETS - 1), length)
    return ccsds_t4b_chips(span + signal.code_phase).tolist(), phases, margin


def frame_end_samples(case, count):
    index = symbol_index(np.arange(count), case.signal)
    lasts = [case.lead + f * FRAME_SYMBOLS + FRAME_SYMBOLS - 1 for f in range(len(case.frames))]
    return [int(np.nonzero(index == last)[0][-1]) for last in lasts]


def model_misses(case, result, infos, meta, chips, phases=()):
    misses = []
    if case.judge & JUDGE_FRAMES:
        wanted = range(case.first_frame, len(infos))
        found = sum(any(np.array_equal(bits, infos[f]) for bits in result.frames) for f in wanted)
        received = len(result.frame_starts) + result.incomplete_frames
        if found != len(wanted):
            misses.append(f"frames found {found} of {len(wanted)}")
        if result.sync_status != meta["sync_status"]:
            misses.append(f"SYNC_STATUS 0x{result.sync_status:08x}")
        if not len(wanted) <= received <= meta["frames_received"]:
            misses.append(f"FRAMES_RECEIVED {received}")
    if case.judge & JUDGE_CHIPS:
        differing = sum(a != b for a, b in zip(result.chip_out, chips))
        if len(result.chip_out) != len(chips):
            misses.append(f"{len(result.chip_out)} chips of {len(chips)}")
        if differing:
            misses.append(f"{differing} chips differing")
        if result.code_phase != meta["code_phase"]:
            misses.append(f"CODE_PHASE 0x{result.code_phase:08x} for 0x{meta['code_phase']:08x}")
    if case.judge & JUDGE_CHIP_OFFSETS:
        if result.code_phase not in phases:
            misses.append(f"CODE_PHASE 0x{result.code_phase:08x} at no count offset")
        else:
            offset = phases.index(result.code_phase)
            expected = len(chips) - (CHIP_OFFSETS - 1) - offset
            differing = sum(a != b for a, b in zip(result.chip_out, chips[offset:]))
            if len(result.chip_out) != expected:
                misses.append(f"{len(result.chip_out)} chips of {expected} at count offset {offset}")
            if differing:
                misses.append(f"{differing} chips differing at count offset {offset}")
    return misses


def build_judged(case, out, infos, samples):
    count = len(samples)
    meta = {
        "samples":         count,
        "spacing":         case.spacing,
        "config_writes":   len(case.writes),
        "chips":           0,
        "decoded_words":   len(infos) * FRAME_WORDS,
        "frames_decoded":  len(infos),
        "frames_dropped":  0,
        "frames_received": len(infos),
        "sync_status":     1 if infos else 0,
        "code_phase":      0,
    }
    chips = []
    phases = []
    if case.judge & (JUDGE_CHIPS | JUDGE_CHIP_OFFSETS):
        if case.judge & JUDGE_CHIPS:
            chips, meta["code_phase"], margin = transmitted_chips(case, count)
        else:
            chips, phases, margin = offset_chips(case, count)
            meta["code_phase"] = phases[0]
        meta["chips"] = len(chips)
        if margin < DECISION_MARGIN:
            sys.exit(f"{case.name}: last decision too close to the end")
        long = long_intervals(chip_index(np.arange(count), case.signal))
    else:
        long = long_intervals(symbol_index(np.arange(count), case.signal))
    words = [word for info in infos for word in output_words(info)]
    ends = frame_end_samples(case, count)
    write_case(out / case.name, meta, case.writes, samples, chips, words, ends, TRANSMITTER)
    write_hex(out / case.name / "criteria.hex", [case.judge, case.first_frame], 8, TRANSMITTER)
    if phases:
        write_hex(out / case.name / "code_phases.hex", phases, 8, TRANSMITTER)

    # The files hold the transmitter's figures whatever the model gives.
    result = receive(case.writes, samples)
    misses = model_misses(case, result, infos, meta, chips, phases)
    verdict = "meets the criteria" if not misses else "misses them: " + ", ".join(misses)
    print(f"{case.name:11s} samples {count:6d}  chips {len(chips):5d}  frames {len(infos)} "
          f"from frame {case.first_frame}  long intervals {long}  model {verdict}")


# ------------------------------------------------------------------
# Case generation
# ------------------------------------------------------------------

def build(case, out):
    if case.ranging_chips and case.level:
        build_judged(case, out, [], rate_chip_samples(case, np.random.default_rng(case.seed)))
        return
    if case.ranging_chips:
        build_judged(case, out, [], t4b_samples(case))
        return
    rng = np.random.default_rng(case.seed)
    perm = interleaver()
    if case.level and not case.judge:
        samples = saturation_samples(case, rng)
        bits, infos = [], []
    else:
        bits, infos = transmit_stream(case, rng, perm)
    if case.level and case.judge:
        build_judged(case, out, infos, rate_symbol_samples(bits, case, rng))
        return
    if not case.level:
        samples = [(0, 0)] * case.quiet + modulate(bits, case.signal, rng)
    if case.judge:
        build_judged(case, out, infos, samples)
        return
    result = receive(case.writes, samples)

    config = reg.Config(case.writes)
    code_bits = [turbo_encode(infos[index], perm) for index in case.expected]
    problems = check_case(case, result, infos, code_bits, config)
    if problems:
        sys.exit(f"{case.name}: " + ", ".join(problems))

    frames = len(result.words) // FRAME_WORDS
    meta = {
        "samples":         len(samples),
        "spacing":         case.spacing,
        "config_writes":   len(case.writes),
        "chips":           len(result.chip_out),
        "decoded_words":   len(result.words),
        "frames_decoded":  frames,
        "frames_dropped":  0,
        "frames_received": frames,
        "sync_status":     result.sync_status,
        "code_phase":      result.code_phase,
    }
    write_case(out / case.name, meta, case.writes, samples, result.chip_out, result.words,
               result.frame_ends)

    errors = [int(np.sum(b != infos[i])) for b, i in zip(result.frames, case.expected)]
    phases = [p for _, p in result.decisions]
    print(f"{case.name:11s} samples {len(samples):6d}  chips {len(result.chip_out):5d}  "
          f"frames {frames}  channel errors {channel_errors(result, code_bits)}  "
          f"bit errors {errors}  phases {phases}")


def main():
    parser = argparse.ArgumentParser(description="Generate the receiver test cases.")
    parser.add_argument("names", nargs="*", help="cases to build, all by default")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    args = parser.parse_args()
    for case in CASES:
        if not args.names or case.name in args.names:
            build(case, args.out)


if __name__ == "__main__":
    main()
