Integration notes
=================

``ric_top`` is a hard block with eight ``ric_lane`` partitions placed inside it. You place it as one
macro, from its LEF and Liberty views, and connect its clock, reset, antenna, AHB-Lite, scan and supply
ports as described here. Ports, registers and reset behaviour are specified in the interface chapter,
and function and timing in the specification chapter.

Clocks
------

Each clock port drives a tree inside the block, and the port budgets of the block's constraints count
from the mean arrival at the block's own registers behind that port. You must therefore reach each
clock port earlier than your own registers by the latency in the table, so that the block's registers
switch with yours. ``make handoff`` writes the same figures as ``set_clock_latency`` for each mode
(``ric_top.func.latency.sdc``, ``ric_top.shift.latency.sdc``), measured on the routed and extracted
database. The table gives the figures of top run 40 (release 1.0), the signed-off database of the
hand-off, whose RTL predates the function mends of the interface chapter and the specification. The
mended design's own figures come with its routed database, and you should take them from its
hand-off.

.. list-table::
   :header-rows: 1

   * - clock port
     - period
     - latency at SS (ps)
     - latency at FF (ps)
     - registers it reaches
   * - ``clk_core``
     - 1.01725 ns
     - 504.9
     - 310.7
     - 13,720 at the top (392.5 to 713.5 ps at SS); the lanes' registers have a mean of 518.8 ps
   * - ``clk_rif0`` to ``clk_rif7``
     - 8.138 ns
     - 90.7 to 95.5
     - 49.8 to 52.4
     - four or five at the top; lane k's registers have a mean of 556.7 to 583.7 ps at SS
   * - ``hclk``
     - 2.5 ns
     - 137.4
     - 73.9
     - 90 in the bridge's ``hclk`` half
   * - ``scan_clk`` (mode ``shift``)
     - 10 ns
     - 895.1
     - 550.8
     - every register, through the clock multiplexers

The latency of ``clk_rif``\ k is that of the top's own ``clk_rif`` registers, to which the antenna
budgets refer. The lanes' ``clk_rif`` registers sit 465 to 491 ps behind them at SS (run 40), inside the block's
own timing, so the antenna budgets below already include that difference.

``clk_rif``\ k must be aligned to ``clk_core`` by SYSREF so that every eighth ``clk_core`` rising edge
coincides with a rising edge of every ``clk_rif``\ k at the block's ports. The block times the 1:8
crossings as ordinary single-cycle paths and has no synchronizer on them. Inside the block each lane's
``clk_rif`` pin is padded to arrive within 40 ps of its ``clk_core`` pin at every corner, and the
lane's constraints carry that 40 ps on every path between its two clocks. That tolerance is the
block's own. Any misalignment at the ports comes on top of it, straight out of the crossing paths'
slack, so the block assumes none.

.. list-table::
   :header-rows: 1

   * - alignment of ``clk_rif``\ k to ``clk_core`` at the ports
     - value
   * - largest difference of rising edges that the block accepts, at every corner
     - 0 ps (the crossing paths' slack in the hand-off timing reports is what remains)

``hclk`` may have any phase, and any frequency up to 400 MHz, against the other clocks. ``scan_clk`` is
used only in mode ``shift``.

Resets
------

Each reset can act alone, in any order, and none needs another reset or a power-up sequence. Its clock
must run for the whole minimum length. ``rst_core_n`` and each ``rst_rif_n`` bit are asynchronous and
are synchronized inside the block. ``hresetn`` is synchronous to ``hclk``, as AHB-Lite releases it.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - after release
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles and at least 4 ``hclk`` cycles, with both clocks running
     - ``frame_strobe`` starts no count before the 105th ``clk_core`` edge, and AHB transfers get ERROR
       until four to five ``hclk`` edges have passed
   * - ``rst_rif_n[k]``
     - 4 ``clk_rif``\ k cycles
     - the first sample taken is the one at the fifth (or sixth) ``clk_rif``\ k edge
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - a transfer may start on the first ``hclk`` edge and waits until the ``clk_core`` half is out
       of reset

Port budgets
------------

The budgets are the part of each path outside the block. Every input is taken as driven by a
``BUFx2_ASAP7_75t_R`` and every output as loaded with 4 fF. The asynchronous resets reach their
synchronizers within one ``clk_core`` period and have no hold check.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min (ps)
     - output delay, max / min (ps)
   * - ``ant_in``\ k\ ``_iq``, ``ant_in``\ k\ ``_valid``
     - ``clk_rif``\ k
     - 3700 / 400
     -
   * - ``ant_out``\ k\ ``_iq``, ``ant_out``\ k\ ``_valid``
     - ``clk_rif``\ k
     -
     - 3300 / 0
   * - ``frame_strobe``
     - ``clk_core``
     - 460 / 0
     -
   * - ``irq``
     - ``clk_core``
     -
     - 500 / 0
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 1250 / 0
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     -
     - 1100 / 0
   * - ``scan_in``, ``scan_out`` in mode ``func`` (held static), chains 0 to 34 except those below
     - ``clk_core``
     - 500 / 0
     - 200 / 0
   * - ``scan_in[4k+3]``, ``scan_out[4k+3]`` in mode ``func`` (held static), lane k's ``clk_rif`` chain
     - ``clk_rif<k>``
     - 500 / 0
     - 200 / 0
   * - ``scan_in[35]``, ``scan_out[35]`` in mode ``func`` (held static), the ``hclk`` chain
     - ``hclk``
     - 500 / 0
     - 200 / 0
   * - every input and output in mode ``shift``
     - ``scan_clk``
     - 3000 / 0
     - 3000 / 0

``test_mode`` is static, 0 in function and 1 in mode ``shift``.

``frame_strobe`` is a one-cycle ``clk_core`` pulse at the start of each TDD frame. It marks the sample
captured at the first ``clk_rif`` edge at or after the ``clk_core`` edge that samples it. The block
starts counting at the first strobe after ``CTRL.run`` is set, and later strobes are checked against
the count and never move it. A strobe sampled less than 101 ``clk_core`` cycles after counting stopped,
or before the 105th ``clk_core`` edge after the release of ``rst_core_n``, is ignored, and counting
waits for the next strobe. Drive the strobe so that it is sampled at least two ``clk_core`` edges
before the ``clk_rif`` edge of the frame's first sample. A strobe sampled later still marks that
sample, but the second sample of the first frame then has no regressor words either. The ignored
strobes matter only when the core reset is released, or counting stops, within about 110 ns before a
frame start, and the count then starts a frame later.

AHB-Lite
--------

The block is an AHB-Lite slave with 32-bit transfers at word addresses. It decodes ``haddr[15:0]``,
so your decoder must give it a 64 KiB window and drive ``hsel`` for it. The regions and registers
are listed in the interface chapter (AHB-Lite slave). An access waits about 6 ``hclk`` cycles while
the bridge passes it to ``clk_core`` and back, so the block should not sit on a path that needs
zero-wait reads.

Scan
----

In mode ``shift`` you drive ``test_mode`` and ``scan_en`` high and clock ``scan_clk`` at up to
100 MHz. The clock multiplexer beside each clock port then passes ``scan_clk`` to every register and
both clock pins of every lane, and every clock gate is held open by ``scan_en``. No chain mixes clock
domains, so the block has no lockup latches, and the chain lengths below come from the scan check on
the final databases.

.. list-table::
   :header-rows: 1

   * - chains
     - run through
     - functional clock
     - flip-flops each
   * - 4k, 4k + 1, 4k + 2
     - lane k
     - ``clk_core``
     - 1,047 or 1,048
   * - 4k + 3
     - lane k
     - ``clk_rif``
     - 100
   * - 32, 33, 34
     - top
     - ``clk_core``
     - 4,573 or 4,574
   * - 35
     - top
     - ``hclk``
     - 88

A full load therefore takes 4,574 ``scan_clk`` cycles (45.7 us at 100 MHz). Each chain inverts as its
scan flip-flops give, and the chain report of the scan stage lists every chain's polarity.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on a mesh of M8 and M9 that you feed from bumps. The
block's grid assumes bumps of each rail on a 50 um grid, ``VSS`` offset from ``VDD`` by half a pitch
both ways, with 16 um pads on the M9 straps, including a row of each rail over the correlator macros.
The lanes' supply pins are on M6 and are reached from the top's straps, so they need nothing from
you.

The static drop limit of 3% of a rail is shared as 1% inside each lane and 2% in the top, so your
grid may drop at most the remainder up to the block's bumps. The drop is computed with 6 mW for each
``fakeram7_256x256``, 4 mW for each ``fakeram7_64x256`` and 2 mW for each other macro, which is 54 mW
for the 21 macros (two of each of the first two, 17 others). The sign-off's power figure adds these,
and each lane's own power, to the power of every instance, the lanes' cells and the macros by their
Liberty included, so its 209.27 mW (run 40) counts the lanes and the macros twice, and the drop figures
below, taken at that power, are pessimistic.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - ``VDD`` drop
     - ``VSS`` drop
     - worst location
   * - lane (lane run 27)
     - 1%
     - 0.25%
     - 0.28%
     - east edge of the lane, near (232.2, 10.5) um
   * - top (run 40)
     - 2%
     - 1.43%
     - 1.74%
     - the correlator lanes' register files: lane 3's for ``VDD`` at (166.3, 407.0) um, lane 0's
       for ``VSS`` at (32.8, 407.0) um

Both levels are within their shares with the bump plan above (each level's whole ``signoff`` run).

Hand-off views
--------------

``make handoff RUN=<run>`` collects the views of both levels from their final databases into
``build/handoff/`` and lists every file with its size, SHA-256, run and commit in ``manifest.txt``.
It stops on a layout older than the database that it should match, unless you set
``HANDOFF_ALLOW_STALE=1``, which records the age in the manifest. The IR results are taken from the
sign-off runs' own folders (``IR_LANE_DIR``, ``IR_TOP_DIR``), which must exist. ``make check-handoff``
compares the files with the manifest and fails on a missing, changed or unlisted file.

.. list-table::
   :header-rows: 1

   * - view
     - files (``ric_lane/`` and ``ric_top/``)
   * - layout
     - ``ric_top.gds`` with the lanes' layout in it, ``ric_lane.gds``
   * - netlists
     - ``<level>.v``, and ``ric_lane.pwr.v`` with supply pins
   * - abstracts
     - ``<level>.lef``, ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
   * - parasitics
     - ``<level>.spef``, which serves every corner because the kit has one set of extraction rules
   * - constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``, ``<level>.<mode>.latency.sdc``, ``<level>.<mode>.clock_insertion.tsv``
   * - skew schedule
     - ``ric_top.clock_schedule.tsv`` (planned offset and achieved arrival at SS and FF on the final
       database), ``ric_top.clock_schedule_4_cts.tsv`` (the tree stage's own figures)
   * - timing
     - ``timing/timing_<level>_<mode>_<corner>.rpt``, and ``flat/`` across the hierarchy
   * - IR drop
     - ``ir/<level>.ir.tsv`` and a map of each rail, taken from the sign-off run

The constraints in the hand-off are the block's own with the sign-off helper replaced, so that they
read in any OpenSTA session. Read each with its latency file and ideal clocks until your tree is
built. The Liberty views of the top are written one corner per session, from the constraints without
``set_driving_cell``, on the extracted wires and the built tree. The SRAMs are the kit's abstract
macros and have no layout, so their cells in the GDS are empty, and the SRAMs' figures are estimates.

Three make targets read the views as you would:

- ``make take-openroad`` links the top's netlist to the lane's LEF and slow Liberty in a fresh
  OpenROAD session and times it on the top's wires and built tree;
- ``make take-sta`` links both netlists in OpenSTA and checks each mode's constraints for
  unconstrained endpoints, unclocked registers and loops;
- ``make take-gds`` streams both GDS files into KLayout and compares each macro's outline, pin labels
  and layers with its LEF.

Each prints PASS and FAIL lines and fails on a missing file.
