ECO 2: five faults of release 1.2
=================================

ECO 2 mends five faults of release 1.2 as a change on ECO 1's routed
database. The RTL, testbench and reference-model change is
eco/fault_fixes.patch, which ``make ECO=eco2 eco_source`` applies after
eco/min_confidence.patch to a copy in build/eco2/src. Release 1.1's sources
stay as they are, and ``make`` still builds release 1.1 and ECO 1 from them.
Figures through the macros, the power and the IR drop rest on the macros'
typical-only views and are estimates.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Fault of release 1.2
     - Cause
     - Mend and its test
   * - ``trst_n`` alone after a BIST run could close every functional port
     - ``trst_n`` cleared ``start_toggle`` at the TAP, an edge after an odd
       number of starts, while the BIST reset reached ``clk`` through its own
       synchronizer with a free skew
     - The TAP raises ``start_request`` for one ``tck`` period and mbist
       starts on its rising edge only, so ``trst_n`` makes no start.
       tb/tap_skew.sh forces the BIST reset 1 and 2 edges late
   * - Update-DR and Update-IR acted half a ``tck`` period late
     - The registers loaded on the rising edge that leaves the update state
     - ``instruction``, ``start_request`` and ``start_pending`` load on the
       falling edge. ``+update_edge`` on the bist run
   * - A core reset during a capture retook the snapshot while the ring
       loaded it
     - The reset dropped ``acknowledge``, and ``clk`` took the snapshot again
       on its first edge out of reset
     - In reset ``acknowledge`` only follows the request down.
       ``+capture_reset`` on the ring run
   * - A younger queued training counted its wait only as the oldest
     - One wait counter served only the head
     - A wait counter for each entry, and forced cycles for the entry that
       will be the oldest. ``+training_wait``
   * - A retraining wrote back the value its load had read
     - The verify lane carried the value that the load had read, and the
       queue wrote it blind
     - The retraining lowers the entry only while it still makes the failed
       prediction, by a read before the write. ``+stale_retraining``

Each new case fails on release 1.2's sources and passes on the patched
ones.

Two more causes were found in the patch itself, after run 38, and are mended
in the same patch and layout:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Fault of the patch
     - Cause
     - Mend and its test
   * - A retraining of another tag or distance discarded the queued
       retrainings of its entry
     - A queue entry of retrainings kept one tag and distance, and a
       retraining with another replaced them, but loads replay in the order
       in which they forward, not in the order of their predictions
     - A retraining joins only queued retrainings of its own tag and
       distance, or a queued value, and otherwise takes an entry of its own.
       ``+mixed_retraining`` (eleven orders and timings of two replays)
   * - ``clk`` could copy the ring's configuration while a ring reset
       cleared it
     - ``clk`` copies the configuration on every edge on which it sees the
       request, and the ring reset cleared it on one ``ring_clk`` edge while
       the old request was still in the synchronizer
     - The ring reset leaves the configuration and the operation as they
       are, and the defaults are loaded as the ring raises its own update.
       tb/ring_crossing.sh watches every ``clk`` edge that sees the request
       in 352 reset phases

The design review of these two mends (doc/design_review.rst, rows V5 to V8)
found that a retraining that joins a dropped one in the same cycle was lost
without being counted, and the same patch counts it now (the training run
sends both lanes' retrainings of one entry into a full queue, and node 6
must count each). On the sources before these mends the
new cases printed::

    ERROR cycle 31910: mixed retraining: A and B in one cycle, A on lane 0: A replayed on lane 0 in cycle 30918 and B on lane 1 in cycle 30918, and a load under min_confidence 3 is held, so A's retraining was lost
    [1088090.0 ns] 352 cases, clk saw a request cut by the ring reset in 240 of them, 232 violation(s), 0 other error(s)
    ERROR cycle 12141: ring node 6 (retrainings dropped) 64, bench sent 127 retrainings into a full training queue On release 1.2 the bench and tb/tap_skew.sh printed, for example::

    ERROR cycle 40599: the readies fell 21 rising clk edges after the falling tck edge in Update-DR, expected at most 6
    ERROR cycle 101404: capture_reset: core in reset from clk edge 4 after the request, which clk took on edge 3, counters 0 0 0 0, expected 68 3 6 13
    ERROR cycle 10818: train_wait 8: training 1 of cycle 10800 not written by cycle 10814, its load accepted in cycle 10814 is released
    ERROR 6667.6 ns: lag 1: dispatch_ready 0 store_ready 00 train_ready 0, a ready low in 1997 of 2000 cycles after trst_n

``+cancel_regrant`` (review run) and ``+rewritten_store`` (wrap run) were
added for mutants that the first draw left alive in release logic. They
pass on release 1.2 too.

Changed registers
-----------------

``make ECO=eco2 eco_registers`` compares ECO 1's synthesized netlist with
the patched one, register by register, as for ECO 1. The patched synthesis
named two groups of unchanged registers otherwise: the 336 flops of
``u_queue_bank_1.slot_lq_index``, which it named by a [12][28] view of the
bits where ECO 1's synthesis used [3][112], and three registers that
synthesis merges with an equivalent twin and names after either
(``u_mbist.bist_mode`` and ``running``, and two BIST collar flops). The
comparison now pairs such names by flat bit index, or by type, clock and
neighbours, and proves each pairing like a named one, so a wrong pairing
shows as changed registers and never as a false match
(``make eco_registers_cases`` shows both). It took 30 s::

    count: 299 registers (16 added, 14 removed, 269 changed), 6927 proven unchanged, 311 paired by another name, 4 other cells or ports changed

========  ====================================================  ========  ============================
Kind      Registers                                             Clock     Why
========  ====================================================  ========  ============================
added     ``u_predictor.u_training_queue.wait_count[15:4]``,    ``clk``   A wait counter for each entry
          ``force_free``
added     ``u_predictor.fetch_valid``, ``fetch_copy``           ``clk``   The read before a retraining
added     ``u_tap.start_request``                               ``tck``   The start request level,
                                                                          falling edge
removed   ``u_forward_lane_k.s4_payload[36:35]``,               ``clk``   The lane entry's confidence,
          ``lane_entry[33:32]``,                                          which nothing reads now
          ``u_verify_lane_k.retrain_entry[33:32]``
removed   ``u_predictor.u_training_queue.forced``               ``clk``   Replaced by ``force_free``
removed   ``u_tap.start_toggle``                                ``tck``   Replaced by ``start_request``
changed   143 in ``u_mbist``                                    ``clk``   They read ``start``
changed   115 in ``u_predictor``                                ``clk``   The training queue
changed   9 in ``u_register_ring``                              ``clk``   ``acknowledge`` and the
                                                                          configuration copy
changed   ``u_tap.instruction[3:0]``, ``start_pending``         ``tck``   Clock pin: falling edge
changed   the address, enable and write-enable pins of the      ``clk``   The read before a retraining
          four predictor banks
========  ====================================================  ========  ============================

Cone copy
---------

``eco/cone_patch.py`` copies the cone of every changed register and macro
pin into ECO 1's final database down to nets that the database already
holds, as in ECO 1. It now also rebuilds changed macro inputs, moves the
clock pin of a TAP flop to the database's inverted ``tck`` net, adds a new
TAP flop as synthesis mapped it (it is not scanned), reads an input port
behind its port buffer, and removes each removed register from its chain.
On the synthesized netlist it estimates 2,555 added cells. On the routed
database it added 2,563 (2,433 copied gates, 113 inverters, 1 tie cell, 16
registers) with 2,281 cuts, and swept 985 gates that drive nothing after
the change. ``start`` feeds the next state of most of the sequencer, so
every gate between it and the 143 sequencer flops is copied, which is about
a third of the added cells.

Scan
----

The 13 removed scan flops (the lane flops and ``forced``) sat in chains 4,
6 and 7. Each leaves its chain
with the hold buffers that carried its output, and the next element's scan
input takes its link. A new ``clk`` flop joins a chain of the shortest
length at the nearest link of its clock, so the chains that lost flops fill
up first::

    ECO: chain lengths before 440 441 442 441 435 440 440 435 441 441 441 440 441 441 441 440
    ECO: chain lengths after 440 441 442 441 441 441 441 441 441 441 441 441 441 441 441 440

The training queue stands in the north-west, so the flops that chains 4
and 7 need join them far from their own cells: the three longest detours
are 90.2, 116.9 and 146.8 um. Shift runs at 10 ns, so the detours cost no
setup, and their hold is checked like any other path.

Route (run 32)
--------------

Run 32 is ``make ECO=eco2 eco_layout`` in the main checkout, on ECO 1's
final database as run 31 rebuilt it. Synthesis, the register comparison, the
estimate and the patch ran as above, and the patch left the new cells
placed, 8.8 um from the mean of their pins at the median and 22.5 um at
most. The route then took the 3,571 touched nets with their pins, 2,563 of
them new and without a wire, in one incremental global route and one
detailed route, as ECO 1 does::

    flow: ECO global route overflow in 3 gcells
    [INFO DRT-0199]   Number of violations = 71194.
    [INFO DRT-0199]   Number of violations = 30561.
    [INFO DRT-0199]   Number of violations = 25235.

The first pass left 71,194 violations (shorts and spacing on M2 to M7, the
most on M2 to M4), and each optimization pass took about 8 minutes on 12
threads and removed less than the one before. The route was stopped after
54 minutes, as not converging, and no later stage ran.

ECO 1 copied 44 cells. ECO 2 copies 2,563, whose new nets need 154.8 mm of
global route (run 33), against 402 mm of wire in the whole block before the
ECO. The copied gates stand next to the registers that they feed, and their
2,840 inputs from the database's nets reach drivers 12 um away at the median
and 47.5 um at the 90th percentile. The cone copy picks a cut net by its
value and not by its place, so an input may come from a distant copy of a
signal. The incremental route keeps every wire of the untouched nets, so the
new wires must pass between them, over cells that stand under full tracks.

Trial of a whole-block route (run 33)
-------------------------------------

Run 33 asks whether the incremental mode is the cause. It took run 32's
patched database, routed the 2,563 new nets globally against the existing
wires, destroyed every signal and clock wire and routed the whole block in
detail, as release 1.1's own ECO stage does after DRT-1231. It was a trial by
hand (a scratch script, not in the repository), at 12 threads::

    Total        1346626        220787           16.40%             8 /  5 / 487
    [INFO GRT-0018] Total wirelength: 154768 um
    [INFO GRT-0014] Routed nets: 2563
    [INFO DRT-0199]   Number of violations = 69645.

The first pass of the whole-block route left 69,645 violations, where
release 1.1's own whole-block route in run 31 left 18,107 and then reached 0.
The trial was stopped after its first optimization pass, 28 minutes in, at
about 60,000. The whole-block route is therefore no way out. The global
route alone finds 487 gcells over capacity (218 on M6, 125 on M4, 85 on M2),
and 429 of the 450 that its report lists lie between x = 60 and 80 um, over
the whole height of the core. 1,065 of the 2,547 copied gates stand in that
band (median x 71.3 um), between the sequencer's registers in the west band
(median x 45.6 um) and the training queue (median x 79.7 um), because each
copied gate is placed at the mean of its pins.

Placement by global placement (run 34)
--------------------------------------

Run 34 is a second trial by hand on run 32's patched database. It locked
every start cell, released the 2,563 new cells, placed them by OpenROAD's
global placement (``-incremental -routability_driven``, target density
0.7), legalized them and routed their nets globally against the existing
wires::

    [INFO GRT-0018] Total wirelength: 54112 um
    Total        1346639          81690            6.07%             0 /  0 /  0

==============================  ================  ================
Figure                          Placed at means   Global placement
                                (runs 32, 33)     (run 34)
==============================  ================  ================
Global route of the new nets    154.8 mm          54.1 mm
Gcells over capacity            487               0
New cells in x = 60 to 80 um    1,065             231
==============================  ================  ================

The patch script then placed ECO 2's new cells this way, with every start
cell locked, before the scan stitch and the legalization, and run 36 changed
the mode of the placement. ECO 1 keeps the mean of the pins, which its 44
cells were released with. The copied gates of the training queue (2,046 of
the 2,563, against 279 for the BIST sequencer) are most of the patch, so a
leaner cone copy would help less than the placement.

Route with the new placement (run 35)
-------------------------------------

Run 35 is ``make ECO=eco2 eco_layout`` with the global placement of the new
cells. Its patch gave the same cells and chain lengths of 440 to 442 flops,
its incremental global route found no gcell over capacity, and the first
pass of its detailed route left 51,462 violations, against 71,194 in run
32::

    flow: ECO global route overflow in 0 gcells
    [INFO DRT-0199]   Number of violations = 51462.

Shorts on M2 to M4 were most of them, spread over the core, where the new
cells stand under wires of untouched nets that the incremental route keeps.
Unlike run 32, the first optimization pass removed most of them::

    [INFO DRT-0199]   Number of violations = 8208.
    flow: ECO route stopped: DRT-1231
    eco: the router named 1 pins without access:
        u_queue_bank_1.slot_lq_index\[0\]\[42\]$_DFFE_PP_/SI

In its second pass the router stopped on the scan input of a flop whose
chain link the patch had moved, with no access point left beside the new
cells. eco/route.sh then started again with that pin's net destroyed as
well. The second attempt's passes left 8,220, 6,339 and 1,969 violations,
at 4 to 8 minutes a pass, then 218 after the seventh and 130 after the
ninth, and the route ended clean after 57 minutes::

    flow: ECO route left 0 violations

Each attempt repeats the whole route, so a pin that stops the router costs
about 25 minutes. A route that clears the wires around every moved chain link
before it starts would avoid that.

Timing of the routed patch (run 35)
-----------------------------------

.. image:: eco2_routed.png
   :alt: Block after ECO 2's route, by unit, with the 2,563 cells that the patch added ringed in red over almost the whole core.

``make eco2_route_image`` draws the routed patch of run 35 before its repair,
with the new cells ringed in red. Global placement, with free sites all over
the core and a target density of 0.7, spread the copied gates over almost
the whole core, far from the training queue and the sequencer whose
registers they feed.

The first check of the repair stage, on the extracted route, misses by far
in every mode but ``shift``::

    flow: check func SS setup -3091.7 ps (260 failing), hold -20.3 ps (1 failing)
    flow: check func FF setup -917.1 ps (156 failing), hold -19.6 ps (4 failing)
    flow: check shift SS setup 347.3 ps (0 failing), hold -20.3 ps (1 failing)

Every failing setup endpoint is in the predictor, most of them the training
queue's entry and head registers, from ``entry_valid[0]`` and
``entry_valid[2]``. On the worst path an ``INVx1`` of the database takes
754 ps and a copied ``NAND2x1`` 642 ps, because the cone copy hangs its new
gates on nets that small cells already drive: its 2,843 connections to cut
nets put 10 or more new loads on 47 nets and up to 111 on one, and the
spread placement makes those nets long. The ECO's repair only sizes cells
and swaps thresholds (README), so it can't buffer those nets, and a miss of
3 ns is far beyond sizing. Before the next route the cone copy must take a
new driver (a buffer or its own copy of the gate) for a cut net that would
gain more than a few loads, and the placement must keep the new cells near
their loads (a region around each unit, or a higher target density). Run 35's repair rounds were stopped, and no stage after them ran on its
database.

Split nets and a compact placement (run 36)
-------------------------------------------

Run 36 holds trials by hand (a scratch script, not in the repository) on
run 35's patched database, each through placement, with the slack read from
the placement estimate and the flow SDC at SS, then one run of the new
buffer stage. Each trial gave every new load of a start net a buffer of its
own beside the driver, so that the start loads keep their timing and the
new loads hang on a net that repair may change, and then ran
``repair_design`` and ``repair_timing`` on the nets that new cells drive,
with every start cell and every other net kept.

Splitting only nets that gain four or more new loads failed:
``repair_timing`` stopped on a copied gate whose input still sat on a kept
start net (ODB-0372, a pin swap). Every cut net is therefore split, 873 nets
with 2,842 new loads, 535 of them with a single new load.

The placement was the larger cause. Two trials at target densities of 0.85
and 0.95 gave results equal to the last digit, and the placer's log showed
why::

    [INFO GPL-0019] Utilization:                     6.679 %
    [INFO GPL-0023] Placement target density:       0.0768

In incremental mode the placer sets its target from the new cells' area
alone (278 um2 over the 4,162 um2 that the start cells leave free) and
ignores ``-density``, so it spread the new cells evenly over every free
site. The mean distance of a new cell from the mean of its pins was 59.1 um
in run 35. The same placement without ``-incremental``, with the start
cells locked, honours the target of 0.9, and the new cells stand among the
registers that they feed.

=====================================  ==================  ==================
Flow SDC at SS, placement estimate     Run 35 placement,   Target 0.9, not
                                       every net split     incremental
=====================================  ==================  ==================
Placed, before repair                  -749.7 ps           -125.7 ps
After ``repair_design``                -481.1 ps           -119.0 ps
After ``repair_timing``                -259.0 ps           -49.2 ps
Cells added by the repairs             209                 12
Global route, gcells over capacity     not run             0
=====================================  ==================  ==================

With the compact placement, every failing endpoint left is a clock gate's
test enable, timed from ``scan_enable`` at 444 ps in the flow SDC, which
only ``shift`` times in sign-off (at 10 ns). The patch now places ECO 2's new
cells without the incremental mode at a target density of 0.9
(``ECO_PLACE`` in eco/eco.mk), and a new stage, ``eco_buffer``
(eco/buffer.tcl), splits the cut nets and repairs the new logic before the
route. Its run on the patched database gave::

    flow: ECO split 2842 new loads off 873 start nets
    flow: ECO placed, slow setup -127.0 ps (TNS -1393.0), hold -35.4 ps (TNS -35.4)
    flow: ECO buffered, slow setup -49.2 ps (TNS -505.6), hold -35.4 ps (TNS -35.4)
    flow: ECO 3449 new cells

With ``scan_enable`` held low, the worst ``clk`` endpoint is
``u_predictor.u_training_queue.entry_value[51]`` at +24.0 ps, and the worst
hold is -35.4 ps between two ``s4_payload`` flops of forward lane 0, on a
path through copied gates, which the repair rounds after the route may
buffer.

Layout of ECO 2 (run 37)
------------------------

Run 37 is ``make eco2_layout`` in the main checkout with the scripts of
8f8c227, and for its repair stage also the router and scan-link fixes
that af54a1f commits. It first ran ECO 1's stages again, because their scripts had changed:
ECO 1's edits, cell lists and final database came out byte for byte equal
to run 31's, and its one timing round met every mode with the same slacks
(+27.3 ps of setup at SS, +6.9 ps of hold at FF). ECO 2's patch then placed
its 2,563 cells 17.4 um from the mean of their pins at the median (19.7 um
on average, against 59.1 um in run 35), and ``eco_buffer`` gave the figures
of run 36.

The route took the 4,461 nets of the new cells and the touched start nets,
3,449 of them without a wire, in one attempt. Its first pass left 9,683
violations (run 35: 51,462) and its 22nd none, after 46 minutes on 12
threads::

    flow: ECO global route overflow in 0 gcells
    [INFO DRT-0199]   Number of violations = 9683.
    flow: ECO route left 0 violations

The repair stage then ran three rounds:

=====  =====================  =====================  ===============================
Round  Setup at SS, ``func``  Hold at FF             Repair, then route
=====  =====================  =====================  ===============================
1      -92.3 ps (13 failing)  -14.7 ps (3 failing)   64 cells (8 hold buffers), 166
                                                     nets, 30 minutes
2      -10.8 ps (1 failing)   +5.6 ps                16 cells sized, 49 nets,
                                                     21 minutes
3      +18.2 ps               +5.8 ps                met in every mode at SS and FF
=====  =====================  =====================  ===============================

Two faults of the repair showed on the way. Its first cell swap crashed
OpenROAD in the global router's database callback
(``grt::GRouteDbCbk::instItermsDirty``), as it had in run 35, because no
incremental global route was open. The repair now opens one around its
moves, as the release's own ECO stage does. The hold miss was a scan link
that the patch had made: with ``s4_payload[36:35]`` taken out of forward
lane 0's chain, ``s4_payload[12]`` reaches the scan input of
``s4_payload[30]`` directly, whose clock arrives 34 ps later at FF. That
start net was kept from repair, so the repair now lets hold cells go on the
touched nets that end on a scan input (207 in round 1). The worst setup
path left after round 1 runs from ``request_index[4]`` of the training
queue, whose clock arrives 294.1 ps after the edge, to ``entry_value[76]``,
at 214.4 ps, through 16 levels of logic, 15 of them added by the ECO.

The ECO added 3,457 cells: 2,563 from the cone copy, 873 split buffers, 13
from the repair before the route and 8 hold buffers. It removed 1,011: 985
gates, 14 registers and 12 scan chain buffers.

Sign-off of run 37 (s16)
------------------------

``make eco2_signoff RECORD=--record`` on run 37's database took 22 minutes
and failed five checks::

    SIGNOFF FAIL bogor_mds_eco2 (not signed off): 24 passed; failed: equiv, rtl, frozen, electrical, goals

``slack`` passed in every mode (setup +18.2 ps, hold +5.8 ps), and so did
``bench``, ``gatesim``, ``coverage``, ``mutants``, ``drc``, ``lvs``, ``ir``,
``crossings`` and ``routing``.

==============  =================================================================
Check           What failed
==============  =================================================================
electrical      43 pins over the 320 ps slew limit at SS (worst 429.8 ps at
                ``eco2_cell_1472/A``) and 11 at TT, all on nets of new cells.
                The ECO's rounds timed setup and hold only
frozen          start cell ``_44540_`` moved one site (71.28 to 71.226 um), after
                the repair sized it to a wider cell
goals           the same move (``cells_moved`` 1), mean ``clk`` arrival at SS
                247.9 ps (at most 247.1), port register skew 49.3 ps (at most
                36.2)
equiv           189 of 7,212 registers differ from the patched synthesized
                netlist, and 114 of the final netlist have no partner: the
                ``slot_lq_index`` flops of queue bank 1, which the patched
                synthesis names otherwise than release 1.1's, the lane grant
                index that they feed, and ``entry_value[51]`` and ``[77]`` of
                the training queue, which the names do not explain
rtl             3,717 of 7,030 registers, 4 outputs (``dispatch_status_*``) and
                110 macro inputs differ from the patched RTL, with 1,473 RTL
                registers unpaired, most of them in the queue banks
                (``slot_sq_tag``, ``slot_lq_index``, ``grant_slot``,
                ``free_slot``)
==============  =================================================================

The queue banks are not changed by the patch, and ECO 1's database, whose
queue-bank registers have the same names, passed ``rtl`` in s15, so the
pairing of unchanged registers is the first thing to trace. The two
training queue registers that ``equiv`` finds different are another matter:
the cone copy cuts each copied cone at a database net that matches on 6,144
random vectors, which is not a proof, so a cut on a net that differs only in
rare states would give exactly such a miss. Proving each cut before it is
used is the next step. The causes of the ``rtl`` and ``equiv`` misses were
not found in this pass.

The arrival goal misses from the root of the ``clk`` tree. A scratch timing
of ECO 1's and run 37's final databases in the flow's own SDC (not sign-off's)
put 7,191 ``clk`` register pins later by 5.5 ps at the median (5.8 ps on
average, up to 31.0 ps), and the first net of the tree already differs::

    ECO 1:   1    7.6   64.0   30.9   30.9 ^ clk (in)
    ECO 1:   4   17.8   31.4   45.7   76.5 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    run 37:  1    8.6   71.7   34.6   34.6 ^ clk (in)
    run 37:  4   17.6   31.6   47.3   81.8 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)

The ``clk`` input net has the same single load in both databases and is not
among the ECO's touched nets, so its wire was changed by the detailed route,
whose repair passes rip up and route again any net in a window with a
violation. With 9,683 violations after the first pass spread over the core,
that reached the clock trees' wires too. The port register skew is likely
the same cause, which was not checked. A route that can't change the clock
wires is the next step. Every miss stands in signoff/pending with its
figure.

Repair with slew and widths (run 38)
------------------------------------

Run 38 is ``make eco2_layout`` at af54a1f, after two changes to the repair
rounds, which
answer the ``electrical`` and ``frozen`` misses: the repair runs
``repair_design`` (slew margin 20%) on nets that new cells drive before its
setup repair, and gives every start cell that it sized to another width its
own master back, so that only threshold swaps remain on start cells. A new
check, eco/slew_check.tcl, makes a round with pins over the limit a miss,
and the rounds go up to four. It counted 68 pins over the limit on run 37's
routed database before repair, where the old rounds had seen nothing wrong.
ECO 1's stages ran again first and gave the same final database, with 0
pins over the slew limit. Run 38 started from run 37's routed database,
since no stage before the repair had changed:

=====  =====================  ===========  ==========  ==================================
Round  Setup at SS, ``func``  Hold at FF   Slew over   Repair, then route
=====  =====================  ===========  ==========  ==================================
1      -92.3 ps (13 failing)  -14.7 ps     68 pins     31 buffers, 9 hold buffers, 49
                                                       cells sized, 2 start cells back to
                                                       their width; 186 nets, 32 minutes
2      -40.5 ps (3 failing)   +7.4 ps      0           30 cells sized, 2 start cells back
                                                       to their width; 79 nets, 31 minutes
3      +5.0 ps                +7.5 ps      0           met in every mode at SS and FF
=====  =====================  ===========  ==========  ==================================

The slew repair cleared every pin, but setup came out 13.2 ps worse than
run 37's last round. The worst path again runs from ``request_index[5]``
(clock at 293.7 ps) to ``entry_value[76]`` (214.2 ps), now through a start
``INVx1`` that drives 17 loads, which the repair sized up in each round and
then had to give back its width. The ECO added 3,489 cells.

Sign-off s17 (``make eco2_signoff RECORD=--record`` on run 38's database,
22 minutes) passed 26 checks, ``electrical`` and ``frozen`` among them,
and failed ``goals`` (mean ``clk`` arrival at SS 247.7 ps against at most
247.1 ps, port register skew 49.6 ps against at most 36.2 ps), with
``equiv`` and ``rtl`` open as in s16::

    SIGNOFF FAIL bogor_mds_eco2 (not signed off): 26 passed; failed: goals; open: equiv, rtl

Proof of the cuts and of the patched database
---------------------------------------------

The ``equiv`` miss of s16 and s17 on ``entry_value[51]`` and ``[77]`` was a
wrong cut. Two project scripts show it. eco/synth_names.py gives the patched
synthesis the release's names of the 311 registers that the register
comparison pairs by flat bit index, and with that netlist as ``files.synth``
a scratch ``signoff run --only equiv`` on run 38's database (76 s) left only
those two::

    FAIL  equiv        5 of 6 items passed, 76 s
            fail registers: 2 of 7212 registers' next states differ from the synthesised netlist: u_predictor.u_training_queue.entry_value[51], u_predictor.u_training_queue.entry_value[77]

The register comparison itself, run between the patched synthesis and run
38's final netlist, found the same two registers with a changed data input,
beside scan and clock pins that differ by design. The patch stage now proves
its work in two steps, both with the comparison's miter (ABC ``&fraig``, then
``dsat`` on each point left):

* eco/prove_cuts.sh proves every cut of the cone copy against the patched
  synthesis, forbids the nets whose cut differs and copies again, for up to
  six rounds.
* A new stage, ``eco_verify``, compares the patched database's netlist with
  the patched synthesis register by register before anything is routed, and
  fails on any difference beyond scan and the clock tree.

On the final patch the first round found 14 of 850 cuts wrong, the second 1
of 838 and the third none, with 15 nets forbidden and 3,167 cells added
(3,133 in the first round). Without the proof, the same patch copied into ECO
1's database differed from the patched synthesis in 79 training queue
registers (a scratch run of the patch stage), because the new key compares
are rarely true on random vectors. ECO 1's 64 cuts all prove in the first
round, so its edits are the same as before, and both ECOs pass
``eco_verify``::

    cut proof: every cut proven in round 3, 15 nets forbidden
    verify: 7098 rows read, 0 differences beyond scan and the clock tree
    VERIFY PASS

The new synthesis reshaped ``u_queue_bank_1.slot_sq_tag`` as well, and the
cone copy, which renamed paired registers one at a time, lost registers
whose names traded places and stopped. It renames all pairs at once now.

Clock wires kept in the route (run 39)
--------------------------------------

A comparison of the wires of every clock net in ECO 1's and run 38's final
databases found 136 changed, of which 119 were not among the nets that the
ECO routed, the ``clk`` input net among them. The detailed router keeps a
net whose wire is FIXED, so eco/buffer.tcl now writes the wire of every
clock net that ECO 2 does not route again as FIXED, after checking that the
wire encodes back to its own codes. Run 39 was a trial route of run 38's
buffered database with the fixed wires (a scratch run of eco/route.sh at 10
threads)::

    flow: ECO global route overflow in 0 gcells
    [INFO DRT-0199]   Number of violations = 9565.
    flow: ECO route left 0 violations

It needed 11 passes and 52 minutes (run 37: 22 passes, 46 minutes at 12
threads). All 629 fixed wires came out unchanged, and the 18 clock nets whose
wires changed were the 17 that the patch touches and one that the router
named. Runs 40 and 41 routed with the fixed wires, and sign-off s18 then
found that the router had laid four new wires over fixed ones without
counting a violation, and that ``clk`` arrival and port register skew had
moved as much as before (below). The fixed wires were taken out of the flow
again after s18.

Layout with the later mends (run 40)
------------------------------------

Run 40 is ``make eco2_layout`` at b30e5db. ECO 1's stages ran again with the
new scripts, proved their 64 cuts in one round, passed ``eco_verify`` and
left ECO 1's database as it was. ECO 2's patch proved its cuts in three
rounds and added 3,167 cells, 15 of them registers, with chains of 440 to
442 flops. ``eco_buffer`` split 3,133 new loads off 928 start nets, repaired
the new logic to -49.2 ps at SS in the flow's SDC (every failing endpoint
behind ``scan_enable``, as in run 36) and fixed the wires of 628 clock nets.
The route took 5,198 nets, 4,136 of them without a wire, and ended clean
after 7 passes in 29 minutes on 12 threads::

    flow: ECO global route overflow in 0 gcells
    [INFO DRT-0199]   Number of violations = 8982.
    flow: ECO route left 0 violations

The repair rounds then stalled:

=====  ======================  ===========  ==========  ==================================
Round  Setup at SS, ``func``   Hold at FF   Slew over   Repair, then route
=====  ======================  ===========  ==========  ==================================
1      -106.7 ps (73 failing)  -17.9 ps     18 pins     sized, buffered and hold cells
2      -22.7 ps (4 failing)    +8.4 ps      0           sized, then the start cells' widths
                                                        given back
3      -23.3 ps (4 failing)    +8.5 ps      0           nothing left to change: the stage
                                                        failed
=====  ======================  ===========  ==========  ==================================

Round 1's worst paths ran from the verify lanes' retraining key to
``force_hold`` and the queue entries, through the new key compares and the
selects of the youngest entry, as the design review expected (V8). From round
2 the worst path was run 38's again, ``request_index[4]`` (clock at 294.9 ps)
to ``entry_value[76]`` (214.9 ps), through six start cells of the index
compare, a split buffer, two slew buffers and 12 copied gates. The repair
sized the start cells on that path up, as cells on touched nets, and then
gave them their own width back so that they would not move. A scratch run of
the repair on round 3's database showed the cost: +25.2 ps with
``scan_enable`` low after sizing, -51.1 ps in the flow's SDC after the widths
were given back. The same run without ``-skip_pin_swap``,
``-skip_gate_cloning`` and ``-skip_buffer_removal`` and with 30 passes made
the same moves.

The repair now sizes only new cells and then swaps the thresholds of start
cells on the paths still short, leaving clock cells alone. A second scratch
run with that order reached +25.2 ps before the threshold pass and gave no
start cell its width back.

Repair of run 40's route (run 41)
---------------------------------

Run 41 is ``make eco2_layout`` at e30ed77, which starts again from run 40's
routed database. The first attempt stopped in round 1's hold repair with
RSZ-3009 on ``u_forward_lane_0.s4_payload[12]``, whose scan link the patch
touches: with only new cells open, the hold repair had no load that it might
change. The cells of the touched scan links are now opened for the hold
repair alone (scan flops can't be resized), and the second attempt ran
through:

=====  ======================  ===========  ==========  ==================================
Round  Setup at SS, ``func``   Hold at FF   Slew over   Repair, then route
=====  ======================  ===========  ==========  ==================================
1      -106.7 ps (73 failing)  -17.9 ps     18 pins     93 cells sized (77 threshold
                                                        swaps), 31 slew buffers, 21 start
                                                        cells' thresholds, 6 hold
                                                        buffers; no width given back
2      +0.8 ps                 +8.9 ps      0           met in every mode at SS and FF
=====  ======================  ===========  ==========  ==================================

The ECO added 4,173 cells: 3,167 from the cone copy, 928 split buffers, 41
from the repair before the route, 31 slew buffers and 6 hold buffers. ECO 1's
stages ran again before it for the changed repair script and met in their
first check, and ECO 1's final database is byte for byte run 31's (checked
with ``cmp``).

.. image:: eco2.png
   :alt: Block after ECO 2 by unit, with the 4,173 cells that ECO 2 added ringed in red: around the training queue beside the predictor row and PL0, around the BIST sequencer in the south-west, and split buffers beside their drivers.

``make ECO=eco2 eco_image`` draws run 41's final database with the added
cells ringed in red. The copied cones stand beside the training queue, east
of the predictor row, and around the BIST sequencer in the south-west, and
the split buffers stand beside the drivers of the nets that they split.

Sign-off of run 41 (s18)
------------------------

``make eco2_signoff RECORD=--record`` on run 41's database took 21 minutes::

    SIGNOFF FAIL bogor_mds_eco2 (not signed off): 26 passed; failed: routing, lvs; open: goals

``equiv`` and ``rtl`` passed for the first time on ECO 2, with the proven
cuts and the patched synthesis under the release's register names, and so
did ``slack`` (setup +0.8 ps at SS, hold +8.9 ps at FF), ``electrical``,
``frozen``, ``crossings``, ``bench``, ``gatesim``, ``coverage``,
``mutants``, ``drc`` and ``ir``.

==============  =================================================================
Check           What failed
==============  =================================================================
routing         4 shorts on M2 and V2 between four clock nets whose wires were
                fixed (``clknet_leaf_5_ring_clk``, ``clknet_leaf_32_clk``,
                ``clknet_leaf_34_clk``, ``clknet_leaf_90_clk``) and new nets,
                for example ``clknet_leaf_5_ring_clk`` to ``eco2_split_39_net``
                on M2 at (43.767, 26.235) um
lvs             the same shorts as 3 shorted net groups
goals           mean ``clk`` arrival at SS 248.3 ps (at most 247.1 ps, s17
                247.7 ps), port register skew 49.3 ps (at most 36.2 ps, s17
                49.6 ps)
==============  =================================================================

The detailed router takes a FIXED wire as part of the design, but it does
not keep new wires off it, and its own count stayed at 0. With every
untouched clock wire kept, the two clock goals missed by as much as with the
wires rerouted, so the route's changes to clock wires are not their cause.
A scratch timing of ECO 1's and run 41's final databases in the flow's SDC
puts all 5,748 ``clk`` register pins on ``clk`` leaves later, by 5.7 ps at
least and 6.1 ps at the median, so the shift starts at the root. The ``clk``
input net, whose wire run 41 kept, extracts at 7.46 fF where ECO 1's reads
6.44 fF: new wires laid beside it add coupling. A few leaves gained more, up
to 13.5 ps on average on ``clknet_leaf_258_clk``, which the patch touches.
Keeping new wires off the root net and the port registers' leaves is the
next step.
eco/buffer.tcl no longer fixes clock wires. Each miss stands in
signoff/pending.

Route without fixed wires (run 42)
----------------------------------

Run 42 is ``make eco2_layout`` at 248b539, from run 40's patch, with the
clock wires left as they are. Its route ended clean after 6 passes in 27
minutes (9,158 violations after the first), and its repair met every mode in
round 2:

=====  ======================  ===========  ==========
Round  Setup at SS, ``func``   Hold at FF   Slew over
=====  ======================  ===========  ==========
1      -105.9 ps (73 failing)  -18.2 ps     12 pins
2      +1.9 ps                 +8.4 ps      0
=====  ======================  ===========  ==========

It added 4,173 cells, as run 41 did.

Sign-off of run 42 (s19)
------------------------

``make eco2_signoff RECORD=--record`` on run 42 gave ``SIGNOFF OPEN``: 28
checks passed, ``routing`` and ``lvs`` among them, and only the two clock
goals stayed open, both on signoff/pending.

==========================================  ==========  ===========  =========
Goal                                        ECO 1       s19          Limit
==========================================  ==========  ===========  =========
Mean ``clk`` arrival at SS, ``func``        242.1 ps    248.3 ps     247.1 ps
Port register skew (worst clock)            31.2 ps     49.3 ps      36.2 ps
==========================================  ==========  ===========  =========

The clocks check names the register behind the skew figure, and it is not a
``clk`` register. The worst port register skew is on ``tck``::

    port_skew/func/SS/tck pass 0.049312 ns (at most 2), u_tap.tdo$_DFF_NN0_/CLK at 0.2018, mean 0.1525
    port_skew/func/SS/clk pass 0.028902 ns (at most 0.05555), u_forward_lane_1.forward_data[47]$_DFF_P_/CLK at 0.2772, mean 0.2483

``tdo`` is launched on the falling edge of ``tck`` through an inverter,
``_60225_`` (INVx1), which drove ``tdo`` alone in ECO 1. The patch moves
the instruction register and the BIST start registers to the falling edge
and, cutting the copied cones at the equivalent net that the database
already holds, hangs all six on that inverter. A scratch timing in the flow's
SDC shows its load rise from 0.4 fF to 3.7 fF, its output slew from 10.6 ps to
58.1 ps and ``tdo``'s clock from 161.1 ps to 186.0 ps after the falling edge.

The ``clk`` arrival is a coupling effect. The flow's extraction of run 42
against ECO 1 gives the 577 clock nets 60.6 fF more in all, 1.0 fF of it on the
``clk`` input net, from new nets two and three tracks beside its M5 wire
(``eco2_split_233_net`` 0.38 fF, ``eco2_net_2425`` 0.23 fF and
``eco2_net_2810`` 0.16 fF). The trunk has the clock tree's non-default rule,
which keeps the next track free, and the router kept it; the coupling comes
from the tracks beyond. All 5,748 ``clk`` register pins arrive 5.6 ps
later or more, 6.5 ps on average, and the ``tck`` tree moves by 6.2 ps as
well.

Mutants and coverage
--------------------

``make eco2_function`` runs the bench, coverage and mutants of the patched
design with seed 1, which draws 22 of its 50 mutants in the files that the
patch changes (9 in the training queue, 3 in the verify lanes, 3 in the
forward lanes, 3 in the ring, 2 in mbist, 1 in the TAP and 1 in the
predictor).
After the new cases below it gives 29 of 30 caught (96.7%) and 17 of 20 in
control (85%), and coverage of 100% of lines and branches (806 and 378 on
the patch of 2c6cda7, which gives the same mutant figures). The first draw
left four survivors that had no test, and each got one: the guard of a
retraining that meets a queued port training, in every queue entry
(``+stale_retraining`` cases F and G), a TAP state decoded as Update-DR
(``+update_edge`` now also checks an IR scan that leaves BIST_CONTROL holding
1), the stored-tag check of forward lane 0 (``+rewritten_store``), and a
cancelled grant's slot in queue bank 1 (``+cancel_regrant``).

==========  =========================================================  ==============================================
Survivor    Change                                                     Why no test catches it
==========  =========================================================  ==============================================
28          one ``row_older`` bit of bank 0's age matrix (rows 37      The two slots must hold ready loads of one
            and 41) stuck at 1                                         age order at once, which no run builds
90          ``bist_read`` stuck at 1 in a payload macro's read         An extra read during BIST that no output uses
            enable
94          the ring's start state stops waiting for                   A ring reset lasts at least 4 ``ring_clk``
            ``acknowledge`` low                                        cycles, and ``acknowledge`` falls within a
                                                                       few ``clk`` cycles of the request, so the
                                                                       wait is already over when the ring leaves it
109         a BIST collar's ``check_pending`` reset value inverted     The collar compares nothing until BIST
                                                                       starts, and a start clears it
==========  =========================================================  ==============================================

Design review
-------------

The plan was reviewed by reading and by simulating the predictor alone
(doc/design_review.rst, rows V1 to V4). V1, the chain balance after the
removed flops, changed the scan stitch before run 32, which then gave chains
of 440 to 442 flops. V2 and V3 are stated in the interface specification,
and V4 corrected the plan's count of reclocked TAP flops.

How release 1.2 differs
-----------------------

Release 1.2's database has the five faults that the table at the top lists.
The interface and the specification describe the patched design, so they
differ from release 1.2 in these points: the BIST start is a request level
started on the falling edge of ``tck`` in Update-DR (release 1.2: a toggle on
the rising edge that leaves it), the instruction register loads on the
falling edge in Update-IR, a core reset holds ``acknowledge`` while the ring
request is high, every queued training counts its own wait, a retraining
lowers the entry as it stands instead of writing back the value that the load
read, queued retrainings of one entry keep a queue entry for each tag and
distance, and a ring reset leaves the ring's configuration until the ring's
own update loads the defaults.

Not run
-------

On ECO 2's final database (run 41) none of these ran: ``signoff run
--release``, the hand-off views, the scan shift and capture simulations,
BIST on the routed netlist, and the targets. ``make signoff`` from a fresh
clone, which builds release 1.1, ECO 1 and ECO 2 in one command, was not
run. The patched RTL of 2c6cda7 passes the four-state reset simulation (15
of 15 control outputs known, ``make eco2_reset_sim``), the TAP skew bench and
the ring crossing bench, and CI runs the two benches.
