# igil-CPR transmit channel

from dataclasses import dataclass

import numpy as np

from cpr_model import HEADER_SYMBOLS, TURN, WORD_SYMBOLS, header_indices

FRAME_SYMBOLS = 2048

# Point q as the signs of I and Q
POINT_SIGNS = np.array([[1, 1], [-1, 1], [-1, -1], [1, -1]], dtype=np.int64)


@dataclass
class Setting:
    """Carrier of a stretch of symbols, phases in 1/65536 of a turn."""

    frequency: float = 0.0
    phase: float = 0.0
    amplitude: float = 45.0
    noise: float = 0.0
    uniform: bool = False

    def describe(self):
        if self.uniform:
            return "uniform random I and Q from -64 to 63"
        quarters = round(self.frequency / 16384)
        small = self.frequency - 16384 * quarters
        return (f"frequency {quarters % 4} x 16384 {'+' if small >= 0 else '-'} {abs(small):g} a symbol, "
                f"phase {self.phase % TURN:g}, amplitude {self.amplitude:g}, noise sigma {self.noise:g}")


class LaneStream:
    """Transmit symbols of one lane on both polarizations, in order."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.seed = seed
        self.points = []
        self.settings = []
        self.length = 0

    def add_random(self, count, setting):
        self._append(self.rng.integers(0, 4, size=(2, count)), setting)

    def add_frames(self, count, setting, damage=0):
        for _ in range(count):
            points = self.rng.integers(0, 4, size=(2, FRAME_SYMBOLS))
            header = header_indices()

            # Flip the I bit of damage header symbols to set the header's score
            if damage:
                chosen = self.rng.choice(2 * HEADER_SYMBOLS, size=damage, replace=False)
                header.reshape(-1)[chosen] ^= 1
            points[:, :HEADER_SYMBOLS] = header
            self._append(points, setting)

    def _append(self, points, setting):
        self.points.append(points)
        self.settings.append((self.length, points.shape[1], setting))
        self.length += points.shape[1]

    def transmitted(self):
        return np.concatenate(self.points, axis=1)

    def words(self):
        # Apply each stretch's carrier from an absolute symbol count, so equal settings join without a step
        points = self.transmitted()
        noise_source = np.random.default_rng([self.seed, 1])
        signs = POINT_SIGNS[points]
        i = np.zeros(points.shape, dtype=np.int64)
        q = np.zeros(points.shape, dtype=np.int64)
        for first, count, setting in self.settings:
            if setting.uniform:
                i[:, first:first + count] = noise_source.integers(-64, 64, size=(2, count))
                q[:, first:first + count] = noise_source.integers(-64, 64, size=(2, count))
                continue
            index = np.arange(first, first + count)
            carrier = np.exp(2j * np.pi * ((setting.phase + setting.frequency * index) % TURN) / TURN)
            symbol = setting.amplitude * (signs[:, first:first + count, 0] + 1j * signs[:, first:first + count, 1])
            received = symbol * carrier
            if setting.noise > 0:
                received = received + setting.noise * (noise_source.standard_normal(received.shape)
                                                       + 1j * noise_source.standard_normal(received.shape))
            i[:, first:first + count] = np.clip(np.round(received.real), -64, 63)
            q[:, first:first + count] = np.clip(np.round(received.imag), -64, 63)

        # Cut into words of 8 symbols a polarization
        words = self.length // WORD_SYMBOLS
        i = i[:, :words * WORD_SYMBOLS].reshape(2, words, WORD_SYMBOLS).transpose(1, 0, 2)
        q = q[:, :words * WORD_SYMBOLS].reshape(2, words, WORD_SYMBOLS).transpose(1, 0, 2)
        return i, q
