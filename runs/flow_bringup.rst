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

The lane was synthesized once with ``ASAP7_USE_VT = LVT RVT SLVT``, on the RTL
of run 3, in a scratch build:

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

Lane after placement (run 7)
----------------------------

.. code-block:: text

   wns_ps 64.0   tns_ps 0.0   (slow)      whs_ps 15.4   (fast, ideal clocks)
   LVT 11232 (42.1%)   RVT 15459 (57.9%)   SLVT 0

   slack_ps  depth  startpoint                         endpoint
   134.5     15     u_tap_update/path[2]$_SDFF_PN0_/QN  u_taps/g_path[2].active_q[22]$_SDFF_PP0_/D
   134.9     15     u_tap_update/path[2]$_SDFF_PN0_/QN  u_taps/g_path[1].active_q[23]$_SDFF_PP0_/D

The worst register-to-register path is the tap write-back, 15 cells deep, with
134.5 ps to spare. ``signoff run signoff/ric_lane.toml --early`` on this
placement gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL ric_lane (not signed off)

The floorplan check passed on it (utilization 51.6% against 58%, 223 pins on
their sides, four chains of 1,047, 1,048, 1,048 and 100 flip-flops, each on one
clock).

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
mix clocks.

hresetn bound
-------------

The first top placement showed ``hresetn`` to the bridge's reset synchronizer
at -275.7 ps. The clock-to-clock bound of 1017.25 ps counted the AHB input
delay of 1250 ps too. ``hresetn`` now has its own bound of that input delay
plus one ``clk_core`` period (2267.25 ps).

Top timing repair
-----------------

``repair_timing -setup`` after the top's placement did not finish its first
pass in 25 minutes (120,000 cells, 1,118 failing endpoints), and was stopped.
The top's placement figures are therefore before any setup repair. Failing
endpoints of run 6 by start and end module, at the slow corner:

.. code-block:: text

   start -> end                         endpoints   worst (ps)
   u_sequencer -> u_state_ctrl                133     -223.6
   u_state_ctrl -> u_state_ctrl                45     -213.3
   u_sequencer -> u_regressor_gen              98     -197.9
   u_correlator -> u_correlator                45     -160.8
   u_ahb_bridge -> u_state_ctrl               361     -136.4
   u_ahb_bridge -> u_regressor_gen             55     -119.6
   u_state_ctrl -> u_lane_bus                  13     -108.0
   u_cov_engine -> u_cov_engine                69      -76.6
   u_regressor_gen -> u_regressor_gen          27      -63.6

The worst paths run 22 to 23 cells from ``u_sequencer/slot_phase`` to
``u_state_ctrl/read_slot``, and 19 cells from ``u_state_ctrl/phase`` to the
state SRAMs' ``addr_in``. Both decode the slot phase in the same cycle as the
selection that they drive, and want a register after the decode.

What was not checked
--------------------

No clock tree, hold repair or routing has run, so hold figures rest on ideal
clocks, parasitics are placement estimates, and no overflow or DRC count
exists yet. The lane's views for the top come from its placed database.
