# Ecija remote interference canceller

The canceller removes ducted downlink interference from the eight uplink antenna streams of a TDD
base-station SoC. Eight lane partitions (`ric_lane`, `u_lane0` to `u_lane7`) each subtract a
regenerated replica of the interference from their antenna's samples and track every path's tap with
a Kalman update. The top (`ric_top`) detects the aggressor's reference sequence and strongest paths,
regenerates the aggressor waveform at each path's delay, and runs one covariance and gain engine for
all antennas, with 21 SRAMs and an AHB-Lite register interface. The target is ASAP7 at 983.04 MHz.

![Lane after routing and fill, placement density (run 13)](runs/ric_lane_final.png)

**Status: not signed off.** The lane is routed to a GDS and `signoff` has judged it whole twice;
its last run (`lane-2`) fails only hold in mode `shift` by 20 ps, whose fix is in the SDC but not
yet rebuilt. The top is placed with timing met at the slow corner and is in its first clock tree
stage, whose first run was stopped; it has no routing, GDS or sign-off run yet. The lane's figures come from commit 9c3ad09's
flow on the lane RTL of commit a8e9442 (unchanged since), the top's from the RTL of commit
ec2c959; each figure names its run in `runs/runs.rst`. The RTL is not frozen yet.

| target | specification | measured | run |
|---|---|---|---|
| core cycles per sample | 8 | 8.000 | top bench `workload` |
| core cycles per gain update | 64 | 64.000 | top bench `workload` |
| west-to-east port latency | at most 3 `clk_rif` cycles, equal on every antenna | 3, spread 0 | top bench `workload` |
| tap recursion | within 16 core cycles | 16 by construction, checked by the benches' bit-exact residuals | lane bench `datapath` |
| covariance recursion | within 64 core cycles | within the engine's 64-cycle block at three paths | engine schedule |
| lane setup slack, SS, routed and extracted | at least 0 | +88.8 ps | sign-off `lane-2` (run 13) |
| lane hold slack, FF | at least 0 | +10.2 ps (func), -20.0 ps (shift, `rst_rif_n`) | sign-off `lane-2` |
| top setup slack, SS, placed | goal -51 ps before the tree | +3.4 ps (estimate on the lane's views of run 12) | run 15 |
| lane clock insertion and skew | at most 595 ps, 100 ps | 368 / 214 ps, 81 / 43 ps (SS / FF) | `make targets-lane` on run 13 |
| top clock insertion | at most 595 ps | mean register arrival 726 ps at SS before repair: over | run 16 (stopped) |
| hold buffers | under 8% (lane), 10% (top) | 4.6% (lane) | `make targets-lane` on run 13 |
| SLVT share of cells | at most 25% | 0% (synthesis maps to LVT and RVT) | runs 13 and 15 |
| lane utilization | 58% | 57.9% | sign-off `lane-2` |
| static IR drop | 1% lane, 2% top | 0.25% (lane) | sign-off `lane-2` |
| lane power | | 6.92 mW at the workload | sign-off `lane-2` |
| cells, one lane | about 22,000 | 27,317 at synthesis | run size-2 (`runs/size.rst`) |
| cells, top without lanes | about 19,000 | 95,674 at synthesis | run 15 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-accurate reference model (`model/`), the
whole RTL at full size with `NUM_PATHS` = 3, the top and lane benches (every run passes on the RTL
in `signoff`'s own bench check), coverage (both levels pass `signoff`'s coverage check, run in CI),
constraints for modes `func` and `shift` at both levels, the lane from RTL to GDS with no router
violation and a clean DRC and LVS in `signoff`, and the placed timing of both levels within the
-51 ps goal. The project's own checks (`scripts/checks.mk`) simulate a scan shift through every
chain, run a four-state simulation of both levels in Icarus, and hold a level to the targets that
`signoff` does not measure; each is seen to fail on its bad input in `tests/cases/`.

Open, each listed in `signoff/pending` where `signoff` judges it:
- The lane fails hold in mode `shift` by 20.0 ps at FF (`rst_rif_n` into the input stage, 14
  endpoints, run `lane-2`). The flow had repaired hold with the functional 20 ps minimum input
  delay. The flow's sessions now take every lane input with no minimum delay, as mode `shift`
  does; the lane has not been rebuilt with it.
- The top's clock tree: its mean register arrival is 726 ps at SS after the tree builder, over the
  595 ps insertion limit. The builder balances the clock-gated branches by putting about eight
  delay buffers (170 ps) ahead of the ungated tree, which has nine levels across the 302 x 423 um
  die. Run 16 was stopped in the schedule step, which had moved SRAM clock pins onto clock-gated
  nets and computed its targets from a mean register arrival of 3,426 ps that it could not have
  measured correctly; the step now searches only the ungated buffer tree below each pin's own net,
  which has not run yet, and the mean's cause is not found. The top is not routed, so it has no
  GDS and no whole `signoff` run, and flat timing across the hierarchy has not been run.
- The top's own logic synthesizes to 95,674 cells against 38,000 planned, so `size` fails at 1.5
  times, and eight lanes and the top come to about 314,000 cells against about 195,000. The
  engine's two complex multiply-accumulate units (about 10,000 cells each), the correlator lanes
  and the regressor generator are the largest parts.
- Global placement gives every tie cell load its own tie cell (3,148 in the lane), because the
  hierarchical synthesis leaves constant inputs on submodules. Propagating those constants in
  synthesis would remove the ties and the gates behind them.
- Two mutants survive that change nothing defined at the ports: a correlator lane's register-file
  row order and the lane's `clk_rif` toggle stuck after a rif reset (`ric_lane_input`). The mutant
  bars pass. The top bench has no case of a candidate whose sums are all zero, which is where the
  peak search read a stale list entry before run 14.
- The top's IR run needs its bump array as `signoff` sources, which is not written yet.
- The RTL freeze, `make signoff` on a clean checkout, and the hand-off views of the top.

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
- Project checks: `make checks` (scan shift, four-state simulation and targets of both levels on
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
