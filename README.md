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

## Targets and results

Sign-off run s5 is the whole `signoff run signoff/bogor_mds.toml --record` on
the database that `make signoff` rebuilt from a fresh clone of commit f285344
with an empty build folder (run 19 in runs/runs.rst), repeated once on that
database after the two pending rows that nothing failed under were removed
(runs/signoff.rst). Figures through the SRAM macros, the power and the IR
drop rest on the macros' typical-only views and are estimates. The later
commits change documents and comments, and one change to the ECO (b969dbb,
which stops a second round from replacing every tie cell again). That change
has not run in a whole build yet, so `make signoff` at the head can differ from
run 19 in the ECO's second round.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Forwarded loads per cycle, sustained workload | 2.0 | 2.000 | s5, f285344 |
| Setup slack at SS, `func`, `capture`, `mbist` | 0 or more | +24.8 ps | s5, f285344 |
| Setup slack at SS, `shift` | 0 or more | +442 ps | s5, f285344 |
| Hold slack at FF, every mode | 0 or more | +4.6 ps (+24.0 ps at SS) | s5, f285344 |
| Clock slew at TT | at most 60 ps | 61.8 ps on 3 of 7,210 clock pins, all on the `tck` tree | s5, f285344 |
| Data slew at SS | at most 320 ps | 293.2 ps worst | s5, f285344 |
| Port buffers | every switching port | every port buffered at its pin | s5, f285344 |
| Port register skew, `clk` at SS | at most 55.6 ps | 53.8 ps | s5, f285344 |
| Standard cells as placed | about 48,000 | 40,129 at `QUEUE_ENTRIES` = 48, the largest legal value | s5, f285344 |
| Die area | at most 17,200 um2 | 17,199.3 um2 (165.888 x 103.680 um, 1.6 to 1) | s5, f285344 |
| Starting utilization | 54% | 54.3% | run 19, f285344 |
| Final utilization | | 61.3% | run 19, f285344 |
| SLVT share | at most 28% of cells | 8.0% (3,222 of 40,129) | run 19, f285344 |
| Hold buffers | under 10% of cell area | 3.48% (2,081 cells, 212.2 um2) | run 19, f285344 |
| Static IR drop at the workload's power | at most 2.4% | 1.469% (10.28 mV, estimate) | s5, f285344 |
| Static IR drop at 1.25 times the workload's power | under 3% | 1.84% (estimate) | run 19, f285344 |
| Workload power | about 40 mW planned | 39.82 mW (estimate) | s5, f285344 |
| Clock insertion delay and skew, `clk` at SS | | mean 337.4 ps, 283.2 to 396.2 ps over 6,833 register pins (run 17: mean 284.8 ps, 56.5 ps spread) | run 19, f285344 |
| Global route overflow, router violations, DRC, LVS | none | 0, 0, 0 in judged rules, clean | s5, f285344 |
| Scan chains | 16, within two flops, lockup latch at each clock change | 16 of 440 to 441 flops, 4 lockup latches, traced into a SCANDEF; shift simulation passes | run 19, f285344 |
| At-speed capture, routed netlist | | 7,049 flops compared in each of 4 patterns, 0 mismatches | run 19, f285344 |
| BIST through the TAP, routed netlist | under 40,000 `clk` cycles, every macro passing | 13,533 cycles, 14 of 14 pass, a stuck bit flagged with its macro and address | run 19, f285344 |
| Control outputs after reset, four-state | none unknown | 15 of 15 known | run 19, f285344 |
| Mutants caught | 85% of all, 70% in control | 30 of 30 (100%), 20 of 20 in control (100%) | s5, f285344 |
| Coverage | 90% of lines and branches | 100% lines (747), 99.7% branches (348 of 349) | s5, f285344 |
| Whole sign-off in four modes | SIGNOFF PASS | SIGNOFF OPEN: 27 passed; open: clocks | s5, f285344 |

The design is not signed off. The one open item, clock slew on the `tck`
tree, stands in signoff/pending with its figure and cause.

## Closed and open

Closed in this pass (runs/closure.rst): setup at SS and hold at FF in every
mode, every port buffered at its pin, the clock slew of the `clk` tree (its
clock gates are copied for each cluster of their registers and hung where
their registers meet the tree), the ECO's correlation with sign-off (it
times its own result in every mode as sign-off does, and repeats), and the
release of `trst_n`, which needs no timing because TMS is held high while it
rises (the specification's reset section, and `test=resets`).

Open:

* Clock slew at TT is 61.8 ps on 3 TAP flops, where an end buffer of the
  `tck` tree drives 7 flops over 61 um. A `tck` tree with leaves held to 30 um
  at the tree stage is the next change; it needs a rebuild from the tree.
* The ECO's incremental route still stops with DRT-1231 on run 19, on pins
  that its access-point test does not catch, so both of its rounds took the
  whole-block route that the ECO keeps as a fallback.
* The `clk` tree's insertion delay rose from a mean of 284.8 ps (run 17) to
  337.4 ps at SS, with registers from 283.2 to 396.2 ps, because each clock
  gate now hangs on a register tree buffer late enough to line its registers
  up with the rest. Setup and hold are met with it, and runs/closure.rst says
  why the tree is seven buffers deep.
* The hand-off SDC check (`make handoff`) fails on run 19 in every mode: the
  netlist with the hand-off SDC reads 1.6 ps of hold at SS where the database
  reads 24.0 ps. It passed on run 17, and the cause is not found yet. Every
  other hand-off view and check passes.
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
| `make signoff` | Rebuilds everything from a clean checkout through GDS, runs the whole `signoff run` and every simulation, view and target above; about 3 h 43 min on this machine, outside CI. `RECORD=--record` writes runs/signoff.csv |

`build/` holds every generated file. Make it a link to a folder outside the
checkout if you want results to outlive it.
