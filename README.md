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

Release 1.0 is commit d98c3fd, tagged `v1.0`. Its layout is the database of
run 22, which sign-off run s7 judged `SIGNOFF PASS` in `func`, `shift`,
`capture` and `mbist` at SS, TT and FF, and `signoff run --release` passed on
it with nothing open. The RTL is frozen at commit b6c1cc7.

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
run 22 and sign-off s7.

How the release was built: run 22 is `make signoff RECORD=--record` in a
clone of 0c9ddeb (with signoff/pending emptied, the content of d98c3fd),
whose build folder held the databases of runs 20 and 21. Every stage through
the routed database had the same inputs as in those runs and was kept, so
run 22 itself ran the ECO, the final stage, the GDS, the whole sign-off and
the project's own checks. Run 20 was a single `make signoff` from a fresh
clone of 4b65ede; since then only the tree stage (f542435) and the ECO
(0c9ddeb) have changed. A single `make signoff` from a fresh clone at
d98c3fd has not run yet.

What stays open is listed under "Closed and open" below.

## Targets and results

Figures through the SRAM macros, the power and the IR drop rest on the
macros' typical-only views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Forwarded loads per cycle, sustained workload | 2.0 | 2.000 | s7, d98c3fd |
| Setup slack at SS, `func`, `capture`, `mbist` | 0 or more | +3.6 ps | s7, d98c3fd |
| Setup slack at SS, `shift` | 0 or more | +462 ps | s7, d98c3fd |
| Hold slack at FF, every mode | 0 or more | +3.3 ps (+26.2 ps at SS) | s7, d98c3fd |
| Clock slew at TT | at most 60 ps | 36.4 ps, 0 of 7,210 clock pins over | s7, d98c3fd |
| Data slew at SS | at most 320 ps | 272.6 ps worst | s7, d98c3fd |
| Port buffers | every switching port | every port buffered at its pin | s7, d98c3fd |
| Port register skew, `clk` at SS | at most 55.6 ps | 51.6 ps | s7, d98c3fd |
| Standard cells as placed | about 48,000 | 40,166 at `QUEUE_ENTRIES` = 48, the largest legal value | s7, d98c3fd |
| Die area | at most 17,200 um2 | 17,199.3 um2 (165.888 x 103.680 um, 1.6 to 1) | s7, d98c3fd |
| Starting utilization | 54% | 54.3% | run 20, 4b65ede |
| Final utilization | | 61.3% | s7, d98c3fd |
| SLVT share | at most 28% of cells | 8.0% (3,221 of 40,166) | run 22, d98c3fd |
| Hold buffers | under 10% of cell area | 3.54% (2,119 cells, 216.1 um2) | run 22, d98c3fd |
| Static IR drop at the workload's power | at most 2.4% | 1.395% (9.76 mV, estimate) | s7, d98c3fd |
| Static IR drop at 1.25 times the workload's power | under 3% | 1.74% (estimate) | run 22, d98c3fd |
| Workload power | about 40 mW planned | 39.81 mW (estimate) | s7, d98c3fd |
| Clock insertion delay and skew, `clk` at SS | | mean 340.9 ps, 282.3 to 397.3 ps over 6,833 register pins | run 22, d98c3fd |
| Global route overflow, router violations, DRC, LVS | none | 0, 0, 0 in judged rules, clean | s7, d98c3fd |
| Scan chains | 16, within two flops, lockup latch at each clock change | 16 of 440 to 441 flops, 4 lockup latches, traced into a SCANDEF; shift simulation passes | run 22, d98c3fd |
| At-speed capture, routed netlist | | 7,049 flops compared in each of 4 patterns, 0 mismatches | run 22, d98c3fd |
| BIST through the TAP, routed netlist | under 40,000 `clk` cycles, every macro passing | 13,533 cycles, 14 of 14 pass, a stuck bit flagged with its macro and address | run 22, d98c3fd |
| Control outputs after reset, four-state | none unknown | 15 of 15 known | run 22, d98c3fd |
| Hand-off views | each checked against its source | every check passes, the SDC check of every mode included | run 22, d98c3fd |
| Mutants caught | 85% of all, 70% in control | 30 of 30 (100%), 20 of 20 in control (100%) | s7, d98c3fd |
| Coverage | 90% of lines and branches | 100% lines (747), 99.7% branches (348 of 349) | s7, d98c3fd |
| Whole sign-off in four modes | SIGNOFF PASS | SIGNOFF PASS: 28 passed, signoff/pending empty | s7, d98c3fd |
| Release bars | nothing open | `signoff run --release` passes, 29 checks | run 22, d98c3fd |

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

* A single `make signoff` from a fresh clone at d98c3fd has not run. The
  release was built as described under "Release 1.0".
* Setup at SS has 3.6 ps to spare and hold at FF 3.3 ps. Both are met, with
  little margin.
* The ECO's incremental route stopped with DRT-1231 in runs 19 and 20, on
  pins that its access-point test does not catch, and the ECO then routed the
  whole block, which it keeps as a fallback. In run 22 the incremental route
  finished clean. Its setup repair sizes cells only since it stopped with
  GRT-0703 in run 21; which move raised that error was not found.
* The `clk` tree's insertion delay is a mean of 340.9 ps at SS, because each
  clock gate hangs on a register tree buffer late enough to line its
  registers up with the rest. runs/closure.rst says why the tree is seven
  buffers deep.
* flow/pdn.tcl says that each rail has a strap every 10 um on M8 and M9,
  where the straps stand at a 6 um pitch. The comment will be corrected with
  the next change to the grid stage, since any change to that file reruns
  the flow from the grid.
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
| `make scan_shift_sim`, `make capture_sim`, `make bist_netlist_sim`, `make reset_sim` | Scan shift, at-speed capture and BIST simulations on the routed netlist, and the four-state reset simulation |
| `make targets` | SLVT share, hold buffers, utilization, clock insertion delay and skew, and IR drop at 1.25 times the workload's power |
| `make block_image` | The picture above, from the final database |
| `make signoff` | Rebuilds everything from a clean checkout through GDS, runs the whole `signoff run` and every simulation, view and target above; about 2 h 40 min to 3 h 45 min on this machine, outside CI. `RECORD=--record` writes runs/signoff.csv |

`build/` holds every generated file. Make it a link to a folder outside the
checkout if you want results to outlive it.
