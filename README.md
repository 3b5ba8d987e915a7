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

Sign-off run s6 is the whole `signoff run signoff/bogor_mds.toml --record` on
the database that `make signoff` rebuilt from a fresh clone of commit 4b65ede
with an empty build folder (run 20 in runs/runs.rst, runs/signoff.rst).
Figures through the SRAM macros, the power and the IR drop rest on the
macros' typical-only views and are estimates. The flow changed after run 20
in the tree stage only (f542435, runs/closure.rst), and run 21 rebuilds from
that stage.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Forwarded loads per cycle, sustained workload | 2.0 | 2.000 | s6, 4b65ede |
| Setup slack at SS, `func`, `capture`, `mbist` | 0 or more | +14.2 ps | s6, 4b65ede |
| Setup slack at SS, `shift` | 0 or more | +459 ps | s6, 4b65ede |
| Hold slack at FF, every mode | 0 or more | +0.2 ps (+22.1 ps at SS) | s6, 4b65ede |
| Clock slew at TT | at most 60 ps | 38.7 ps, 0 of 7,210 clock pins over | s6, 4b65ede |
| Data slew at SS | at most 320 ps | 317.3 ps worst | s6, 4b65ede |
| Port buffers | every switching port | every port buffered at its pin | s6, 4b65ede |
| Port register skew, `clk` at SS | at most 55.6 ps | 80.2 ps, 57 of 1,425 port registers over | s6, 4b65ede |
| Standard cells as placed | about 48,000 | 40,238 at `QUEUE_ENTRIES` = 48, the largest legal value | s6, 4b65ede |
| Die area | at most 17,200 um2 | 17,199.3 um2 (165.888 x 103.680 um, 1.6 to 1) | s6, 4b65ede |
| Starting utilization | 54% | 54.3% | run 20, 4b65ede |
| Final utilization | | 61.4% | run 20, 4b65ede |
| SLVT share | at most 28% of cells | 8.0% (3,221 of 40,238) | run 20, 4b65ede |
| Hold buffers | under 10% of cell area | 3.63% (2,173 cells, 221.6 um2) | run 20, 4b65ede |
| Static IR drop at the workload's power | at most 2.4% | 1.466% (10.26 mV, estimate) | s6, 4b65ede |
| Static IR drop at 1.25 times the workload's power | under 3% | 1.83% (estimate) | run 20, 4b65ede |
| Workload power | about 40 mW planned | 39.87 mW (estimate) | s6, 4b65ede |
| Clock insertion delay and skew, `clk` at SS | | mean 344.7 ps, 257.3 to 411.7 ps over 6,833 register pins | run 20, 4b65ede |
| Global route overflow, router violations, DRC, LVS | none | 0, 0, 0 in judged rules, clean | s6, 4b65ede |
| Scan chains | 16, within two flops, lockup latch at each clock change | 16 of 440 to 441 flops, 4 lockup latches, traced into a SCANDEF; shift simulation passes | run 20, 4b65ede |
| At-speed capture, routed netlist | | 7,049 flops compared in each of 4 patterns, 0 mismatches | run 20, 4b65ede |
| BIST through the TAP, routed netlist | under 40,000 `clk` cycles, every macro passing | 13,533 cycles, 14 of 14 pass, a stuck bit flagged with its macro and address | run 20, 4b65ede |
| Control outputs after reset, four-state | none unknown | 15 of 15 known | run 20, 4b65ede |
| Hand-off views | each checked against its source | every check passes, the SDC check included | run 20, 4b65ede |
| Mutants caught | 85% of all, 70% in control | 30 of 30 (100%), 20 of 20 in control (100%) | s6, 4b65ede |
| Coverage | 90% of lines and branches | 100% lines (747), 99.7% branches (348 of 349) | s6, 4b65ede |
| Whole sign-off in four modes | SIGNOFF PASS | SIGNOFF FAIL with signoff/pending empty: 27 passed; failed: clocks (port register skew) | s6, 4b65ede |

The design is not signed off. The one failing item, `clk` port register
skew, stands in signoff/pending with its figure and cause.

## Closed and open

Closed (runs/closure.rst): setup at SS and hold at FF in every mode, every
port buffered at its pin, clock slew at TT on every tree (the `clk` clock
gates are copied for each cluster of their registers, and the `tck` tree,
which the builder left unclustered, has its spread leaves split and its
buffers placed among their loads), the ECO's correlation with sign-off, the
release of `trst_n`, which needs no timing because TMS is held high while it
rises (the specification's reset section, and `test=resets`), and the
hand-off SDC, which keeps each port budget on its reference register's clock
pin and now times as the database.

Open:

* Port register skew of `clk` is 80.2 ps at SS in s6. Run 20's tree stage
  also split the `clk` leaves that clock gates hang on for their wire delay,
  so the gated registers arrived up to 80 ps early. The tree stage now
  changes only the unclustered `tck` tree (f542435), and run 21 rebuilds
  from it.
* The ECO's incremental route still stops with DRT-1231 on runs 19 and 20, on
  `u_forward_lane_1.lane_mask[3]/D`, a pin that its access-point test does
  not catch, so its rounds take the whole-block route that the ECO keeps as
  a fallback.
* Hold at FF is +0.2 ps in s6, and the worst data slew 317.3 ps against
  320 ps. Both are met with little margin.
* The `clk` tree's insertion delay is a mean of 344.7 ps at SS, with
  registers from 257.3 to 411.7 ps, because each clock gate hangs on a
  register tree buffer late enough to line its registers up with the rest.
  runs/closure.rst says why the tree is seven buffers deep.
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
