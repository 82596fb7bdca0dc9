# ------------------------------------------------------------------
# generate.py: rebuilds the code package and the bench cases
# ------------------------------------------------------------------

import argparse
import dataclasses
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
from configuration import (ALTERNATE, DEFAULT, ECO_DEFAULT, FLIP_ALL, SLOW,
                           ZERO_CHANGE_EQUAL, ZERO_CHANGE_REPLAY, first_flip_in)
from vectors import Word

ROOT    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "common", "bfd_code_pkg.sv")
CASES   = os.path.join(ROOT, "tests", "cases")

WORKLOAD_CODEWORDS = 80
COLUMN_TABLE       = os.path.join(CASES, "column_table")

SLOW_FAILURE_CODEWORDS  = 40
SLOW_FAILURE_POSITION   = 12
LONG_WORKLOAD_CODEWORDS = 400
LONG_RUN_CODEWORDS      = 4000

LOW_ERROR_CODEWORDS            = 700
TWO_FAILURES_CODEWORDS         = 96
TWO_FAILURES_POSITIONS         = (14, 15)
FAILURE_PERIOD                 = 12
FAILURE_EVERY_TWELVE_CODEWORDS = 144

# Reset thresholds and weights at MAX_ITERATIONS 8
DEFAULT_EIGHT_ITERATIONS = dataclasses.replace(DEFAULT, max_iterations=8)

# ------------------------------------------------------------------
# Channels of the selected cases
# ------------------------------------------------------------------

HEAVY      = Channel(error_rate=0.006, unreliable_if_error=0.80, unreliable_if_correct=0.05)
MEDIUM     = Channel(error_rate=0.005, unreliable_if_error=0.80, unreliable_if_correct=0.05)
NEIGHBOUR  = Channel(error_rate=0.004, unreliable_if_error=0.80, unreliable_if_correct=0.05)
LIGHT      = Channel(error_rate=0.003, unreliable_if_error=0.80, unreliable_if_correct=0.05)
NOISE      = Channel(error_rate=0.5,   unreliable_if_error=0.50, unreliable_if_correct=0.50)
NOISELESS  = Channel(error_rate=0.0,   unreliable_if_error=0.50, unreliable_if_correct=0.50)
LOW_ERROR  = dataclasses.replace(WORKLOAD, error_rate=0.0016)


# ------------------------------------------------------------------
# Role tests on (outcome views, index)
# ------------------------------------------------------------------

def failed(view, index):
    return not view.corrected[index]


def two_iterations(o, i):
    return o[0].corrected[i] and o[0].iterations[i] == 2 and o[0].rollbacks[i] == 0


def fails_at_six(o, i):
    return failed(o[0], i) and o[0].iterations[i] == 6 and o[0].rollbacks[i] == 0


def selected(code_encoder, seed, channel, decodes, roles):
    indices = vectors.select(code_encoder, seed, channel, decodes, roles)
    hard, reliable, _ = vectors.draw(code_encoder, seed, indices, channel)
    return [Word(hard[position], reliable[position], role=roles[position][0])
            for position in range(len(indices))]


def views(code, *configurations, undo_distance=decoder.UNDO_DISTANCE):
    return [lambda hard, reliable, configuration=configuration:
            decoder.decode(code, hard, reliable, configuration, undo_distance)
            for configuration in configurations]


def traced_view(code, configuration, undo_zero_change_from):
    def view(hard, reliable):
        trace = []
        outcome = decoder.decode(code, hard, reliable, configuration,
                                 undo_zero_change_from=undo_zero_change_from, trace=trace)
        outcome.trace = trace
        return outcome
    return view


def columns_of(view, index, kind, first=1, last=15, after_replay=None):
    """Columns of one kind that codeword index had in iterations first to last."""
    total = 0
    for step in view.trace:
        position = np.flatnonzero(step.active == index)
        if position.size == 0 or not first <= step.iteration <= last:
            continue
        if after_replay is not None and step.after_replay[position[0]] != after_replay:
            continue
        total += int(step.columns[kind][position[0]])
    return total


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


# Configurations of the zero-change case: the first flips in iteration
# 1, 2, 3 and 4, the first in iteration 3 with MAX_ITERATIONS 3, a
# replaying setting, equal thresholds from iteration 2 and the reset
# defaults
ZERO_CHANGE_CONFIGURATIONS = [first_flip_in(1), first_flip_in(2), first_flip_in(3),
                              first_flip_in(4), first_flip_in(3, max_iterations=3),
                              ZERO_CHANGE_REPLAY, ZERO_CHANGE_EQUAL, DEFAULT]


def case_zero_change(code, code_encoder):
    hard, column_x = vectors.zero_change_word(code)
    directed = Word(hard[0], np.zeros_like(hard[0]),
                    role="correct bit x in column %d with one check each of two errors" % column_x)

    # views: the ECO at its own reset defaults, then the frozen engine,
    # per configuration
    eco = decoder.ECO_ZERO_CHANGE_FROM
    decodes = ([traced_view(code, ECO_DEFAULT if configuration == DEFAULT else configuration, eco)
                for configuration in ZERO_CHANGE_CONFIGURATIONS]
               + [traced_view(code, configuration, None)
                  for configuration in ZERO_CHANGE_CONFIGURATIONS])
    count = len(ZERO_CHANGE_CONFIGURATIONS)
    replaying = ZERO_CHANGE_CONFIGURATIONS.index(ZERO_CHANGE_REPLAY)
    default = ZERO_CHANGE_CONFIGURATIONS.index(DEFAULT)
    equal = ZERO_CHANGE_CONFIGURATIONS.index(ZERO_CHANGE_EQUAL)
    last = 4

    def differs(o, i, k):
        return o[k].status(i) != o[count + k].status(i)

    roles = [
        ("zero-change column undone in iteration 3 after a replay of iteration 2",
         lambda o, i: columns_of(o[replaying], i, "unchanged_undone", 3, 3, after_replay=True) > 0
         and differs(o, i, replaying)),
        ("zero-change column undone after a replay from iteration 4 on",
         lambda o, i: columns_of(o[replaying], i, "unchanged_undone", 4, after_replay=True) > 0
         and differs(o, i, replaying)),
        ("raising and zero-change columns undone and lowering ones kept, iteration 3 on",
         lambda o, i: all(columns_of(o[replaying], i, kind, 3) > 0
                          for kind in ("raised", "unchanged_undone", "lowered"))
         and columns_of(o[replaying], i, "unchanged_kept", 1, 2) > 0),
        ("corrected by the frozen engine, failed with the ECO at the reset defaults",
         lambda o, i: o[count + default].corrected[i] and not o[default].corrected[i]),
        ("heavier iteration 2 before an equal threshold fails at once",
         lambda o, i: not o[equal].corrected[i] and o[equal].iterations[i] == 2
         and o[equal].rollbacks[i] == 1),
        ("heavier last iteration 3 fails without replay",
         lambda o, i: not o[last].corrected[i] and o[last].iterations[i] == 3
         and o[last].rollbacks[i] == 1 and o[last].replays[i] == 0),
    ]
    words = [directed] + selected(code_encoder, 10, NEIGHBOUR, decodes, roles)
    return words, ZERO_CHANGE_CONFIGURATIONS


def slow_failure_words(code, code_encoder):
    """The stream with its slow failure, then a two-iteration spare."""
    def slow(o, i):
        return failed(o[0], i) and o[0].iterations[i] == 8 and o[0].rollbacks[i] == 0

    two = ("corrected in two iterations", two_iterations)
    after = SLOW_FAILURE_CODEWORDS - SLOW_FAILURE_POSITION - 1
    roles = ([two] * SLOW_FAILURE_POSITION
             + [("fails at iteration 8 with no heavier iteration", slow)]
             + [two] * after
             + [("corrected in two iterations, in place of the failure", two_iterations)])
    return selected(code_encoder, 11, WORKLOAD, views(code, DEFAULT_EIGHT_ITERATIONS), roles)


def case_slow_failure(code, code_encoder):
    words = slow_failure_words(code, code_encoder)
    return words[:SLOW_FAILURE_CODEWORDS], [DEFAULT_EIGHT_ITERATIONS]


def case_slow_failure_control(code, code_encoder):
    words = slow_failure_words(code, code_encoder)
    words[SLOW_FAILURE_POSITION] = words[SLOW_FAILURE_CODEWORDS]
    return words[:SLOW_FAILURE_CODEWORDS], [DEFAULT_EIGHT_ITERATIONS]


# Seed 13 is the first draw from 11 on with a failure that stalls ingress
# on the frozen design. The draws of seeds 11 and 12 hold failures too,
# but the slots absorb them.
def case_long_workload(code, code_encoder):
    indices = list(range(LONG_WORKLOAD_CODEWORDS))
    hard, reliable, _ = vectors.draw(code_encoder, 13, indices, WORKLOAD)
    words = [Word(hard[index], reliable[index], role="workload") for index in indices]
    return words, [DEFAULT]


# The run that holds the sustained rate (Centaurus-BFD Specification,
# section 5.6): 4,000 codewords of the workload channel as drawn, failures
# included. Its first 400 codewords are those of long_workload. At 37 MB
# it is written into the build folder by make rate-check, never into the
# repository.
def case_long_run(code, code_encoder):
    indices = list(range(LONG_RUN_CODEWORDS))
    hard, reliable, _ = vectors.draw(code_encoder, 13, indices, WORKLOAD)
    words = [Word(hard[index], reliable[index], role="workload") for index in indices]
    return words, [DEFAULT]


# Seed 46 is the first draw from 1 on with two failures within 13
# codewords that runs under 7.1 GB/s when each engine holds four
# codewords, as in release 3. The draw of seed 36 has such a pair too,
# but stalls ingress for only 86 cycles there and keeps 7.105 GB/s.
def case_low_error_workload(code, code_encoder):
    indices = list(range(LOW_ERROR_CODEWORDS))
    hard, reliable, _ = vectors.draw(code_encoder, 46, indices, LOW_ERROR)
    words = [Word(hard[index], reliable[index], role="low error workload") for index in indices]
    return words, [DEFAULT]


def case_two_failures(code, code_encoder):
    two = ("corrected in two iterations", two_iterations)
    slow = ("fails at iteration 6 with no heavier iteration", fails_at_six)
    roles = [slow if index in TWO_FAILURES_POSITIONS else two
             for index in range(TWO_FAILURES_CODEWORDS)]
    return selected(code_encoder, 14, WORKLOAD, views(code, DEFAULT), roles), [DEFAULT]


def case_failure_every_twelve(code, code_encoder):
    count = FAILURE_EVERY_TWELVE_CODEWORDS
    slow = ("fails at iteration 6 with no heavier iteration", fails_at_six)
    failures = selected(code_encoder, 15, WORKLOAD, views(code, DEFAULT),
                        [slow] * (count // FAILURE_PERIOD))
    hard, reliable, _ = vectors.draw(code_encoder, 15, list(range(count)), NOISELESS)
    words = []
    for index in range(count):
        if index % FAILURE_PERIOD == FAILURE_PERIOD - 1:
            words.append(failures[index // FAILURE_PERIOD])
        else:
            words.append(Word(hard[index], reliable[index], role="W0 = 0"))
    return words, [DEFAULT]


CASE_BUILDERS = [
    ("workload",             case_workload),
    ("failures",             case_failures),
    ("rollback",             case_rollback),
    ("config",               case_config),
    ("saturation",           case_saturation),
    ("zero",                 case_zero),
    ("framing",              case_framing),
    ("neighbour_undo",       case_neighbour_undo),
    ("zero_change",          case_zero_change),
    ("slow_failure",         case_slow_failure),
    ("slow_failure_control", case_slow_failure_control),
    ("long_workload",        case_long_workload),
    ("low_error_workload",   case_low_error_workload),
    ("two_failures",         case_two_failures),
    ("failure_every_twelve", case_failure_every_twelve),
]

# Cases written only on request (--case NAME --out FOLDER)
ON_REQUEST = {
    "long_run": case_long_run,
}

# Files of these cases open with a line that names their generator
GENERATED = "Generated by python3 model/generate.py%s, not edited by hand"
BANNER = {
    "zero_change":          GENERATED,
    "low_error_workload":   GENERATED,
    "two_failures":         GENERATED,
    "failure_every_twelve": GENERATED,
}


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
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", action="store_true",
                        help="expectations with the zero-change undo ECO")
    parser.add_argument("--case", choices=sorted(ON_REQUEST),
                        help="write only this case, which the repository does not hold")
    parser.add_argument("--out", help="folder of the case that --case names")
    arguments = parser.parse_args()
    if (arguments.case is None) != (arguments.out is None):
        parser.error("--case and --out go together")
    undo_zero_change_from = decoder.ECO_ZERO_CHANGE_FROM if arguments.eco else None

    # Codewords are chosen by the frozen engine's outcomes at DEFAULT, so
    # the ECO's cases hold the same words at the ECO's reset defaults
    reset_default = ECO_DEFAULT if arguments.eco else DEFAULT

    code = base_matrix.build()
    if arguments.case is not None:
        return write_on_request(arguments.case, arguments.out, code, reset_default,
                                undo_zero_change_from)
    with open(PACKAGE, "w") as handle:
        handle.write(code_package.render(*code, reset_default))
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
        configurations = [reset_default if configuration == DEFAULT else configuration
                          for configuration in configurations]
        banner = BANNER[name] % (" --eco" if arguments.eco else "") if name in BANNER else None
        summary = vectors.write_case(folder, words, configurations, code,
                                     undo_zero_change_from, banner)
        total += len(words)
        print("case %s: %d codewords, %d configurations"
              % (name, len(words), len(configurations)))
        if name == "workload":
            print_workload(code, words, configurations[0], undo_zero_change_from)
        elif name in ("long_workload", "low_error_workload", "two_failures",
                      "failure_every_twelve"):
            print_workload(code, words, configurations[0], undo_zero_change_from)
            print_failures(summary)
        else:
            for number, index, text, role in summary:
                print("  K%d #%d %s (%s)" % (number, index, text, role))
    print("total codewords", total)
    return 0


def write_on_request(name, folder, code, reset_default, undo_zero_change_from):
    words, configurations = ON_REQUEST[name](code, encoder.Encoder(code))
    configurations = [reset_default if configuration == DEFAULT else configuration
                      for configuration in configurations]
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    summary = vectors.write_case(folder, words, configurations, code, undo_zero_change_from)
    print("case %s: %d codewords, %d configurations, in %s"
          % (name, len(words), len(configurations), folder))
    print_workload(code, words, configurations[0], undo_zero_change_from)
    print_failures(summary)
    return 0


def print_workload(code, words, configuration, undo_zero_change_from):
    hard = np.stack([word.hard for word in words])
    reliable = np.stack([word.reliable for word in words])
    outcome = decoder.decode(code, hard, reliable, configuration,
                             undo_zero_change_from=undo_zero_change_from)
    window = slice(16, len(words))
    for label, part in (("all", slice(None)), ("window 16..%d" % (len(words) - 1), window)):
        print("  %-14s mean_iterations %.3f rollbacks_per_codeword %.3f failures %d"
              " mean_cycles %.1f"
              % (label, outcome.iterations[part].mean(), outcome.rollbacks[part].mean(),
                 int((~outcome.corrected[part]).sum()), outcome.cycles()[part].mean()))


def print_failures(summary):
    failures = [(index, text) for _, index, text, _ in summary if text.startswith("failed")]
    print("  failures %d" % len(failures))
    for index, text in failures:
        print("  #%d %s" % (index, text))


if __name__ == "__main__":
    sys.exit(main())
