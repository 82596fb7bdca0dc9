# ------------------------------------------------------------------
# figures.py: workload figures of the reset defaults
# ------------------------------------------------------------------

import argparse
import os
import sys

# One BLAS thread: the products are small and the machine is shared.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import base_matrix
import decoder
import encoder
import vectors
from channel import WORKLOAD
from dataclasses import replace

from configuration import DEFAULT, ECO_DEFAULT

FIGURES_SEED = 100
BATCH        = 500


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--codewords", type=int, default=10000)
    parser.add_argument("--eco", action="store_true",
                        help="decode with the zero-change undo ECO at its reset defaults")
    parser.add_argument("--max-iterations", type=int,
                        help="MAX_ITERATIONS in place of the reset default")
    arguments = parser.parse_args()
    undo_zero_change_from = decoder.ECO_ZERO_CHANGE_FROM if arguments.eco else None
    defaults = ECO_DEFAULT if arguments.eco else DEFAULT
    if arguments.max_iterations is not None:
        defaults = replace(defaults, max_iterations=arguments.max_iterations)

    code = base_matrix.build()
    code_encoder = encoder.Encoder(code)
    columns = {"iterations": [], "rollbacks": [], "replays": [], "corrected": [], "cycles": [],
               "undone": []}
    for start in range(0, arguments.codewords, BATCH):
        indices = range(start, min(start + BATCH, arguments.codewords))
        hard, reliable, _ = vectors.draw(code_encoder, FIGURES_SEED, indices, WORKLOAD)
        outcome = decoder.decode(code, hard, reliable, defaults,
                                 undo_zero_change_from=undo_zero_change_from)
        columns["iterations"].append(outcome.iterations)
        columns["rollbacks"].append(outcome.rollbacks)
        columns["replays"].append(outcome.replays)
        columns["corrected"].append(outcome.corrected)
        columns["cycles"].append(outcome.cycles())
        columns["undone"].append(outcome.undone)
    result = {name: np.concatenate(parts) for name, parts in columns.items()}

    thresholds, weights, maximum = defaults.register_values()
    histogram = np.bincount(result["iterations"], minlength=defaults.max_iterations + 1)
    print("channel        error rate %.4f, unreliable if error %.2f, if correct %.2f"
          % (WORKLOAD.error_rate, WORKLOAD.unreliable_if_error, WORKLOAD.unreliable_if_correct))
    print("defaults       THRESHOLDS %08x WEIGHTS %08x MAX_ITERATIONS %08x"
          % (thresholds, weights, maximum))
    print("codewords      %d" % arguments.codewords)
    if arguments.eco:
        print("eco            zero-change undo from iteration %d" % undo_zero_change_from)
    print("mean_iterations          %.3f" % result["iterations"].mean())
    print("rollbacks_per_codeword   %.4f" % result["rollbacks"].mean())
    print("replays_per_codeword     %.4f" % result["replays"].mean())
    print("failure_rate             %.4f" % (1.0 - result["corrected"].mean()))
    print("mean_engine_cycles       %.1f" % result["cycles"].mean())
    print("undone_per_codeword      %.2f" % result["undone"].mean())
    print("iteration histogram      %s" % " ".join(str(count) for count in histogram))
    return 0


if __name__ == "__main__":
    sys.exit(main())
