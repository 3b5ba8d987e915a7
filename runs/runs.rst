Runs
====

Every run below was made with four threads and ``QUEUE_ENTRIES = 48``
unless the row says otherwise. Slacks are at the slow corner with ideal
clocks, in ps: "flow" is the flow SDC with ``scan_enable`` and ``test_mode``
free, "func" holds both low, "placed" reads the placement estimate and
"routed" the global route. Utilization counts cells, taps and macros over the
core, whose starting figure is 54.2 to 54.3% in every run. Each record named
in the last column says what the run decided.

.. image:: placed.png
   :alt: Placed block after global route. Macros in orange, cell density in blue.

The picture is written by ``make layout_image`` (``flow/layout_image.tcl``
and ``flow/layout_image.py``) from the global route of run 27. Darker blue
is denser, and the gcells that overflow after the route's last repair would
show in red. There are none.

====  ==========================  ===============  ===============  ===============  ========  ======  ========  ======================
Run   Change                      Stage reached    Placed flow /    Routed func      Overflow  Cells   Util.     Record
                                                   func (TNS)       (TNS)
====  ==========================  ===============  ===============  ===============  ========  ======  ========  ======================
1     Entries 24, 32, 48          synthesis        not run          not run          not run   23,274  not       synthesis_size.rst
                                                                                               26,948  placed
                                                                                               35,518
2     First placement, copy of    detail_place,    not run          not run          not run   35,811  not       floorplan.rst
      the flow SDC                DPL-0033                                                             placed
3     Flow SDC                    repair           -57.1 / +63.3    not run          not run   35,513  not       placement.rst
                                                   (-8,569)                                            measured
4     Fanout trees                global route     +63.8 / +63.8    -486.5 (flow)    38        35,293  58.2%     placement.rst
                                                   (0)
5     Clock net left out of       global route     +63.8 / +63.8    -489.4 (flow)    38        35,293  58.2%     floorplan.rst
      the route count
6     Predictor channels 5 um,    global route     +52.4 / not      -206.3 (flow)    31        35,538  not       floorplan.rst
      bands moved west                             run                                                 measured
7     New RTL, payload stacked    global route     -4,011 / +38.9   -338.2           41        35,194  58.1%     floorplan.rst
                                                                    (-25,224)
8     Payload in the macro rows,  global route     -4,007 / +75.7   +2.6 (0)         0         35,343  not       floorplan.rst
      10 um gateway                                                                                    measured
9     New RTL                     global route     +74.6 / +94.5    -47.9 (-341)     0         35,386  58.2%     placement.rst
10    Scan flops resizable        global route     +74.6 / +94.5    -50.8 (-633)     0         35,387  not       placement.rst
                                                                                                       measured
11    100 ps setup margin         global route     +74.6 / +94.5    -50.1 (-314)     0         35,387  not       placement.rst
                                                                                                       measured
12    Margin taken out            global route     +74.6 / +94.5    -50.8 (-633)     0         35,387  58.2%     this file
====  ==========================  ===============  ===============  ===============  ========  ======  ========  ======================

Notes on the rows:

* Run 2 stopped because end caps stood in row segments that were blocked
  for being too short; those segments are now removed with their end caps.
* In runs 7 and 8 the flow figure is one path, from ``test_mode`` through
  the ring's reset bypass to ``ring_busy``, which the RTL of that time drove
  from logic rather than a register. The RTL of run 9 drives it from a
  register.
* Run 12 repeats run 10 exactly, which shows that a run repeats at a fixed
  thread count.
* Runs 6 and 11 were trials whose change was not kept.

The scan stitching runs, the IR check on the floorplan, and the synthesis
sizes have their own records (``scan_chains.rst``, ``floorplan_ir.rst`` and
``synthesis_size.rst``).

Runs with clock trees
---------------------

From run 13 on, the flow builds the clock trees, repairs hold at SS and FF
and routes in detail, and from run 14 on sign-off judges the result whole.
Slacks are in ps with propagated clocks: "GR" is the flow's global route
with the flow SDC and ``scan_enable`` low, "signed" is the whole sign-off
run's worst slack over ``func``, ``capture`` and ``mbist`` (setup at SS,
hold at FF). DRC counts the router's markers. Area is standard-cell area
with taps, utilization adds the macros.

.. image:: routed.png
   :alt: Routed block, M2 to M4. Macros are the white boxes.

The picture is written by ``make routed_image`` (``flow/gds_image.py``) from
the GDS of run 27 and shows M2 (dark blue), M3 (green) and M4 (orange).

===  ========================  ===============  ===============  ==============  ========  ========  ======  ========  ============
Run  Change                    Stage reached    GR setup / hold  Signed setup /  Overflow  DRC       Cells   Util.     Record
                                                (TNS)            hold
===  ========================  ===============  ===============  ==============  ========  ========  ======  ========  ============
13   Wake-up copies of the     detailed route,  +10.6 / +7.0     not run         0         17,871    38,604  not       routing.rst
     broadcast, first trees    iteration 1      (0 / 0)                                    (iter 0)          measured
14   RTL of b6c1cc7, scan_out  GDS, sign-off    -5.8 / -10.1     +3.7 / +5.3     0         0         38,587  60.5%     routing.rst,
     ties removed              s1               (-11 / -59)                                                            signoff.rst
15   Second ECO on run 14:     GDS, sign-off    -5.8 / -10.1     -17.9 / +6.8    0         0         39,444  60.8%     routing.rst,
     ties, leaf splits,        s2               (-11 / -59)                                                            signoff.rst
     scan_out delay cells
16   Macro clock buffers,      GDS, sign-off    +2.4 / -2.4      +10.8 / +3.5    0         0         39,182  60.6%     routing.rst,
     scan_enable low in        s3               (0 / -2.4)                                                             signoff.rst
     setup repair, ECO routes
     the whole block
17   Run 16 with the ECO       GDS, sign-off    +2.4 / -2.4      -16.3 / +3.6    0         0         39,263  60.7%     routing.rst,
     splitting every clock     s4               (0 / -2.4)                                                             signoff.rst
     leaf, slew margin 15%
18   Port buffers, north       ECO round 1,     +6.0 / -22.1     not run         0         0         39,227  not       closure.rst
     strip, clock gate         stopped          (0 / -30.4)                                                  measured
     copies, ECO rounds        (out of memory)
19   Run 18 from a fresh       GDS, sign-off    +6.0 / -22.1     +24.8 / +4.6    0         0         40,129  61.3%     closure.rst,
     clone, ``make signoff``   s5               (0 / -30.4)                                                             signoff.rst
     at f285344
19a  Tree trial on run 19's    global route     +6.2 / -15.7     not run         0         not run   39,268  not       closure.rst
     placement: leaves split                    (0 / -39.9)                                                  measured
19b  19a after the dangling    global route     +13.2 / -8.2     not run         0         not run   39,297  not       closure.rst
     buffers are removed                        (0 / -14.2)                                                  measured
19c  19b, tck buffers at       global route     +0.3 / -20.9     not run         0         not run   39,244  not       closure.rst
     their loads' centroid                      (0 / -423)                                                   measured
20   19c from a fresh clone,   GDS, sign-off    +0.3 / -20.9     +14.2 / +0.2    0         0         40,238  61.4%     closure.rst,
     ``make signoff`` at       s6               (0 / -423)                                                             signoff.rst
     4b65ede
21   Run 20, tree stage        ECO round 1,     +5.3 / -16.7     not run         0 (1)     0         39,274  not       closure.rst
     changing only the tck     stopped          (0 / -38.0)                                                  measured
     tree
22   Run 21, ECO setup repair  GDS, sign-off    +5.3 / -16.7     +3.6 / +3.3     0 (1)     0         40,166  61.3%     closure.rst,
     sizing cells only         s7               (0 / -38.0)                                                            signoff.rst
23   Run 22 from a fresh       GDS, sign-off    +5.3 / -16.7     +3.6 / +3.3     0 (1)     0         40,166  61.3%     signoff.rst
     clone, ``make signoff``   s8               (0 / -38.0)
     at 680ec20 and 8476866
24   Run 23 from a fresh       GDS, sign-off    +5.3 / -16.7     +3.6 / +3.3     0 (1)     0         40,166  61.3%     signoff.rst
     clone, ``make signoff``   s9               (0 / -38.0)
     at 00b2cb9, overflow
     counted after repair
25   Release 1.1's flow:       GDS, sign-off    +12.1 / +3.3     +27.2 / +6.8    0 (0)     0         39,993  61.2%     release_1_1.rst,
     ``scan_enable`` timed,    s10              (0 / 0)                                                                signoff.rst
     ring tree delayed, clk
     tree trimmed, ECO fails
     on a miss
26   Run 25 from a fresh       detailed route,  +12.1 / +3.3     not run         0 (0)     not run   39,057  not       this file
     clone at 24ae398          stopped          (0 / 0)                                                      measured
27   Run 25 from a fresh       GDS, sign-off    +12.1 / +3.3     +27.2 / +6.8    0 (0)     0         39,993  61.2%     release_1_1.rst,
     clone, ``make signoff``   s11              (0 / 0)                                                                signoff.rst
     at 6e6907a
28   ECO 1 on run 27's         GDS, sign-off    not run          +27.3 / +6.9    (0)       0         40,023  not       eco1.rst
     database, main checkout   s12 (before                                                                   measured
                               the SLVT swap)
29   ECO 1 from an empty       GDS, sign-off    not run          +27.3 / +6.9    (0)       0         40,023  not       eco1.rst
     ECO folder, ``make``      s13                                                                           measured
     ``eco1`` at 721f9ca
30   Release 1.2 from a fresh  GDS, sign-off    +12.1 / +3.3     +27.3 / +6.9    0 (0)     0         40,023  61.2%     eco1.rst,
     clone, ``make signoff``   s14 and s15      (0 / 0)                                                                signoff.rst
     at 44829a6
31   Release 1.1 and ECO 1 on  GDS of both      +12.1 / +3.3     not run         0 (0)     0                 not       this file
     a new machine, main                        (0 / 0)                                                      measured
     checkout, ``make eco1``
32   ECO 2 on run 31's ECO 1   ECO route,       not run          not run         3 (ECO)   25,235            not       eco2.rst
     database                  stopped                                                     after 3           measured
                                                                                           passes
33   Run 32's patch, whole-    detailed route   not run          not run         487 (GR)  69,645            not       eco2.rst
     block route (trial)                                                                                     measured
34   Run 32's patch, new       global route     not run          not run         0 (GR)    not run           not       eco2.rst
     cells by global           (trial)                                                                       measured
     placement (trial)
35   ECO 2 with new cells by   ECO route        not run          not run         0 (ECO)   0                 not       eco2.rst
     global placement          done                                                                          measured
36   Run 35's patch, cut nets  placement        not run          not run         0 (GR)    not run           not       eco2.rst
     split, compact placement  (trials, then                                                                 measured
     (trials)                  eco_buffer)
37   ECO 2 with split nets     GDS, sign-off    not run          +18.2 / +5.8    0 (ECO)   0                 not       eco2.rst
     and compact placement,    s16                               (ECO rounds)                                measured
     ``make eco2_layout``
38   Run 37's route, repair    GDS, sign-off    not run          +5.0 / +7.5     0 (ECO)   0                 not       eco2.rst
     with slew and start       s17                               (ECO rounds)                                measured
     cells' widths
39   Run 38's buffered         ECO route        not run          not run         0 (ECO)   0                 not       eco2.rst
     database, untouched       (trial)                                                                       measured
     clock wires fixed
40   ECO 2 with the later      ECO repair,      not run          -23.3 / +8.5    0 (ECO)   0                 not       eco2.rst
     mends, proven cuts,       round 3                           (ECO rounds)                                measured
     fixed clock wires         (stalled)
41   Run 40's route, repair    GDS, sign-off    not run          +0.8 / +8.9     0 (ECO)   0                 not       eco2.rst
     of new cells only and     s18                               (ECO rounds)                                measured
     start-cell threshold
     swaps
42   Run 40's patch routed     GDS, sign-off    not run          +1.9 / +8.4     0 (ECO)   0                 not       eco2.rst
     without fixed clock       s19                               (ECO rounds)                                measured
     wires
43   Run 40's patch, clock     ECO repair,      not run          not run         0 (ECO)   0                 not       eco2.rst
     keep-out at the layer's   round 1                                                                       measured
     spacing, tdo inverter     (stopped)
     copy
44   Run 43 with the keep-out  GDS, sign-off    not run          +13.2 / +7.3    0 (ECO)   0         42,807  62.9%     eco2.rst
     at each wire's own        s20                               (ECO rounds)
     spacing
45   Run 44 from a fresh       GDS, sign-off    not run          +13.2 / +7.3    0 (ECO)   0         42,807  62.9%     eco2.rst
     clone of 671e870, ECO 2                                     (ECO rounds)
     folder empty
46   Release 1.3 from a fresh  GDS, sign-off    +12.1 / +3.3     +13.2 / +7.3    0 (ECO)   0         42,807  62.9%     eco2.rst,
     clone, ``make signoff``   s21 to s23       (0 / 0)          (ECO rounds)                                          signoff.rst
     at ec421a7
     and 2ed17ef
===  ========================  ===============  ===============  ==============  ========  ========  ======  ========  ============

Run 18 was the working build of this pass's scripts. Its ECO was stopped by
the kernel's out-of-memory killer, at 21 GB, while the detailed route of run
19 and a trial ECO ran beside it on the 47 GB machine, so it was not run
again. Run 19 is ``make signoff RECORD=--record`` in a fresh clone of
f285344 with an empty build folder and an empty HOME. Its global route gave
run 18's figures exactly. Both of its ECO rounds took the whole-block route
after the incremental route stopped with DRT-1231 (closure.rst), and the
second round met every check. It ran at four threads a stage and twelve for
detailed routing, and took 3 h 43 min (13,406 s) while other runs shared the machine.

Run 31 is ``make eco1`` in the main checkout on a new machine with an empty
build folder, from synthesis through release 1.1's GDS and ECO 1's, at four
threads a stage and twelve for detailed routing. Its global route and the
release 1.1 ECO's round give run 27's figures (the ECO's incremental route
again stopped with DRT-1231 and routed the whole block), and ECO 1's patch
added the same 44 cells to the same chain links as run 29. ECO 1's stages ran
a second time within the run, because the register comparison's list gained
a count of paired registers, and again met every check at SS and FF with
release 1.2's slacks (+27.3 ps of setup, +6.9 ps of hold at FF). Its
databases were not compared byte for byte with run 30's, which this machine
does not hold, and no sign-off ran on them.

Run 32 is ECO 2's first layout, on run 31's ECO 1 database. Runs 33 and 34
are trials by hand on its patched database, a whole-block route and a global
placement of the new cells, and run 35 is ECO 2's layout with that placement
(eco2.rst). Run 36 holds trials by hand on run 35's patched database and the
first run of the buffer stage, and run 37 is ``make eco2_layout`` in the main
checkout with the scripts of 8f8c227 (its repair with the two fixes of
af54a1f), which ran ECO 1's stages again with the new scripts (its final
database byte for byte run 31's) and ECO 2 to its GDS, at four threads a
stage and twelve for detailed routing. Its signed slacks are those of the
ECO's own checks of the last round (setup at SS, hold at FF), and sign-off
s16 on its database failed ``electrical`` and ``frozen`` (eco2.rst). Run 38
is ``make eco2_layout`` again at af54a1f, after the repair rounds changed, which reran
ECO 1's repair (same final database) and ECO 2's repair from run 37's routed
database.

Runs 39 to 45 are ECO 2's later layouts and trials, each recorded in eco2.rst.
Run 46 is ``make signoff RECORD=--record`` in a fresh clone of ec421a7 with an
empty build folder and an empty HOME, at four threads a stage and twelve for
the routes. It is the build of release 1.3. It built release 1.1, whose final
database is byte for byte run 31's, signed it off (s21) and ran its own
checks, then made ECO 1, whose final database is byte for byte the one that
ECO 2 started from in runs 44 and 45, signed it off (s22) and ran its checks,
then made ECO 2, whose patched synthesis, patched, buffered, routed, repaired
and final databases are byte for byte runs 44 and 45's, signed it off (s23)
and ran its checks. Its global route gave run 30's figures, and its release
1.1 ECO again stopped with DRT-1231 and routed the whole block. It took 5 h 7
min (18,416 s). One bad-input case of ECO 1's checks failed on an expected
message that was out of date. The clone was then moved to 2ed17ef, which
corrects that case alone, and ``make eco_patch_cases`` passed there with every
stage up to date (eco2.rst). ``signoff run --release``, run beside it in the
same clone, passed on all three final databases.

Runs 19a to 19c are trials of the tree stage on run 19's placed database,
through global route only, at four threads; closure.rst compares their clock
slew. The tree stage of 19c is that of run 20.

Run 20 is ``make signoff RECORD=--record`` in a fresh clone of 4b65ede with an
empty build folder and an empty HOME. Its global route gave trial 19c's
figures exactly, its ECO met every mode in one round (after the same
DRT-1231 fallback to the whole-block route), and it took 2 h 38 min (9,509 s)
at four threads a stage and twelve for detailed routing.

Run 21 is ``make signoff`` in a fresh clone of f542435 into whose build folder
run 20's databases and stamps were copied. Every stage through placement and
repair has the same inputs at both commits, so those stages were kept, and
the run started at the tree stage. Its ECO stopped in the setup repair of
round 1 with GRT-0703 (closure.rst).

Run 22 is ``make signoff RECORD=--record`` in the same clone, at 0c9ddeb with
signoff/pending emptied (the content of d98c3fd). Every stage through the
extraction of the routed database had the same inputs as in run 21 and was
kept, so it ran the ECO, the final stage, the GDS, the whole sign-off and
the project's own checks. Its ECO met every mode in one round, and its
incremental route finished clean, so the whole-block route did not run.

Overflow is counted in gcells after the first global route and, in
brackets, after the repairs that follow it. Until run 24 the flow counted
the repairs' overflow from the file that it named at ``global_route
-end_incremental``, which the router ignores: it writes every report of a
session to the file of the session's first route. So runs 21 to 23 printed
0 where one gcell was left one track over its capacity (capacity 16, usage
17, on the horizontal layers at x 81.5 um, y 88.9 um), as their
congestion.rpt shows. Runs 19 and 20 left no such report. Detailed routing
cleared the gcell in every run. From 586895f the stage keeps each report
under its own name, and on run 23's tree database it counted 0, 1 and 1
gcells, with a global route database byte for byte equal to run 23's.

Run 23 is ``make signoff RECORD=--record`` in a fresh clone with an empty
build folder and an empty HOME. It was cloned at 680ec20, whose flow
differs from run 22's in comments and in a proc that the tree stage's three
cell copies now share. Run on run 22's placed database, that tree stage
wrote a database byte for byte equal to run 22's. While detailed routing
ran, the clone was moved to 8476866, which changes only a comment in
flow/eco.tcl, so the ECO and the stages after it ran at 8476866 and every
stage before had the same inputs at both commits. Every figure of sign-off
s8 and of the project's own checks equals that of run 22 and s7. It took
1 h 53 min (6,794 s) at four threads a stage and twelve for detailed
routing. The layout picture of its global route showed the gcell described
above, which its log had counted as 0.

Run 24 is ``make signoff RECORD=--record`` in a fresh clone of 00b2cb9 with
an empty build folder and an empty HOME, from synthesis to the project's own
checks in one command. Its global route counted 0, 1 and 1 gcells of
overflow after the route and its two repairs, where run 23's log had read 0
for each. Every figure of sign-off s9 and of the project's own checks equals
that of runs 22 and 23, and ``signoff run --release`` passed on its
database. It took 1 h 41 min (6,091 s) at four threads a stage and twelve
for detailed routing. It is the build of release 1.0.

Run 25 is the working build of release 1.1's flow in the main checkout,
from synthesis results copied from run 24, whose inputs are unchanged. Its
tree stage was run three times (runs/release_1_1.rst) before the version of
3c13c8d, which a later rerun on the same placed database reproduced byte
for byte after a proc was merged. Its global route counted no overflow after
the route or either repair, and its layout picture shows none. Its ECO's
incremental route stopped with DRT-1231, the whole-block route left 0
violations, and one round met every mode at SS and FF. Sign-off s10 on it
failed only ``crossings``, on the chain that now ends on the ring reset
synchronizer's last stage, and ``record`` (signoff.rst).

Run 26 was ``make signoff RECORD=--record`` in a fresh clone of 24ae398. Its
tree stage wrote a database byte for byte equal to run 25's. It was stopped
in detailed routing once s10 had shown the ``crossings`` miss, whose fix is
in signoff/bogor_mds.toml, so that the release build would carry it.

Run 27 is ``make signoff RECORD=--record`` in a fresh clone of 6e6907a with
an empty build folder and an empty HOME, from synthesis to the project's own
checks in one command, at four threads a stage and twelve for detailed
routing. It is the build of release 1.1. Its final database is byte for
byte run 25's (the GDS differs only in its time stamp), and every figure of
sign-off s11 and of the project's own checks equals that of run 25 and s10.
``signoff run --release`` passed on it. It took 2 h 1 min (7,245 s), while
run 25's own checks and a CI trial of 6e6907a shared the machine for about
40 minutes of it.

Run 28 is ECO 1's working run in the main checkout, on run 27's final
database. Its first route left the 44 new nets without wires, which
sign-off's ``parasitics`` check found, and the run was routed again after the
fix (eco1.rst). Sign-off s12 on its database, before the hit registers'
SLVT swap, failed only ``record``, which had no row for the ECO yet. Run 29
is ``make eco1`` in a fresh clone whose build folder held a copy of run 27's
release results and nothing of the ECO, from the patched copy's synthesis to
the GDS, followed by ``make eco_signoff RECORD=--record`` (sign-off s13,
``SIGNOFF PASS``, 29 passed), ``make eco_checks`` and ``signoff run
--release``. Its patched synthesis, edits and patched database are byte for
byte run 28's. Its ECO stages took 24 minutes at four threads a stage and
twelve for the route, of which the route took 16.

Run 30 is ``make signoff RECORD=--record`` in a fresh clone of 44829a6 with
an empty build folder and an empty HOME, from synthesis to the ECO's own
checks in one command, at four threads a stage and twelve for detailed
routing. It is the build of release 1.2. It built release 1.1, whose final
database is byte for byte run 27's, signed it off (s14) and ran its own
checks, then built the ECO, whose patched synthesis, patched database and
final database are byte for byte run 29's, signed it off (s15) and ran the
ECO's checks. Each GDS differs from its earlier copy only in its time stamp,
and ``make block_image eco_image`` redrew both pictures byte for byte. Its
global route gave run 27's figures, and its release 1.1 ECO again stopped
with DRT-1231 and routed the whole block. ``signoff run --release`` passed on
both final databases. It took 2 h 47 min (9,997 s), with two
scratch simulations beside it for a few minutes before its detailed route.

Not run
-------

Runs 1 to 12 built no clock tree and routed only globally, so the first
table has no hold or DRC figures.

