# ------------------------------------------------------------------
# quiet_share.py  share of two-sample boundaries that are quiet
# ------------------------------------------------------------------

# Runs the model's timing loop in the two-sample mode on streams of the
# model's check (symbols of +/-720, the clock 100 ppm slow) at several
# noise levels, and prints the share of boundaries after the first 1,000
# at which the noise and level sums show a quiet signal (specification,
# section 5.1). It reports and judges nothing.

import sys

import check_timing
import timing
from registers import Loop

NOISES = [0.0, 150.0, 250.0, 400.0, 750.0]
WORDS  = [0x7FC00000, 0x7FF97247]
SKIP   = 1000


def main():
    seen = []
    rise_of = timing.rise_of

    def recording(me, mp, quiet):
        seen.append(quiet)
        return rise_of(me, mp, quiet)

    timing.rise_of = recording
    for noise in NOISES:
        for freq in WORDS:
            stream = check_timing.Stream("quiet", 5, 20000, freq=freq, offset=-1e-4, phase=0.3, noise=noise)
            samples = check_timing.make_stream(stream)[0]
            seen.clear()
            timing.timing_loop(samples.tolist(), freq, Loop(check_timing.SYMBOL_WORD))
            judged = seen[SKIP:]
            if not judged:
                print(f"ERROR: sigma {noise:.0f} at 0x{freq:08X}: fewer than {SKIP} boundaries")
                return 2
            print(f"sigma {noise:5.0f} at 0x{freq:08X}: {100.0 * sum(judged) / len(judged):5.1f}% of "
                  f"{len(judged)} boundaries quiet")
    return 0


if __name__ == "__main__":
    sys.exit(main())
