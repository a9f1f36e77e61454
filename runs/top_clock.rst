Top clock tree (runs 16 to 28, trials S to S3)
==============================================

Run 16 built the top's ``clk_core`` tree with the lane's settings and was
stopped: its mean register arrival was 726 ps at the slow corner, over the
595 ps insertion limit. The tree builder hung the 127 clock gates on a tree
of their own, clustered four to a buffer over up to 468 um (502 um of wire on
average to each gate), and then balanced every other register against that
slow tree with delay buffers, 67 of them and about 170 ps on each register's
path. The clock entered at the east edge 190 um from the tree's root, which
the builder put at the centre of the registers' bounding box, over the lane
stack. Three wire buffers carried the clock there (140 ps).

Trial trees
-----------

Each trial built the tree on run 15's placement and timed it on estimated
wires, without repair. The arrivals are every register's, in ps, at the slow
corner. "Gated" and "ungated" split the registers by whether a clock gate
stands on their path.

.. list-table::
   :header-rows: 1

   * - trial
     - settings beyond run 16's
     - mean
     - earliest
     - latest
     - mean, fast
   * - D
     - none (run 16)
     - 726.3
     - 666.5
     - 881.3
     - 436.2
   * - A
     - gates clustered 8 to a buffer within 40 um
     - 623.7
     - 527.6
     - 771.9
     - 372.4
   * - B
     - A, register clusters sized by the builder
     - 639.4
     - 548.5
     - 842.2
     - 381.6
   * - E
     - A, register clusters of 30 within 60 um
     - 626.0
     - 573.9
     - 737.5
     - 372.3
   * - G
     - gates clustered 16 to a buffer within 30 um
     - 654.0
     - 579.7
     - 817.4
     - 390.5
   * - H
     - A, buffers 100 um apart on the trunks
     - 617.3
     - 517.8
     - 762.7
     - 373.9
   * - I
     - A, buffers 150 um apart, branch buffers past 60 um
     - 641.2
     - 566.3
     - 810.5
     - 387.7
   * - K
     - A, north and east regions behind a buffer each at the entry
     - 875.7
     - 788.9
     - 952.7
     - 525.6
   * - L
     - gates as plain sinks (``-no_insertion_delay``)
     - 604.8
     - 493.7
     - 753.8
     - 359.3
   * - M
     - L, buffers 100 um apart on the trunks
     - 543.1
     - 424.1
     - 692.7
     - 332.8

Setting ``-delay_buffer_derate 0`` on A changed nothing. Splitting the
registers by region (K) made it worse: the builder padded both regions to the
latency of a few far-flung gates. In M the ungated registers averaged 486.6 ps
and the gated ones 596.4 ps, one gate and its subtree later.

What the stage does now
-----------------------

The top has its own clock stage. It builds the tree as in M, then moves each
clock gate up the tree to the net whose arrival lets the registers behind it
switch with the ungated ones, within 25 um of the gate, so that no new long
wire needs buffers. The lanes' ``clk_core`` pins hang on a net of their own
from a buffer at the multiplexer. The latest lane pin sets the level: the
top's tree is delayed until its mean lies the lane's mean latency (317 ps,
from the lane's routed run) behind that pin, and the other lane pins are
padded to it. The SRAMs then hang 75 ps ahead of the mean, and each lane's
``clk_rif`` pin is padded until it arrives with its ``clk_core`` pin.

Three intermediate runs were stopped. Run 18 moved gates without a distance
limit and then buffered every clock wire over 60 um: the new wires to the
moved gates and the tree's own 100 um trunks got 84 buffers, and the mean rose
from 546 to 618 ps. Run 19 drove the lanes through a second buffer level
beside the stack, which made the latest lane pin 318 ps against 235 ps with
one net.
Run 20 kept the 25 um limit but still buffered clock wires over 60 um, which
split 48 trunks of the tree into another level: the mean rose from 533 to
613 ps. The limit is now 120 um, above the tree's buffer spacing.

Run 22
------

Run 22 gave each SRAM clock pin and each lane's ``clk_rif`` pin a buffer of
its own, since an SRAM clock pin takes 25 fF. In run 21 two state SRAMs on
one trunk net had pushed the latest register to 897 ps. Its figures, on
estimated wires, at the stage's report:

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - earliest register
     - 446.3 ps
     - 278.6 ps
   * - mean register
     - 556.9 ps
     - 344.4 ps
   * - latest register
     - 730.4 ps
     - 457.8 ps
   * - lane clk_core pins
     - 220.1 to 259.9 ps
     - not printed

The lane's Liberty gives 264 to 356 ps from its ``clk_core`` pin to its
registers at the slow corner, so the lanes' registers reach about 484 to
616 ps. Insertion (730 ps) and skew (about 284 ps) miss their limits. After
repair, setup at the slow corner was -215.8 ps on ``scan_in[35]`` into a
scan input of the AHB slave, a path that exists only while the flow leaves
``scan_en`` free, and -23.2 ps register to register in correlator lane 5.
Hold at the fast corner was -85.9 ps after 13,968 hold buffers.

Not done: ``make targets-top`` has not run on this tree, and the top's global
route (run 23) stopped at pin access on a lane's ``ant_in_iq[0]`` pin.

Run 24
------

Run 24 took the top again from the floorplan, with every macro on the grid of
rows and M4 tracks (see ``runs.rst``), and ran the same clock stage. Its
figures, on estimated wires, at the stage's report:

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - earliest register
     - 470.5 ps
     - 284.4 ps
   * - mean register
     - 551.8 ps
     - 338.9 ps
   * - latest register
     - 718.6 ps
     - 445.6 ps
   * - lane clk_core pins
     - 219.5 to 244.5 ps
     - not printed

The stage added 14,433 hold buffers and left hold at -46.2 ps at FF; setup
at SS was -72.0 ps register to register (``u_state_ctrl/write_fill[0]`` into
the state SRAMs' address and enable registers), and -166.0 ps on the
``scan_in[35]`` path that only the flow's free ``scan_en`` times.

The schedule report of run 24 (``clock_schedule_4_cts.tsv``) shows the
SRAM and register file offsets, planned at -75 ps, achieved only in part: at
FF 3 of the 29 pins arrive at least 30 ps ahead of the registers' mean, and 8
arrive after it (-56.2 to +34.9 ps). The pins in the north rows that lie far
from the tree's root (correlator lanes 0 and 1) and the state SRAMs arrive
late. Each pin hangs behind a buffer of its own on the tree net that
minimises its miss against the target plus one picosecond for each micron of
distance, and the arrival is not measured again before the choice stands, so
the wire from that net to the buffer and the load that it adds are not
counted. Which of these costs the most has not been measured.

Run 26: the tree on the lane's routed views
-------------------------------------------

Run 26 built the whole design again from the committed flow on a new machine:
the lane (lane run 25, the flow of lane run 24 with the same figures), its
views from its routed database, and the top from synthesis. Its first tree
stage stopped with ``[ERROR STA-0132] pin 'clk_core_top_delay_0/A' not
found``. The latest lane clock pin arrived at 253.3 ps at SS, so the top's
tree needed two delay buffers at its root where run 24 needed one, and
``insert_buffer`` appends a number to the name that it is given, so the
second buffer looked for a pin that did not exist. The stage now chains each
delay buffer in front of the instance that the command returns. The stage
then ran through (``runs.rst``, run 26):

.. list-table::
   :header-rows: 1

   * - clk_core registers
     - slow corner
     - fast corner
   * - earliest register
     - 487.0 ps
     - 298.9 ps
   * - mean register
     - 583.8 ps
     - 357.2 ps
   * - latest register
     - 759.3 ps
     - 471.2 ps
   * - lane clk_core pins, padded
     - 258.6 to 284.6 ps (target 264.4 ps)
     - not printed

The root took two delay buffers (mean 581.4 ps against a target of 570.3 ps),
the lanes' ``clk_core`` pins 2 to 7 padding buffers each, and their
``clk_rif`` pins 6 to 8 buffers each to match their ``clk_core`` pins
(within 14.2 ps at SS). Hold repair added 14,873 buffers; setup at SS was
-65.1 ps register to register (``u_state_ctrl/write_fill[0]`` into the state
SRAMs' enable and address registers) and -196.5 ps on the ``scan_in[35]``
path that only the flow's free ``scan_en`` times. The SRAM and register file
offsets again came out only in part (``clock_schedule_4_cts.tsv``): at FF 4
of the 29 pins arrive at least 30 ps ahead of the registers' mean, and 7
arrive after it (-54.8 to +38.8 ps).

Where the late registers are
----------------------------

On run 26's tree stage (estimated wires, SS) the top's 13,730 registers
spread from 500 to 775 ps. 8,500 lie between 525 and 600 ps; the tail above
650 ps holds about 3,000, nearly all behind a few large clock gates whose
subtrees are three buffer levels deep:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - arrival (ps)
   * - ``u_state_ctrl/u_word_gate``
     - 256
     - 760 to 768
   * - ``u_correlator/u_peak_search/u_held_gate``
     - 254
     - 744 to 761
   * - ``u_correlator/u_peak_search/u_insert_gate``
     - 246
     - 733 to 743
   * - ``u_regressor_gen/g_held[0..2].u_held_gate``
     - 288 each
     - 700 to 724
   * - ``u_correlator/u_peak_search/u_mag_gate``
     - 240
     - 674 to 692

No tree net within the stage's 25 um reach arrives early enough for these
gates. Two trials tried to move them with the tree left as it was, on run
26's placement:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - earliest / mean / latest at SS, after the gates are settled
   * - run 26
     - none
     - 450.2 / 545.7 / 712.0 ps
   * - N
     - 36 gates with at most 32 registers within 40 um drive them straight, as ICGx4, in
       place of their two-level subtrees (209 buffers and dummy loads removed)
     - 450.2 / 544.6 / 712.0 ps
   * - O
     - 51 gates still 40 ps or more late get a buffer of their own on an earlier tree net
       (down to the root net, up to 175 um away), with the long branches buffered
     - 480.8 / 548.8 / 709.9 ps

Neither helped. N touched only small gates, which were not the late ones.
In O the branches to the largest gates came from the root net, 100 to 175 um
away, so the branch's buffers took back most of what the earlier net gave,
and the four extra loads on the root net made every ungated register 26 ps
later. Both were taken out of the stage. The late gates need a distribution
that reaches them early by design: a trunk to one tap a region, with each
large gate beside its registers and fed from its region's tap, which the
stage does not have yet.

Lane trials
-----------

Three trials built the lane's tree on lane run 25's placement (estimated
wires on M5, SS):

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - clk_core earliest / mean / latest
   * - P
     - the lane's stage as it is (the builder balances gated branches)
     - 345.3 / 364.1 / 386.0 ps
   * - Q
     - gates as plain sinks, moved up the tree within 25 um (the top's method)
     - 237.2 / 343.3 / 410.2 ps
   * - R
     - Q with ``-balance_levels`` and a 40 um reach
     - 270.3 / 339.0 / 396.9 ps

The builder's own balancing gives the lane 41 ps of spread at this stage,
against 130 to 170 ps with the gates moved. Its 364 ps mean comes from the
pin on the lane's east edge and three levels behind each gate. On routed
wires (lane run 26, ``make targets-lane``) the lane reads 364.6 ps insertion
and 79.6 ps skew at SS, 209.7 and 41.7 ps at FF. A shorter lane tree needs
its pin nearer the middle of the lane, which changes the lane's abstract and
the top's floorplan; it was not tried.

Run 28
------

Run 28 built the tree on the placement of the thinner SRAM grid, and then
aligned mode ``shift``: 28 buffers on the ``hclk`` multiplexer's
``scan_clk`` input left the ``hclk`` registers 34.4 ps late at SS and 17.1 ps
early at FF against the ``clk_core`` ones, and 14 to 22 buffers on each
``clk_rif`` multiplexer left each lane's ``clk_rif`` pin within 41 ps of its
``clk_core`` pin at both corners. The tree itself, at the stage's report:

.. list-table::
   :header-rows: 1

   * - clk_core registers
     - slow corner
     - fast corner
   * - earliest register
     - 464.3 ps
     - 283.9 ps
   * - mean register
     - 541.0 ps
     - 337.7 ps
   * - latest register
     - 771.6 ps
     - 489.7 ps

The lanes' ``clk_core`` pins came at 197 to 234 ps, earlier than run 26's
259 to 285 ps, and the root took one delay buffer. ``make targets-top`` on the
final database reads 814.5 ps insertion and 360.6 ps skew at SS, and the
``clk_rif`` pins of lanes 0 and 1 up to 62.5 ps before their ``clk_core``
pins, which the tree stage had matched within 12 ps on estimated wires.

Offsets: measuring the hung pins again (trials S and S2)
--------------------------------------------------------

Runs 24 to 39 hung each SRAM and register file clock pin behind a buffer of
its own on the tree net that minimised its miss against the target (the
registers' mean at SS less 75 ps) plus one picosecond for each micron, and
never measured the pin again. On run 40's tree stage (the release run, same
placement as both trials) the pins came out at 477.4 to 578.8 ps at SS against
a target of 460.2 ps and a mean of 537.8 ps: the nets chosen were leaf nets
(``clknet_5_*__leaf``), and the buffer, its wire and the load that it adds cost
more than the 30 ps that the choice counts. Two pins at SS and four at FF
ended on the wrong side of the mean at the final database (run 39).

Both trials keep the hanging and then measure each scheduled pin on the
finished tree, after the clock net repair, and move the input of each late
pin's buffer to the net above its own (the input net of that net's driver),
one net a pass, with the buffer placed beside that driver so that the net's
other sinks keep their wire.

Trial S (4 threads, 33 min, on the flow of commit 51bebf4 with the change): a pin moves while it is more than 35 ps
later than its target at SS; four passes, the stage's clock net repair run on
every clock net after each pass. All 29 pins ended ahead of the mean at SS
(460.8 to 534.0 ps against a mean of 540.3 ps, offsets -79.6 to -6.4 ps), but
at FF three stayed behind it (``u_state_ctrl`` SRAM 1 +18.2 ps, lane 0's
register file read clock +14.1 ps, lane 3's +2.0 ps): the slow corner alone
does not decide the fast one. Setup after the stage's repair was -29.2 ps
(run 40: +10.9 ps), on ``u_state_ctrl/write_empty`` into the state SRAMs'
address registers: its leaf branch had four more ``BUFx16f`` repeaters
stacked within 1 um of each other (about 80 ps), which the clock net repair added after the
state SRAMs' buffers left the repeater net that it had built along that
branch.

Trial S2 judged the fast corner too (a pin also moves while it is less than
25 ps ahead of the registers' mean at FF), allowed 20 ps at SS and six passes,
and drew each moved buffer's wire to its pin with repeaters of its own, at
most 120 um apart on the straight line, in place of the clock net repair. It
stopped at the stage's report for a missing report folder in the trial's
build. Its pass log showed a flaw of the first form: each pass measured a pin
after the earlier pins of the same pass had moved, when the moved nets had no
estimated wire yet, so pins read early and stayed (lane 5's register file
write clock read under its limit in the first pass and came out at 510.6 ps
at the end).

Trial S3 (4 threads, 34 min) measures every pin before any move in
a pass. After six passes, all 29 pins arrive ahead of the registers' mean at
both corners:

.. list-table::
   :header-rows: 1

   * - tree stage
     - pins at SS (offset from the mean)
     - pins at FF (offset from the mean)
     - wrong side SS / FF
     - mean / latest register SS
     - setup SS / hold FF after the stage's repair
   * - run 40 (committed stage)
     - 477.4 to 578.8 ps (-60.5 to +40.9)
     - 290.4 to 368.7 ps (-44.9 to +33.4)
     - 5 / 8
     - 537.8 / 724.2 ps
     - +10.9 / -27.2 ps
   * - trial S
     - 460.8 to 534.0 ps (-79.6 to -6.4)
     - 289.8 to 355.6 ps (-47.6 to +18.2)
     - 0 / 3
     - 540.3 / 718.2 ps
     - -29.2 / -29.5 ps
   * - trial S3
     - 427.6 to 493.3 ps (-122.3 to -56.7)
     - 291.3 to 323.5 ps (-55.1 to -22.9)
     - 0 / 0
     - 550.0 / 724.6 ps
     - +0.9 / -28.5 ps

The cost is 12 ps on the registers' mean at SS (11 ps at FF): the buffers
that moved to the upper nets, up to the root's wire repeaters for the state
controller's SRAMs and lane 0's candidate SRAM, load those nets. The latest
register moved by 0.4 ps, so skew does not grow. Hold after the stage's
repair is as before (the stage's misses are the scan input ports that only
the flow's free ``scan_en`` times); setup is the state controller's
``write_empty`` paths again. The correction is in the committed tree stage
(``correct_scheduled_pins``, ``SCHEDULE_TOLERANCE``, ``SCHEDULE_FAST_MARGIN``
and ``SCHEDULE_PASSES`` in ``flow/ric_top/clock_route.mk``); run 40 (the
release run) was built before it, so no routed database has it yet, and how
much of the margin the route and the ECO stages keep is not measured.
