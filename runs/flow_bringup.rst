Flow bring-up through placement
===============================

These runs took the lane, then the top, through synthesis, floorplan,
tapcells, power grid, scan replacement, global and detailed placement with
the project's own stages. The RTL changed between runs, so each row of the
run table states the cell count it was made with. Figures at the top rest on
the lane's views from its placed database and on the SRAMs' typical views
with a 10% derate, so they are estimates.

Threshold voltages
------------------

The lane was synthesized once with ``ASAP7_USE_VT = LVT RVT SLVT``, in a build
of its own, on the RTL as it stood a few minutes before run 3:

.. code-block:: text

   L 4943 (17.5%)   R 13000 (46.0%)   SL 10334 (36.5%)   total 28277

ABC takes SLVT wherever it is faster, and 36.5% is over the 25% share that the
specification allows. Synthesis therefore maps to LVT and RVT only, LVT first,
so flip-flops and clock buffers are LVT. The lane has met setup at the slow
corner after placement in every run since without SLVT.

Repair buffers without supplies
-------------------------------

The first run of the flow check on the lane's global placement failed:

.. code-block:: text

   FAIL supplies connected (3414)
     wire3554/VDD is unconnected
     wire3554/VSS is unconnected

The global connection had run in the power-grid stage, before ``buffer_ports``
and ``repair_design`` added 1,700 buffers in global placement. Global placement
and the timing repair in detailed placement now run ``global_connect`` after
they add cells, and the check has passed since.

Lane reset and lane width (runs 1 to 4)
---------------------------------------

In runs 1 to 3 all of the worst setup paths started at ``rst_core_n``:

.. code-block:: text

   slack_ps  depth  startpoint   endpoint
   -42.3     14     rst_core_n   u_subtract/residual[22]$_SDFF_PN0_/D     (run 3)
   -7.1      14     rst_core_n   u_input/sample[11]$_SDFF_PN0_/D          (run 3)

The lane used ``rst_core_n`` straight from its pin as the synchronous reset of
every ``clk_core`` register, so the reset fan-out sat in the top-to-lane hop,
which gives the lane 487 ps. Run 3 also kept the 312 um width of run 1 after
the lane had shrunk to half its cells, so the fan-out crossed a core 26 um tall
and 312 um wide. The width was derived again from the top's plan (232 um, run
4: +5.4 ps), and the RTL of run 7 registers the reset at the pin, after which
no port path is within 60 ps of failing.

Scan chain ends (runs 8 to 10)
------------------------------

Run 8 put the top's worst path on a scan input:

.. code-block:: text

   slack_ps  depth  startpoint    endpoint
   -185.3    5      scan_in[32]   u_correlator/g_lane[4].u_lane/partial_i_carry[13]$_DFF_P_/SI

Chains were cut from one serpentine order of the flip-flops, so a chain could
start at the far side of the die from its scan input, which has only 500 ps in
the functional mode. Each chain now starts at whichever end lies nearer its
scan input. The lane's worst path, also a scan input, went from +64.0 ps (run 7)
to +80.6 ps (run 9). The top's scan-input paths left the worst list, but run 10
placed the correlator and the peak search farther apart and ended 489 ps worse,
at -674.1 ps on ``u_correlator/g_lane[5].u_lane/sum[31]`` to
``u_correlator/u_peak_search/abs_i[1][49]`` (23 cells, five of them wire
buffers). Without setup repair the top's figures move this much from one
placement to the next.

Lane after placement (run 9)
----------------------------

.. code-block:: text

   wns_ps 80.6   tns_ps 0.0   (slow)      whs_ps 15.4   (fast, ideal clocks)
   LVT 11232 (42.1%)   RVT 15459 (57.9%)   SLVT 0

   slack_ps  depth  startpoint                         endpoint
   135.3     15     u_tap_update/path[2]$_SDFF_PN0_/QN  u_taps/g_path[2].active_q[22]$_SDFF_PP0_/D

The worst register-to-register path is the tap write-back, 15 cells deep, with
135 ps to spare. ``signoff run signoff/ric_lane.toml --early`` on this
placement gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL ric_lane (not signed off)

The flow check and the floorplan check passed on it (utilization 51.6%
against 58%, 223 pins on their sides, four chains of 1,047, 1,048, 1,048 and
100 flip-flops, each on one clock).

Top floorplan check (run 6)
---------------------------

The first floorplan check of the top failed three ways:

.. code-block:: text

   FAIL macro halos of 4.32 um (1119)
     u_regressor_gen/g_bank\[0\].u_sram/place18455 lies in the halo of u_regressor_gen/g_bank\[1\].u_sram/u_macro
   FAIL pin sides (8)
     scan_in[32] is on the north edge, not the west
   FAIL scan chains (17)
     g_rif\[1\].u_rif_reset_sync/retime\[0\]$_DFF_P_ is on no chain

The halo blockages were soft, and global placement filled them. Hard
blockages over rows that tapcell had kept (its row halo was 2.16 um) then
failed legalization with tap cells inside them (``DPL-0004 Placed in rows
check failed (4582)``), so the rows are now cut by the full 4.32 um halo and
the blockages are hard. The 148 output port buffers on the east edge lie
behind the SRAM column and its halo, beyond the detailed placer's default
reach of 27 um (``DPL-0036``), so the top's detailed placement searches up to
1000 um. The pin-side list of the top wrote
``scan_in\[3[2-5]\]`` inside a braced list, which dropped the backslashes, so
the check expected the wrong side; the list is now built with ``list``. The
retiming flip-flops of the rif reset synchronizers run on ``clk_rif0`` to
``clk_rif7``, for which the top has no chain. Synchronizer flip-flops now stay
plain (``SCAN_EXCLUDE``), as a chain must neither end on a synchronizer nor
mix clocks. Run 8 then showed one more: ``u_sequencer/rif_toggle``, the top's
only register on ``clk_rif0``, which also stays out of the chains until the top
has a chain for that clock. Since run 10 the check passes on the top
(utilization 47.7% of the core less the lanes, 21 SRAMs R0 or MY, halos clear,
eight lanes stacked 2.16 um apart, 724 pins on their sides, chains of 4,435,
4,435, 4,435 and 88 flip-flops).

hresetn bound
-------------

The first top placement showed ``hresetn`` to the bridge's reset synchronizer
at -275.7 ps. The clock-to-clock bound of 1017.25 ps counted the AHB input
delay of 1250 ps too. ``hresetn`` now has its own bound of that input delay
plus one ``clk_core`` period (2267.25 ps).

Top timing repair (runs 10 and 11)
----------------------------------

``repair_timing -setup`` after the top's placement did not finish its first
pass in 25 minutes (120,000 cells, 1,118 failing endpoints) and was stopped, so
runs 5 to 10 are before any setup repair. Repairing only the worst endpoint in
each pass (``-repair_tns 0 -max_passes 20``) took 34 s on run 10, swapped 824
cells to LVT and took the top from -674.1 to -434.1 ps (TNS from -93,671 to
-41,523 ps, run 11). Failing endpoints of run 11 by start and end module, at
the slow corner:

.. code-block:: text

   start -> end                         endpoints   worst (ps)
   u_correlator -> u_correlator               142     -434.1
   u_correlator -> scan_out[32]                 1     -235.9
   u_state_ctrl -> u_state_ctrl               142     -199.6
   u_sequencer -> u_regressor_gen             100     -152.6
   u_ahb_bridge -> u_regressor_gen             73     -100.8
   u_ahb_bridge -> u_state_ctrl                95      -91.2
   u_regressor_gen -> u_regressor_gen          16      -89.1
   u_sequencer -> u_lane_bus                    2      -75.6
   u_cov_engine -> u_cov_engine                47      -73.6
   u_sequencer -> u_state_ctrl                 49      -42.9

The worst paths, for the owners of the RTL:

.. code-block:: text

   slack_ps  depth  startpoint                                    endpoint
   -434.1    21     u_correlator/g_lane[5].u_lane/sum[2]          u_correlator/u_peak_search/abs_i[1][57]
   -431.3    25     u_correlator/g_lane[5].u_lane/sum[2]          u_correlator/u_peak_search/abs_i[1][49]
   -222.7    17     u_correlator/g_lane[4].u_lane/partial_q_carry[8]  u_correlator/g_lane[4].u_lane/term_q[20]
   -199.6    20     u_state_ctrl/phase[0]                          u_state_ctrl/g_sram[1].u_sram/u_macro/addr_in[2]
   -152.6    15     u_sequencer/slot_phase[1]                      u_regressor_gen/window_q[2][4]

A correlator lane's sum goes through the peak search's magnitude (a carry chain
of AO21 cells) in one cycle, and in run 10 through five wire buffers as well. The other paths cross 15 to 20 cells
in one cycle, against the 12 to 15 that one stage holds at 983 MHz at the slow
corner: from the state controller's state register (``u_state_ctrl/phase``) to
the state SRAMs' ``addr_in``, and from the sequencer's ``slot_phase`` to the
regressor generator's ``window_i`` and ``window_q``. The scan output path is a
chain that ends far from ``scan_out[32]``, which has 500 ps outside in the
functional mode.

What was not checked
--------------------

No clock tree, hold repair or routing has run, so hold figures rest on ideal
clocks, parasitics are placement estimates, and no overflow or DRC count
exists yet. The lane's views for the top come from its placed database.
