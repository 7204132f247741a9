# ------------------------------------------------------------------
# timing.py  chip and symbol timing loops
# ------------------------------------------------------------------

from fixed import MASK24, MASK32, clamp, signed

BIT31 = 1 << 31


def transition(previous, current):
    if previous < 0 <= current:
        return 1
    if current < 0 <= previous:
        return -1
    return 0


def timing_loop(stream, freq, loop, boundaries=None):
    theta = 0
    integ = 0
    corr = 0
    half_1 = 0
    half_2 = 0
    previous = None
    prompts = []
    for n, y in enumerate(stream):
        # half sums and phase step
        if theta & BIT31:
            half_2 = (half_2 + y) & MASK24
        else:
            half_1 = (half_1 + y) & MASK24
        step = (freq + integ + corr) & MASK32
        following = (theta + step) & MASK32
        corr = 0
        boundary = theta & BIT31 and not following & BIT31
        theta = following
        if not boundary:
            continue

        # interval end
        prompt = signed(half_1 + half_2, 24)
        if previous is not None and loop.enable:
            # The boundary sum wraps at 24 bits like the half sums, so the
            # error t * E always fits in 25 bits.
            last_prompt, last_half_2 = previous
            error = transition(last_prompt, prompt) * signed(last_half_2 + half_1, 24)
            integ = (integ + (error << loop.ki)) & MASK32
            corr = (error << loop.kp) & MASK32
        previous = (prompt, half_2)
        prompts.append(prompt)
        if boundaries is not None:
            boundaries.append(n)
        half_1 = 0
        half_2 = 0
    return prompts


def chip_values(stream, freq, loop):
    return [clamp(p >> loop.shift, -127, 127) for p in timing_loop(stream, freq, loop)]


def symbol_values(stream, freq, loop, boundaries=None):
    return [clamp(p >> loop.shift, -31, 31) for p in timing_loop(stream, freq, loop, boundaries)]
