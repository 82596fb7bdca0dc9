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
from configuration import ALTERNATE, DEFAULT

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

def cycle_pass(code, hard, reliable, decision, syndrome, threshold, configuration):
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
            if delta > 0:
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


def check_cycle_model(checks, code, code_encoder, name, configuration):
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
        before_syndrome = state["syndrome"].copy()
        before_decision = state["decision"].copy()
        active = np.arange(len(hard))
        committed, undone = decoder.iteration_pass(code, state, active, threshold, weights,
                                                   decoder.UNDO_DISTANCE)
        undos += int(undone.sum())
        for index in active:
            syndrome, decision, cycle_committed, cycle_undone = cycle_pass(
                code, hard[index], reliable[index], before_decision[index],
                before_syndrome[index], threshold, configuration)
            if ((syndrome != state["syndrome"][index]).any()
                    or (decision != state["decision"][index]).any()
                    or cycle_committed != committed[index] or cycle_undone != undone[index]):
                faults.append("codeword %d iteration %d differs" % (index, iteration))
    if undos == 0:
        faults.append("no column was undone, so the comparison proves little")
    checks.report("event order matches the cycle-by-cycle pass, %s (%d undone columns)"
                  % (name, undos), faults)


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
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
