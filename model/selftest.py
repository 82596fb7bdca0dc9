# ------------------------------------------------------------------
# selftest.py: checks of the code package, encoder and decoder
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

# One BLAS thread: the products are small and the machine is shared.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import base_matrix
import code_package
import decoder
import encoder
import vectors
from base_matrix import BLOCK_COLUMNS, BLOCK_ROWS, CIRCULANT, DATA_COLUMNS
from channel import Channel
from configuration import ALTERNATE, DEFAULT, Configuration
from vectors import checks_of, unsatisfied_counts, zero_change_word

ROOT          = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE       = os.path.join(ROOT, "rtl", "common", "bfd_code_pkg.sv")
FIELD_PACKAGE = os.path.join(ROOT, "rtl", "common", "bfd_pkg.sv")

# status field names in the RTL package: position, width
RTL_FIELDS = {
    "corrected":  ("STATUS_RESULT_BIT",     None),
    "iterations": ("STATUS_ITERATIONS_LSB", "ITERATION_WIDTH"),
    "rollbacks":  ("STATUS_ROLLBACKS_LSB",  "ROLLBACK_WIDTH"),
    "w0_half":    ("STATUS_W0_LSB",         "HALF_WEIGHT_WIDTH"),
    "final_half": ("STATUS_FINAL_W_LSB",    "HALF_WEIGHT_WIDTH"),
    "flipped":    ("STATUS_FLIPPED_LSB",    "FLIPPED_WIDTH"),
    "undone":     ("STATUS_UNDONE_LSB",     "UNDONE_WIDTH"),
}


# ------------------------------------------------------------------
# Cycle-by-cycle pass
# ------------------------------------------------------------------

def cycle_pass(code, hard, reliable, decision, syndrome, threshold, configuration,
               zero_change_undo=False):
    """One iteration of one codeword, cycle by cycle with scheduled writes.

    Column c is read in cycle c. Its flips are written at the end of cycle
    c + 1 and its undo at the end of cycle c + 4, and a read sees every write
    made at the end of an earlier cycle.
    """
    rows, shifts = code
    syndrome = [[int(bit) for bit in line] for line in syndrome]
    decision = decision.copy()
    writes = defaultdict(list)
    committed = 0
    undone = 0
    for cycle in range(BLOCK_COLUMNS + 5):
        column = cycle
        if column < BLOCK_COLUMNS:

            # read and score
            unsatisfied = [0] * CIRCULANT
            for row, shift in zip(rows[column], shifts[column]):
                for lane in range(CIRCULANT):
                    unsatisfied[lane] += syndrome[row][(lane - shift) % CIRCULANT]
            flip = []
            for lane in range(CIRCULANT):
                score = unsatisfied[lane]
                if decision[column][lane] != hard[column][lane]:
                    score += (configuration.weight_reliable if reliable[column][lane]
                              else configuration.weight_unreliable)
                flip.append(1 if score > threshold else 0)
            writes[cycle + 1].append((column, flip))

            # weight change, commit or undo
            delta = sum(4 - 2 * unsatisfied[lane] for lane in range(CIRCULANT) if flip[lane])
            if delta > 0 or (zero_change_undo and delta == 0 and any(flip)):
                writes[cycle + 4].append((column, flip))
                undone += 1
            else:
                for lane in range(CIRCULANT):
                    decision[column][lane] ^= flip[lane]
                committed += sum(flip)

        # syndrome writes at the end of the cycle
        for written, mask in writes.pop(cycle, []):
            for row, shift in zip(rows[written], shifts[written]):
                for check in range(CIRCULANT):
                    syndrome[row][check] ^= mask[(check + shift) % CIRCULANT]
    return np.array(syndrome, dtype=np.uint8), decision, committed, undone


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, faults):
        if faults:
            self.failed += 1
            print("FAIL %s" % name)
            for fault in faults[:10]:
                print("     %s" % fault)
            if len(faults) > 10:
                print("     and %d more" % (len(faults) - 10))
        else:
            self.passed += 1
            print("PASS %s" % name)


def check_package(checks, path):
    with open(path) as handle:
        rows, shifts, defaults = code_package.parse(handle.read())
    checks.report("package rules 1 to 3", base_matrix.check_rules(rows, shifts))
    rank = base_matrix.parity_rank(rows, shifts)
    checks.report("parity part rank 1023",
                  [] if rank == BLOCK_ROWS * CIRCULANT - 1 else ["rank is %d" % rank])

    expected_code = base_matrix.build()
    thresholds, weights, maximum = DEFAULT.register_values()
    faults = []
    if (rows, shifts) != tuple(expected_code):
        faults.append("matrix differs from the generator's")
    if defaults["thresholds"] != thresholds:
        faults.append("DEFAULT_THRESHOLDS differs from the model's")
    if defaults["weight_reliable"] != DEFAULT.weight_reliable:
        faults.append("DEFAULT_WEIGHT_RELIABLE differs from the model's")
    if defaults["weight_unreliable"] != DEFAULT.weight_unreliable:
        faults.append("DEFAULT_WEIGHT_UNRELIABLE differs from the model's")
    if defaults["max_iterations"] != maximum:
        faults.append("DEFAULT_MAX_ITERATIONS differs from the model's")
    checks.report("package matches the generator", faults)


def check_status_fields(checks):
    with open(FIELD_PACKAGE) as handle:
        text = handle.read()

    def value(name):
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        return int(match.group(1)) if match else None

    faults = []
    for name, low, width in decoder.STATUS_FIELDS:
        position_name, width_name = RTL_FIELDS[name]
        if value(position_name) != low:
            faults.append("%s is %s, the model has %d" % (position_name, value(position_name), low))
        if width_name is not None and value(width_name) != width:
            faults.append("%s is %s, the model has %d" % (width_name, value(width_name), width))
    checks.report("status fields match the RTL package", faults)


def check_encoder(checks, code, code_encoder):
    generator = np.random.default_rng(31)
    data = generator.integers(0, 2, (64, DATA_COLUMNS, CIRCULANT), dtype=np.uint8)
    words = code_encoder.encode(data)
    faults = []
    if encoder.syndrome(code, words).any():
        faults.append("an encoded codeword has a nonzero syndrome")
    if (words[:, :DATA_COLUMNS] != data).any():
        faults.append("data columns are not systematic")
    fixed = DATA_COLUMNS * CIRCULANT + code_encoder.fixed_bit
    if words.reshape(len(words), -1)[:, fixed].any():
        faults.append("the fixed parity bit is not zero")
    checks.report("encoded codewords have zero syndrome", faults)


def check_light_errors(checks, code, code_encoder):
    generator = np.random.default_rng(32)
    count = 120
    data = generator.integers(0, 2, (count, DATA_COLUMNS, CIRCULANT), dtype=np.uint8)
    words = code_encoder.encode(data)
    hard = words.reshape(count, -1).copy()
    for index in range(count):
        errors = 1 + index % 6
        hard[index, generator.choice(hard.shape[1], errors, replace=False)] ^= 1
    hard = hard.reshape(words.shape)
    reliable = generator.integers(0, 2, words.shape, dtype=np.uint8)
    outcome = decoder.decode(code, hard, reliable, DEFAULT)
    faults = ["codeword %d with %d errors is not corrected" % (index, 1 + index % 6)
              for index in range(count)
              if not outcome.corrected[index]
              or (outcome.decisions[index] != words[index, :DATA_COLUMNS]).any()]
    checks.report("decoder corrects one to six errors", faults)


def check_cycle_model(checks, code, code_encoder, name, configuration,
                      undo_zero_change_from=None):
    """Event-order passes against the cycle-by-cycle pass, iteration by iteration."""
    channel = Channel(error_rate=0.004, unreliable_if_error=0.8, unreliable_if_correct=0.05)
    hard, reliable, _ = vectors.draw(code_encoder, 33, range(6), channel)
    weights = np.where(reliable.astype(bool), configuration.weight_reliable,
                       configuration.weight_unreliable).astype(np.int16)
    state = {"hard": hard, "decision": hard.copy(), "syndrome": encoder.syndrome(code, hard)}
    faults = []
    undos = 0
    for iteration in range(1, configuration.max_iterations + 1):
        threshold = configuration.threshold(iteration)
        zero_change_undo = (undo_zero_change_from is not None
                            and iteration >= undo_zero_change_from)
        before_syndrome = state["syndrome"].copy()
        before_decision = state["decision"].copy()
        active = np.arange(len(hard))
        committed, undone = decoder.iteration_pass(code, state, active, threshold, weights,
                                                   decoder.UNDO_DISTANCE, zero_change_undo)
        undos += int(undone.sum())
        for index in active:
            syndrome, decision, cycle_committed, cycle_undone = cycle_pass(
                code, hard[index], reliable[index], before_decision[index],
                before_syndrome[index], threshold, configuration, zero_change_undo)
            if ((syndrome != state["syndrome"][index]).any()
                    or (decision != state["decision"][index]).any()
                    or cycle_committed != committed[index] or cycle_undone != undone[index]):
                faults.append("codeword %d iteration %d differs" % (index, iteration))
    if undos == 0:
        faults.append("no column was undone, so the comparison proves little")
    checks.report("event order matches the cycle-by-cycle pass, %s (%d undone columns)"
                  % (name, undos), faults)


# ------------------------------------------------------------------
# Zero-change undo ECO
# ------------------------------------------------------------------

# Weights of zero make the score the unsatisfied count, so threshold 1
# flips every bit with two or more unsatisfied checks and threshold 4
# flips nothing.
PLAIN = dict(weight_reliable=0, weight_unreliable=0)


def check_zero_change_columns(checks, code):
    """One pass with a zero-change, a lowering, a raising and no-flip columns."""
    zero_column, lower_column, raise_column = 10, 40, 70
    syndrome = np.zeros((BLOCK_ROWS, CIRCULANT), dtype=np.uint8)
    for row, check in checks_of(code, zero_column, 0)[:2]:
        syndrome[row, check] = 1
    for row, check in checks_of(code, lower_column, 0)[:3]:
        syndrome[row, check] = 1
    hard = np.zeros((1, BLOCK_COLUMNS, CIRCULANT), dtype=np.uint8)
    decision = hard.copy()
    decision[0, raise_column, 0] = 1
    weights = np.zeros((1, BLOCK_COLUMNS, CIRCULANT), dtype=np.int16)
    weights[0, raise_column, 0] = 2

    faults = []
    counts = unsatisfied_counts(code, syndrome)
    if counts[zero_column, 0] != 2 or counts[lower_column, 0] != 3 or (counts >= 2).sum() != 2:
        faults.append("set-up: the bits do not have the planned unsatisfied counts")

    # column: (delta, undone with the rule off, undone with it on)
    expected = {zero_column: (0, False, True), lower_column: (-2, False, False),
                raise_column: (4, True, True)}
    for zero_change_undo in (False, True):
        state = {"hard": hard, "decision": decision.copy(), "syndrome": syndrome[None].copy()}
        committed, undone = decoder.iteration_pass(code, state, np.arange(1), 1, weights,
                                                   decoder.UNDO_DISTANCE, zero_change_undo)
        changed = state["decision"][0] ^ decision[0]
        kept = {column for column in range(BLOCK_COLUMNS) if changed[column].any()}
        want_undone = {column for column, value in expected.items() if value[1 + zero_change_undo]}
        want_kept = set(expected) - want_undone
        rule = "on" if zero_change_undo else "off"
        if kept != want_kept:
            faults.append("rule %s: committed columns %s, expected %s"
                          % (rule, sorted(kept), sorted(want_kept)))
        if int(undone[0]) != len(want_undone):
            faults.append("rule %s: %d undone columns, expected %d (%s)"
                          % (rule, undone[0], len(want_undone), sorted(want_undone)))
        if int(committed[0]) != int(changed.sum()):
            faults.append("rule %s: committed count %d, decisions changed %d"
                          % (rule, committed[0], changed.sum()))
        image = encoder.syndrome(code, changed[None])[0]
        if (state["syndrome"][0] != syndrome ^ image).any():
            faults.append("rule %s: the syndrome moved by more than the committed flips" % rule)
    checks.report("zero-change, lowering, raising and no-flip columns in one pass", faults)


def check_zero_change_iterations(checks, code):
    """The zero-change bit flips first in iteration s, for s = 1 to 5.

    Without the rule x is committed, a and b lower the weight to 4 and x
    flips back in iteration s + 1. With it, x is undone from iteration 3
    on and a and b correct the word in iteration s.
    """
    hard, column_x = zero_change_word(code)
    reliable = np.zeros_like(hard)
    faults = []
    for start in range(1, 6):
        configuration = Configuration(thresholds=tuple(4 if index + 1 < start else 1
                                                       for index in range(8)),
                                      max_iterations=8, **PLAIN)
        for undo_from in (None, decoder.ECO_ZERO_CHANGE_FROM):
            outcome = decoder.decode(code, hard, reliable, configuration,
                                     undo_zero_change_from=undo_from)
            undone_by_rule = undo_from is not None and start >= undo_from
            want = (start, 1, 2) if undone_by_rule else (start + 1, 0, 4)
            seen = (int(outcome.iterations[0]), int(outcome.undone[0]), int(outcome.flipped[0]))
            if not outcome.corrected[0] or seen != want:
                faults.append("first flips in iteration %d, rule %s: corrected %d, "
                              "(iterations, undone, flipped) %s, expected %s"
                              % (start, "off" if undo_from is None else "on",
                                 outcome.corrected[0], seen, want))
    checks.report("zero-change column kept in iterations 1 and 2, undone from 3 (column %d)"
                  % column_x, faults)


def stepped_decode(code, hard, reliable, configuration, undo_zero_change_from):
    """One codeword through the iteration-end rules, replaying by the flip log.

    Returns the outcome fields, the decisions and, for every replay, its
    iteration and whether the rule changed the iteration after it.
    """
    weights = np.where(reliable.astype(bool), configuration.weight_reliable,
                       configuration.weight_unreliable).astype(np.int16)[None]
    state = {"hard": hard[None], "decision": hard[None].copy(),
             "syndrome": encoder.syndrome(code, hard[None])}
    weight = w_start = int(state["syndrome"].sum())
    rollbacks = replays = flipped = undone = iteration = 0
    events = []
    corrected = weight == 0
    replayed_last = False
    while not corrected and iteration < configuration.max_iterations:
        iteration += 1
        zero_change_undo = (undo_zero_change_from is not None
                            and iteration >= undo_zero_change_from)
        if replayed_last and zero_change_undo:
            other = {name: value.copy() for name, value in state.items()}
            decoder.iteration_pass(code, other, np.arange(1), configuration.threshold(iteration),
                                   weights, decoder.UNDO_DISTANCE, False)
        before = state["decision"].copy()
        committed, undos = decoder.iteration_pass(code, state, np.arange(1),
                                                  configuration.threshold(iteration), weights,
                                                  decoder.UNDO_DISTANCE, zero_change_undo)
        if replayed_last:
            events.append((iteration - 1, zero_change_undo
                           and (other["decision"] != state["decision"]).any()))
        replayed_last = False
        undone += int(undos[0])
        weight = int(state["syndrome"].sum())
        if weight == 0:
            corrected = True
            flipped += int(committed[0])
        elif weight > w_start:
            rollbacks += 1
            repeated = configuration.threshold(iteration + 1) == configuration.threshold(iteration)
            if rollbacks == 2 or iteration == configuration.max_iterations or repeated:
                flipped += int(committed[0])
                break
            log = state["decision"] ^ before
            state["decision"] ^= log
            state["syndrome"] ^= encoder.syndrome(code, log)
            replays += 1
            replayed_last = True
        else:
            flipped += int(committed[0])
            w_start = weight
    fields = (corrected, iteration, rollbacks, replays, weight, flipped, undone)
    return fields, state["decision"][0, :DATA_COLUMNS], events


def check_zero_change_replay(checks, code, code_encoder):
    """The batch decoder against a codeword-by-codeword stepping with log replay.

    The thresholds alternate between 1 and 2 from iteration 2 on, so heavier
    iterations are replayed in iteration 2, before the rule starts, and later
    under it, and the iterations after them take the rule by their own number.
    """
    configuration = Configuration(thresholds=(3, 1, 2, 1, 2, 1, 2, 1), weight_reliable=3,
                                  weight_unreliable=0, max_iterations=8)
    channel = Channel(error_rate=0.004, unreliable_if_error=0.8, unreliable_if_correct=0.05)
    hard, reliable, _ = vectors.draw(code_encoder, 34, range(40), channel)
    outcome = decoder.decode(code, hard, reliable, configuration,
                             undo_zero_change_from=decoder.ECO_ZERO_CHANGE_FROM)
    faults = []
    events = []
    for index in range(len(hard)):
        fields, decisions, replays = stepped_decode(
            code, hard[index], reliable[index], configuration, decoder.ECO_ZERO_CHANGE_FROM)
        batch = (bool(outcome.corrected[index]), int(outcome.iterations[index]),
                 int(outcome.rollbacks[index]), int(outcome.replays[index]),
                 int(outcome.final_w[index]), int(outcome.flipped[index]),
                 int(outcome.undone[index]))
        if batch != fields or (outcome.decisions[index] != decisions).any():
            faults.append("codeword %d: decoder %s, stepping %s" % (index, batch, fields))
        events += replays
    before = sum(1 for iteration, changed in events if changed and iteration < 3)
    under = sum(1 for iteration, changed in events if changed and iteration >= 3)
    if before == 0 or under == 0:
        faults.append("a replay before or under the rule with a later iteration changed by "
                      "the rule is missing, so the comparison proves little")
    checks.report("rule across rollbacks and replays (%d replays, the next iteration changed "
                  "by the rule after %d in iteration 2 and %d from iteration 3)"
                  % (len(events), before, under), faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default=PACKAGE,
                        help="code package to check (default: the repository's)")
    arguments = parser.parse_args()

    checks = Checks()
    check_package(checks, arguments.package)
    check_status_fields(checks)
    code = base_matrix.build()
    code_encoder = encoder.Encoder(code)
    check_encoder(checks, code, code_encoder)
    check_light_errors(checks, code, code_encoder)
    check_cycle_model(checks, code, code_encoder, "default", DEFAULT)
    check_cycle_model(checks, code, code_encoder, "alternate", ALTERNATE)
    check_cycle_model(checks, code, code_encoder, "alternate with the ECO", ALTERNATE,
                      decoder.ECO_ZERO_CHANGE_FROM)
    check_zero_change_columns(checks, code)
    check_zero_change_iterations(checks, code)
    check_zero_change_replay(checks, code, code_encoder)
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
