# ------------------------------------------------------------------
# channel.py: binary symmetric channel with a reliability bit
# ------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np


@dataclass(frozen=True)
class Channel:
    error_rate:            float
    unreliable_if_error:   float
    unreliable_if_correct: float

    def transmit(self, words, generator):
        """Return (hard, reliable) bit arrays for codewords (N, 144, 64)."""
        shape = words.shape
        errors = generator.random(shape) < self.error_rate
        draw = generator.random(shape)
        unreliable = np.where(errors, draw < self.unreliable_if_error,
                              draw < self.unreliable_if_correct)
        hard = (words ^ errors).astype(np.uint8)
        return hard, (~unreliable).astype(np.uint8)


WORKLOAD = Channel(
    error_rate            = 0.0021,
    unreliable_if_error   = 0.80,
    unreliable_if_correct = 0.05,
)
