# Ecija remote interference canceller

The canceller removes ducted downlink interference from the eight uplink antenna streams of a TDD
base-station SoC. Eight lane partitions (`ric_lane`, `u_lane0` to `u_lane7`) each subtract a
regenerated replica of the interference from their antenna's samples and track every path's tap with
a Kalman update. The top (`ric_top`) detects the aggressor's reference sequence and strongest paths,
regenerates the aggressor waveform at each path's delay, and runs one covariance and gain engine for
all antennas, with 21 SRAMs and an AHB-Lite register interface. The target is ASAP7 at 983.04 MHz.

![Top after detailed placement](runs/ric_top_place.png)

**Status: not signed off.** Both levels are synthesized and placed; no clock tree, routing or GDS
exists yet, and `signoff` has run only its function checks and its early constraint checks. The
figures below come from the RTL of commit a8e9442 (unchanged since), the benches of commit 3a727ab, and the runs named in `runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core cycles per sample | 8 | 8.000 | top bench `workload` |
| core cycles per gain update | 64 | 64.000 | top bench `workload` |
| west-to-east port latency | at most 3 `clk_rif` cycles, equal on every antenna | 3, spread 0 | top bench `workload` |
| tap recursion | within 16 core cycles | 16 by construction, checked by the benches' bit-exact residuals | lane bench `datapath` |
| covariance recursion | within 64 core cycles | gains ready at engine cycle 34 of 64 at three paths | engine schedule |
| worst setup slack, slow corner, placed | at least 0 (work goal -51 ps before the tree) | +80.6 ps (lane); -434.1 ps (top, estimate on the lane's placed views) | runs 9 and 11 |
| SLVT share of cells | at most 25% | 0% (synthesis maps to LVT and RVT) | runs 9 and 11 |
| lane utilization | 58% | 51.6% after placement, before tree and repair | run 9 |
| cells, one lane | about 22,000 | 27,317 at synthesis | run size-2 (`runs/size.rst`) |
| cells, top without lanes | about 19,000 | 99,122 at synthesis | run size-2 |
| clock insertion, skew, offsets | at most 595 ps, 100 ps, 150 ps | not built yet | |
| hold buffers | under 8% (lane), 10% (top) | not built yet | |
| static IR drop | 1% lane, 2% top | not run yet | |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-accurate reference model (`model/`), the
whole RTL at full size with `NUM_PATHS` = 3, the top and lane benches (every run passes on the RTL
in `signoff`'s own bench check), constraints for modes `func` and `shift` at both levels, and the
flow through detailed placement at both levels on the designed floorplan.

Open, each listed in `signoff/pending` where `signoff` judges it:
- The top's own logic synthesizes to 99,122 cells against 38,000 planned, so `size` fails at 1.5
  times (`signoff/pending`), and eight lanes and the top come to 317,658 cells against about 195,000. The peak search, the correlator lanes, the engine's two complex multiply-accumulate
  units and the regressor generator's word registers are the largest parts; they are the next work.
- The top's placed setup slack is -434.1 ps (run 11), outside the -51 ps goal; the lane meets it
  with +80.6 ps (run 9). The top's worst paths run from a correlator lane's sum into the peak
  search's magnitude (21 to 25 levels), inside a correlator lane, from the state controller to a
  state SRAM address and from the sequencer into the regressor generator: long paths to fix in the
  RTL. Its own utilization is 47.7% against 52%, because the 1.4:1 die and the lane stack set the
  width.
- Two mutants survive that change nothing defined at the ports: a correlator lane's register-file
  row order (`ric_corr_lane`, product lag bit 3) and the lane's `clk_rif` toggle stuck after a rif
  reset (`ric_lane_input`). The mutant bars pass (top 29 of 30 and 20 of 20, lane 30 of 30 and 19
  of 20).
- The lane's `clk_rif` reset reaches its registers without a pin register; all other lane inputs
  are registered at the pin.
- The second review's reset-assertion case (S5) is fixed in the RTL, but sign-off's crossing check,
  which shows the synchronizers' structure, has not run yet.
- Clock tree with the skew schedule, routing, GDS, the full `signoff` run, the project's own scripts
  for flat timing, scan shift, four-state simulation, insertion, skew, hold-buffer share and IR, and
  the RTL freeze.

## Using the repository

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off
and is needed for the checks below.

- Test command, as CI runs it: `make ci` (function checks of both levels, the model's tests, the
  lane through placement with the flow and floorplan checks and their failing cases, and
  `signoff run --early` on both levels).
- Benches alone: `make -f tests/bench.mk bench`; vectors: `make -f tests/bench.mk bench-vectors`.
- Flow: `make lane-place`, `make lane-abstract`, `make top-place`; each stage saves a database under
  `build/<level>/`.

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
