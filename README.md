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
report, a review or a failing test, given in its commit message. ECO 1 and
ECO 2 change it only through their patches in eco/, which make applies to a
copy.

## Release 1.3

Release 1.3 is release 1.2 with ECO 2, which mends five faults of release
1.2: a TAP reset alone after a BIST run could start a run and close every
functional port, Update-DR and Update-IR acted on the wrong edge of `tck`, a
core reset during a ring capture let `clk` take the counter snapshot again
while the ring loaded it, a queued training counted its wait only once it
became the oldest, and a retraining wrote back the value that its load had
read. The same patch also judges every queued retraining of an entry on its
own tag and distance, and keeps the ring's configuration steady through a
ring reset while `clk` may still copy it. The interface and the
specification in doc/ describe release 1.3, and doc/integration.rst gives
what changes for the chip. runs/eco2.rst gives each cause and mend and how
release 1.2 differs. The change is made as an ECO on ECO 1's routed
database, in the same way as ECO 1:

* eco/fault_fixes.patch holds the RTL, testbench and reference-model
  change, and `make ECO=eco2 eco_source` applies it after ECO 1's patch to a
  copy in build/eco2/src.
* `make eco2_function` checks the patched design's bench, coverage (100% of
  lines and branches) and mutants (seed 1: 29 of 30, 17 of 20 in control),
  and `make eco2_skew` runs tb/tap_skew_tb.sv, which forces a late BIST reset
  inside the block, and tb/ring_crossing_tb.sv, which watches the ring's
  configuration on every `clk` edge that can copy it. Both run in CI. Each
  new case fails on the sources without its mend and passes on the patched
  ones (runs/eco2.rst, Faults and mends).
* `make eco2_layout` copies the changed cones into ECO 1's final database
  with the ECO 1 scripts, which now serve both ECOs. Every cut of a copied
  cone is proven against the patched synthesis before it is used
  (eco/prove_cuts.sh), and the patched database is proven against it
  register by register before the route (`eco_verify`). The stage places the
  new cells by global placement with every start cell locked, gives the new
  loads of each start net a buffer of their own, gives the TAP flops that
  move to the falling edge of `tck` a copy of the inverter that clocks
  `tdo`, and repairs the new logic (eco/buffer.tcl). It routes only the new
  and touched nets, with the free tracks within three of every clock wire
  that stays on M4 to M7 blocked while the router runs
  (eco/clock_keepout.py), and repairs in rounds that time every mode and
  count slew. The rounds size only new
  cells and swap the thresholds of start cells, so that no start cell moves.
  signoff/bogor_mds_eco2.toml signs it off with the same locked limits, the
  patched synthesis under the release's register names (eco/synth_names.py),
  a [frozen] table from ECO 1's final database
  (signoff/bogor_mds_eco2_frozen.toml, written by `make eco2_frozen`) and
  goals on added, removed and moved cells, `clk` arrival and port register
  skew. `make signoff` now builds and signs off ECO 2 after ECO 1.

Release 1.3 is commit 2ed17ef, tagged `v1.3`. Its figures come from run 46,
one `make signoff RECORD=--record` from a fresh clone of ec421a7 with an
empty build folder and an empty HOME, at four threads a stage and twelve for
the routes, which took 5 h 7 min. It built release 1.1 (sign-off s21),
ECO 1 (s22) and ECO 2 (s23) in turn, and each sign-off gave `SIGNOFF PASS`
(28, 29 and 29 checks passed). Every check of the project's own passed on
all three databases except one bad-input case of ECO 1's cone copy, which
still expected the message that the copy gave before ECO 2. Commit 2ed17ef
corrects that case and changes nothing else. In the clone moved to it, every
stage was up to date and `make eco_patch_cases` passed. `signoff run
--release`, run on each database in the same clone, passed. Release 1.1's
final database is byte for byte run 31's, ECO 1's is the one from which runs
44 and 45 started, and ECO 2's is theirs.

ECO 2 adds 4,173 cells, removes 1,389 and moves no start cell. It meets
setup (+13.2 ps at SS), hold (+7.3 ps at FF) and slew in every mode, and its
goals: mean `clk` arrival 246.3 ps at SS (at most 247.1 ps) and port register
skew 31.3 ps (at most 36.2 ps). runs/eco2.rst records every run of the ECO.
The commits after 2ed17ef add the release's records and documents and change
no input of the flow, the ECOs or their checks.

| Figure | Release 1.2 (s15, run 30) | Release 1.3 (s23, run 46) |
|---|---|---|
| Setup at SS, `func`, `capture`, `mbist` | +27.3 ps | +13.2 ps |
| Setup at SS, `shift` | +513.1 ps | +469.0 ps |
| Hold at FF, every mode | +6.9 ps | +7.3 ps |
| Mean `clk` arrival at the port registers' budgets, SS and FF | 242.1 ps, 143.5 ps | 246.3 ps, 145.4 ps (goal at most 5 ps later) |
| `clk` insertion at SS (mean, range) | 260.2 ps, 228.9 to 297.2 ps | 264.5 ps, 233.1 to 302.1 ps |
| Port register skew, worst clock | 31.2 ps | 31.3 ps (goal at most 36.2 ps) |
| Clock slew at TT | 40.3 ps | 42.2 ps |
| Standard cells as placed | 40,023 | 42,807 |
| Cells added, removed and moved against the start | 44, 14, 0 | 4,173 (estimate 3,134), 1,389, 0 |
| SLVT share | 8.0% | 8.3% (3536 of 42807) |
| Hold buffers | 3.50% | 3.34% (2080, 212.2 um2) |
| Static IR drop at 1.25 times the workload (estimate) | 2.08% | 2.34% |
| Scan chains | 5 of 440 flops, 9 of 441, 2 of 442 | 2 of 440 flops, 13 of 441, 1 of 442 |
| Mutants caught | 29 of 30, 19 of 20 in control (seed 5) | 29 of 30, 17 of 20 in control (seed 1) |
| Sign-off | `SIGNOFF PASS`, 29 passed, `--release` 30 | `SIGNOFF PASS`, 29 passed, `--release` 30 |

Release 1.3's insertion delays, SLVT share, hold buffers and IR at 1.25 times
the workload come from run 46's `make eco2_checks`, the rest from s23.

## Release 1.2

Release 1.2 is release 1.1 with ECO 1, which adds `min_confidence`, bits 7:6
of configuration node 0. The field sets the lowest predictor confidence at
which a load is held (0 keeps release 1.1's threshold of 2, and 1 to 3
select themselves), and doc/interface.rst gives it. The change is made as an
ECO on release 1.1's routed database, because the block is with chip
integration:

* eco/min_confidence.patch holds the RTL, testbench and reference-model
  change, and `make eco_source` applies it to a copy in build/eco1/src.
  rtl/, tb/ and model/ stay release 1.1's, so `make` still builds release
  1.1's final database.
* `make eco1` synthesizes the patched copy with release 1.1's script, proves
  which registers change (`make eco_registers`), copies their cones into
  release 1.1's final database down to the nets that it already holds,
  stitches the four new flops into four chains, places them with every
  start cell locked, routes only the touched nets, times every mode and
  writes the GDS, all under build/eco1.
* signoff/bogor_mds_eco1.toml signs the ECO off with the same locked limits,
  a [frozen] table that starts from release 1.1's final database, and goals
  on moved and added cells, `clk` arrival and port register skew.

Release 1.2 is commit 44829a6, tagged `v1.2`. Its figures come from run 30,
one `make signoff RECORD=--record` from a fresh clone of that commit with an
empty build folder and an empty HOME, at four threads a stage and twelve for
detailed routing, which took 2 h 47 min. It built release 1.1, which sign-off
s14 judged `SIGNOFF PASS` (28 passed), then the ECO, which sign-off s15
judged `SIGNOFF PASS` (29 passed), and every check of the project's own
passed on both databases. `signoff run --release` passed on both. The final
databases of release 1.1 and of the ECO are byte for byte those of runs 27
and 29, and every sign-off figure but the RTL simulation's time equals s11's
and s13's. runs/eco1.rst records the ECO. The commits after 44829a6 add the
release's records and documents and change no input of the flow, the ECO or
their checks.

| Figure | Release 1.1 (s11, run 27) | Release 1.2 (s15, run 30) |
|---|---|---|
| Setup at SS, `func`, `capture`, `mbist` | +27.2 ps | +27.3 ps |
| Setup at SS, `shift` | +513.0 ps | +513.1 ps |
| Hold at FF, every mode | +6.8 ps | +6.9 ps |
| `clk` insertion at SS (mean, range) | 260.1 ps, 228.8 to 297.3 ps | 260.2 ps, 228.9 to 297.2 ps |
| `clk` insertion at TT (mean, range) | 192.0 ps, 167.4 to 218.7 ps | 192.1 ps, 167.5 to 218.5 ps |
| `clk` insertion at FF (mean, range) | 153.8 ps, 131.4 to 178.8 ps | 153.9 ps, 131.5 to 178.8 ps |
| `ring_clk` at SS (mean, range) | 273.3 ps, 269.9 to 278.8 ps | 273.6 ps, 270.0 to 278.8 ps |
| Port register skew, `clk` at SS | 31.3 ps | 31.2 ps |
| Clock slew at TT | 31.6 ps | 40.3 ps |
| Standard cells as placed | 39,993 | 40,023 |
| SLVT share | 8.0% (3186 of 39993) | 8.0% (3196 of 40023) |
| Hold buffers | 3.51% (2089, 213.1 um2) | 3.50% (2089, 213.1 um2) |
| Static IR drop at 1.25 times the workload (estimate) | 2.07% | 2.08% |
| Workload power (estimate) | 39.49 mW | 39.50 mW |
| Static IR drop at the workload (estimate) | 1.657% | 1.661% |
| Setup into `predict_0_hit`, `predict_1_hit` at SS | +430.8 ps, +414.2 ps | +498.1 ps, +491.8 ps |
| Scan chains | 7 of 440 flops, 9 of 441 | 5 of 440 flops, 9 of 441, 2 of 442 |
| Cells added, removed and moved against release 1.1 | | 44 (estimate 44), 14, 0 |
| Mutants caught | 30 of 30, 20 of 20 in control (s11) | 29 of 30, 19 of 20 in control (s15, seed 5); neither survivor reaches a port (runs/eco1.rst) |
| Sign-off | `SIGNOFF PASS`, 28 passed (s11), and `--release` 29 passed | `SIGNOFF PASS`, 29 passed (s15), and `--release` 30 passed |

Slacks, skew, slew, cells, power and IR at the workload are sign-off
figures. Insertion delays, the SLVT share, hold buffers and IR at 1.25 times
the workload are `make targets` figures (run 27, and run 30's `make
eco_checks`). Clock slew rose on the leaf net of `core_config[0]`, which
also clocks both new `clk` flops: at SS the two read 50.1 and 50.3 ps of
slew and `core_config[0]` 43.0 ps (run 28). Every target in the table of
targets below is met by release 1.2 too. Run 30's hand-off views, scan
shift, both capture procedures (7,053 flops compared, 0 mismatches), BIST on
the routed netlist (13,533 cycles, 14 of 14 pass, the stuck bit flagged) and
the four-state reset simulation of the patched RTL (15 of 15 control outputs
known) all passed, on the ECO's database as on release 1.1's.

## Release 1.1

Release 1.1 is commit 6e6907a, tagged `v1.1`. Its figures come from run 27,
one `make signoff RECORD=--record` from a fresh clone of that commit with an
empty build folder and an empty HOME, at four threads a stage and twelve for
detailed routing, which took 2 h 1 min. Sign-off run s11 on its
database judged `SIGNOFF PASS` in `func`, `shift`, `capture` and `mbist` at
SS, TT and FF with signoff/pending empty, every check of the project's own
passed on the same database, and `signoff run --release` passed. The RTL is
frozen at commit b6c1cc7, as in release 1.0. The commits after 6e6907a add
the records and documents of the release and change no input of the flow.

The block is the memory dependence scheduler described above, one flat level
of 39,993 standard cells and 14 SRAM macros in a 165.888 x 103.680 um
outline, clocked at 900 MHz (`clk`), with a 100 MHz register ring
(`ring_clk`) and a 25 MHz TAP (`tck`). `make handoff` builds its views from
the final database into build/handoff:

| View | Files |
|---|---|
| Layout | bogor_mds.gds, bogor_mds.lef (pins on the edges, M8 and M9 power only) |
| Timing models | bogor_mds_SS.lib, bogor_mds_TT.lib, bogor_mds_FF.lib |
| Netlists | bogor_mds.v, and bogor_mds_physical.v with fill, taps and other physical cells |
| Parasitics | bogor_mds.spef |
| Constraints | bogor_mds_func.sdc, bogor_mds_shift.sdc, bogor_mds_capture.sdc, bogor_mds_mbist.sdc, read with the kit's own Liberty |
| Timing reports | timing/MODE_CORNER.rpt for every mode at SS, TT and FF, and timing/summary.rpt |
| Scan | bogor_mds.scandef and bogor_mds_scan_chains.txt (16 chains) |

doc/integration.rst tells the chip team how to use them, with the figures of
run 27 and sign-off s11.

### Changes since release 1.0

doc/design_review.rst lists the findings H1 to H6 on release 1.0, and
runs/release_1_1.rst records each fix with its trials.

* `scan_enable` is timed in `shift`, which leaves it free with `test_mode`
  high, and the specification gives the tester's procedure for shift and
  capture. `make targets` measures how long it takes to settle.
* The flow relates `clk` and `ring_clk` as they shift. The `ring_clk` tree is
  delayed at its root to the `clk` mean, hold repair sees the paths between
  the two clocks, and the false path and the four delay cells that stood in
  for that are gone.
* The `clk` tree carries no delay buffer or dummy load. The clock gates hang
  on copies of the register tree buffers that line their registers up.
* The ECO stage fails when its last round misses, and counts its own
  overflow.
* The hand-off reads the kit's own Liberty, its SDC check requires both
  clock edges at every register, and its Liberty check compares every port.
* The macros' setup and hold checks carry the same 10% as their delays, and
  the ECO's hold margin is 10 ps.

| Figure | Release 1.0 (s9, run 24) | Release 1.1 (s11, run 27) |
|---|---|---|
| Setup at SS, `func`, `capture`, `mbist` | +3.6 ps | +27.2 ps |
| Setup at SS, `shift` | +462.0 ps | +513.0 ps |
| Hold at FF, every mode | +3.3 ps (-1.3 ps under 1.1's constraints) | +6.8 ps |
| `shift` hold with `scan_enable` free, SS and FF | -158.5 ps and -103.2 ps (1.1's constraints on run 24) | +31.5 ps and +6.8 ps |
| `scan_enable` settling in `shift` at SS | not timed | 457.8 ps after its port buffer |
| `clk` insertion delay at SS (mean, range) | 340.9 ps, 282.3 to 397.3 ps (115.0 ps) | 260.1 ps, 228.8 to 297.3 ps (68.5 ps) |
| `clk` at TT and FF | 251.7 ps (100.1 ps), 202.3 ps (94.3 ps) | 192.0 ps (51.2 ps), 153.8 ps (47.4 ps) |
| `ring_clk` at SS (mean, range) | 120.7 ps, 116.1 to 125.7 ps | 273.3 ps, 269.9 to 278.8 ps |
| `tck` at SS (mean, range) | 164.2 ps, 156.9 to 205.9 ps | 154.4 ps, 147.6 to 192.5 ps |
| Port register skew, `clk` at SS | 51.6 ps | 29.4 ps |
| Clock slew at TT | 36.4 ps | 31.6 ps |
| Standard cells as placed | 40,166 | 39,993 |
| Hold buffers | 3.54% of cell area | 3.51% |
| Workload power (estimate) | 39.81 mW | 39.49 mW |
| Static IR drop at the workload (estimate) | 1.395% | 1.657% |
| Static IR drop at 1.25 times the workload (estimate) | 1.74% | 2.07% |

Insertion delays are `make targets` figures over the 6,833 register and macro
clock pins of `clk`, late arrivals with the SDC's derates.

## Release 1.0

Release 1.0 is commit 00b2cb9, tagged `v1.0`, built by run 24 (one `make
signoff RECORD=--record` from a fresh clone of that commit, 1 h 41 min) and
judged `SIGNOFF PASS` in every mode by sign-off run s9. Its figures are in the
left column above, in runs/signoff.rst and in the integration notes of its
tag. It stays buildable at its tag.

## Targets and results

Release 1.3's figures come from sign-off s23 and run 46, its build, and
release 1.2's from sign-off s15 and run 30 at 44829a6, each on its own final
database. Release 1.1's are in its section above and at its tag. Figures
through the SRAM macros, the power and the IR drop rest on the macros'
typical-only views and are estimates.

| Target | Specification | Release 1.3 | Release 1.2 |
|---|---|---|---|
| Forwarded loads per cycle, sustained workload | 2.0 | 2.000 | 2.000 |
| Setup slack at SS, `func`, `capture`, `mbist` | 0 or more | +13.2 ps | +27.3 ps |
| Setup slack at SS, `shift` (`scan_enable` free) | 0 or more | +469.0 ps | +513.1 ps |
| Hold slack at FF, every mode | 0 or more | +7.3 ps (+31.2 ps at SS) | +6.9 ps (+31.6 ps at SS) |
| Clock slew at TT | at most 60 ps | 42.2 ps, 0 of 7,216 clock pins over | 40.3 ps, 0 of 7,214 over |
| Data slew at SS | at most 320 ps | 312.8 ps worst | 304.2 ps worst |
| Port buffers | every switching port | every port buffered at its pin | every port buffered at its pin |
| Port register skew, `clk` at SS | at most 55.6 ps | 29.7 ps | 29.4 ps |
| Standard cells as placed | about 48,000 | 42,807 at `QUEUE_ENTRIES` = 48, the largest legal value | 40,023 |
| Die area | at most 17,200 um2 | 17,199.3 um2 (165.888 x 103.680 um, 1.6 to 1) | the same |
| Starting utilization | 54% | 54.3% (release 1.1's floorplan) | 54.3% |
| Final utilization | | 62.9% | 61.2% |
| SLVT share | at most 28% of cells | 8.3% (3,536 of 42,807) | 8.0% (3,196 of 40,023) |
| Hold buffers | under 10% of cell area | 3.34% (2,080 cells, 212.2 um2) | 3.50% (2,089 cells, 213.1 um2) |
| Static IR drop at the workload's power | at most 2.4% | 1.870% (13.1 mV on VSS, estimate) | 1.661% (11.6 mV on VSS, estimate) |
| Static IR drop at 1.25 times the workload's power | under 3% | 2.34% (estimate) | 2.08% (estimate) |
| Workload power | about 40 mW planned | 40.04 mW (estimate) | 39.50 mW (estimate) |
| Clock insertion delay and skew, `clk` at SS | | mean 264.5 ps, 233.1 to 302.1 ps over 6,837 register pins | mean 260.2 ps, 228.9 to 297.2 ps over 6,835 |
| `scan_enable` settling in `shift` at SS | within the 6 ns after its 4 ns budget | 467.7 ps, +5,282.0 ps of setup | 457.8 ps, +5,292.7 ps |
| Route overflow, router violations, DRC, LVS | none | 0 (the ECO's route), 0, 0 in judged rules, clean | 0, 0, 0 in judged rules, clean |
| Scan chains | 16, within two flops, lockup latch at each clock change | 16 of 440 to 442 flops, 4 lockup latches, traced into a SCANDEF; shift simulation passes | the same |
| Scan load, capture and unload, routed netlist with zero-delay cells against the synthesized netlist, in the tester's two capture procedures (the capture's timing is the `capture` mode's static timing) | | 8 patterns, 7,055 flops compared in each, 0 mismatches. 4 patterns pulse `clk` twice (6,809 `clk` flops captured, 246 `ring_clk` flops held), and 4 pulse `ring_clk` once | 8 patterns, 7,053 flops (6,807 `clk`, 246 `ring_clk`), 0 mismatches |
| BIST through the TAP, routed netlist | under 40,000 `clk` cycles, every macro passing | 13,533 cycles, 14 of 14 pass, a stuck bit flagged with its macro and address | the same |
| Control outputs after reset, four-state | none unknown | 15 of 15 known | 15 of 15 known |
| Hand-off views | each checked against its source | every check passes, every port's Liberty arcs and the SDC check of every mode with the kit's own Liberty included | the same |
| Mutants caught | 85% of all, 70% in control | 29 of 30 (96.7%), 17 of 20 in control (85%), seed 1 | 29 of 30 (96.7%), 19 of 20 in control (95%), seed 5 |
| Coverage | 90% of lines and branches | 100% lines (806), 100% branches (378) | 100% lines (748), 100% branches (351) |
| Whole sign-off in four modes | SIGNOFF PASS | SIGNOFF PASS, signoff/pending empty | SIGNOFF PASS, signoff/pending empty |
| Release bars | nothing open | `signoff run --release` passes | `signoff run --release` passes |

## Closed and open

Closed (runs/closure.rst, runs/release_1_1.rst): setup at SS and hold at FF
in every mode with `scan_enable` free in `shift`, every port buffered at its
pin, clock slew at TT on every tree, port register skew, the ECO's
correlation with sign-off and its failure on a miss, the release of
`trst_n`, which needs no timing because TMS is held high while it rises (the
specification's reset section, and `test=resets`), and the hand-off SDC,
which keeps each port budget on its reference register's clock pin, times
as the database and needs no edit of the kit's Liberty. The capture
simulation runs both of the tester's capture procedures (doc/specification.rst),
launch and capture with two `clk` pulses and the `ring_clk` flops' single
pulse, and compares every flop with the synthesized netlist.

Open:

* Hold at FF has 6.8 ps to spare in release 1.1, 6.9 ps in release 1.2 and
  7.3 ps in release 1.3, short of the 10 ps aimed at. The release 1.1 flow's
  ECO stage reads 10.0 ps at FF on its own estimate of the new cells' wires,
  and the route gives 3 ps less. Setup at SS has 27.2 ps (27.3 ps in release
  1.2, 13.2 ps in release 1.3).
* A region for each queue bank was tried three times and never got through
  global placement (GPL-0301, then GPL-0305 after negative region
  densities). Global placement stays stock (runs/release_1_1.rst).
* The ECO's incremental route stopped with DRT-1231 in runs 19, 20, 25 and
  27, on pins that its access-point test does not catch, and the ECO then
  routed the whole block, which it keeps as a fallback and which left 0
  violations each time. Its setup repair sizes cells and swaps thresholds
  only, because a buffer removal stopped it with GRT-0703 in run 21
  (runs/closure.rst).
* Static IR drop rose from 1.395% to 1.657% at the workload (VSS, at the
  south edge of the predictor row, where release 1.0's worst point also
  stood). It is within the 2.4% limit, and its cause was not traced.
  Release 1.3 reads 1.870%, also on VSS, with its worst point at one of ECO
  2's new cells in the queue banks' part of the west band, at (31.9, 55.6) um
  (s23).
* The capture simulation replaces the macros with stand-ins that return one
  word for each pattern, so no read that the launch pulse starts is
  simulated through a macro. The TAP's own flops are not scanned and are not
  compared.
* DRC judges the rules that the kit's deck holds, in the windows that sign-off
  samples; the macros are the kit's fake views without layout.
* The block has no spare cells (design review finding H7), so a later fix
  needs every layer. Spares come with the next full rebuild, since ECO 1
  keeps the placement.
* ECO 1 clocks its two new `clk` flops from the leaf net of
  `core_config[0]`, which raised sign-off's worst clock slew at TT from 31.6
  to 40.3 ps, within the 60 ps limit (runs/eco1.rst).
* Two of ECO 1's 30 mutants of seed 5 survive in release 1.1's logic, the
  inverted first stage of the BIST start synchronizer and an extra read of
  predictor bank 0. Neither reaches a port after the specified resets, so
  neither has a test (runs/eco1.rst).
* The cone copy now proves every cut and the patched database against the
  patched synthesis (eco/prove_cuts.sh, `eco_verify`). ECO 1's 64 cuts all
  prove, so release 1.2's database is the one that `make` rebuilds.
* ECO 2's route keeps new wires off the tracks beside clock wires on M4 to
  M7, but not off the layers above and below. The `clk` input net still
  reads 0.6 fF more than in ECO 1 from new wires that cross it, and `clk`
  arrives 4.2 ps later on average at SS (s23, within the 5 ps goal). The
  router also changed the wires of 94 untouched clock nets (50 in run 42).
  Only the `clk` input net's change was read, a new access to the root
  buffer's pin (runs/eco2.rst, run 44).
* ECO 2's worst setup path, `request_index[5]` to `entry_value[76]` of the
  training queue, crosses six start cells of the index compare, whose width
  the ECO may not change, and meets timing by +13.2 ps at SS (s23).
* The ECO's route stopped with DRT-1231 on two untouched pins of release
  1.1's database. eco/route_pins.txt lists them, and the route destroys
  their nets' wires from its first attempt. A new pin without access would
  stop it again, and the route then adds that pin's net and tries again, up
  to eight attempts. ECO 2's route stops so once, in its first attempt, on
  `u_queue_bank_1.slot_lq_index[0][42]` (runs/eco2.rst, run 44).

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
lock,design,bench,mutants,coverage`), the same groups on the patched copies
of ECO 1 and ECO 2 (`make eco_function eco2_function`), the TAP skew and ring
crossing benches of ECO 2 (`make eco2_skew`), the flow through placement,
`signoff run --early` on the placed database, the floorplan and scan check,
and the cases of the ECO's verdict. CI runs it through `.ci/run`, in about
15 to 30 minutes.

| Command | What it does |
|---|---|
| `make test` | The checks of CI |
| `make model` | The two Murphi models, outside CI |
| `make synth`, `make place`, `make route` | The flow stages, each redone only when its inputs' content changes; `route` ends with the GDS |
| `make check` | Holds the placed design to the floorplan, port-buffer and scan targets |
| `make clock_slew` | Clock slew at TT on the built trees before detailed routing, from a placement estimate held to 53 ps |
| `make eco_function` | The lock, design, bench, mutant and coverage groups of signoff/bogor_mds_eco1.toml on the patched copy in build/eco1/src, with the mutants of seed 5; `SIGNOFF_CORES=4` limits its cores |
| `make eco_reset_sim` | The four-state reset simulation on the patched RTL |
| `make eco_registers`, `make eco_registers_cases` | The registers that ECO 1 changes, proved by ABC between release 1.1's and the patched synthesized netlists, and the comparison on its bad inputs |
| `make eco1` | ECO 1 on release 1.1's final database, through GDS, in build/eco1 |
| `make eco_signoff`, `make eco_checks` | The sign-off of ECO 1 (signoff/bogor_mds_eco1.toml), and the hand-off views, scan, capture and BIST simulations and targets on its database |
| `make eco_patch_cases` | The cone copy with a changed register missing from its list and with a change that is neither a register nor a macro, and the hit registers' sizing held to a setup out of its reach, each of which must fail |
| `make eco_hit_timing`, `make eco_image` | Setup into the predictor's hit registers before and after ECO 1, and the picture in runs/eco1.rst |
| `make eco_cases` | The ECO's verdict (flow/eco_verdict.sh) on a met round and on a missed, an unreadable, a missing and an unfinished check, and the ECO stage (flow/eco.sh) on stub sessions: it fails when its last round or a round that changes nothing still misses |
| `make eco2_function`, `make eco2_skew`, `make eco2_reset_sim` | The lock, design, bench, mutant (seed 1) and coverage groups of signoff/bogor_mds_eco2.toml, the TAP skew and ring crossing benches, and the four-state reset simulation, on ECO 2's patched copy in build/eco2/src |
| `make eco2_layout` | ECO 2 on ECO 1's final database, through GDS, in build/eco2 |
| `make eco2_signoff`, `make eco2_checks` | The sign-off of ECO 2 (signoff/bogor_mds_eco2.toml), and its hand-off views, scan, capture and BIST simulations and targets |
| `make eco2_frozen`, `make eco2_route_image` | The [frozen] table of ECO 2 (signoff/bogor_mds_eco2_frozen.toml), and the picture of its routed patch in runs/eco2_routed.png |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, an SDC for each mode, timing of every mode at every corner, and the scan chain definition, in build/handoff, each view checked against its source |
| `make handoff_cases`, `make scan_shift_cases`, `make capture_cases` | Each check of the hand-off and scan scripts on a bad input, which must fail |
| `make scan_definition` | The SCANDEF and chain listing traced from the final database |
| `make scan_shift_sim`, `make capture_sim`, `make bist_netlist_sim`, `make reset_sim` | Scan shift, scan capture and BIST simulations on the routed netlist, and the four-state reset simulation. The capture simulation loads every chain, runs both capture procedures with zero-delay cells, unloads, and compares every flop with the synthesized netlist in the folder of `NETLIST_ODB` (`CAPTURE_REFERENCE` names another). The capture's timing is the `capture` mode's static timing |
| `make targets` | SLVT share, hold buffers, utilization, clock insertion delay and skew, the settling time of `scan_enable` in `shift`, and IR drop at 1.25 times the workload's power |
| `make block_image` | The picture above, from the final database |
| `make signoff` | Rebuilds release 1.1 from a clean checkout through GDS, runs the whole `signoff run` and every simulation, view and target above, then does the same for ECO 1 on its database and for ECO 2 on ECO 1's; outside CI. It took 5 h 7 min in run 46. `RECORD=--record` writes runs/signoff.csv |

`build/` holds every generated file. Make it a link to a folder outside the
checkout if you want results to outlive it.
