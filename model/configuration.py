# ------------------------------------------------------------------
# configuration.py: decoder configuration and reset defaults
# ------------------------------------------------------------------

from dataclasses import dataclass


@dataclass(frozen=True)
class Configuration:
    thresholds:        tuple
    weight_reliable:   int
    weight_unreliable: int
    max_iterations:    int

    def threshold(self, iteration):
        return self.thresholds[min(iteration, 8) - 1]

    def register_values(self):
        """THRESHOLDS, WEIGHTS and MAX_ITERATIONS as written on the ring."""
        thresholds = 0
        for index, value in enumerate(self.thresholds):
            thresholds |= value << (4 * index)
        weights = self.weight_reliable | (self.weight_unreliable << 4)
        return thresholds, weights, self.max_iterations


DEFAULT = Configuration(
    thresholds        = (3, 2, 2, 2, 2, 1, 1, 1),
    weight_reliable   = 2,
    weight_unreliable = 1,
    max_iterations    = 6,
)

# The zero-change undo ECO stops at iteration 4. Iterations 5 and 6 then
# correct few codewords, and a failure that runs to 6 holds its slot
# long enough to stop ingress.
ECO_DEFAULT = Configuration(
    thresholds        = DEFAULT.thresholds,
    weight_reliable   = DEFAULT.weight_reliable,
    weight_unreliable = DEFAULT.weight_unreliable,
    max_iterations    = 4,
)

# ------------------------------------------------------------------
# Bench configurations
# ------------------------------------------------------------------

# Thresholds alternate, so a heavier iteration is replayed and a second one
# fails before MAX_ITERATIONS.
ALTERNATE = Configuration(
    thresholds        = (3, 2, 1, 2, 1, 2, 1, 2),
    weight_reliable   = 3,
    weight_unreliable = 0,
    max_iterations    = 8,
)

# Every bit with an unsatisfied check flips, for the flipped-bit count.
FLIP_ALL = Configuration(
    thresholds        = (0, 0, 0, 0, 0, 0, 0, 0),
    weight_reliable   = 0,
    weight_unreliable = 0,
    max_iterations    = 15,
)

# Threshold 1 without weights settles slowly, for the iteration count.
SLOW = Configuration(
    thresholds        = (1, 1, 1, 1, 1, 1, 1, 1),
    weight_reliable   = 0,
    weight_unreliable = 0,
    max_iterations    = 15,
)

# Thresholds alternate between 1 and 2 from iteration 2 on, so heavier
# iterations are replayed before the zero-change undo starts and under it.
ZERO_CHANGE_REPLAY = Configuration(
    thresholds        = (3, 1, 2, 1, 2, 1, 2, 1),
    weight_reliable   = 3,
    weight_unreliable = 0,
    max_iterations    = 8,
)


# The same weights with threshold 1 from iteration 2 on, so a heavier
# iteration 2 fails at once.
ZERO_CHANGE_EQUAL = Configuration(
    thresholds        = (3, 1, 1, 1, 1, 1, 1, 1),
    weight_reliable   = 3,
    weight_unreliable = 0,
    max_iterations    = 8,
)


def first_flip_in(iteration, max_iterations=8):
    """Nothing flips before iteration, then every bit with two unsatisfied checks."""
    return Configuration(
        thresholds        = tuple(4 if index + 1 < iteration else 1 for index in range(8)),
        weight_reliable   = 0,
        weight_unreliable = 0,
        max_iterations    = max_iterations,
    )
