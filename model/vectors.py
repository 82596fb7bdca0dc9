# ------------------------------------------------------------------
# vectors.py: codeword draws, selection and bench case files
# ------------------------------------------------------------------

import os

import numpy as np

import decoder
import encoder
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
# Directed words
# ------------------------------------------------------------------

def checks_of(code, column, lane):
    """(row, check) pairs of one bit."""
    rows, shifts = code
    return [(row, (lane - shift) % CIRCULANT) for row, shift in zip(rows[column], shifts[column])]


def unsatisfied_counts(code, syndrome):
    """u of every bit (144, 64) for one syndrome (16, 64)."""
    rows, shifts = code
    counts = np.zeros((BLOCK_COLUMNS, CIRCULANT), dtype=np.int64)
    for column in range(BLOCK_COLUMNS):
        for row, shift in zip(rows[column], shifts[column]):
            counts[column] += syndrome[row, encoder.TO_COLUMN[shift]]
    return counts


def zero_change_word(code):
    """Errors a and b and a correct bit x before them with one check of each.

    x has two unsatisfied checks, a and b four, every other bit at most one.
    Returns the hard word and the column of x.
    """
    rows, shifts = code
    for column_x in range(BLOCK_COLUMNS):
        for column_a in range(column_x + 5, BLOCK_COLUMNS):
            for column_b in range(column_a + 1, BLOCK_COLUMNS):
                if set(rows[column_a]) & set(rows[column_b]):
                    continue
                row_a = set(rows[column_x]) & set(rows[column_a])
                row_b = set(rows[column_x]) & set(rows[column_b])
                if not row_a or not row_b:
                    continue
                check_a = dict(checks_of(code, column_x, 0))[min(row_a)]
                check_b = dict(checks_of(code, column_x, 0))[min(row_b)]
                lane_a = (check_a + shifts[column_a][rows[column_a].index(min(row_a))]) % CIRCULANT
                lane_b = (check_b + shifts[column_b][rows[column_b].index(min(row_b))]) % CIRCULANT
                hard = np.zeros((1, BLOCK_COLUMNS, CIRCULANT), dtype=np.uint8)
                hard[0, column_a, lane_a] = 1
                hard[0, column_b, lane_b] = 1
                syndrome = encoder.syndrome(code, hard)[0]
                counts = unsatisfied_counts(code, syndrome)
                if (syndrome.sum() == 8 and counts[column_x, 0] == 2
                        and (counts >= 2).sum() == 3):
                    return hard, column_x
    raise RuntimeError("no word with a lone zero-change bit")


# ------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------

def _write_lines(path, lines, header=()):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in list(header) + lines))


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


def write_case(folder, words, configurations, code, undo_zero_change_from=None, banner=None):
    """Write one case; return a summary line per configuration and codeword."""
    os.makedirs(folder, exist_ok=True)
    header = ["// " + banner] if banner else []
    framed = any(word.beats is not None for word in words)

    # stimulus
    sent = []
    for word in words:
        sent += ["%032x" % beat for beat in word.sent()]
    _write_lines(os.path.join(folder, "codewords.hex"), sent, header)
    _write_lines(os.path.join(folder, "count.hex"), ["%08x" % len(words)], header)
    if framed:
        _write_lines(os.path.join(folder, "beats.hex"),
                     ["%08x" % len(word.sent()) for word in words], header)

    # expectations per configuration
    whole = [index for index, word in enumerate(words)
             if word.beats is None or len(word.beats) == BLOCK_COLUMNS]
    hard = np.stack([words[index].hard for index in whole]) if whole else None
    reliable = np.stack([words[index].reliable for index in whole]) if whole else None
    summary = []
    for number, configuration in enumerate(configurations):
        _write_lines(os.path.join(folder, "config_%d.hex" % number),
                     ["%08x" % value for value in configuration.register_values()], header)
        outcome = (decoder.decode(code, hard, reliable, configuration,
                                  undo_zero_change_from=undo_zero_change_from)
                   if whole else None)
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
        _write_lines(os.path.join(folder, "expect_%d_status.hex" % number), status_lines, header)
        _write_lines(os.path.join(folder, "expect_%d_data.hex" % number), data_lines, header)
    return summary


def describe(outcome, index):
    return ("%s it %d rb %d replay %d W0 %d W %d flipped %d undone %d cycles %d"
            % ("corrected" if outcome.corrected[index] else "failed",
               outcome.iterations[index], outcome.rollbacks[index], outcome.replays[index],
               outcome.w0[index], outcome.final_w[index], outcome.flipped[index],
               outcome.undone[index], outcome.cycles()[index]))
