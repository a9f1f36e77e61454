Remote interference canceller
=============================

The canceller removes ducted downlink interference from the eight uplink antenna streams of a TDD
base station. Each antenna has a lane partition (``ric_lane``, instances ``u_lane0`` to ``u_lane7``
from north to south), which subtracts a regenerated replica of the interference from every sample and
tracks each path's complex tap with a Kalman update. The top (``ric_top``) detects the aggressor's
reference sequence and its strongest delayed paths on one selected antenna, regenerates the aggressor
waveform at each path's delay, and runs one covariance and gain engine for all eight antennas, which
see the same regressors. Software controls the block over AHB-Lite. Ports and registers are given in
the interface chapter.

The number of tracked paths P is the parameter ``NUM_PATHS`` of both levels (3 to 5). A slot has
eight core cycles, so one complex multiplier in the lane serves every path of the replica, one path
a cycle, and a second one serves every path of the tap update. Every rate and recursion below holds
for 3, 4 and 5 paths.

Numbers
-------

Every quantity is a two's-complement integer. The real value that it stands for is given as a format
Qm.f (m integer bits including the sign, f fraction bits).

.. list-table::
   :header-rows: 1

   * - quantity
     - bits (I and Q each)
     - format
   * - antenna sample y, residual e
     - 16
     - Q1.15
   * - replica r
     - full width, not limited
     - Q.15
   * - waveform sample w, regressor u
     - 12
     - Q1.11
   * - tap h
     - 18
     - Q2.16
   * - gain k
     - 16
     - Q4.12
   * - covariance entries, v, noise R and Q
     - 24
     - Q2.22
   * - decimated feed x
     - 16
     - Q1.15
   * - candidate sample c
     - 4
     - integer -8 to 7
   * - correlation sum
     - 32
     - integer

Two operations recur. ``rnd(x, s)`` is ``(x + 2^(s-1)) >> s`` with an arithmetic shift, which rounds
half up. ``satN(x)`` limits x to the N-bit range, -2^(N-1) to 2^(N-1) - 1. A complex product
(a + jb)(c + jd) is ``(ac - bd) + j(ad + bc)`` formed at full width before any rounding.

Timing
------

``clk_core`` runs at 983.04 MHz, eight times ``clk_rif``. Every eighth core edge coincides with a
``clk_rif`` edge. A sample of antenna k is captured at a ``clk_rif``\ k edge E; it enters the core
domain at the second core edge after E, which starts slot cycle 0 of its slot. All lanes share one
slot timing, which the top takes from a toggle register on ``clk_rif0`` sampled in ``clk_core``,
because the eight radio-interface clocks are aligned. While ``rst_rif_n[0]`` holds that register,
the top ends a slot every eight core cycles on its own, so its slots keep step with the other lanes'
samples through a reset of lane 0's radio interface. Paths between ``clk_rif``\ k and ``clk_core``
are ordinary single-cycle paths between related clocks. Each lane finds the edges E of its own
``clk_rif`` from a toggle register of its own, so a lane whose ``clk_rif`` phase moves by whole core
cycles, as after a new SYSREF alignment, takes its slot timing from the new edges without a reset.
When every ``clk_rif`` moves together, the slot at the move is 1 to 15 core cycles long. A longer
slot waits after slot cycle 7 for the new edge, and a shorter one leaves out its last slot cycles, so
each slot event comes at most once and the counts of samples, monitor windows and decimated samples
keep step. Only the samples next to the move are affected. Each leaves as its input or with its
whole replica, updates its taps once or not at all, and is counted whole or not at all by the
monitor, and the feed can take one in place of the other. Where the move makes the slot five core
cycles or shorter, the sample at the move can also leave as the residual before it, or as zero and
invalid. The two samples after a shortened slot leave as their input and update no tap, because the
first one's replica may be incomplete and the second one's first regressor words leave the top
against the old edges. Every later sample is exact.

The top's slot, block, period and frame counters start at the first ``frame_strobe`` after reset
while ``CTRL.run`` is 1. A strobe sampled before the 105th ``clk_core`` edge after the release of
``rst_core_n``, or less than 101 core cycles after the core edge at which counting stopped, starts
nothing, and the count waits for the next strobe. A ``frame_strobe`` sampled high at core edge S marks the sample captured at
the first ``clk_rif`` edge at or after S as the first sample of a frame. The counters then run
freely. The frame that the first strobe marks is frame 0. Its first sample gets no regressor words,
so it has a zero replica, updates no tap and feeds zero to the correlator. The words of the second
sample leave the top before that sample's first ``clk_rif`` edge, so a strobe sampled at that edge or
one core cycle before it comes too late for them, and the second sample also has a zero replica.
Sample the strobe at least two core cycles before the edge to avoid this. While the sequencer waits
for the strobe, no regressor words are sent. The engine makes no
update for block 0 of frame 0, so that block sends no gains, adds no Q and is not counted in
``GAIN_UPDATES``. While the counters are stopped, the engine ends the update that a stop keeps, the
top loads the regressors of sample 8 into it, once after the core reset and again after each stop,
and the generator repeats the words of sample 1. This takes the 101 core cycles in which a strobe
starts nothing. The engine makes block 1's update from the count start, so a start that ends before
a strobe leaves the covariance and ``GAIN_UPDATES`` as they were. The delays and bank in force
cannot change while the counters are stopped, so the loaded regressors and the repeated words hold
however long the count waits.
Until a change is taken the active delays are zero and bank 0 is active, and no
change is taken at the start of frame 0. Bank 0 cannot be written before a swap makes it inactive,
so until the first swap is taken the regressors come from whatever bank 0 holds. Keep
``LANE_CTRL.cancel`` at 0 in every lane until then. Each sample's regressors use the delays and bank in force for the frame that the sample belongs to.
A later strobe is only compared with the count: one that marks any other sample sets
``STATUS.early``, and a frame start that no strobe marks sets ``STATUS.missing``. Neither moves the
count.

Lane partition
--------------

Input stage
~~~~~~~~~~~

``ant_in_iq`` and ``ant_in_valid`` are captured on every ``clk_rif`` edge and moved to the core at
slot cycle 0 as y and its valid flag. An invalid sample is taken as y = 0.

Replica and subtraction
~~~~~~~~~~~~~~~~~~~~~~~

For each sample the lane forms, with the active taps h_p and the sample's regressors u_p::

    acc = sum over p of h_p * u_p          (complex, full width)
    r   = rnd(acc, 12)                     (I and Q)
    e   = sat16(y - r)                     when LANE_CTRL.cancel is 1
    e   = y                                when it is 0

The replica of a sample uses the active taps as they stand while its regressor words arrive, which is
the slot before the sample enters. Regressor words and the replica pipeline thus finish before the
sample arrives. e is registered in slot cycle 1.

Kalman tap update
~~~~~~~~~~~~~~~~~

On an observation sample that is valid, with ``LANE_CTRL.cancel`` at 1, each path's tap is updated
with the gain k_p that came with the sample's regressors::

    d   = k_p * e                          (complex, full width)
    h_p = sat18(h_p + rnd(d, 11))          (I and Q)

The product of path p is formed in slot cycles 2 + p to 4 + p and its tap is written in slot cycle
5 + p. The regressor word of path p for the next sample arrives in slot cycle p, before that write,
and the word for the sample after in slot cycle 8 + p, after it. The next sample therefore still
uses the old taps and the one after uses the new ones, and the recursion closes in 16 core cycles
for every P up to 5. An invalid observation sample updates nothing, so a gap on one antenna freezes that lane's
taps.

Restored taps are written ahead of time into a shadow copy by tap-write words and take effect on a
frame action (interface chapter, Lane bus). Every frame action moves the outgoing taps into the shadow
copy, from which a save reads them. Taps and shadow taps are zero after ``rst_core_n``.

Residual power monitor
~~~~~~~~~~~~~~~~~~~~~~

The monitor counts samples in windows of 2^W slots (W from ``LANE_CTRL``). In each slot with a valid
sample it adds ``yI^2 + yQ^2`` to an input sum and ``eI^2 + eQ^2`` to a residual sum. After the last
slot of a window it latches ``MON_INPUT = input sum >> W`` and ``MON_RESID = residual sum >> W``
together, increments ``MON_COUNT`` and clears both sums. The first window starts with the first slot
after ``rst_core_n`` ends. A write to ``LANE_CTRL`` drops the unfinished window and starts a new one
with the next slot.

Decimating feed
~~~~~~~~~~~~~~~

The feed is a 32-tap low-pass filter, decimating by 8 to 15.36 Msps, on the sequence s of samples
(y or e, selected by ``LANE_CTRL.feed``; zero for an invalid sample; zero before the first sample
after reset). For the observation sample of each block, at index i::

    x = sat16(rnd(sum over t = 0..31 of H[t] * s[i - t], 15))      (I and Q)

with H = -39, -59, -91, -130, -162, -159, -90, 79, 370, 787, 1313, 1906, 2506, 3042, 3446, 3665,
3665, 3446, 3042, 2506, 1906, 1313, 787, 370, 79, -90, -159, -162, -130, -91, -59, -39 (sum 32768).
x leaves on ``ret_feed_iq`` with ``ret_feed_valid`` 24 core cycles after the observation sample
entered the core.

Output stage
~~~~~~~~~~~~

e and its valid flag are moved to ``clk_rif`` and leave on ``ant_out_iq`` (zero when invalid) and
``ant_out_valid``. A sample captured at ``clk_rif`` edge t appears at the output register at edge
t + 2 and is captured downstream at edge t + 3. The port latency, counted from capture at the input to
capture by the downstream register, is therefore 3 ``clk_rif`` cycles on every lane, within the
limit of 3.

Top
---

Sequencer
~~~~~~~~~

The sequencer keeps the slot (8 cycles), block, period (1024 blocks) and frame counters, the frame
count, and the uplink pattern. Block b of a frame is uplink when bit ``(b / U) mod 32`` of
``UL_PATTERN`` is 1, with U = ``UL_UNIT``.

Software arms changes in ``ARM``: new path delays, a waveform bank swap, a save of the running state
to set s, a restore from set r, and a clear. Armed changes are taken together at a frame start. In
the regressor generator and the engine they take effect one block before it, because these work one
block ahead, and in the lanes at the frame's first sample. A change armed at least 8 blocks before a
frame start is taken there, provided that the tap loading of a restore and the readback of an
earlier save have ended; otherwise it waits for the next frame start. When a change is taken, at its
frame start, its ``ARM`` bits clear and ``STATUS.change`` is set. A change whose frame start is not
reached because counting stopped stays armed and is taken at a later frame start, which after a
restart is the start of frame 1 of the new count.

The lanes' frame action is clear when a clear is taken, load when a restore is taken, snapshot when
only a save is taken, and none otherwise. A clear takes precedence over a restore armed with it, for
the taps and for the covariance. A clear also sets the covariance to ``P_INIT`` times the
identity, and a restore loads it from the record, ahead of the frame's first block. A save writes the
covariance as it stood after the last block of the old frame and, once the frame action has passed,
the lanes' shadow taps, into set s. With a restore and a save of the same set, the restore reads the
record before the save writes it.

The first block after a change sends zero gains, and the engine then only adds Q.

Regressor generator
~~~~~~~~~~~~~~~~~~~

The active bank holds one period of the aggressor waveform at 30.72 Msps: 2048 complex samples,
eight to a 256-bit word (sample j at bits 24(j mod 8) to 24(j mod 8) + 23, I low), bits 192 to 255
unused. For path p and sample n of the period::

    j   = (n - DELAY_p) mod 8192
    a   = j >> 2,  f = j mod 4
    acc = sum over m = -1..2 of C[f][m] * w[(a + m) mod 2048]       (I and Q)
    u_p = sat12(rnd(acc, 10))

.. list-table:: Interpolator coefficients C[f][m] (cubic Lagrange, scaled by 1024)
   :header-rows: 1

   * - f
     - m = -1
     - m = 0
     - m = 1
     - m = 2
   * - 0
     - 0
     - 1024
     - 0
     - 0
   * - 1
     - -56
     - 840
     - 280
     - -40
   * - 2
     - -64
     - 576
     - 576
     - -64
   * - 3
     - -40
     - 280
     - 840
     - -56

For each path the generator keeps the word that holds sample a + 3 and the last four samples of the word before it, so it reads a word about every 32 samples for each path. The
regressors are broadcast once per slot to every lane, and those of each observation sample also go to
the engine one block ahead.

Covariance and gain engine
~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine holds the P x P Hermitian covariance: P real diagonal entries d_i and complex entries c_ij
above it (i < j), with P_ji the conjugate of P_ij. For each block b it computes the gains that are
broadcast with the regressors u of the block's observation sample.

A full update is made in a block that is uplink, while counting, and is not the first after a change::

    v_i  = sat24(rnd(sum over j of P_ij * conj(u_j), 11))                 (I and Q)
    s    = rnd(sum over i of Re(u_i * v_i), 11) + R_NOISE, limited to 16 .. 2^31 - 1
    z    = bit length of s (5 to 31)
    m    = (s * 2^16) >> z                       (2^15 <= m < 2^16)
    q    = floor(2^31 / m)                       (2^15 < q <= 2^16)
    k_i  = sat16(rnd(v_i * q, z + 3))                                     (I and Q)
    d_i  = clamp(d_i - rnd(Re(k_i * conj(v_i)), 12) + Q_NOISE, 0, 2^23 - 1)
    b_ij = min(d_i, d_j) >> G                    (with the new d_i and d_j)
    c_ij = clamp(c_ij - rnd(k_i * conj(v_j), 12), -b_ij, b_ij)            (I and Q, i < j)

G is 2 at P = 3 and 3 at P = 4 and 5, the least value with 2(P - 1) <= 2^G. The limit b_ij holds
the off-diagonal magnitudes of each row to at most 0.71 d_i, so the covariance is diagonally dominant
and stays positive semidefinite under any rounding. This matters because the rounding of k leaves
errors of up to 2^-13 of v in every entry, more than the small eigenvalues that an update leaves when
the covariance is large against R_NOISE. The lower limit of s keeps the rounding of v, at most one
LSB per path in the sum, small against s.

``GAIN_UPDATES`` counts these blocks. In every other block the gains are zero and d and c follow the
same formulas with k = 0. This adds Q_NOISE to the diagonal and brings a restored record within the
limits before its first full update. Both rounding steps of the covariance use the values of v and k
of the same block. The engine uses two complex multiply-accumulate units with three-stage pipelines
and an exact reciprocal, and closes the recursion within its 64 cycles. The covariance registers are
written only in idle cycles at the end of a block, where save and restore also reach them. The
covariance is zero after ``rst_core_n``.

Correlator
~~~~~~~~~~

Eight correlator lanes, one per candidate c, test 64 lags each on the feed of the antenna that
``CORR_CTRL`` selects. An integration covers the 1024 blocks of one period, with x[m] the feed sample
of block m of that period. ``CORR_CTRL`` is read at each period start. For every block m and lag L
(0 to 63) lane c forms::

    A_c[L] = sum over m = 0..1023 of x[m] * conj(c_c[(m - L) mod 1024])

as a read-modify-write of its register file, one lag per cycle. In the first pass of an integration
the product is written alone, so the result depends only on samples of that integration, whatever
the register file held. After the last pass the sums go to the peak search in lag order. Candidate
sample i of sequence c is bits 8(i mod 8) to 8(i mod 8) + 7 of word i >> 3 (I in the low nibble).
Sums are 32 bits (I in bits 31 to 0 of the register file word, Q above). Each product has I and Q
within ±2^19, so every sum stays within ±2^29 and every magnitude below 2^30.

Peak search
~~~~~~~~~~~

The magnitude of a sum is ``max(|I|, |Q|) + (min(|I|, |Q|) >> 1)`` with ``|-2^31|`` taken as
2^31 - 1. Lag L of candidate c is a local maximum when its magnitude is at least that of lag L - 1
and larger than that of lag L + 1 of the same candidate, where lags -1 and 64 count as zero. A path
half way between two lags, which gives them equal magnitudes, thus takes one place, at the later
lag. For each candidate the search
keeps the P largest local maxima, a lower lag first among equal magnitudes. A candidate with fewer
than P local maxima fills its list with entries of lag 0 and magnitude 0. The candidate whose
largest is greatest, the lower index among equals, is reported in ``DET_CAND`` and ``DET_PATH``, and
its P entries, strongest first, are written to the path history with the frame count of the frame
in which the integrated period lies. Then ``STATUS.detect`` is set. ``DET_CAND``, ``DET_PATH``, the
history and ``STATUS.detect`` are written within 10 slots after the last sample of the period.

History entry: bits 5 to 0 lag, 8 to 6 candidate, 11 to 9 rank, 15 to 12 zero, 47 to 16 magnitude,
63 to 48 frame count. Entries are written at ``HIST_PTR``, which then advances modulo 128.

Saved states
~~~~~~~~~~~~

A record holds 8 x P taps of 36 bits and the P^2 covariance values at 24 bits, 2040 bits at P = 5.
The tap of lane k and path p lies at bit 36(Pk + p) (I in the low 18 bits). Covariance value v lies at
bit 288P + 24v: first d_0 to d_(P-1), then Re and Im of each c_ij in row order (i < j). Bits above are
written as zero. Bit b of record r is bit b mod 256 of record word w = b >> 8, which is stored in
state SRAM w mod 2 at address 4r + (w >> 1). A save's record is complete 8 blocks after its frame
start.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
   * - candidate sequences
     - ``fakeram7_128x64``
     - 8
   * - correlation accumulators
     - ``fakeregfile_64x64``
     - 8
   * - active waveform banks
     - ``fakeram7_256x256``
     - 2
   * - path history
     - ``fakeram7_128x64``
     - 1
   * - saved states
     - ``fakeram7_64x256``
     - 2

The macros have a typical view only, so their timing carries a 10% derate, and figures that rest on
it are estimates. Their read data appears one cycle after the read.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source port
     - period
     - setup / hold uncertainty
     - reaches
   * - ``clk_core``
     - ``clk_core``
     - 1.01725 ns
     - 30 / 8 ps
     - both levels
   * - ``clk_rif0`` to ``clk_rif7`` (``clk_rif`` in the lane)
     - ``clk_rif0`` to ``clk_rif7``
     - 8.138 ns
     - 200 / 8 ps
     - input and output stage of lane k, and the top's phase register (``clk_rif0``)
   * - ``hclk``
     - ``hclk``
     - 2.5 ns
     - 75 / 8 ps
     - the ``hclk`` half of the AHB bridge
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - 100 / 8 ps
     - every register, mode ``shift`` only

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1 and the clock
multiplexer beside each clock port of the top selects ``scan_clk``, so both clock pins of every lane
carry ``scan_clk``. Every clock gate takes ``scan_en`` as its test enable.

``clk_rif``\ k and ``clk_core`` are related clocks: every path between them is timed as an ordinary
single-cycle path, with no multicycle or false path, and needs no synchronizer. ``hclk`` is
asynchronous to both. Its two crossings (request and acknowledge toggles, each through a two-stage
synchronizer) carry held address and data, which are bounded by ``set_max_delay
-ignore_clock_latency`` to one ``clk_core`` period and have no hold check.

Floorplan
---------

The die is a rectangle 1.4 times as tall as wide. The lanes are stacked north to south,
``u_lane0`` nearest the north region, with their west edges beside their input pins and their east
edges against the east region. The north region holds the AHB logic under a free stretch of the north
edge and the correlator, whose 16 macros stand in two rows, candidate SRAM beside its register file,
with the correlator logic between the rows; the path history SRAM lies beside the peak search. The
east region holds the two waveform and two state SRAMs in a column along the east edge with their
pins facing west, and between them and the lanes the regressor generator, the covariance engine and
the lane bus registers. A west column at most 12 um wide holds the input port buffers, the
``clk_rif`` multiplexers and the rif reset synchronizers.

A gap between two hard blocks (lanes, SRAMs, register files) is a channel for routing and buffering,
and is at most 12 um wide. A wider gap counts as a logic region only where its cells cover at least
40% of it, within 12 points of the top's 52%; a wide gap with a few cells in it is a channel that is
too wide.

The sizes follow from the measured cell areas:

- lane core area = lane cell area after scan, tree and repair / 0.58;
- top area without the lanes = (top cell area + macro area) / 0.52, with 13,821 um2 of macros
  (nine ``fakeram7_128x64`` at 361.2 um2, eight ``fakeregfile_64x64`` at 234.1, two
  ``fakeram7_256x256`` at 2,793.0 and two ``fakeram7_64x256`` at 1,556.1);
- die area = top area without the lanes + eight lane footprints, with height = 1.4 x width.

The measured figures and the outline drawn from them are kept in the runs record and fixed at RTL
freeze. Macros are turned only R0 or MY, because the fakeram pins lie on one edge in M4, and face
their logic. Their halos leave room for pin access and for hold buffers on their inputs. Partitions
route M1 to M6 and the top M1 to M7; M8 and M9 carry power.

Clock tree and skew schedule
----------------------------

``clk_core`` enters on the east edge where the trunk to the north region and the lane stack is
shortest, and reaches each lane's ``clk_core`` pin through the east region. Insertion from the port
to any register is at most 595 ps at every corner, and skew among registers at most 100 ps apart from
scheduled offsets of at most 150 ps. Inside a lane the ``clk_rif`` tree is built to the ``clk_core``
tree's latency; at the top, lane k's ``clk_rif`` is delayed to match the arrival at its ``clk_core``
pin.

The two limits are shared between the top's distribution and the lane's own tree. With a lane pin
arriving at P and the lane's registers L_min to L_max behind it, P + L_max and the top's latest
register must stay within 595 ps, and every register within 100 ps of every other. The budget at SS
is:

.. list-table::
   :header-rows: 1

   * - part
     - budget
     - measured (lane run 26, run 28 tree stage)
   * - lane tree, pin to registers
     - at most 300 ps, 40 ps of spread
     - 285 to 365 ps
   * - top distribution, port to lane pins
     - at most 200 ps
     - 197 to 234 ps
   * - top registers, port to registers
     - 460 to 560 ps
     - 464 to 772 ps

The lane's share needs its pin nearer the middle of the lane and a spine along its length, and the
top's share a trunk from the ``clk_core`` multiplexer to one tap a region, with each large clock
gate beside its registers and fed from its region's tap. Neither is built yet.

The schedule is a committed file that the clock stage applies. It starts from every SRAM and register
file clock pin at least 30 ps early at the fast corner (the macros' 50 ps hold does not scale with the
corner), and from loop registers of the tap and covariance recursions where a stage misses the
period. Lanes get no offset, because a late lane clock would only cost hold buffers on every ``bc_``
bit at the top.

At the top, the SRAMs' and the lanes' clock pins are held out while the tree builder balances the
top's registers, with the clock gates as plain sinks. Each gate is then moved up the tree, within
25 um, to the net whose arrival lets the registers behind it switch with the ungated ones. The lanes'
``clk_core`` pins hang on a net of their own from a buffer at the multiplexer. The latest of them sets
the level: the top's tree is delayed until its mean register arrival lies the lane's own mean latency
behind that pin, and the other lane pins are padded to the same arrival. Each SRAM clock pin and each
lane's ``clk_rif`` pin hangs behind a buffer of its own, because an SRAM clock pin loads a net as much
as fifty flip-flops. The SRAMs' buffers sit on the tree where the schedule puts them, and each
``clk_rif`` pin is padded until it arrives with its lane's ``clk_core`` pin.

A lane's ``clk_rif`` pin must arrive within 40 ps of its ``clk_core`` pin at every corner. The lane's
functional constraints add that tolerance to the uncertainty of every path between its two clocks,
so that the lane's own hold and setup repair cover it, and ``make targets-top`` holds the top to it.

In mode ``shift`` every multiplexer passes ``scan_clk``, which enters on the west edge, while the
functional clocks enter where their trees start. The clock stage therefore delays ``scan_clk`` into
the ``hclk`` multiplexer until the ``hclk`` registers switch with the ``clk_core`` registers, and into
each ``clk_rif`` multiplexer until the lane's ``clk_rif`` pin arrives with its ``clk_core`` pin, as in
mode ``func``. Without this the ``hclk`` registers took ``scan_clk`` about 580 ps ahead of the others.
The clock stage judges the ``clk_rif`` chains on placement estimates. The top is then routed in
detail once, in the ECO stage, which starts from the global route. It repairs hold in mode ``shift``
on the placement estimate first, with 50 ps of hold uncertainty on the lanes' ``clk_rif`` pins and the
AHB slave's registers and 15 ps of margin on the ``scan_in`` ports, for what the route moves; then,
in mode ``func``, it gives each register pair on a setup path under 20 ps of slack at SS a scheduled
skew of 30 ps (a launching register to an earlier leaf net of the tree, a capturing one to a later
leaf net, or behind up to four delay buffers on its clock pin where no later leaf net lies within
40 um), brings the ``clk_core`` port registers within 25 ps of the mean register arrival, and repairs
slew, setup and hold. After the route, on the extracted top, it judges the ``clk_rif`` chains again:
for each lane it takes out the pads nearest the multiplexer, as many as bring the lane's two pins
closest together at the worse of SS and FF, brings the port registers to the mean arrival again, and
repairs slew, setup and hold in mode ``func``, routing the changed nets again, up to twice. Hold in
mode ``shift`` is not repaired after the route. The final stage takes that database. This chain has
not yet made a finished top.

Power
-----

Both levels have M1 and M2 rails and M5 and M6 straps; the lane's supply pins are on M6. The top has a
mesh on M8 and M9, 2 um straps every 10 um (as resistive as M7 in the extraction rules), fed from
bumps on a 50 um grid, each modelled as source points on the M9 straps under a 16 um pad, with a row
of each rail's bumps over each correlator macro row, which draw about 5 W/mm2. Every SRAM and register
file has straps of its own over it and its halo (M5 every 1.08 um, M6 and M7 every 2.7 um) down to its
M4 supply pins. The top's supply shapes below M7 stay off the lane footprints, which the top reaches
only by vias from M7 onto the lanes' M6 pins. The static drop limit of 3% of a rail is shared as 1% in the lanes and 2% at the top, with
6 mW for each ``fakeram7_256x256``, 4 mW for each ``fakeram7_64x256`` and 2 mW for each other macro.

Test
----

Full scan, with four chains a lane (three on ``clk_core``, one on ``clk_rif``) and four at the top
(three on ``clk_core``, one on ``hclk``). No chain mixes clock domains or ends on a synchronizer's
first stage. Hold buffers stay under 8% of standard-cell area in the lanes and 10% at the top, and
SLVT cells at most 25% of cells.
