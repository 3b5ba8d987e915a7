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
