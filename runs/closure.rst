Closure of the first full pass
==============================

Sign-off run s4 (run 17) left three classes open: setup at SS missed by
16.3 ps, 28 clock pins were over the 60 ps slew limit at TT, and 320 ports met
logic with no buffer. This pass fixes each at its cause in the flow scripts
and rebuilds the block once (runs 18 and 19, commits 6bc46ed to f285344), with the
RTL frozen, ``QUEUE_ENTRIES`` at 48 and the outline fixed at 165.888 x
103.680 um. Every figure below names its run. Figures through the macros, the
power and the IR drop rest on the macros' typical-only views and are
estimates.

Port buffers and the north strip
--------------------------------

The flow of run 17 buffered no port. Sign-off's ``port_buffers`` item listed
320 ports that meet logic directly, and the dispatch and commit pins could
not take buffers where they stood, because the predictor row reached the
north edge of the core and about 106 of the 147 north pins stood over it.

Run 18 moves the predictor row down by twelve rows (3.24 um) and cuts the
keep-out above and below every macro from 2 um to two rows (0.54 um), since
the kit's macros have their pins on the west edge only. The north strip then
holds ten rows over the predictor row's keep-out, and the queue banks below the row lose only 0.7 um.
After the grid, every switching port gets a ``BUFx4`` in the free sites beside
its pin, and the scan stage buffers the scan ports. The nets between the ports
and their buffers are kept from repair.

::

    Buffered 763 ports, farthest 0.67 um from its pin; no logic or a constant on
    dispatch_load_0_pc[0], dispatch_load_0_pc[1], dispatch_load_1_pc[0],
    dispatch_load_1_pc[1], train_pc[0], train_pc[1]
    Buffered 32 scan ports, farthest 0.03 um from its pin
    check: port buffers ok (795 ports buffered at their pins, 0 not: )

The floorplan check (``make check``) now holds every port with logic to one
buffer within 3 um of its pin. It fails on the run 17 database with 795 ports
unbuffered.

Two faults showed up on the way, both in the flow's own scripts:

* The floorplan IR check read 10.9% of static drop on VDD, in the rows of the
  port buffers only. The check spreads the logic's power over filler cells,
  and the input port buffers drew the timer's default input activity on top
  (84 uW each, 47 mW in all). The check now holds the inputs still, and reads
  0.53% on VDD and 0.99% on VSS, as without the buffers.
* The first version kept the port buffers' supply nets from repair along with
  their signal nets, because VDD and VSS are also ports. Later
  ``global_connect`` calls then skipped both nets. Only signal nets are kept
  now.
* Timing-driven global placement stopped with RSZ-3006 when the buffer cells
  themselves were kept from repair, since its trial buffering can't insert a
  buffer in front of a kept load. The cells are fixed through global
  placement and then released, and only the port nets are kept.

Input nets with 17 to 64 loads get one buffer for each 16 loads, placed among
them (one net in run 18).

Clock gates and clock slew
--------------------------

In run 17 the seven clock gates of the RTL each drove a subtree of their own.
A forward lane's gates clocked registers from queue bank 1 to the east edge,
113 um apart, and the tree builder drove flops up to 72 um from their leaf
buffer (``clkbuf_4_8__f_u_forward_lane_1.s5_clock`` at 122, 26 um driving
``u_forward_lane_1.lane_entry[6]`` at 50, 21 um). Sign-off read 99.1 ps of
clock slew there at TT. The ECO's leaf splits on the routed database had
brought it down from 129 ps, but they moved clock arrivals after routing, and
the hold cell that then went on the ``store_0_tag[0]`` path cost 16.3 ps of
setup.

Run 18 fixes the structure before the tree is built. Each gate is copied for
every cluster of its registers within 24 um and 64 registers, on the same
enable, and each copy stands among its registers:

::

    Clock gate u_forward_lane_0.u_s4_gate.u_cell: 172 registers in 11 clusters
    Clock gate u_forward_lane_1.u_s5_gate.u_cell: 171 registers in 9 clusters
    Clock gate u_store_buffer.u_even_gate.u_cell: 120 registers in 2 clusters
    Added 38 clock gate copies

The first tree on the copies (not kept) showed that the builder treats clock
gates as macro sinks on a short tree of their own and does not balance it
against the registers' tree: the gated registers arrived about 165 ps before
the others. The tree stage now moves each gate's clock pin to the register
tree buffer whose arrival brings its registers' mean arrival to that of the
ungated registers, and removes the gates' own buffers:

::

    Hung 45 clock gates on the register tree, registers at a mean of 316.2 ps,
    worst expected offset 9.0 ps
    Removed 12 clock buffers left without loads

The leaf splits are gone from the ECO. On placement estimates after the tree,
the worst clock pin read 51.3 ps at TT (8 of 7,224 pins over 50 ps).

Why the tree is deep
~~~~~~~~~~~~~~~~~~~~

A register of ``u_mbist`` in run 18 is clocked through seven buffers:

::

    clk port (83, 104) > delaybuf_13_clk (83, 78) > clkbuf_regs_0_clk (83, 52)
    > clkbuf_0_clk_regs (83, 52) > clkbuf_1_0_0_clk_regs (55, 45)
    > clkbuf_3_1_0_clk_regs (53, 19) > clkbuf_5_4__f_clk_regs (60, 12)
    > clkbuf_leaf_274_clk_regs (52, 11) > register (51, 13)

The pin stands on the north edge, 52 um from the core's centre, where the
builder starts its H-tree. The builder clusters the 5,755 ungated registers
into about 300 leaves of up to 20 and needs five H-tree levels to reach them
over 117 x 72 um, three of them buffered, so a register at a corner is about
180 um of buffered wire from the pin. The trunk holds one delay buffer of the
builder's own and a pair of buffers at the centre (``clkbuf_regs_0_clk``,
which drives only ``clkbuf_0_clk_regs`` beside it) that exist because the
builder splits the clock into a tree for registers and one for macro sinks.
That pair costs about 15 ps at SS. It is kept, because every register shares
it, so its delay and its derate cancel in every register-to-register path
(clock reconvergence pessimism removal), and shortening it would gain about
1 ps of OCV. The derate that matters falls on the levels below the point
where two registers' paths part, which are the H-tree levels and the leaves.

ECO
---

The ECO of run 17 routed the whole block again on the kept guides, because an
incremental route had stopped with DRT-1231 on a pin that no ECO cell stood
beside. Its own timing also differed from sign-off by 8 to 25 ps in both
directions (s2 to s4).

DRT-1231 was reproduced on run 17's routed database:

::

    [ERROR DRT-1231] Pin u_queue_bank_0.slot_granted\[31\]$_SDFF_PP0_/SE does not have access point

The original route reaches that SE pin on the flop's M2 shape at y 70.155 um,
in gcell row 123, while the pin's preferred access point is on M1 at y
70.083 um, in row 122, and the net's guides cover the row-122 gcell on M3
only. An incremental route maps that wire end to the pin in a worker that
holds none of the pin's access points, and stops. The ECO now scans every
kept wire (12 s) and routes again each net whose wire lands on a pin's M2
shape in a gcell without one of that pin's access points (1,427 nets on run
17, mostly SI, D and SE of scan flops), together with the nets of the new and
resized cells. Every other cell is locked. Why the ECO's router lacks the
access points that the first route used was not found, and the test is a
broad superset. On run 19 it was not enough, as the result below shows, and
the whole-block route, kept as a fallback in flow/eco_route.tcl, ran instead.

The ECO's timing now follows sign-off: the SPEF is read before the SDC, the
SDC again after the repairs, and each clock's reference register is logged.
Every round is extracted in a session of its own and timed in ``func``,
``shift``, ``capture`` and ``mbist`` at SS and FF, one corner a session, with
sign-off's libraries, derates and checks, and another round follows while a
check fails, up to three. Hold is repaired with a 25 ps setup margin.

On run 17's own ECO database, against sign-off s4, the new check equals
sign-off on its 20 worst setup endpoints (func at SS) and 20 worst hold
endpoints (func at FF) to within 0.1 ps, where the old ECO's timing was up to
63.6 ps off in setup and 21.5 ps in hold. It picks sign-off's reference
registers exactly. Extracts of the worst setup rows (ps):

=======================================  =======  ==============  =============
Endpoint                                 s4       old ECO timing  new check
=======================================  =======  ==============  =============
``u_store_buffer.odd_write[80]/D``       -16.3    +47.3           -16.3
``u_queue_bank_1.free_index[2]/D``       +7.6     +7.0            +7.6
``u_queue_bank_0.grant_slot[39]/D``      +13.8    +19.0           +13.8
``u_queue_bank_1.free_index[1]/D``       +38.0    +7.5            +38.0
Largest difference from s4 (20 setup)             63.6            0.1
Largest difference from s4 (20 hold)              21.5            0.0
=======================================  =======  ==============  =============

On run 17 the new ECO took two rounds: the first left -7.4 ps on the
``store_0_tag[0]`` path, where the resizer's estimate of a new wire buffer's
33 um net read about 30 ps less delay than the route, and the second ended at
+2.6 ps of setup and +5.2 ps of hold at FF in every mode. The resizer's own
estimate of the nets that it creates is what still differs, and the rounds
close that gap.

One statement of the s4 records was wrong. The 104 ps ``HB4`` cell
(``hold7294``) on the ``store_0_tag[0]`` path was already in run 17's routed
database, from the hold repair at global route, and it sits on the fanout-1
segment just before ``odd_write[80]``, not on the 44-load trunk.

Not covered at the time: there was no bad-input case for flow/eco.sh's pass
or fail decision, and its failing branch was seen only on the real miss of
run 17's first round. From eb31150 on, ``make eco_cases`` runs flow/eco.sh
itself on stub sessions (runs/release_1_1.rst).

Release of trst_n
-----------------

Sign-off s4 left recovery and removal of ``trst_n`` against ``tck`` untimed,
because giving ``trst_n`` the TAP ports' budget (40% of ``tck``) as an input
delay would break its 1.111 ns bound into the ``clk`` reset synchronizer. The
release now needs no timing: IEEE 1149.1 asks that TMS be high while TRST*
rises, and with TMS high in Test-Logic-Reset every TAP flop's next state is
its reset value, so a flop that leaves reset an edge later, or inside its
recovery window, sees no change. The specification's reset section gives the
proof register by register and raises the minimum ``trst_n`` pulse to 5
``clk`` cycles (5.6 ns), so that ``done`` is low at the TAP before the
release. ``test=resets`` releases ``trst_n`` at 15 phases of ``tck`` with TMS
high and reads IDCODE from the next edge, and fails on a TAP whose reset is
synchronized into ``tck`` (tests/cases/tap_trst_synchronized.sed, 32 errors).

The tck tree
------------

Sign-off s5 left clock slew open at TT: 61.8 ps against 60 ps on three TAP
flops, all on ``clknet_4_12__leaf_tck``. The builder's log of run 19 reads
"Leaf buffers 0" and an average sink wire of 120 um for ``tck``: it built an
H-tree over the TAP's 157 registers but clustered none of them, and the
buffers of its last two levels stand in groups of four within 2 um of each
other, so each leaf net runs the whole way to its registers.
``clkbuf_4_13__f_tck`` drove five flops over 104 um, and
``clkbuf_4_14__f_tck`` stood 57 um from the nine TAP state flops that it
drives. The ``clk`` and ``ring_clk`` trees have cluster buffers
(``clkbuf_leaf_*``) and met the limit.

Three trials of the tree stage ran on run 19's placement, each through
global route. ``make clock_slew`` times every register clock pin at TT on a
placement estimate; on run 19 that estimate read 8.6% below sign-off (56.5
against 61.8 ps at ``u_tap.data_shift[11]``), so it failed over 55 ps, on run
19's global route with 3 of 7,224 pins over. Run 20 then read 11.0% low (34.5
against 38.7 ps), and the limit is now 53 ps.

========  ====================================================  =================  ================
Trial     Tree stage                                            Worst clock slew   GR func setup
                                                                at TT (estimate)   SS / hold FF
========  ====================================================  =================  ================
run 19    as built                                              56.5 ps, 3 over    +6.0 / -22.1 ps
19a       leaves over 30 um split by copies of their leaf       53.7 ps            +6.2 / -15.7 ps
          buffer, before the dangling buffers are removed
19b       the same after the dangling buffers are removed,      53.7 ps            +13.2 / -8.2 ps
          which also splits three clock gate leaves
19c       19b, and the buffers of a tree with no cluster        34.5 ps            +0.3 / -20.9 ps
          buffer moved to the centroid of their loads
========  ====================================================  =================  ================

Splitting alone (19a, 19b) fixed the spread leaves but moved their wire onto
the parent net, whose new buffers read 91 ps at their inputs, and left the
TAP state flops at 53.7 ps, because their leaf buffer still stood 57 um away.
Trial 19c places every ``tck`` buffer below the one at the port among its
loads, leaves first, and the worst pin falls to 34.5 ps, on a ``clk`` leaf.
The ``clk`` and ``ring_clk`` trees keep the builder's placement. The setup
figures at global route move by some 13 ps between trials that change nothing
on the ``clk`` paths, through the repair that follows the tree; the ECO on
the routed database repairs what remains. 19c is the flow of run 20
(6efb848).

Run 20 fixed the clock slew (38.7 ps at worst in sign-off s6, on a ``clk``
leaf) and broke port register skew instead: 80.2 ps at SS against 55.6 ps,
on 57 of 1,425 port registers. The earliest, ``u_forward_lane_0.s4_data[15]``,
arrived 80 ps before the mean. Its clock gate was one of those hung on
``clknet_leaf_3_clk``, whose ten gates the split of trial 19b onward had
divided into five groups. The tree stage hangs each gate at the end of a wire
whose delay, at 0.5 ps a micron, is part of what lines its registers up with
the rest, and the split took that wire away. The ``clk`` insertion delay
spread at SS grew from 113.1 to 154.4 ps. The tree stage now splits leaves and
moves buffers only in a tree rooted at a port that has no cluster buffer,
which is ``tck`` alone, so ``clk`` and ``ring_clk`` are built as in run 19,
which met port register skew at 53.8 ps. That is run 21 (f542435).

Run 21 gave the same clock slew estimate as 19c (34.5 ps), +5.3 ps of setup
at SS and -16.7 ps of hold at FF at global route, and a clean detailed route.
Its ECO stopped in round 1:

::

    flow: round 1, scan_enable low, slow setup -13.4 ps (TNS -13.4), hold 27.6 ps (TNS 0.0)
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 156 GRT-0703

The setup repair had swapped the threshold voltage of four cells and reached
+21.1 ps, within its 25 ps margin, when its next move, on the path into
``u_predictor.u_training_queue.request_index[8]`` (through the hold cells
``hold7218`` and ``hold7219``), broke the incremental global route that the
ECO keeps open for its changed nets. The setup repairs of runs 19 and 20
sized cells and swapped thresholds only, so the ECO's setup repair now does
that and nothing else (0c9ddeb).

Three trials then ran round 1 of the ECO on run 21's routed database, up to
the end of the setup repair, with the repair's debug messages on:

============================================  ==========================================
Setup repair moves                            Result
============================================  ==========================================
Every move                                    GRT-0703 on the ``request_index[8]`` path
Sizing and buffer removal                     GRT-0703 on the same path
Every move but buffer removal                 +26.2 ps, five threshold swaps, as in run 22
============================================  ==========================================

So a buffer removal raised the error. The log does not name the buffer that
it removed. The ECO keeps the narrower command, since the third trial used
none of the other moves.

Hand-off constraints
--------------------

The hand-off SDC check failed in every mode on run 19: the netlist with the
hand-off SDC read hold at SS 1.6 ps where the database read 24.0 ps, on
``u_forward_lane_0.forward_data[51]`` to the port ``forward_0_data[51]``. The
file had resolved each port budget into a fixed delay from the reference
register's early or late arrival, and a fixed delay gets no credit for the
tree that the reference pin shares with the port's register, which sign-off
removes as reconvergence pessimism. The file now names the reference
register's clock pin for each corner and keeps ``-reference_pin``. On run
19's netlist it then reads 24.8 / 24.0 ps in ``func`` and 442.1 / 24.0 ps in
``shift``, as the database does.

Result
------

Run 22 carries the last fixes (the ``tck``-only tree stage and the ECO's
sizing-only setup repair), and sign-off run s7 on its database reads
``SIGNOFF PASS`` in all four modes at SS, TT and FF (runs/signoff.rst).

==========================================  ==================  ==================  ==================
Class                                       s4 (run 17)         s5 (run 19)         s7 (run 22)
==========================================  ==================  ==================  ==================
Setup at SS, ``func``                       -16.3 ps            +24.8 ps            +3.6 ps
Hold at FF, every mode                      +3.6 ps             +4.6 ps             +3.3 ps
Clock slew at TT, pins over 60 ps           28 (99.1 ps)        3 (61.8 ps)         0 (36.4 ps)
Port register skew, ``clk`` at SS           21.3 ps             53.8 ps             51.6 ps
Ports meeting logic directly                320                 0                   0
``trst_n`` release                          untimed, open       settled, closed     settled, closed
==========================================  ==================  ==================  ==================

The ECO of run 19 took two rounds, each after the incremental route stopped
with DRT-1231 on a pin that the access-point test had not listed
(``u_forward_lane_1.lane_mask[3]/D`` and ``u_store_buffer.even_write[36]/D``),
so the whole-block route ran instead. Run 20 met every mode in one round,
again after the whole-block route. Run 22 met every mode in one round, and
its incremental route finished clean. The cause of DRT-1231 is only partly
found, and the whole-block route stays as the fallback.

Setup at SS has 3.6 ps to spare in s7, on ``commit_flush`` to
``u_forward_lane_1.cancel_valid``. The setup repair on the routed database
works to a 25 ps margin on the resizer's estimate, and the route took the
rest.

Runs 23 and 24 rebuilt the same database from fresh clones, and sign-off
runs s8 and s9 read every figure of s7 again (runs.rst, signoff.rst).
