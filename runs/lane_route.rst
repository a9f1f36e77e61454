Lane clock tree, routing and first sign-off
==========================================

Run 12 took the lane of run 9 through the project's clock tree, global and
detailed routing and final stages to a GDS, and ``signoff run`` judged it
whole (run ``lane-1``, commit of this record's first landing, build of
2026-12-23).

Clock tree
----------

The tree builder made one tree for ``clk_core``, with its clock gates, and one
for ``clk_rif``. ``clk_rif`` reaches 106 registers at the lane's west and east
edges, so its own tree came out about 150 ps shorter than ``clk_core``'s. The
stage then put eight buffers at the ``clk_rif`` root:

.. code-block:: text

   Matched clk_rif to clk_core with 8 buffers: 358.0 against 364.1 ps at the slow corner

Hold repair after the tree inserted 1,600 buffers for 994 endpoints, and 107
more after global routing. Detailed routing ended with no violation.

Sign-off, run lane-1
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +54.9 / +157.5 / +193.2 ps
   * - hold slack, func, SS / TT / FF
     - +22.1 / +11.5 / +2.2 ps
   * - hold slack, shift, SS / FF
     - -67.6 / -53.8 ps (33 endpoints)
   * - clock latency, skew
     - 365 ps, 73 ps
   * - clock slew at the typical corner
     - 83.4 ps (4 pins over 60)
   * - power, IR drop
     - 6.83 mW, 0.28% (limit 1%)
   * - router violations, DRC, LVS
     - 0, pass, pass
   * - utilization
     - 55.1%

Twenty-one checks passed. Six failed, and each has a cause:

- ``structure``: bits 63 to 56 of ``bc_word`` are read by no kind of lane bus
  word, and the tie cell that held ``scan_out[0]`` low before stitching stayed
  on a net that the netlist writer named after the port, so the port had two
  drivers. The unread bits are now listed under ``[[allow]]`` with their
  reason, and the stitching removes the tie cell and its net.
- ``electrical``: 2,882 pins over the slew limit, worst 3.19 ns. Synthesis
  keeps the hierarchy, so constant inputs of a multiplier's submodules shared
  one tie cell, which drove 435 pins. Global placement now gives every load a
  tie cell of its own (``repair_tie_fanout``), which adds 3,148 tie cells.
- ``slack``: in mode ``shift`` the antenna inputs have no minimum delay, and
  the flow had repaired hold with the functional 400 ps. The flow's own
  sessions now take them with no minimum delay.
- ``clocks``: four ``clk_rif`` pins at 83 ps of slew, behind 194 um of leaf
  wire between the lane's edges. The tree stage now buffers clock wires over
  60 um.
- ``crossings``: the ``clk_rif`` to ``clk_core`` paths were taken as
  crossings. The two clocks are related and timed with no synchronizer, which
  the configuration now states (``related_clocks``).
- ``record``: no ``runs/signoff.csv`` had been recorded yet.

The hold margin of the repair also went from 10 to 15 ps, since the fast
corner held only 2.2 ps in the lane alone. A margin of 20 ps stopped the
repair at its buffer limit (``RSZ-0060``, 3,104 buffers) and was not kept.

Run 13 and sign-off run lane-2
------------------------------

Run 13 rebuilt the lane from global placement with those fixes and routed with
no violation. ``signoff run`` (lane-2, ``runs/ric_lane_signoff.txt``) passed 24
checks, among them electrical, clocks, crossings, DRC, LVS, IR, power and the
mutants, and recorded ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-1 (run 12)
     - lane-2 (run 13)
   * - setup slack, func, SS
     - +54.9 ps
     - +88.8 ps
   * - hold slack, func, FF
     - +2.2 ps
     - +10.2 ps
   * - hold slack, shift, FF
     - -53.8 ps
     - -20.0 ps
   * - clock slew at the typical corner
     - 83.4 ps
     - 46.5 ps
   * - pins over the slew limit
     - 2,882
     - 0
   * - utilization
     - 55.1%
     - 57.9%
   * - power, IR drop
     - 6.83 mW, 0.28%
     - 6.92 mW, 0.25%

``make targets-lane`` on run 13 passed every line: insertion 368.1 / 213.6 ps
and skew 81.1 / 42.7 ps (slow / fast), hold buffers 4.6% of the cell area
(2,840 buffers), SLVT 0%, utilization 57.9%. ``make scan-shift-lane`` shifted
through all four chains (1,047, 1,048, 1,048 and 100 flip-flops).

Two checks still failed. ``structure`` found ``test_mode`` unread, which the
lane never needs; it is now listed under ``[[allow]]``. ``slack`` found hold in
mode ``shift`` 20.0 ps short at FF, from ``rst_rif_n`` into the input stage (14
endpoints): the flow had repaired it with the functional 20 ps minimum input
delay. The flow's sessions now take every input with no minimum delay. The
lane has not been rebuilt with that change, so the miss stands in
``signoff/pending``.

Run 17 and a hold repair in mode shift (run 23)
-----------------------------------------------

Run 17 rebuilt the lane with every input taken without minimum delay in the
flow's sessions. Sign-off lane-3 then failed only hold in mode shift, by
10.9 ps at FF on 26 endpoints from ``rst_rif_n`` into
``u_input/capture_valid`` (-20.0 ps in run 13). In mode shift the input
budget counts from ``scan_clk``'s mean over every register, 56 ps ahead of
``clk_rif``'s own mean at FF, which the flow's sessions use:

.. code-block:: text

   0.1726   clock arrival of the register at scan_clk's mean (reference)
   0.2287   clk_rif arrival at u_input/capture_valid
   -0.0109  slack (VIOLATED)

Run 23 repaired hold in mode shift on the routed database (25 buffers) and
rerouted every signal net on the updated guides, since the detailed router
routes every guided net again and wires left in place shorted with the new
ones (568,559 markers before that was found). The router ended with no marker
and sign-off lane-4 passed hold (+5.0 ps), but its own router check found
1,999 corner-spacing markers on M2 to M5 and its DRC and LVS failed, so the
repair is not part of the flow. The lane's sign-off figures stay run 17's.

Run 24: the shift hold in the flow
----------------------------------

Mode shift counts the lane's inputs from the mean arrival of all of
``scan_clk``'s registers, nearly all of them on ``clk_core``, while the rif
inputs' registers sit on ``clk_rif``. The functional SDC now adds, in the
flow's sessions only, a minimum input delay of 0 on ``ant_in_*`` and
``rst_rif_n`` counted from ``clk_core``'s mean as well. On run 17's routed
database at FF, the flow's own timing then showed the miss that sign-off had
found (-16.7 ps on ``u_input/capture_valid``), and the tree stage's hold
repair covered it. The netlist after synthesis was the same as run 17's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24, final stage
     - sign-off lane-6
   * - setup, SS
     - +91.4 ps
     - +91.4 ps
   * - hold, FF, worst of modes func and shift
     - +10.7 ps (flow SDC)
     - +10.9 ps
   * - cell area
     - 4,512 um2 with taps (58%)
     - 4,488 um2
   * - power
     - not reported
     - 6.97 mW

Sign-off lane-6 passed every check (SIGNOFF PASS, ``ric_lane_signoff.txt``),
and the pending row for hold in mode shift is removed. Lane-5, the same run
before that, failed only because the row stood with nothing failing under it.
``make targets-lane`` on the final database with its SPEF passed every line:
insertion 371.5 / 213.5 ps (mean register 313.8 / 184.9 ps), skew 87.9 /
45.6 ps (slow / fast), hold buffers 4.91% of the cell area (3,025 buffers),
SLVT 0%, utilization 58.1%. ``make scan-shift-lane`` shifted through all four
chains (1,047, 1,048, 1,048 and 100 flip-flops).

The abstract written from this run differs from run 17's only in the lower
edge of its obstructions (0.72 um against 0.337 um from the lane's south
edge), since the lowest routed shape moved. Top run 24 was floorplanned
with run 17's abstract.
