# ------------------------------------------------------------------
# ranging.py  T4B components, correlator bank and regenerator
# ------------------------------------------------------------------

import numpy as np

CLOCK = "10"
COMPONENTS = [
    ("1110010", +1),
    ("11100010110", -1),
    ("111100010011010", -1),
    ("1111010100001101100", +1),
    ("11111010110011001010000", -1),
]
FIELD_LOW     = [1, 4, 8, 12, 17]
SKIPPED_CHIPS = 4
VALID         = 1 << 31


def bipolar(pattern):
    return np.array([1 if c == "1" else -1 for c in pattern], dtype=np.int64)


def t4b_sum(index, phases=(0, 0, 0, 0, 0, 0)):
    index = np.asarray(index, dtype=np.int64)
    clock = bipolar(CLOCK)
    total = 4 * clock[(index + phases[0]) % 2]
    for (pattern, weight), phase in zip(COMPONENTS, phases[1:]):
        sequence = bipolar(pattern)
        total = total + weight * sequence[(index + phase) % len(sequence)]
    return total


def t4b_chips(index, phases=(0, 0, 0, 0, 0, 0)):
    return (t4b_sum(index, phases) > 0).astype(np.int64)


# ------------------------------------------------------------------
# Correlator bank
# ------------------------------------------------------------------

def decide(chips, first):
    index = np.arange(first, first + len(chips))
    clock_acc = int(np.dot(bipolar(CLOCK)[index % 2], chips))
    phases = [0 if clock_acc >= 0 else 1]
    for pattern, weight in COMPONENTS:
        sequence = bipolar(pattern)
        shifts = np.arange(len(sequence))[:, None]
        acc = weight * sequence[(index[None, :] + shifts) % len(sequence)] @ chips
        phases.append(int(np.argmax(acc)))
    return phases


def code_phase_word(phases):
    word = VALID | phases[0]
    for low, phase in zip(FIELD_LOW, phases[1:]):
        word |= phase << low
    return word


def correlate(chips, length):
    chips = np.asarray(chips, dtype=np.int64)
    decisions = []
    first = 0
    while first + length <= len(chips):
        last = first + length - 1
        decisions.append((last, decide(chips[first:last + 1], first)))
        first = last + 1 + SKIPPED_CHIPS
    return decisions


# ------------------------------------------------------------------
# Regenerator
# ------------------------------------------------------------------

def regenerate(chip_count, decisions):
    out = []
    for position, (last, phases) in enumerate(decisions):
        start = last + 1 + SKIPPED_CHIPS
        stop = chip_count
        if position + 1 < len(decisions):
            stop = min(stop, decisions[position + 1][0] + 1 + SKIPPED_CHIPS)
        out.extend(t4b_chips(np.arange(start, stop), phases).tolist())
    return out
