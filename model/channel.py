# ------------------------------------------------------------------------------
# channel.py
# Burst transmitter and optical channel for the model
# ------------------------------------------------------------------------------

import math
from typing import NamedTuple

import numpy as np

from cpr_model import PILOT_SPACING, pilot_bits

BAUD = 22.4e9
PILOT_LEVEL = 64
LEVELS = {
    0: np.array([-96, -32, 32, 96]),
    1: np.array([-112, -80, -48, -16, 16, 48, 80, 112]),
}


class Transmission(NamedTuple):
    x: np.ndarray
    y: np.ndarray
    pilot: np.ndarray
    modulation: int


def transmit(rng, length, modulation, seed):
    """Random data symbols with the burst's pilots every 32 symbols (in slicer units)."""
    levels = LEVELS[modulation]
    x = rng.choice(levels, length) + 1j * rng.choice(levels, length)
    y = rng.choice(levels, length) + 1j * rng.choice(levels, length)
    pilot = np.zeros(length, dtype=bool)
    for index, bits in enumerate(pilot_bits(seed, (length + PILOT_SPACING - 1) // PILOT_SPACING)):
        position = index * PILOT_SPACING
        signs = [1 - 2 * bit for bit in bits]
        x[position] = PILOT_LEVEL * (signs[0] + 1j * signs[1])
        y[position] = PILOT_LEVEL * (signs[2] + 1j * signs[3])
        pilot[position] = True
    return Transmission(x, y, pilot, modulation)


class Channel(NamedTuple):
    gain: float = 1.0
    pol_angle: float = 0.0
    pol_phase: float = 0.0
    swap: bool = False
    phase: float = 0.0
    frequency: float = 0.0
    snr_db: float = 24.0
    slip_symbol: int = -1
    slip_angle: float = 0.0

    def jones(self):
        c = math.cos(self.pol_angle)
        s = math.sin(self.pol_angle)
        e = complex(math.cos(self.pol_phase), math.sin(self.pol_phase))
        matrix = np.array([[c, -s * e.conjugate()], [s * e, c]]) * self.gain
        if self.swap:
            matrix = matrix[::-1]
        return matrix

    def carrier(self, length):
        n = np.arange(length)
        angle = self.phase + 2 * math.pi * self.frequency / BAUD * n
        if self.slip_symbol >= 0:
            angle = angle + np.where(n >= self.slip_symbol, self.slip_angle, 0.0)
        return np.exp(1j * angle)

    def apply(self, rng, transmission):
        """Received samples of one burst, quantized to 8 bits: array (length, 4)."""
        length = len(transmission.x)
        matrix = self.jones()
        received_x = matrix[0, 0] * transmission.x + matrix[0, 1] * transmission.y
        received_y = matrix[1, 0] * transmission.x + matrix[1, 1] * transmission.y
        rotation = self.carrier(length)
        received_x = received_x * rotation
        received_y = received_y * rotation
        power = np.mean(np.abs(LEVELS[transmission.modulation]) ** 2) * 2 * self.gain ** 2
        sigma = math.sqrt(power / 2 / 10 ** (self.snr_db / 10))
        samples = np.stack([received_x.real, received_x.imag, received_y.real, received_y.imag], axis=1)
        samples = samples + rng.normal(0.0, sigma, samples.shape)
        return quantize(samples)


def quantize(samples):
    return np.clip(np.floor(samples + 0.5), -128, 127).astype(np.int64)


def idle_samples(rng, shape):
    return rng.integers(-128, 128, shape, dtype=np.int64)
