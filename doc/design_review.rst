Bogor-MDS design review
=======================

The plan was reviewed before design work by reading it against the
requirements, with concrete cases worked through it. A second reading of the
plan added five cases, and the protocol models added one more. Each finding
below is fixed in the design as built, and its test or run is named. A run
named ``test=X`` is a run of the top-level testbench (``+test=X``), which
``signoff run --only bench`` executes.

Plan review
-----------

=====  ========  ================================================  ==================================================  ==============================================
ID     Severity  Failing case                                      Fix                                                 Covered by
=====  ========  ================================================  ==================================================  ==============================================
R1     Serious   Two loads of a group hash to one single-port      Two predictor copies, one for each dispatch slot,   ``test=review`` (both slots on one PC every
                 predictor bank, one waits, and random PCs give    512 entries each. Trainings use idle banks.         cycle) and ``test=workload``
                 about 1.6 loads a cycle                                                                               (``forwarded_loads_per_cycle`` 2.0)
R2     Serious   Two even stores arrive together. The one held a   The store buffer chooses in S0 which store each     ``test=review`` (same-parity pairs every
                 cycle was already broadcast, so a waiting load    index bank writes, and broadcasts only those. A     cycle with loads waiting on each) and the
                 reads the row on the edge of the held write       held store is broadcast in its write cycle.         pipeline model
R3     Serious   A load is predicted at distance 127 as its store  A tag outside head to tail drops the prediction.    ``test=wrap`` (distance 127 at a full SQ,
                 commits and the index is reallocated. The ready   Ready bits are cleared at allocation and reset to   producer committing in A+1 to A+4, and a
                 bit is clear and the load waits forever           zero.                                               reallocated index) and both models
R4     Serious   A flush rewinds the tail while a store sits in    A flush kills the store input, hold and broadcast   ``test=flush`` (flush 14 offsets after
                 the hold register. Its tag is reused, and its     registers in its cycle. An allocation clear wins    dispatch, with cancels and held stores) and
                 wrong-path data is forwarded                      over a same-cycle broadcast.                        the message model
R5     Serious   Training has no ready. During the sweep, or with  ``train_ready``. Trainings merge by entry, are      ``test=training`` (training during reset and
                 a hot bank, trainings are lost or overflow        write-only and take their bank after                sweep, a hot entry looked up every cycle,
                                                                   ``train_wait`` cycles. Dropped retrainings are      the queue full)
                                                                   counted.
R6     Serious   ``trst_n`` synchronized into ``tck`` makes the    ``trst_n`` resets the TAP's flops asynchronously.   ``test=resets`` (``trst_n`` released at 15
                 TAP miss the first two edges after reset          Its release is not timed against ``tck``. ``tms``   phases of ``tck``, from either side of a
                                                                   is held high while ``trst_n`` is low and at the     rising edge in its time step to 1 ps before
                                                                   first edge after, where every TAP flop loads its    the next, and the exact IDCODE read with
                                                                   reset value, and the second edge moves the          ``tms`` low from the second edge and from
                                                                   controller.                                         the third) and ``test=bist``
R7     Serious   A core reset clears the BIST result, and          BIST is reset by ``trst_n``. While BIST runs and    ``test=bist`` and ``test=bist_fault`` (core
                 functional writes collide with March writes       until the next core reset, every ready and valid    reset during the run and the readout,
                                                                   output is low.                                      traffic offered during BIST)
R8     Serious   The kit's macro power plus the locked 1.5 mW      Run-time macro views without power groups, a grid   Floorplan IR run of the flow (``make
                 puts the IR check at 3 to 4 times the macro       sized for the bump checkerboard, and an IR check    ir_floorplan``), recorded in runs/, and
                 power                                             on the floorplan.                                   sign-off ``ir`` (1.377% in s4)
R9     Serious   A chain passes from ``ring_clk`` to ``clk``       Ring flops at each chain's tail and a lockup latch  Chain check of the placed design
                 flops with no lockup latch, and shift hold fails  at every clock change.                              (``make check``), the scan shift
                 by 42 ps at FF                                                                                        simulation on the routed netlist and
                                                                                                                       ``shift`` hold at FF (+3.6 ps in s4)
R10    Serious   The predictor row above the payload macros left   Three bands in x with no macro of one band over     Floorplan check in CI (``make check``) and
                 no room for 48-entry queue banks                  another; core size from the synthesis.              placement at ``QUEUE_ENTRIES`` = 48
R11    Serious   A row of four store macros with pins on one edge  Facing pairs around a shared channel and a 20 um    Global-route overflow and the congestion map
                 forces 318 signals over one macro on M6           bus channel between the rows.                       of the first placement, in runs/
R12    Minor     "Six cycles later" for data that leaves five      The latency is stated in edges.                     ``test=review`` (data five edges after the
                 edges after S0                                                                                        store transfer)
R13    Minor     ``scan_enable`` held at 1 in the flow stops       The flow's SDC leaves ``scan_enable`` and           ``shift`` hold at FF in sign-off (+3.6 ps
                 every edge at the clock gates, so gated branches  ``test_mode`` free.                                 in s4)
                 get no hold repair in shift
R14    Minor     A register group behind a closed clock gate       The clock-gate wrapper opens while its domain is    Four-state reset simulation (15 of 15
                 keeps its start value through a synchronous       in reset.                                           outputs known in s4), gate-level runs
                 reset                                                                                                 from random starts
=====  ========  ================================================  ==================================================  ==============================================

Second review of the plan
-------------------------

=====  ========  ================================================  ==================================================  ==============================================
ID     Severity  Failing case                                      Fix                                                 Covered by
=====  ========  ================================================  ==================================================  ==============================================
C1     Serious   Two stores write address A. A load predicted on   ``forward_k_sq_tag`` names the supplying store.     ``test=review`` case 1 (the bench's
                 the older one is forwarded its data and passes    The load-store queue compares it with the           load-store queue trains on the wrong
                 verification, since nothing names the supplier    youngest older matching store and trains on a       supplier, and the next instance is
                                                                   difference.                                         predicted on the right store)
C2     Serious   Store data arrives while its group waits in a     Tags are allocated and their ready bits cleared     ``test=review`` case 2 (queue bank 0 full,
                 skid. The later allocation clears the ready bit   in the acceptance cycle. Nothing after acceptance   store data in the cycle after acceptance)
                 and the load waits forever                        stalls.                                             and both models
C3     Serious   The load pipe can't tell a released load from a   ``dispatch_status_k_*`` gives held or released      ``test=review`` case 3, and the status check
                 held one, so it either hangs or runs ahead        for every accepted load in A+4.                     of every run's scoreboard
C4     Serious   A grant reads a store word on the edge on which   A read that meets a write of the same word gives    ``test=wrap`` case 4 (store written on the
                 a later store rewrites it, and the data and       no forward. The register file model returns         read edge of an uncancelled grant) and the
                 address macros resolve it differently             unknown data on such a collision.                   pipeline model
C5     Serious   Forwarded data is extended without knowing        ``dispatch_load_k_signed``, kept in the payload     ``test=review`` case 5 (signed and unsigned
                 whether the load is signed                        word, selects the extension.                        loads of every size and offset)
=====  ========  ================================================  ==================================================  ==============================================

Protocol models
---------------

=====  ========  ================================================  ==================================================  ==============================================
ID     Severity  Failing case                                      Fix                                                 Covered by
=====  ========  ================================================  ==================================================  ==============================================
M1     Serious   A store younger than a load commits before the    The interface requires commit in program order,     Message model; ``test=random`` (its core
                 load's insert. The head passes the load's store   and dispatch releases a load whose store position   commits stores past loads that are still in
                 position, the range check wraps, and the load     the head has passed.                                the block)
                 waits on a tag that never comes
=====  ========  ================================================  ==================================================  ==============================================


Closure of the first full pass
------------------------------

Sign-off run s4 (run 17 in runs/runs.rst) was read against the requirements
and the flow scripts, and each open class was traced to its cause. The fixes
of F1 to F5 are in the flow scripts of run 18. F6 and F7 were found on run 19
and sign-off s5, and their fixes are in run 20. F8 was found on run 20 and
sign-off s6, and its fix is in runs 21 and 22, as is that of F9.
runs/closure.rst records each one with its figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - Serious
     - The predictor row stood flush with the north edge of the core, so about
       106 of the 147 dispatch and commit pins stood over it and no buffer or
       input register could sit at its pin.
     - The predictor row moves down twelve rows (3.24 um), and macros keep
       two rows above and below instead of 2 um, which leaves ten rows over
       the keep-out for the north port buffers and the dispatch input
       registers.
     - ``make check`` (north strip of 12 to 16 rows, port buffers) and run 18
   * - F2
     - Serious
     - The ECO's own timing was 8 to 25 ps off sign-off (s2 to s4), in both
       directions. It timed new nets without wire, read the SDC before the
       parasitics, so the port budgets counted from another register than
       sign-off's, and nothing timed its routed result.
     - Every stage estimates parasitics before it reads the SDC and logs each
       clock's reference register. The ECO reads the SPEF first, routes only
       the changed nets, extracts its result in a session of its own, times
       every mode at SS and FF as sign-off does, and repeats up to three
       rounds.
     - ``make eco`` (flow/eco.sh) in run 18, against sign-off s5
   * - F3
     - Serious
     - A forward lane's clock gate drove registers up to 113 um apart, and
       its subtree's leaves read 99.1 ps of clock slew at TT against 60 ps.
       The ECO split those leaves after routing, moved clock arrivals, and a
       hold cell that followed cost 16.3 ps of setup.
     - Each clock gate is copied for every 24 um cluster of its registers
       before the tree is built, each gate is then hung where its registers'
       mean arrival meets the other registers', and the ECO splits no leaf.
     - Sign-off ``clocks`` in s5, and the clock slew at TT after the tree in
       run 18
   * - F4
     - Serious
     - The flow buffered no port, and 320 ports met logic directly.
     - Every switching port gets a buffer beside its pin after the grid, and
       the scan stage buffers the scan ports. The port nets are kept from
       repair.
     - Sign-off ``electrical`` (``port_buffers``) in s5 and ``make check``
   * - F5
     - Minor
     - R6 said that ``trst_n`` was timed for recovery and removal against
       ``tck``, which the constraints did not do, and the records quoted a
       mutant figure that no recorded run gave.
     - The release of ``trst_n`` needs no timing with ``tms`` high, as the
       specification's reset section shows, and R6 says so. The records
       quote only recorded runs.
     - ``test=resets`` (15 phases of ``tck``) and the mutant figures of s5
   * - F6
     - Serious
     - The tree builder clustered none of the 157 ``tck`` registers: every
       ``tck`` buffer stood beside the TAP, and its leaf nets ran up to
       104 um. Sign-off s5 read 61.8 ps of clock slew at TT on three TAP
       flops against 60 ps.
     - After the clock gates are hung, each leaf net whose sinks spread over
       30 um is split by a copy of its leaf buffer for every 24 um group, and
       the buffers of a tree with no cluster buffers move to the centroid of
       their loads, leaves first.
     - ``make clock_slew`` (53 ps on a placement estimate at TT; fails on run
       19's global route) and sign-off ``clocks`` (``slew``) in s6 and s7
   * - F7
     - Minor
     - The hand-off SDC resolved each port budget into a fixed delay from the
       reference register's early or late arrival. That loses the
       reconvergence credit on the tree that the reference pin shares with
       the port's register, and the netlist with it read hold at SS 22.4 ps
       below the database (run 19).
     - The budgets keep ``-reference_pin`` on the reference register's clock
       pin, named for each corner.
     - ``make handoff`` (SDC check of every mode) on runs 19, 20 and 22
   * - F8
     - Serious
     - The first fix of F6 split every spread clock leaf, among them the
       leaves that clock gates hang on for their wire delay. In run 20 the
       gated registers then arrived up to 80 ps before the mean, and sign-off
       s6 read port register skew of 80.2 ps at SS against 55.6 ps.
     - Leaves are split, and buffers placed among their loads, only in a tree
       rooted at a port that has no cluster buffer (``tck``).
     - Sign-off ``clocks`` (``port_skew``) in s7 (run 22)
   * - F9
     - Minor
     - The ECO's setup repair on run 21 stopped with GRT-0703 in the
       incremental global route, on a buffer removal (closure.rst, three
       trials on run 21's routed database).
     - The ECO's setup repair sizes cells and swaps thresholds only, as the
       repairs of runs 19 and 20 did.
     - ``make eco`` in run 22 (one round, incremental route clean)
   * - F10
     - Minor
     - The global route stage counted the overflow after its repairs from
       the file named at ``global_route -end_incremental``, which the router
       ignores, so runs 21 to 23 printed 0 where one gcell was one track
       over its capacity.
     - Each count takes the report that the router writes and keeps it
       under its own name; the layout picture draws the overflow after the
       last repair.
     - Run 24 (runs.rst), and the stage run on run 23's tree database

Review of release 1.0
---------------------

Release 1.0 (sign-off s9, run 24) was read as a chip team reads a hand-off:
the constraints, the flow scripts, the run records and the views. No flow was
run for the reading. The fixes are in the flow of run 27, the build of
release 1.1, and runs/release_1_1.rst records each one with its figures.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - Serious
     - Every mode held ``scan_enable`` by case analysis, so its paths to the
       7,049 scan flops and the 45 clock gates were timed nowhere. Run 3 had
       missed the 1.111 ns bound on it by 57.1 ps through 18 buffers.
     - ``shift`` leaves ``scan_enable`` free with ``test_mode`` high, so its
       rise and fall are timed from 4 ns after a ``clk`` edge to the next.
       ``make targets`` measures how long it takes to settle
       (scripts/scan_enable_timing.tcl, which fails on release 1.0's
       ``shift`` SDC). The specification states the tester's procedure and
       the clocks of a capture.
     - Sign-off ``shift`` in s11 (run 27), and ``make targets`` in run 27
   * - H2
     - Serious
     - The flow's SDC made ``clk`` and ``ring_clk`` asynchronous with no
       hold check, so hold repair never saw a ``ring_clk`` to ``clk`` path,
       and the ring tree arrived 220 ps before ``clk``. With ``scan_enable``
       free, run 24's database missed ``shift`` hold by 158.5 ps at SS and
       103.2 ps at FF on the ring handshake's ``clk`` flops, which a false
       path on their D pins had hidden. Four ``HB4`` cells stood at
       ``scan_out`` ports by rule.
     - A chain of ``BUFx2`` buffers at the ``ring_clk`` root brings the ring
       tree's mean arrival to ``clk``'s. The flow's SDC gives ``ring_clk``
       nine ``clk`` periods and keeps hold between the two clocks, in every
       stage and the ECO. The false path and the rule-placed cells are
       removed.
     - Sign-off ``shift`` hold at SS and FF in s11 (run 27)
   * - H3
     - Serious
     - The ``clk`` tree kept the builder's delay buffer and a register and
       macro split pair on its trunk, and its insertion delay at SS ran from
       282.3 to 397.3 ps (mean 340.9 ps, run 24). Every port path pays 5%
       OCV on each side's unshared tree.
     - The builder makes no delay buffers or dummy loads. Each gate hangs on
       a copy of the register tree buffer that lines its registers up with
       the ungated ones. The latency per corner and its cost are in
       doc/integration.rst.
     - ``make targets`` (latency) in run 27, sign-off ``clocks`` in s11 (run 27)
   * - H4
     - Serious
     - flow/eco.sh exited 0 after a last round that missed, so the stage was
       stamped and the final database, GDS and views were built from it.
       The ECO's own overflow was not counted.
     - The stage fails without a stamp when its last round, or a round that
       changed nothing, still misses. The ECO names its congestion report
       at its first global route and counts it.
     - ``make eco_cases``, whose stage cases fail on the eco.sh of 9bebb17
   * - H5
     - Minor
     - The hand-off SDC check read a copy of the kit's sequential Liberty
       without the clock gates' arc condition, which the chip team did not
       get. With the kit's own library, release 1.0's ``shift`` SDC leaves
       1,054 registers behind the 45 gates with one clock edge. The Liberty
       check compared 7 outputs and 8 inputs.
     - No SDC holds a gate's ENA or SE at 1, so the hand-off reads the kit's
       own Liberty, and the SDC check requires both clock edges at every
       register. The Liberty check compares every port.
     - ``make handoff`` in run 27, and ``make handoff_cases`` with release
       1.0's ``shift`` SDC
   * - H6
     - Minor
     - The macros' check arcs carried no derate, though their views are
       typical only (run 24 then missed hold at FF by 1.3 ps on four macro
       inputs). The ECO's hold margin was 5 ps, and setup at SS had 3.6 ps
       on ``commit_flush`` to ``u_forward_lane_1.cancel_valid``, a register
       clocked 70 ps before the mean. Global placement is stock.
     - The macros' setup and hold checks get 10% in every mode, and the ECO's
       hold margin is 10 ps. The ``commit_flush`` path's capture register
       lost its 70 ps to the spread of the tree, which H3 narrows, and the
       pin stays where it is. Three region trials for the queue banks
       failed in global placement and are not kept.
     - Sign-off s11 (run 27), and runs/release_1_1.rst for the region trials

Review of the ECO 1 plan
------------------------

The plan of ECO 1, which adds the ``min_confidence`` field of configuration
node 0 as a change on release 1.1's routed database, was read against the
requirements, the released RTL, testbench and run records, and the sign-off
command's help before any work on it. The plan carries every fix. H7 was
found in the reading of release 1.1 and stays open until the next full
rebuild of the block.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - Serious
     - With ``min_confidence`` reset to 2 and 0 acting as 1, node 0 reads
       0xA3 after reset where release 1.1 reads 0x23, and software that
       writes bits 7:6 as 0 (release 1.1's testbench writes 0x3f and 0x21)
       gets a threshold of 1, so a confidence-1 load is held and replays
       where release 1.1 released it.
     - The field resets to 0, and 0 selects the threshold of 2.
     - Release 1.1's testbench runs unchanged on the patched RTL, and the
       ring run with ``+min_confidence`` reads 0x23 in a capture after
       reset (``make eco_function``, sign-off s13)
   * - E2
     - Serious
     - Run 27 has nine chains of 441 flops and seven of 440. The two new
       ``ring_clk`` flops, placed beside ``ring_config[5:0]``, would both
       join that chain's tail and make it 443 or 445 flops long.
     - At most one new flop joins a chain. Each ``ring_clk`` flop joins a
       different chain with a ``ring_clk`` tail, and each ``clk`` flop a
       chain of 440, at the nearest link between two flops of its own
       clock, so no lockup latch is added.
     - Chain lengths that eco/patch.tcl prints and checks (440 to 442), and
       the scan shift simulation on run 29's database
   * - E3
     - Serious
     - A capture loads node 0 bits 7:6 (``nodes[199:198]``) with 0 in
       release 1.1, folded into their reset. Copying only the
       configuration and hit cones leaves the readback at 0 and fails
       equivalence.
     - The changed registers come from a register by register comparison
       of release 1.1's and the patched synthesized netlists.
     - ``make eco_registers`` (8 registers, ``nodes[199:198]`` among them),
       and ``equiv`` and ``rtl`` of sign-off s13
   * - E4
     - Serious
     - Copying the whole fan-in cone of ``predict_0_hit`` and
       ``predict_1_hit`` rebuilds the bank mux and the 16-bit tag compare
       from unplaced synthesis cells and sweeps the repaired ones.
     - Each copied cone is cut at the nets that the database already holds
       with the same function.
     - Worst setup into ``predict_0_hit`` and ``predict_1_hit`` at SS,
       +430.8 and +414.2 ps before and +498.1 and +491.8 ps after the ECO
       (``make eco_hit_timing``, run 29)
   * - E5
     - Serious
     - On DRT-1231 the ECO of release 1.1 destroyed every signal and clock
       wire and routed the whole block again, which moves the latency of the
       clock trees that chip integration was given and can cost the 6.8 ps
       of hold at FF.
     - Only the wires of the touched nets and of the nets that the router
       names are destroyed, never the whole block.
     - Goals on ``clk`` arrival and port register skew in sign-off s13, and
       the route log's list of rerouted nets (run 29)
   * - H7
     - Minor
     - The block has no spare cells, so any change after the base layers
       needs every layer, and a chip team can't take a late fix as a
       metal-only ECO.
     - Spare gates with tied inputs and free flops, spread over the core, at
       the next full rebuild of the block. ECO 1 keeps the placement, so it
       adds none.
     - Open, listed in the README

Review of the ECO 2 plan
------------------------

The plan of ECO 2, which mends five faults of release 1.2 (a TAP reset that
could start BIST, the TAP's update edge, the ring snapshot taken again after
a core reset, the training wait counted only at the head of the queue, and
retrainings that wrote back a stale value), was read against the
requirements, the patched RTL and the interface specification. The
training-queue cases were simulated on the predictor alone. Every finding is
fixed or documented.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - Serious
     - The patch removes 13 scan flops, 7 of them in chain 4 and 5 in chain
       7, while at most one of the 15 new flops may join each chain. Chain 4
       ends at 436 flops or fewer against at least 440 elsewhere, a spread of
       4 against the limit of 2.
     - A new ``clk`` flop joins any chain of the shortest length, so the
       chains that lost flops take as many of the new ones as they need.
       Only ``ring_clk`` flops keep the limit of one share per chain.
     - Chain lengths of 440 to 442 flops in run 32's patch log
       (runs/eco2.rst), and the scan shift simulation of run 44's routed
       netlist (``make eco2_checks``)
   * - V2
     - Minor
     - Node 5 counts a queued retraining that leaves unwritten after its read
       as a training written. Three such retrainings raised it by 3 with no
       bank written.
     - The interface's node table says what node 5 counts: every training
       that leaves the queue, written or left unwritten.
     - The interface specification, Register ring
   * - V3
     - Minor
     - ``train_wait`` 0 acts as 1, so at 0 a port training was written in
       T+5 and a retraining applied in R+6, one cycle past the stated
       bounds.
     - The bounds count a ``train_wait`` of 0 as 1.
     - The interface specification, Training
   * - V4
     - Minor
     - The plan counted six TAP flops moving to the falling edge. The
       patched netlist moves five (``instruction[3:0]`` and
       ``start_pending``) and adds ``start_request``.
     - The run record gives the counts from the register comparison.
     - runs/eco2.rst

Review of the two later ECO 2 mends
-----------------------------------

The mend of the training queue's merge rule (a retraining of another tag or
distance takes a queue entry of its own) and of the ring configuration
crossing (the ring keeps its configuration through a ring reset) were read
against the requirements, the patched RTL and the interface specification,
and simulated at module level: the training queue with the predictor's
banks against a model that applies every request in arrival order (more
than 400 random runs), and the ring with a synchronizer model of random
delay and outcome (200 runs from unknown start values, with ``test_mode``
0 and 1 and with shift clocks). Neither found a wrong table value or an
unsafe sample on the mended RTL, and both fail on the RTL before the mends.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V5
     - Minor
     - Three port trainings fill entries 0 to 2, and entry 3 is kept for the
       port. Both lanes retrain one entry with one tag and distance in the
       same cycle. Lane 0 finds no entry and is dropped, lane 1 joins it and
       is lost with it, and node 6 counts 1 where the interface counts 2.
     - A retraining that joins a dropped one counts as dropped.
     - The training run, whose full-queue case sends both lanes'
       retrainings of one entry (node 6 must equal the retrainings sent)
   * - V6
     - Minor
     - The interface still said that every request merges with a queued
       one and that an entry's requests are applied in order, while a later
       retraining may join an older entry of its key ahead of another key.
       The specification did not say that several queue entries may hold one
       predictor entry.
     - The Training section says when a request merges and that the result
       equals arrival order, which holds because retrainings of different
       keys commute. The specification's queue paragraph names the several
       entries.
     - The interface specification, Training
   * - V7
     - Minor
     - The texts on a ring reset still said that it clears both copies of
       the configuration, and the crossing's safety rested on a clock ratio
       that no document stated.
     - The specification's Resets section states the ratio (two ``ring_clk``
       periods, 20 ns, against three ``clk`` periods and the crossing bound,
       4.4 ns), and the crossing table and the sign-off crossing entry name
       the ring reset.
     - tb/ring_crossing.sh
   * - V8
     - Minor
     - The key compares and the three selects of the youngest entry lengthen
       the training queue's worst path (29 gate levels against 26 in a
       generic synthesis), which already had the least setup slack of the
       routed ECO, and add about 250 cells.
     - None in the RTL. The ECO's repair rounds time every mode, and its
       goals hold the added cells.
     - Run 41's repair rounds (+0.8 ps of setup at SS) and sign-off s18's
       ``slack`` (runs/eco2.rst)
