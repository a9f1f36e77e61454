"""Regressor generator model"""

import numpy as np

from .arithmetic import pack_complex, rnd, sat, unpack_complex

BANK_SAMPLES = 2048
BANK_WORDS = 256
PERIOD_SAMPLES = 8192
WAVEFORM_BITS = 12

# cubic Lagrange interpolator, scaled by 1024, taps m = -1 .. 2
INTERPOLATOR = (
    (0, 1024, 0, 0),
    (-56, 840, 280, -40),
    (-64, 576, 576, -64),
    (-40, 280, 840, -56),
)


def pack_bank(samples):
    """Pack 2048 waveform samples (I, Q) into 256 words of 256 bits (ints)."""
    words = [0] * BANK_WORDS
    for j, sample in enumerate(samples):
        words[j >> 3] |= pack_complex(sample, WAVEFORM_BITS) << (24 * (j & 7))
    return words


def unpack_bank(words):
    """Unpack 256 bank words into 2048 waveform samples (I, Q); bits 192 to 255 are ignored."""
    return [unpack_complex(words[j >> 3] >> (24 * (j & 7)), WAVEFORM_BITS) for j in range(BANK_SAMPLES)]


class RegressorGenerator:
    """Regressors u_p of every sample of a period from one waveform bank and the path delays.

    Regressors are (I, Q) pairs in Q1.11. Delays are in samples at 122.88 Msps (0 to 8191).
    """

    def __init__(self, num_paths):
        self.num_paths = num_paths

    @staticmethod
    def regressor(bank, delay, n):
        """u = sat12(rnd(sum C[f][m] w[(a + m) mod 2048], 10)) for sample n of the period.

        bank: 2048 waveform samples (I, Q); delay: DELAY_p; n: 0 to 8191.
        """
        j = (n - delay) % PERIOD_SAMPLES
        a = j >> 2
        coefficients = INTERPOLATOR[j & 3]
        acc_i = 0
        acc_q = 0
        for m, coefficient in zip((-1, 0, 1, 2), coefficients):
            w_i, w_q = bank[(a + m) % BANK_SAMPLES]
            acc_i += coefficient * w_i
            acc_q += coefficient * w_q
        return (sat(rnd(acc_i, 10), 12), sat(rnd(acc_q, 10), 12))

    def period(self, bank, delays):
        """Regressors of a whole period as NumPy int64 arrays (I, Q), each shaped (P, 8192)."""
        waveform = np.array(bank, dtype=np.int64).reshape(BANK_SAMPLES, 2)
        coefficients = np.array(INTERPOLATOR, dtype=np.int64)
        n = np.arange(PERIOD_SAMPLES)
        result_i = np.zeros((len(delays), PERIOD_SAMPLES), dtype=np.int64)
        result_q = np.zeros((len(delays), PERIOD_SAMPLES), dtype=np.int64)
        for p, delay in enumerate(delays):
            j = (n - delay) % PERIOD_SAMPLES
            a = j >> 2
            phase = j & 3
            acc = np.zeros((PERIOD_SAMPLES, 2), dtype=np.int64)
            for index, m in enumerate((-1, 0, 1, 2)):
                acc += coefficients[phase, index][:, None] * waveform[(a + m) % BANK_SAMPLES]
            rounded = (acc + 512) >> 10
            rounded = np.clip(rounded, -2048, 2047)
            result_i[p] = rounded[:, 0]
            result_q[p] = rounded[:, 1]
        return result_i, result_q
