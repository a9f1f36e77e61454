# Ecija remote interference canceller

The canceller removes ducted downlink interference from the eight uplink antenna streams of a TDD
base-station SoC. Eight lane partitions (`ric_lane`, `u_lane0` to `u_lane7`) each subtract a
regenerated replica of the interference from their antenna's samples and track every path's tap with
a Kalman update. The top (`ric_top`) detects the aggressor's reference sequence and strongest paths,
regenerates the aggressor waveform at each path's delay, and runs one covariance and gain engine for
all antennas, with 21 SRAMs and an AHB-Lite register interface. The target is ASAP7 at 983.04 MHz.

![Top of the release run (run 40) after the ECOs, routing and fill, placement density](runs/release-1.0_top.png)

**Status.** The design is not signed off. Thirteen function defects found against the requirements
and the specification are mended in the RTL (listed under What is closed and what is open); the
loss of a frame strobe sampled soon after a stop is open. The lane of the mended RTL is signed
off: lane run 41 (full run 10, `make -j2 signoff` from a clean checkout of commit 71a8056), as
lane run 40 before it, passes every check of `signoff run`, every figure equal to lane run 39's, which passed with
`--record` (`runs/ric_lane_signoff.txt`): +75.4 ps of setup at SS and +6.6 ps of hold at FF; only
its utilization, 60.2% of the frozen core against 58% within 2 points, misses a target that
`signoff` does not judge. The top of the mended RTL is not signed off. A `make signoff` from a
clean checkout of commit d63e3a4 (run 45's RTL and flow) failed at the top on setup (-43.3 ps at
SS in mode `func`, on the state controller's path from `write_empty` to `sram_we[0]`), slew (8
pins at SS, 325.5 ps against 320 ps), the `clk_core` port skew (62.8 ps against 50.9 ps, 2 of 8
port registers) and the record. Since commit 1e25b7b the top is routed in detail once, in the
ECO stage, which starts from the global route (the specification's Clock tree section states the
chain). In full run 10, top run 47 reached its ECO stage, whose scheduled
skew found none of the three capturing registers of the `write_empty` paths, since it looked
them up by the timer's names, which hold brackets (mended in commit a9b4196); the stage then
stopped before its route on an error from one of its scripts, edited while it ran. From run 47's
global route, the ECO stage of commit a9b4196, stopped before its route (run 47b), put those
three registers 14 to 27 ps later on their clock, which took their paths from +2.2, +3.2 and
+8.5 ps to +20.6, +26.2 and +30.6 ps on the placement estimate; on its own global route every
path keeps +22.9 ps at SS except two scan input ports' paths into the scan inputs of
`u_cov_engine/g_unit[1].u_cmac/sum_im[21]` and `u_correlator/g_lane[0].u_lane/write_valid`
(-24.8 and -16.8 ps in the flow's timing, which leaves `scan_en` free), whose hold buffers the
mode `shift` repair lengthens (17 on `scan_in[34]`), and hold is +3.7 ps at FF. Its
route session, on 12 threads, was in its detailed route when the run was stopped for this
session's end: 27,756 violations after the first pass (50 minutes), 19,467 at 40% of the second;
the route, its repair and their timing on extracted wires are not measured.
The final stage, the top's sign-off, flat timing, the project checks and the hand-off of this
RTL have not run, so no failure of that `make signoff` is measured as mended.
The last top that `signoff run --release` passed, and the last finished top, is release 1.0 (full
run 3, `runs/release-1.0.rst`, branch `release-1.0`, commit df5b7c2), whose RTL precedes the
mends; even there the top missed the targets that `signoff` does not judge: its clock insertion,
skew and offsets, its utilization and its channels (`signoff/pending`). The table gives lane run
39's figures for the lane and release 1.0's (top run 40, commit df5b7c2) for the top, except where
a row says otherwise; `runs/runs.rst` lists every run.

| target | specification | measured | run |
|---|---|---|---|
| core cycles per sample | 8 | 8.000 | top bench `workload` on the mended RTL (`signoff` bench check) |
| core cycles per gain update | 64 | 64.000 | top bench `workload` |
| west-to-east port latency | at most 3 `clk_rif` cycles, equal on every antenna | 3, spread 0 | top bench `workload` |
| tap recursion | within 16 core cycles | 16 by construction, checked by the benches' bit-exact residuals | lane bench `datapath` |
| covariance recursion | within 64 core cycles | within the engine's 64-cycle block, one full update a block | top bench `workload` and `frame` on the mended RTL, bit-exact at three paths |
| lane setup slack, SS, routed and extracted | at least 0 | +75.4 ps | lane run 39, sign-off |
| lane hold slack, FF | at least 0 | +6.6 ps | lane run 39, sign-off |
| top setup slack, SS, routed and extracted | at least 0 | +10.5 ps in mode `func` (+181.0 / +268.6 ps at TT / FF), +508.7 ps in mode `shift` | run 40 (release, after the mode balance stage), sign-off |
| top hold slack, FF | at least 0 | +3.8 ps in both modes, +4.6 ps at SS | run 40 (release), sign-off |
| flat timing across the hierarchy | at least 0 | setup +10.5 / +276.1 ps (SS / FF) in mode `func`, +508.7 / +777.4 ps in mode `shift`; hold +4.6 / +3.8 ps in mode `func`, +4.6 / +3.1 ps in mode `shift` | run 40 (release), `make flat-timing` |
| lane clock insertion and skew | at most 595 ps, 100 ps | 374.1 / 214.7 ps, 76.3 / 41.2 ps (SS / FF) | `make targets-lane`, lane run 38 |
| top clock insertion | at most 595 ps | **713.5** / 440.4 ps (SS / FF), routed (run 39: 736.5 / 455.4 ps) | `make targets-top`, run 40 |
| top clock skew | at most 100 ps | **320.9 / 205.6** ps (SS / FF), with the lanes' own 79.6 ps (run 39: 298.6 / 189.8 ps) | `make targets-top`, run 40 |
| SRAM and register file clock offsets | -75 ps planned, at most 150 ps, each pin on the planned side of the mean | SRAMs -63.5 ps with **3 pins** on the wrong side at SS (3 at FF), register files -62.5 ps with **2** (2); the tree stage of commit f3d6d1b puts all 29 pins on the planned side at both corners on run 40's placement (trial S3), not yet routed | `make targets-top`, run 40; trial S3 |
| lane `clk_rif` pin against its `clk_core` pin | within 40 ps | mode `func`: every lane within -16.9 to +11.1 ps at SS and -24.0 to +1.0 ps at FF | `make targets-top`, run 40 |
| hold buffers | under 8% (lane), 10% (top) | 7.58% (lane), 6.70% (top) | `make targets-lane`, lane run 38; `make targets-top`, run 40 |
| top utilization without the lanes | 52% | **48.9%** | `make targets-top`, run 40 |
| channel width | at most 12 um | **71.28 um** between two correlator macros | `make targets-top`, run 40 |
| SLVT share of cells | at most 25% | 0% (synthesis maps to LVT and RVT) | lane run 38, run 40 |
| lane utilization | 58% | **60.2%** | `make targets-lane`, lane run 38 |
| static IR drop | 1% lane, 2% top | 0.29% (lane); 1.43% VDD, 1.74% VSS (top) | lane run 39, run 40, sign-off |
| DRC, router violations, global route overflow | 0 | drc passes, 0, 0 at both levels | lane run 39, run 40, sign-off |
| power | | 7.14 mW a lane (lane run 39); 209.27 mW the whole top (run 40) as `signoff` counts it: its instance list (the top's and the lanes' cells, and the 21 SRAMs by their Liberty), plus each lane's own 6.892 mW (lane run 27), plus the SRAMs' stated 54.0 mW, so the lanes and the SRAMs are each counted twice, and the IR check, taken at that power, is pessimistic | lane run 39, run 40, sign-off |
| cells, one lane | about 22,000 | 27,449 at synthesis | lane run 39 |
| cells, top without lanes | about 96,000 | 95,551 at synthesis (95,522 as `signoff` counts); the mended RTL 99,865 as `signoff` counts | run 40; run 46 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-accurate reference model (`model/`), the
whole RTL at full size with `NUM_PATHS` = 3, the top and lane benches (every run of `signoff`'s own bench check
passes, and so does every run of `make -f tests/bench.mk bench`, which lists no known miss), coverage, mutants (the top's two survivors are proved equivalent by
induction in `make proofs`, which CI runs, and the lane bench catches `rif_toggle` from its reset
start), constraints for modes `func` and `shift` at both levels, and both levels from RTL to GDS
with a whole `signoff` run that passes on the RTL before the function mends below (lane run 26;
the top's run 28 with its ECO stage of run 37 and its shift clock ECO and final stages of run 39;
and the release run's lane run 27 and top run 40 with `--release`), and flat timing across the
hierarchy (runs 39 and 40). The project's own checks simulate a scan shift through
every chain, run a four-state simulation of both levels in Icarus, hold a level to the targets that
`signoff` does not measure, time the whole design flat across the hierarchy, prove the mutants, and
check the hand-off manifest; each is seen to fail on its bad input in `tests/cases/`.

Mended in the RTL after release 1.0, each with bench runs that fail before the mend and pass after
it (`make -f tests/bench.mk bench`; the five-path runs in CI, since sign-off's bench is built at
three paths):

| defect | mend | bench runs |
|---|---|---|
| a restart after a stop subtracted the taps kept since the stop times sample 1's regressors until the strobe | no regressor words while the sequencer waits for a strobe | top `restart` (three and five paths) |
| a stop inside a slot's regressor words gave one sample a partial replica and partial tap updates | a stop takes effect at a slot end | top `restart` |
| `ARM` cleared and `STATUS.change` set at the decision, 8 blocks early, and a stop in those blocks lost the change | both at the frame start; a change whose frame start is not reached stays armed | top `change` |
| with five paths, the first regressor of a frame that moves every path read path 4 from the old word | path reads granted by deadline | top `jump` (five paths) |
| a SYSREF move of every `clk_rif` left the regressors out of step, and miscounted samples | every slot event of the sequencer, generator, lane bus and lanes at most once a slot, whatever its length; the two samples after a shortened slot keep their input | top `jump` (three and five paths, with a move in a frame-action slot), lane `move` |
| after a restart, the first counted samples of a path whose position sits at a word boundary of the bank took the wrong word | the window select takes those samples from the held word | top `jump` (a count in every strobe phase with a delay of 14 modulo 32) |
| the covariance lost positive semidefiniteness at the reset values of `R_NOISE`, `Q_NOISE` and `P_INIT`, and the taps diverged | off-diagonal entries limited by the diagonal, `s` at least 16 (specification, Covariance and gain engine) | top `converge` (three and five paths), model tests |
| the first sample after the power-up core reset could leave valid with an undefined value | the replica sums load the rounding constant in reset | top and lane `powerup` |
| a reset of lane 0's radio interface stopped the top's slot timing for its length, and the count then lagged the samples for good | while `rst_rif_n[0]` holds the top's toggle, the sequencer ends a slot every eight core cycles on its own | top `rifreset` |
| after a `clk_rif` move, a sample after the two next to it could take part of its replica or the wrong one: the sample after a stretched slot, sample 0 of a frame after a slot shortened two or three samples before it, a sample crossing a word boundary after a one-cycle slot, and at five paths an engine regressor at a frame change | the lane bus sends no words in the slot after a stretched slot, so that sample leaves as its input; a one-cycle slot moves the paths on with its own frame flags; sample 0's regressors after a change of delays or bank are formed a block early on the engine's side and sent in the last slot of the old frame; each path selects by the word it holds, not by its read's tag; path reads yield to the engine when it has no issue cycle to spare | top `moves` (three and five paths, every move of -7 to +7 core cycles in mid-frame and next to frame changes) |
| block 1's update, made ahead while the sequencer waited, was lost with an early strobe, and made and counted when no strobe came | the engine makes block 1's update from the count start, on sample 8's regressors, which are loaded whenever the counters stop | top `prerun` (three and five paths) |
| a strobe sampled in the slot of the write that sets `CTRL.run` left sample 1 of the count without its replica | the generator runs its waiting slots whether or not the run bit is set | top `prerun` (three and five paths) |
| a count that started before the generator's first waiting slot after a stop kept every path's regressors one sample behind | a strobe within 101 core cycles of a stop, or before the 105th core edge after the core reset, starts no count | top `startwin` (three and five paths) |
| a count that started within 101 core cycles of a stop ran block 1 without an update | the same window: every count that starts makes block 1's update | top `startwin` |

Fixed in run 28, each from its cause (`runs/`): the `scan_in[35]` budget (timed on `hclk`, its chain's
clock), the scan ports (each chain runs down and back up a strip, its ports above its ends), the
unbuffered `test_mode` net (2.72 ns of slew), mode `shift` (the trees were 580 ps apart on
`scan_clk`), the removal check on `hresetn`, the power grid (9.77% drop and a short into `u_lane4`),
the register pairing of sign-off's `rtl` check (synthesis kept no partner for 798 registers), and the
lane's tolerance between its `clk_rif` and `clk_core` pins.

Closed in run 37 (`runs/top_eco.rst`): the top's `slack` and `electrical`, with a whole `signoff`
run that passes. The cause of runs 32 to 36's misses was that each ECO repair saw the nets that it
changed with no wire (`EST-0027`): the resizer takes their parasitics from its own estimate, and
`read_spef` sets none. The repairs now read the placement estimate with the extracted wires over it,
the route session repairs slew, setup and hold on its own extracted wires and routes the changed
nets again, and mode `shift` keeps 50 ps of hold uncertainty on the lanes' `clk_rif` pins and the
AHB slave's registers, whose paths run 32 to 35's routes moved by up to 42 ps.

Closed in run 39 (`runs/top_eco.rst`): flat hold in mode `shift`, which missed by 2.1 ps at FF on
three paths from `scan_in` ports into the lanes' first scan registers on run 38b. The top's session
counts the port budget from the mean arrival of the top's registers, flat timing from the mean of the
top's and the lanes' registers, about 5 ps earlier; the shift clock ECO's hold repair now leaves the
`scan_in` ports' paths 15 ps more slack. Run 39 also ran the committed shift clock ECO stage whole.

Closed in the release run (run 40, `runs/top_eco.rst`, `runs/release-1.0.rst`): the top's `slack`
with `--release`. The shift clock ECO's hold repair runs with the shift SDC alone and added 4 hold
buffers on the `scan_in[34]` port's path, which then missed its functional budget by 7.4 ps. The
mode balance stage after it lists the functional setup paths under 10 ps at SS and takes hold
buffers off them while every path through them keeps 10 ps of hold in both modes at SS and FF, each
mode and corner timed in a session of its own as sign-off times them; it took one buffer out, and
sign-off then read +10.5 ps. Those sessions also showed why the flow's own sessions had read that
path at -44.0 ps: they read the SDC before the extracted wires, and the SDC picks the register from
which the port budgets count when it is read, so the flow picked it on timing without wires, 39.5
ps from the mean at SS. Since commit 5152a98 the ECO stages read the wires first (-1.6 ps on that
path against sign-off's -7.4 ps); no run has used that yet.

Closed in lane runs 36 to 38 (`runs/runs.rst`), the lane of the mended RTL, `SIGNOFF PASS` with
`--record` in lane run 38. The flow's extractions counted no via resistance, since the kit's
technology LEF gives none, and now take the platform's. The 32 return registers behind the feed's
output gate came 83 ps after the mean at SS, over the port skew limit: the lane's clock schedule
moves the gate's pin up the tree. Chain 3's scan ports were timed on `clk_core` into a `clk_rif`
chain, so the crossing's uncertainty left no delay that met both setup and hold: they are timed
on `clk_rif`, as at the top. The route stage repairs hold again on its extracted wires, and global
routing repairs slew to 15% inside the limit.

Open, each listed in `signoff/pending` with its figure:
- The top's clock tree: insertion 713.5 ps and skew 320.9 ps at SS (run 40; run 39: 736.5 and
  298.6 ps), and the SRAM and register-file offsets have 3 and 2 pins on the wrong side of the
  mean. The late registers sit behind a few large clock gates; three structures that kept the tree
  as built did not help (`runs/top_clock.rst`), and the specification gives the budget and the
  trunk that it needs. For the offsets, the tree stage now measures each scheduled pin on the
  finished tree and moves the late ones up the tree (commit f3d6d1b): on run 40's placement all 29
  pins then come ahead of the mean at both corners (trial S3), for 12 ps on the mean; no routed
  database has it yet.
- The top's utilization without the lanes is 48.9% against 52% (run 40), and 12 gaps between
  blocks are wider than 12 um without 40% of cells in them (the rule is the specification's).
  Three floorplans tried (`runs/top_floorplan.rst`) meet both targets at placement. Two take the
  state controller's logic away from its SRAMs and lose 94 to 314 ps of setup there against run
  28's floorplan on the same netlist; the third (trial R) loses 29 ps at placement but ends the
  committed tree stage at -441.7 ps: the tree builder's root buffer stands by the east edge with a
  245 um net, unrepeated, to a level-1 buffer at the west edge. Recentring the builder's buffers
  (trial R2) did not narrow the spread; R needs a drawn trunk. None was carried into a full run.
- The late ECO on the routed ECO database (`make top-eco-late`) is outside the chain: its detailed
  route, in a fresh session over the old wires, stopped with DRT-1231 on run 35, as runs 29 to 31
  did, and its +20.7 ps on run 35 was the same unreal figure.
- The power figure counts the lanes and the SRAMs twice (see the table); no limit judges it.
- The flow's route sessions and final stage still read the SDC before the wires, and the margins
  that the shift sessions keep on port paths (50 ps of hold uncertainty on the lanes' `clk_rif`
  pins and the AHB slave's registers, 15 ps on the `scan_in` ports) were set while the ECO stages
  read it so too; a full run with commit 5152a98 has to measure them again.
- The top of the mended RTL is not signed off. A `make signoff` of commit d63e3a4 failed at the
  top on setup (-43.3 ps at SS in mode `func`, 12 endpoints, -254.7 ps in all), slew (8 pins at SS
  in both modes, 325.5 ps against 320 ps), the `clk_core` port skew (62.8 ps against 50.9 ps) and
  the record (cell area 16,292 um2 against 15,741 um2, setup -43.3 ps against +17.2 ps; the
  record's layout figures are still run 40's, of the RTL before the mends, and its synthesis
  figure run 46's). The chain of commit 1e25b7b, which routes the top once, in the ECO stage, has
  not made a finished top: run 47 stopped in its ECO stage, and run 47b, from run 47's global
  route with the ECO stage of commit a9b4196, was stopped in
  its detailed route (Status above). Runs 42 to 46, of the
  same or earlier RTL, were stopped or lost before their final stage (`runs/runs.rst`). The last
  finished top is release 1.0 (run 40, commit df5b7c2).
- In the new chain, hold in mode `shift` is repaired on the placement estimate before the route,
  and nothing weighs it against mode `func` afterwards, as the mode balance stage did in release
  1.0: the repair lengthens the hold buffer chains of the scan input ports' paths, which the
  functional budgets (500 ps outside of the 1017.25 ps period) also bound. On run 47's global
  route, `scan_in[34]`'s path into `sum_im[21]` took 6 more buffers (17 in all) and read -68.0 ps
  at SS in the flow's timing, which the ECO stage's setup repair took to +5.3 ps on the placement
  estimate and -24.8 ps on its global route. That register arrives 19.4 ps after the mean register
  arrival of `clk_core` at FF in mode `func`, and in mode `shift` 132 ps after the register from
  which the shift budgets count (trial on run 47's global route). Hold after the route in mode
  `shift` is not repaired, and not measured for this chain.
- In the ECO stage on the placement estimate, the SDC is read before the estimate, so the register
  from which the port budgets count is picked on timing without wires: on run 47's global route,
  `scan_in[34]`'s hold at FF in mode `shift` read -18.5 ps so, and -30.9 ps with the estimate made
  before the SDC was read.
- On input that holds nothing the taps can model (noise alone, or a path that is not tracked),
  the mended covariance update can leave the residual above the input, by up to 4.7 dB over a run
  and 6.4 dB in the worst 64-block window in the reference model (1.8 dB at the reset values),
  because the taps then track noise with an `R_NOISE` far below it. On the interference that the
  taps model no setting of `R_NOISE`, `Q_NOISE` and `P_INIT` put the residual above the input in
  1,440 model runs over the settings' extremes, 240 long runs at five paths and 300 runs with
  random settings.
- The limit on the off-diagonal entries slows convergence from a clear: about 40 blocks to -45 dB
  at five paths, against about 8 before the mend (reference model).
- A frame strobe sampled less than 101 core cycles after counting stopped, or before the 105th
  core edge after the release of `rst_core_n`, starts no count, and the count starts a frame later
  (the interface chapter, `CTRL`, and the integration notes state it). An engine schedule that
  starts block 1's update as soon as the update kept by the stop ends could narrow the window after
  a stop; it is not made.
- A mutant that holds the lane's sample load on (`ric_lane_input.sv`, `slot_q == 4'd7` stuck at 1)
  survives the benches: it changes the sample register only in the cycle before each slot end,
  where nothing reads it, except after a move of -5 or more, where it changes only which of two
  samples the feed takes, which the specification leaves open.
- `signoff run --only mutants` on the RTL of commit 7cd9877 (before `rifreset` joined sign-off's
  bench runs) passed with five survivors: the two that `make proofs` proves, the lane's
  above, the sequencer's own slot sync while `rst_rif_n[0]` holds the toggle (`phase_next == 3'd2`
  stuck at 1), which the `rifreset` run catches (its repeat with that run fails, 130,103
  mismatches), and one in the generator's plan of paths 0 and 1 (`plan_index == 3'(p)` with a
  constant bit inverted), which no run catches. It is not equivalent: bounded model checks of the
  generator alone (sby, from scratch files that are not committed), with every single-bit inversion
  of that constant in the comparisons of paths 1 and 2, found a difference in `wave_ack` for each
  within 13 cycles from free inputs. From inputs like the sequencer's (regular slots, one count
  start), path 1's mutants differ within 243 cycles with bits 1 and 2 inverted, and with bit 0 only
  after a change of path 1's delay (114 cycles); paths 0 and 2 were not searched so. The mutant
  plans path 1's word in another slot cycle, so its bank read is granted a cycle earlier or later,
  and an AHB read of the active waveform bank that waits on the generator's reads is served in
  another cycle. The read data does not change, and the interface chapter (Where requests meet)
  states only that such reads are served between the generator's reads, so no bench run written
  from the specification can tell the two apart. Which bit sign-off inverts is not recorded.
- `scripts/proofs/prove.py` maps no memories, so a proof of a module whose arrays Yosys keeps as
  memories (the generator's, for one) would start them from arbitrary values. Neither proof in
  `make proofs` has one.
- The release run's stages ran at different commits, each recorded with its command in
  `runs/release-1.0.rst`: through the shift clock ECO at 18bdeb2 and dfe42f9, the mode balance
  stage on at df5b7c2. Its tree stage is the one before commit f3d6d1b.
- Synthesis with constants carried across the lane's kept modules gave 24,520 lane cells and 247
  constant pins against 27,317 and 3,138, but needs a smaller lane outline to keep 58%, and is not
  taken.

`make signoff` runs every step even when one fails (the lane's sign-off beside the top's flow with
`make -j2`), and builds the hand-off at its end; `SIGNOFF_FLAGS` adds `--release`, or `--record` in
a run of its own, to both sign-off runs.

## RTL freeze

The RTL was frozen in commit ec2c959 (`rtl/` and `models/`). Later RTL changes need a reason from a
report, a review or a failing test. In the first, commit ab25778 takes the fill level off the state
controller's SRAM decision, because run 26's worst register paths ran 16 to 18 logic levels from
`write_fill` (-51.9 ps); its ports behave as before. The function mends after release 1.0 (table above) are the second set, each with bench runs
that fail before it as its reason: the lane in commits 59540e2, ef27e23, 3c810d3 and 75a5a91; the sequencer,
registers and state controller in 80d700f and 4fe37bf; the regressor generator and lane bus in
e909935, 593b021, 82a9ddf and 1cc054b; and the covariance
engine, with the specification and the reference model, in 42c83c9, 64c1088, 731e0e0 and f72161a
(its write path pipelined after a trial placement read -269.8 ps on it). The third set: the sequencer in
998cc71, e37ca35 and f6dc6e4, the lane bus and regressor generator in 9f37c4a, d2ae9e5, b33e536,
9c9fda0 and 4f619d4, each with bench runs that fail before it. Four timing mends keep the function:
the state controller's read select, registered a cycle ahead in bf7faed after trial T's placement
read -22.9 ps on it, and its part picked in each word first in e7e9a37; the engine's bounds
compared beside the write index decode, and `slot_sync` taken from a register, in 9a2cc5e (run 42:
-19.4, -38.7 and -24.6 ps). The outline follows from the measured areas:

| level | cells at synthesis | cell area | macros | outline (width x height) | area |
|---|---|---|---|---|---|
| lane | 27,317 | 3,782 um2 at synthesis, 4,484 um2 routed (run 17) | none | 234.14 x 35.64 um (core 231.98 x 33.48 um) | 8,345 um2 |
| top | 95,551 (run 27) | 13,736 um2 of its own at synthesis (run 15) | 21 SRAMs, 13,821 um2 | 301.97 x 422.82 um (1.40:1) | 127,677 um2 |

The lane's core is its routed cell area at 58%. The top's die is the eight lane footprints plus the
top's own cells (with 12% for scan, tree and repair) and SRAMs at 52%; at the floorplan the top's own
utilization without the lanes was 46.4%.

## Using the repository

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off
and is needed for the checks below.

- Test command, as CI runs it: `make ci` (function checks of both levels, the model's tests, the
  lane through placement with the flow and floorplan checks and their failing cases, and
  `signoff run --early` on both levels).
- Benches alone: `make -f tests/bench.mk bench`; vectors: `make -f tests/bench.mk bench-vectors`.
- Flow: `make lane-gds`, `make lane-abstract`, `make top-place`, `make top-cts`, `make top-gds`;
  each stage saves a database under `build/<level>/` and reruns when the content of its sources
  or settings changes. The top's stages read the lane's committed LEF and Liberty views
  (`flow/ric_lane/views`, generated files: `make lane-views RUN=N` writes them from a built lane,
  now lane run 41), so that the top starts without waiting for the lane's route; `make
  check-lane-views`, which `make signoff` runs, fails where the built lane's views differ from
  them, and `make test-check-lane-views` shows it failing on a changed view.
- Top ECO stages: `make top-eco` (the ECO stage, from the global route's database: hold repair in
  mode `shift` and scheduled skew, port registers, slew, setup and hold in mode `func`, all on the
  placement estimate; then the top's one detailed route, after which its route session takes out
  the lanes' `scan_clk` pads that the extracted wires judge too many, brings the port registers to
  the mean arrival again and repairs, up to twice; the final stage takes its database; with `ECO_STOP_BEFORE_ROUTE=1` it saves its
  globally routed database and stops before the route, for trials). Outside the chain, and run in
  it last at commit 0f898a8 (run 46): `make top-route` (the detailed route stage
  on the global route), `make top-eco-shift` (the shift clock ECO on the ECO's routed database) and
  `make top-balance` (the mode balance stage on the shift clock ECO's database), which release 1.0
  ran in its chain (commit df5b7c2); `make top-eco-late` (a late repair on the ECO's routed
  database; it stopped with DRT-1231 on run 35) and `make top-grt-trial` (a global-route trial on a
  saved database that saves nothing, `runs/top_eco.rst`).
- Project checks: `make checks` (scan shift, four-state simulation, targets and flat timing on
  the stage that `CHECKS_STAGE` names) and `make test-checks` (each on its bad input).
- Mutant proofs: `make proofs`, and `make test-proofs` for their failing mutants.
- Sign-off of both levels: `make signoff` (both sign-off runs, the project checks on the final
  databases and the hand-off; `SIGNOFF_JOBS`, default 12, and `SIGNOFF_FLAGS`).
- Hand-off views: `make handoff RUN=N` into `build/handoff/`, then `make check-handoff` (the
  manifest against the files) and `make handoff-takes` (the views taken into OpenROAD, OpenSTA and
  KLayout as integration would).

## Hand-off

`make handoff` builds, from each level's final database: the GDS of the top with the lanes merged and
of the lane; the final Verilog of each level, and the lane's with supply pins; the SDC of modes `func`
and `shift` with a latency add-on from the measured clock arrivals; the lane's LEF and Liberty at SS,
TT and FF, and the same for the top as a whole block, each corner written in a session of its own;
SPEF of each level; the skew schedule with its achieved arrivals; the worst timing paths of each mode
and corner at each level and flat; and the IR reports with their maps. `manifest.txt` lists each file
with its size, checksum, run and commit, and `runs/handoff/` keeps the manifest and the small text
views of the release's hand-off (run 40, commit df5b7c2, built by the release run's `make
signoff`); `runs/release-1.0.manifest.txt` is the same manifest. `doc/integration.rst` says how to drop the block into the SoC.

`build/` holds every generated result and is not committed.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: package, wrappers (`common/`), lane, top |
| `models/` | simulation models of the SRAM macros |
| `model/` | reference model in Python and its tests |
| `tb/`, `tests/` | testbenches, vector generator and vectors, bad inputs for the checks |
| `constraints/` | SDC of each mode at each level |
| `flow/` | ORFS settings and the project's Tcl stages |
| `scripts/` | project checks and the CI script |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
