# ------------------------------------------------------------------
# base_matrix.py: quasi-cyclic base matrix construction and checks
# ------------------------------------------------------------------

import random
from collections import deque

import numpy as np

CIRCULANT     = 64
BLOCK_ROWS    = 16
BLOCK_COLUMNS = 144
COLUMN_WEIGHT = 4
DATA_COLUMNS  = 128
ROW_WEIGHT    = BLOCK_COLUMNS * COLUMN_WEIGHT // BLOCK_ROWS

MATRIX_SEED   = 20250


# ------------------------------------------------------------------
# Construction
# ------------------------------------------------------------------

def _choose_rows(generator):
    """Row sets per column: neighbours disjoint, rows and row pairs balanced."""
    remaining = [ROW_WEIGHT] * BLOCK_ROWS
    pair_use = np.zeros((BLOCK_ROWS, BLOCK_ROWS), dtype=int)
    columns = []
    for column in range(BLOCK_COLUMNS):
        blocked = set(columns[-1]) if columns else set()
        if column == BLOCK_COLUMNS - 1:
            blocked |= set(columns[0])
        chosen = []
        for _ in range(COLUMN_WEIGHT):
            best = None
            for row in range(BLOCK_ROWS):
                if row in blocked or row in chosen or remaining[row] == 0:
                    continue
                score = (4.0 * remaining[row]
                         - 3.0 * sum(pair_use[row][other] for other in chosen)
                         + generator.random() * 3.0)
                if best is None or score > best[0]:
                    best = (score, row)
            if best is None:
                return None
            chosen.append(best[1])
        chosen.sort()
        for row in chosen:
            remaining[row] -= 1
        for first in chosen:
            for second in chosen:
                if first != second:
                    pair_use[first][second] += 1
        columns.append(chosen)
    return columns


def _choose_shifts(rows, columns, used, generator):
    """Shifts with distinct differences per row pair, so no 4-cycle."""
    used = {key: set(values) for key, values in used.items()}
    shifts = {}
    for column in columns:
        column_rows = rows[column]
        column_shifts = []
        for slot, row in enumerate(column_rows):
            options = []
            for shift in range(CIRCULANT):
                ok = True
                for earlier in range(slot):
                    key = (column_rows[earlier], row)
                    difference = (column_shifts[earlier] - shift) % CIRCULANT
                    if difference in used.get(key, ()):
                        ok = False
                        break
                if ok:
                    options.append(shift)
            if not options:
                return None, used
            column_shifts.append(generator.choice(options))
        for first in range(COLUMN_WEIGHT):
            for second in range(first + 1, COLUMN_WEIGHT):
                key = (column_rows[first], column_rows[second])
                difference = (column_shifts[first] - column_shifts[second]) % CIRCULANT
                used.setdefault(key, set()).add(difference)
        shifts[column] = column_shifts
    return shifts, used


def build(seed=MATRIX_SEED):
    """Return (rows, shifts), each a list of 144 lists of four entries.

    A parity pattern of binary rank below 15 caps the parity part below
    rank 1,023 whatever the shifts, so such row sets are dropped at once.
    The parity columns get their shifts first, retried until the parity
    part reaches rank 1,023, and the data columns then fill in around them.
    """
    generator = random.Random(seed)
    parity_columns = range(DATA_COLUMNS, BLOCK_COLUMNS)
    while True:
        rows = _choose_rows(generator)
        if rows is None or pattern_rank(rows) != BLOCK_ROWS - 1:
            continue
        for _ in range(256):
            parity, used = _choose_shifts(rows, parity_columns, {}, generator)
            if parity is None:
                continue
            trial = [parity.get(column, [0] * COLUMN_WEIGHT) for column in range(BLOCK_COLUMNS)]
            if parity_rank(rows, trial) != BLOCK_ROWS * CIRCULANT - 1:
                continue
            data, _ = _choose_shifts(rows, range(DATA_COLUMNS), used, generator)
            if data is None:
                continue
            shifts = [data[column] if column < DATA_COLUMNS else parity[column]
                      for column in range(BLOCK_COLUMNS)]
            if not check_rules(rows, shifts):
                return rows, shifts


# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

def check_rules(rows, shifts):
    """Return a list of rule violations, empty when the matrix is legal."""
    faults = []

    # shape
    if len(rows) != BLOCK_COLUMNS or len(shifts) != BLOCK_COLUMNS:
        return ["matrix does not have %d block columns" % BLOCK_COLUMNS]
    for column in range(BLOCK_COLUMNS):
        column_rows = rows[column]
        if len(column_rows) != COLUMN_WEIGHT or len(shifts[column]) != COLUMN_WEIGHT:
            faults.append("column %d does not have weight %d" % (column, COLUMN_WEIGHT))
            continue
        if list(column_rows) != sorted(set(column_rows)):
            faults.append("column %d rows are not distinct and ascending" % column)
        if not all(0 <= row < BLOCK_ROWS for row in column_rows):
            faults.append("column %d has a row out of range" % column)
        if not all(0 <= shift < CIRCULANT for shift in shifts[column]):
            faults.append("column %d has a shift out of range" % column)
    if faults:
        return faults

    # rule 1: no 4-cycles
    differences = {}
    for column in range(BLOCK_COLUMNS):
        for first in range(COLUMN_WEIGHT):
            for second in range(first + 1, COLUMN_WEIGHT):
                key = (rows[column][first], rows[column][second])
                difference = (shifts[column][first] - shifts[column][second]) % CIRCULANT
                if difference in differences.setdefault(key, {}):
                    faults.append("rule 1: columns %d and %d form a 4-cycle on rows %d and %d"
                                  % (differences[key][difference], column, key[0], key[1]))
                differences[key][difference] = column

    # rule 2: neighbours share no row
    for column in range(BLOCK_COLUMNS):
        following = (column + 1) % BLOCK_COLUMNS
        shared = set(rows[column]) & set(rows[following])
        if shared:
            faults.append("rule 2: columns %d and %d share rows %s"
                          % (column, following, sorted(shared)))

    # rule 3: row weight and connectivity
    counts = [0] * BLOCK_ROWS
    for column_rows in rows:
        for row in column_rows:
            counts[row] += 1
    for row in range(BLOCK_ROWS):
        if counts[row] != ROW_WEIGHT:
            faults.append("rule 3: row %d holds %d circulants" % (row, counts[row]))
    if not tanner_connected(rows, shifts):
        faults.append("rule 3: Tanner graph is not connected")
    return faults


def tanner_connected(rows, shifts):
    bits = BLOCK_COLUMNS * CIRCULANT
    checks = BLOCK_ROWS * CIRCULANT
    adjacency = [[] for _ in range(bits + checks)]
    for column in range(BLOCK_COLUMNS):
        for row, shift in zip(rows[column], shifts[column]):
            for check in range(CIRCULANT):
                bit = column * CIRCULANT + (check + shift) % CIRCULANT
                node = bits + row * CIRCULANT + check
                adjacency[bit].append(node)
                adjacency[node].append(bit)
    seen = [False] * (bits + checks)
    seen[0] = True
    queue = deque([0])
    reached = 1
    while queue:
        node = queue.popleft()
        for other in adjacency[node]:
            if not seen[other]:
                seen[other] = True
                reached += 1
                queue.append(other)
    return reached == bits + checks


# ------------------------------------------------------------------
# Parity part over GF(2)
# ------------------------------------------------------------------

def parity_rows(rows, shifts):
    """Parity part of H as 1,024 Python integers, bit 64*(c-128)+j per row."""
    lines = [0] * (BLOCK_ROWS * CIRCULANT)
    for column in range(DATA_COLUMNS, BLOCK_COLUMNS):
        base = (column - DATA_COLUMNS) * CIRCULANT
        for row, shift in zip(rows[column], shifts[column]):
            for check in range(CIRCULANT):
                lines[row * CIRCULANT + check] |= 1 << (base + (check + shift) % CIRCULANT)
    return lines


def gf2_rank(lines):
    pivots = {}
    rank = 0
    for line in lines:
        while line:
            top = line.bit_length() - 1
            if top in pivots:
                line ^= pivots[top]
            else:
                pivots[top] = line
                rank += 1
                break
    return rank


def pattern_rank(rows):
    lines = [0] * BLOCK_ROWS
    for column in range(DATA_COLUMNS, BLOCK_COLUMNS):
        for row in rows[column]:
            lines[row] |= 1 << (column - DATA_COLUMNS)
    return gf2_rank(lines)


def parity_rank(rows, shifts):
    return gf2_rank(parity_rows(rows, shifts))
