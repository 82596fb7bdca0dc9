# ------------------------------------------------------------------
# decoder.py: bit-exact bit-flipping decoder of the engine
# ------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

from base_matrix import BLOCK_COLUMNS, CIRCULANT, DATA_COLUMNS
from encoder import TO_COLUMN, TO_ROW, syndrome

INIT_CYCLES      = 156
ITERATION_CYCLES = 158
REPLAY_CYCLES    = 144
UNDO_DISTANCE    = 5

# first iteration of the zero-change undo ECO
ECO_ZERO_CHANGE_FROM = 3

# columns with flips, by weight change and outcome
COLUMN_KINDS = ("raised", "lowered", "unchanged_undone", "unchanged_kept")

# status beat fields: name, least significant bit, width
STATUS_FIELDS = (
    ("corrected",   0,  1),
    ("iterations",  1,  4),
    ("rollbacks",   5,  4),
    ("w0_half",     9,  10),
    ("final_half",  19, 10),
    ("flipped",     29, 14),
    ("undone",      43, 12),
)
FLIPPED_LIMIT = (1 << 14) - 1


@dataclass
class Outcome:
    """Per-codeword results, each an array over the batch."""
    corrected:   np.ndarray
    iterations:  np.ndarray
    rollbacks:   np.ndarray
    replays:     np.ndarray
    w0:          np.ndarray
    final_w:     np.ndarray
    flipped:     np.ndarray
    undone:      np.ndarray
    decisions:   np.ndarray

    def cycles(self):
        return (INIT_CYCLES + ITERATION_CYCLES * self.iterations
                + REPLAY_CYCLES * self.replays)

    def status(self, index):
        """Status beat with sequence number and generation bits zero."""
        values = {
            "corrected":  int(self.corrected[index]),
            "iterations": int(self.iterations[index]),
            "rollbacks":  int(self.rollbacks[index]),
            "w0_half":    int(self.w0[index]) // 2,
            "final_half": int(self.final_w[index]) // 2,
            "flipped":    int(self.flipped[index]),
            "undone":     int(self.undone[index]),
        }
        beat = 0
        for name, low, width in STATUS_FIELDS:
            beat |= min(values[name], (1 << width) - 1) << low
        return beat


@dataclass
class IterationTrace:
    """Column kinds of one iteration for the codewords in active."""
    iteration:    int
    active:       np.ndarray
    after_replay: np.ndarray
    columns:      dict


# The model is an exact event order, not a cycle-by-cycle simulation.
# Column c is read in cycle t0 + c. Its flips land at the end of cycle
# t0 + c + 1 and an undo at the end of t0 + c + 4, so the read of column c
# sees the flips of columns up to c - 2 and the undos of columns up to
# c - 5. Flips are applied straight after the column is scored: column
# c + 1 shares no block row with column c, so its read cannot tell. An undo
# waits and is applied just before the read of column c + 5. Both are XORs,
# so an undo and another column's flips in one row and cycle need no order.
# Iteration end drains the pipeline before the recount, so every iteration
# starts from a settled syndrome.
def iteration_pass(code, state, active, threshold, weights, undo_distance,
                   zero_change_undo=False, columns=None):
    """One pass over the block columns for the codewords in active.

    zero_change_undo also undoes a column with at least one flip and a
    weight change of exactly zero, as the ECO does. A dict given as
    columns receives, per codeword, the number of columns of each kind
    in COLUMN_KINDS.
    """
    rows, shifts = code
    check_rows = state["syndrome"][active]
    decision = state["decision"][active]
    hard = state["hard"][active]
    weight = weights[active]
    count = len(active)

    committed = np.zeros(count, dtype=np.int64)
    undone = np.zeros(count, dtype=np.int64)
    pending = {}
    if columns is not None:
        for kind in COLUMN_KINDS:
            columns[kind] = np.zeros(count, dtype=np.int64)

    for column in range(BLOCK_COLUMNS + undo_distance):

        # undo lands before this read
        landing = column - undo_distance
        if landing in pending:
            mask = pending.pop(landing)
            for row, shift in zip(rows[landing], shifts[landing]):
                check_rows[:, row, :] ^= mask[:, TO_ROW[shift]]
        if column >= BLOCK_COLUMNS:
            continue

        # read and rotate
        column_rows = rows[column]
        column_shifts = shifts[column]
        unsatisfied = np.zeros((count, CIRCULANT), dtype=np.int16)
        for row, shift in zip(column_rows, column_shifts):
            unsatisfied += check_rows[:, row, TO_COLUMN[shift]]

        # score and flip
        disagree = decision[:, column, :] ^ hard[:, column, :]
        score = unsatisfied + disagree * weight[:, column, :]
        flip = (score > threshold).astype(np.uint8)
        for row, shift in zip(column_rows, column_shifts):
            check_rows[:, row, :] ^= flip[:, TO_ROW[shift]]

        # weight change against the syndrome as read
        flips = flip.sum(axis=1, dtype=np.int64)
        delta = 4 * flips - 2 * (unsatisfied * flip).sum(axis=1, dtype=np.int64)
        undo = delta > 0
        unchanged = (delta == 0) & (flips > 0)
        if zero_change_undo:
            undo |= unchanged
        if columns is not None:
            columns["raised"] += delta > 0
            columns["lowered"] += delta < 0
            columns["unchanged_undone"] += unchanged & undo
            columns["unchanged_kept"] += unchanged & ~undo

        # commit or undo
        if undo.any():
            pending[column] = flip * undo[:, None].astype(np.uint8)
        commit = flip * (~undo)[:, None].astype(np.uint8)
        decision[:, column, :] ^= commit
        committed += commit.sum(axis=1, dtype=np.int64)
        undone += undo

    state["syndrome"][active] = check_rows
    state["decision"][active] = decision
    return committed, undone


def decode(code, hard, reliable, configuration, undo_distance=UNDO_DISTANCE,
           undo_zero_change_from=None, trace=None):
    """Decode a batch of channel words (N, 144, 64) under one configuration.

    undo_distance other than 5 models an engine whose undo is seen earlier,
    used only to find codewords where the pipeline's undo timing matters.
    undo_zero_change_from is None for the frozen engine, or the first
    iteration (ECO_ZERO_CHANGE_FROM for the ECO) from which a column with
    flips and a weight change of zero is undone. A list given as trace
    receives one IterationTrace per iteration.
    """
    count = hard.shape[0]
    hard = hard.astype(np.uint8)
    weights = np.where(reliable.astype(bool), configuration.weight_reliable,
                       configuration.weight_unreliable).astype(np.int16)

    # init pass
    state = {
        "hard":     hard,
        "decision": hard.copy(),
        "syndrome": syndrome(code, hard),
    }
    w0 = state["syndrome"].sum(axis=(1, 2), dtype=np.int64)

    corrected = w0 == 0
    iterations = np.zeros(count, dtype=np.int64)
    rollbacks = np.zeros(count, dtype=np.int64)
    replays = np.zeros(count, dtype=np.int64)
    final_w = np.zeros(count, dtype=np.int64)
    flipped = np.zeros(count, dtype=np.int64)
    undone = np.zeros(count, dtype=np.int64)
    w_start = w0.copy()
    running = ~corrected
    after_replay = np.zeros(count, dtype=bool)

    for iteration in range(1, configuration.max_iterations + 1):
        active = np.flatnonzero(running)
        if active.size == 0:
            break
        saved_syndrome = state["syndrome"][active].copy()
        saved_decision = state["decision"][active].copy()

        # An iteration after a replay keeps its own number, so it takes
        # the zero-change undo when that number is high enough.
        zero_change_undo = (undo_zero_change_from is not None
                            and iteration >= undo_zero_change_from)
        columns = {} if trace is not None else None
        committed, column_undos = iteration_pass(
            code, state, active, configuration.threshold(iteration), weights, undo_distance,
            zero_change_undo, columns)
        weight = state["syndrome"][active].sum(axis=(1, 2), dtype=np.int64)
        iterations[active] = iteration
        undone[active] += column_undos
        final_w[active] = weight

        # iteration end
        last = iteration == configuration.max_iterations
        same_next = configuration.threshold(iteration + 1) == configuration.threshold(iteration)
        heavier = weight > w_start[active]
        rollbacks[active] += heavier
        fail_now = heavier & ((rollbacks[active] >= 2) | last | same_next)
        replay = heavier & ~fail_now
        keep = ~replay

        flipped[active[keep]] += committed[keep]
        done = (weight == 0) | fail_now | (keep & last)
        corrected[active[weight == 0]] = True
        w_start[active[keep]] = weight[keep]

        # rollback replay
        replayed = active[replay]
        state["syndrome"][replayed] = saved_syndrome[replay]
        state["decision"][replayed] = saved_decision[replay]
        replays[replayed] += 1

        running[active[done]] = False
        if trace is not None:
            trace.append(IterationTrace(iteration, active, after_replay[active].copy(), columns))
        after_replay[active] = replay

    return Outcome(corrected=corrected, iterations=iterations, rollbacks=rollbacks,
                   replays=replays, w0=w0, final_w=final_w, flipped=flipped,
                   undone=undone, decisions=state["decision"][:, :DATA_COLUMNS, :])
