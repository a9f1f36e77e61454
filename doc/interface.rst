Interface
=========

This chapter gives what is seen at the ports and registers of ``ric_top`` and ``ric_lane``, fully enough
to verify the block from. Arithmetic, timing inside the pipeline and the floorplan are in the
specification chapter.

Conventions
-----------

A *core cycle* is one period of ``clk_core``. A *slot* is eight core cycles and carries one sample of
every antenna. A *block* is eight slots (64 core cycles). A *period* is 1024 blocks (8192 samples,
66.67 us), which is one period of the aggressor waveform and one correlator integration. A *frame* is
``FRAME_PERIODS`` periods. Samples are numbered from 0 at the start of each period (``n``, 0 to 8191)
and blocks from 0 at the start of each frame. The first sample of a block is its *observation sample*.

``P`` is the parameter ``NUM_PATHS``, the number of tracked paths (3 to 5).

All complex words carry I in the low half and Q in the high half, as two's-complement fields.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 983.04 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``clk_rif0`` .. ``clk_rif7``
     - in
     - 1 each
     -
     - radio-interface clock of antenna k, 122.88 MHz, synchronous to ``clk_core`` at 1:8
   * - ``rst_rif_n``
     - in
     - 8
     - async
     - bit k resets the radio-interface side of lane k, low active
   * - ``ant_in0_iq`` .. ``ant_in7_iq``
     - in
     - 32 each
     - ``clk_rif``\ k
     - antenna sample, I in [15:0], Q in [31:16]
   * - ``ant_in0_valid`` .. ``ant_in7_valid``
     - in
     - 1 each
     - ``clk_rif``\ k
     - sample valid
   * - ``ant_out0_iq`` .. ``ant_out7_iq``
     - out
     - 32 each
     - ``clk_rif``\ k
     - residual sample, same format
   * - ``ant_out0_valid`` .. ``ant_out7_valid``
     - out
     - 1 each
     - ``clk_rif``\ k
     - residual valid
   * - ``frame_strobe``
     - in
     - 1
     - ``clk_core``
     - frame start marker
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz, asynchronous to the others
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, low active, released on an ``hclk`` edge
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``clk_core``
     - interrupt, high while any enabled status bit is set
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` on every clock of the block
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in / out
     - 36
     - ``scan_clk``
     - scan chains: bits 4k to 4k+3 belong to lane k, bits 32 to 35 to the top

``hburst`` and ``hprot`` are accepted and ignored. Bursts are served as single transfers. A transfer
starts on ``htrans[1]`` alone: NONSEQ and SEQ are served alike, and IDLE and BUSY start nothing, so
``htrans[0]`` is not read.

Lane ports
----------

The lane is hardened once and placed eight times. Every input is registered at the lane pin, and every
output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``, ``clk_rif``
     - in
     - 1 each
     -
     - core clock and the antenna's radio-interface clock
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - synchronous core reset, low active, already synchronized at the top
   * - ``rst_rif_n``
     - in
     - 1
     - ``clk_rif``
     - synchronous radio-interface reset, low active, already synchronized at the top
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in / out
     -
     -
     - test controls and the lane's four scan chains
   * - ``ant_in_iq[31:0]``, ``ant_in_valid``
     - in
     -
     - ``clk_rif``
     - antenna sample
   * - ``ant_out_iq[31:0]``, ``ant_out_valid``
     - out
     -
     - ``clk_rif``
     - residual sample
   * - ``bc_slot``
     - in
     - 1
     - ``clk_core``
     - high in cycle 0 of every slot
   * - ``bc_obs``
     - in
     - 1
     - ``clk_core``
     - with ``bc_slot``: the words of this slot belong to an observation sample
   * - ``bc_kind[2:0]``
     - in
     - 3
     - ``clk_core``
     - kind of the word in this cycle (table below)
   * - ``bc_sel``
     - in
     - 1
     - ``clk_core``
     - this lane is addressed (driven for each lane separately by the top)
   * - ``bc_addr[4:0]``
     - in
     - 5
     - ``clk_core``
     - path, register or action
   * - ``bc_word[63:0]``
     - in
     - 64
     - ``clk_core``
     - the word
   * - ``ret_feed_valid``, ``ret_feed_iq[31:0]``
     - out
     -
     - ``clk_core``
     - decimated feed for the correlator
   * - ``ret_valid``, ``ret_word[31:0]``
     - out
     -
     - ``clk_core``
     - readback word

Lane bus
~~~~~~~~

Values below are those at the outputs of the lane's pin registers. The top registers the broadcast at
its source, once more in the east region, and the lane registers it at its pin, so every lane sees
the same word in the same cycle.

.. list-table::
   :header-rows: 1

   * - ``bc_kind``
     - name
     - ``bc_sel``
     - ``bc_addr``
     - ``bc_word``
   * - 0
     - idle
     - ignored
     - ignored
     - ignored
   * - 1
     - regressor
     - ignored
     - path p
     - [11:0] u_p I, [23:12] u_p Q; in an observation slot also [39:24] k_p I, [55:40] k_p Q, else zero
   * - 2
     - tap write
     - this lane
     - path p
     - [17:0] tap I, [35:18] tap Q, written into the shadow tap of path p
   * - 3
     - register write
     - this lane
     - register
     - [31:0] data
   * - 4
     - register read
     - this lane
     - register
     - ignored; the lane answers on ``ret_word`` two cycles later with ``ret_valid``
   * - 5
     - frame action
     - ignored
     - [1:0] action
     - ignored; sent in slot cycle 7 (see below)

Regressor words for sample n+1 arrive in slot cycles 0 to P-1 of the slot in which sample n enters
the core (``bc_slot`` marks slot cycle 0), with the word of path p in slot cycle p. A slot without
regressor words gives a zero replica. The other kinds use slot cycles P to 7, the cycles that a
``clk_rif`` move adds after slot cycle 7, and any slot cycle while no regressor words are sent
(``CTRL.run`` is 0, or the sequencer waits for a strobe). A frame action is sent in slot cycle 7 of
the slot in which the second-to-last sample before the frame enters the core, the last cycle before
the regressors of the frame's first sample arrive, and acts at the end of that cycle. Where a
``clk_rif`` move shortens that slot, the action is sent once, in the first cycle of the next slot.
The actions are:

.. list-table::
   :header-rows: 1

   * - action
     - name
     - effect on the taps
   * - 1
     - snapshot
     - shadow taps take the active taps
   * - 2
     - load
     - active and shadow taps are exchanged
   * - 3
     - clear
     - shadow taps take the active taps, and the active taps become zero

Every action puts the outgoing active taps into the shadow copy, so a save reads them from there.

Lane registers, through kinds 3 and 4 (``bc_addr``):

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - content
   * - 0
     - ``LANE_CTRL``
     - RW
     - [0] feed source (0 input, 1 residual); [1] cancel (1 subtracts the replica); [11:8] monitor window W, 4 to 15 (values below 4 act as 4); reset value 0x0000_0A02
   * - 1
     - ``MON_COUNT``
     - R
     - [15:0] number of monitor windows completed since reset, modulo 2^16
   * - 2
     - ``MON_INPUT``
     - R
     - mean input power of the last window
   * - 3
     - ``MON_RESID``
     - R
     - mean residual power of the last window
   * - 8 + 2p, 9 + 2p
     - ``SHADOW_I``\ p, ``SHADOW_Q``\ p
     - R
     - shadow tap of path p, sign-extended to 32 bits
   * - 20 + 2p, 21 + 2p
     - ``TAP_I``\ p, ``TAP_Q``\ p
     - R
     - active tap of path p, sign-extended to 32 bits

A read of any other address returns zero. ``MON_COUNT``, ``MON_INPUT`` and ``MON_RESID`` are latched
together at the end of a window, so software reads the count before and after the two powers and
retries when it changed.

AHB-Lite slave
--------------

The slave answers 32-bit transfers (``hsize`` = 2) at word-aligned addresses. From the first ``hclk``
edge at which ``hresetn`` is low, and as long as it stays low, ``hreadyout`` is high and ``hresp`` is
OKAY, as AHB-Lite requires. IDLE and BUSY transfers get a zero-wait OKAY. A transfer of another
size or at an unaligned address, and any transfer while ``rst_core_n`` holds the ``clk_core`` half
in reset, gets a two-cycle ERROR response at once. Every other transfer waits (``hreadyout`` low)
while the bridge passes it to ``clk_core`` and back, which takes about 6 ``hclk`` cycles when the
resource is free. A transfer at an unmapped address and a write to a read-only region wait like a
served transfer and then get the two-cycle ERROR response.

Memory map (``haddr``, byte addresses):

.. list-table::
   :header-rows: 1

   * - range
     - region
     - access
   * - 0x0000 - 0x00FF
     - control and status registers
     - RW
   * - 0x0100 - 0x04FF
     - lane registers: lane k at 0x0100 + 0x80 k, lane register r at + 4 r
     - RW
   * - 0x0800 - 0x0BFF
     - path history, 128 entries of 64 bits (low word at the lower address)
     - R
   * - 0x2000 - 0x3FFF
     - candidate sequences: candidate c at 0x2000 + 0x400 c, 128 words of 64 bits
     - RW
   * - 0x4000 - 0x4FFF
     - saved states: set r at 0x4000 + 0x100 r, a 2048-bit record as 64 words of 32 bits
     - RW
   * - 0x8000 - 0xBFFF
     - waveform bank 0 at 0x8000 and bank 1 at 0xA000, 256 words of 256 bits (32 bytes each)
     - RW

Lane register writes reach only ``LANE_CTRL``; writes to other lane addresses are carried to the
lane and ignored there. The accumulators of the correlator are not mapped.

Every write to an SRAM region is a complete read-modify-write of one 32-bit part: the slave reads the
word, replaces the addressed part, writes the word back, and only then completes the transfer. No
other access to that SRAM comes between the read and the write, so nothing is left waiting in a
staging register.

Control and status registers (offset from 0x0000):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - R
     - 0x5249_C000 + P
     - [3:0] P
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] run: the sequencer waits for a frame strobe and then counts. A strobe sampled less than 101 ``clk_core`` cycles after counting stopped, or before the 105th ``clk_core`` edge after the release of ``rst_core_n``, is ignored, and the count waits for the next one. While it waits, the lanes get no regressor words. Clearing it stops the counters and the broadcast at the next slot boundary, or, from the last block before a frame start at which a change is taken, at that frame start. A stop keeps the engine's update of the block after the last one whose gains were sent, and ``GAIN_UPDATES`` counts that update, though its gains are not sent
   * - 0x08
     - ``STATUS``
     - R, W1C
     - 0
     - [0] detection done; [1] early strobe; [2] missing strobe; [3] change taken; [8] counting (R); [9] change pending (R); [10] active waveform bank (R)
   * - 0x0C
     - ``IRQ_EN``
     - RW
     - 0
     - enables of ``STATUS`` bits 3 to 0 onto ``irq``
   * - 0x10
     - ``ARM``
     - RW
     - 0
     - [0] delays, [1] bank swap, [2] save, [3] restore, [4] clear; [11:8] save set; [15:12] restore set. Bits 4 to 0 read as pending until the change is taken at its frame start. A write adds the bits that it sets to those pending, and a set field changes only when its save or restore bit is written 1. Only ``rst_core_n`` withdraws a pending change
   * - 0x14
     - ``FRAME_PERIODS``
     - RW
     - 150
     - [7:0] periods per frame, 1 to 255 (0 acts as 1); read at every frame start
   * - 0x18
     - ``UL_PATTERN``
     - RW
     - 0xFFFF_FFFF
     - bit i marks pattern unit i of the frame as uplink
   * - 0x1C
     - ``UL_UNIT``
     - RW
     - 1
     - [15:0] blocks per pattern unit (0 acts as 1). Write it only while ``CTRL.run`` is 0
   * - 0x20
     - ``R_NOISE``
     - RW
     - 0x10
     - [23:0] measurement noise R, unsigned
   * - 0x24
     - ``Q_NOISE``
     - RW
     - 0x1
     - [23:0] process noise Q, unsigned. A write acts from the next diagonal entry that the engine updates, so one block may add the old value to its first entries and the new value to the rest
   * - 0x28
     - ``P_INIT``
     - RW
     - 0x4_0000
     - [23:0] covariance diagonal loaded by a clear, read when the clear is applied in the last 10 slots before the frame start
   * - 0x2C
     - ``CORR_CTRL``
     - RW
     - 0
     - [0] correlator enable; [6:4] antenna whose feed is correlated; both read at every period start
   * - 0x30 + 4p
     - ``DELAY``\ p
     - RW
     - 0
     - [12:0] delay of path p in samples at 122.88 Msps, taken at an armed frame. It is read when the change is decided, 8 blocks before the frame start at which the change is taken
   * - 0x50
     - ``DET_CAND``
     - R
     - 0
     - [2:0] strongest candidate of the last integration; [31:16] count of the frame in which the integrated period lies
   * - 0x54 + 4p
     - ``DET_PATH``\ p
     - R
     - 0
     - [5:0] lag of the p-th strongest local maximum; [31:8] its magnitude, bits 31 to 8
   * - 0x68
     - ``HIST_PTR``
     - R
     - 0
     - [6:0] next history entry to be written
   * - 0x6C
     - ``FRAME_COUNT``
     - R
     - 0
     - [15:0] frames since counting started
   * - 0x70
     - ``GAIN_UPDATES``
     - R
     - 0
     - blocks for which the engine made a full update
   * - 0x74
     - ``CORE_CYCLES``
     - R
     - 0
     - free-running ``clk_core`` counter

Writes to read-only registers and to undefined offsets are ignored and answered OKAY. Undefined offsets
read zero. Bits outside a register's fields read zero, and writes to them are ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - candidate SRAM c
     - AHB against the correlator
     - The correlator reads one word in each slot, in a fixed slot cycle, and always goes first. An AHB read or read-modify-write waits for the next cycles that it does not use. A write during an integration changes the sums from the next slot on; software writes candidates while the correlator is disabled.
   * - accumulator register file c
     - AHB against the correlator
     - Not mapped, so they never meet.
   * - waveform bank, active
     - AHB write
     - Refused with ERROR. The active bank is the one that the regressor generator reads, and from the moment a swap is armed also the bank that it will read. Reads are served between the generator's reads.
   * - waveform bank, inactive
     - AHB write
     - Served at once; the generator never reads it.
   * - state SRAM pair
     - AHB against the engine
     - The engine's save and restore accesses go first; an AHB access waits until the engine leaves the pair free. An AHB write to a set that an armed save or restore names is carried out, and the order against the engine's access is that of the two requests.
   * - path history
     - AHB read against the peak search
     - The peak search writes P entries after each integration and goes first; the read waits.
   * - path history
     - peak search write against read
     - An AHB read returns the entry as it stands in the cycle of the SRAM read: the old entry before the write, the new one after.
   * - any SRAM word
     - partial and interleaved AHB writes
     - Each 32-bit write is a whole read-modify-write before the next transfer starts, so every order of parts and addresses gives the word that the last write of each part left.
   * - lane register
     - AHB against save readback and restore loading
     - The lane bus serves one request a cycle in slot cycles P to 7. Engine traffic goes first; an AHB access waits. Restore and save traffic uses at most every other cycle.

Resets
------

Each reset can act alone. The table gives what it clears, its minimum length and what is lost around
its release.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - around release
   * - ``rst_core_n``
     - every ``clk_core`` register at the top and in the lanes: counters stop and wait for a strobe, taps and covariance are zero, registers take their reset values; the ``hclk`` half of the bridge is held in reset through a synchronizer and answers ERROR
     - 32 ``clk_core`` cycles and at least 4 ``hclk`` cycles, with both clocks running
     - a ``frame_strobe`` sampled before the 105th ``clk_core`` edge after release starts no count; AHB transfers get ERROR until the release has passed the synchronizer into ``hclk`` (four to five ``hclk`` edges). Every ``ant_out`` is zero and invalid from the second ``clk_rif`` edge after the assertion, or the third where the assertion falls more than two ``clk_core`` cycles after a ``clk_rif`` edge, until the sample captured at the first ``clk_rif`` edge after the release, or the second where the release falls more than three ``clk_core`` cycles after a ``clk_rif`` edge. Close to either boundary both outcomes can occur
   * - ``rst_rif_n[k]``
     - lane k's ``clk_rif`` registers: ``ant_out``\ k is zero and invalid, samples are not taken, and the core side of lane k goes on with an invalid sample in every slot
     - 4 ``clk_rif`` cycles
     - the first sample taken is the one at the fifth ``clk_rif``\ k edge after release (the sixth where the release falls close to an edge); samples that were in the lane when the reset started are lost
   * - ``hresetn``
     - the ``hclk`` half of the bridge from the first ``hclk`` edge at which ``hresetn`` is low, and through a synchronizer the ``clk_core`` half; registers are not cleared
     - 8 ``hclk`` cycles, which covers the four-stage synchronizer into ``clk_core``
     - a transfer may start on the first ``hclk`` edge after release; it waits until the ``clk_core`` half is out of reset and is then served

The held address and data of the bridge have no reset. A reset synchronizer clears asynchronously and
is followed by two ordinary flip-flops, whose output is the synchronous reset of its domain, so an
assertion never reaches synchronous logic between clock edges. While the ``clk_core`` half is in reset
the ``hclk`` half answers every transfer with ERROR, including one that was waiting when the reset
arrived.
