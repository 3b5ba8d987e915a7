ECO 1: minimum hold confidence
==============================

ECO 1 adds the ``min_confidence`` field (bits 7:6 of configuration node 0)
to release 1.1 as a change on its routed database. The RTL, testbench and
reference-model change is eco/min_confidence.patch, which ``make
eco_source`` applies to a copy in build/eco1/src. Release 1.1's sources stay
as they are, and ``make`` still builds release 1.1's final database from
them. Run 28 is the ECO's working run in the main checkout, on run 27's
final database (release 1.1, byte for byte run 25's), and run 29 is ``make
eco1`` in a fresh clone of 721f9ca whose build folder held only release
1.1's results. Both give the same patched synthesis, edits and patched
database. Figures through the
macros, the power and the IR drop rest on the macros' typical-only views and
are estimates.

.. image:: eco1.png
   :alt: Block after ECO 1, by unit, with the 44 cells that the ECO added ringed in red.

The picture is written by ``make eco_image`` from run 29's final database,
and run 30 redrew it byte for byte from release 1.2's.
The ECO's cells sit under the predictor row, beside the hit registers, and
down toward the register ring in the south-west.

Changed registers
-----------------

``make eco_registers`` compares release 1.1's synthesized netlist with the
patched one, register by register. Every input pin of every flop, clock
gate and macro and every output port is a point of one miter, which ABC
proves equal or shows different. It took 22 s::

    count: 8 registers (4 added, 0 removed, 4 changed), 7202 proven unchanged, 0 other cells or ports changed

=========  ==================================  ==========  ===========
Kind       Register                            Clock       Pin
=========  ==================================  ==========  ===========
added      ``u_register_ring.ring_config[6]``  ring_clk
added      ``u_register_ring.ring_config[7]``  ring_clk
added      ``u_register_ring.core_config[6]``  clk
added      ``u_register_ring.core_config[7]``  clk
changed    ``u_predictor.predict_0_hit``       clk         D
changed    ``u_predictor.predict_1_hit``       clk         D
changed    ``u_register_ring.nodes[198]``      ring_clk    D
changed    ``u_register_ring.nodes[199]``      ring_clk    D
=========  ==================================  ==========  ===========

Synthesis numbers the ring's two state flops anew in every run (``_60242_``
and ``_60243_`` in release 1.1, ``_60146_`` and ``_60147_`` in the patch).
Both the comparison and the cone copy pair them by their connections and
data inputs, and the ECO keeps the database's names.

Cone copy
---------

``eco/cone_patch.py`` evaluates both netlists on 6,144 random vectors (a
third even, a third mostly ones and a third mostly zeros, so that the
16-bit tag compare takes both values) and copies each changed register's
cone from the patched netlist down to the first nets whose values a net of
the database takes too. The same script run between the two synthesized
netlists gives the patch's synthesized estimate.

=============================  ===========================  ==========================
Figure                         Estimate (synthesized)       Run 28 (release 1.1's
                                                            database)
=============================  ===========================  ==========================
Cells added                    44                           44 (40 gates, 4 scan flops)
Cuts at existing nets          74                           74
Gates swept                    16                           14
=============================  ===========================  ==========================

The hit cones end on the database's tag compare, bank mux and valid terms,
so the repaired cells stay in place. The gates that were copied are the
final AND of each hit term and the new confidence compare (``AND5``,
``AND4``, ``AO21`` and ``OR2`` cells), the capture and update logic of node 0
bits 7:6 and the enable logic of the four new flops. The random values are
not a proof: a cut between two nets that differ only on inputs that the
vectors never reach would pass here. Sign-off's ``equiv`` of the ECO, which
compares the final netlist with the patched synthesized one by proof, is
what rules that out.

Scan
----

The four new flops are scan flops (``SDFHx1``), one in each of four
chains, each at the nearest link between two flops of its own clock
(``eco/patch.tcl``)::

    ECO: chain lengths before 440 440 441 441 441 440 440 440 441 441 441 440 441 441 441 440
    ECO: u_register_ring.ring_config\[6\]$_SDFFE_PP0P_ joins chain 4 between u_register_ring.ring_config\[1\]$_SDFFE_PP1P_ and u_register_ring.nodes\[193\]$_SDFFE_PP0P_, 2.8 um of detour
    ECO: u_register_ring.ring_config\[7\]$_SDFFE_PP0P_ joins chain 2 between u_register_ring.u_acknowledge_sync.data_out$_DFF_P_ and u_register_ring.u_acknowledge_sync.first_stage$_DFF_P_, 11.6 um of detour
    ECO: u_register_ring.core_config\[6\]$_SDFFE_PP0P_ joins chain 1 between u_queue_bank_1.u_age_matrix.g_row\[22\].g_pair\[46\].row_older$_SDFFE_PP0P_ and u_queue_bank_1.u_age_matrix.g_row\[12\].g_pair\[46\].row_older$_SDFFE_PP0P_, 0.9 um of detour
    ECO: u_register_ring.core_config\[7\]$_SDFFE_PP0P_ joins chain 6 between u_queue_bank_1.u_age_matrix.g_row\[28\].g_pair\[45\].row_older$_SDFFE_PP0P_ and u_queue_bank_1.u_age_matrix.g_row\[12\].g_pair\[28\].row_older$_SDFFE_PP0P_, 45.5 um of detour
    ECO: chain lengths after 440 441 442 441 442 440 441 440 441 441 441 440 441 441 441 440

Chains 2 and 4 end in ``ring_clk`` tails, and chains 1 and 6 had 440 flops.
``core_config[7]`` found its nearest free 440-flop link 45.5 um away,
because chain 1 already held ``core_config[6]``. No lockup latch was added,
and the chains span 440 to 442 flops. Each new flop takes its clock and
scan enable from its nearest register of the same clock net in the patched
netlist, ``clknet_leaf_280_clk`` for ``core_config`` and
``clknet_leaf_5_ring_clk`` for ``ring_config``.

Placement and route
-------------------

Every start cell was locked while the 44 new cells were legalized: 2.8 um
of largest move, no change of total wire length. The fill was taken out
before and put back by the final stage, as the release's final stage does.

The route destroys the wires of the 118 nets that the patch touched (the
new cells' nets, the released old data inputs, the swept gates' inputs, the
two clock leaf nets and two scan enable nets that gained a sink, and the
four scan links) and routes them in an incremental route, never the whole
block. It took three tries to get right:

#. The first route stopped twice with DRT-1231 on untouched neighbours,
   and each time the net of the pin that it named was destroyed too:

   =======  =================================================  ================================
   Attempt  Stopped on                                         Result
   =======  =================================================  ================================
   1        ``u_store_buffer.even_write[2]$_DFF_P_/SE``        DRT-1231 in iteration 2
   2        ``u_forward_lane_0.forward_sq_tag[5]$_DFF_P_/D``   DRT-1231 in iteration 2
   3        nothing                                            0 violations after 5 iterations
   =======  =================================================  ================================

   Each stopped attempt took about 12 minutes at twelve threads and 19 GB,
   and the last one 17. The route reported no violation, yet all 44 new
   nets were left without a wire, and a sign-off run on that database
   failed ``parasitics`` on exactly those nets::

       fail SS: 44 of 41356 loaded nets have no or partial parasitics (unrouted or open?): eco1_net_0, eco1_net_1, ...

   The incremental route takes only the nets that it sees created or
   changed in its own session, and the patch session had created these.

#. Connecting one pin of each such net again inside the incremental route
   did not help. The route now checks that every net it was given has a
   wire, and it failed on the same 44 nets.

#. The route now makes each unrouted net again, with its pins, inside the
   incremental route. A session test gave guides to the remade nets and to
   no other, and the route then routed all 118 nets and the two nets of
   eco/route_pins.txt in one attempt, with 0 violations.

eco/route_pins.txt lists the two pins that stopped the first route; the
second had also stopped release 1.1's own ECO in runs 25 and 27. The route
destroys their nets' wires from its first attempt, and adds any new pin that
the router names. 120 nets are routed again, and the route log lists them
(``reroute:`` lines). Sign-off counts 332 nets whose wires differ from
release 1.1's, because the router also moves the wires of neighbours while
it repairs.

Timing
------

``eco/repair.sh`` extracts the routed patch and times every mode at SS and
FF with ``flow/eco_check.tcl``. Its first round met everything, so no cell
was sized for setup or hold:

=======  ====================  ====================  ====================  ====================
Corner   func setup / hold     shift setup / hold    capture setup / hold  mbist setup / hold
=======  ====================  ====================  ====================  ====================
SS       +27.3 / +31.6 ps      +513.1 / +31.6 ps     +27.3 / +31.6 ps      +27.3 / +31.6 ps
FF       +195.8 / +6.9 ps      +791.7 / +6.9 ps      +195.8 / +6.9 ps      +195.8 / +6.9 ps
=======  ====================  ====================  ====================  ====================

The new scan links hold by 46.7 ps or more in ``shift`` at FF. Setup into
the hit registers at SS in ``func`` (design review finding E4) had fallen
below release 1.1's, through three copied ``AND5x1`` cells in series where
the repaired logic had fewer levels::

    hit: setup into predict_0_hit at SS 414.3 ps from u_mbist.bist_mode$_SDFFE_PP0P_/QN
    hit: setup into predict_1_hit at SS 405.1 ps from u_predictor.l2_index[17]$_DFF_P_/QN

The stage now holds both to release 1.1's figures. ``eco/hit_sizing.tcl``
moves the new cells on each worst path to SLVT, which keeps their
footprint and wires, and the stage then times every mode again:

=====================  ========================================  =============  ==============
Register               Release 1.1 (run 27)                      Routed patch   After SLVT
=====================  ========================================  =============  ==============
``predict_0_hit``      +430.8 ps, from bank 0's ``rd_out[2]``    +414.3 ps      +498.1 ps
``predict_1_hit``      +414.2 ps, from bank 2's ``rd_out[13]``   +405.1 ps      +491.8 ps
=====================  ========================================  =============  ==============

Six ``AND5x1`` cells moved to SLVT.

Sign-off
--------

Sign-off s12, on run 28's database before the SLVT swap, failed only
``record``, because runs/signoff.csv had no row for the ECO yet. Sign-off
s13 on run 29 (``make eco_signoff RECORD=--record``, with the mutants of
seed 5, which reach the new compare and the configuration path) reads::

    SIGNOFF PASS bogor_mds_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``frozen`` passing all seven items (14 removed gates and 4 new clock
sinks allowed by its except list), ``equiv`` against the patched
synthesized netlist, ``rtl`` against the patched RTL, ``gatesim`` on both,
and every goal met::

    figures: cells_added=44 cells_removed=14 cells_resized=0 cells_moved=0 nets_rerouted=332

``signoff run --release`` on the same database read ``SIGNOFF PASS
bogor_mds_eco1: 30 passed``. The mutants caught 29 of 30 (96.7%) and 19 of
20 in control (95%), and coverage of the patched RTL is 100% of lines and
of branches. ``make eco_checks`` on run 29 passed every check of the
hand-off views, the scan shift through all 16 chains, both capture
procedures (8 patterns, 7,053 flops compared in each, 0 mismatches), BIST
through the TAP on the routed netlist (13,533 ``clk`` cycles, 14 of 14
macros pass, the stuck bit flagged with its macro and address) and the
targets. ``make eco_reset_sim`` found 15 of 15 control outputs known after
every reset.

Surviving mutants
-----------------

Both survivors of seed 5 lie in release 1.1's logic, and neither changes a
port once the resets have lasted their specified minimum, so neither has a
new test.

* Mutant 15 inverts the first stage of the BIST start synchronizer
  (``u_mbist.u_start_sync``). A start is a difference between the
  synchronized toggle and ``start_last``, which follows it also in reset, so
  an inverted copy gives the same starts from the third ``clk`` edge after
  power-up on. BIST leaves reset later than that, since ``trst_n`` stays low
  for at least 5 ``clk`` cycles. The proof starts from all zeros with no
  reset, where the two differ in the first cycles.
* Mutant 103 ties bit 8 of lookup port 0's index to 0 in the read enable of
  bank 0 alone, so bank 0 is also read while the lookup uses bank 1. The
  entry check takes bank 1's word for that lookup, and a training write to
  bank 0 in the same cycle keeps the address and the write enable, so
  nothing reaches a port. The RTL assertion that no bank reads and writes in
  one cycle fails on it, but mutants are judged without assertions. It is a
  read that no output uses, the class that sign-off sets aside, whose
  analysis did not finish on this design.

The mutant's text does not say which of the two banks it hits, so both
variants were built by hand from the patched RTL, with the RTL assertions
off, and run through the bench (scratch builds, not kept). The bank 0
variant passed the ``ring +min_confidence``, ``random +seed=1`` and
``workload`` runs. The bank 1 variant failed all three within 6,200 cycles
(``dispatch_status_0: lq 5 released, model holds it``).

Weaknesses
----------

* Each new flop takes its clock from the nearest of eight registers whose
  names lie closest to its own, so both new ``clk`` flops hang on
  ``clknet_leaf_280_clk`` of ``core_config[0]``. That leaf's slew at SS is
  50.1 and 50.3 ps at the new flops and 43.0 ps at ``core_config[0]`` (run
  28), and sign-off's worst clock slew at TT rose from 31.6 to 40.3 ps,
  within its 60 ps limit. Choosing the nearest leaf of the whole register
  tree would keep the slew where it was.
* ``core_config[7]`` found its nearest free 440-flop link 45.5 um away.
* The cone copy's matching by random values is not a proof, and sign-off's
  ``equiv`` is what rules out a wrong cut.
* The repair round of eco/repair.tcl (sizing of new and touched cells and
  hold cells on new nets) has not been needed. Run by hand on run 28's
  routed patch, it finished and changed no cell, since every sign-off mode
  met and the flow SDC's -40.5 ps at SS is the 1.111 ns bound on
  ``scan_enable``, which sizing alone does not reach (release 1.1's ECO read
  -41.6 ps there). A round that changes nothing while a check misses stops
  the stage.

Release 1.2
-----------

Run 30 is ``make signoff RECORD=--record`` in a fresh clone of 44829a6 with
an empty build folder and an empty HOME, which built and signed off release
1.1 (s14), then made the ECO from its patched copy to the GDS and signed it
off (s15). Its patched synthesis, patched database and final database are
byte for byte run 29's, every figure of s15 but the RTL simulation's time
equals s13's, and the ECO's own checks gave the figures above. It took
2 h 47 min (9,997 s) in all, and ``signoff run --release`` passed on the
ECO's database. Commit 44829a6 is release 1.2, tagged ``v1.2``.

Not run
-------

Run 28's stages up to the first route were run by hand before their make
stages existed, and make then took their results: ``make eco_patch``
rebuilt 2_patched.odb byte for byte. Run 29 started from a copy of run 27's
release results, not from an empty build folder.
