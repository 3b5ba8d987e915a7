# Bogor-MDS

Bogor-MDS is the memory dependence scheduler of a server core. A
store-distance predictor ties each load to the older store that is likely to
write its data, the load waits in one of two queue banks until that store's
data has been broadcast, and the block returns the store's data to the load
pipe five cycles after the store entered it, before the load's address is
known. A verify lane checks the address afterwards and asks for a replay on a
wrong guess. The block is one flat level, `bogor_mds`, in ASAP7 at 900 MHz,
with 14 SRAM macros, full scan, and memory BIST behind an IEEE 1149.1 TAP.

![Routed Bogor-MDS, M2 to M4](runs/routed.png)

The specification is in doc/: the user guide (doc/specification.rst), the
ports and registers (doc/interface.rst), the unit boundaries (doc/units.rst),
the protocol models (doc/models.rst) and the design review table
(doc/design_review.rst). runs/ holds the table of runs, a record of each run
that decided something, and the figures of the last whole sign-off run
(runs/signoff.csv).

The RTL is frozen at commit b6c1cc7. A later RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

## Targets and results

Every figure names its run in runs/runs.rst or runs/signoff.rst and the
commit of the scripts that made it. Sign-off run s4 is the whole `signoff
run` on the routed database of run 17, the last of this pass. Figures through
the SRAM macros, the power and the IR drop rest on the macros' typical-only
views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Forwarded loads per cycle, sustained workload | 2.0 | 2.000 | s4, aef3bed |
| Setup slack at SS, `func`, `capture`, `mbist` | 0 or more | -16.3 ps, one endpoint (+10.8 ps in s3) | s4, aef3bed |
| Setup slack at SS, `shift` | 0 or more | +433 ps | s4, aef3bed |
| Hold slack at FF, every mode | 0 or more | +3.6 ps | s4, aef3bed |
| Clock slew at TT | at most 60 ps | 99.1 ps on 28 of 7,211 clock pins | s4, aef3bed |
| Data slew at SS | at most 320 ps | met | s4, aef3bed |
| Port buffers | every port buffered | 320 ports meet logic directly | s4, aef3bed |
| Standard cells as placed | about 48,000 | 39,263 at `QUEUE_ENTRIES` = 48, the largest legal value | s4, aef3bed |
| Outline and starting utilization | 1.6 to 1, 54% | 165.888 x 103.680 um, 54.3% | run 12, 9468890 |
| Final utilization | | 60.7% | s4, aef3bed |
| SLVT share | at most 28% of cells | 8.3% (3,250 of 39,263) | s4, aef3bed |
| Hold buffers | under 10% of cell area | 3.67% (2,158 cells, 220.2 um2) | s4, aef3bed |
| Static IR drop at 1.25 times the workload's power | under 3% | 1.72% (estimate) | s4, aef3bed |
| Clock insertion delay and skew, `clk` at SS | | mean 284.8 ps, 269.9 to 326.4 ps, skew 56.5 ps over 6,834 register pins | s4, aef3bed |
| Static IR drop at the workload's power | at most 2.4% | 1.377% (9.64 mV, estimate) | s4, aef3bed |
| Workload power | about 40 mW planned | 39.23 mW (estimate) | s4, aef3bed |
| Global route overflow, router violations, DRC, LVS | none | 0, 0, 0 in judged rules, clean | s4, aef3bed |
| Port register skew | at most 55.6 ps | 21.3 ps | s4, aef3bed |
| Scan chains | 16, within two flops, lockup latch at each clock change | 16 of 440 to 441 flops, 5 lockup latches, shift simulation passes on the routed netlist | s4, aef3bed |
| BIST through the TAP, routed netlist | under 40,000 `clk` cycles, every macro passing | 13,533 cycles, 14 of 14 pass, a stuck bit and a coupling fault are flagged | s4, aef3bed |
| Control outputs after reset, four-state | none unknown | 15 of 15 known | s4, aef3bed |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% and 100% | s4, aef3bed |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | s4, aef3bed |
| Whole sign-off in four modes | SIGNOFF PASS | SIGNOFF OPEN: 25 passed; open: slack, clocks, electrical | s4, aef3bed |

The design is not signed off. signoff/pending lists every open item with
its figure and cause.

## Closed and open

Closed: the specification, the interface, the design review table, both
protocol models, the RTL (frozen), the self-checking testbench with its
reference model, mutants and coverage in CI, the four mode constraints, the
flow from synthesis through clock trees, routing, the ECO and GDS, the
hand-off views, the whole sign-off run, and the project's own scan shift,
netlist BIST, four-state reset and target checks.

Open, each also in signoff/pending:

* Setup at SS misses by 16.3 ps on one path from `store_0_tag[0]`, which
  carries a delay cell that the ECO's hold repair added after its clock leaf
  splits. Run s3, before those splits, met setup by 10.8 ps.
* 28 clock pins exceed the clock slew limit, on the forward lanes' gated
  clock subtrees, whose flops stand up to 71 um apart. A smaller cluster
  diameter under the clock gates is the next change.
* No port is buffered, so 320 ports meet logic directly. The next pass
  buffers them at placement.
* `trst_n` is bounded to 1.111 ns to every flop, which covers recovery at the
  TAP's flops, but removal against `tck` is not timed, because the port
  budget would put a 20 ns input delay on the reset's path into `clk`. The
  interface asks for `trst_n` to be released away from `tck` edges.
* DRC judges the rules that the kit's deck holds, in the windows that sign-off
  samples; the macros are the kit's fake views without layout.

## Tools

The project needs the machine's `signoff` command (the project's sign-off,
which the project never edits or wraps), Verilator 5, Icarus Verilog, Yosys
with `read_slang`, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, KLayout, and Python 3. `make model` also uses the Debian
package `rumur`, which model/run_models.sh installs when it is missing.

## Use

The test command is `make test`. It runs the sign-off groups that need only
the sources (`signoff run signoff/bogor_mds.toml --only
lock,design,bench,mutants,coverage`), the flow through placement, `signoff run
--early` on the placed database, and the floorplan and scan check. CI runs it
through `.ci/run`, in about 10 to 25 minutes.

| Command | What it does |
|---|---|
| `make test` | The checks of CI |
| `make model` | The two Murphi models, outside CI |
| `make synth`, `make place`, `make route` | The flow stages, each redone only when its inputs' content changes; `route` ends with the GDS |
| `make check` | Holds the placed design to the floorplan and scan targets |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in build/handoff |
| `make scan_shift_sim`, `make bist_netlist_sim`, `make reset_sim` | The scan shift and BIST simulations on the routed netlist, and the four-state reset simulation |
| `make targets` | SLVT share, hold buffers, utilization, clock insertion delay and skew, and IR drop at 1.25 times the workload's power |
| `make signoff` | Rebuilds everything from a clean checkout through GDS, runs the whole `signoff run` and every command above; takes about three hours, outside CI. `RECORD=--record` writes runs/signoff.csv |

`build/` holds every generated file. Make it a link to a folder outside the
checkout if you want results to outlive it.
