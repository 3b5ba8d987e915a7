Whole sign-off runs
===================

Each run below is ``signoff run signoff/bogor_mds.toml --record`` on the
final database and GDS of ``make route`` (run 14 in ``runs.rst``), in all
four modes at SS, TT and FF with the parasitics that sign-off extracts. The
macros' Liberty is typical only, so every figure through a macro, the power
and the IR drop are estimates. runs/signoff.csv holds the figures of the last
run, which ``signoff run`` compares with each later run.

Run s1, before the second ECO
-----------------------------

The first whole run, on commit 8a9ddd8, ended with ``SIGNOFF FAIL``. Twenty
checks failed only because their rows in signoff/pending described the
missing routed database, and sign-off fails a row under which nothing fails.
Three checks had real misses, and every other check passed:

======================  ========================================================
Check                   Result
======================  ========================================================
slack                   ``func``, ``capture`` and ``mbist`` met at every corner;
                        ``shift`` missed setup and hold (below)
clocks                  249 of 7,211 clock pins over 60 ps of slew at TT
                        (187.7 ps worst); one port register 56.9 ps from the
                        mean arrival of ``clk``, against 55.6 ps
electrical              216 pins over the 320 ps slew limit at SS, worst 9.5 ns
                        on the TAP flops' set inputs
routing, drc, lvs       0 router violations, 0 DRC markers in judged rules
                        (38 of 187 windows), LVS clean against the macros' LEF
power, ir               39.1 mW in the workload; 1.28% static drop (8.98 mV)
gatesim, equiv, rtl     pass on the synthesized and the final netlist
bench, coverage,        pass; 100% lines, 99.7% branches; mutants 30 of 30 and
mutants                 19 of 20
======================  ========================================================

Worst paths by mode, in ns:

=======  =====  ======  =============================================  ===============================================
Mode     Check  Slack   Start                                          End
=======  =====  ======  =============================================  ===============================================
func     setup  +0.004  ``dispatch_store_0_valid``                     ``u_dispatch.lookup_1_pc[31]`` (SS)
func     hold   +0.005  ``u_forward_lane_1.lane_entry[26]``            ``u_queue_bank_1.free_slot[0]`` (FF)
capture  setup  +0.004  as in ``func``
capture  hold   +0.005  as in ``func``
mbist    setup  +0.004  as in ``func``
mbist    hold   +0.005  as in ``func``
shift    setup  -4.243  ``rst_n``                                      ``train_ready`` (SS)
shift    hold   -0.105  ``u_register_ring.request``                    ``u_register_ring.u_request_sync.first_stage``
                                                                       (SS)
=======  =====  ======  =============================================  ===============================================

Causes and fixes:

* ``shift`` setup. With ``test_mode`` high, the reset bypass carries
  ``rst_n`` straight to ``dispatch_ready``, ``store_ready`` and
  ``train_ready``, each of which is its ready register gated by the reset.
  Their shift
  budget is 5 ns, so no 1.111 ns bound on ``rst_n`` can hold them. The tester
  holds ``rst_n`` high during shift, so constraints/shift/exceptions.sdc sets
  it to 1 by case analysis.
* ``shift`` hold, seven endpoints. In shift ``clk`` and ``ring_clk`` are in
  phase, and the ring tree (126 ps at SS) is about 145 ps shorter than the
  core tree (270 ps), so the ring's configuration and request flops reach the
  functional D inputs of the ``clk`` side too early. In shift those flops load
  SI, so the same file takes the D inputs out of hold; their SI inputs keep
  their checks.
* ``shift`` output hold at four ``scan_out`` ports, by up to 30 ps, for the
  same skew: the chains that end on ring flops change their output before the
  core clock's mean arrival. The ECO puts two delay cells in front of each
  such port.
* Clock slew. Ten leaf nets of the ``clk`` tree carry 22 to 25 sinks spread
  over a long wire. The ECO splits each leaf whose sinks read more than 65 ps
  at SS (about 44 ps at TT) between the buffer and a copy of it, driven from
  the same net.
* Electrical slew. One ``TIEHIx1`` drove about 800 pins; the ECO gives each a
  tie cell of its own (797 new cells) and runs ``repair_design`` for the
  remaining slews of 0.39 to 0.55 ns on buffered data nets.

Run s2, after the second ECO
----------------------------

The second ECO (``routing.rst``) ran on the routed database of run 14 with
the flow scripts of commit 15c8c7e, and the whole run was repeated on its
result (run 15). It ended with ``SIGNOFF FAIL: 25 passed; failed: slack;
open: clocks, electrical``. The slack check failed because its row was not
yet in signoff/pending when the run started; the row is there now.

======================  ========================================================
Check                   Result
======================  ========================================================
slack                   setup at SS -17.9 ps in ``func``, ``capture`` and
                        ``mbist`` on one endpoint; +158 ps at TT, +215 ps at
                        FF; hold at FF +6.8 ps in every mode; ``shift`` setup
                        +386 ps
clocks                  138 of 7,211 clock pins over 60 ps of slew at TT
                        (136.1 ps worst); port skew 45.9 ps, now within limit
electrical              8 pins over the 320 ps slew limit at SS (0.55 ns worst)
routing, drc, lvs       0 router violations, 0 DRC markers in judged rules
                        (sampled windows), LVS clean
power, ir               39.15 mW in the workload; 1.244% static drop (8.71 mV)
gatesim, equiv, rtl,    pass (gatesim 24 of 24 runs)
structure, crossings
bench, coverage,        pass; 100% lines, 99.7% branches; mutants 30 of 30 and
mutants                 19 of 20
======================  ========================================================

Worst paths by mode, in ns:

=======  =====  ======  =================================================  =================================================
Mode     Check  Slack   Start                                              End
=======  =====  ======  =================================================  =================================================
func     setup  -0.018  ``u_dispatch.lookup_1_pc[19]``                     ``u_predictor.u_bank_2.u_macro/addr_in[7]`` (SS)
func     hold   +0.007  ``u_predictor.u_training_queue.entry_value[67]``   ``u_predictor.u_training_queue.entry_value[41]``
                                                                           (FF)
capture  setup  -0.018  as in ``func``
capture  hold   +0.007  as in ``func``
mbist    setup  -0.018  as in ``func``
mbist    hold   +0.007  as in ``func``
shift    setup  +0.386  ``trst_n``                                         ``u_mbist.first_address[34]`` (SS)
=======  =====  ======  =================================================  =================================================

Before and after the second ECO:

=====================================  ===============  ===============
Figure                                 s1               s2
=====================================  ===============  ===============
Setup, ``func`` at SS                  +3.7 ps          -17.9 ps
Setup, ``shift`` at SS                 -4,243 ps        +386 ps
Hold at FF, worst mode                 -105 ps          +6.8 ps
Clock pins over 60 ps at TT            249 (187.7 ps)   138 (136.1 ps)
Port register skew against limit       56.9 / 55.6 ps   45.9 / 55.6 ps
Pins over the 320 ps slew limit        216 (9.5 ns)     8 (0.55 ns)
Static IR drop at the workload         1.28%            1.244%
Workload power (estimate)              39.13 mW         39.15 mW
Cell area                              5,898.1 um2      5,939.9 um2
=====================================  ===============  ===============

Causes of the misses that remain:

* Setup. Five ``HB4`` delay cells stand on the predictor bank's address
  path, put there by hold repair because the bank's clock pin hangs on a
  register leaf of about 110 fF and so sees a slow, late edge. Each macro
  clock pin gets a leaf buffer of its own in the next run.
* Clock slew. The pins over the limit are on the ``clk`` leaves that also
  carry a macro clock pin, about 80 fF of wire and pin each. The same change
  takes the macro pins off those leaves.
* Electrical slew. Seven pins are the top of the ``scan_enable`` buffer tree,
  which the repair on the global routes rebuilt with a 176 ps wire while it
  timed ``scan_enable`` at the functional period (worst ``clone7569/A``,
  0.55 ns). ``repair_design`` in the ECO did not mend it. The eighth is
  ``scan_out_hold_4_1/Y`` (0.41 ns), a delay cell that the ECO put at the
  driver and that then drove the long wire to ``scan_out[4]``. The next run
  repairs setup with ``scan_enable`` low at every stage, and places the delay
  cells beside the port.

The project's own checks on the same database all passed (``make
scan_shift_sim bist_netlist_sim reset_sim targets handoff``):

=====================================  ========================================
Check                                  Result
=====================================  ========================================
Scan shift, routed netlist             pass: 16 chains of 440 to 441 flops,
                                       5 lockup latches, 7,054 elements
BIST, routed netlist                   pass: 13,533 ``clk`` cycles, all 14
                                       macros pass; a stuck bit in macro 9
                                       fails with its address
Four-state reset                       pass: 15 of 15 control outputs known
SLVT share                             8.3% (3,274 of 39,444 cells)
Hold buffers                           2,410 cells, 245.8 um2, 4.09% of cell
                                       area
Utilization                            60.8%
Static IR at 1.25 times the workload   1.55%
Hand-off views                         built; Liberty delays FF < TT < SS on
                                       12 outputs
=====================================  ========================================

Clock insertion delay at the registers and macros, from
``scripts/clock_latency.tcl`` on the extracted routes (late arrival), in ps:

==========  ======  =====  =====  =====  =====
Clock       Corner  Min    Mean   Max    Skew
==========  ======  =====  =====  =====  =====
clk         SS      164.8  289.0  381.7  217.0
clk         TT      115.5  209.3  281.9  166.3
clk         FF      88.3   164.6  227.8  139.5
ring_clk    SS             135.3         11.2
tck         SS             157.9         23.3
==========  ======  =====  =====  =====  =====

The ``clk`` skew counts the macro clock pins, whose arrivals stand apart
from the registers'; sign-off's port skew, which counts only the port
registers, passed.

Run s3, run 16
--------------

Run 16 (commit 9da2743) rebuilt the block from a clean build folder with the
macro clock buffers, setup repair with ``scan_enable`` low at every stage, and the ECO's
whole-block route (``routing.rst``). Sign-off ended with ``SIGNOFF FAIL: 25
passed; failed: slack; open: clocks, electrical``. Slack failed only because
its pending row from s2 no longer matched a miss: setup and hold were met in
every mode and corner.

=====================================  ===============  ===============
Figure                                 s2               s3
=====================================  ===============  ===============
Setup, ``func`` at SS                  -17.9 ps         +10.8 ps
Hold at FF, worst mode                 +6.8 ps          +3.5 ps
Setup, ``shift`` at SS                 +386 ps          +386 ps
Clock pins over 60 ps at TT            138 (136.1 ps)   80 (129.0 ps)
Pins over the 320 ps slew limit        8 (0.55 ns)      10 (0.343 ns)
Port register skew                     45.9 ps          20.9 ps
Static IR drop at the workload         1.244%           1.378% (9.65 mV)
Workload power (estimate)              39.15 mW         39.17 mW
Placed cells                           39,444           39,182
Cell area                              5,939.9 um2      5,915.1 um2
Utilization                            60.8%            60.6%
=====================================  ===============  ===============

Worst paths, in ns (``capture`` and ``mbist`` as ``func``):

=======  ==========  ======  ==============================================  ================================================
Mode     Check       Slack   Start                                           End
=======  ==========  ======  ==============================================  ================================================
func     setup, SS   +0.011  ``u_predictor.predict_1_distance[5]``           ``u_queue_bank_1.free_index[2]``
func     hold, FF    +0.004  ``u_queue_bank_0.free_index[4]``                ``u_queue_bank_0.u_payload.u_macro/waddr_in[4]``
shift    setup, SS   +0.386  ``trst_n``                                      ``u_mbist.first_address[36]``
shift    hold, FF    +0.004  as in ``func``
=======  ==========  ======  ==============================================  ================================================

The clock pins over the limit are no longer on macro leaves. They hang on the
lowest buffers of the clock gates' subtrees, which the tree builder names by
level (``clkbuf_4_5__f_u_forward_lane_1.s5_clock`` drives 10 flops spread
over 70.8 um, worst ``u_forward_lane_1.lane_entry[30]/CLK``), and the ECO
split only buffers named ``clkbuf_leaf_*``. The slew misses are 10 data pins
at 0.326 to 0.343 ns, left after the whole-block route changed their wires.
The electrical item ``port_buffers`` also fails, which the s2 record does not
list: 320 ports meet logic with no buffer between. The flow buffers no port,
which a later pass must add at placement.

The project's own checks on the same database all passed: the scan shift
simulation (16 chains, 5 lockup latches), the BIST simulation on the routed
netlist (13,533 ``clk`` cycles, all 14 macros pass, the stuck bit in macro 9
and the coupling fault in macro 3 are flagged), the four-state reset
simulation, and the hand-off views (FF < TT < SS on 12 outputs).

Run s4, run 17
--------------

Run 17 repeats the ECO on run 16 with every clock leaf open to a split and a
slew margin (``routing.rst``, commit aef3bed). Sign-off ended with ``SIGNOFF OPEN: 25 passed;
open: slack, clocks, electrical``, every miss under its row in
signoff/pending. It is the last run of this pass and the database that the
hand-off views come from.

=====================================  ===============  ===============
Figure                                 s3               s4
=====================================  ===============  ===============
Setup, ``func`` at SS                  +10.8 ps         -16.3 ps
Setup, ``func`` at TT / FF             +175 / +217 ps   +145 / +218 ps
Hold at FF, worst mode                 +3.5 ps          +3.6 ps
Setup, ``shift`` at SS                 +386 ps          +433 ps
Clock pins over 60 ps at TT            80 (129.0 ps)    28 (99.1 ps)
Pins over the 320 ps slew limit        10 (0.343 ns)    0
Ports without a buffer                 320              320
Port register skew                     20.9 ps          21.3 ps
Static IR drop at the workload         1.378%           1.377% (9.64 mV)
Workload power (estimate)              39.17 mW         39.23 mW
Placed cells                           39,182           39,263
Cell area                              5,915.1 um2      5,925.2 um2
Utilization                            60.6%            60.7%
=====================================  ===============  ===============

Worst paths, in ns (``capture`` and ``mbist`` as ``func``):

=======  ==========  ======  ==============================================  ================================================
Mode     Check       Slack   Start                                           End
=======  ==========  ======  ==============================================  ================================================
func     setup, SS   -0.016  ``store_0_tag[0]``                              ``u_store_buffer.odd_write[80]``
func     hold, FF    +0.004  ``u_forward_lane_1.s4_payload[33]``             ``u_forward_lane_1.s4_payload[34]/SI``
shift    setup, SS   +0.433  ``trst_n``                                      ``u_store_buffer.u_data_q0_even.u_collar.bist_error``
shift    hold, FF    +0.004  as in ``func``
=======  ==========  ======  ==============================================  ================================================

The setup miss runs from the store tag port through the tag's buffer tree
(fanout 44) to the odd index bank's write register, and carries ``hold7294``,
an ``HB4`` delay cell of 104 ps that the ECO's hold repair added after the
leaf splits moved clock arrivals. The remaining clock slew misses are on the
forward lanes' gated subtrees, whose flops stand up to 71 um apart, so halving
a leaf is not enough; the tree needs a smaller cluster diameter under the
clock gates. No run has yet buffered the ports.

The project's own checks on this database:

=====================================  ========================================
Check                                  Result
=====================================  ========================================
Scan shift, routed netlist             pass: 16 chains of 440 to 441 flops,
                                       5 lockup latches, 7,054 elements
BIST, routed netlist                   pass: 13,533 ``clk`` cycles, all 14
                                       macros pass; the stuck bit in macro 9
                                       and the coupling fault in macro 3 are
                                       flagged with their addresses
Four-state reset                       pass: 15 of 15 control outputs known
Hand-off views                         built; Liberty delays FF < TT < SS on
                                       12 outputs
SLVT share                             8.3% (3,250 of 39,263 cells)
Hold buffers                           2,158 cells, 220.2 um2, 3.67% of cell
                                       area
Utilization                            60.7%
Static IR at 1.25 times the workload   1.72%
=====================================  ========================================

Clock insertion delay at the registers, from ``scripts/clock_latency.tcl``
on the extracted routes (late arrival), in ps:

==========  ======  =====  =====  =====  =====  =====
Clock       Corner  Pins   Min    Mean   Max    Skew
==========  ======  =====  =====  =====  =====  =====
clk         SS      6,834  269.9  284.8  326.4  56.5
clk         TT      6,834  194.2  206.3  245.5  51.3
clk         FF      6,834  150.4  162.3  200.7  50.3
ring_clk    SS      244    128.1  134.3  139.9  11.8
tck         SS      157    149.0  157.5  183.9  34.9
==========  ======  =====  =====  =====  =====  =====

Run s5, on the fresh-clone build of run 19
------------------------------------------

``make signoff RECORD=--record`` ran once, uninterrupted, in a fresh clone of
f285344 with an empty build folder and an empty HOME, from synthesis through
the GDS, the whole sign-off and the project's own checks, in 3 h 43 min. Its
sign-off ended ``SIGNOFF FAIL`` only because two rows of signoff/pending
(setup at SS and ``port_buffers``) had nothing left under them. With those
rows removed, the same command on the same database gave::

    SIGNOFF OPEN bogor_mds (not signed off): 27 passed; open: clocks

with the same figures, which runs/signoff.csv holds. The open item is clock
slew at TT, 61.8 ps on 3 of 7,210 pins, all TAP flops on the ``tck`` tree,
where ``clkbuf_4_12__f_tck`` (``BUFx12``) drives 7 flops spread over 61 um.
The builder did not cluster the 157 ``tck`` sinks into leaves.

=======================================  =================  =================
Figure                                   s4 (run 17)        s5 (run 19)
=======================================  =================  =================
Setup at SS, ``func``, ``capture``,       -16.3 ps           +24.8 ps
``mbist``
Setup at SS, ``shift``                   +433 ps            +442 ps
Hold at FF, every mode                   +3.6 ps            +4.6 ps
Clock pins over 60 ps at TT              28 (99.1 ps)       3 (61.8 ps)
Ports without a buffer                   320                0
Port register skew, ``clk`` at SS        21.3 ps            53.8 ps
Data slew at SS, worst                   300.1 ps           293.2 ps
Static IR drop at the workload           1.377%             1.469%
Workload power (estimate)                39.23 mW           39.82 mW
Cell area                                5,925.2 um2        6,025.8 um2
Placed cells                             39,263             40,129
Mutants, all and control                 30 of 30, 20 of    30 of 30, 20 of
                                         20                 20
Die area                                 17,199.3 um2       17,199.3 um2
=======================================  =================  =================

The port register skew grew, because the gated registers now meet the tree
through their gates' taps, and the registers on port paths spread wider round
the mean; it stays under the 55.6 ps limit.

The project's own checks on the same database, from the same ``make
signoff``:

======================================  =====================================================
Check                                   Result
======================================  =====================================================
Scan definition and shift, routed       pass: 16 chains of 440 to 441 flops, 4 lockup latches
netlist                                 
Capture at 1.111 ns, routed netlist     pass: 4 patterns, 7,049 flops each, 0 mismatches
BIST, routed netlist                    pass: 13,533 ``clk`` cycles, 14 of 14 macros, the stuck
                                        bit flagged in macro 9
Four-state reset                        pass: 15 of 15 control outputs known
Targets                                 pass: SLVT 8.0%, hold buffers 3.48%, IR drop 1.84% at
                                        1.25 times the workload, utilization 61.3%
Hand-off views                          built; timing of every mode agrees with sign-off, the
                                        Liberty, LEF and netlist checks pass, and the SDC check
                                        fails in every mode (hold 1.6 ps at SS against 24.0 ps
                                        on the database), which is not explained yet
======================================  =====================================================

Clock insertion delay at SS (``make targets``), registers and macros, ps:

==========  =====  =====  =====  =====  =====
Clock       Sinks  Min    Mean   Max    Spread
==========  =====  =====  =====  =====  =====
clk         6833   283.2  337.4  396.2  113.1
ring_clk    244    116.0  120.6  125.9  9.9
tck         157    147.2  153.8  188.6  41.5
==========  =====  =====  =====  =====  =====

At TT the ``clk`` mean is 247.1 ps (203.5 to 301.4) and at FF 197.3 ps
(157.8 to 249.4).

Run s6, on the fresh-clone build of run 20
------------------------------------------

``make signoff RECORD=--record`` ran once, uninterrupted, in a fresh clone of
4b65ede with an empty build folder and an empty HOME, in 2 h 38 min (9,509 s),
at four threads a stage and twelve for detailed routing. The ECO met every
mode in its first round. The sign-off ended::

    SIGNOFF FAIL bogor_mds (not signed off): 27 passed; failed: clocks

with signoff/pending empty. Clock slew at TT is fixed (38.7 ps at worst, on a
``clk`` leaf, against 61.8 ps in s5), but port register skew of ``clk`` broke
its limit of 55.6 ps: 80.2 ps at SS on 57 of 1,425 port registers, 65.5 ps at
TT on 6 and 57.5 ps at FF on 1. The earliest is
``u_forward_lane_0.s4_data[15]``, at 240.5 ps against a mean of 320.7 ps at
SS. Its clock gate hung on ``clknet_leaf_3_clk``, one of the three clock gate
leaves that run 20's tree stage split (runs/closure.rst).

=======================================  =================  =================
Figure                                   s5 (run 19)        s6 (run 20)
=======================================  =================  =================
Setup at SS, ``func``, ``capture``,       +24.8 ps           +14.2 ps
``mbist``
Setup at SS, ``shift``                   +442 ps            +459 ps
Hold at FF, every mode                   +4.6 ps            +0.2 ps
Clock slew at TT, worst                  61.8 ps, 3 over    38.7 ps, 0 over
Port register skew, ``clk`` at SS        53.8 ps            80.2 ps, 57 over
Data slew at SS, worst                   293.2 ps           317.3 ps
Static IR drop at the workload           1.469%             1.466%
Workload power (estimate)                39.82 mW           39.87 mW
Cell area                                6,025.8 um2        6,038.4 um2
Placed cells                             40,129             40,238
Die area                                 17,199.3 um2       17,199.3 um2
=======================================  =================  =================

The project's own checks on the same database, from the same ``make
signoff``, all pass: scan shift (16 chains, 4 lockup latches), capture (4
patterns, 7,049 flops, 0 mismatches), BIST on the routed netlist (13,533
``clk`` cycles, 14 of 14 macros, the stuck bit flagged in macro 9), the
four-state reset (15 of 15 outputs known), the targets (SLVT 8.0%, hold
buffers 3.63%, IR drop 1.83% at 1.25 times the workload, utilization 61.4%),
and every hand-off view check, the SDC check included (``func`` 14.2 / 22.1 ps
at SS, as the database). The ``clk`` insertion delay at SS runs from 257.3 to
411.7 ps (mean 344.7 ps), a spread of 154.4 ps against 113.1 ps in run 19.

Run s7, on run 22
-----------------

Run 22 is ``make signoff RECORD=--record`` on the routed database of run 21,
whose stages through placement came from run 20 (runs.rst). Its whole
sign-off ended::

    SIGNOFF PASS bogor_mds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with signoff/pending empty. runs/signoff.csv holds its figures.

=======================================  =================  =================  =================
Figure                                   s5 (run 19)        s6 (run 20)        s7 (run 22)
=======================================  =================  =================  =================
Setup at SS, ``func``, ``capture``,       +24.8 ps           +14.2 ps           +3.6 ps
``mbist``
Setup at SS, ``shift``                   +442 ps            +459 ps            +462 ps
Hold at FF, every mode                   +4.6 ps            +0.2 ps            +3.3 ps
Clock slew at TT, worst                  61.8 ps, 3 over    38.7 ps            36.4 ps
Port register skew, ``clk`` at SS        53.8 ps            80.2 ps, 57 over   51.6 ps
Data slew at SS, worst                   293.2 ps           317.3 ps           272.6 ps
Static IR drop at the workload           1.469%             1.466%             1.395%
Workload power (estimate)                39.82 mW           39.87 mW           39.81 mW
Cell area                                6,025.8 um2        6,038.4 um2        6,029.4 um2
Placed cells                             40,129             40,238             40,166
Die area                                 17,199.3 um2       17,199.3 um2       17,199.3 um2
=======================================  =================  =================  =================

The worst setup path at SS runs from the ``commit_flush`` input to
``u_forward_lane_1.cancel_valid``, as at global route, with 3.6 ps to spare.

The project's own checks on the same database, from the same ``make
signoff`` (1 h 8 min, 4,109 s, at four threads a stage and twelve for
routing), all pass:

======================================  =====================================================
Check                                   Result
======================================  =====================================================
Scan definition and shift, routed       pass: 16 chains of 440 to 441 flops, 4 lockup latches
netlist
Capture at 1.111 ns, routed netlist     pass: 4 patterns, 7,049 flops each, 0 mismatches
BIST, routed netlist                    pass: 13,533 ``clk`` cycles, 14 of 14 macros, the stuck
                                        bit flagged in macro 9
Four-state reset                        pass: 15 of 15 control outputs known
Targets                                 pass: SLVT 8.0%, hold buffers 3.54%, IR drop 1.74% at
                                        1.25 times the workload, utilization 61.3%
Hand-off views                          pass: every view check, the SDC check of every mode
                                        included
======================================  =====================================================

Clock insertion delay at SS (``make targets``), registers and macros, ps:

==========  =====  =====  =====  =====  =====
Clock       Sinks  Min    Mean   Max    Spread
==========  =====  =====  =====  =====  =====
clk         6833   282.3  340.9  397.3  115.0
ring_clk    244    116.1  120.7  125.7  9.6
tck         157    156.9  164.2  205.9  49.1
==========  =====  =====  =====  =====  =====

``signoff run signoff/bogor_mds.toml --release`` on the same database, at
d98c3fd, then read::

    SIGNOFF PASS bogor_mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run s8, on the fresh-clone build of run 23
------------------------------------------

Run 23 is ``make signoff RECORD=--record`` from a fresh clone with an empty
build folder (runs.rst). Its whole sign-off ended::

    SIGNOFF PASS bogor_mds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that it wrote to runs/signoff.csv equals s7's, and so do the
figures of the table above and the project's own checks: scan shift,
capture (0 mismatches), BIST on the routed netlist (13,533 cycles), the
four-state reset (15 of 15), the targets and the hand-off checks. ``signoff
run signoff/bogor_mds.toml --release`` on the same database read::

    SIGNOFF PASS bogor_mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run s9, on the fresh-clone build of run 24
------------------------------------------

Run 24 is ``make signoff RECORD=--record`` from a fresh clone of 00b2cb9
with an empty build folder, the build of release 1.0 (runs.rst). Its whole
sign-off ended::

    SIGNOFF PASS bogor_mds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with signoff/pending empty. Every figure that it wrote to runs/signoff.csv
equals s7's and s8's, as do the project's own checks from the same ``make
signoff`` and the figures below, which are also those of the s7 table above.

======================================  =====================================================
Figure or check                         s9 (run 24)
======================================  =====================================================
Setup at SS, ``func``, ``capture``,     +3.6 ps (``commit_flush`` to
``mbist``                               ``u_forward_lane_1.cancel_valid``)
Hold at FF, every mode                  +3.3 ps
Clock slew at TT, worst                 36.4 ps
Port register skew, ``clk`` at SS       51.6 ps
Static IR drop at the workload          1.395% (estimate)
Workload power                          39.81 mW (estimate)
Placed cells, utilization               40,166, 61.3%
Scan shift, capture, BIST, reset        pass: 16 chains, 0 mismatches, 13,533 cycles,
                                        15 of 15 outputs known
Targets, hand-off views                 pass
======================================  =====================================================

``signoff run signoff/bogor_mds.toml --release`` on the same database read::

    SIGNOFF PASS bogor_mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run s10, on the working build of release 1.1
--------------------------------------------

Run 25 builds release 1.1's flow (runs.rst, release_1_1.rst). Sign-off
without ``--record`` on its database ended::

    SIGNOFF FAIL bogor_mds (not signed off): 27 passed; failed: crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed because runs/signoff.csv holds release 1.0's figures,
among them its setup slack (0.0036 ns against 0.0272 ns now), and only a
``--record`` run writes them anew. ``crossings`` failed in every mode on one
path::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_reset.second_stage (ring_clk) to scan_out[4] (clk).

Run 25's placement differs from run 24's, so the scan stage now ends chain 4
on the last stage of the ring reset synchronizer, a ``ring_clk`` flop, where
it ended on ``u_register_ring.ring_out`` before. The scan output entry in
signoff/bogor_mds.toml named the ring's own flops only. It now names that
flop too, for the same reason, and ``signoff run --only crossings`` on run
25 then passed. Every other check passed, with these figures:

======================================  =====================================================
Figure or check                         s10 (run 25)
======================================  =====================================================
Setup at SS, ``func``, ``capture``,     +27.2 ps (``u_store_buffer.wake_1_even_tag[1]`` to
``mbist``                               ``u_queue_bank_1.grant_slot[46]``)
Setup at SS, ``shift``                  +513.0 ps
Hold at FF, every mode                  +6.8 ps (+31.5 ps at SS)
Clock slew at TT, worst                 31.6 ps
Port register skew, ``clk`` at SS       29.4 ps
Data slew at SS, worst                  304.2 ps
Static IR drop at the workload          1.657% on VSS, 0.965% on VDD (estimate)
Workload power                          39.49 mW (estimate)
Placed cells, utilization               39,993, 61.2%
======================================  =====================================================

Run s11, on the fresh-clone build of run 27
-------------------------------------------

Run 27 is ``make signoff RECORD=--record`` from a fresh clone of 6e6907a
with an empty build folder, the build of release 1.1 (runs.rst). Its whole
sign-off ended::

    SIGNOFF PASS bogor_mds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with signoff/pending empty. It wrote release 1.1's figures to
runs/signoff.csv. Every figure of its report equals s10's but the time of
the RTL simulation, so the table of s10 above stands for s11, and
``crossings`` passed with the scan output entry of 6e6907a. The
project's own checks from the same ``make signoff`` passed too: scan shift,
capture (0 mismatches), BIST on the routed netlist (13,533 cycles), the
four-state reset (15 of 15), the targets and the hand-off checks. ``signoff
run signoff/bogor_mds.toml --release`` on the same database read::

    SIGNOFF PASS bogor_mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Runs s14 and s15, on the fresh-clone build of run 30
----------------------------------------------------

Run 30 is ``make signoff RECORD=--record`` from a fresh clone of 44829a6
with an empty build folder, the build of release 1.2 (runs.rst). Sign-off
s14 judged release 1.1's final database with signoff/bogor_mds.toml, and
sign-off s15 the ECO's with signoff/bogor_mds_eco1.toml and the mutants of
seed 5::

    SIGNOFF PASS bogor_mds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bogor_mds_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure of s14 equals s11's, and every figure of s15 equals s13's
(eco1.rst), but the time of the RTL simulation, so runs/signoff.csv was left
as it was. The project's own checks from the same ``make signoff`` passed on
both databases: the hand-off checks, scan shift, both capture procedures (0
mismatches), BIST on the routed netlist (13,533 cycles), the four-state
reset (15 of 15), the targets, and on the ECO the patch and register
comparison cases. ``signoff run --release`` on each database read::

    SIGNOFF PASS bogor_mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bogor_mds_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Runs s21 to s23, on the fresh-clone build of run 46
---------------------------------------------------

Run 46 is ``make signoff RECORD=--record`` from a fresh clone of ec421a7
with an empty build folder, the build of release 1.3 (runs.rst). Sign-off
s21 judged release 1.1's final database with signoff/bogor_mds.toml, s22
ECO 1's with signoff/bogor_mds_eco1.toml and the mutants of seed 5, and s23
ECO 2's with signoff/bogor_mds_eco2.toml and the mutants of seed 1::

    SIGNOFF PASS bogor_mds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bogor_mds_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bogor_mds_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff RECORD=--record`` left runs/signoff.csv as it was, so every
recorded figure of s21, s22 and s23 equals the committed one, and every
figure of s23 but the time of the RTL simulation equals s20's (eco2.rst).
The project's own checks of the same ``make signoff`` passed on all three
databases but one bad-input case of ECO 1's cone copy, whose expected
message was out of date and which passed at 2ed17ef (eco2.rst).
``signoff run --release`` on each database, run
in the same clone beside ``make signoff`` once that database's sign-off had
passed, read::

    SIGNOFF PASS bogor_mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bogor_mds_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bogor_mds_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
