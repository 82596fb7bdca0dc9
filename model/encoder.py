# ------------------------------------------------------------------
# encoder.py: syndrome and systematic encoder of the code
# ------------------------------------------------------------------

import numpy as np

from base_matrix import (BLOCK_COLUMNS, BLOCK_ROWS, CIRCULANT, DATA_COLUMNS,
                         parity_rows)

PARITY_BITS = (BLOCK_COLUMNS - DATA_COLUMNS) * CIRCULANT
CHECKS      = BLOCK_ROWS * CIRCULANT

# Gather index per shift: row view to column order and back.
LANES        = np.arange(CIRCULANT)
TO_COLUMN    = np.array([(LANES - shift) % CIRCULANT for shift in range(CIRCULANT)])
TO_ROW       = np.array([(LANES + shift) % CIRCULANT for shift in range(CIRCULANT)])


def syndrome(code, bits):
    """Syndrome rows (N, 16, 64) of words given as (N, 144, 64) bits."""
    rows, shifts = code
    result = np.zeros((bits.shape[0], BLOCK_ROWS, CIRCULANT), dtype=np.uint8)
    for column in range(BLOCK_COLUMNS):
        for row, shift in zip(rows[column], shifts[column]):
            result[:, row, :] ^= bits[:, column, TO_ROW[shift]]
    return result


class Encoder:
    """Solves the parity part with one parity bit held at zero.

    The parity part has rank 1,023, so its solutions form pairs. The bit
    held at zero is the first parity bit in the support of the null vector,
    which makes the solution unique.
    """

    def __init__(self, code):
        self.code = code
        rows, shifts = code
        lines = parity_rows(rows, shifts)

        # null vector of the parity part
        self.fixed_bit = self._null_support(lines)

        # reduce [H_p without the fixed column | I]
        keep = [bit for bit in range(PARITY_BITS) if bit != self.fixed_bit]
        augmented = []
        for index, line in enumerate(lines):
            packed = 0
            for position, bit in enumerate(keep):
                if (line >> bit) & 1:
                    packed |= 1 << position
            augmented.append(packed | (1 << (len(keep) + index)))
        width = len(keep)
        pivot_rows = {}
        used = set()
        for position in range(width):
            chosen = None
            for index in range(len(augmented)):
                if index in used:
                    continue
                if (augmented[index] >> position) & 1:
                    chosen = index
                    break
            if chosen is None:
                raise ValueError("parity part has rank below 1,023")
            for index in range(len(augmented)):
                if index != chosen and (augmented[index] >> position) & 1:
                    augmented[index] ^= augmented[chosen]
            pivot_rows[position] = chosen
            used.add(chosen)

        # parity bit = solve row times syndrome
        solve = np.zeros((PARITY_BITS, CHECKS), dtype=np.float32)
        for position, index in pivot_rows.items():
            selection = augmented[index] >> width
            for check in range(CHECKS):
                if (selection >> check) & 1:
                    solve[keep[position], check] = 1.0
        self.solve = solve

    @staticmethod
    def _null_support(lines):
        # Eliminate the columns, tracking combinations, until one vanishes.
        columns = [0] * PARITY_BITS
        for check, line in enumerate(lines):
            for bit in range(PARITY_BITS):
                if (line >> bit) & 1:
                    columns[bit] |= 1 << check
        pivots = {}
        for bit in range(PARITY_BITS):
            value = columns[bit]
            combination = 1 << bit
            while value:
                top = value.bit_length() - 1
                if top not in pivots:
                    pivots[top] = (value, combination)
                    break
                value ^= pivots[top][0]
                combination ^= pivots[top][1]
            if not value:
                support = combination
                return (support & -support).bit_length() - 1
        raise ValueError("parity part has full rank")

    def encode(self, data):
        """Codewords (N, 144, 64) from data bits (N, 128, 64)."""
        count = data.shape[0]
        words = np.zeros((count, BLOCK_COLUMNS, CIRCULANT), dtype=np.uint8)
        words[:, :DATA_COLUMNS, :] = data
        checks = syndrome(self.code, words).reshape(count, CHECKS).astype(np.float32)
        parity = (checks @ self.solve.T).astype(np.int64) & 1
        words[:, DATA_COLUMNS:, :] = parity.reshape(count, BLOCK_COLUMNS - DATA_COLUMNS,
                                                    CIRCULANT).astype(np.uint8)
        return words
