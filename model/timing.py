# ------------------------------------------------------------------
# timing.py  chip and symbol timing loops
# ------------------------------------------------------------------

from fixed import MASK24, MASK32, clamp, signed

BIT31 = 1 << 31
BIT23 = 1 << 23

# Two-sample mode: frequency words from 0x7FA00000 up
TWO_SAMPLE_FREQ = 0x7FA00000

# The crossing mode slips its grouping at the 32nd net rise of the count,
# which is 5 bits wide
CROSSING_LIMIT = 31

# Two-sample mode: differences held to 15 bits, noise and level sums of
# 2^8 intervals, and the limit of the grouping sum, the larger of 8 times
# the level sum and the noise sum times a gain that grows by each step
# where 16 N reaches the given multiple of A. From reset the sums add their
# first 2^8 boundaries whole, and the grouping sum starts at the 32nd.
PAIR_LEAK    = 8
MAGNITUDE_15 = (1 << 15) - 1
LEVEL_GAIN   = 8
NOISE_STEPS  = ((6, 18), (9, 4), (10, 8))
PAIR_START   = 32

# Two-sample mode, once the sums are full: the period P between the last
# two moves of the received clock, the boundaries since the last move and
# the boundaries that G has stayed above 0, held to 13, 13 and 6 bits. A
# slip dates the move to the last boundary at which G was 0. The limit
# falls to 5/8 from P + 6 to P + 24 boundaries where 16 N < 9 A, and
# doubles below P - 24.
SINCE_LIMIT  = (1 << 13) - 1
RISE_LIMIT   = (1 << 6) - 1
PERIOD_LEAST = 64
NEAR_FROM    = 6
NEAR_TO      = 24
FAR_BEFORE   = 24
QUIET_LEVEL  = 9

# Crossing mode: from 0x55600000 (2.9985 samples an interval) to the
# two-sample mode
CROSSING_FREQ = 0x55600000

# Three-sample band of the normal mode, 0x55400000 to 0x555FFFFF (3.0029
# to 2.9985 samples): a signed wrong count, pushed by the errors of wrong
# boundaries and pulled to 0 by right ones, that reaches 8 either way moves
# the grouping by one sample that way. Sample counts of the half sums are
# held to 7.
THREE_FREQ   = 0x55400000
THREE_TOP    = 0x55600000
WRONG_LIMIT  = 8
COUNT_LIMIT  = 7


def transition(previous, current):
    if previous < 0 <= current:
        return 1
    if current < 0 <= previous:
        return -1
    return 0


def magnitude(value):
    return value if value >= 0 else -value - 1


# The sums of the first boundaries from reset are scaled by the power of 2
# at or below their count.
def pair_limit(noise, level, count):
    gain = sum(step for multiple, step in NOISE_STEPS if 16 * noise >= multiple * level)
    return max(LEVEL_GAIN * level, gain * noise) >> min(count.bit_length() - 1, PAIR_LEAK)


def timing_loop(stream, freq, loop, boundaries=None, states=None):
    theta = 0
    integ = 0
    period = 0
    since = 0
    rise = 0
    corr = 0
    half_1 = 0
    half_2 = 0
    grouping = 0
    step = 0
    negative = False
    two_sample = freq >= TWO_SAMPLE_FREQ
    crossing = CROSSING_FREQ <= freq < TWO_SAMPLE_FREQ
    three = THREE_FREQ <= freq < THREE_TOP and not crossing
    count_1 = 0
    count_2 = 0
    last_count_2 = 0
    wrong = 0
    noise = 0
    level = 0
    taken = 0
    previous = None
    prompts = []
    for n, y in enumerate(stream):
        # half sums and phase step
        if theta & BIT31:
            half_2 = (half_2 + y) & MASK24
            count_2 = min(count_2 + 1, COUNT_LIMIT)
        else:
            half_1 = (half_1 + y) & MASK24
            count_1 = min(count_1 + 1, COUNT_LIMIT)
        lead = signed((step >> 1) - theta, 32)
        step = (freq + integ + corr) & MASK32
        following = (theta + step) & MASK32
        corr = 0
        boundary = theta & BIT31 and not following & BIT31

        # A sign change between two samples puts a symbol edge halfway
        # between them, where the phase should be 0.
        if crossing and loop.enable and n > 0 and (y < 0) != negative:
            integ = (integ + ((lead >> 24) << loop.ki)) & MASK32
            corr = ((lead >> 22) << loop.kp) & MASK32
        negative = y < 0
        theta = following
        if not boundary:
            continue

        # interval end
        prompt = signed(half_1 + half_2, 24)
        if previous is not None and loop.enable:
            # The boundary sum wraps at 24 bits like the half sums, so the
            # error t * E always fits in 25 bits.
            last_prompt, last_half_2 = previous
            boundary_sum = signed(last_half_2 + half_1, 24)
            if crossing:
                up = magnitude(boundary_sum) > 2 * magnitude(prompt)
                down = magnitude(prompt) > 2 * magnitude(boundary_sum)
                if up and grouping == CROSSING_LIMIT:
                    grouping = 0
                    corr = (corr + BIT31) & MASK32
                else:
                    grouping += up - (down and grouping > 0)
            elif two_sample:
                # The difference of the two samples in the interval and of
                # the two on either side of its start
                within = min(magnitude(signed(half_2 - half_1, 24)), MAGNITUDE_15)
                across = min(magnitude(signed(half_1 - last_half_2, 24)), MAGNITUDE_15)
                # The grouping and level sums take a difference only where
                # its two samples have opposite signs, so that a second
                # component below the symbols' level, which never changes
                # the sign, adds nothing to them. The noise sum takes every
                # difference.
                step_within = within if (half_1 ^ half_2) & BIT23 else 0
                step_across = across if (last_half_2 ^ half_1) & BIT23 else 0
                slip = False
                if taken >= PAIR_START:
                    grouping = max(grouping + step_within - step_across, 0)
                    limit = pair_limit(noise, level, taken)
                    if period and period + NEAR_FROM <= since <= period + NEAR_TO:
                        if 16 * noise < QUIET_LEVEL * level:
                            limit = (limit >> 1) + (limit >> 3)
                    elif period and since < period - FAR_BEFORE:
                        limit <<= 1
                    slip = grouping > limit
                if taken < 1 << PAIR_LEAK:
                    noise += min(within, across)
                    level += abs(step_within - step_across)
                    taken += 1
                else:
                    noise += min(within, across) - (noise >> PAIR_LEAK)
                    level += abs(step_within - step_across) - (level >> PAIR_LEAK)
                if slip:
                    grouping = 0
                    corr = BIT31
                else:
                    hold = (1 << 13) - (theta >> 17)
                    corr = (hold << loop.kp) & MASK32

                # move period and counts
                if taken >= 1 << PAIR_LEAK:
                    since = min(since + 1, SINCE_LIMIT)
                    gap = (since - rise) & SINCE_LIMIT
                    if slip:
                        if since == SINCE_LIMIT:
                            period = 0
                        elif gap >= PERIOD_LEAST:
                            period = gap
                        since = rise
                        rise = 0
                    elif grouping > 0:
                        rise = min(rise + 1, RISE_LIMIT)
                    else:
                        rise = 0
            else:
                error = transition(last_prompt, prompt) * boundary_sum
                integ = (integ + (error << loop.ki)) & MASK32
                corr = (error << loop.kp) & MASK32
                # Near three samples an interval the error's sign follows the
                # halves' sample counts in the right grouping: positive
                # where the early half holds more samples than the late half
                # before it, negative where it holds fewer. A boundary with
                # the other sign is wrong, and it pushes w by its error's
                # sign, by 2 where H1 and the late half before it have one
                # sign and the boundary sum is at least half the prompt sum.
                # A right boundary whose halves differ in sign pulls w 2
                # steps towards 0, and never past it. A boundary sum above twice the prompt
                # sum most often follows a prompt sign that noise changed,
                # so the count skips it. The move puts the first sample
                # after the boundary half a step after the wrap, in the gap
                # one sample earlier where w is positive and one sample
                # later where it is negative, in place of the correction.
                # An interval of other than three samples has moved the
                # grouping already, and it clears w.
                if three and count_1 + count_2 != 3:
                    wrong = 0
                elif three and error != 0 and magnitude(boundary_sum) <= 2 * magnitude(prompt):
                    same = (half_1 ^ last_half_2) & BIT23 == 0
                    small = magnitude(prompt) > 2 * magnitude(boundary_sum)
                    if (error > 0) == (count_1 < last_count_2):
                        push = 2 if same and not small else 1
                        wrong += push if error > 0 else -push
                    elif not same:
                        pull = min(abs(wrong), 2)
                        wrong -= pull if wrong > 0 else -pull
                    if abs(wrong) >= WRONG_LIMIT:
                        if wrong > 0:
                            corr = (freq + (freq >> 1) - theta) & MASK32
                        else:
                            corr = (-(freq >> 1) - theta) & MASK32
                        wrong = 0
        previous = (prompt, half_2)
        last_count_2 = count_2
        count_1 = 0
        count_2 = 0
        prompts.append(prompt)
        if boundaries is not None:
            boundaries.append(n)
        if states is not None:
            states.append((theta, integ, corr))
        half_1 = 0
        half_2 = 0
    return prompts


def chip_values(stream, freq, loop):
    return [clamp(p >> loop.shift, -127, 127) for p in timing_loop(stream, freq, loop)]


def symbol_values(stream, freq, loop, boundaries=None):
    return [clamp(p >> loop.shift, -31, 31) for p in timing_loop(stream, freq, loop, boundaries)]
