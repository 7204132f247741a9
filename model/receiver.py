# ------------------------------------------------------------------
# receiver.py  sample-indexed receive chain
# ------------------------------------------------------------------

from types import SimpleNamespace

from carrier import carrier_loop
from loader import CODE_SYMBOLS, find_frames, frame_symbols, pack_frame
from ranging import code_phase_word, correlate, regenerate
from registers import Config
from timing import chip_values, symbol_values
from turbo import interleaver, turbo_decode

WORD_BITS   = 32
FRAME_WORDS = 56


def output_words(bits):
    words = []
    for w in range(FRAME_WORDS):
        word = 0
        for b, bit in enumerate(bits[WORD_BITS * w:WORD_BITS * (w + 1)]):
            word |= int(bit) << b
        words.append(word)
    return words


def decode_frames(result, loader, engine_record):
    perm = interleaver()
    for first, inverted in loader.frames:
        if first + CODE_SYMBOLS > len(result.symbols):
            result.incomplete_frames += 1
            continue
        code = frame_symbols(result.symbols, first, inverted)
        record = None if result.frames else engine_record
        bits = turbo_decode(code, perm, record)
        result.frames.append(bits)
        result.buffers.append(pack_frame(code))
        result.frame_starts.append((first, inverted))
        result.frame_ends.append(result.symbol_samples[first + CODE_SYMBOLS - 1])
        result.words.extend(output_words(bits))


def receive(writes, samples, engine_record=None):
    config = Config(writes)
    result = SimpleNamespace(frames=[], buffers=[], frame_starts=[], frame_ends=[],
                             words=[], symbol_samples=[], incomplete_frames=0)
    result.carrier = carrier_loop(samples, config.carrier_freq, config.carrier_loop)
    result.chips = chip_values(result.carrier, config.chip_freq, config.chip_loop)
    result.symbols = symbol_values(result.carrier, config.symbol_freq, config.symbol_loop,
                                   result.symbol_samples)

    result.decisions = correlate(result.chips, config.corr_length)
    result.decision_words = [(last, code_phase_word(phases)) for last, phases in result.decisions]
    result.code_phase = result.decision_words[-1][1] if result.decisions else 0
    result.chip_out = regenerate(len(result.chips), result.decisions)

    loader = find_frames(result.symbols, config.threshold, config.loss_limit)
    result.sync_status = loader.status()
    decode_frames(result, loader, engine_record)
    return result
