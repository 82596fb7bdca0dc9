# ------------------------------------------------------------------
# generate.py: rebuilds the code package and the bench cases
# ------------------------------------------------------------------

import os
import shutil
import sys

# One BLAS thread: the products are small and the machine is shared.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import base_matrix
import code_package
import decoder
import encoder
import vectors
from base_matrix import BLOCK_COLUMNS, CIRCULANT
from channel import WORKLOAD, Channel
from configuration import ALTERNATE, DEFAULT, FLIP_ALL, SLOW
from vectors import Word

ROOT    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "common", "bfd_code_pkg.sv")
CASES   = os.path.join(ROOT, "tests", "cases")

WORKLOAD_CODEWORDS = 80
COLUMN_TABLE       = os.path.join(CASES, "column_table")

# ------------------------------------------------------------------
# Channels of the selected cases
# ------------------------------------------------------------------

HEAVY      = Channel(error_rate=0.006, unreliable_if_error=0.80, unreliable_if_correct=0.05)
MEDIUM     = Channel(error_rate=0.005, unreliable_if_error=0.80, unreliable_if_correct=0.05)
NEIGHBOUR  = Channel(error_rate=0.004, unreliable_if_error=0.80, unreliable_if_correct=0.05)
LIGHT      = Channel(error_rate=0.003, unreliable_if_error=0.80, unreliable_if_correct=0.05)
NOISE      = Channel(error_rate=0.5,   unreliable_if_error=0.50, unreliable_if_correct=0.50)
NOISELESS  = Channel(error_rate=0.0,   unreliable_if_error=0.50, unreliable_if_correct=0.50)


# ------------------------------------------------------------------
# Role tests on (outcome views, index)
# ------------------------------------------------------------------

def failed(view, index):
    return not view.corrected[index]


def selected(code_encoder, seed, channel, decodes, roles):
    indices = vectors.select(code_encoder, seed, channel, decodes, roles)
    hard, reliable, _ = vectors.draw(code_encoder, seed, indices, channel)
    return [Word(hard[position], reliable[position], role=roles[position][0])
            for position in range(len(indices))]


def views(code, *configurations, undo_distance=decoder.UNDO_DISTANCE):
    return [lambda hard, reliable, configuration=configuration:
            decoder.decode(code, hard, reliable, configuration, undo_distance)
            for configuration in configurations]


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def case_workload(code, code_encoder):
    indices = list(range(WORKLOAD_CODEWORDS))
    hard, reliable, _ = vectors.draw(code_encoder, 1, indices, WORKLOAD)
    words = [Word(hard[index], reliable[index], role="workload") for index in indices]
    return words, [DEFAULT]


def case_failures(code, code_encoder):
    roles = [
        ("fails at MAX_ITERATIONS after a replay, the longest decode",
         lambda o, i: failed(o[0], i) and o[0].iterations[i] == 6 and o[0].replays[i] == 1),
        ("fails at MAX_ITERATIONS with no heavier iteration",
         lambda o, i: failed(o[0], i) and o[0].iterations[i] == 6 and o[0].rollbacks[i] == 0),
        ("fails at its second heavier iteration before MAX_ITERATIONS (configuration 1)",
         lambda o, i: failed(o[1], i) and o[1].rollbacks[i] == 2 and o[1].iterations[i] < 8),
        ("fails at MAX_ITERATIONS after a replay (configuration 1)",
         lambda o, i: failed(o[1], i) and o[1].iterations[i] == 8 and o[1].replays[i] == 1),
    ]
    return selected(code_encoder, 2, HEAVY, views(code, DEFAULT, ALTERNATE), roles), \
        [DEFAULT, ALTERNATE]


def case_rollback(code, code_encoder):
    roles = [
        ("heavier iteration followed by an equal threshold",
         lambda o, i: failed(o[0], i) and o[0].rollbacks[i] == 1 and 2 <= o[0].iterations[i] <= 4),
        ("heavier last iteration",
         lambda o, i: failed(o[0], i) and o[0].iterations[i] == 6 and o[0].rollbacks[i] == 1
         and o[0].replays[i] == 0),
        ("replay at the default configuration",
         lambda o, i: o[0].replays[i] == 1),
        ("replay, then corrected (configuration 1)",
         lambda o, i: o[1].corrected[i] and o[1].replays[i] == 1),
    ]
    return selected(code_encoder, 3, MEDIUM, views(code, DEFAULT, ALTERNATE), roles), \
        [DEFAULT, ALTERNATE]


def case_config(code, code_encoder):
    roles = [
        ("corrected only by the default configuration",
         lambda o, i: o[0].corrected[i] and failed(o[1], i)),
        ("corrected only by configuration 1",
         lambda o, i: failed(o[0], i) and o[1].corrected[i]),
        ("corrected by both in different iteration counts",
         lambda o, i: o[0].corrected[i] and o[1].corrected[i]
         and o[0].iterations[i] != o[1].iterations[i]),
    ]
    return selected(code_encoder, 4, LIGHT, views(code, DEFAULT, ALTERNATE), roles), \
        [DEFAULT, ALTERNATE]


def case_saturation(code, code_encoder):
    roles = [
        ("flipped-bit count saturates (configuration 0)",
         lambda o, i: o[0].flipped[i] > decoder.FLIPPED_LIMIT),
        ("iteration count reaches 15 (configuration 1)",
         lambda o, i: o[1].iterations[i] == 15),
    ]
    return selected(code_encoder, 5, NOISE, views(code, FLIP_ALL, SLOW), roles), [FLIP_ALL, SLOW]


def case_zero(code, code_encoder):
    shape = (BLOCK_COLUMNS, CIRCULANT)
    ones = np.ones(shape, dtype=np.uint8)
    zeros = np.zeros(shape, dtype=np.uint8)
    hard, reliable, _ = vectors.draw(code_encoder, 6, [0], NOISELESS)
    words = [
        Word(zeros, ones, role="all-zero codeword, all reliable"),
        Word(ones, zeros, role="all-one codeword, all unreliable"),
        Word(hard[0], reliable[0], role="random codeword"),
    ]
    check = encoder.syndrome(code, np.stack([word.hard for word in words]))
    if check.any():
        raise RuntimeError("zero case holds a word with a nonzero syndrome")
    return words, [DEFAULT]


def case_framing(code, code_encoder):
    lengths = [100, 144, 150, 1, 144, 143, 145, 144]
    hard, reliable, _ = vectors.draw(code_encoder, 7, list(range(len(lengths))), WORKLOAD)
    generator = np.random.default_rng(8)
    words = []
    for index, length in enumerate(lengths):
        word = Word(hard[index], reliable[index])
        beats = word.sent()[:length]
        while len(beats) < length:
            beats.append(int.from_bytes(generator.bytes(16), "little"))
        word.beats = beats
        word.role = ("short" if length < 144 else "long" if length > 144 else "whole")
        words.append(word)
    return words, [DEFAULT]


def case_neighbour_undo(code, code_encoder):
    pipeline, early = decoder.UNDO_DISTANCE, 2

    def differ(o, i):
        return o[0].status(i) != o[1].status(i)

    roles = [
        ("corrected, counts differ from an engine with early undo",
         lambda o, i: differ(o, i) and o[0].corrected[i] and o[1].corrected[i]),
        ("corrected only because the undo lands late",
         lambda o, i: o[0].corrected[i] and failed(o[1], i)),
        ("failed only because the undo lands late",
         lambda o, i: failed(o[0], i) and o[1].corrected[i]),
    ]
    decodes = (views(code, DEFAULT, undo_distance=pipeline)
               + views(code, DEFAULT, undo_distance=early))
    return selected(code_encoder, 9, NEIGHBOUR, decodes, roles), [DEFAULT]


CASE_BUILDERS = [
    ("workload",       case_workload),
    ("failures",       case_failures),
    ("rollback",       case_rollback),
    ("config",         case_config),
    ("saturation",     case_saturation),
    ("zero",           case_zero),
    ("framing",        case_framing),
    ("neighbour_undo", case_neighbour_undo),
]


# ------------------------------------------------------------------
# Column table case
# ------------------------------------------------------------------

def write_column_table(rows, shifts):
    """One word per block column: four block rows, then four shifts, slot 3 first."""
    lines = []
    for column in range(BLOCK_COLUMNS):
        word = 0
        for row in reversed(rows[column]):
            word = (word << 4) | row
        for shift in reversed(shifts[column]):
            word = (word << 6) | shift
        lines.append("%010x" % word)
    os.makedirs(COLUMN_TABLE, exist_ok=True)
    with open(os.path.join(COLUMN_TABLE, "columns.hex"), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    code = base_matrix.build()
    with open(PACKAGE, "w") as handle:
        handle.write(code_package.render(*code, DEFAULT))
    print("wrote", os.path.relpath(PACKAGE, ROOT))
    write_column_table(*code)
    print("case column_table: %d block columns" % BLOCK_COLUMNS)

    code_encoder = encoder.Encoder(code)
    total = 0
    for name, builder in CASE_BUILDERS:
        folder = os.path.join(CASES, name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        words, configurations = builder(code, code_encoder)
        summary = vectors.write_case(folder, words, configurations, code)
        total += len(words)
        print("case %s: %d codewords, %d configurations"
              % (name, len(words), len(configurations)))
        if name == "workload":
            print_workload(code, words)
        else:
            for number, index, text, role in summary:
                print("  K%d #%d %s (%s)" % (number, index, text, role))
    print("total codewords", total)
    return 0


def print_workload(code, words):
    hard = np.stack([word.hard for word in words])
    reliable = np.stack([word.reliable for word in words])
    outcome = decoder.decode(code, hard, reliable, DEFAULT)
    window = slice(16, len(words))
    for label, part in (("all", slice(None)), ("window 16..%d" % (len(words) - 1), window)):
        print("  %-14s mean_iterations %.3f rollbacks_per_codeword %.3f failures %d"
              " mean_cycles %.1f"
              % (label, outcome.iterations[part].mean(), outcome.rollbacks[part].mean(),
                 int((~outcome.corrected[part]).sum()), outcome.cycles()[part].mean()))


if __name__ == "__main__":
    sys.exit(main())
