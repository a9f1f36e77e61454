Runs
====

Each row is one run of the flow on the RTL as it stood at the time, so the
cell count (after synthesis, standard cells only) is given with it.
``NUM_PATHS`` went from 4 to 3 during these runs, as ``size.rst`` records.
Timing is at the slow corner for setup and the fast corner for hold, with the
functional SDC: 5% OCV, the clock uncertainties, scan flip-flops and clock
gates in, and ideal clocks, since no tree is built before placement. Overflow and DRC come
from global routing on, so placement runs have none. Area is OpenROAD's
design area (cells, taps and macros) with its utilization of the core; the
top's own utilization, without the lanes, is in parentheses. Top figures rest
on the lane's views from its placed database and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - 1
     - lane, 312 um wide
     - detailed placement
     - 56,506
     - +11.8
     - 0
     - +15.1
     - not routed
     - not routed
     - 8,444 (52%)
   * - 2
     - lane, 312 um wide
     - detailed placement
     - 55,815
     - +4.1
     - 0
     - +14.9
     - not routed
     - not routed
     - 8,219 (51%)
   * - 3
     - lane, 312 um wide
     - detailed placement
     - 28,242
     - -42.3
     - -691.9
     - +15.3
     - not routed
     - not routed
     - 4,121 (51%)
   * - 4
     - lane, 232 um wide
     - detailed placement
     - 28,242
     - +5.4
     - 0
     - +15.2
     - not routed
     - not routed
     - 4,101 (51%)
   * - 5
     - top, lane views of run 1
     - detailed placement, no setup repair
     - 107,896
     - -425.0
     - -126,785
     - -10.7
     - not routed
     - not routed
     - 166,587 (79%; own 39%)
   * - 6
     - top, lane views of run 4
     - detailed placement, no setup repair
     - 99,132
     - -223.6
     - -58,041
     - -9.6
     - not routed
     - not routed
     - 97,060 (77%; own 49%)
   * - 7
     - lane, 232 um wide
     - detailed placement
     - 27,317
     - +64.0
     - 0
     - +15.4
     - not routed
     - not routed
     - 4,006 (52%)
   * - 8
     - top, lane views of run 7
     - detailed placement, no setup repair
     - 99,130
     - -185.3
     - -32,193
     - -10.1
     - not routed
     - not routed
     - 94,958 (75%; own 48%)
   * - 9
     - lane, run 7 with chains starting at their inputs
     - detailed placement
     - 27,317
     - +80.6
     - 0
     - +15.4
     - not routed
     - not routed
     - 4,006 (52%)
   * - 10
     - top, run 8 with chains starting at their inputs
     - detailed placement, no setup repair
     - 99,130
     - -674.1
     - -93,671
     - -8.0
     - not routed
     - not routed
     - 95,044 (75%; own 48%)
   * - 11
     - top, run 10 with repair of the worst endpoint
     - detailed placement
     - 99,130
     - -434.1
     - -41,523
     - -8.0
     - not routed
     - not routed
     - 95,044 (75%; own 48%)
   * - 12
     - lane, run 9
     - clock tree, routing, final (extracted)
     - 27,317
     - +54.9
     - 0
     - +1.8
     - 0
     - 0
     - 4,277 (55%)
   * - 13
     - lane, run 12 with tie cells per load, shift-mode hold and clock wire repair
     - clock tree, routing, final (extracted)
     - 27,317
     - +88.8
     - 0
     - +9.1
     - 0
     - 0
     - 4,498 (58%)
   * - 14
     - top, correlator magnitudes in the lanes, clock entry channel; lane views of run 12
     - detailed placement
     - 99,101 after placement
     - -93.3
     - -4,585
     - -47.6
     - not routed
     - not routed
     - 94,770 (75%)
   * - 15
     - top, run 14 with the registered inter-unit paths and carry-save cmacs
     - detailed placement
     - 95,674
     - +3.4
     - 0
     - -47.6
     - not routed
     - not routed
     - 94,634 (75%)
   * - 16
     - top, run 15 with the lane's views of run 13
     - clock tree, stopped in the schedule step
     - 95,674
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not reached
   * - 17
     - lane, run 13's RTL, every input without minimum delay in the flow's sessions
     - final (sign-off lane-3)
     - 27,317
     - +84.3
     - 0
     - +10.2 (func), -10.9 (shift)
     - 0
     - 0 router violations
     - 4,484 (58%)
   * - 18 to 21
     - top, run 15, own clock stage on the lane's views of run 17
     - clock tree, stopped (see ``top_clock.rst``)
     - 95,674
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not reached
   * - 22
     - top, run 21 with each SRAM and clk_rif pin behind its own buffer
     - clock tree and repair, estimated wires
     - 95,674
     - -215.8 (scan_in[35] to an hclk SI, timed only with scan_en free); -23.2 register to register
     - -376.0
     - -85.9
     - not routed
     - not routed
     - not measured
   * - 23
     - top, run 22 on the lane's views after its shift hold repair
     - global route, stopped at pin access (DRT-0073 on u_lane1/ant_in_iq[0])
     - 95,674
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - 23 (lane)
     - lane, run 17 with a hold repair in mode shift on the routed database and a full reroute
     - final (sign-off lane-4, not kept in the flow)
     - 27,317
     - +86.0
     - 0
     - +5.0
     - 0
     - 1,999 router markers in sign-off (corner spacing on M2 to M5), DRC and LVS fail
     - 4,504 (58%)
   * - 24 (lane)
     - lane, run 17 with the rif inputs' minimum also counted from clk_core's mean in the flow's sessions
     - final (sign-off lane-6, SIGNOFF PASS)
     - 27,317
     - +91.4
     - 0
     - +10.9 (worst of both modes)
     - 0
     - 0 router violations, DRC and LVS pass
     - 4,488 (58%)
   * - 24
     - top, run 23 with every macro on the row and M4 track grid, lanes 1.08 um apart
     - clock tree and repair, estimated wires
     - 95,674
     - -166.0 (scan_in[35] to an hclk SI, timed only with scan_en free); -72.0 register to register
     - -1,492.0
     - -46.2
     - not routed
     - not routed
     - 96,010 (76%)
   * - 24
     - top, global route with scan_en buffered first and hold repaired on estimated wires (platform clock wire resistance)
     - global route; detailed route stopped after its first pass (28,788 violations)
     - 95,674
     - -201.9 (scan_in[35]); -205.1 register to register
     - -6,655.6
     - -6.4
     - 0
     - not finished
     - 97,108 (77%)
   * - 25
     - top, run 24's tree, hold repaired with clock wires estimated on M5 (global route only, 6 threads)
     - global route
     - 95,674
     - -201.9 (scan_in[35]); -44.4 register to register
     - -501.4
     - -42.6
     - 0
     - see ``top_route.rst``
     - 96,320 (76%)
   * - 25 (lane)
     - lane, lane run 24's flow built again on a new machine
     - final (routed, filled, extracted)
     - 27,317
     - +91.4
     - 0
     - +10.9
     - 0
     - 0 (sign-off lane-7 passes)
     - 4,488 (58%)
   * - 26
     - top from synthesis on lane run 25's routed views, root delay buffers chained by instance
     - clock tree and repair, estimated wires
     - 95,674
     - -196.5 (scan_in[35]); -65.1 register to register
     - -1,227.9
     - 0.0
     - not routed
     - not routed
     - 96,039 (76%)
   * - 26
     - top, global route (hold repaired on estimated wires, clock wires on M5)
     - global route
     - 95,674
     - -220.0 (scan_in[35]); +3.0 register to register
     - -243.3
     - -19.0
     - 0
     - not routed
     - 96,318 (76%)
   * - 26
     - top, detailed route on 12 threads; final stage on the route before its hold repair
     - final (routed, filled, extracted)
     - 95,674
     - -107.2 (scan_in[35]); -63.6 register to register
     - -905.7
     - -11.8
     - 0
     - 0 at the router's last pass; sign-off drc passes
     - 96,318 (76%)
   * - 26 (lane)
     - lane, 40 ps tolerance between its clk_rif and clk_core pins in its constraints
     - final (routed, filled, extracted)
     - 27,317
     - +52.3
     - 0
     - +5.9
     - 0
     - 0 (whole sign-off passes)
     - 4,528 (58%)
   * - 27
     - top: words of arrays and state encodings kept in synthesis, state controller's fill
       compares registered, scan chains by strips, test_mode buffered, new power grid
     - detailed placement
     - 95,551
     - -1.4
     - -1.4
     - -42.9
     - not routed
     - not routed
     - 94,527 (75%)
   * - 27
     - top, tree stage with mode shift aligned; its global route, over the denser SRAM grid,
       was stopped after 30 minutes of maze routing
     - clock tree and repair, estimated wires
     - 95,551
     - +0.9
     - 0
     - -123.5
     - not routed
     - not routed
     - see ``top_clock.rst``
   * - 28
     - top from run 27's synthesis, SRAM straps thinned to M5 every 2.16 um
     - detailed placement
     - 95,551
     - -35.6 register to register (u_state_ctrl/write_empty into sram_we[1])
     - -73.9
     - -42.9
     - not routed
     - not routed
     - 94,532 (75%)
   * - 28
     - top, tree stage with mode shift aligned (15,122 hold buffers)
     - clock tree and repair, estimated wires
     - 95,551
     - -1.0 register to register (u_sequencer into u_lane_bus)
     - -1.0
     - -82.7
     - not routed
     - not routed
     - 96,061 (76%)
   * - 28
     - top, global route; clock slew repair, setup repair with a 40 ps margin, hold repair in
       rounds on estimated wires
     - global route
     - 95,551
     - -4.4 (scan_in[3] into u_lane0); +10.4 register to register
     - -9.9
     - -60.3
     - 0
     - not routed
     - 96,362 (76%)
   * - 28
     - top, detailed route on 12 threads with the route's hold repair in its session
     - final (routed, filled, extracted)
     - 95,551
     - -60.1 register to register (u_state_ctrl/write_empty into read_part[5])
     - -793.8
     - -4.3
     - 0
     - 0 at the router's last pass
     - 96,395 (76%)
   * - 29
     - top, ECO on run 28's routed database (shift hold repair, ``write_empty`` 70 ps earlier,
       setup and hold repair); stopped in its detailed route (DRT-1231, retry fault)
     - ECO before routing, extracted wires of run 28, new cells unrouted
     - 95,551
     - +4.0
     - 0
     - +5.1 (mode ``shift``: +10.0)
     - not rerouted
     - not rerouted
     - not recorded
   * - 30
     - top, run 29's ECO again with the retry mended; stopped in its detailed route twice (a retry in
       the router's session began at 32,272 violations; a new session stopped in its third pass on two
       more ``SE`` pins, DRT-1231)
     - ECO before routing, as run 29
     - 95,551
     - +4.0
     - 0
     - +5.1 (mode ``shift``: +10.0)
     - not rerouted
     - 1,028 after the second pass, not finished
     - not recorded
   * - 31
     - top, run 30's ECO with 580 scan registers moved off bare ``SE`` pin ends before the route
       (commit 178ab52); its route sessions stopped in their third pass on another ``SE`` pin and then
       on an ``SI`` pin (DRT-1231), and the third was stopped in its first pass
     - ECO before routing, as run 29
     - 95,551
     - +4.0
     - 0
     - +5.1 (mode ``shift``: +10.0)
     - not rerouted
     - 1,399 after the second pass, not finished
     - not recorded
   * - 32
     - top, run 31's ECO with every signal wire taken off after the incremental global route and
       the whole top routed from its guides in the route session, no bare-end moves; hold repair
       in the session (2 buffers)
     - ECO routed and extracted (``5_3_eco.odb``), not filled
     - 95,551
     - -83.0 register to register (``u_state_ctrl/ahb_read`` into ``read_slot[1][28]``)
     - -929.4
     - +5.5 (mode ``shift`` not timed after the route)
     - 0
     - 0 at the router's last pass
     - 96,474 (76%)
   * - 32
     - top, final stage (fill), GDS and whole sign-off run on run 32's ECO database, with
       ``make targets-top``, flat timing and ``make handoff RUN=32``
     - final (routed, filled, extracted), sign-off
     - 95,551
     - -83.0 (sign-off, SS); +271.3 at FF
     - -929.4
     - +5.5 at FF, +12.4 at SS (mode ``shift``: -4.9 at FF, -15.0 at SS)
     - 0
     - sign-off's ``drc`` passes
     - 96,474 (76%)
   * - 33
     - top, run 32 with slew, setup and hold repair in the route session before a second route
       there; the second route reached 0 violations and crashed in its connectivity check on
       eleven nets of moved cells (commit 08d0ff6)
     - ECO route repair, estimated wires on changed nets; no database saved
     - 95,551
     - -28.2 (estimate before the second route)
     - not recorded
     - +5.5
     - 0
     - 0 at the router's last pass, 11 nets open
     - not recorded
   * - 34
     - top, run 32's ECO with the whole top routed globally again (10% critical nets on the layers
       of least resistance) and shift and slew margins of 30 ps and 20% (commit 96a9936)
     - stopped in its shift session's first repair round (6,708 endpoints under the margin)
     - 95,551
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - 35
     - top, ECO of commit 194ccae on run 28's routed database: shift margin 10 ps with 28 ps of hold
       uncertainty on ``u_ahb_slave/hrdata``, slew margin 20%, full global route with critical
       nets, route from guides (five passes), 14 hold buffers in the route session
     - ECO routed and extracted (``5_3_eco.odb``), not filled
     - 95,551
     - -40.7 register to register (``u_state_ctrl`` into ``sram_addr[0][0]``)
     - -136.9
     - +5.1 at FF, +8.0 at SS
     - 0
     - 0 at the router's last pass
     - 96,485 (77%)
   * - 35
     - top, late ECO on run 35's ECO database (``make top-eco-late``, commit 26f0999): 61 cells
       added, 22 resized, 153 nets to route
     - stopped in its detailed route with DRT-1231 (``SE`` of ``g_lane[7].u_lane/odd_word[2]``);
       no database
     - 95,551
     - +20.7 (estimate before the route)
     - not recorded
     - +5.1
     - 0
     - not reached
     - not recorded
   * - 35
     - top, final stage (fill), GDS and whole sign-off run on run 35's ECO database (flow of commit
       6bfa159, 35 minutes at 11 cores, 17.5 GB at most), with ``make targets-top``, flat timing and
       ``make handoff RUN=35``
     - final (routed, filled, extracted), sign-off
     - 95,551
     - -40.7 (sign-off, SS)
     - -136.9
     - +5.1 at FF (mode ``shift``: -32.4 at FF, -28.8 at TT, -28.0 at SS)
     - 0
     - sign-off's ``drc`` passes
     - 96,485 (77%)
   * - 36
     - top, route session alone with ``ECO_ROUTE_SETUP_REPAIR=1`` on run 35's globally routed ECO
       database: run 35's route, then slew, setup and hold repair framed by an incremental global
       route (75 cells added, 22 resized) and a second route in the session
     - ECO routed twice and extracted, scratch folder, not filled, no sign-off
     - 95,551
     - -41.0 (+20.7 estimated before the second route)
     - not recorded
     - +4.7 at FF, +7.5 at SS
     - 0
     - 0 at the second route's last pass
     - not recorded
   * - 37
     - top, ECO of commit d148a61 on run 28's routed database: each repair judges its changed nets on
       the placement estimate with the extracted wires read over it (no longer without wires), 50 ps
       of shift hold uncertainty on the lanes' ``clk_rif`` and every ``u_ahb_slave`` clock pin, full
       global route with critical nets, route from guides (eight passes), then slew, setup and hold
       repair on its extracted wires (79 cells added, 11 resized) and a second route (four passes)
       in the route session; 2 h 12 min, 35.6 GB at most
     - ECO routed twice and extracted (``5_3_eco.odb``), not filled
     - 95,551
     - +14.5 (first route -12.0)
     - 0
     - +5.3 at FF, +6.3 at SS
     - 0
     - 0 at the second route's last pass
     - 96,583 (77%)
   * - 37
     - top, final stage (fill), GDS and whole sign-off run on run 37's ECO database (flow of commit
       d148a61, 42 minutes at 11 cores, 17.7 GB at most), with ``make targets-top``, flat timing and
       ``make handoff RUN=37``
     - final (routed, filled, extracted), sign-off: ``SIGNOFF PASS``
     - 95,551
     - +14.5 (sign-off, SS)
     - 0
     - +5.1 at FF (mode ``shift`` +5.9 at FF)
     - 0
     - sign-off's ``drc`` passes
     - 96,583 (77%)
   * - 38
     - top, shift clock ECO (``make top-eco-shift``, commits be80b50 and 2d0f970) on run 37's
       ``5_3_eco.odb``: 61 of the 145 ``scan_clk`` pads into the lanes' ``clk_rif`` multiplexers
       taken out on the ECO's extracted wires, shift hold repair (147 buffers), new cells legalized,
       incremental global route, route of the whole top from its guides (six passes); 1 h 9 min
     - ECO routed and extracted (``5_4_eco_shift.odb``), not filled
     - 95,551
     - +10.4
     - 0
     - +4.9 at FF, +5.5 at SS
     - 0
     - 0 at the route's last pass
     - 96,587 (77%)
   * - 38
     - top, final stage, GDS and whole sign-off run on run 38's database (34 min 32 s at 11 cores,
       17.5 GB at most), with ``make targets-top`` and flat timing
     - final, sign-off: ``SIGNOFF FAIL``, 26 checks passed; ``routing``, ``lvs`` and ``parasitics``
       find four new nets open, which the incremental global route had left without guides
     - 95,551
     - +10.4 (sign-off, SS)
     - 0
     - +4.9 at FF
     - 0
     - sign-off's ``drc`` passes; 4 nets open
     - 96,587 (77%)
   * - 38b
     - top, run 38's route session again (``flow/scripts/eco_shift_route.tcl``) from the stage's
       saved global-route database, with the four nets given guides by the procedure of commit
       cbc0ee0 that the stage now runs; final stage, GDS, whole sign-off run, ``make targets-top``,
       flat timing and ``make handoff RUN=38``
     - final (routed, filled, extracted), sign-off: ``SIGNOFF PASS``, 29 checks (31 min 45 s, 17.6 GB
       at most)
     - 95,551
     - +15.8 (sign-off, SS)
     - 0
     - +4.8 at FF in both modes
     - 0
     - sign-off's ``drc`` passes
     - 96,587 (77%)
   * - 39
     - top, shift clock ECO as committed (``make top-eco-shift``, commit f9f2f19), run whole on run
       37's ``5_3_eco.odb``: the same 61 pads out, shift hold repair with 15 ps more margin on the
       ``scan_in`` ports' paths (187 buffers), 14 nets guided by the stage, route of the whole top
       from its guides in one attempt (eight passes); 58 min 50 s, 31.3 GB at most
     - ECO routed and extracted (``5_4_eco_shift.odb``), not filled
     - 95,551
     - +17.2
     - 0
     - +4.9 at FF, +6.2 at SS
     - 0
     - 0 at the route's last pass
     - 96,590 (77%)
   * - 39
     - top, final stage, GDS, whole sign-off run (31 min 7 s at 11 cores, 17.7 GB at most),
       ``make targets-top``, flat timing and ``make handoff RUN=39``
     - final (routed, filled, extracted), sign-off: ``SIGNOFF PASS``, 29 checks; flat timing passes
       in both modes at both corners
     - 95,551
     - +17.2 (sign-off, SS)
     - 0
     - +4.9 at FF in both modes
     - 0
     - sign-off's ``drc`` passes
     - 96,590 (77%)
   * - 27 (lane)
     - lane, rebuilt from a clean checkout of commit 18bdeb2 by the release run (full run 3);
       26 min (``release-1.0.rst``)
     - final, abstract; ``signoff run --release``: ``SIGNOFF PASS``, 28 checks
     - 27,317
     - +52.3 (sign-off, SS)
     - 0
     - +5.9 at FF
     - 0
     - sign-off's ``drc`` passes
     - 4,528 (58%)
   * - 40
     - top, release run (full run 3) from a clean checkout of commit 18bdeb2, resumed at commits
       dfe42f9 (after the shift clock ECO stage stopped on a net of three pins without guides)
       and df5b7c2 (the mode balance stage): synthesis (the same netlist as run 27's), floorplan,
       placement, tree stage, global route, detailed route with its repair, ECO stage (107 min,
       35.1 GB), shift clock ECO (60 min, 31.6 GB), mode balance stage (63 min, 31.5 GB; one hold
       buffer out), final stage, GDS, ``signoff run --release`` (about 32 min), the project's
       checks and ``make handoff`` (``release-1.0.rst``)
     - final (routed, filled, extracted), sign-off: ``SIGNOFF PASS``, 30 checks; before the mode
       balance stage (start 3) ``SIGNOFF FAIL``, ``slack`` -7.4 ps and ``record``; flat timing passes
     - 95,551
     - +10.5 (sign-off, SS; -7.4 before the mode balance stage; +7.0 at placement, +10.9 after
       the tree stage, +20.7 after global route, -82.8 after the detailed route)
     - 0
     - +3.8 at FF in both modes
     - 0
     - sign-off's ``drc`` passes
     - 96,261 (76%) after global route; 116,341 cells, 76.6% at sign-off
   * - 28 (lane)
     - lane, full run 4 from a clean checkout of commit f405f14 (``make -j2 signoff RUN=41``); no
       lane stage loads a SPEF, so the new loading order leaves it as lane run 27
     - final, abstract; ``signoff run``: ``SIGNOFF PASS``, 28 checks, every figure lane run 27's
     - 27,317
     - +52.3 (sign-off, SS)
     - 0
     - +5.9 at FF
     - 0
     - sign-off's ``drc`` passes
     - 4,528 (58%)
   * - 40 (lane)
     - lane, full run 9 from a clean checkout of commit d63e3a4 (``make -j2 signoff RUN=46``),
       the lane RTL and flow of lane runs 38 and 39: synthesis to abstract in about 30 minutes
       (detailed route 17 min, 11.9 GB at most); ``signoff run`` in the same run
     - final, abstract; ``signoff run``: ``SIGNOFF PASS``, 28 checks, every figure lane run 39's
     - 27,449
     - +75.4 (sign-off, SS)
     - 0
     - +6.6 at FF
     - 0
     - sign-off's ``drc`` passes
     - 4,651 (60.2%)
   * - 46
     - top, full run 9 from the same checkout, with lane run 40: synthesis, floorplan, placement
       (+4.2 ps), tree stage (started again after a stop of the run; 29 min; +0.9 ps), global route (9 min; +27.3 ps), detailed route on
       12 threads with its repair (1 h 54 min, 35.4 GB at most; -12.5 ps and hold -57.6 ps on the
       first route, -15.2 ps and -31.0 ps on the second), every figure run 45's; the run's session
       ended in the ECO stage, which was started again at commit e66b3b3 (the ECO stages of commit
       1cffe49) on the same routed database: ECO stage (2 h 15 min, 36.0 GB at most): the 8 port
       registers of ``clk_core`` found on the port paths, 6 brought within 25 ps of the mean
       register arrival at both corners by a nearer leaf net or delay buffers on their clock pins
       (``select_lag[5]`` of correlator lane 3 to -1.3 / -4.8 ps at SS / FF behind 3 buffers), 2
       within 15 ps left as they were; slew, setup and hold repair (+9.4 ps, hold +5.0 ps on the placement estimate),
       route of the changed nets from guides (-17.0 ps, hold -15.3 ps, a pin 28.6% over its slew
       limit), the route session's repair (+19.7 ps estimated, 86 cells added, 5 resized), second
       route (-9.4 ps, hold +4.3 ps at FF, on the state controller's path from ``write_empty`` to
       ``sram_addr[1][0]``, whose capturing registers sit on a leaf net of the tree 97 ps earlier
       than the launching register's); shift clock ECO (2 h 9 min, 36.1 GB at most): 46 of the
       ``scan_clk`` pads out, hold repair in mode ``shift`` (143 cells), route of the whole top from
       its guides (-4.4 ps, hold +4.0 ps at FF, a pin 5.6% over its slew limit), the route
       session's repair (+15.6 ps estimated, 18 cells added, 3 resized), second route (-27.2 ps on
       the same path, hold +5.0 ps at FF); the mode balance stage (commit c9342cf, its route
       repair with 40 ps of setup margin) took no buffer out (-27.2 ps) and was stopped in its
       first route so that the session's work could land: the final stage and the top's sign-off
       were not reached
     - shift clock ECO, routed and extracted (``5_4_eco_shift.odb``)
     - 99,865 as ``signoff`` counts
     - -27.2 (-9.4 after the ECO stage)
     - -111.0 (-9.4 after the ECO stage)
     - +5.0
     - 0 at the second route's last pass
     - not filled
     - 97,147 (77%)
   * - 39 (lane)
     - lane, full run 8 from a clean checkout of commit f518a8a (``make -j2 signoff RUN=45``), the
       lane RTL and flow of lane run 38: synthesis to abstract in 40 minutes (detailed route 25
       min, 12.2 GB at most); ``signoff run --record`` in a run of its own, with the project's
       copy of the locked limits compared
     - final, abstract; ``signoff run --record``: ``SIGNOFF PASS``, 27 checks, its 13 figures
       equal to lane run 38's in ``signoff.csv``
     - 27,449
     - +75.4 (sign-off, SS)
     - 0
     - +6.6 at FF
     - 0
     - sign-off's ``drc`` passes
     - 4,651 (60.2%)
   * - 45
     - top, full run 8 from the same checkout, with lane run 39: synthesis (4 min), floorplan,
       placement (11 min; +4.2 ps), tree stage (42 min; +0.9 ps, hold -53.8 ps), global route
       (11 min; +27.3 ps, hold -74.0 ps), detailed route on 12 threads with its repair (2 h 14
       min, 35.3 GB at most): first route to 0 violations (-12.5 ps, hold -57.6 ps on its
       extracted wires), hold repair (818 endpoints, 639 buffers), second route to 0 violations
       (-15.2 ps, hold -31.0 ps); every figure run 44's; its session ended in its ECO stage,
       and its build was lost with its machine. A ``make signoff`` from a clean checkout of commit
       d63e3a4, whose RTL and flow are run 45's, failed at the top: setup -43.3 ps at SS in mode
       ``func`` (``u_state_ctrl/write_empty`` to ``sram_we[0]``, 12 endpoints), slew at SS in both
       modes (8 pins, 325.5 ps against 320 ps), the ``clk_core`` port skew (62.8 ps against 50.9
       ps, 2 of 8 port registers) and the record (cell area 16,292 um2, setup -43.3 ps,
       synthesis 99,865 cells)
     - detailed route with its repair (``5_2_route.odb``)
     - 98,675 at placement, 118,717 after global route (with the macros and lanes)
     - -15.2 (+4.2 at placement, +0.9 after the tree stage, +27.3 after global route)
     - 0
     - -31.0
     - 0 at the second route's last pass
     - not filled
     - 94,997 (75%) at placement, 96,899 (77%) after global route
   * - 44
     - top, full run 7 from a clean checkout of commit f522d9e (``make -j2 signoff RUN=44``) with
       lane run 38's databases and views copied in, whose sign-off the run repeats: synthesis (8
       min), placement (+4.2 ps, correlator lane 4's ``absolute_i`` into ``larger``), tree stage
       (54 min; setup +0.9 ps after its repair from -52.7 ps, the state controller's SRAM read into
       ``read_slot``; hold -53.8 ps, 7,273 endpoints before its hold repair), global route (15 min;
       setup +27.3 ps, the engine's ``bound`` into a stored value, 22 levels; hold -74.0 ps),
       detailed route on 12 threads with its repair (2 h 35 min, 35.2 GB at most): first route to 0
       violations (setup -12.5 ps, hold -57.6 ps on its extracted wires), hold repair (818
       endpoints, 639 buffers), second route to 0 violations (setup -15.2 ps, hold -31.0 ps); its
       ECO stage had started when its session ended, and its build was lost with its machine
     - detailed route with its repair (``5_2_route.odb``)
     - 98,675 at placement, 118,717 after global route (with the macros and lanes)
     - -15.2 (+4.2 at placement, +0.9 after the tree stage, +27.3 after global route)
     - 0
     - -31.0
     - 0 at the second route's last pass
     - not filled
     - 94,997 (75%) at placement
   * - 43
     - top, full run 6 from a clean checkout of commit a6193bc (``make -j2 signoff RUN=43``) with
       lane run 38, whose sign-off the run repeated (``SIGNOFF PASS``, 28 checks, its record
       compared): synthesis, placement (-1.1 ps, the engine's ``g_unit[1].bound`` into a stored
       value; the three path families of run 42 are no longer among the worst), tree stage (35
       min; setup +2.4 ps, correlator lane 4's feed word into its carry, the engine's bound +13.0
       ps; hold -36.7 ps), global route (13 min; setup -10.2 ps on 10 levels from the state
       controller's ``base_index`` into the read stream's ``read_slot``, hold -66.8 ps); detailed
       route resumed from the saved global route on 12 threads: 0 violations after 1 h 36 min (33.6
       GB at most), the route's hold repair (749 endpoints, 595 buffers), and its second route,
       stopped in its first passes when run 44, of the RTL with the count-start mends, reached its
       own detailed route; no timing report of the routed database was written
     - detailed route, first route only
     - 99,755 at placement, 118,629 after global route (with the macros and lanes)
     - -10.2 (-1.1 at placement, +2.4 after the tree stage)
     - -113.9
     - -66.8
     - 0 at the first route's last pass
     - not routed
     - 95,097 (75%) at placement
   * - 42
     - top, full run 6 from a clean checkout of commit 5c8fb6a (``make -j2 signoff RUN=42``) with
       lane run 37's views, and lane run 38's from its global route on: synthesis (5 min),
       placement (-5.2 ps, the state controller's ``phase[1]`` into ``sram_addr``), tree stage
       (38 min; setup -38.7 ps on 22 levels from the engine's ``write_index`` into
       ``limit_bound``, launched 133 ps after its capture, and -24.6 ps from the sampled
       ``clk_rif0`` toggle through ``slot_sync`` into the generator; hold -171.3 ps), global route
       (15 min; setup -24.3 ps on the engine's bound, -19.4 ps from ``part_sram`` into the read
       stream; hold -58.9 ps); stopped in the first optimization pass of its detailed route (29 GB),
       since commit 65b90d0 mends the three path families named above in the RTL and the
       generator's mends changed the RTL too (run 43)
     - global route
     - 98,762 at placement, 117,701 after global route (with the macros and lanes)
     - -24.3 (-5.2 at placement, -38.7 after the tree stage)
     - -223.6
     - -58.9
     - not recorded
     - not routed
     - 95,004 (75%) at placement
   * - 41
     - top, full run 4, the same checkout: synthesis, floorplan, placement, the tree stage of
       commit f3d6d1b (30 min 8 s, 3.1 GB; setup +0.9 ps, hold -28.5 ps), global route (7 min;
       setup +12.4 ps, hold -79.0 ps); stopped at the start of its detailed route by the end of
       its session, and its build was lost with the machine; superseded by the function mends
     - global route
     - 95,551
     - +12.4 (+7.0 at placement, +0.9 after the tree stage)
     - 0
     - -79.0
     - not recorded
     - not routed
     - 94,529 (75%) at placement
   * - 38 (lane)
     - lane, commit 9c8abeb from lane run 37's tree stage (slew repaired to 15% inside the limit
       at global route); the route stage's hold repair found +6.6 ps and added nothing;
       ``signoff run``: every check passes but ``record``, open on its pending row; then
       ``signoff run --record`` in a run of its own: ``SIGNOFF PASS``, 27 checks, figures in
       ``runs/signoff.csv`` (``runs/ric_lane_signoff.txt``). ``make targets-lane``: insertion
       374.1 / 214.7 ps and skew 76.3 / 41.2 ps (SS / FF), hold buffers 7.58% of the cell area,
       utilization 60.2% against 58% (``signoff/pending``)
     - final, abstract
     - 27,449
     - +75.4 (sign-off, SS)
     - 0
     - +6.6 at FF
     - 0
     - sign-off's ``drc`` passes
     - 4,651 of cells in the frozen core of 7,767 (59.9%; 60.2% with the taps, ``make targets-lane``)
   * - 37 (lane)
     - lane, commit 2cca3b7 from synthesis (chain 3's scan ports timed on ``clk_rif``); the route
       stage's hold repair found +9.4 ps on the extracted wires and added nothing; ``signoff
       run`` (in run 42's checkout, ``make -j2 signoff``): ``SIGNOFF FAIL``, 23 checks passed,
       ``electrical`` (slew 0.3201 ns against 0.32 ns at ``place1079/A``, a buffer repaired to
       10% inside the limit on estimated wires), and ``slack`` and ``clocks`` only on their
       pending rows, since hold and port skew pass; ``record`` open
     - final, abstract
     - 27,449
     - +79.7 (sign-off, SS)
     - 0
     - +9.4 at FF
     - 0
     - sign-off's ``drc`` passes
     - 4,651 of cells in the frozen core of 7,767 (59.9%)
   * - 36 (lane)
     - lane, commit a4b148b on lane run 35's placement: extraction with the platform's via
       resistance, the feed's output gate moved up the tree by the clock schedule (-91.2 ps from
       the mean at SS), hold repaired again on the routed, extracted wires to 5 ps (it found
       -22.8 ps on ``scan_in[3]`` into ``u_input/capture_iq[28]`` and added nothing, since the
       path's setup had no room); ``signoff run``: hold +1.6 ps and port skew within the limit,
       so ``slack`` and ``clocks`` fail only on their pending rows; ``lvs`` and ``drc`` read
       lane run 35's GDS, which ``make lane-abstract`` does not rebuild; ``record`` open
     - final, abstract
     - 27,449
     - +31.0 (sign-off, SS)
     - 0
     - +1.6 at FF
     - 0
     - not judged (stale GDS)
     - 4,650 of cells in the frozen core of 7,767 (59.9%)
   * - 35 (lane)
     - lane, commit 85ea7e0 (hold repair keeping 20 ps); ``signoff run``: ``SIGNOFF FAIL``, 25
       checks passed, ``slack`` (hold -0.7 ps at FF from ``scan_in[3]`` into
       ``u_input/capture_iq[28]``), ``clocks`` (port skew 57.2 ps against 50.9 ps, 32 of 140 port
       registers, worst ``u_feed/ret_feed_iq[7]``) and ``record``; the last lane run of this
       record, its misses in ``signoff/pending``
     - final, abstract
     - 27,449
     - +32.5 (sign-off, SS)
     - 0
     - -0.7 at FF
     - 0
     - sign-off's ``drc`` passes
     - 4,652 of cells in the frozen core of 7,767 (59.9%)
   * - 34 (lane)
     - lane, commit 75a5a91 (run 31's tree, clock drivers over 65 ps at SS upsized at global route,
       which found none; the two samples after a shortened slot keep their input); ``signoff
       run``: ``SIGNOFF FAIL``, 26 checks passed, ``slack`` (hold -1.0 ps at FF on one crossing,
       ``u_subtract/residual[16]`` into ``u_output/held_iq[16]``) and ``record`` (setup, power and
       wire length outside the bars of lane run 27's record); ``clocks`` passes. Hold repair keeps
       20 ps from commit 85ea7e0. Lane run 33 (commit 90bd070) was stopped in its route for the
       RTL of this run
     - final, abstract
     - 27,449
     - +28.0 (sign-off, SS)
     - 0
     - -1.0 at FF
     - 0
     - sign-off's ``drc`` passes
     - 4,531 of cells in the frozen core of 7,767 (58.3%)
   * - 32 (lane)
     - lane, commit 52c77b0 (clock wires buffered beyond 40 um); ``signoff run``: ``SIGNOFF
       FAIL``, 25 checks passed, ``clocks`` (port skew: 32 of 140 port registers, worst
       ``u_feed/ret_feed_iq[30]`` 80.7 ps behind the mean at SS against 50.9 ps), ``slack``
       (hold -8.7 ps at FF from ``scan_in[3]`` into ``u_input/rif_toggle``) and ``record``; clock
       slew passes. Replaced in commit 90bd070 by run 31's tree with clock drivers upsized at
       global route
     - final, abstract
     - 27,731
     - +37.9 (sign-off, SS)
     - 0
     - -8.7 at FF
     - 0
     - sign-off's ``drc`` passes
     - 4,579 of cells in the frozen core of 7,767 (58.9%)
   * - 31 (lane)
     - lane, full run 5's second start (commit 1bfd354: the frozen core of 124 rows, lane slew
       repaired 10% inside the limit); ``signoff run``: ``SIGNOFF FAIL``, 26 checks passed,
       ``clocks`` (14 of 3,282 clock pins over 60 ps of slew at TT, worst 68.2 ps on
       ``u_output/ant_out_iq[6]``, whose ``clk_rif`` leaf net runs 49 um behind a BUFx12) and
       ``record`` (setup, power and wire length outside their bars of lane run 27's record);
       ``goals`` and ``electrical`` pass. Fixed in commit 52c77b0 (clock wires buffered beyond
       40 um)
     - final, abstract
     - 27,731
     - +24.5 (sign-off, SS; worst ``scan_in[3]`` into a scan input)
     - 0
     - +7.7 at FF
     - 0
     - sign-off's ``drc`` passes
     - 4,561 of cells in the frozen core of 7,767 (58.7%)
   * - 30 (lane)
     - lane, full run 5's first start from a clean checkout of commit 66b0b49 (every function
       mend), 30 minutes to GDS and views; ``signoff run``: ``SIGNOFF FAIL``, 25 checks passed,
       ``goals`` (die 8,471.3 um2 against 8,350 um2: the floorplan sized the core from the
       grown cell area, two rows taller), ``electrical`` (3 pins over 0.32 ns of slew at SS,
       worst the feed's sum gate enable at 0.339 ns) and ``record`` (setup +24.9 ps against the
       recorded +52.3 ps); the top's power grid then failed PSM-0069 beside the taller lanes.
       Fixed in commit 1bfd354 (frozen core rows, lane slew repair 10% inside the limit)
     - final, abstract
     - 27,731
     - +24.9 (sign-off, SS; worst ``scan_in[3]`` into a scan input)
     - 0
     - +9.7 at FF
     - 0
     - sign-off's ``drc`` passes
     - 4,546 of cells in a core of 7,892 (57.6%)
   * - 29 (lane)
     - lane, the replica reset mend (commit 59540e2) alone, from synthesis to GDS and views in 41
       minutes; ``signoff run --only timing`` passes; superseded by the lane's slot mends before
       any top used it
     - final, abstract
     - not recorded
     - +80.1 (sign-off, SS; the flow's final report +52.0)
     - 0
     - +1.4 at FF in mode ``func`` (the flow's final report -7.0)
     - 0
     - not run
     - not recorded
   * - U
     - top, placement trial at commit bf7faed (the state SRAM read select registered a cycle
       ahead) with lane run 35's final views: the worst paths are the sequencer's
       ``feed_antenna`` into the lane bus (+2.5 ps) and the state controller's ``phase[2]`` into
       ``sram_addr`` (+6.6 ps); the read select's paths no longer show among them
     - detailed placement
     - 98,028 (with the macros and lanes)
     - +2.5
     - 0
     - -33.8
     - not routed
     - not routed
     - 94,943 (75%)
   * - T
     - top, placement trials of the mended RTL with the lane's views from its own placement, so
       estimates: at commit a090531 the engine's write path into every covariance register read
       -269.8 ps on 27 levels (pipelined in commit f72161a); at commit 52c77b0 the worst paths
       are the state controller's, from ``phase[0]`` through long wires into ``state_rdata`` and
       ``read_slot`` (-22.9 ps, 15 levels); its tree stage was stopped, since views from a placed
       lane time the ports against ideal clocks
     - detailed placement
     - 98,889 (with the macros and lanes)
     - -269.8; -22.9
     - -57,809; -112.8
     - -9.3
     - not routed
     - not routed
     - 94,946 (75%)
   * - P
     - top, floorplan trial on run 28's synthesis: die 297.86 x 417.42 um for the measured growth,
       east region narrowed to a channel (``top_floorplan.rst``)
     - detailed placement
     - 95,551
     - -306.9
     - -94,244
     - -47.5
     - not routed
     - not routed
     - 95,249 (78%)
   * - Q
     - top, floorplan trial: trial P's die, SRAM column facing an east logic strip at the die edge
     - detailed placement; tree stage
     - 95,551
     - -86.7; -196.6 after the tree stage
     - -9,282; -17,125
     - -39.0; -69.7
     - not routed
     - not routed
     - 94,750 (77%)
   * - R
     - top, floorplan trial: trial Q with the state SRAMs at the top of the column
     - detailed placement; tree stage
     - 95,551
     - -22.3; -441.7 after the tree stage
     - -62.7; -9,478
     - -39.2; -188.3
     - not routed
     - not routed
     - 94,761 (77%)
   * - R2
     - top, clock trial on trial R's placement: trial S3's tree stage with every tree buffer moved
       to the middle of its loads (``top_floorplan.rst``); stopped after the clock gate moves
     - tree stage, stopped
     - 95,551
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not reached
   * - F
     - top, the shift clock ECO stage again on run 40's ECO database with the ``scan_in`` hold
       margin on the 32 ports that end in a lane only (``top_eco.rst``); stopped at the route
     - shift clock ECO, before its route
     - 95,551
     - not reached
     - not reached
     - +10.0 at FF in mode ``shift`` after the repair, as run 40
     - not reached
     - not reached
     - not reached
   * - B
     - top, the mode balance stage's first version on a copy of run 40's shift clock ECO
       database: its timing sessions read the SDC before the wires; three hold buffers out
       (``top_eco.rst``); killed in its route when memory ran out
     - mode balance, in its route
     - 95,551
     - -44.0 before, +12.1 after the buffers came out (the flow's timing)
     - not reached
     - +3.7 at FF (the flow's timing)
     - not reached
     - not reached
     - not reached
   * - S
     - top, clock trial on run 40's placement: each SRAM and register file clock pin measured
       again on the finished tree and moved up the tree while late at SS (``top_clock.rst``)
     - tree stage
     - 95,551
     - -29.2
     - -178.6
     - -29.5
     - not routed
     - not routed
     - 95,985 (76%)
   * - S3
     - top, clock trial on run 40's placement: trial S judged at both corners, every pin measured
       before any moves in a pass, own repeaters to the pins; committed in the tree stage
     - tree stage
     - 95,551
     - +0.9
     - 0
     - -28.5
     - not routed
     - not routed
     - 95,931 (76%)

The records of these runs, with the causes and fixes, are in
``flow_bringup.rst`` (runs 1 to 11), ``lane_route.rst`` (runs 12 and 13) and
``top_timing.rst`` (runs 14 and 15), ``top_clock.rst`` (runs 16 to 28, trials S and S3), ``top_route.rst`` (runs 23 to 28),
``top_power.rst`` (runs 27 and 28), ``top_eco.rst`` (runs 29 to 39, trials F and B) and
``top_floorplan.rst`` (trials P to R2) and ``release-1.0.rst`` (lane run 27 and run 40). A
top's overflow of 0 means that ``global_route``, which stops on overflow unless it is allowed, finished. From run 12 on, lane figures are the
final stage's, on extracted wires with the built tree; placement figures keep
ideal clocks. ``ric_lane_place.rpt`` and ``ric_top_place.rpt`` are
excerpts of the placement reports of the last run of each level, and the
pictures show the lane's placement density and the top's floorplan.

Full runs
---------

A full run takes both levels from RTL or the frozen netlist to GDS and ends
with a whole ``signoff`` run of each level. The requirements want the
hand-off by the tenth. Runs 32, 35 and 37 redo the top's ECO and final stages on full
run 2's routed database, and run 38 adds the shift clock ECO on run 37's, each with a whole top
sign-off run; they are not full runs, nor is run 39, which runs the committed shift clock ECO
whole on run 37's database. Run 37's is the first top ``SIGNOFF PASS``, run 40's (full run 3, the
release run, with its mode balance stage) the latest and the first with ``--release``.

.. list-table::
   :header-rows: 1

   * - full run
     - lane
     - top
     - sign-off
     - hand-off
   * - 1
     - lane run 25 (commit d643d82)
     - run 26 (commit d643d82), final database taken by hand from before its route repair
     - lane ``SIGNOFF PASS``; top ``SIGNOFF FAIL``, 21 checks passed
     - collected afterwards from run 26 and lane run 25 (``make handoff``, commit c897788)
   * - 2
     - lane run 26 (flow of commit 0990acc)
     - run 28 (synthesis of run 27, flow of commit 0990acc), routed with the route's own hold repair
     - lane ``SIGNOFF PASS``, 28 checks; top fails ``slack``, ``clocks``, ``electrical`` and ``crossings``, with ``drc`` not finished when recorded (``runs/ric_top_signoff.txt``); ``drc`` run alone afterwards passes (``top_eco.rst``)
     - ``make handoff RUN=28`` at commit 374f1a0, 47 files, manifest in ``runs/handoff/``
   * - 3
     - lane run 27, rebuilt from a clean checkout of commit 18bdeb2 by the release run's ``make
       -j2 signoff RUN=40`` (``release-1.0.rst``)
     - run 40, the same run: six starts, the last at commit df5b7c2 (the mode balance stage) with
       ``-o`` on the two ECO stages' databases
     - lane ``SIGNOFF PASS`` with ``--release``, 28 checks; top ``SIGNOFF PASS`` with
       ``--release``, 30 checks (start 3, before the mode balance stage: ``SIGNOFF FAIL``,
       ``slack`` -7.4 ps on one ``scan_in`` path at SS in mode ``func``, and ``record``); flat
       timing passes; ``make targets-top`` fails (``signoff/pending``)
     - ``make handoff`` in the run, commit df5b7c2, manifest in ``release-1.0.manifest.txt`` and
       ``handoff/``
   * - 4
     - lane run 28 (commit f405f14), ``SIGNOFF PASS``
     - run 41 (commit f405f14): stopped at the start of its detailed route
     - lane ``SIGNOFF PASS``, 28 checks; top not reached; superseded by the function mends
     - not yet reached
   * - 5
     - lane runs 30 to 35 in one checkout, cloned clean at commit 66b0b49 and moved to each later
       commit up to 85ea7e0 after the last run's sign-off; none passes every check
     - not started; trial T places the mended top RTL with estimated lane views
     - lane ``SIGNOFF FAIL`` (run 35: ``slack``, ``clocks``, ``record``); top not reached
     - not built
   * - 6
     - lane runs 36 to 38 (commits a4b148b to 9c8abeb), lane run 38 ``SIGNOFF PASS`` with
       ``--record``, repeated in run 43's checkout with its record compared
     - run 42 (commit 5c8fb6a), stopped in its detailed route for the RTL's timing mends; run 43
       (commit a6193bc) from synthesis, -10.2 ps after its global route, routed once to 0
       violations and stopped in its route repair for the RTL's count-start mends
     - lane ``SIGNOFF PASS``, 28 checks; top not reached
     - not built
   * - 7
     - lane run 38, copied in (no lane file changed since commit 9c8abeb)
     - run 44 (commit f522d9e) from synthesis: +27.3 ps after its global route, routed with its
       repair (-15.2 ps, hold -31.0 ps), stopped in its ECO stage; its build was lost with its
       machine
     - top not reached
     - not built
   * - 8
     - lane run 39, from a clean checkout of commit f518a8a, ``SIGNOFF PASS`` with ``--record``
     - run 45 (commit f518a8a, the RTL and flow of f522d9e) from synthesis: run 44's figures at
       every stage, routed with its repair (-15.2 ps, hold -31.0 ps), stopped in its ECO stage; its
       build was lost with its machine
     - lane ``SIGNOFF PASS``, 27 checks; top not reached (a ``make signoff`` from a clean
       checkout of commit d63e3a4, of the same RTL and flow, failed at the top: ``slack``,
       ``electrical``, ``clocks`` and ``record``)
     - not built
   * - 9
     - lane run 40, from a clean checkout of commit d63e3a4, ``SIGNOFF PASS``
     - run 46 from synthesis, every stage through the detailed route as run 45; ECO stages from
       commit e66b3b3 on, the mode balance stage at commit c9342cf: through the detailed route every figure
       run 45's; the ECO stage -9.4 ps, the shift clock ECO -27.2 ps (hold +5.0 ps), both on the
       state controller's path from ``write_empty`` to its SRAM address and write registers; the
       mode balance stage stopped in its first route
     - lane ``SIGNOFF PASS``, 28 checks; top not reached
     - not built
