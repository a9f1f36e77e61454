"""Lane partition model"""

from collections import deque

from .arithmetic import rnd, sat, to_field

# frame actions on the lane bus
FRAME_NONE = 0
FRAME_SNAPSHOT = 1
FRAME_LOAD = 2
FRAME_CLEAR = 3

# lane register addresses
LANE_CTRL = 0
LANE_MON_COUNT = 1
LANE_MON_INPUT = 2
LANE_MON_RESID = 3
LANE_SHADOW_BASE = 8
LANE_TAP_BASE = 20

LANE_CTRL_RESET = 0x0000_0A02
LANE_CTRL_MASK = 0x0000_0F03

# decimating feed filter, sum 32768
FEED_TAPS = (
    -39, -59, -91, -130, -162, -159, -90, 79, 370, 787, 1313, 1906, 2506, 3042, 3446, 3665,
    3665, 3446, 3042, 2506, 1906, 1313, 787, 370, 79, -90, -159, -162, -130, -91, -59, -39,
)


class Lane:
    """One antenna's lane, stepped one slot (one sample) at a time.

    State after construction is the state after ``rst_core_n``: taps, shadow taps,
    monitor sums and the feed history are zero and ``LANE_CTRL`` is 0x0A02. The first
    call of ``slot`` is the first slot of the first monitor window.

    Samples and taps are (I, Q) pairs of ints: samples Q1.15, regressors Q1.11,
    gains Q4.12, taps Q2.16.
    """

    def __init__(self, num_paths):
        self.num_paths = num_paths
        self.ctrl = LANE_CTRL_RESET
        self.taps = [(0, 0)] * num_paths
        self.shadow = [(0, 0)] * num_paths
        self.pending_replica = (0, 0)
        self.pending_gains = None
        self.feed_history = deque([(0, 0)] * len(FEED_TAPS), maxlen=len(FEED_TAPS))
        self.monitor_slots = 0
        self.input_sum = 0
        self.residual_sum = 0
        self.mon_count = 0
        self.mon_input = 0
        self.mon_resid = 0

    # control fields
    @property
    def feed_residual(self):
        return bool(self.ctrl & 1)

    @property
    def cancel(self):
        return bool(self.ctrl >> 1 & 1)

    @property
    def window_bits(self):
        return max(4, self.ctrl >> 8 & 15)

    def replica(self, regressors):
        """Replica rnd(sum h_p u_p, 12) with the active taps, unsaturated."""
        acc_i = 0
        acc_q = 0
        for (h_i, h_q), (u_i, u_q) in zip(self.taps, regressors):
            acc_i += h_i * u_i - h_q * u_q
            acc_q += h_i * u_q + h_q * u_i
        return (rnd(acc_i, 12), rnd(acc_q, 12))

    def slot(self, sample, valid, regressors=None, gains=None):
        """Process one slot.

        sample, valid: the antenna sample entering the core in this slot.
        regressors: the P regressor words broadcast in this slot, which belong to
            the next sample, or None when the slot carries none (zero replica).
        gains: the P gains sent with those words when they belong to an
            observation sample, else None. The next sample is then an observation
            sample, whose tap update and feed output happen in its own slot.

        Returns (residual, valid, feed): the output sample (zero when invalid), its
        valid flag, and the decimated feed (I, Q) when this sample is an observation
        sample, else None.
        """
        gains_now = self.pending_gains
        y = sample if valid else (0, 0)

        # subtract the replica formed in the previous slot
        if self.cancel:
            replica = self.pending_replica
            e = (sat(y[0] - replica[0], 16), sat(y[1] - replica[1], 16))
        else:
            e = y

        # form the next sample's replica with the taps before this slot's update
        if regressors is None:
            self.pending_replica = (0, 0)
        else:
            self.pending_replica = self.replica(regressors)
        self.pending_gains = gains

        # update taps on a valid observation sample
        if gains_now is not None and valid and self.cancel:
            self.taps = [
                (sat(h_i + rnd(k_i * e[0] - k_q * e[1], 11), 18),
                 sat(h_q + rnd(k_i * e[1] + k_q * e[0], 11), 18))
                for (h_i, h_q), (k_i, k_q) in zip(self.taps, gains_now)
            ]

        self._monitor(y, e, valid)

        # push the selected sample into the feed filter
        if not valid:
            self.feed_history.appendleft((0, 0))
        elif self.feed_residual:
            self.feed_history.appendleft(e)
        else:
            self.feed_history.appendleft(y)
        feed = self.feed_output() if gains_now is not None else None

        return (e if valid else (0, 0)), valid, feed

    def _monitor(self, y, e, valid):
        if valid:
            self.input_sum += y[0] * y[0] + y[1] * y[1]
            self.residual_sum += e[0] * e[0] + e[1] * e[1]
        self.monitor_slots += 1
        window = self.window_bits
        if self.monitor_slots == 1 << window:
            self.mon_input = self.input_sum >> window
            self.mon_resid = self.residual_sum >> window
            self.mon_count = (self.mon_count + 1) & 0xFFFF
            self.input_sum = 0
            self.residual_sum = 0
            self.monitor_slots = 0

    def feed_output(self):
        """Decimated feed sat16(rnd(sum H[t] s[i - t], 15)) on the newest 32 samples."""
        acc_i = 0
        acc_q = 0
        for coefficient, (s_i, s_q) in zip(FEED_TAPS, self.feed_history):
            acc_i += coefficient * s_i
            acc_q += coefficient * s_q
        return (sat(rnd(acc_i, 15), 16), sat(rnd(acc_q, 15), 16))

    def write_ctrl(self, value):
        """Write LANE_CTRL between slots: acts from the next slot, restarts the monitor window.

        The sums of the unfinished window are dropped without a latch.
        """
        self.ctrl = value & LANE_CTRL_MASK
        self.monitor_slots = 0
        self.input_sum = 0
        self.residual_sum = 0

    def write_register(self, address, value):
        """Register write word (kind 3): only LANE_CTRL is writable."""
        if address == LANE_CTRL:
            self.write_ctrl(value)

    def write_shadow(self, path, tap):
        """Tap write word (kind 2): set shadow tap of path to (I, Q), Q2.16."""
        self.shadow[path] = (sat(tap[0], 18), sat(tap[1], 18))

    def frame_action(self, action):
        """Apply a frame action (1 snapshot, 2 load, 3 clear) between two slots."""
        if action == FRAME_SNAPSHOT:
            self.shadow = list(self.taps)
        elif action == FRAME_LOAD:
            self.taps, self.shadow = list(self.shadow), list(self.taps)
        elif action == FRAME_CLEAR:
            self.shadow = list(self.taps)
            self.taps = [(0, 0)] * self.num_paths

    def read_register(self, address):
        """Register read (kind 4): the 32-bit ret_word value for address."""
        if address == LANE_CTRL:
            return self.ctrl
        if address == LANE_MON_COUNT:
            return self.mon_count
        if address == LANE_MON_INPUT:
            return self.mon_input
        if address == LANE_MON_RESID:
            return self.mon_resid
        for base, taps in ((LANE_TAP_BASE, self.taps), (LANE_SHADOW_BASE, self.shadow)):
            offset = address - base
            if 0 <= offset < 2 * self.num_paths:
                return to_field(taps[offset >> 1][offset & 1], 32)
        return 0
