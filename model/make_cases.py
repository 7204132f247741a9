# ------------------------------------------------------------------
# make_cases.py  generates the test cases from the reference model
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import numpy as np

import registers as reg
from casefiles import write_case
from channel import Signal, frame_bits, modulate, random_info
from loader import CODE_SYMBOLS, MARKER, MARKER_LENGTH
from receiver import FRAME_WORDS, receive
from turbo import interleaver, turbo_encode

REPOSITORY          = Path(__file__).resolve().parent.parent
TRAIL_SYMBOLS       = 16
CORRUPT_MARKER_BITS = 10
DECISION_MARGIN     = 6

# Channel errors forced into the last steps of each frame: systematic and
# parity symbols of both constituent codes, counted from the first code symbol.
TAIL_ERROR_SYMBOLS = [3560, 3563, 3568, 3571, 3573, 3574]


class Case:
    def __init__(self, name, seed, signal, writes=(), frames=(), lead=200, spacing=4,
                 expected=None, exact=True, tail_errors=False, quiet=0):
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


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

# The symbol loop is switched off wherever the signal runs at exactly two
# samples per symbol. There its error has no restoring force, so noise walks
# the phase across the whole interval and the symbol count slips.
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
        parts.append(rng.integers(0, 2, TRAIL_SYMBOLS))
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
    if case.name == "corr" and len(result.decisions) < 3:
        problems.append("fewer than 3 decisions")
    return problems


# ------------------------------------------------------------------
# Case generation
# ------------------------------------------------------------------

def build(case, out):
    rng = np.random.default_rng(case.seed)
    perm = interleaver()
    bits, infos = transmit_stream(case, rng, perm)
    samples = [(0, 0)] * case.quiet + modulate(bits, case.signal, rng)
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
