#!/usr/bin/env python3
"""Reference model tests"""

import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import ric_model as rm  # noqa: E402
from ric_model.lane import LANE_MON_COUNT, LANE_MON_INPUT, LANE_MON_RESID, LANE_SHADOW_BASE, LANE_TAP_BASE  # noqa: E402

CASES = []


def case(function):
    CASES.append(function)
    return function


def expect(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual!r}, expected {expected!r}")


# arithmetic
@case
def rounding_and_saturation():
    expect(rm.rnd(5, 1), 3, "rnd(5, 1)")
    expect(rm.rnd(-5, 1), -2, "rnd(-5, 1) rounds half up")
    expect(rm.rnd(6, 2), 2, "rnd(6, 2)")
    expect(rm.rnd(-6, 2), -1, "rnd(-6, 2)")
    expect(rm.rnd(-1024, 11), 0, "rnd(-1024, 11) half goes up")
    expect(rm.rnd(-1025, 11), -1, "rnd(-1025, 11)")
    expect(rm.sat(32768, 16), 32767, "sat16 high")
    expect(rm.sat(-32769, 16), -32768, "sat16 low")
    expect(rm.sat(-32768, 16), -32768, "sat16 edge")
    expect(rm.cmul((3, 4), (5, -2)), (23, 14), "complex product")
    expect(rm.cmul_conj((3, 4), (5, -2)), (7, 26), "product with conjugate")
    expect(rm.to_signed(0x3FFFF, 18), -1, "18-bit field")


# lane
def lane_with_taps(taps, ctrl=None):
    lane = rm.Lane(len(taps))
    lane.taps = list(taps)
    if ctrl is not None:
        lane.write_ctrl(ctrl)
    return lane


@case
def lane_replica_and_subtraction():
    # taps 0.5, 0.25j, -1 and regressors 0.5, 0.25 + 0.25j, -j: acc = (25165824, 142606336)
    lane = lane_with_taps([(32768, 0), (0, 16384), (-65536, 0)])
    regressors = [(1024, 0), (512, 512), (0, -2048)]
    expect(lane.replica(regressors), (6144, 34816), "replica, not saturated")
    lane.slot((0, 0), True, regressors)
    residual, valid, feed = lane.slot((10000, 3000), True)
    expect(residual, (3856, -31816), "e = sat16(y - r) with r = (6144, 34816)")
    lane.slot((0, 0), True, regressors)
    residual, _, _ = lane.slot((-30000, -100), True)
    expect(residual, (-32768, -32768), "e saturates low")

    # acc = (2048, -2048) rounds to (1, 0)
    lane = lane_with_taps([(1, 0), (0, 0), (0, 0)])
    expect(lane.replica([(2048, -2048), (0, 0), (0, 0)]), (1, 0), "replica rounds half up")

    # cancel off passes y; invalid samples leave as zero
    lane = lane_with_taps([(32768, 0), (0, 0), (0, 0)], ctrl=0x0A00)
    lane.slot((0, 0), True, [(1024, 0), (0, 0), (0, 0)])
    expect(lane.slot((1234, -5), True)[0], (1234, -5), "cancel off")
    expect(lane.slot((1234, -5), False)[:2], ((0, 0), False), "invalid output")


@case
def lane_tap_update_timing():
    # the update from observation sample 1 reaches the replica of sample 3
    lane = lane_with_taps([(32768, 0), (0, 0), (0, 0)])
    words = [(1024, 0), (0, 0), (0, 0)]
    gains = [(4096, -2048), (0, 0), (0, 0)]
    lane.slot((0, 0), True, words, gains)
    e1, _, _ = lane.slot((10000, 0), True, words)
    expect(e1, (1808, 0), "e of the observation sample")

    # d = k e = (7405568, -3702784), rnd(d, 11) = (3616, -1808)
    expect(lane.taps[0], (36384, -1808), "tap after the update")
    e2, _, _ = lane.slot((10000, 0), True, words)
    expect(e2, (1808, 0), "next sample still uses the old taps")
    e3, _, _ = lane.slot((10000, 0), True, words)
    expect(e3, (904, 452), "second sample after uses the new taps (r = 9096 - 452j)")

    # rnd(1024, 11) = 1 and rnd(-1025, 11) = -1
    lane = lane_with_taps([(0, 0), (0, 0), (0, 0)])
    lane.slot((0, 0), True, words, [(1, 0), (0, 0), (0, 0)])
    lane.slot((1024, -1025), True)
    expect(lane.taps[0], (1, -1), "rounding of the tap step")

    # a step past full scale saturates the tap
    lane = lane_with_taps([(131000, -131000), (0, 0), (0, 0)])
    lane.slot((0, 0), True, None, [(32767, 0), (0, 0), (0, 0)])
    lane.slot((20000, -20000), True)
    expect(lane.taps[0], (131071, -131072), "sat18")

    # an invalid observation sample and cancel off both freeze the taps
    lane = lane_with_taps([(5, 5), (0, 0), (0, 0)])
    lane.slot((0, 0), True, None, [(4096, 0)] * 3)
    lane.slot((1000, 1000), False)
    expect(lane.taps[0], (5, 5), "invalid observation sample")
    lane = lane_with_taps([(5, 5), (0, 0), (0, 0)], ctrl=0x0A00)
    lane.slot((0, 0), True, None, [(4096, 0)] * 3)
    lane.slot((1000, 1000), True)
    expect(lane.taps[0], (5, 5), "cancel off")


@case
def lane_frame_actions_and_readback():
    lane = lane_with_taps([(100, -200), (3, 4), (-1808, 7)])
    lane.write_shadow(0, (11, 12))
    lane.frame_action(rm.FRAME_LOAD)
    expect(lane.taps[0], (11, 12), "load puts the shadow tap in use")
    expect(lane.shadow[0], (100, -200), "load keeps the outgoing tap")
    expect(lane.shadow[1], (3, 4), "load exchanges every path")
    lane.frame_action(rm.FRAME_SNAPSHOT)
    expect(lane.shadow, lane.taps, "snapshot")
    lane.taps = [(100, -200), (3, 4), (-1808, 7)]
    lane.frame_action(rm.FRAME_CLEAR)
    expect(lane.taps, [(0, 0)] * 3, "clear zeroes the taps")
    expect(lane.shadow[2], (-1808, 7), "clear keeps the outgoing taps")
    expect(lane.read_register(LANE_SHADOW_BASE + 4), 0xFFFF_F8F0, "SHADOW_I2 sign-extended")
    expect(lane.read_register(LANE_SHADOW_BASE + 5), 7, "SHADOW_Q2")
    expect(lane.read_register(LANE_TAP_BASE + 1), 0, "TAP_Q0")
    expect(lane.read_register(0), 0x0A02, "LANE_CTRL reset value")
    expect(lane.read_register(31), 0, "undefined address")


@case
def lane_monitor():
    # window 2^4 slots, y = 3 + 4j valid in 10 of them: 250 >> 4 = 15
    lane = rm.Lane(3)
    lane.write_ctrl(0x0100)
    expect(lane.window_bits, 4, "W below 4 acts as 4")
    for slot in range(16):
        lane.slot((3, 4), slot < 10)
    expect(lane.read_register(LANE_MON_COUNT), 1, "MON_COUNT")
    expect(lane.read_register(LANE_MON_INPUT), 15, "MON_INPUT")
    expect(lane.read_register(LANE_MON_RESID), 15, "MON_RESID with cancel off")

    # a LANE_CTRL write restarts the window
    for slot in range(10):
        lane.slot((100, 0), True)
    lane.write_ctrl(0x0400)
    for slot in range(15):
        lane.slot((8, 0), True)
    expect(lane.read_register(LANE_MON_COUNT), 1, "window restarted by the write")
    lane.slot((8, 0), True)
    expect((lane.read_register(LANE_MON_COUNT), lane.read_register(LANE_MON_INPUT)), (2, 64), "second window")


@case
def lane_feed():
    # impulse 1000 - 1000j seen 15 samples later: rnd(3665 * 1000, 15) = 112, rnd(-3665000, 15) = -112
    lane = rm.Lane(3)
    lane.slot((1000, -1000), True)
    for slot in range(14):
        lane.slot((0, 0), True)
    lane.slot((0, 0), True, None, [(0, 0)] * 3)
    _, _, feed = lane.slot((0, 0), True)
    expect(feed, (112, -112), "feed of an impulse")

    # full scale with the signs of H: 32767 * 34228 + 32768 * 1460 saturates
    lane = rm.Lane(3)
    for t in reversed(range(32)):
        value = 32767 if rm.FEED_TAPS[t] > 0 else -32768
        lane.slot((value, -value - 1), True, None, [(0, 0)] * 3 if t == 1 else None)
    expect(lane.feed_output(), (32767, -32768), "feed saturates")

    # residual feed of e = -16384 with one invalid sample: -16384 * (32768 + 59) / 32768 = -16413.5
    lane = lane_with_taps([(65536, 0), (0, 0), (0, 0)], ctrl=0x0A03)
    for slot in range(31):
        lane.slot((0, 0), True, [(1024, 0), (0, 0), (0, 0)])
    lane.slot((0, 0), False, [(1024, 0), (0, 0), (0, 0)], [(0, 0)] * 3)
    _, _, feed = lane.slot((0, 0), True)
    expect(feed, (-16413, 0), "residual feed, invalid sample as zero")


# regressor generator
def test_bank():
    bank = [(0, 0)] * 2048
    bank[9] = (100, -7)
    bank[10] = (2047, 0)
    bank[11] = (-300, 2047)
    bank[12] = (50, 1)
    return bank


@case
def regressor_interpolation():
    generator = rm.RegressorGenerator(3)
    bank = test_bank()

    # n = 44, delay 3: j = 41, a = 10, f = 1, acc = (1627880, 573512)
    expect(generator.regressor(bank, 3, 44), (1590, 560), "f = 1")
    expect(generator.regressor(bank, 0, 40), (2047, 0), "f = 0 passes w")
    expect(generator.regressor(bank, 2, 44), (973, 1152), "f = 2, acc = (996672, 1179456)")

    # j = 8191 wraps: a = 2047, f = 3, acc = 840 * 1000
    wrap = [(0, 0)] * 2048
    wrap[0] = (1000, 0)
    expect(generator.regressor(wrap, 1, 0), (820, 0), "index modulo 8192 and 2048")

    # acc = 2489248 saturates
    hot = [(0, 0)] * 2048
    hot[9], hot[10], hot[11], hot[12] = (-2048, 0), (2047, 0), (2047, 0), (-2048, 0)
    expect(generator.regressor(hot, 3, 44), (2047, 0), "sat12")

    # whole period matches the scalar formula
    rng = np.random.default_rng(7)
    random_bank = [tuple(pair) for pair in rng.integers(-2048, 2048, (2048, 2)).tolist()]
    values_i, values_q = generator.period(random_bank, (0, 4097, 8191))
    for p, delay in enumerate((0, 4097, 8191)):
        for n in list(range(0, 8192, 397)) + [8191]:
            expect((int(values_i[p, n]), int(values_q[p, n])), generator.regressor(random_bank, delay, n), "period table")


@case
def bank_packing():
    words = rm.pack_bank(test_bank())
    expect(words[1] >> 24 & 0xFF_FFFF, 0xFF9064, "sample 9 at bits 24 to 47 of word 1")
    expect(words[1] >> 48 & 0xFF_FFFF, 0x0007FF, "sample 10")
    expect(rm.unpack_bank(words), test_bank(), "round trip")


# covariance and gain engine
def engine_case():
    engine = rm.Engine(3)
    engine.d = [1 << 22, 1 << 21, 1 << 20]
    engine.c = {(0, 1): (1 << 20, 1 << 20), (0, 2): (0, 0), (1, 2): (0, -(1 << 19))}
    return engine


@case
def engine_full_update():
    engine = engine_case()
    gains = engine.full_update([(1024, 0), (0, 1024), (512, 512)], 419, 1)
    last = engine.last
    expect(last["v"], [(2621440, -524288), (393216, -1703936), (524288, -262144)], "v")
    expect(last["s"], 2359296 + 419, "s")
    expect((last["z"], last["m"], last["q"]), (22, 36870, 58244), "z, m, q")

    # k0 Q: -58244 / 64 = -910.06, k1: 58244 * (3 - 13j) / 256 = 682.55 - 2957.70j
    expect(gains, [(4550, -910), (683, -2958), (910, -455)], "k")
    expect(engine.d, [4194304 - 3028480 + 1, 2097152 - 1296096 + 1, 1048576 - 145600 + 1], "d")

    # c before its limits: (233216, -756864), (-640640, -174720), (-276736, -189376); the new
    # diagonal 1165825, 801057, 902977 limits each part to 200264, 225744 and 200264
    expect(engine.c, {(0, 1): (200264, -200264), (0, 2): (-225744, -174720), (1, 2): (-200264, -189376)}, "c")


@case
def engine_limits():
    # u = 0, R = 0: s is limited to 16, z = 5, m = 32768, q = 65536
    engine = engine_case()
    gains = engine.full_update([(0, 0)] * 3, 0, 7)
    expect((engine.last["s"], engine.last["z"], engine.last["m"], engine.last["q"]), (16, 5, 32768, 65536), "s limit")
    expect(gains, [(0, 0)] * 3, "zero gains")
    expect(engine.d, [(1 << 22) + 7, (1 << 21) + 7, (1 << 20) + 7], "only Q added")

    # v/s = 32 saturates k; d0 = 2^22 - rnd(32767 * 131072, 12) + Q
    engine = rm.Engine(3)
    engine.d = [1 << 22, 0, 0]
    gains = engine.full_update([(64, 0), (0, 0), (0, 0)], 0, 3)
    expect(engine.last["v"][0], (131072, 0), "v0")
    expect(gains[0], (32767, 0), "sat16 gain")
    expect(engine.d[0], 4194304 - 1048544 + 3, "d after a saturated gain")

    # a covariance that is not positive drives d below zero, which is clamped, and c01 follows
    engine = rm.Engine(3)
    engine.c[(0, 1)] = (1 << 22, 0)
    gains = engine.full_update([(1024, 0), (1024, 0), (0, 0)], 0, 5)
    expect(gains[:2], [(4096, 0), (4096, 0)], "k = 1")
    expect(engine.d, [0, 0, 5], "d clamped at 0")
    expect(engine.c[(0, 1)], (0, 0), "c01 limited by the zero diagonal")

    # Q-only block clamps at 2^23 - 1
    engine = rm.Engine(3)
    engine.d = [8388600, 5, 0]
    expect(engine.q_update(100), [(0, 0)] * 3, "Q-only gains")
    expect(engine.d, [8388607, 105, 100], "Q-only clamp")

    # a restored record beyond the limits is brought within them by the Q-only block
    engine = rm.Engine(3)
    engine.load_values([-5, 1000, 2000, 500, -500, -3000, 10, 100, 600])
    engine.q_update(4)
    expect(engine.values(), [0, 1004, 2004, 0, 0, 0, 0, 100, 251], "restored record limited")


@case
def engine_stays_positive():
    # random regressors at the reset values of R, Q and P_INIT, and at R = Q = 0
    rng = np.random.default_rng(3)
    for size in (3, 4, 5):
        shift = 2 if size == 3 else 3
        for r_noise, q_noise in ((0x10, 1), (0, 0)):
            engine = rm.Engine(size)
            engine.clear(0x4_0000)
            for block in range(600):
                u = [(int(rng.integers(-1500, 1501)), int(rng.integers(-1500, 1501))) for _ in range(size)]
                engine.full_update(u, r_noise, q_noise)
                for i, j in engine.pairs():
                    limit = min(engine.d[i], engine.d[j]) >> shift
                    if max(abs(part) for part in engine.c[(i, j)]) > limit:
                        raise AssertionError(f"P = {size}, block {block}: c{i}{j} {engine.c[(i, j)]} beyond {limit}")
                matrix = np.array([[complex(*engine.entry(i, j)) for j in range(size)] for i in range(size)])
                lowest = np.linalg.eigvalsh(matrix)[0]
                if lowest < 0:
                    raise AssertionError(f"P = {size}, block {block}: eigenvalue {lowest:.2f}")


# correlator and peak search
@case
def correlator_passes():
    candidates = [[(0, 0)] * 1024 for _ in range(8)]
    candidates[0][0] = (3, -2)
    candidates[0][1023] = (-8, 7)
    correlator = rm.Correlator()
    correlator.accumulators = [[(12345, -999)] * 64 for _ in range(8)]

    # first pass: lag 0 uses c[0], lag 1 uses c[1023]; older contents are ignored
    correlator.accumulate(0, (100, -50), candidates)
    expect(correlator.accumulators[0][0], (400, 50), "lag 0 of block 0")
    expect(correlator.accumulators[0][1], (-1150, -300), "lag 1 of block 0")
    expect(correlator.accumulators[1][5], (0, 0), "previous contents ignored")
    correlator.accumulate(1, (10, 20), candidates)
    expect(correlator.accumulators[0][1], (-1160, -220), "lag 1 after block 1")
    expect(correlator.accumulators[0][0], (400, 50), "lag 0 after block 1")

    words = rm.pack_candidate(candidates[0])
    expect((words[0] & 0xFF, words[127] >> 56), (0xE3, 0x78), "candidate packing")
    expect(rm.unpack_candidate(words), candidates[0], "candidate round trip")

    # per-block passes equal the whole-period sums
    rng = np.random.default_rng(3)
    candidates = [[tuple(pair) for pair in rng.integers(-8, 8, (1024, 2)).tolist()] for _ in range(8)]
    feed = [tuple(pair) for pair in rng.integers(-32768, 32768, (1024, 2)).tolist()]
    for block, x in enumerate(feed):
        correlator.accumulate(block, x, candidates)
    expect(correlator.dump(), rm.Correlator.integrate(feed, candidates), "passes against whole-period sums")
    expect(correlator.accumulators[4][9], (0, 0), "zero written back")


def sums_from_magnitudes(rows):
    sums = [[(0, 0)] * 64 for _ in range(8)]
    for candidate, row in rows.items():
        for lag, value in row.items():
            sums[candidate][lag] = (value, 0)
    return sums


@case
def peak_search_rules():
    expect(rm.magnitude((-(1 << 31), 0)), (1 << 31) - 1, "|-2^31|")
    expect(rm.magnitude((3, -8)), 9, "8 + 3 >> 1")
    expect(rm.magnitude((-7, -7)), 10, "7 + 7 >> 1")

    # plateau at lags 5 and 6 holds one place, at lag 6; lags -1 and 64 count as zero
    sums = sums_from_magnitudes({
        0: {5: 100, 6: 100, 20: 90, 40: 100},
        3: {0: 100, 63: 50},
        5: {30: 100},
        7: {10: 99},
    })
    detection = rm.peak_search(sums, 3)
    expect(detection.candidate, 0, "lower index among equal candidates")
    expect(detection.paths, [(6, 100), (40, 100), (20, 90)], "one place for a plateau, lower lag first among equals")
    expect(detection.per_candidate[3], [(0, 100), (63, 50), (0, 0)], "edge lags, then padding")
    sums[2][33] = (-101, 0)
    expect(rm.peak_search(sums, 3).candidate, 2, "strongest candidate")

    # a rising row has one local maximum and is padded
    rising = [[(lag + 1, 0) for lag in range(64)] for _ in range(8)]
    expect(rm.peak_search(rising, 3).paths, [(63, 64), (0, 0), (0, 0)], "padding")

    entry = rm.history_entry(40, 5, 2, 0x12345678, 0xBEEF)
    expect(entry, 0xBEEF_1234_5678_0568, "history entry")
    expect(rm.unpack_history_entry(entry), (40, 5, 2, 0x12345678, 0xBEEF), "history fields")
    expect(rm.det_path_word(40, 0x12345678), 0x12345628, "DET_PATH")


# saved states
@case
def record_layout():
    taps = [[(0, 0)] * 4 for _ in range(8)]
    taps[2][3] = (-1, 5)
    covariance = [0] * 16
    covariance[0] = 0x123456
    covariance[15] = -2
    record = rm.pack_record(taps, covariance, 4)
    expect(rm.record_length(4), 1536, "length at P = 4")
    expect(rm.record_length(5), 2040, "length at P = 5")
    expect(record >> 396 & (1 << 36) - 1, 5 << 18 | 0x3FFFF, "tap of lane 2, path 3 at bit 396")
    expect(record >> 1152 & 0xFF_FFFF, 0x123456, "d0 at bit 1152")
    expect(record >> 1512, 0xFF_FFFE, "last value ends at bit 1535")

    # record word 1 is SRAM 1 at 4r, word 4 is SRAM 0 at 4r + 2
    words = rm.record_sram_words(record, 3)
    expect(words[(1, 12)] >> 140 & (1 << 36) - 1, 5 << 18 | 0x3FFFF, "tap in SRAM 1, address 12, bit 140")
    expect(words[(0, 14)] >> 128 & 0xFF_FFFF, 0x123456, "d0 in SRAM 0, address 14, bit 128")
    srams = [[0] * 64, [0] * 64]
    for (sram, address), word in words.items():
        srams[sram][address] = word
    expect(rm.record_from_sram(srams, 3), record, "SRAM round trip")
    ahb = rm.record_ahb_words(record)
    expect(ahb[12] >> 12, 1 << 18 | 0x3FFFF, "AHB word 12 from bit 396")
    expect(rm.record_from_ahb_words(ahb), record, "AHB round trip")
    expect(rm.ahb_address(3, 12), 0x4330, "AHB address")

    rng = np.random.default_rng(5)
    taps = [[tuple(pair) for pair in rng.integers(-(1 << 17), 1 << 17, (5, 2)).tolist()] for _ in range(8)]
    covariance = rng.integers(-(1 << 23), 1 << 23, 25).tolist()
    expect(rm.unpack_record(rm.pack_record(taps, covariance, 5), 5), (taps, covariance), "round trip at P = 5")


# whole block
def constant_bank(value):
    return [value] * 2048


@case
def canceller_frame_changes():
    size = 3
    model = rm.Canceller(num_paths=size)
    model.frame_periods = 1
    model.r_noise = 419
    model.write_bank(1, constant_bank((1024, 0)))
    model.delay_registers = [5, 6, 7]
    count = 8192
    rng = np.random.default_rng(11)
    y_i = rng.integers(-3000, 3000, (8, count))
    y_q = rng.integers(-3000, 3000, (8, count))
    valid = np.ones((8, count), bool)

    # frame 0 runs on the reset bank with zero covariance
    model.run(y_i[:, :16], y_q[:, :16], valid[:, :16])
    model.start()
    model.arm(rm.Change(delays=True, bank_swap=True, clear=True))
    model.run(y_i, y_q, valid)
    expect(model.changes_taken[0][0], 1, "change taken at frame 1")

    # frame 1 adapts; a save to set 3 and a clear are taken at frame 2
    model.arm(rm.Change(save=True, clear=True, save_set=3))
    model.run(y_i[:, :-8], y_q[:, :-8], valid[:, :-8])
    covariance_saved = model.engine.values()
    model.run(y_i[:, -8:-2], y_q[:, -8:-2], valid[:, -8:-2])
    taps_before = [list(lane.taps) for lane in model.lanes]
    result = model.run(y_i[:, -2:], y_q[:, -2:], valid[:, -2:])
    expect(model.changes_taken[-1][0], 2, "second change at frame 2")

    # sample F-1 still uses the old taps, sample F none
    lane0_taps = taps_before[0]
    acc_i = sum(h[0] * 1024 for h in lane0_taps)
    acc_q = sum(h[1] * 1024 for h in lane0_taps)
    expected = (rm.sat(int(y_i[0, -1]) - rm.rnd(acc_i, 12), 16), rm.sat(int(y_q[0, -1]) - rm.rnd(acc_q, 12), 16))
    expect((result.out_i[0][1], result.out_q[0][1]), expected, "sample F-1 with the old taps")
    expect(model.engine.d, [model.p_init + model.q_noise] * size, "clear, then Q in the first block")
    result = model.run(y_i[:, :8], y_q[:, :8], valid[:, :8])
    expect((result.out_i[0][0], result.out_q[0][0]), (int(y_i[0, 0]), int(y_q[0, 0])), "sample F with cleared taps")
    expect(model.lanes[0].shadow, lane0_taps, "shadow holds the outgoing taps")
    expect(rm.unpack_record(model.records[3], size), (taps_before, covariance_saved), "saved record")
    block = model.blocks[-1]
    expect((block.frame, block.block, block.first_after_change, block.full_update), (2, 0, True, False), "first block after a change")
    expect(block.gains, [(0, 0)] * size, "zero gains in the first block")
    expect(model.blocks[-2].full_update, True, "last block of frame 1")
    expect(any(value != 0 for pair in lane0_taps for value in pair), True, "taps adapted in frame 1")

    # restore set 3 at frame 3
    model.arm(rm.Change(restore=True, restore_set=3))
    model.run(y_i[:, 8:], y_q[:, 8:], valid[:, 8:])
    expect(model.engine.d, [value + model.q_noise for value in covariance_saved[:size]], "restored covariance")
    model.run(y_i[:, :8], y_q[:, :8], valid[:, :8])
    expect([list(lane.taps) for lane in model.lanes], taps_before, "restored taps")
    expect(model.gain_updates, 3 * 1023 + 1, "GAIN_UPDATES")


@case
def canceller_registers():
    model = rm.Canceller(num_paths=4)
    expect(model.read_register(0x00), 0x5249_C004, "ID")
    expect(model.read_register(0x28), 0x4_0000, "P_INIT reset value")
    model.write_register(0x20, 0x1234_5678)
    model.write_register(0x3C, 0xFFFF)
    model.write_register(0x40, 5)
    expect((model.r_noise, model.read_register(0x3C)), (0x34_5678, 0x1FFF), "R_NOISE and DELAY3 fields")
    expect(model.delay_registers, [0, 0, 0, 0x1FFF], "DELAY4 does not exist at P = 4")
    expect(model.read_register(0x44), 0, "undefined offset")
    change = rm.Change.from_arm(0x3A1D)
    expect(change, rm.Change(True, False, True, True, True, 10, 3), "ARM fields")
    expect(change.frame_action(), rm.FRAME_CLEAR, "clear takes precedence")
    expect(rm.Change(save=True, restore=True).frame_action(), rm.FRAME_LOAD, "restore before save")


def interferer_setup(seed=1):
    """Two-path interferer at -10 dBFS and noise at -40 dBFS on eight antennas."""
    rng = np.random.default_rng(seed)
    size = 4
    model = rm.Canceller(num_paths=size)
    model.frame_periods = 1
    model.r_noise = 419
    model.q_noise = 1
    model.p_init = 0x4_0000
    model.corr_ctrl = 1

    # QPSK candidates; candidate 5 is the active aggressor, held over two 30.72 Msps samples
    candidates = [[tuple(pair) for pair in (rng.integers(0, 2, (1024, 2)) * 10 - 5).tolist()] for _ in range(8)]
    model.candidates = candidates
    bank = [(82 * candidates[5][j >> 1][0], 82 * candidates[5][j >> 1][1]) for j in range(2048)]
    model.write_bank(1, bank)
    delays = (96, 200, 150, 250)
    model.delay_registers = list(delays)

    values_i, values_q = model.generator.period(bank, delays)
    u = (values_i + 1j * values_q) / 2048
    taps = np.zeros((8, size), complex)
    taps[:, 0] = 0.9 * np.exp(2j * np.pi * rng.random(8))
    taps[:, 1] = 0.5 * np.exp(2j * np.pi * rng.random(8))
    clean = taps @ u
    clean *= math.sqrt(0.1 / np.mean(np.abs(clean) ** 2))
    return model, clean, rng


@case
def canceller_cancels_two_paths():
    model, clean, rng = interferer_setup()
    periods = 3
    signal = np.tile(clean, periods)
    noise = (rng.normal(size=signal.shape) + 1j * rng.normal(size=signal.shape)) * math.sqrt(1e-4 / 2)
    y = (signal + noise) * 32768
    y_i = np.clip(np.round(y.real), -32768, 32767).astype(np.int64)
    y_q = np.clip(np.round(y.imag), -32768, 32767).astype(np.int64)
    valid = np.ones(y_i.shape, bool)

    model.start()
    model.arm(rm.Change(delays=True, bank_swap=True, clear=True))
    result = model.run(y_i, y_q, valid)

    # residual power per block, from frame 1 on
    residual = (np.array(result.out_i, float) ** 2 + np.array(result.out_q, float) ** 2) / 32768 ** 2
    residual = residual.reshape(8, -1, 8).mean(axis=2)[:, 1024:]
    power_in = float(np.mean((y_i[:, 8192:] / 32768.0) ** 2 + (y_q[:, 8192:] / 32768.0) ** 2))
    print(f"    input {10 * math.log10(power_in):.1f} dBFS")
    for start, stop in ((0, 16), (16, 64), (64, 256), (256, 1024), (1024, 2048)):
        level = 10 * math.log10(residual[:, start:stop].mean())
        print(f"    blocks {start:4d} to {stop - 1:4d}: residual {level:6.1f} dBFS, drop {10 * math.log10(power_in) - level:5.1f} dB")
    drop = 10 * math.log10(power_in / residual[:, 256:512].mean())
    if drop <= 20:
        raise AssertionError(f"residual drop {drop:.1f} dB by blocks 256 to 511")

    # the correlator finds candidate 5 with both paths (delay / 8 plus the feed filter's 2.4 lags)
    detection = model.detections[1]
    lags = sorted(lag for lag, _ in detection.paths[:2])
    print(f"    detection: candidate {detection.candidate}, paths {detection.paths}")
    expect(detection.candidate, 5, "detected candidate")
    expect(abs(lags[0] - 14) <= 1 and abs(lags[1] - 27) <= 1, True, f"lags {lags}")
    expect(model.history[4:8], detection.history_entries, "history entries of the second integration")
    expect(model.hist_ptr, 12, "HIST_PTR after three integrations")


@case
def canceller_reset_values_cancel():
    # paths of up to 0.18 on a random bank within +-1500, noise of +-8 LSB, at the reset values
    for size in (3, 4, 5):
        rng = np.random.default_rng(60 + size)
        model = rm.Canceller(num_paths=size)
        model.frame_periods = 1
        bank = [tuple(pair) for pair in rng.integers(-1500, 1501, (2048, 2)).tolist()]
        model.write_bank(1, bank)
        delays = [int(delay) for delay in rng.integers(0, 8192, size)]
        model.delay_registers = delays
        values_i, values_q = model.generator.period(bank, delays)
        y_i = np.zeros((8, 8192), dtype=np.int64)
        y_q = np.zeros((8, 8192), dtype=np.int64)
        for k in range(8):
            taps = rng.uniform(0, 0.18 * 65536, size) * np.exp(2j * np.pi * rng.random(size))
            tap_i = np.round(taps.real).astype(np.int64)
            tap_q = np.round(taps.imag).astype(np.int64)
            y_i[k] = (tap_i @ values_i - tap_q @ values_q + 2048) >> 12
            y_q[k] = (tap_i @ values_q + tap_q @ values_i + 2048) >> 12
        y_i += rng.integers(-8, 9, y_i.shape)
        y_q += rng.integers(-8, 9, y_q.shape)
        valid = np.ones((8, 8192), bool)

        # change at frame 1, then three periods of monitor windows after the first, which converges
        model.start()
        model.arm(rm.Change(delays=True, bank_swap=True, clear=True))
        model.run(y_i, y_q, valid)
        levels = []
        for window in range(24):
            part = slice(1024 * (window % 8), 1024 * (window % 8 + 1))
            model.run(y_i[:, part], y_q[:, part], valid[:, part])
            levels.append(max(10 * math.log10(max(lane.mon_resid, 1) / lane.mon_input) for lane in model.lanes))
        worst = max(levels[1:])
        print(f"    P = {size}: MON_RESID {levels[0]:.1f} dB from MON_INPUT in the first window, "
              f"at most {worst:.1f} dB in the 23 after it")
        if worst > -30:
            raise AssertionError(f"P = {size}: residual {worst:.1f} dB from the input")


def main():
    passed = 0
    failed = 0
    for function in CASES:
        name = function.__name__
        try:
            function()
        except Exception as error:  # report every failure and go on
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
