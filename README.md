# Bogor-MDS

Bogor-MDS is the memory dependence scheduler of a server core. A
store-distance predictor ties each load to the older store that is likely to
write its data, the load waits in one of two queue banks until that store's
data has been broadcast, and the block returns the store's data to the load
pipe five cycles after the store entered it, before the load's address is
known. A verify lane checks the address afterwards and asks for a replay on a
wrong guess. The block is one flat level, `bogor_mds`, in ASAP7 at 900 MHz,
with 14 SRAM macros, full scan, and memory BIST behind an IEEE 1149.1 TAP.

![Bogor-MDS by unit: predictor banks P0 to P3, payload PL0 and PL1, store data D and address A by queue-bank copy and parity](runs/block.png)

The specification is in doc/: the user guide (doc/specification.rst), the
ports and registers (doc/interface.rst), the unit boundaries (doc/units.rst),
the protocol models (doc/models.rst), the design review table
(doc/design_review.rst) and the notes for chip integration
(doc/integration.rst). runs/ holds the table of runs, a record of each run
that decided something, and the figures of the last whole sign-off run
(runs/signoff.csv).

The RTL is frozen at commit b6c1cc7. A later RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

## Release 1.0

Release 1.0 is commit 00b2cb9, tagged `v1.0`. Its figures come from run 24,
one `make signoff RECORD=--record` from a fresh clone of that commit with an
empty build folder and an empty HOME, which took 1 h 41 min. Sign-off run s9
on its database judged `SIGNOFF PASS` in `func`, `shift`, `capture` and
`mbist` at SS, TT and FF, every check of the project's own passed, and
`signoff run --release` passed on it with nothing open. The RTL is frozen at
commit b6c1cc7.

The block is the memory dependence scheduler described above, one flat level
of 40,166 standard cells and 14 SRAM macros in a 165.888 x 103.680 um
outline, clocked at 900 MHz (`clk`), with a 100 MHz register ring
(`ring_clk`) and a 25 MHz TAP (`tck`). `make handoff` builds its views from
the final database into build/handoff:

| View | Files |
|---|---|
| Layout | bogor_mds.gds, bogor_mds.lef (pins on the edges, M8 and M9 power only) |
| Timing models | bogor_mds_SS.lib, bogor_mds_TT.lib, bogor_mds_FF.lib |
| Netlists | bogor_mds.v, and bogor_mds_physical.v with fill, taps and other physical cells |
| Parasitics | bogor_mds.spef |
| Constraints | bogor_mds_func.sdc, bogor_mds_shift.sdc, bogor_mds_capture.sdc, bogor_mds_mbist.sdc |
| Timing reports | timing/MODE_CORNER.rpt for every mode at SS, TT and FF, and timing/summary.rpt |
| Scan | bogor_mds.scandef and bogor_mds_scan_chains.txt (16 chains) |

doc/integration.rst tells the chip team how to use them, with the figures of
run 24 and sign-off s9.

How the release was built: run 24 ran every stage from synthesis to GDS,
the whole sign-off and the project's own checks in that one command
(runs/runs.rst). Runs 22 and 23 built the same database before it, run 22
from stages kept from runs 20 and 21, and run 23 from a fresh clone of
680ec20 that moved to 8476866 before its ECO. The tag first stood on
d98c3fd, whose figures came from run 22, and moved to 00b2cb9 after run 24.

What stays open is listed under "Closed and open" below.

## Targets and results

Figures through the SRAM macros, the power and the IR drop rest on the
macros' typical-only views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Forwarded loads per cycle, sustained workload | 2.0 | 2.000 | s9, 00b2cb9 |
| Setup slack at SS, `func`, `capture`, `mbist` | 0 or more | +3.6 ps | s9, 00b2cb9 |
| Setup slack at SS, `shift` | 0 or more | +462 ps | s9, 00b2cb9 |
| Hold slack at FF, every mode | 0 or more | +3.3 ps (+26.2 ps at SS) | s9, 00b2cb9 |
| Clock slew at TT | at most 60 ps | 36.4 ps, 0 of 7,210 clock pins over | s9, 00b2cb9 |
| Data slew at SS | at most 320 ps | 272.6 ps worst | s9, 00b2cb9 |
| Port buffers | every switching port | every port buffered at its pin | s9, 00b2cb9 |
| Port register skew, `clk` at SS | at most 55.6 ps | 51.6 ps | s9, 00b2cb9 |
| Standard cells as placed | about 48,000 | 40,166 at `QUEUE_ENTRIES` = 48, the largest legal value | s9, 00b2cb9 |
| Die area | at most 17,200 um2 | 17,199.3 um2 (165.888 x 103.680 um, 1.6 to 1) | s9, 00b2cb9 |
| Starting utilization | 54% | 54.3% | run 20, 4b65ede |
| Final utilization | | 61.3% | s9, 00b2cb9 |
| SLVT share | at most 28% of cells | 8.0% (3,221 of 40,166) | run 24, 00b2cb9 |
| Hold buffers | under 10% of cell area | 3.54% (2,119 cells, 216.1 um2) | run 24, 00b2cb9 |
| Static IR drop at the workload's power | at most 2.4% | 1.395% (9.76 mV, estimate) | s9, 00b2cb9 |
| Static IR drop at 1.25 times the workload's power | under 3% | 1.74% (estimate) | run 24, 00b2cb9 |
| Workload power | about 40 mW planned | 39.81 mW (estimate) | s9, 00b2cb9 |
| Clock insertion delay and skew, `clk` at SS | | mean 340.9 ps, 282.3 to 397.3 ps over 6,833 register pins | run 24, 00b2cb9 |
| Global route overflow, router violations, DRC, LVS | none | 0, 0, 0 in judged rules, clean | s9, 00b2cb9 |
| Scan chains | 16, within two flops, lockup latch at each clock change | 16 of 440 to 441 flops, 4 lockup latches, traced into a SCANDEF; shift simulation passes | run 24, 00b2cb9 |
| Scan load, capture and unload, routed netlist without delays (the capture's timing is the `capture` mode's static timing) | | 7,049 flops compared in each of 4 patterns, 0 mismatches | run 24, 00b2cb9 |
| BIST through the TAP, routed netlist | under 40,000 `clk` cycles, every macro passing | 13,533 cycles, 14 of 14 pass, a stuck bit flagged with its macro and address | run 24, 00b2cb9 |
| Control outputs after reset, four-state | none unknown | 15 of 15 known | run 24, 00b2cb9 |
| Hand-off views | each checked against its source | every check passes, the SDC check of every mode included | run 24, 00b2cb9 |
| Mutants caught | 85% of all, 70% in control | 30 of 30 (100%), 20 of 20 in control (100%) | s9, 00b2cb9 |
| Coverage | 90% of lines and branches | 100% lines (747), 99.7% branches (348 of 349) | s9, 00b2cb9 |
| Whole sign-off in four modes | SIGNOFF PASS | SIGNOFF PASS: 28 passed, signoff/pending empty | s9, 00b2cb9 |
| Release bars | nothing open | `signoff run --release` passes, 29 checks | run 24, 00b2cb9 |

## Closed and open

Closed (runs/closure.rst): setup at SS and hold at FF in every mode, every
port buffered at its pin, clock slew at TT on every tree (the `clk` clock
gates are copied for each cluster of their registers, and the `tck` tree,
which the builder left unclustered, has its spread leaves split and its
buffers placed among their loads), port register skew, the ECO's
correlation with sign-off, the release of `trst_n`, which needs no timing
because TMS is held high while it rises (the specification's reset section,
and `test=resets`), and the hand-off SDC, which keeps each port budget on its
reference register's clock pin and times as the database.

Open:

* Setup at SS has 3.6 ps to spare and hold at FF 3.3 ps. Both are met, with
  little margin.
* The ECO's incremental route stopped with DRT-1231 in runs 19 and 20, on
  pins that its access-point test does not catch, and the ECO then routed the
  whole block, which it keeps as a fallback. In runs 22 to 24 the
  incremental route finished clean. Its setup repair sizes cells and swaps
  thresholds only, because a buffer removal stopped it with GRT-0703 in run
  21 (runs/closure.rst).
* The global route leaves one gcell one track over its capacity after its
  repairs (runs 21 to 24), which detailed routing clears. Runs 21 to 23
  counted it as 0 (runs/runs.rst). The ECO names its congestion report at
  `-end_incremental` too, where the global route stage showed that the
  router ignores it, so the ECO's overflow is not counted. Its detailed
  route's violation count (0 in runs 22 to 24) stands in.
* The `clk` tree's insertion delay is a mean of 340.9 ps at SS, because each
  clock gate hangs on a register tree buffer late enough to line its
  registers up with the rest. runs/closure.rst says why the tree is seven
  buffers deep.
* DRC judges the rules that the kit's deck holds, in the windows that sign-off
  samples; the macros are the kit's fake views without layout.

## Tools

The project needs the machine's `signoff` command (the project's sign-off,
which the project never edits or wraps), Verilator 5, Icarus Verilog, Yosys
with `read_slang`, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, KLayout, Python 3 and tcllib (its `json` package). `make model`
also uses the Debian package `rumur`, which model/run_models.sh installs when
it is missing.

## Use

The test command is `make test`. It runs the sign-off groups that need only
the sources (`signoff run signoff/bogor_mds.toml --only
lock,design,bench,mutants,coverage`), the flow through placement, `signoff run
--early` on the placed database, the floorplan and scan check, and the cases
of the ECO's verdict. CI runs it through `.ci/run`, in about 10 to 25 minutes.

| Command | What it does |
|---|---|
| `make test` | The checks of CI |
| `make model` | The two Murphi models, outside CI |
| `make synth`, `make place`, `make route` | The flow stages, each redone only when its inputs' content changes; `route` ends with the GDS |
| `make check` | Holds the placed design to the floorplan, port-buffer and scan targets |
| `make clock_slew` | Clock slew at TT on the built trees before detailed routing, from a placement estimate held to 53 ps |
| `make eco_cases` | The ECO's verdict (flow/eco_verdict.sh) on a met round and on a missed, an unreadable, a missing and an unfinished check |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, an SDC for each mode, timing of every mode at every corner, and the scan chain definition, in build/handoff, each view checked against its source |
| `make handoff_cases`, `make scan_shift_cases`, `make capture_cases` | Each check of the hand-off and scan scripts on a bad input, which must fail |
| `make scan_definition` | The SCANDEF and chain listing traced from the final database |
| `make scan_shift_sim`, `make capture_sim`, `make bist_netlist_sim`, `make reset_sim` | Scan shift, scan capture and BIST simulations on the routed netlist, and the four-state reset simulation. The capture simulation checks the load, the capture and the unload, and the capture's timing is the `capture` mode's static timing |
| `make targets` | SLVT share, hold buffers, utilization, clock insertion delay and skew, and IR drop at 1.25 times the workload's power |
| `make block_image` | The picture above, from the final database |
| `make signoff` | Rebuilds everything from a clean checkout through GDS, runs the whole `signoff run` and every simulation, view and target above; about 1 h 40 min to 3 h 45 min on this machine, outside CI. `RECORD=--record` writes runs/signoff.csv |

`build/` holds every generated file. Make it a link to a folder outside the
checkout if you want results to outlive it.
