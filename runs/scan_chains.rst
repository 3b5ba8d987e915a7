Scan stitching by location
==========================

``flow/scan_stitch.tcl`` legalizes the global placement, cuts the scan flops
into 16 groups of equal size along two Hilbert curves (one for each half of
the die), and orders each group from its ``scan_in`` pin. Core clock flops
come first and ``ring_clk`` flops last, with one ``DLLx1_ASAP7_75t_R`` lockup
latch on the launching flop's clock between them. The chains are written to
``build/flow/bogor_mds/scan_chains.txt``, which ``scripts/check_floorplan.tcl``
checks against the netlist.

The rule that no chain segment crosses the macro field needed three runs to
settle, all on the same 48-entry placement with 7,011 scan flops.

Runs
----

The first run ordered each group by nearest neighbour on the global
placement and counted a link as crossing when its straight line touched any
macro. It stopped with 6 crossing links, among them::

    Chain 2 link into u_register_ring.nodes\[13\]$_SDFFE_PP0P_ crosses a macro
    Chain 7 link into u_queue_bank_0.u_age_matrix.g_row\[4\].g_pair\[38\].row_older$_SDFFE_PP0P_ crosses a macro
    Chains: 16, lockup latches 7, longest link 92.3 um, links across a macro 6

Two causes showed in the coordinates. Global placement leaves a few flops on
top of macro edges, so the stage now legalizes first (three cells under the
north pins needed a 200-row displacement limit). And the queue banks sit in
a pocket closed by the predictor row to the north and the payload column to
the east, so a group that spans the pocket and the rest of the block has no
straight link out of it. One square Hilbert curve over the 1.6 to 1 die made
such groups often, with one part below the predictor row and the other above
it; the second run, with flops that have no clear link inserted where they
add the least wire, still gave 154 crossing links in one chain.

Fix
---

The macro field is taken as what the plan means by it: the array of eight
store macros in the middle band. Links may pass over the predictor row and
the payload macros, which lie inside the west band. A link counts as
crossing only when both of its L-shaped routes run through a store macro,
since the router takes one of them. The die is covered by two square curves.

============================  ===========  ===========  ===========
Figure                        First run    Second run   Fix
============================  ===========  ===========  ===========
Links across the field        6            154          0
Longest link (um)             92           118          70
Links over 30 um              not counted  not counted  13
Chain lengths (flops)         438 to 439   438 to 439   438 to 439
Lockup latches                7            7            6
============================  ===========  ===========  ===========

Not checked
-----------

No chain is shifted in simulation here, and hold on the chains is left to
the clock tree and hold repair. The 13 links over 30 um are listed in the
stage log.

Chain definition and capture, run 17
------------------------------------

The hand-off definition of the chains is traced from the routed database
itself, not taken from the file that the stitch stage writes.
``scripts/handoff/scan_definition.tcl`` follows each chain from its
``scan_in`` port through SI and QN of the flops, D and Q of the lockup
latches, and the buffers, delay cells and inverters on the links, to its
``scan_out`` port. It stops with an error when a link reaches no scan input
or more than one, when the lengths differ by more than two flops, or when a
scan flop is in no chain. It writes ``build/handoff/bogor_mds.scandef``
(one chain for each port pair in a partition of its own, ``START PIN`` and
``STOP PIN`` on the ports, the elements ``ORDERED`` with their ``IN`` and
``OUT`` pins, each lockup latch as ``BITS 0``) and the listing
``build/handoff/bogor_mds_scan_chains.txt``, and then reads the SCANDEF back
through OpenROAD's DEF reader and compares it with the trace. The scan shift
and capture simulations take their chains from that SCANDEF.

The figures below come from the routed database of run 17 (commit aef3bed,
``final.odb`` with sha256 b4423a1e8c08d817...), run with the scripts of
commit 39b3a90 and three threads::

    ODB=/var/cache/bogor-mds/keep/run17/final.odb
    make scan_definition NETLIST_ODB=$ODB
    SIM_THREADS=3 make scan_shift_sim NETLIST_ODB=$ODB
    SIM_THREADS=3 make capture_sim NETLIST_ODB=$ODB
    SIM_THREADS=3 make scan_shift_cases NETLIST_ODB=$ODB
    SIM_THREADS=3 make capture_cases NETLIST_ODB=$ODB

The final database will differ, so you must run the same commands on it.
``make scan_definition`` takes 4 s, the shift simulation 10 s and the
capture simulation 10 s, plus 30 s and 50 s when Verilator has to build
their models.

Chains
~~~~~~

The trace found all 16 chains, 7,049 flops (every ``SDFH`` cell of the
block) and 5 lockup latches. Its order equals the order of the run's own
``scan_chains.txt`` element for element, and the netlist written from the
database gives the same SCANDEF.

=======  ======  ======================  ==========  ======================
Chain    Flops   Ring flops              Lockup      ``scan_out`` polarity
=======  ======  ======================  ==========  ======================
0        440     106, from position 334  1           true
1        440     16, from position 424   1           true
2        441     78, from position 363   1           inverted
3        441     16, from position 425   1           inverted
4        441     28, from position 413   1           inverted
5 to 15  440 or  none                    none        true at 440, inverted
         441                                         at 441
=======  ======  ======================  ==========  ======================

Every lockup latch is a ``DLLx1_ASAP7_75t_R`` named ``scan_lockup_N``,
clocked by ``clk``, transparent while ``clk`` is low, and stands between the
last ``clk`` flop and the first ``ring_clk`` flop of its chain. Every flop
takes its clock on the rising edge, and no link holds an inverter. The links
of a chain hold 54 to 183 buffers and delay cells.

Capture
~~~~~~~

``make capture_sim`` runs in ``capture`` mode (``test_mode`` high). It
resets the TAP with ``trst_n`` and keeps ``tck`` low, loads a pseudo-random
state into every flop through ``scan_in`` with ``scan_enable`` high (441
shift cycles at 10 ns), sets random values on the functional inputs, drops
``scan_enable``, pulses ``clk`` once at the 1.111 ns period (556 ps high),
raises ``scan_enable`` and unloads while the next pattern is loaded. The
last of the four patterns captures with ``rst_n`` low, through the reset
bypass of ``test_mode``.

The reference is the same netlist in a second run, which deposits each
pattern's state into the flops by name, holds ``scan_enable`` low and pulses
``clk`` once. The netlist under test can be replaced (``CAPTURE_NETLIST``),
while the reference always comes from the database. The test run also reads
every flop after each load, so a bad load is told apart from a bad capture.

=======  ============  ===============  ================  ==========
Pattern  ``rst_n``     Flops compared   New value taken   Mismatches
=======  ============  ===============  ================  ==========
0        high          7,049            849               0
1        high          7,049            948               0
2        high          7,049            910               0
3        low           7,049            1,268             0
=======  ============  ===============  ================  ==========

The bench printed ``FIGURE capture_flops_compared 28196``, ``FIGURE
capture_mismatches 0`` and ``FIGURE capture_load_errors 0``.

The comparison leaves these out:

* The macros are stand-ins (``scripts/sim/capture_macros.sv``) whose read
  data is one word for each pattern, because the real read registers would
  hold what the shift cycles wrote. Macro writes, addresses and read timing
  are left to the BIST simulation.
* The cell models have no delays, so the 1.111 ns pulse checks the sequence
  and not the paths. At-speed timing is sign-off's ``capture`` mode at SS
  and FF.
* A fault that the netlist shares with its reference, such as a logic error
  in both, can't show here. Sign-off's equivalence and gate-level checks
  cover that.
* ``ring_clk`` and ``tck`` do not pulse in the capture, so the 244 ring
  flops are compared while they hold, and the TAP's own flops, which are not
  scanned, are not compared.
* Each pattern has exactly one capture pulse, so a launch and capture pair of
  pulses is not simulated.

Bad inputs
~~~~~~~~~~

``make scan_shift_cases`` and ``make capture_cases`` build each bad input
from the good netlist or SCANDEF with a generator in tests/cases, run the
check on it, and pass only when the check fails. All five failed as they
must.

=====================  =============================  ==============================================
Check                  Bad input                      What failed
=====================  =============================  ==============================================
Definition             ``scan_cut_link.sed``, the     chain 4 reaches no scan input after
                       first SI in the netlist tied   ``u_register_ring.state[0]``, lengths 418 to
                       low                            441, unchained flops
Shift                  ``scan_cut_link.sed``          structure check, and 117 of 256 bits of chain
                                                      4 follow no delayed copy of the input
Shift                  ``scan_wrong_length.awk``,     structure check, and chain 5 returns the input
                       tenth flop of chain 5 left     440 cycles later where the SCANDEF gives 439
                       out of the SCANDEF
Shift                  ``scan_moved_element.awk``,    structure check, three links of chain 3 are
                       100th flop of chain 3 moved    driven by other flops than the SCANDEF gives
                       five places
Capture                ``capture_tied_d.sed``, D of   2 mismatches (patterns 0 and 2) at that
                       bit 0 of verify lane 0's       flop, no load error
                       replay index tied low
=====================  =============================  ==============================================

The moved element is caught by the structure check alone, since the shift
bench sees only each chain's length and polarity. A capture run on the same
SCANDEF, made once by hand with ``SIM_BUILD`` pointed to a folder of its own
so that it does not replace the good model, found 14 load errors and 12
mismatches, the first of them at positions 99 to 104 of chain 3.

Open items
~~~~~~~~~~

The definition is not yet part of ``make handoff``, and ``make signoff``
runs the shift simulation, which now writes the definition first, but not
the capture simulation or the bad inputs. The length check of the
definition was seen failing only together with the cut link.
