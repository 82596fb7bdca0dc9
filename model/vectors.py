# ------------------------------------------------------------------
# vectors.py: codeword draws, selection and bench case files
# ------------------------------------------------------------------

import os

import numpy as np

import decoder
from base_matrix import BLOCK_COLUMNS, CIRCULANT, DATA_COLUMNS

DATA_BEATS = 2 * BLOCK_COLUMNS


# ------------------------------------------------------------------
# Codewords
# ------------------------------------------------------------------

class Word:
    """One codeword as sent: channel columns, and the beats if framed."""

    def __init__(self, hard, reliable, beats=None, role=""):
        self.hard = hard.astype(np.uint8)
        self.reliable = reliable.astype(np.uint8)
        self.beats = beats
        self.role = role

    def sent(self):
        if self.beats is not None:
            return self.beats
        return [pack(self.hard[column]) | (pack(self.reliable[column]) << 64)
                for column in range(BLOCK_COLUMNS)]


def pack(bits):
    """64 bits in column order to an integer, bit j of the column at bit j."""
    return int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")


def unpack(value):
    data = np.frombuffer(value.to_bytes(8, "little"), dtype=np.uint8)
    return np.unpackbits(data, bitorder="little")


def draw(encoder, seed, indices, channel):
    """Channel words for candidate indices; each index has its own stream."""
    generators = [np.random.default_rng([seed, index]) for index in indices]
    data = np.stack([generator.integers(0, 2, (DATA_COLUMNS, CIRCULANT), dtype=np.uint8)
                     for generator in generators])
    words = encoder.encode(data)
    hard = np.empty_like(words)
    reliable = np.empty_like(words)
    for position, generator in enumerate(generators):
        received = channel.transmit(words[position:position + 1], generator)
        hard[position] = received[0][0]
        reliable[position] = received[1][0]
    return hard, reliable, words


def select(encoder, seed, channel, decodes, roles, batch=400, limit=16000):
    """First candidate index for each role, scanning candidates in order.

    decodes maps (hard, reliable) to an outcome, once per view; each role is
    (description, test) where test(outcomes, i) looks at those views.
    """
    chosen = [None] * len(roles)
    start = 0
    while None in chosen:
        if start >= limit:
            missing = [roles[index][0] for index in range(len(roles)) if chosen[index] is None]
            raise RuntimeError("no candidate found for: " + "; ".join(missing))
        indices = list(range(start, start + batch))
        hard, reliable, _ = draw(encoder, seed, indices, channel)
        outcomes = [view(hard, reliable) for view in decodes]
        for index, (_, test) in enumerate(roles):
            if chosen[index] is not None:
                continue
            for position in range(batch):
                if indices[position] not in chosen and test(outcomes, position):
                    chosen[index] = indices[position]
                    break
        start += batch
    return chosen


# ------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------

def _write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def stored_columns(word):
    """Columns that dispatch stores for a framed codeword (padding is zero)."""
    beats = word.beats[:BLOCK_COLUMNS] + [0] * max(0, BLOCK_COLUMNS - len(word.beats))
    hard = np.stack([unpack(beat & ((1 << 64) - 1)) for beat in beats])
    reliable = np.stack([unpack(beat >> 64) for beat in beats])
    return hard, reliable


def failed_beats(hard, reliable):
    lines = []
    for column in range(BLOCK_COLUMNS):
        lines.append("%016x" % pack(hard[column]))
        lines.append("%016x" % pack(reliable[column]))
    return lines


def write_case(folder, words, configurations, code):
    """Write one case; return a summary line per configuration and codeword."""
    os.makedirs(folder, exist_ok=True)
    framed = any(word.beats is not None for word in words)

    # stimulus
    sent = []
    for word in words:
        sent += ["%032x" % beat for beat in word.sent()]
    _write_lines(os.path.join(folder, "codewords.hex"), sent)
    _write_lines(os.path.join(folder, "count.hex"), ["%08x" % len(words)])
    if framed:
        _write_lines(os.path.join(folder, "beats.hex"),
                     ["%08x" % len(word.sent()) for word in words])

    # expectations per configuration
    whole = [index for index, word in enumerate(words)
             if word.beats is None or len(word.beats) == BLOCK_COLUMNS]
    hard = np.stack([words[index].hard for index in whole]) if whole else None
    reliable = np.stack([words[index].reliable for index in whole]) if whole else None
    summary = []
    for number, configuration in enumerate(configurations):
        _write_lines(os.path.join(folder, "config_%d.hex" % number),
                     ["%08x" % value for value in configuration.register_values()])
        outcome = decoder.decode(code, hard, reliable, configuration) if whole else None
        status_lines = []
        data_lines = []
        for index, word in enumerate(words):
            if index not in whole:
                status = 0
                data_lines += failed_beats(*stored_columns(word))
                summary.append((number, index, "framing error, %d beats" % len(word.beats),
                                word.role))
            else:
                position = whole.index(index)
                status = outcome.status(position)
                if outcome.corrected[position]:
                    data_lines += ["%016x" % pack(outcome.decisions[position, column])
                                   for column in range(DATA_COLUMNS)]
                    data_lines += ["0" * 16] * (DATA_BEATS - DATA_COLUMNS)
                else:
                    data_lines += failed_beats(word.hard, word.reliable)
                summary.append((number, index, describe(outcome, position), word.role))
            status_lines.append("%016x" % status)
        _write_lines(os.path.join(folder, "expect_%d_status.hex" % number), status_lines)
        _write_lines(os.path.join(folder, "expect_%d_data.hex" % number), data_lines)
    return summary


def describe(outcome, index):
    return ("%s it %d rb %d replay %d W0 %d W %d flipped %d undone %d cycles %d"
            % ("corrected" if outcome.corrected[index] else "failed",
               outcome.iterations[index], outcome.rollbacks[index], outcome.replays[index],
               outcome.w0[index], outcome.final_w[index], outcome.flipped[index],
               outcome.undone[index], outcome.cycles()[index]))
