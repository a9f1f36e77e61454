"""Covariance and gain engine model"""

from .arithmetic import clamp, rnd, sat

DIAGONAL_MAX = (1 << 23) - 1
SUM_MIN = 16
SUM_MAX = (1 << 31) - 1


def bound_shift(num_paths):
    """G with 2 (P - 1) <= 2^G: 2 at P = 3, 3 at P = 4 and 5."""
    shift = 0
    while (1 << shift) < 2 * (num_paths - 1):
        shift += 1
    return shift


class Engine:
    """P x P Hermitian covariance and the per-block gain computation.

    The covariance is kept as the real diagonal ``d`` (P ints) and the complex entries
    above it, ``c[(i, j)]`` = (re, im) for i < j, all Q2.22. Regressors and gains are
    (I, Q) pairs, Q1.11 and Q4.12.

    Every update leaves each part of c_ij within min(d_i, d_j) >> G, so the covariance is
    diagonally dominant and positive semidefinite whatever the rounding.
    """

    def __init__(self, num_paths):
        self.num_paths = num_paths
        self.shift = bound_shift(num_paths)
        self.d = [0] * num_paths
        self.c = {pair: (0, 0) for pair in self.pairs()}
        self.last = {}

    def pairs(self):
        """Index pairs (i, j), i < j, in row order."""
        return [(i, j) for i in range(self.num_paths) for j in range(i + 1, self.num_paths)]

    def entry(self, i, j):
        """P_ij as (re, im)."""
        if i == j:
            return (self.d[i], 0)
        if i < j:
            return self.c[(i, j)]
        re, im = self.c[(j, i)]
        return (re, -im)

    def clear(self, p_init):
        """Covariance = P_INIT times the identity."""
        self.d = [p_init] * self.num_paths
        self.c = {pair: (0, 0) for pair in self.pairs()}

    def values(self):
        """The P^2 covariance values in record order: d_0 .. d_(P-1), then Re, Im of each c_ij."""
        values = list(self.d)
        for pair in self.pairs():
            values.extend(self.c[pair])
        return values

    def load_values(self, values):
        """Load the covariance from P^2 values in record order."""
        self.d = list(values[:self.num_paths])
        rest = values[self.num_paths:]
        self.c = {pair: (rest[2 * index], rest[2 * index + 1]) for index, pair in enumerate(self.pairs())}

    def bound(self, i, j, value):
        """Limit one part of c_ij to +-(min(d_i, d_j) >> G)."""
        limit = min(self.d[i], self.d[j]) >> self.shift
        return clamp(value, -limit, limit)

    def full_update(self, regressors, r_noise, q_noise):
        """Full update for one block; returns the P gains (I, Q).

        The intermediate v, s, z, m, q of the block are left in ``self.last``.
        """
        u = regressors
        size = self.num_paths

        # v = P u*
        v = []
        for i in range(size):
            acc_i = 0
            acc_q = 0
            for j in range(size):
                p_re, p_im = self.entry(i, j)
                u_i, u_q = u[j]
                acc_i += p_re * u_i + p_im * u_q
                acc_q += p_im * u_i - p_re * u_q
            v.append((sat(rnd(acc_i, 11), 24), sat(rnd(acc_q, 11), 24)))

        # s = Re(u^T v) + R
        acc = 0
        for (u_i, u_q), (v_i, v_q) in zip(u, v):
            acc += u_i * v_i - u_q * v_q
        s = clamp(rnd(acc, 11) + r_noise, SUM_MIN, SUM_MAX)

        # reciprocal and gains
        z = s.bit_length()
        m = (s << 16) >> z
        q = (1 << 31) // m
        k = [(sat(rnd(v_i * q, z + 3), 16), sat(rnd(v_q * q, z + 3), 16)) for v_i, v_q in v]

        # covariance update with the v and k of this block, diagonal first
        d = []
        for i in range(size):
            k_i, k_q = k[i]
            v_i, v_q = v[i]
            step = rnd(k_i * v_i + k_q * v_q, 12)
            d.append(clamp(self.d[i] - step + q_noise, 0, DIAGONAL_MAX))
        self.d = d
        for i, j in self.pairs():
            k_i, k_q = k[i]
            v_i, v_q = v[j]
            re, im = self.c[(i, j)]
            self.c[(i, j)] = (self.bound(i, j, re - rnd(k_i * v_i + k_q * v_q, 12)),
                              self.bound(i, j, im - rnd(k_q * v_i - k_i * v_q, 12)))
        self.last = {"v": v, "s": s, "z": z, "m": m, "q": q, "k": k}
        return k

    def q_update(self, q_noise):
        """Block without a full update: zero gains, and the update with k = 0.

        Only a restored record can be moved by this beyond adding Q, because every
        other covariance already lies within the limits.
        """
        self.d = [clamp(d + q_noise, 0, DIAGONAL_MAX) for d in self.d]
        for pair, (re, im) in self.c.items():
            self.c[pair] = (self.bound(*pair, re), self.bound(*pair, im))
        self.last = {}
        return [(0, 0)] * self.num_paths
