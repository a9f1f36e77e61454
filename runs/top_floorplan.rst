Top floorplan trials (P, Q and R)
=================================

Run 39's final database misses two floorplan targets. Utilization without the
lane footprints is 49.0% against 52% (``make targets-top``), and twelve gaps
between facing blocks are wider than 12 um with cells over less than 40% of
them, the widest 71.28 um:

- the correlator band between the candidate SRAMs of correlator lanes 0 and
  4, at the die's west edge (31% at placement, 32% on the final database;
  the other seven columns of the band hold 49 to 55%);
- the ten gaps between the lanes and the east SRAM column, 21.60 um wide
  (11 to 29% at placement, 12 to 36% final);
- the clock entry between the two halves of the column, 20.16 um (8% at
  placement, 11% final).

The die was sized at the floorplan from the synthesized cell area with 12%
for the tree and the repairs, but the top grew 16.8% up to run 39. Its width
is not set by that area, though: the west column, a lane and the east region
side by side need 301.8 um, and the 1.4:1 ratio then fixes the height. The
utilization therefore moves only with the width of the east region, which is
also where the channels fail.

Each trial ran the floorplan, power grid, scan and placement stages of the
committed flow on run 28's synthesis, with 4 threads in a build folder of its
own. The channel figures come from the gap rule of ``make targets-top``,
applied to every pair of facing blocks. Timing is the placement report's, on
ideal clocks with the functional SDC. The reference is run 40, the release
run, whose synthesis from a clean checkout gave the same netlist as run 28's
and which placed it with the same flow and SDC on run 28's floorplan, with 8
threads: setup +7.0 ps at placement and +10.9 ps after the tree stage (run 28
itself, with the SDC of its time, gave -35.6 and -1.0 ps).

Trial P
-------

The die takes the measured growth (``TOP_GROWTH`` 0.168), and the area sets
its width: 297.86 x 417.42 um, 124,335 um2 against the 127,700 um2 goal. The
east region shrinks to a channel (``EAST_LOGIC_WIDTH`` 3.24 um, 11.03 um
between a lane and the column), the lanes move against it, and the west
column takes what is left (17.3 um). The clock entry between the column's
halves narrows to 2.16 um between the halos, and the correlator rows start
at the lanes' west edge, so that logic lies west of the first column of the
band too.

It took four attempts to place. The first two stopped in the power grid
stage (``PSM-0069``), with the clock multiplexer on a row between two lanes,
which tapcell then left whole, so that the row's taps between the lanes
found no rail. The third stopped in detailed placement with the multiplexer
moved into an SRAM halo, where no row is left, and the fourth in the power
grid with it on an odd row, whose rails do not match R0. The floorplan now
puts the multiplexer on an even row inside a lane's height.

Every gap is then at most 11.52 um wide or at least 40% covered (the band's
columns 40 to 48%), and utilization is 49.5% at placement (28,490 of
57,575 um2), about 53% once the 2,058 um2 that run 28's design grew from
placement to run 39's final database are added. Setup, though, fell to
-306.9 ps (TNS -94,244 ps) against run 40's +7.0 ps. Every one of the
worst paths runs from a state SRAM's read data back to its write data
through ``u_state_ctrl``, whose logic had stood in the east region beside
the SRAMs and now lies up to 300 um away.

Trial Q
-------

Trial P's die, with the SRAM column turned to face its pins east (MY) into a
logic strip at the die edge, 13.2 um wide, which no block faces. The column
stands 4.32 um from the lanes, and the west column is back at 10.8 um.

Every gap is again at most 11.52 um or at least 43% covered, and
utilization is 48.6% at placement (27,990 of 57,575 um2, about 52% with run
28's growth). Setup at placement is -86.7 ps (TNS -9,282 ps), every one of
the worst paths inside ``u_state_ctrl`` from ``ahb_write_back`` (at the
north edge) into the SRAM side's read and write registers. The tree stage
(``make top-cts`` on the trial) ended at -196.6 ps (TNS -17,125 ps) against
run 40's +10.9 ps, on correlator lane 5's sum registers and on
``u_state_ctrl/write_empty``, and its latest register arrived at 846.0 ps at
SS against run 40's 724.2 ps.

Trial R
-------

Trial Q with the column's order turned over: the two waveform SRAMs of the
regressor generator at the bottom and the two state SRAMs at the top, beside
the north region where the AHB side of ``u_state_ctrl`` sits. Its first
attempt lost the clock entry to the column's rounding (8.88 um between the
halves, no row free of the halos) and stopped in detailed placement on two
taps; each SRAM of the column now stands on the grid step after the one
below it as placed, and the multiplexer on an even row, as the cells' rails
need with R0.

Every gap is at most 11.04 um or at least 41% covered (the clock entry
between the halves is the widest), and utilization is 48.6% at placement
(28,002 of 57,575 um2, about 52% with run 28's growth). Setup at placement
is -22.3 ps (TNS -62.7 ps), 29.3 ps short of run 40's, and the worst
paths are no longer in ``u_state_ctrl``: ``u_sequencer/feed_antenna`` into
``u_lane_bus/feed_iq`` (-22.3 ps) and correlator lane 5's sums (-14.1 ps).

The tree stage (``make top-cts`` on the trial) then ended at -441.7 ps
(TNS -9,478 ps) and hold at -188.3 ps. The worst paths run inside
correlator lane 3, from its sums into its absolute values, 26 levels with
1.46 ns of data path, while the clock helps them by 37 ps. The tree's mean
register arrival rose to 628.2 ps at SS (latest 817.4 ps), against 537.8 ps
(724.2 ps) on run 40, with one delay buffer at the root and the lanes'
``clk_core`` pins at 287.7 to 342.5 ps. The stage's hold repair left
-188.3 ps with 15,305 buffers (run 40's tree stage: 13,999 buffers
and -27.2 ps after the stage).

A session of its own on the trial's tree-stage database, on placement
estimates for the wires, shows where the skew comes from: on one half of the tree the second-level buffer
(``clkbuf_1_1_0_clk_core_int``) and the wire buffer after it take 220 and
204 ps at FF, so that, for one, the peak search's ``hist_sram_wdata``
registers take the clock 395 ps after its ``hist_sram_addr`` registers
(hold -323.7 ps). That the hold buffers on such paths cost the sum paths
their setup was not checked.

The trial's tree-stage database, read for the drivers and net boxes from one
of those registers (correlator lane 3's ``absolute_q[28]``) back to the
clock multiplexer, shows why. The builder's root buffer
(``clkbuf_0_clk_core_int``) stands at x = 250 um, near the east edge and
the multiplexer, and its net runs 245 um west, without a repeater, to the
level-1 buffer of the west half at x = 7 um, the die's west edge; a wire
buffer there drives a net of 101 x 141 um back into the west column. The
stage's ``repair_clock_nets``, by the resizer's documentation, buffers the
wire from the clock pin to the root buffer, and it added none to that net;
nor did the builder's ``-distance_between_buffers``. On run 40 (run 28's
floorplan) the root buffer stands at (156, 300) um, near the middle of the
die. A tree for trial R needs the root, or a
repeated trunk, in the middle of the two register groups.

Trial R2 tried the smallest form of that on trial R's placement, with trial
S3's tree stage: after the builder, each of the tree's 400 buffers moved to
the middle of its loads' box, the deepest level first, so that each long
wire would run into a buffer rather than out of it. It was stopped after the
clock gate moves. The registers' spread at SS went from 454.5 to 794.3 ps as
built to 600.5 to 950.5 ps once recentred (340 and 350 ps), and 587.0 to
867.9 ps after the gate moves (281 ps, against 263.5 ps for run 40's tree at
the same point): moving the root's wire repeaters to the root left the
multiplexer's wire to the root unrepeated until the stage's later
clock net repair, and the spread, which is what trial R lost, did not
narrow. A trunk for this floorplan has to be drawn, with its taps, rather
than recovered from the builder's tree.

Outcome
-------

The channel target can be met inside the outline, and with it utilization.
Trials P and Q take the state controller's logic away from its SRAMs and
lose 94 to 314 ps of setup at placement against run 40. Trial R keeps that
logic beside the state SRAMs and loses 29 ps at placement, but the committed
tree stage, drawn for run 28's floorplan, splits its tree unevenly and ends
at -441.7 ps. None was carried into a full run, and both targets stay open
in ``signoff/pending``. Trial R's floorplan, with a tree built for it, is the
candidate for the next full run. The change that it ran against commit
6fb4687 is kept in ``top_floorplan_R.patch``.

.. list-table::
   :header-rows: 1

   * - floorplan
     - widest failing gap
     - utilization at placement
     - setup at placement
     - setup after the tree stage
   * - run 28's (run 40)
     - 71.28 um (12 gaps)
     - 45.6%
     - +7.0 ps
     - +10.9 ps
   * - P
     - none
     - 49.5%
     - -306.9 ps
     - not run
   * - Q
     - none
     - 48.6%
     - -86.7 ps
     - -196.6 ps
   * - R
     - none
     - 48.6%
     - -22.3 ps
     - -441.7 ps

The utilization and gaps of run 28's floorplan are run 28's own at
placement.
