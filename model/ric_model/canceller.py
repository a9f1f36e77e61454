"""Whole-block sample-level model"""

from dataclasses import dataclass, field

import numpy as np

from .correlator import (
    HISTORY_ENTRIES,
    NUM_CANDIDATES,
    SEQUENCE_SAMPLES,
    Correlator,
    det_path_word,
    history_entry,
    peak_search,
)
from .engine import Engine
from .lane import FRAME_CLEAR, FRAME_LOAD, FRAME_NONE, FRAME_SNAPSHOT, Lane
from .params import num_paths_from_package
from .record import NUM_SETS, pack_record, unpack_record
from .regressor import BANK_SAMPLES, PERIOD_SAMPLES, RegressorGenerator

NUM_LANES = 8
BLOCK_SAMPLES = 8
ID_BASE = 0x5249_C000


@dataclass
class Change:
    """Changes armed in ``ARM``; the delays come from the DELAY registers when taken."""
    delays: bool = False
    bank_swap: bool = False
    save: bool = False
    restore: bool = False
    clear: bool = False
    save_set: int = 0
    restore_set: int = 0

    @classmethod
    def from_arm(cls, value):
        """Decode an ARM register value."""
        return cls(bool(value & 1), bool(value & 2), bool(value & 4), bool(value & 8),
                   bool(value & 16), value >> 8 & 15, value >> 12 & 15)

    def any(self):
        return self.delays or self.bank_swap or self.save or self.restore or self.clear

    def frame_action(self):
        """Lane frame action: clear, else load, else snapshot, else none."""
        if self.clear:
            return FRAME_CLEAR
        if self.restore:
            return FRAME_LOAD
        if self.save:
            return FRAME_SNAPSHOT
        return FRAME_NONE

    def merge(self, other):
        """Arm further bits on top of these; set numbers come from the later write."""
        return Change(self.delays or other.delays, self.bank_swap or other.bank_swap,
                      self.save or other.save, self.restore or other.restore,
                      self.clear or other.clear,
                      other.save_set if other.save else self.save_set,
                      other.restore_set if other.restore else self.restore_set)


@dataclass
class BlockRecord:
    """One block as the lanes see it.

    slot: global slot index (slots since reset) of its observation sample.
    sent: regressor words and gains were broadcast for the observation sample.
    gains: the P gains (I, Q) sent with it (zero unless full_update).
    engine: v, s, z, m, q, k of a full update. feeds: the eight lanes' decimated feed.
    """
    frame: int
    block: int
    period: int
    slot: int
    sent: bool
    uplink: bool = False
    full_update: bool = False
    first_after_change: bool = False
    regressors: list = field(default_factory=list)
    gains: list = field(default_factory=list)
    engine: dict = field(default_factory=dict, repr=False)
    feeds: list = field(default_factory=lambda: [None] * NUM_LANES)


@dataclass
class DetectionRecord:
    """One correlator integration and its peak search."""
    frame: int
    period: int
    antenna: int
    sums: list = field(repr=False)
    candidate: int
    paths: list
    history_addresses: list
    history_entries: list


@dataclass
class RunResult:
    """Output samples of one ``Canceller.run`` call, indexed [lane][sample]."""
    out_i: list
    out_q: list
    out_valid: list


class Canceller:
    """Eight lanes, regressor generator, engine, correlator and peak search, slot by slot.

    Usage::

        model = Canceller()                 # P from rtl/ric_pkg.sv, or Canceller(num_paths=4)
        model.r_noise = 420                 # registers are plain attributes
        model.write_bank(1, samples)        # 2048 (I, Q) waveform samples
        model.candidates[c] = sequence      # 1024 (I, Q) candidate samples
        model.run(y_i, y_q, valid)          # slots before the first frame strobe
        model.start()                       # the next slot is sample 0 of frame 0
        model.arm(Change(delays=True, bank_swap=True, clear=True))
        result = model.run(y_i, y_q, valid) # [lane][sample] arrays or lists of ints

    The first slot of the first ``run`` is the first slot after ``rst_core_n``. Every
    call processes whole slots, so registers and lane registers written between calls
    act from the next slot. A change armed with ``arm`` is taken at the first frame
    start that is at least 8 blocks ahead (or at ``frame``, if given), never at frame 0.
    Results that are not per sample collect in ``blocks``, ``detections`` and
    ``changes_taken``, and in the register attributes.
    """

    def __init__(self, num_paths=None):
        self.num_paths = num_paths_from_package() if num_paths is None else num_paths
        size = self.num_paths
        self.lanes = [Lane(size) for _ in range(NUM_LANES)]
        self.engine = Engine(size)
        self.generator = RegressorGenerator(size)
        self.correlator = Correlator()

        # control registers
        self.frame_periods = 150
        self.ul_pattern = 0xFFFF_FFFF
        self.ul_unit = 1
        self.r_noise = 0x10
        self.q_noise = 0x1
        self.p_init = 0x4_0000
        self.corr_ctrl = 0
        self.delay_registers = [0] * size

        # read-only registers
        self.det_cand = 0
        self.det_path = [0] * size
        self.hist_ptr = 0
        self.gain_updates = 0

        # memories
        self.banks = [[(0, 0)] * BANK_SAMPLES for _ in range(2)]
        self.bank_versions = [0, 0]
        self.candidates = [[(0, 0)] * SEQUENCE_SAMPLES for _ in range(NUM_CANDIDATES)]
        self.records = [0] * NUM_SETS
        self.history = [0] * HISTORY_ENTRIES

        # generator settings in force
        self.active_bank = 0
        self.active_delays = tuple([0] * size)
        self.next_bank = 0
        self.next_delays = self.active_delays
        self._tables = {}

        # sequencer
        self.slot_index = 0
        self.counting = False
        self.start_pending = False
        self.frame_index = 0
        self.frame_sample = 0
        self.frame_length = 0
        self.armed = None
        self.armed_frame = None
        self.armed_slot = 0
        self.taken = None
        self.restored = None
        self.saved_covariance = None
        self.next_gains = None
        self.next_record = None
        self.current_record = None
        self.corr_enabled = False
        self.corr_antenna = 0
        self.candidate_array = None

        # logs
        self.blocks = []
        self.detections = []
        self.changes_taken = []

    # registers and memories
    @property
    def frame_count(self):
        """FRAME_COUNT: index of the current frame, 0 for the first one."""
        return self.frame_index & 0xFFFF

    def id_register(self):
        return ID_BASE + self.num_paths

    def _register_fields(self):
        fields = {
            0x14: ("frame_periods", 0xFF),
            0x18: ("ul_pattern", 0xFFFF_FFFF),
            0x1C: ("ul_unit", 0xFFFF),
            0x20: ("r_noise", 0xFF_FFFF),
            0x24: ("q_noise", 0xFF_FFFF),
            0x28: ("p_init", 0x7F_FFFF),
            0x2C: ("corr_ctrl", 0x71),
        }
        return fields

    def write_register(self, offset, value):
        """Write a configuration register by its AHB offset (FRAME_PERIODS to DELAYp).

        CTRL, STATUS, IRQ_EN and ARM are not modelled here: use start() and arm().
        Other offsets are ignored.
        """
        fields = self._register_fields()
        if offset in fields:
            name, mask = fields[offset]
            setattr(self, name, value & mask)
        elif 0x30 <= offset < 0x30 + 4 * self.num_paths and offset % 4 == 0:
            self.delay_registers[(offset - 0x30) // 4] = value & 0x1FFF

    def read_register(self, offset):
        """Read a register by its AHB offset; undefined and unmodelled offsets read zero."""
        fields = self._register_fields()
        if offset in fields:
            return getattr(self, fields[offset][0]) & fields[offset][1]
        if 0x30 <= offset < 0x30 + 4 * self.num_paths and offset % 4 == 0:
            return self.delay_registers[(offset - 0x30) // 4]
        if 0x54 <= offset < 0x54 + 4 * self.num_paths and offset % 4 == 0:
            return self.det_path[(offset - 0x54) // 4]
        values = {
            0x00: self.id_register(),
            0x50: self.det_cand,
            0x68: self.hist_ptr,
            0x6C: self.frame_count,
            0x70: self.gain_updates,
        }
        return values.get(offset, 0)

    def bank_writable(self, index):
        """False for the bank that the generator reads or will read after an armed swap."""
        if index in (self.active_bank, self.next_bank):
            return False
        return not (self.armed is not None and self.armed.bank_swap)

    def write_bank(self, index, samples):
        """Write a whole waveform bank (2048 (I, Q) samples); refused like an AHB write."""
        if not self.bank_writable(index):
            raise ValueError(f"bank {index} is in use")
        self.banks[index] = [tuple(sample) for sample in samples]
        self.bank_versions[index] += 1

    def arm(self, change, frame=None):
        """Arm a change; it is taken at frame start ``frame`` or the first one 8 blocks ahead."""
        self.armed = change if self.armed is None else self.armed.merge(change)
        self.armed_frame = frame
        self.armed_slot = self.slot_index

    def start(self):
        """Frame strobe: the next slot is sample 0 of frame 0 and the counters start."""
        self.start_pending = True

    # regressors
    def _table(self, bank, delays):
        key = (bank, self.bank_versions[bank], delays)
        table = self._tables.get(key)
        if table is None:
            values_i, values_q = self.generator.period(self.banks[bank], delays)
            paths = [list(zip(values_i[p].tolist(), values_q[p].tolist())) for p in range(self.num_paths)]
            table = list(zip(*paths))
            if len(self._tables) > 4:
                self._tables.clear()
            self._tables[key] = table
        return table

    def regressors(self, frame_sample, next_frame=False):
        """Regressors of a sample of the current frame, or of the next frame when next_frame."""
        if next_frame:
            table = self._table(self.next_bank, self.next_delays)
        else:
            table = self._table(self.active_bank, self.active_delays)
        return list(table[frame_sample % PERIOD_SAMPLES])

    # engine, one block ahead
    def _uplink(self, block):
        unit = self.ul_unit & 0xFFFF or 1
        return bool(self.ul_pattern >> ((block // unit) % 32) & 1)

    def _engine_step(self):
        """At the start of a block, compute the gains of the next block."""
        block = self.frame_sample // BLOCK_SAMPLES + 1
        frame = self.frame_index
        next_frame = block == self.frame_length // BLOCK_SAMPLES
        first_after_change = False
        if next_frame:
            block = 0
            frame += 1
            self._take_change(frame)
            first_after_change = self.taken is not None
        sample = block * BLOCK_SAMPLES
        u = self.regressors(sample, next_frame)
        uplink = self._uplink(block)
        full = uplink and not first_after_change
        if full:
            gains = self.engine.full_update(u, self.r_noise & 0xFF_FFFF, self.q_noise & 0xFF_FFFF)
            self.gain_updates = (self.gain_updates + 1) & 0xFFFF_FFFF
        else:
            gains = self.engine.q_update(self.q_noise & 0xFF_FFFF)
        self.next_gains = gains
        self.next_record = BlockRecord(frame, block, sample // PERIOD_SAMPLES, self.slot_index + BLOCK_SAMPLES,
                                       True, uplink, full, first_after_change, u, gains, dict(self.engine.last))

    def _take_change(self, frame):
        """Engine side of a change, one block before the frame start."""
        self.taken = None
        if self.armed is None or not self.armed.any():
            return
        if self.armed_frame is not None and self.armed_frame != frame:
            return
        if self.armed_frame is None and self.slot_index + BLOCK_SAMPLES - self.armed_slot < 8 * BLOCK_SAMPLES:
            return
        change = self.armed
        self.armed = None
        self.armed_frame = None
        self.taken = change

        # read a restore before a save writes the record
        self.restored = unpack_record(self.records[change.restore_set], self.num_paths) if change.restore else None
        self.saved_covariance = self.engine.values() if change.save else None
        if change.clear:
            self.engine.clear(self.p_init & 0x7F_FFFF)
        elif change.restore:
            self.engine.load_values(self.restored[1])

        # generator settings of the new frame
        if change.delays:
            self.next_delays = tuple(value & 0x1FFF for value in self.delay_registers)
        if change.bank_swap:
            self.next_bank = 1 - self.active_bank
        self.changes_taken.append((frame, change))

    def _lane_change(self):
        """Lane side of a change, after the slot of the second-to-last sample of the frame."""
        change = self.taken
        if self.restored is not None:
            for lane, taps in zip(self.lanes, self.restored[0]):
                for path, tap in enumerate(taps):
                    lane.write_shadow(path, tap)
        action = change.frame_action()
        for lane in self.lanes:
            lane.frame_action(action)
        if change.save:
            taps = [lane.shadow for lane in self.lanes]
            self.records[change.save_set] = pack_record(taps, self.saved_covariance, self.num_paths)
        self.restored = None
        self.saved_covariance = None

    # correlator
    def _correlate(self, block, feeds):
        if not self.corr_enabled:
            return
        x = feeds[self.corr_antenna]
        self.correlator.accumulate(block, x if x is not None else (0, 0), self.candidate_array)
        if block != SEQUENCE_SAMPLES - 1:
            return
        sums = self.correlator.dump()
        detection = peak_search(sums, self.num_paths)
        frame_count = self.frame_count
        addresses = []
        entries = []
        for rank, (lag, value) in enumerate(detection.paths):
            entry = history_entry(lag, detection.candidate, rank, value, frame_count)
            self.history[self.hist_ptr] = entry
            addresses.append(self.hist_ptr)
            entries.append(entry)
            self.hist_ptr = (self.hist_ptr + 1) % HISTORY_ENTRIES
        self.det_cand = detection.candidate | frame_count << 16
        self.det_path = [det_path_word(lag, value) for lag, value in detection.paths]
        period = self.frame_sample // PERIOD_SAMPLES
        self.detections.append(DetectionRecord(self.frame_index, period, self.corr_antenna, sums,
                                               detection.candidate, detection.paths, addresses, entries))

    # slot loop
    def _begin_counting(self):
        self.counting = True
        self.start_pending = False
        self.frame_index = 0
        self.frame_sample = 0
        self.frame_length = (self.frame_periods & 0xFF or 1) * PERIOD_SAMPLES
        self.taken = None
        self.current_record = BlockRecord(0, 0, 0, self.slot_index, False)

    def _begin_frame(self):
        self.frame_index += 1
        self.frame_sample = 0
        self.frame_length = (self.frame_periods & 0xFF or 1) * PERIOD_SAMPLES
        self.active_bank = self.next_bank
        self.active_delays = self.next_delays
        self.taken = None

    def _slot(self, samples, valids, outputs, index):
        if self.start_pending:
            self._begin_counting()
        elif self.counting and self.frame_sample == self.frame_length:
            self._begin_frame()

        words = None
        gains = None
        if self.counting:
            position = self.frame_sample
            if position % BLOCK_SAMPLES == 0:
                if position > 0 or self.frame_index > 0:
                    self.current_record = self.next_record
                self.blocks.append(self.current_record)
                if position % PERIOD_SAMPLES == 0:
                    self.corr_enabled = bool(self.corr_ctrl & 1)
                    self.corr_antenna = self.corr_ctrl >> 4 & 7
                    if self.corr_enabled:
                        self.candidate_array = np.array(self.candidates, dtype=np.int64)
                self._engine_step()

            # words for the next sample
            following = position + 1
            if following == self.frame_length:
                words = self.regressors(0, True)
            else:
                words = self.regressors(following)
            if following % BLOCK_SAMPLES == 0:
                gains = self.next_gains

        feeds = [None] * NUM_LANES
        for k, lane in enumerate(self.lanes):
            residual, valid, feed = lane.slot(samples[k], valids[k], words, gains)
            outputs[0][k][index] = residual[0]
            outputs[1][k][index] = residual[1]
            outputs[2][k][index] = valid
            feeds[k] = feed

        if self.counting:
            position = self.frame_sample
            if position % BLOCK_SAMPLES == 0:
                self.current_record.feeds = feeds
                self._correlate((position % PERIOD_SAMPLES) // BLOCK_SAMPLES, feeds)
            if position == self.frame_length - 2 and self.taken is not None:
                self._lane_change()
            self.frame_sample += 1
        self.slot_index += 1

    def run(self, y_i, y_q, valid):
        """Run slots for all eight antennas.

        y_i, y_q: [lane][sample] ints (Q1.15); valid: [lane][sample] flags. NumPy arrays
        are accepted. Returns a RunResult with the output samples (zero when invalid).
        """
        y_i = [list(map(int, row)) for row in y_i]
        y_q = [list(map(int, row)) for row in y_q]
        valid = [list(map(bool, row)) for row in valid]
        count = len(y_i[0])
        outputs = ([[0] * count for _ in range(NUM_LANES)],
                   [[0] * count for _ in range(NUM_LANES)],
                   [[False] * count for _ in range(NUM_LANES)])
        for index in range(count):
            samples = [(y_i[k][index], y_q[k][index]) for k in range(NUM_LANES)]
            valids = [valid[k][index] for k in range(NUM_LANES)]
            self._slot(samples, valids, outputs, index)
        return RunResult(*outputs)
