# Ecija remote interference canceller

The canceller removes ducted downlink interference from the eight uplink antenna streams of a TDD
base-station SoC. Eight lane partitions (`ric_lane`, `u_lane0` to `u_lane7`) each subtract a
regenerated replica of the interference from their antenna's samples and track every path's tap with
a Kalman update. The top (`ric_top`) detects the aggressor's reference sequence and strongest paths,
regenerates the aggressor waveform at each path's delay, and runs one covariance and gain engine for
all antennas, with 21 SRAMs and an AHB-Lite register interface. The target is ASAP7 at 983.04 MHz.

![Lane after routing and fill, placement density (lane run 24)](runs/ric_lane_final.png)

**Status: the lane is signed off, the top is not.** The lane is routed to a GDS and its whole
`signoff` run passes (`SIGNOFF PASS`, sign-off `lane-6`, lane run 24). The top is globally routed
(run 25, global route of the flow at commit 81c8d55): setup -44.4 ps register to register at SS and
hold -42.6 ps at FF on routed wires, with its clock insertion and skew over their limits. Its
detailed route has not finished, so it has no routed database, GDS or `signoff` run yet. The lane's
figures come from the flow of commit bb6d3c9 on the lane RTL of commit a8e9442, the top's from the
RTL of commit ec2c959; each figure names its run in `runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core cycles per sample | 8 | 8.000 | top bench `workload` |
| core cycles per gain update | 64 | 64.000 | top bench `workload` |
| west-to-east port latency | at most 3 `clk_rif` cycles, equal on every antenna | 3, spread 0 | top bench `workload` |
| tap recursion | within 16 core cycles | 16 by construction, checked by the benches' bit-exact residuals | lane bench `datapath` |
| covariance recursion | within 64 core cycles | within the engine's 64-cycle block at three paths | engine schedule |
| lane setup slack, SS, routed and extracted | at least 0 | +91.4 ps | sign-off `lane-6` (lane run 24) |
| lane hold slack, FF | at least 0 | +10.9 ps (worst of modes `func` and `shift`) | sign-off `lane-6` |
| top setup slack, SS | at least 0 | +22.2 ps placed (run 24); -44.4 ps register to register at global route (run 25) | runs 24 and 25 |
| top hold slack, FF | at least 0 | -42.6 ps at global route, routed wires (run 25) | run 25 |
| lane clock insertion and skew | at most 595 ps, 100 ps | 372 / 214 ps, 88 / 46 ps (SS / FF) | `make targets-lane` on lane run 24 |
| top clock insertion | at most 595 ps | latest register 718.6 ps, mean 551.8 ps at SS, wires estimated on M5 | run 24 (stage report) |
| top clock skew | at most 100 ps | 248 ps at SS, wires estimated on M5 | run 24 (stage report) |
| hold buffers | under 8% (lane), 10% (top) | 4.9% (lane), 5.75% (top) | `make targets-lane` on lane run 24, `make targets-top` on run 25 |
| top utilization without the lanes | 52% | 48.5% | `make targets-top` on run 25 |
| channel width | at most 12 um | 21.6 um (top) | `make targets-top` on run 25 |
| SLVT share of cells | at most 25% | 0% (synthesis maps to LVT and RVT) | lane run 24, run 25 |
| lane utilization | 58% | 58.1% | `make targets-lane` on lane run 24 |
| static IR drop | 1% lane, 2% top | 0.31% (lane) | sign-off `lane-6` |
| lane power | | 6.97 mW at the workload | sign-off `lane-6` |
| cells, one lane | about 22,000 | 27,317 at synthesis | run size-2 (`runs/size.rst`) |
| cells, top without lanes | about 19,000 | 95,674 at synthesis | run 15 |

## RTL freeze

The RTL is frozen as it stands in commit ec2c959 (`rtl/` and `models/`; the lane's RTL is unchanged
since commit a8e9442). Later RTL changes need a reason from a report, a review or a failing test. The
outline follows from the measured areas:

| level | cells at synthesis | cell area | macros | outline (width x height) | area |
|---|---|---|---|---|---|
| lane | 27,317 | 3,782 um2 at synthesis, 4,484 um2 routed (run 17) | none | 234.14 x 35.64 um (core 231.98 x 33.48 um) | 8,345 um2 |
| top | 95,674 | 13,736 um2 of its own at synthesis | 21 SRAMs, 13,821 um2 | 301.97 x 422.82 um (1.40:1) | 127,677 um2 |

The lane's core is its routed cell area at 58%. The top's die is the eight lane footprints plus the
top's own cells (with 12% for scan, tree and repair) and SRAMs at 52%; at the floorplan the top's own
utilization without the lanes was 46.4%.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-accurate reference model (`model/`), the
whole RTL at full size with `NUM_PATHS` = 3, the top and lane benches (every run passes on the RTL
in `signoff`'s own bench check), coverage (both levels pass `signoff`'s coverage check, run in CI),
constraints for modes `func` and `shift` at both levels, the lane from RTL to GDS with a whole
`signoff` run that passes (sign-off `lane-6`, lane run 24, `runs/ric_lane_signoff.txt`), and the placed timing of both levels within the
-51 ps goal. The project's own checks (`scripts/checks.mk`) simulate a scan shift through every
chain, run a four-state simulation of both levels in Icarus, hold a level to the targets that
`signoff` does not measure, and time the whole design flat across the hierarchy in OpenSTA; each is
seen to fail on its bad input in `tests/cases/`.

Open, each listed in `signoff/pending`:
- The top's clock tree misses insertion (latest register 718.6 ps at SS, run 24) and skew (248 ps);
  the latest registers sit behind clock gates that the stage could not move within 25 um
  (`runs/top_clock.rst`). `make targets-top` on run 25's global route, which estimates clock wires
  with the platform's resistance, read 936.6 ps and 403.1 ps, and found SRAM and register file clock
  pins on the wrong side of the registers' mean, where they are scheduled 75 ps early.
- The top is globally routed (run 25, `runs/top_route.rst`): the lanes and SRAMs now stand on the
  M4 track grid, which cleared the pin access error of run 23. Setup misses by 44.4 ps register to
  register at SS (the state SRAMs' address registers) and hold by 42.6 ps at FF on routed wires. Its
  detailed route has not finished, so the top has no routed database, GDS, whole `signoff` run, flat
  timing or IR figure. The bump feed points for its IR run are generated (`make bump-sources`) but
  unused so far. Runs 24 and 25 read the lane's abstract of run 17, whose obstructions start 0.337 um
  from the lane's south edge against 0.72 um in lane run 24's, and run 25's global route ran on 6
  threads where the Makefile runs 8; `make` therefore takes the top again from synthesis.
- The top's utilization without the lane footprints is 48.5% against 52%, and a channel between the
  lane stack and the state SRAMs is 21.6 um wide against 12 um (`make targets-top`, run 25).
- The top's own logic synthesizes to 95,674 cells against 38,000 planned, so `size` fails at 1.5
  times, and eight lanes and the top come to about 314,000 cells against about 195,000.
- Global placement gives every tie cell load its own tie cell (3,148 in the lane), because the
  hierarchical synthesis leaves constant inputs on submodules.
- Mutants: the top's draw passes its bar with two survivors. The correlator lane's accumulator row
  order (`ric_corr_lane.sv`, `product_lag[3]` inverted) changes nothing at any port, since the
  accumulators are not mapped and every pass writes every row first. The reciprocal's stuck
  `step == 1` condition (`ric_reciprocal.sv`) reloads `times3` with the value it already holds
  whenever it is read; an induction proof in Yosys on a copy of the module showed that, and it is not
  part of the repository. The lane's `rif_toggle` mutant is caught only from an all-ones start state.
- `make signoff` on a clean checkout, and the hand-off views of the top.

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
  or settings changes.
- Project checks: `make checks` (scan shift, four-state simulation, targets and flat timing on
  the stage that `CHECKS_STAGE` names) and `make test-checks` (each on its bad input).
- Sign-off of both levels: `make signoff`; hand-off views: `make handoff`.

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
