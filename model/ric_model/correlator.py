"""Correlator and peak search model"""

from dataclasses import dataclass, field

import numpy as np

from .arithmetic import pack_complex, to_field, to_signed, unpack_complex

NUM_CANDIDATES = 8
NUM_LAGS = 64
SEQUENCE_SAMPLES = 1024
CANDIDATE_WORDS = 128
HISTORY_ENTRIES = 128
MAGNITUDE_ABS_MAX = (1 << 31) - 1


def pack_candidate(samples):
    """Pack 1024 candidate samples (I, Q), -8 to 7, into 128 words of 64 bits."""
    words = [0] * CANDIDATE_WORDS
    for i, sample in enumerate(samples):
        words[i >> 3] |= pack_complex(sample, 4) << (8 * (i & 7))
    return words


def unpack_candidate(words):
    """Unpack 128 candidate words into 1024 samples (I, Q)."""
    return [unpack_complex(words[i >> 3] >> (8 * (i & 7)), 4) for i in range(SEQUENCE_SAMPLES)]


def wrap32(values):
    """Two's-complement 32-bit wrap of an int64 array."""
    return ((values + (1 << 31)) & 0xFFFF_FFFF) - (1 << 31)


class Correlator:
    """Eight correlator lanes with their accumulator register files.

    ``accumulators[c][L]`` is the (I, Q) sum of lag L of candidate c, 32-bit signed.
    Candidates are lists of 1024 (I, Q) samples per candidate, or an int64 array shaped
    (8, 1024, 2).
    """

    def __init__(self):
        self.sums = np.zeros((NUM_CANDIDATES, NUM_LAGS, 2), dtype=np.int64)

    @property
    def accumulators(self):
        return [[tuple(pair) for pair in row] for row in self.sums.tolist()]

    @accumulators.setter
    def accumulators(self, rows):
        self.sums = np.array(rows, dtype=np.int64).reshape(NUM_CANDIDATES, NUM_LAGS, 2)

    def accumulate(self, block, x, candidates):
        """Add x * conj(c_c[(block - L) mod 1024]) into every lag of every candidate.

        block: the block index m of the period (0 to 1023). At m = 0 the product is
        written alone, whatever the register file held. x: the feed sample (I, Q).
        """
        lags = (block - np.arange(NUM_LAGS)) % SEQUENCE_SAMPLES
        sequence = np.asarray(candidates, dtype=np.int64)[:, lags]
        c_i = sequence[:, :, 0]
        c_q = sequence[:, :, 1]
        product = np.stack((x[0] * c_i + x[1] * c_q, x[1] * c_i - x[0] * c_q), axis=2)
        if block == 0:
            self.sums = wrap32(product)
        else:
            self.sums = wrap32(self.sums + product)

    def dump(self):
        """Sums of the finished integration in lag order; zero is written back."""
        sums = self.accumulators
        self.sums = np.zeros_like(self.sums)
        return sums

    @staticmethod
    def integrate(feed, candidates):
        """Whole-period sums A_c[L] = sum_m x[m] conj(c_c[(m - L) mod 1024]).

        feed: 1024 feed samples (I, Q). Returns sums[c][L] as (I, Q).
        """
        x = np.array(feed, dtype=np.int64)
        sequence = np.array(candidates, dtype=np.int64)
        m = np.arange(SEQUENCE_SAMPLES)
        sums = []
        for c in range(NUM_CANDIDATES):
            row = []
            for lag in range(NUM_LAGS):
                shifted = sequence[c, (m - lag) % SEQUENCE_SAMPLES]
                total_i = int(np.sum(x[:, 0] * shifted[:, 0] + x[:, 1] * shifted[:, 1]))
                total_q = int(np.sum(x[:, 1] * shifted[:, 0] - x[:, 0] * shifted[:, 1]))
                row.append((to_signed(total_i, 32), to_signed(total_q, 32)))
            sums.append(row)
        return sums


def magnitude(pair):
    """max(|I|, |Q|) + (min(|I|, |Q|) >> 1), |-2^31| taken as 2^31 - 1."""
    a = min(abs(pair[0]), MAGNITUDE_ABS_MAX)
    b = min(abs(pair[1]), MAGNITUDE_ABS_MAX)
    return max(a, b) + (min(a, b) >> 1)


@dataclass
class Detection:
    """Result of one peak search.

    candidate: the reported candidate. paths: its P (lag, magnitude), strongest first.
    per_candidate: the P (lag, magnitude) of every candidate. magnitudes: [c][L].
    """
    candidate: int
    paths: list
    per_candidate: list
    magnitudes: list = field(repr=False, default_factory=list)


def peak_search(sums, num_paths):
    """Rank local maxima per candidate and report the strongest candidate.

    A lag is a local maximum when its magnitude is at least that of lag L - 1 and larger than that of lag L + 1
    (lags -1 and 64 count as zero). Each candidate keeps its num_paths largest, a lower
    lag first among equals. The reported candidate has the greatest largest maximum, the
    lower index among equals. A candidate with fewer local maxima than num_paths is
    padded with (lag 0, magnitude 0) entries.
    """
    magnitudes = [[magnitude(pair) for pair in row] for row in sums]
    per_candidate = []
    for row in magnitudes:
        maxima = []
        for lag, value in enumerate(row):
            left = row[lag - 1] if lag > 0 else 0
            right = row[lag + 1] if lag < NUM_LAGS - 1 else 0
            if value >= left and value > right:
                maxima.append((lag, value))
        maxima.sort(key=lambda entry: (-entry[1], entry[0]))
        kept = maxima[:num_paths]
        kept += [(0, 0)] * (num_paths - len(kept))
        per_candidate.append(kept)
    best = 0
    for candidate in range(1, len(per_candidate)):
        if per_candidate[candidate][0][1] > per_candidate[best][0][1]:
            best = candidate
    return Detection(best, per_candidate[best], per_candidate, magnitudes)


def history_entry(lag, candidate, rank, magnitude_value, frame_count):
    """64-bit path history entry."""
    return (lag & 0x3F
            | (candidate & 7) << 6
            | (rank & 7) << 9
            | to_field(magnitude_value, 32) << 16
            | (frame_count & 0xFFFF) << 48)


def unpack_history_entry(entry):
    """(lag, candidate, rank, magnitude, frame_count) of a history entry."""
    return (entry & 0x3F, entry >> 6 & 7, entry >> 9 & 7, entry >> 16 & 0xFFFF_FFFF, entry >> 48 & 0xFFFF)


def det_path_word(lag, magnitude_value):
    """DET_PATH register: [5:0] lag, [31:8] magnitude bits 31 to 8."""
    return (lag & 0x3F) | (magnitude_value & 0xFFFF_FF00)
