Top ECO on the routed database (run 29)
=======================================

Run 28's routed top missed sign-off on setup inside ``u_state_ctrl``
(-60.1 ps at SS), hold in mode ``shift`` at the ports (-180 ps at SS from
``scan_in[3]``, -69.5 ps at FF from ``haddr[12]``), one register clock pin's
slew (``lane_rst_n[5]``, 138.9 ps at TT), the port skew of
``u_sequencer/strobe`` (58.6 ps against 50.9 ps) and data slew on 82 long
nets (0.418 ns against 0.32 ns). Each has a cause that the routed database
shows, and none needs the placement or the tree to change, so run 29 mends
them by an ECO stage on run 28's routed database (``make top-eco``,
``flow/scripts/eco.tcl``, settings in ``flow/ric_top/eco.mk``), and the final
stage then reads the ECO's database.

Causes
------

- Setup in ``u_state_ctrl``: the worst path's logic is 858 ps, but its
  launching register ``write_empty`` took its clock 218 ps after the
  capturing ``read_part[5]`` (``write_empty`` hangs on a leaf behind two
  BUFx24 wire buffers of the lanes' trunk, net16104, at 672.5 ps at SS;
  ``read_part`` at 454.0 ps). With equal clocks the path had +158 ps.
- Mode ``shift``: every input counts from the mean ``scan_clk`` arrival with
  a minimum delay of 0, while the ``hclk`` registers and the lanes' ``clk_rif``
  chains take ``scan_clk`` up to 230 ps after that mean (the ``hclk``
  multiplexer's ``scan_clk`` input is padded to 1.02 ns, the ``clk_core`` one
  reaches 0.41 ns). The same spread fails hold from the bridge's response
  registers into ``u_ahb_slave``'s ``hrdata`` (-149 ps at SS). The functional
  mode sees neither: its ports count from their own clocks, and the bridge
  paths are crossings with a bound and no hold check.
- ``lane_rst_n[5]``: the lane reset register hangs straight on net16104, a
  trunk net that spans twelve leaf buffers.
- ``u_sequencer/strobe``: its leaf arrives 58 ps before the mean.

The stage
---------

1. A session with the shift SDC repairs hold in rounds (``repair_timing
   -hold``, margin 10 ps at both corners), and lists the cells that it adds
   (``eco_shift_ports.tcl``).
2. In the functional mode, a register that launches a failing path while its
   clock arrives later than its capture's moves to an earlier leaf net within
   40 um, and a failing capture to a later one, where the register's other
   side keeps its setup margin and its hold stays above -40 ps (the hold
   repair follows).
3. A register clock pin over the tree's slew limit on a trunk net moves to the
   nearest leaf net that arrives as early.
4. The port skew registers move to the leaf nearest the mean arrival.
5. ``repair_design``, then setup and hold repair on the extracted wires.
6. The new and resized cells are legalized with every other cell locked; the
   nets of changed cells and moved clock pins lose their wires, the global
   router routes them incrementally and the detailed router routes only
   those nets. Where the router stops on a pin without an access point
   (DRT-1231), that pin's net loses its wire too and the router runs again.

First attempt
-------------

The first version of step 1 chained buffers behind each failing input port
until the port met the margin, judging the next batch from the first
buffer's gain. It put up to 83 buffers on a port (1.59 ns on ``hwdata[9]``,
2,146 in all) and left the bridge paths at -149 ps; ``repair_timing -hold``
under the shift SDC replaced it. The first whole ECO then showed three more
faults, each mended before the second:

- Its skew step refused ``write_empty`` 70 ps earlier, since one short path
  from it fell to -28.4 ps of hold at FF against a 5 ps margin. The hold
  repair after the skew step mends such a path, so a move may now cost hold
  down to -40 ps.
- It marked the shift session's nets for the incremental router before the
  repairs, and a touched net loses its extracted parasitics in the timer:
  hold fell from +1.9 to -99.8 ps at FF and the hold repair worked on wrong
  wires. The marking now comes after the repairs.
- Timed in mode ``func`` on ``clk_core``, the ports of each lane's ``clk_rif``
  chain (``scan_in[4k+3]``) missed setup by up to 161.9 ps once the shift
  hold buffers were in. Their chain runs on ``clk_rif``, as the functional
  SDC's own rule (each scan port on its chain's clock) wants, so the SDC now
  times them on ``clk_rif<k>`` with the same 500 ps and 200 ps budgets; setup
  then had 7.4 ns and hold at FF -73 to -121 ps, which the functional hold
  repair mends with the same kind of buffers that mode ``shift`` needs.
- Its detailed route stopped ten minutes in with DRT-1231 on
  ``u_correlator/g_lane[7].u_lane/even_word[10]``'s ``SE`` pin, a net that
  the ECO had not touched; the retry of step 6 handles that.

The stages before the ECO ran with the SDC as it stood before that change
(run 28); the change touches only the functional budgets of the eight
``clk_rif`` chains' ports, which no stage before the ECO repaired against.
The build was resumed with ``make top-eco -o build/ric_top/5_2_route.odb``
so that make did not rebuild the top from synthesis for it; a build from a
clean checkout runs every stage with the new SDC.

Second attempt: run 29
----------------------

On run 28's routed database, at 12 threads (``5_3_eco.log`` of the ORFS
logs), before routing:

.. list-table::
   :header-rows: 1

   * - step
     - setup, SS
     - hold, FF
     - hold, SS
   * - start (functional mode, extracted wires, shift buffers in)
     - -60.1 ps
     - -120.8 ps
     - -169.4 ps
   * - ``write_empty`` 69.9 ps earlier (629.3 to 559.4 ps at SS)
     - -29.1 ps
     - -120.8 ps
     - -169.4 ps
   * - setup repair (12 cells resized, 1 buffer)
     - +4.0 ps
     - -120.8 ps
     - -169.4 ps
   * - hold repair (31 buffers)
     - +4.0 ps
     - +5.1 ps
     - +14.3 ps

The shift session added 905 cells and took mode ``shift``'s hold from
-205.4 / -77.6 ps (SS / FF) to +10.1 / +10.0 ps before routing. ``lane_rst_n[5]``
moved to a leaf at 561.5 ps, and ``u_sequencer/strobe`` from 477.4 to
518.4 ps against the mean of 535.7 ps. ``ahb_read``, the other register
that launched a failing path, found no earlier leaf within reach; the setup
repair mended its paths (-29.1 ps).

The detailed route then stopped again with DRT-1231 on the same ``SE`` pin,
14 minutes in (80% of its first pass, 4,186 violations, 31.7 GB), and the
retry could not name the pin's instance, since the router prints it with the
database's escapes (``g_lane\[7\]``) and the retry took them out. The retry
now looks the name up as printed first. Run 29 has therefore no routed ECO
database, no final database and no sign-off run: the ECO figures above are
on run 28's extracted wires with the new cells unrouted, and every sign-off
figure in the README still comes from run 28.

Run 28's ``drc`` check, which had not finished when its whole sign-off run
was recorded, was run alone afterwards on the same GDS
(``signoff run signoff/ric_top.toml --only drc -j 4``): it passes, 3 of 3
items, in 57 minutes (3,424 s in the check) at 5.2 GB.

Third attempt: run 30
---------------------

Run 30 repeated run 29 on run 28's routed database with the retry's name
lookup mended. The steps before routing gave run 29's figures exactly (same
inputs, 12 threads): setup +4.0 ps, hold +5.1 ps at FF and +14.3 ps at SS, 1,093
new or changed cells, 1,731 nets to route. ``repair_design`` found 80 slew
violations and resized 28 cells and added 48 buffers on 59 nets. Its route
stopped twice:

- First, with the retry in the router's own session: the router stopped at
  80% of its first pass on the same ``SE`` pin as before; the instance moved
  one site and the router ran again in the same session, but began its first
  pass with 23,593 violations at 100% and 32,272 after it (against 4,186 at
  80% the first time), so it was stopped. A router that stops mid-run keeps
  its partial state in its session. The ECO's detailed route now runs in a
  session of its own (``eco_route.tcl``), which loads the globally routed
  ECO database (``5_3_eco_grt.odb``), routes, saves and times it; after a
  DRT-1231 stop, the ECO's session moves the instance, routes its nets
  globally again, saves the database and starts a new route session.
- Second, in that form: the new session's first pass ended with 5,367
  violations and its second with 1,028 (26 and 13 minutes), and its third
  stopped at once with DRT-1231 on two more ``SE`` pins of ``SDFHx1``
  scan registers, ``g_lane[5].u_lane/feed_word[3]`` and
  ``g_lane[3].u_lane/head_word[31]`` in ``u_correlator``, both on nets that
  the ECO had not touched and that kept their wires.

The three pins have one cause. The ``SE`` pin of ``SDFHx1`` is an M2 bar
from x = 0.211 um of the cell to 1.229 um with a V1 at 0.216 to 0.234 um
under its left end; the bar's first 23 nm hold no access point. In each of
the three, a global-routing cell edge fell in that stretch (at 0.222, 0.216
and 0.234 um of the cell), on edge classes 0 and 2 of seven, which the
router's first and third passes use as worker edges. A worker whose edge
cuts the stretch takes in a piece of the pin and none of its access points,
and the router stops. Run 28's full route, with every worker edge the same,
never stopped; what differs in the ECO's route is not established.

Before its route, the ECO now moves each ``SDFHx1`` register whose ``SE``
pin's bare end holds a cell edge by the fewest sites to a free place where
none does (``eco_clear_bare_ends``, ``ECO_BARE_END_PINS``). On run 30's
database that moves 579 registers, none without a place. The ``D`` and ``SI``
pins of the same cell have bare ends by the same rule (130 and 86 nm) and
stopped no route; they are not moved, and a stop on them would show here.

Fourth attempt: run 31
----------------------

Run 31 ran the ECO of commit 178ab52 on run 28's routed database, 12
threads (the log is ``5_3_eco.log`` of the ORFS logs). The steps before
routing gave run 29's figures again; the bare-end step then moved 580
``SDFHx1`` registers by one or more sites, none without a place, so 1,673
cells were new or changed and 4,273 nets went to the router (1,731 in run
30). The route session's first pass ended with 10,954 violations and its
second with 1,399, and its third stopped at once with DRT-1231 on the ``SE``
pin of ``u_correlator/g_lane[7].u_lane/larger[9]``. That register had not
moved: its cell edge lies at 1.218 um of the cell, on the right-hand V1
(1.206 to 1.224 um), where the M2 bar ends at 1.229 um and an M1 shape runs
on to 1.250 um. The rule took a bare end only where the M2 bar is the pin's
outermost shape, so it did not see this end; with the left-hand cases
(cell edges at 0.216, 0.222 and 0.234 um) the stops fall anywhere within a
via's width of either V1, and the access points are not where the rule
assumed. The ECO session moved the register and started a new route
session, whose first two passes ended with 10,876 and 1,397 violations and
whose third stopped at once with DRT-1231 on the ``SI`` pin of
``u_correlator/u_peak_search/insert_mag[2][4]``, a pin with a bare end by
the same rule (86 nm) that the step does not move. The ECO session moved
that register too, and its third route session was stopped in its first
pass, since a fourth stop in the third pass was likely and the session's
time was short. No routed ECO database exists.

What the four attempts show: the ECO's edits are the same each time and
take the top, on run 28's extracted wires, to +4.0 ps setup and +5.1 ps hold
at FF in mode ``func`` and +10.0 ps in mode ``shift``; the incremental route
of a fresh session on the routed database is what fails, always on an
``SDFHx1`` ``SE`` or ``SI`` pin, in its first or third pass. The route repair of the
detailed route stage (``route_repair.tcl``), which re-routes in the session
of the full route, did not stop so in run 28. The next attempt
therefore runs the ECO's edits in the detailed route stage's own session,
after its route repair, so that its route is the in-session kind; the
shift session's buffers are then put in that session from the list that it
writes.

Fifth attempt: run 32
---------------------

The four attempts routed the ECO over the old wires, and the sign-off tool's
notes on closing (asap7, at 20,000 cells and more) say that a route from kept
guides, with every wire destroyed, routed such an ECO clean and left slack
within 7 ps. Run 32 (``5_3_eco.log`` of the ORFS logs, 12 threads) therefore
took every signal net's wire off after the incremental global route,
keeping its guides (116,014 nets besides the 137 that the ECO's cells
changed and the 1,731 that the shift session added), left the bare-end step
out (``ECO_BARE_END_PINS`` empty), and routed the whole top in the route
session, as the detailed route stage does. The steps before routing gave
run 29's figures again (1,093 cells new or changed).

The route passed without a stop: 28,338, 4,082, 2,637, 86, 3, 3 and 0
violations after its passes, in 71 minutes (peak 31.3 GB in the router's
session). Timed on its extracted wires, it gave setup -83.0 ps at SS, hold
+2.3 ps at FF and +12.4 ps at SS in mode ``func``. The hold repair in the
session added two buffers and routed them in 18 minutes with no violation
(peak 33.6 GB), giving hold +5.5 ps at FF; setup stayed at -83.0 ps
(total -929.4 ps).

The setup misses all start at ``u_state_ctrl/ahb_read`` and end on
``read_slot`` and ``state_rdata`` bits 17 and 25 to 30 (29 endpoints under
0, the worst ``read_slot[1][28]``, 18 levels). Before routing the ECO had
taken this group from -29.1 ps (run 28) to +4.0 ps with twelve resized cells
and one buffer, and the setup repair reported that it could not buffer
``ahb_read``'s own net (RSZ-0075). On the new wires the path carries about
150 ps of wire delay on three nets: ``ahb_read`` to ``place13573`` and
``place13572``, on to ``_05760_``, and ``place9631`` to ``_10683_``. A route
from guides draws every wire anew, so the paths that the ECO closed on run
28's wires come out differently; repair on the new wires must follow in the
router's session, whose second route takes only the changed nets.

Sixth attempt: run 33
---------------------

Run 33 repeated run 32 with slew, setup and hold repair on the extracted
wires in the route session, before its second route (commit 08d0ff6, 12
threads; the log is ``5_3_eco.log`` of the ORFS logs). The route from guides
gave run 32's figures again (-83.0 ps setup at SS, +2.3 ps hold at FF). The
setup repair then took setup to -28.2 ps at SS on its estimates (3 buffers,
40 cells resized, of which 11 by threshold voltage; it could not rebuffer
the nets of ``ahb_read``, ``_05760_``, ``_06336_``, ``place11023``,
``place13572`` and ``place9595``, RSZ-0075), hold repair added two buffers,
and legalization placed the 8 new cells and the 23 whose master had changed,
with every other cell locked. The second route went from 165 violations
after its first pass to 0 in its fourth, and then its connectivity check
found eleven nets with a pin that the route did not reach (``frame_strobe``,
``u_state_ctrl/net9560`` and nine more, most in ``u_state_ctrl``) and the
session crashed (segmentation violation); no database was saved. Whether
each of these nets touches a changed cell was not checked; no global route
had run after the repair, so any net whose cell changed kept the guides of
its old pins, which is the likeliest cause.

The route session now frames its setup repair with an incremental global
route (``global_route -start_incremental`` before the repair,
``-end_incremental`` after legalization), so that the nets of moved cells get
new guides. That version has not run: the setup repair stays off
(``ECO_ROUTE_SETUP_REPAIR = 0`` in ``flow/ric_top/eco.mk``), and the stage with
it off gives run 32's database, which the final stage, the GDS and the
sign-off run below take.

Sign-off of run 32
------------------

The final stage (fill), the GDS and a whole ``signoff`` run took run 32's
database (``runs/ric_top_signoff.txt``). Against run 28 the run shows:

- ``slack``: setup -83.0 ps at SS (run 28 -60.1 ps), 33 endpoints from
  ``ahb_read``; hold in mode ``func`` passes at every corner (+5.5 ps at FF,
  +12.4 ps at SS; run 28 -4.3 ps); hold in mode ``shift`` -15.0 ps at SS,
  -11.9 ps at TT and -4.9 ps at FF on 16, 18 and 12 endpoints from
  ``u_ahb_bridge/response_rdata`` into ``u_ahb_slave/hrdata`` (run 28 -180 ps
  from the scan ports). The shift session had closed these paths at +10 ps
  on run 28's wires.
- ``electrical``: 3 pins over the slew limit, up to 0.341 ns (run 28 82
  pins, 0.418 ns).
- ``clocks`` and ``crossings``: every item passes; each check failed only
  because its pending row then stood with nothing under it (both rows are
  removed). ``lane_rst_n[5]``'s clock slew and the strobe register's port
  skew are mended.
- ``drc`` (2,186 s), ``lvs``, ``routing``, ``rtl``, ``ir`` (1.43% / 1.75%)
  and ``power`` (154.25 mW) pass.
- ``levels`` fails: the lane's GDS had been written again by ``make
  top-gds`` before the run, and no lane run had judged that file.

``make targets-top`` on the final database: insertion 797.5 / 520.1 ps (SS /
FF, the FF figure now within 595 ps), skew 344.4 / 235.3 ps, hold buffers
6.28%, utilization 48.8%, the same channel and offset misses as run 28, and
the ``clk_rif`` pins of lanes 0 to 2 up to 65.9 ps early. Flat timing: func
setup -83.0 ps, func hold -20.8 ps at FF (65 endpoints), shift hold -157.6 ps
at SS and -79.1 ps at FF.

The lane's whole sign-off, run again on that GDS (lane run 26's database),
gave ``SIGNOFF PASS`` with the same figures (``runs/ric_lane_signoff.txt``),
and the top's ``levels`` check, run alone afterwards (``signoff run --only
levels``), passed.

Global-route trials on run 32's ECO database
--------------------------------------------

Run 32's setup misses come from its wires, not its cells: the nets
``u_state_ctrl/net13572`` and ``net9631`` (the two buffers that the ECO had
upsized from ``BUFx6f`` to ``BUFx12f`` on the ``ahb_read`` paths) had 88 and
80 um on M5 and M7 in run 28's route, and 101 and 107 um on M3 in run 32's;
``net9632`` went from 91 um on M7 to 92 um on M3. Their guides came from the
ECO's incremental global route, which routes only the changed nets and lays
them wherever a layer has room. Three trials (``make top-grt-trial``,
``flow/scripts/global_route_trial.tcl``, 4 threads) loaded run 32's
``5_3_eco_grt.odb``, routed globally and timed the result on the global
route's wires, with placement estimates choosing the critical nets:

.. list-table::
   :header-rows: 1

   * - trial
     - global route
     - M3 on ``net13572`` / ``net9632`` / ``net9631`` (um)
     - setup at SS, hold at FF (ps)
     - time
   * - none (run 32's guides)
     - incremental, as the ECO routed it
     - 106.0 / 93.5 / 111.2
     - -30.6, -53.4
     - 3 s
   * - A
     - the whole top again, default settings
     - 17.1 / 6.3 / 38.2
     - -14.0, -85.2
     - 199 s
   * - B
     - the whole top again, ``-resistance_aware -critical_nets_percentage 10``
     - 17.1 / 1.1 / 2.3
     - +15.0, +0.6
     - 354 s
   * - C
     - incremental, the six nets of the path only, with B's flags
     - unchanged
     - -30.6, -53.4
     - 3 s

The same global route that gave -30.6 ps on its own wires gave -83.0 ps once
routed and extracted in run 32, so these estimates are optimistic by up to
50 ps on nets laid on M3; they rank the choices and do not predict sign-off.
In trial B's route the ``ahb_read`` paths are no longer among the worst twenty
(the worst is ``u_lane_bus/feed_iq[3]``, +15.0 ps). Trial C shows that the
flags do not move nets in an incremental route. The ECO stage therefore now
routes the whole top globally again, as trial B did, after it takes every
wire off (``ECO_GRT_CRITICAL_NETS = 10`` in ``flow/ric_top/eco.mk``).

Seventh attempt: run 34, stopped
--------------------------------

Run 34 took the ECO of commit 96a9936 (the full global route of trial B,
and shift hold and slew margins of 30 ps and 20% against 10 ps and 10%) to
run 28's routed database, 12 threads. Its shift session found 6,708
endpoints under the 30 ps margin, against 242 under 10 ps in run 32, and its
first repair round had not ended after 19 minutes; the run was stopped
there. Only the bridge's paths into ``u_ahb_slave/hrdata`` had moved by
more than 10 ps in run 32's route, so the margin now stays at 10 ps, and the
shift session gives the clock pins of those registers 28 ps of hold
uncertainty (the shift SDC's 8 ps plus 20) in its own session alone
(``ECO_SHIFT_PINS``, ``ECO_SHIFT_PIN_HOLD_UNCERTAINTY``; commit 194ccae).

Eighth attempt: run 35
----------------------

Run 35 ran the ECO of commit 194ccae on run 28's routed database, 12
threads (``5_3_eco.log`` of the ORFS logs; 1 h 50 min, 35.5 GB at most in
one process):

- shift session: 32 clock pins of ``u_ahb_slave/hrdata`` with 28 ps of hold
  uncertainty; one round took hold in mode ``shift`` from -205.4 / -83.5 ps
  (SS / FF) to +10.2 / +10.0 ps with 964 cells (run 32: 905 in two rounds);
- the same skew, slew and port moves as run 32; slew repair at a 20% margin
  found 136 violations (103 buffers, 50 cells resized; run 32 80 at 10%);
  setup +4.0 ps and hold +5.1 ps at FF on run 28's wires, as in run 32;
- 1,237 cells new or changed; every wire taken off, then the whole top
  routed globally again with 10% critical nets on the layers of least
  resistance: setup +12.4 ps at SS, hold +0.7 ps at FF on the global route's
  wires (placement estimates before it: +21.5 / -10.1 ps);
- the detailed route from those guides: 26,621, 4,010, 2,744, 43 and 0
  violations in five passes (about 52 minutes; run 32 took seven passes and
  71 minutes), 961,262 um of wire;
- on its extracted wires setup -40.7 ps at SS (run 32: -83.0 ps) and hold
  -0.5 ps at FF; 14 hold buffers and the same session's second route took
  hold to +5.1 ps at FF and +8.0 ps at SS.

The six endpoints under 0 are in ``u_state_ctrl``: ``sram_addr[0][0]``
(-40.7 ps, behind ``place11756``, a ``BUFx3`` driving 39.7 fF at 222.7 ps of
slew on a long net), ``read_slot[0..2][29]`` and ``state_rdata[29]`` (-31.6
to -20.0 ps) and ``sram_addr[0][1]`` (-1.4 ps). The ``ahb_read`` paths that
failed in run 32 pass (``read_slot[1][28]`` at +21.5 ps). The global route's
estimate was again optimistic, by 53 ps.

Late ECO on run 35's routed database
------------------------------------

The stage that follows (``make top-eco-late``, ``flow/scripts/eco_setup.tcl``,
commit 26f0999) repairs on the extracted wires of ``5_3_eco.odb`` with every
unchanged cell held, and routes only the changed nets. On run 35 it found 78
slew violations at the 20% margin (60 buffers, 15 cells resized; setup then
-31.6 ps), and the setup repair at a 10 ps margin took setup to +20.7 ps on
its estimates by resizing 14 cells (12 up, 2 to a faster threshold voltage)
and one buffer; hold needed nothing. 83 cells were new or changed, 92 nets
lost their wires and 153 were routed again.

Its detailed route, in the same session on the routed database, began a
first pass over the whole die (2,801 violations at 80%, 12 minutes in) and
stopped with DRT-1231: the ``SE`` pin of
``u_correlator/g_lane[7].u_lane/odd_word[2]``, a register that the late ECO
had not touched, had no access point, as in the routes over old wires of
runs 29 to 31. No database was saved. The final stage therefore takes run
35's ``5_3_eco.odb`` as the ECO stage left it, and the late ECO stays a
target of its own (``make top-eco-late``), outside the chain to the final
stage. This is the fifth incremental route of a fresh session on a routed
top that stopped so (runs 29 to 31, whose retries moved the instance and met
the next pin), while every route in the session of the route before it has
finished (the route repairs of run 28 and runs 32 and 35). The late repair
therefore belongs in the ECO's route session, after its route from guides:
that is the stage's setup repair (``ECO_ROUTE_SETUP_REPAIR``), now framed
by an incremental global route and not yet run so.

Sign-off of run 35
------------------

The final stage (fill), the GDS and a whole ``signoff`` run took run 35's
ECO database (``runs/ric_top_signoff.txt``, flow of commit 6bfa159; the
lane's GDS was not written again). Against run 32:

- ``slack``: setup -40.7 ps at SS (run 32 -83.0 ps), 6 endpoints, all from
  ``u_state_ctrl/ahb_write_back``; hold in mode ``func`` passes at every
  corner (+5.1 ps at FF); hold in mode ``shift`` -28.0 ps at SS, -28.8 ps at
  TT and -32.4 ps at FF on 37, 165 and 235 endpoints (run 32 -15.0, -11.9
  and -4.9 ps), from the antenna input ports into the lanes
  (``ant_in0_iq[2]`` into ``u_lane0``) and from the bridge into
  ``u_ahb_slave`` (``response_err`` into ``state[1]``). The shift session
  had closed them at +10 ps on run 28's wires; the paths into
  ``u_ahb_slave/hrdata`` that missed in run 32 pass.
- ``electrical``: 29 pins over the slew limit at SS, up to 0.378 ns
  (``u_lane_bus/place13840/A``), and 1 at TT (run 32: 3 pins, 0.341 ns).
- every other check passes, ``clocks`` and ``crossings`` included, with
  ``ir`` at 1.43% / 1.75% and ``power``, ``lvs``, ``routing`` and ``rtl`` as
  in run 32; ``drc`` passes (2,078 s). ``power`` gives 209.26 mW against
  run 32's 154.25 mW: this run counts each lane with its own run's
  6.892 mW, run 32 counted the lanes by their Liberty, and the top's own
  instances sum to 100.1 mW in the power report, so 54.0 mW of the total is
  not accounted for by the top and eight lanes; the cause was not found.

``make targets-top`` on the final database: insertion 733.8 / 454.7 ps (SS
/ FF; run 32 797.5 / 520.1 ps), skew 304.3 / 195.1 ps (344.4 / 235.3), every
lane's ``clk_rif`` pin within 19.5 ps of its ``clk_core`` pin at SS and 24.8
ps at FF (run 32: lanes 0 to 2 up to 65.9 ps; the target passes), hold
buffers 6.31%, SLVT 0%, utilization 48.8%, the same channel and offset
misses. Flat timing: func setup -40.7 ps, func hold +4.1 ps at FF (run 32
-20.8 ps), shift hold -222.5 ps at SS and -124.5 ps at FF (run 32 -157.6 /
-79.1 ps).

What runs 32 and 35 show together: the route from guides is what the top
needs to route at all, and the full global route with critical nets is
better for setup and for the clock targets than the incremental one, but
each repair that the ECO makes before that route is judged on wires that
the route then replaces, and the slack that the repairs leave (10 ps in
mode ``shift``, 5 ps in ``func``, 20% of slew) is smaller than the drift of
a route that draws every wire anew. The repairs belong after that route, in
its own session, where run 32's and 35's hold repairs and second routes
finished.

Route-session repair on run 35's guides: run 36
-----------------------------------------------

Run 36 ran the route session of commit 26ef64d alone (``eco_route.tcl``
with ``ECO_ROUTE_SETUP_REPAIR=1``, 12 threads, in a scratch build folder)
on run 35's ``5_3_eco_grt.odb``. Its route from guides repeated run 35's
exactly (26,621, 4,010, 2,744, 43, 0 violations; setup -40.7 ps at SS, hold
-0.5 ps at FF). The repair on the extracted wires, framed by an incremental
global route, gave setup +20.7 ps on its estimates (slew repair -31.6 ps,
then 12 cells sized up, 2 to a faster threshold voltage and one buffer) and
hold +5.1 ps with 14 buffers: 75 cells added and 22 resized. The second
route in the same session finished (2,971, 77, 39, 0 violations) and saved
its database, the first time a setup repair's route on the top did so; but
on its extracted wires setup came back to -41.0 ps at SS (hold +4.7 ps at
FF, +7.5 ps at SS). Which nets took the gain back was not established in
this session; the incremental global route that gives the changed nets
their guides is the one that laid run 32's nets on M3, so the layers of the
repaired nets are the first thing to read. The database is not in the
chain to the final stage, and no sign-off ran on it.

Repairs on estimates that see the changed nets: run 37
-------------------------------------------------------

Cause of run 36's result, read in its log: every repair in the logs of run
35's ECO, of run 36 and of the late ECO printed ``EST-0027 no estimated
parasitics. Using wire load models`` before it started. The resizer takes
the parasitics of the nets that it changes from its own estimate, and
``read_spef`` sets none, so those repairs judged their new and changed nets
with no wire at all (the logs of earlier ECO runs were not kept, but no
earlier version of ``eco.tcl`` set an estimate before its repairs; the
detailed route stage's hold repair, ``route_repair.tcl``, reads its SPEF the
same way and is unchanged): run 36's setup repair
reported +20.7 ps with 75 cells added and 22 resized, and the route of those
cells gave -41.0 ps. The late ECO's +20.7 ps on run 35 (``eco_setup.tcl``)
was the same figure from the same cause. A check on lane run 26's final
database (scratch session): setup +40.2 ps at SS on its extracted wires,
-9.4 ps on the placement estimate, and +40.2 ps again with the estimate set
first and the SPEF read after it, which replaces the estimate on every net
that the file holds; a setup repair with an 80 ps margin then sized six
cells and reached +91.3 ps on those wires. The first attempt of run 37
stopped with ``EST-0104 inconsistent parasitics state`` at the ECO's first
repair, since the scheduled-skew and clock moves edit nets outside the
resizer after the estimate; the estimate and the SPEF are now read again
after those moves.

Changes of run 37 (flow of this commit; ``make top-eco`` on run 28's routed
database, 12 threads):

- ``eco_read_spef`` (``eco_common.tcl``): the placement estimate, then the
  extracted wires, in the shift session, the ECO session (at its start and
  again before the repairs), the route session and the late ECO;
- the route session's setup repair is on (``ECO_ROUTE_SETUP_REPAIR = 1``)
  with its own margin, ``ECO_ROUTE_SETUP_MARGIN`` = 15 ps, for the routes of
  the changed nets against their placement estimate;
- mode ``shift``: the hold uncertainty of 50 ps (in place of 8 ps) covers
  every ``u_ahb_slave`` register's clock pin and every lane's ``clk_rif``
  pin, 98 pins, the two groups of run 35's sign-off misses.

Run 37, the stage (commit d148a61, 2 h 12 min, 35.6 GB at most):

- shift session: hold before -247.4 ps at SS and -119.6 ps at FF with the
  larger uncertainty (505 endpoints), after the repair +11.6 / +10.0 ps;
  626 hold buffer insertions, 2,048 cells added (run 35: 260 and 964);
- functional session on run 28's wires: setup -60.1 ps at start, -29.1 ps
  after the scheduled skew (``write_empty`` moved earlier, as in run 35);
  135 slew violations (103 buffers, 50 cells resized), setup +5.6 ps after
  its repair (4 cells sized up), hold +5.1 ps with 8 hold buffers;
- the full global route with 10% critical nets: +19.5 ps setup on its
  estimates (run 35: +12.4 ps), hold +0.8 ps at FF;
- route from guides in eight passes (26,489, 4,041, 2,724, 61, 9, 6, 6, 0
  violations): setup -12.0 ps at SS on its extracted wires (run 35:
  -40.7 ps), hold +0.3 ps at FF;
- repair in the route session, now on the extracted wires with the
  placement estimate for the changed nets: 81 slew violations (67 buffers,
  7 cells resized), setup +19.2 ps after 4 cells moved to a faster
  threshold voltage, hold +5.3 ps with 12 hold buffers; 79 cells added and
  11 resized, legalized with every other cell held;
- second route in the session in four passes (2,672, 82, 35, 0), 959,342 um
  of wire: setup +14.5 ps at SS, hold +5.3 ps at FF and +6.3 ps at SS on
  the stage's extracted wires. The repair's +19.2 ps came back to +14.5 ps,
  inside the 15 ps that the route-session margin keeps.

The final stage (fill, extraction) gives setup +14.5 ps at SS and a TNS of 0.

Run 37's final stage, GDS and a whole top sign-off run
(``signoff run signoff/ric_top.toml -j 11 --record``, 42 minutes at 11
cores, 17.7 GB at most, ``runs/ric_top_signoff.txt``): ``SIGNOFF PASS``, 29
checks passed. A first whole run, started with run 35's ``slack`` and
``electrical`` rows still in ``signoff/pending``, failed those two checks
only because nothing failed under the rows; it was stopped, the rows were
removed, and the whole run was made again.

- ``slack``: setup +14.5 ps at SS (``u_sequencer/feed_antenna[0]`` into
  ``u_lane_bus/feed_iq[3]``), +200.1 ps at TT, +276.3 ps at FF in mode
  ``func``; hold +6.3, +7.9 and +5.1 ps at SS, TT and FF in mode ``func``
  and +6.3, +7.9 and +5.9 ps in mode ``shift`` (run 35: -28.0, -28.8 and
  -32.4 ps in mode ``shift``); shift setup +631.5 ps at SS.
- ``electrical``: no pin over a limit (run 35: 29 pins up to 0.378 ns).
- ``drc`` passes (2,514 s), ``ir`` 1.43% on VDD and 1.75% on VSS,
  ``power`` 209.29 mW. The power figure is the instance list (the top's and
  the lanes' 325,168 cells, 20.69 mW, and the 21 SRAMs by their Liberty,
  79.48 mW) plus each lane's own 6.892 mW plus the SRAMs' stated powers
  from the limits (2 x 6 + 2 x 4 + 17 x 2 = 54.0 mW): run 35's 54.0 mW
  that was not accounted for is the stated SRAM power, and the lanes and
  SRAMs are each counted twice in the total.

``make targets-top`` on the final database: insertion 736.3 / 455.1 ps (SS
/ FF), skew 299.8 / 190.5 ps, SRAM offsets +75.5 ps at SS with 2 pins on
the wrong side of the mean and register files -99.5 ps with 2, every lane's
``clk_rif`` pin within 25.7 ps of its ``clk_core`` pin at SS and 31.4 ps at
FF, hold buffers 6.75% (14,563 buffers), SLVT 0%, utilization 49.0%, the
same 71.28 um channel. Flat timing: mode ``func`` passes at both corners
(setup +14.5 ps, hold +6.3 ps at SS and +5.9 ps at FF), mode ``shift``
misses hold by 216.2 ps at SS (264 endpoints) and 117.9 ps at FF (288)
inside the lanes, as in run 35.

``make handoff RUN=37`` (13 minutes, 1.6 GB at most) built the hand-off
from run 37's final database and lane run 26; ``make check-handoff`` passes
on its 47 files, and ``runs/handoff/`` keeps its manifest and small views.

Cause of the flat hold miss in mode ``shift``, measured on run 37's final
database with its SPEF, in a session of the flow's loader with each mode's
SDC, by the clock arrival of each lane's two clock pins (the project's
``clock_arrival_ps``). In mode ``func`` each lane's ``clk_rif`` pin arrives
-25.7 to +13.1 ps from its ``clk_core`` pin at SS and -31.4 to +2.6 ps at
FF, as ``make targets-top`` gives. In mode ``shift`` the ``clk_rif`` pins
arrive 167.6 to 235.4 ps after the ``clk_core`` pins at SS (lane 0 the
latest, lanes 6 and 7 the earliest) and 84.2 to 112.3 ps at FF, against the
40 ps that the lane's constraints allow between its two pins. That is the
size of the misses inside the lanes, 216.2 ps at SS and 117.9 ps at FF, but
does not make them up: lane 0's offset less the 40 ps gives 195.4 and
72.3 ps, and the rest was not traced in this session. The tree stage (``align_scan_clock``) pads ``scan_clk`` into each
lane's ``clk_rif`` multiplexer until the two pins meet on placement
estimates; lane 0's chain holds 23 ``BUFx4`` cells (about 15 ps each at FF
on the routed wires), while the ``clk_core`` side, long wires from the
``scan_clk`` port through the ``clk_core`` multiplexer, came out faster once
routed. The next step is to align the pins again on the routed wires, at the
start of the ECO's shift session, by taking buffers out of each chain
before the shift hold repair. Run 38 below does it in a stage of its own
after the ECO, since the ECO's route moves the offsets, and traces the rest
of the miss to the derate on the unshared clock paths.

Shift clock ECO (run 38)
------------------------

Run 37's flat timing missed hold in mode ``shift`` inside the lanes, 216.2 ps
at SS and 117.9 ps at FF, between each lane's ``clk_core`` and ``clk_rif``
registers (first ``u_lane0/u_subtract/residual[27]`` into
``u_lane0/u_output/held_iq[27]``). In that path ``scan_clk`` reaches the
capturing register through 23 ``BUFx4`` pads into ``g_rif[0].u_clk_rif_mux``
(610 ps at SS), and the two pins' nominal offset, 235.4 ps, is not the
whole miss: the launch takes the early derate (0.95) and the capture the late
one (1.05) over about 0.75 and 1.2 ns of clock path that the two share only
up to ``wire4877`` (10.4 ps of reconvergence credit), which adds some 60 ps
at SS, and the lane's own margin takes the rest.

Two measurements set the fix, in sessions of the flow's loader with the shift
SDC (scratch scripts, not committed):

- On the detailed route stage's wires (run 28's ``5_2_route.odb`` with the
  ECO's ``5_3_eco_in.spef``), lane 0's ``clk_rif`` pin arrived 176.1 ps after
  its ``clk_core`` pin at SS and 58.1 ps at FF; on the ECO's own wires
  (``5_3_eco.spef``, equal to the final stage's), 235.4 and 112.3 ps. The
  ECO's route from new guides made the long ``clk_core`` wires faster
  (``wire16043`` 39.9 to 29.3 ps at FF, the lane pad 74.9 to 57.4 ps) and
  left the stacked pads as they were; over the lanes the offset grew by 18 to
  59 ps at SS. Pads judged at the start of the ECO would so be judged on the
  wrong wires, and the new stage works on the ECO's routed database.
- The same removal applied to run 37's final database in a scratch session, its netlist
  written and timed flat with run 37's SPEF (the eight joined nets partly
  annotated): hold in mode ``shift`` +6.3 ps at SS (from -216.2 ps) and
  -5.6 ps at FF on 5 endpoints, each from a ``scan_in`` port into a lane
  register (``scan_in[12]`` into ``u_lane3/u_feed/history[501]``), which the
  new stage's shift repair covers.

The new stage, ``make top-eco-shift`` (``flow/scripts/eco_shift_clock.tcl``,
stage ``5_4_eco_shift``), takes the ECO's ``5_3_eco.odb`` and its SPEF:

1. A session with the shift SDC (``eco_shift_ports.tcl`` with
   ``ECO_SHIFT_UNPAD=1``) walks each lane's chain back from the
   multiplexer's ``B1`` pin and, for each count k, takes the arrival at
   ``B1`` less the arrival at the k-th pad's input as what k pads cost; it
   removes the k that leaves the lane's two pins closest at the worse of SS
   and FF, joins ``B1`` to that pad's input net and takes the net's wires
   off. Then the shift hold repair of the ECO stage runs on the new
   arrivals, with the same 10 ps margin and 50 ps on the 98 pins.
2. The new cells are legalized with every other cell held, the nets without
   wires are routed globally (incremental), every signal net loses its
   wires and keeps its guides, and a session of its own routes the top from
   the guides, as the ECO's route session does.

Run 38 (commit be80b50 with the route from guides of commit 2d0f970, on
run 37's ``5_3_eco.odb``; 1 h 9 min, the router at 31.0 GB at most with
the stage's own session of about 4.5 GB beside it):

- Pads removed: 9, 8, 8, 8, 7, 7, 7 and 7 from lanes 0 to 7 (61 of 145).
  The lanes' ``clk_rif`` pin less ``clk_core`` pin in mode ``shift``,
  before / expected / read again on the file with the joined nets
  estimated: lane 0 235.4 / 13.3 / 12.4 ps at SS and 112.3 / -16.6 /
  -17.0 ps at FF; over the eight lanes after, -4.6 to +14.3 ps at SS and
  -17.0 to -2.6 ps at FF.
- Shift hold, with 50 ps on the 98 pins: 14.9 ps at SS and -21.3 ps at FF
  before the repair, 21.2 and 10.0 ps after one round; 147 buffers.
- Mode ``func`` at the start of the stage's own session: setup +14.5 ps at
  SS, hold +5.3 ps at FF; 302 nets without wires routed globally, 118,790
  more nets took off their wires; the route from guides ran six passes
  (26,798 violations after the first, 0 after the sixth) in 55 min 40 s;
  on its extracted wires setup +10.4 ps at SS, hold +4.9 ps at FF and
  +5.5 ps at SS.
- The stage's first version routed only the changed nets over the old
  wires, in a fresh session: both of its routes (attempt 1, and attempt 2
  after the stage moved the first pin's register by 0.054 um) stopped with
  DRT-1231 in the second optimization pass, about 28 minutes in, on the
  ``SI`` pin of ``u_correlator/g_lane[2].u_lane/sum[31]`` and then the
  ``SE`` pin of ``u_correlator/g_lane[7].u_lane/larger[9]``; the run was
  stopped in its third attempt and the stage changed to route from guides.

On run 38's final database (final stage 3 min 24 s), a whole top sign-off
run (34 min 32 s, 17.5 GB at most) gave ``SIGNOFF FAIL``, 26 checks
passed: ``routing``, ``lvs`` and ``parasitics`` found four nets open,
``net35912``, ``net35915``, ``net35917`` and ``net35919``, each from a new
hold buffer (``hold35917`` to ``hold35924``) to a scan register's ``SI``
pin about 3 um away. The saved global-route database shows the cause: the
four nets had no guides, and an incremental global route in a scratch
session, with a pin of each touched again, printed "rerouting 0 nets" and
left them without; the route from guides does not route a net without
guides, and its count of violations does not show it. Why the incremental
router passes over these four of the stage's 302 new nets was not
established. Every other check passed, ``drc`` included (setup +10.4 ps at
SS, hold +4.9 ps at FF in mode ``func``). The figures below are of that
database, whose four open nets carry no extracted wire:

- The lanes' ``clk_rif`` pin less ``clk_core`` pin in mode ``shift``
  (scratch session as above): -4.5 to +16.5 ps at SS and -15.6 to -2.3 ps
  at FF (run 37: 167.6 to 235.4 and 84.2 to 112.3 ps). In mode ``func``,
  from ``make targets-top``: -24.6 to +12.9 ps at SS and -30.4 to +2.5 ps
  at FF.
- Flat timing: mode ``shift`` hold +5.5 ps at SS (run 37: -216.2 ps, 264
  endpoints) and -2.7 ps at FF on 3 endpoints (run 37: -117.9 ps, 288),
  each from a ``scan_in`` port through the top into a lane's first scan
  register: ``scan_in[18]`` into ``u_lane4/u_replica/sum_i[10]``,
  ``scan_in[21]`` into ``u_lane5/u_feed/history[366]`` (-2.3 ps) and
  ``scan_in[8]`` into ``u_lane2/u_feed/history[501]`` (-1.2 ps). The
  top's repair sees these paths end at the lane's ``scan_in`` pin, by the
  lane's view, with the port's budget counted from the mean arrival of
  the top's registers (534.8 ps at FF); flat timing counts it from the mean
  over the top's and the lanes' registers together (the lanes' mean is
  526.9 ps), about 5 ps earlier, and the top's repair kept only its 10 ps
  margin on these paths. A larger shift hold margin on the paths into the
  lanes' ``scan_in`` pins is the next step; it was not run. Mode ``shift`` setup +633.3 ps at SS and
  +830.3 ps at FF. Mode ``func``: setup +10.4 ps at SS, hold +5.5 ps at SS
  and +4.9 ps at FF.

Run 38b: the stage now gives guides of its own to any net that the
incremental global route leaves without (``eco_guide_bare_nets``, commit
cbc0ee0: M1 and M2 over the driver's global-routing cell, M2 over the
load's, M2 and M3 over the box of both, as the router draws them for the
neighbouring nets). It was applied to run 38's saved global-route database
(``5_4_eco_shift_grt.odb``, four nets guided), and the stage's route session
(``eco_shift_route.tcl``) ran again from it, so that the pads, the shift
repair and the other guides are run 38's: eight passes (27,167 violations
after the first, 0 after the eighth), 53 min 55 s, 30.5 GB at most; on its
extracted wires setup +15.8 ps at SS, hold +4.8 ps at FF and +6.1 ps at SS.
A rebuild runs the stage whole, with the guides given in the same place;
the stage as committed has not yet run whole.

On run 38b's final database (``make targets-top`` and flat timing):

- Flat timing, mode ``shift``: hold +6.1 ps at SS and -2.1 ps at FF on 3
  endpoints, the same three ``scan_in`` paths as on run 38 (-2.1, -1.6 and
  -1.1 ps); setup +630.9 ps at SS and +829.7 ps at FF. Mode ``func``:
  setup +15.8 ps at SS, hold +6.1 ps at SS and +4.8 ps at FF.
- ``make targets-top``: insertion 740.4 / 458.7 ps (SS / FF), skew 302.4 /
  193.1 ps, SRAM clock pins +78.3 ps at SS with 2 on the wrong side of the
  mean (3 at FF), register files -99.4 ps with 2 (2 at FF), every lane's
  ``clk_rif`` pin within 24.9 ps of its ``clk_core`` pin at SS and 30.7 ps
  at FF in mode ``func``, hold buffers 6.77% (14,616), SLVT 0%,
  utilization 49.0%, widest channel 71.28 um.

Run 38b's whole top sign-off (``signoff run -j 11 --record``, 31 min 45 s,
17.6 GB at most): ``SIGNOFF PASS``, 29 checks. Mode ``func``: setup +15.8 ps
at SS, +201.1 ps at TT, +276.0 ps at FF; hold +6.1, +7.4 and +4.8 ps. Mode
``shift``: setup +630.9 ps at SS, +829.7 ps at FF; hold +6.1, +7.4 and
+4.8 ps. ``routing``, ``lvs`` and ``parasitics`` pass (no open net),
``drc`` passes; IR 1.43% on VDD and 1.75% on VSS; power 209.30 mW.
``make handoff RUN=38`` (about 11 minutes) built the hand-off from it and
lane run 26; ``runs/handoff/`` keeps its manifest and small views.

Scan input hold margin (run 39)
-------------------------------

Run 38b's flat timing missed hold in mode ``shift`` by 2.1 ps at FF on three
paths from ``scan_in`` ports into the lanes' first scan registers, while the
top's own sign-off passed them. The SDC counts the port budget from the
register at the mean arrival of ``scan_clk``. The top's session picks it
among the top's registers, and flat timing among the top's and the lanes'
registers, about 5 ps earlier at FF, so flat timing sees these paths 5 ps
tighter than the repair did.

The shift clock ECO's hold repair now leaves the paths from the ports that
match ``ECO_SHIFT_PORTS`` (``scan_in*``, 36 ports) 15 ps more slack than
the others: in its session only, their minimum input delay goes from 0 to
-15 ps against the same reference register (``eco_shift_ports.tcl``,
``ECO_SHIFT_PORT_HOLD_MARGIN`` in ``flow/ric_top/eco.mk``). The SDC is
unchanged, and the ECO stage before it (``5_3_eco``) does not take the
setting.

Run 39 ran the committed stage whole on run 37's ``5_3_eco.odb`` (commit
f9f2f19, 58 min 50 s, 31.3 GB at most). The pads came out as on run 38 (61
of 145). The shift session began at -5.1 ps at SS and -35.7 ps at FF under
the tighter port budgets and added 187 cells (run 38: 147), with hold at
+30.0 ps at SS and +10.0 ps at FF after one round. The incremental global
route left 14 nets without guides, which ``eco_guide_bare_nets`` guided, and
the route session routed the whole top from its guides in one attempt: eight
passes (27,108 violations after the first, 0 after the eighth), 48 min 52 s.
On its extracted wires: setup +17.2 ps at SS, hold +4.9 ps at FF and +6.2 ps
at SS in mode ``func``.

.. list-table::
   :header-rows: 1

   * - flat timing, final database
     - run 38b
     - run 39
   * - mode ``shift``, hold at SS
     - +6.1 ps
     - +6.2 ps
   * - mode ``shift``, hold at FF
     - -2.1 ps (3 endpoints)
     - +4.9 ps
   * - mode ``shift``, setup at SS / FF
     - +630.9 / +829.7 ps
     - +621.8 / +826.5 ps
   * - mode ``func``, setup at SS
     - +15.8 ps
     - +17.2 ps
   * - mode ``func``, hold at SS / FF
     - +6.1 / +4.8 ps
     - +6.2 / +4.9 ps

Every flat timing check passes on run 39's final database.

On run 39's final database, ``make targets-top`` gives insertion 736.5 /
455.4 ps (SS / FF), skew 298.6 / 189.8 ps, SRAM clock pins +74.9 ps at SS
with 2 on the wrong side of the mean (4 at FF), register files -99.4 ps
with 2 (2 at FF), every lane's ``clk_rif`` pin within 25.3 ps of its
``clk_core`` pin at SS and 31.0 ps at FF in mode ``func``, hold buffers
6.79% (14,656), SLVT 0%, utilization 49.0% and widest channel 71.28 um.

Run 39's whole top sign-off (``signoff run -j 11 --record``, 31 min 7 s,
17.7 GB at most): ``SIGNOFF PASS``, 29 checks. Mode ``func``: setup +17.2 ps
at SS, +202.7 ps at TT, +277.0 ps at FF; hold +6.2, +7.5 and +4.9 ps. Mode
``shift``: setup +621.8 ps at SS, +826.5 ps at FF; hold +6.2, +7.5 and
+4.9 ps. ``drc``, ``routing``, ``lvs`` and ``parasitics`` pass; IR 1.43% on
VDD and 1.75% on VSS; power 209.30 mW. ``make handoff RUN=39`` built the
hand-off from it and lane run 26; ``runs/handoff/`` keeps its manifest and
small views.
