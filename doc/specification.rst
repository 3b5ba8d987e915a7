Bogor-MDS specification
=======================

Bogor-MDS is the memory dependence scheduler of one server core. Rename sends
it up to two loads and two stores a cycle. A store-distance predictor ties a
load to the older store that is likely to write its data. Such a load waits in
a queue bank until that store's data has arrived, is granted to the load pipe,
and receives the store's data straight from the block, before its own address
is known. A verify lane checks the address afterwards and asks for a replay
when the guess was wrong. Loads without a confident prediction are released to
the load pipe at once.

The block is one flat level, ``bogor_mds``, in ASAP7. It runs at 900 MHz
(1.111 ns) at the SS corner (0.63 V, 100 C), which is one eighth of the
DDR5-7200 transfer rate, so the core and memory clocks keep a fixed ratio. It
holds 14 SRAM macros and about 48,000 standard cells. Because there is no
hardened partition, flat timing is sign-off timing, and the whole static IR
budget belongs to this level.

The ports and their cycle-level protocol are in the interface specification
(doc/interface.rst). The signals between units are listed in doc/units.rst.
This page explains how the block works inside and why it is built that way.

Normal operation
----------------

A load's life in the block has these steps.

#. Rename offers a group in cycle A. Its stores get SQ tags from the tail at
   once, and the ready bits of those tags are cleared.
#. In L1 (A+1) the load's PC is hashed and the predictor copy of its dispatch
   slot is read. In L2 the entry is compared and registered.
#. In L3 (A+3) the distance is turned into an SQ tag and checked against the
   range from the SQ head to the load's store position. A held load is written
   into queue bank k, where k is its dispatch slot, with its ready bit taken
   from the ready vector or a same-cycle broadcast. The status reaches the
   core in A+4.
#. The load waits until a broadcast carries its store's tag. In that cycle
   (S1) it can already be selected, because the wake-up compare and the
   oldest-ready select share one cycle.
#. In S2 the granted slot's SQ tag addresses the bank's copy of the store data
   and address macros, and the payload macro is read. The grant leaves the
   east edge in S3.
#. S3 registers the macro data and compares the stored tag with the slot's.
   S4 aligns and extends the data and takes the cancel. S5 drives
   ``forward_k_*``.
#. The verify address arrives with the forward, and a replay leaves in the
   next cycle.

A store enters in S0 on either store pipe. The store buffer decides in S0
which store each index bank writes, and loads its choice into the broadcast
registers. In S1 the store is written into its four macros (data and address,
one copy for each queue bank) and broadcast. The broadcast wakes every slot
that waits on the tag, and sets the tag's ready bit. Store data therefore
reaches the east edge five edges after the store entered the block, and the
requirements allow six.

Pipeline
--------

=======  =================  ==============================================================
Stage    Place              Work
=======  =================  ==============================================================
A        North edge         Dispatch input registers, tag allocation, ready bit clear
L1       Predictor row      Hash, predictor read (one bank of the slot's copy)
L2       Predictor row      Tag, confidence and distance compare, registered
L3       Dispatch           Range check, ready lookup with broadcast bypass, insert
S0       West edge          Store input registers, index-bank choice, hold register
S1       Queue banks        Wake-up, oldest-ready select, grant register; macro writes
S2       Queue to macros    Granted slot's tag and LQ index muxed out; macro reads
S3       East lanes         Macro data registered, stored-tag check; ``grant_*`` out
S4       East lanes         Align and extend; ``cancel_*`` in
S5       East edge          ``forward_*`` out; verify address in
S6       East edge          ``replay_*`` out; retraining request
=======  =================  ==============================================================

The wake-up and select loop is the critical loop of the block. In one cycle
each bank compares two 8-bit broadcast tags with every slot's tag, forms the
eligible vector and picks the oldest eligible slot from a dense age matrix.
Each bank has a wake-up copy of the broadcast registers of its own, which
drives only that bank's tag compares, so the placer keeps it beside the bank
and the loop's wires stay inside the bank. A second copy for each bank drives
the write ports of that bank's store macros and the ready vector. With one
copy for both jobs, the register stood about 70 um from bank 1 and the loop
missed setup by 51 ps at global route (run 12 in runs/runs.rst).

A granted slot stays allocated through the cancel window. The grant register
is loaded at the end of S1 (cycle N), the cancel for it arrives at the east
edge in N+3 and is registered there, and the bank sees it in N+4. A cancelled
slot becomes eligible again; otherwise it is freed.

Hold threshold
--------------

A load is held only when its predictor entry's confidence reaches the hold
threshold. Release 1.1 holds confidences 2 and 3. From release 1.2 you set the
threshold with the ``min_confidence`` field of the configuration register,
because confidence-2 predictions replay often on some workloads, while on
others confidence-1 predictions would still forward.

================================  =====  ==========================================
Configuration register (node 0)   Reset  Use
================================  =====  ==========================================
Bit 0, ``predict_enable``         1      Hold loads on a confident prediction
Bit 1, ``retrain_enable``         1      Lower the confidence on each replay
Bits 5:2, ``train_wait``          8      Wait limit of a queued training
Bits 7:6, ``min_confidence``      0      Hold threshold, from release 1.2
Bits 31:8                         0      Read 0
================================  =====  ==========================================

``min_confidence`` 0 selects threshold 2, release 1.1's, and 1 to 3 select
themselves. The first capture after a ring reset therefore loads node 0
with 0x23 as in release 1.1, which reads bits 7:6 as 0, and software that writes bits 7:6 as 0 gets release
1.1's behaviour. The interface specification gives the field's timing as you
see it at the ports.

Like the other fields, ``min_confidence`` has a ring copy, written by an
update, and a ``clk`` copy, which takes the ring copy through the ring's
handshake. The threshold is formed from the ``clk`` copy and compared with
the entry's confidence in L2, beside the 16-bit tag compare. The ``clk`` copy
changes only at an update, so the compare adds at most one level of logic on
the bank's read data. An update takes effect from the first L2 compare
after it reaches ``clk``. A load that is already held stays in its
queue bank until it is granted, whatever the new threshold.

A core reset returns the ``clk`` copy to 0, and with it the threshold to 2,
while the ring copy keeps the value last written. A capture loads node 0 bits
7:6 from the ring copy, so after a core reset it reads a value that ``clk``
no longer uses until the next update. After a ring reset both copies hold
the defaults, once the ring's own update has reached ``clk``.

Memories
--------

===================  ==========================  =====  ======================================
Macro                Kit cell                    Count  Use
===================  ==========================  =====  ======================================
Predictor banks      ``fakeram7_256x32``         4      Two copies of 512 entries, one copy for
                                                        each dispatch slot
Payload              ``fakeregfile_64x64``       2      One word for each queue slot
Store data           ``fakeregfile_64x64``       4      Index banks even and odd, one copy for
                                                        each queue bank
Store address        ``fakeregfile_64x64``       4      Address, byte mask and SQ tag, banked and
                                                        copied as the data
===================  ==========================  =====  ======================================

The predictor is single-ported, so each dispatch slot has its own copy, and
one hash bit picks the bank within the copy. Two lookups never collide, and a
training writes a bank of a copy while that copy's lookup reads the other
bank. The store macros are 1R1W. Store tag t sits in index bank t[0] at word
t[6:1], so two stores of different parity are written in the same cycle, and
a same-parity pair costs one cycle in the hold register. Every write is a
whole word, so ``wmask_in`` is tied high in the wrapper.

The training queue holds four entries in arrival order. An entry holds
either a whole value (a port training, with any retraining merged into it) or
retrainings still to apply, marked by valid 0, with their count in the
confidence bits and their tag and distance in the value bits. Several entries
may hold one predictor entry, one for each tag and distance of its queued
retrainings. The oldest entry
of the second kind reads its predictor entry from a copy whose lookup uses the
other bank. In the next cycle it becomes that value with the confidence
lowered by the count, or leaves when the value does not match. Only the oldest
entry reads or writes the table, so the entry can't change between the read
and the write. Each entry has its own wait counter. The queue asks for a
forced cycle for the entry that will be oldest when that cycle comes, so the
forced cycles of a row of waiting trainings come every other cycle, as fast
as the oldest entry can be written and leave.

The kit's behavioural models of both macros can't be used (the register
file's has other ports, and the RAM's ORs each write into the old word), so
the project has its own models in model/. The register file model returns
unknown data when one word is read and written on the same edge, because a
real 1R1W array gives no defined result there. The forward lane never uses
such a read (see the design review, second review case 4).

The macros' Liberty views are typical-only. Every timing figure through a
macro is therefore an estimate, timed with a 10% derate on the macros against
5% on the standard cells. The same 10% is added to the macros' setup and hold
checks in every mode.

Sizes and margins
-----------------

=========================================  ==============================================
Item                                       Derivation
=========================================  ==============================================
Grant and cancel inside the block          1111 - 722 - 33 = 356 ps, so each is one flop
                                           at the east edge with no logic after it
Forwarded data and replay                  1111 - 556 - 33 = 522 ps from the output
                                           register, which drives the pin directly
Store input to the S0 decision             1111 - 500 - 33 = 578 ps for the parity choice
                                           and the broadcast register's input mux
Dispatch input                             1111 - 444 - 33 = 634 ps to the input register
Commit flush to every killed register      1111 - 389 - 33 = 689 ps for the flush fan-out
Verify input to the replay register        578 ps for a 48-bit compare and the byte check
Macro read                                 218 ps clock to output in the typical view,
                                           240 ps with the 10% derate
Macro area                                 4 x 351.1 + 10 x 234.1 = 3,745 um2
BIST run                                   10 operations x 256 words = 2,560 cycles plus
                                           the pipeline, about 2,600 ``clk`` cycles
Queue slots                                Each bank issues one load a cycle and a slot
                                           stays allocated for 4 cycles after its grant,
                                           so the 24 to 48 slots are deep enough for the
                                           predicted distances at full rate
=========================================  ==============================================

``QUEUE_ENTRIES`` is 48, the largest legal value. The first synthesis gave
23,274 standard cells at 24 entries, 26,948 at 32 and 35,518 at 48, and the
48-entry design came to 35,300 placed cells (runs/synthesis_size.rst). The
clock tree and the hold buffers on the macro inputs will add some thousands,
so 48 comes nearest the planned 48,000 cells. As built, the block has 40,129
placed standard cells at ``QUEUE_ENTRIES`` = 48, the largest legal value,
against the planned 48,000 (sign-off run s5 in runs/signoff.rst). The design
is neither padded nor cut to reach the planned figure. At 48 entries the wake-up and select loop is the
tightest path of the queue banks.

The SQ has 128 entries and the tag carries a wrap bit, so a tag compare is
exact across one wrap. A distance is at most 127, which the range check keeps
within the live stores.

Clocking
--------

========  ========  ===========================================================
Clock     Period    Registers
========  ========  ===========================================================
clk       1.111 ns  Every functional unit, the macros, BIST, the ring's counters
ring_clk  10 ns     Ring nodes and the ring side of its handshakes
tck       40 ns     TAP controller and its registers only
========  ========  ===========================================================

The three clocks are asynchronous, and each crossing path is bounded to one
``clk`` period. Every control signal that crosses passes a two-flop
synchronizer, and the data that goes with it is held steady until the control
has arrived:

=====================  ==============  ==================================================
Crossing               Direction       How it is built
=====================  ==============  ==================================================
BIST start             ``tck`` to      ``start_request`` is a level, high for one ``tck``
                       ``clk``         period from the falling edge in Update-DR. The
                                       sequencer starts on the rising edge of its
                                       synchronized copy
BIST done and result   ``clk`` to      ``done`` is a level. The result registers are
                       ``tck``         steady while ``done`` is high, and the TAP captures
                                       them only after ``done`` has passed its
                                       synchronizer
Ring capture and       ``ring_clk``    A four-phase handshake on two levels, ``request``
update                 to ``clk`` and  and ``acknowledge``. The ring holds its
                       back            configuration and the operation steady from the
                                       rise of ``request`` until it sees ``acknowledge``
                                       low, and through a ring reset until it raises
                                       the request of its own update. ``clk`` holds the
                                       counter snapshot steady while ``acknowledge`` is
                                       high
=====================  ==============  ==================================================

In a ring capture or update the ring raises ``request`` and keeps it high
until it sees ``acknowledge``. On the first edge on which ``clk`` sees the
request out of reset, it raises ``acknowledge`` and copies every counter into
the snapshot. For an update, ``clk`` copies the ring's configuration on every
edge on which it sees the request out of reset. On the ``ring_clk`` edge on
which the ring sees ``acknowledge``, it loads the nodes from the snapshot
(capture only) and lowers ``request``. ``clk`` lowers ``acknowledge`` when it
sees the request low, and the ring goes idle when it sees ``acknowledge``
low.

Clock gates are instances of
``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper. The gate's test
enable is ``scan_enable``, and the wrapper opens the gate while its domain is
in reset, so a gated register group is reset like any other. The macros'
clock pins hang on the register tree of ``clk``.

In shift mode ``clk`` and ``ring_clk`` run at 10 ns in phase from the tester
and are timed together, and ``tck`` keeps its own period. The ``ring_clk``
tree is delayed at its root to the mean arrival of ``clk``, so the paths
between the two clocks hold in shift.

Resets
------

============  ======================================================================
Reset         What a reset of this domain alone does
============  ======================================================================
rst_n         Clears every ``clk`` register except BIST: the SQ head and tail, the
              ready vector, the queue banks, the store buffer, the lanes, the
              training queue, the counters and the ``clk`` copy of the
              configuration. The predictor sweep then writes zeros into all
              512 entries of both copies in 256 cycles, with ``dispatch_ready``
              and ``train_ready`` low. Store data in the macros is left as it
              is, since every ready bit is clear.
ring_rst_n    Clears the ring nodes. The ring's handshake with ``clk`` then runs
              once by itself, loads the default configuration and brings it
              into ``clk``. ``ring_busy`` is high meanwhile.
trst_n        Resets the TAP at once (asynchronously), and BIST with its result
              through a synchronizer into ``clk``. A run in progress stops.
              Outside one ``tck`` period after an Update-DR that starts a run,
              it never starts one, so the functional ports keep running.
============  ======================================================================

A reset that cuts a crossing short acts as follows:

* BIST start. ``trst_n`` clears ``start_request`` at the TAP at once, and the
  sequencer through its own reset synchronizer. A falling request starts
  nothing, so the order in which the two arrive does not matter (see Release
  of trst_n). The core reset does not touch this crossing.
* BIST done. ``trst_n`` clears the TAP's two synchronizer flops at once, and
  ``done`` through the BIST reset. The core reset does not touch it.
* Ring handshake. A core reset clears the counters and the ``clk`` copy of
  the configuration but not the snapshot, and in reset ``acknowledge`` only
  follows the request down. A capture that ``clk`` acknowledged before the
  reset therefore completes with the counts copied before it, even while the
  core is still in reset, and the snapshot is not taken again. A request that
  reaches ``clk`` during the reset waits, and ``clk`` answers it on the first
  edge after the core leaves reset, with the values then present. ``clk``
  copies an update again if it still sees the request after the reset, which
  is harmless because the ring holds its configuration steady.
* A ring reset lowers ``request`` and clears the nodes on one ``ring_clk``
  edge, and leaves the ring's configuration and operation as they are,
  because ``clk`` may still see the old request and copy them. ``clk`` sees
  the request low within three of its edges. The ring then waits at least
  until the reset ends, two ``ring_clk`` edges or more, and until it sees
  ``acknowledge`` low. It loads the default configuration as it raises the
  request of its own update, with ``ring_busy`` high throughout. Two
  ``ring_clk`` periods (20 ns) are longer than three ``clk`` periods and the
  crossing bound (4.4 ns), so ``clk`` never copies the configuration or reads
  the operation while they change. In ``shift`` the two clocks are timed
  together.

================  ==================================================================
Reset             Minimum low time, and why
================  ==================================================================
rst_n             4 ``clk`` cycles: 2 for the synchronizer and 2 with the internal
                  reset asserted, which every register sees because the clock gates
                  open during reset
ring_rst_n        4 ``ring_clk`` cycles, for the same reason in the ring domain
trst_n            5 ``clk`` cycles (5.6 ns), which clear BIST through its
                  synchronizer and bring ``done`` low at the TAP (see below).
                  The TAP needs no ``tck`` edge.
================  ==================================================================

``test_mode`` bypasses the three reset synchronizers, so that the tester
controls reset directly in the test modes.

Release of trst_n
~~~~~~~~~~~~~~~~~

The TAP's flops take ``trst_n`` on their asynchronous reset pins, so the TAP
is in Test-Logic-Reset as soon as ``trst_n`` falls. The release of
``trst_n`` is not timed against ``tck``. Instead, you must hold ``tms`` high
while ``trst_n`` is low and at the first rising edge of ``tck`` after
``trst_n`` rises, as IEEE 1149.1 asks in its section on the test reset input
(TRST*). The second rising edge is then the first that can move the
controller, and an IDCODE read can start there.

In Test-Logic-Reset with ``tms`` high, every TAP register loads its own reset
value:

=====================  ================  ===========================================
Register               Reset value       Next value in Test-Logic-Reset, ``tms`` high
=====================  ================  ===========================================
``state``              Test-Logic-Reset  Test-Logic-Reset
``instruction``        IDCODE (0001)     IDCODE, on the falling edge
``instruction_shift``  0001              Held
``data_shift``         0                 Held
``start_request``      0                 0, on the falling edge
``start_pending``      0                 0 on the falling edge, held or cleared by a
                                         low ``done_sync``
``done_meta``          0                 ``done``, which is low (see below)
``done_sync``          0                 ``done_meta``
``tdo``                0                 0 on the falling edge, as in every state but
                                         Shift-IR and Shift-DR
=====================  ================  ===========================================

A flop that leaves reset one edge after the others, or one whose release falls
inside its recovery or removal window and resolves either way, therefore ends
in the same state as the rest. The falling-edge flops load the values above
on every falling edge in Test-Logic-Reset, and the controller stays there up
to the second rising edge after the release, so they also end in their reset
state, whichever falling edge they leave reset on. For the same reason an edge
of ``tck`` at the instant that ``trst_n`` rises may count as the last edge in
reset or as the first edge after it.

``done`` comes from the BIST sequencer, which ``trst_n`` resets through its
synchronizer in ``clk``. ``trst_n`` reaches the synchronizer within its
1.111 ns bound, and the first stage takes the fall on the next edge, or on the
one after when the fall arrives next to an edge, so within two ``clk`` periods
of the pin. The sequencer is in reset after the second stage's edge, ``done``
clears on the edge after that, and the low level reaches the TAP within the
1.111 ns bound of the ``clk`` to ``tck`` crossing. That makes 5 cycles, which
the minimum low time covers. A ``done`` that is still high when the TAP leaves
reset can reach ``done_sync`` for a few ``tck`` edges, which nothing reads,
because a capture of BIST_STATUS and a new start each need an instruction scan
first. The sequencer stays in reset for two ``clk`` edges after ``trst_n``
rises, and a new run needs an Update-DR of BIST_CONTROL, so ``done`` stays
low while the TAP leaves reset.

The constraints bound ``trst_n`` to 1.111 ns into every flop that it reaches,
the TAP's flops and the BIST reset synchronizer alike, with no hold check.
That bound is kept, and it makes every TAP flop leave reset within 1.111 ns of
the rise, long before the second rising edge of ``tck``. Recovery and removal
of ``trst_n`` against ``tck`` are left untimed, for the reason above. An input
delay against ``tck`` at the TAP ports' budget (16 ns, 40% of the period)
would not fit the 1.111 ns bound into the ``clk`` synchronizer.

Test
----

Every flop except the TAP's own is a scan flop. The scan stage swaps the
flops for ``SDFH`` cells after the floorplan and stitches 16 chains by
location after global placement. Chains are within two flops of each other
in length. The ``ring_clk`` flops of each chain sit at its tail, and a
``DLLx1_ASAP7_75t_R`` lockup latch clocked by the launching clock stands at
every change of clock along a chain. No chain ends on the first stage of a
synchronizer, and no chain segment crosses the macro field.

============  ============  ============  ============  ==============================================
Mode          test_mode     scan_enable   clk period    Checks
============  ============  ============  ============  ==============================================
func          0             0             1.111 ns      Every functional path and port budget
shift         1             free          10 ns         Chains, lockup latches, ``scan_enable``, hold
capture       1             0             1.111 ns      At-speed capture, reset bypass
mbist         0             0             1.111 ns      Collars, sequencer, TAP handshakes
============  ============  ============  ============  ==============================================

The flow's own SDC leaves ``scan_enable`` and ``test_mode`` free, so that shift
paths and the branches behind clock gates get hold repair. Only the sign-off
mode SDCs set them. Shift leaves ``scan_enable`` free, so that its paths to
every scan flop and clock gate are timed from 4 ns after a ``clk`` edge (40%
of the shift period) to the next edge, together with the functional paths
that it selects. In shift the tester holds ``rst_n`` high, and
constraints/shift/exceptions.sdc says so by case analysis, because with
``test_mode`` high the reset bypass would carry ``rst_n`` straight to the
ready outputs.

A test runs as follows, with ``test_mode`` high throughout:

#. Shift. ``scan_enable`` is high, and ``clk`` and ``ring_clk`` pulse
   together at 10 ns, in phase.
#. Capture. After the last shift edge, ``scan_enable`` falls no later than
   4 ns after that edge, and no clock pulses for the rest of that 10 ns
   period, so ``scan_enable`` settles before the launch edge. ``clk`` then
   pulses twice, 1.111 ns apart (launch and capture), while ``ring_clk``
   stays low.
#. ``scan_enable`` rises no later than 4 ns after the capture edge, and the
   first shift edge comes no earlier than 10 ns after the capture edge.

The ``ring_clk`` flops are captured in a procedure of their own, in which
``ring_clk`` pulses once with ``clk`` low, in place of the two ``clk``
pulses. No capture launches on one clock and captures on the other, so the
capture mode keeps the functional bound of 1.111 ns on paths between
``clk`` and ``ring_clk`` and checks no hold between them.

Memory BIST runs March C- on all 14 macros in parallel, one operation a cycle,
with one address counter for 256 words. A 64-word macro ignores the addresses
above its depth. The collar in each wrapper compares read data with the
background and reports a failing read two cycles later. The sequencer keeps a
fail flag and the first failing address for each macro. The TAP starts a run
and reads the result, and the result is reset only by ``trst_n``.

As IEEE 1149.1 asks, the TAP loads the instruction register in Update-IR, and
``start_request`` and ``start_pending`` in Update-DR, on the falling edge of
``tck``, like ``tdo``. An Update-DR of BIST_CONTROL with 1 raises
``start_request`` for one ``tck`` period, and the sequencer starts a run on
the rising edge of its synchronized copy only. ``trst_n`` clears the request
in the TAP at once but reaches BIST through its own reset synchronizer. The
two paths are each bounded to 1.111 ns and their difference is free, so the
BIST reset can take the fall up to two ``clk`` edges after the start
synchronizer, one for the skew and one for a late first stage. A falling
request never starts a run, so a TAP reset can't close the ports, whatever
the skew.

The request reaches the start synchronizer within one ``clk`` period of the
falling edge of ``tck``. The first stage takes it on the next edge, or on the
one after when it resolves late, and the second stage, the start and the
ready registers take one edge each. Every ready output is therefore low at
most 6 rising ``clk`` edges (6.7 ns) after the falling edge in Update-DR, well
before the next rising edge of ``tck``. The request stays high for 40 ns, far
longer than the two ``clk`` periods that the synchronizer needs.

Floorplan
---------

Data flows from west to east in three bands, and no macro of one band
overlaps another band.

* The west band holds the store input registers, the predictor row near the
  north edge, and the two queue banks below it with the broadcast spine
  between them. The payload macros stand at the east side of the band, one
  beside each queue bank. The predictor row stands twelve rows (3.24 um)
  below the north edge of the core. Ten of them lie outside the macros'
  two-row keep-out and hold the buffers of the dispatch and commit pins that
  stand over the row, and the dispatch input registers.
* The middle band holds the eight store macros in facing pairs. The left
  macro of a pair is mirrored about its vertical axis, so both pin edges face
  a shared vertical channel that holds their logic and collars. One row of
  pairs serves each queue bank, and a horizontal bus channel of about 20 um
  between the rows carries the write buses and the read data.
* The east band holds the lanes. The grant and cancel registers, the forward
  output registers and the training input registers sit within a few microns
  of the east pins.

=======  ======================================================================
Edge     Pins
=======  ======================================================================
North    ``clk``, ``rst_n``, ``dispatch_*``, ``commit_*``
West     ``store_*``
East     ``grant_*``, ``cancel_*``, ``verify_*``, ``forward_*``, ``replay_*``,
         ``train_*``
South    ``ring_*``, ``scan_*``, ``test_mode``, ``tck``, ``tms``, ``tdi``,
         ``tdo``, ``trst_n``
=======  ======================================================================

The outline is fixed at 165.888 x 103.680 um, 1.6 to 1, with the core 2.16 um
inside the die. It was sized from the first synthesis at ``QUEUE_ENTRIES`` of
48 for 54% starting utilization (4,973 um2 of cells and 3,745 um2 of macros),
and it stays fixed while the RTL is frozen. Macros keep 2 um clear at their
east and west edges, where the pins are, and two rows (0.54 um) above and
below, and the grid's macro halo matches that keep-out so that the rows beside
a macro keep their strap vias.

Every port that switches has a ``BUFx4`` in the free sites next to its pin,
placed after the grid and before global placement, so every later stage times
the port as built. The scan stage buffers the 32 scan ports in the same way.
The net between a port and its buffer is kept from repair, so the buffer can be
resized but never removed, and no second buffer goes in front of it. The clock
ports drive the root buffers of their trees. Six inputs have no logic
(``dispatch_load_k_pc[1:0]`` and ``train_pc[1:0]``), and get no buffer. An
input with 17 to 64 loads gets a buffer for each group of 16 loads, placed
among them, so its port buffer drives a few short branches.

Signals route on M1 to M7. The grid has the kit's M1 and M2 rails, straps on
M5, M6 and M7, and wide straps on M8 and M9. The macros are strapped on M5
over their M4 supply pins. The bump field has a 50 um pitch with VDD and VSS
bumps in a checkerboard, and each bump is fed to the IR analysis as points on
the M9 straps under its 25 um pad. Static drop is linear in current, so the
requirement of 3% at 1.25 times the workload's power is checked as 2.4% at
the workload's power, with 1.5 mW for each macro.

Clock trees and routing
-----------------------

Each of the three clocks gets its own tree of LVT buffers (``BUFx4``,
``BUFx8`` and ``BUFx12``), built after placement with sink clustering. Clock
wires are estimated on M5, which carries the upper levels of the trees. The
macros' clock pins are taken off ``clk`` while its tree is built. Each is
then driven by a copy of the nearest leaf buffer of the register tree, fed
from that buffer's input net and placed beside the pin, so a macro is clocked
at the depth of the registers around it and not by a tree of its own, whose
arrival would differ from the registers' by more than the macros' hold
margin. A macro pin hung directly on a register leaf adds about 80 fF of pin
and wire to it, which breaks the clock slew limit.

The RTL has seven clock gates, and a forward lane's gate clocks registers
from the queue bank to the east edge, up to 113 um apart. Before the tree is
built, each gate is copied for every cluster of its registers that fits in
24 um and holds at most 64 registers. A copy shares the gate's enable and test
enable and stands among its registers, so each gated subtree stays local and
its leaves meet the clock slew limit. The tree builder does not balance the
gated registers against the others, which left them about 165 ps early.
Once the trees are built, each gate is therefore given the register tree
buffer whose arrival brings the mean arrival of its registers to that of the
ungated registers, and the gates of one such buffer are driven by one copy of
it, fed from the same net and placed among them. Hung on the buffer itself,
the gates' wires slowed every register below it.

The tree builder's delay buffers and dummy loads are left out. They balanced
the gates' branch against the registers', which the step above does in their
place, and release 1.0 carried a delay buffer and a register and macro split
pair on the ``clk`` trunk that every register paid for. Without them the mean
``clk`` insertion delay at SS falls by about 78 ps on the placement estimate
(run 25).

The ``ring_clk`` tree reaches its registers in about a third of the ``clk``
tree's insertion delay. In shift the two clocks run in phase, so a chain of
``BUFx2`` buffers between the ``ring_clk`` port and its tree brings the ring's
mean arrival to within half a buffer of the ``clk`` mean, and the crossings
between the two clocks then hold in shift like any other path. The ring is
asynchronous to ``clk`` in every other mode and its ports have 5 ns budgets,
so the delay costs nothing there.

Once the trees are built, the flow reads its SDC again with
``clock_tree_built`` set, so every port budget counts from the mean arrival of
its clock at the registers. Setup is then repaired at SS with ``scan_enable``
low, and hold at SS and FF together with ``scan_enable`` and ``test_mode``
free (design review R13). The ``scan_enable`` tree is timed in shift against
the 10 ns shift cycle and held low in every other mode, so setup repair at
the 1.111 ns period leaves it alone. The flow's SDC gives ``ring_clk`` nine
``clk`` periods (9.999 ns) in place of 10 ns and keeps hold between the two
clocks, because OpenSTA times no path between clocks without a common period,
and hold repair must see the paths that cross between them in shift.
Hold repair may use the kit's ``HB1xp67`` to ``HB4xp67`` delay cells, which
serve nothing else and are barred elsewhere. The hold margin is 15 ps after the
trees and 10 ps at global route and in the ECO on the routed database.

Signals route on M2 to M7 and reach the cells' pins on M1, while M8 and M9
carry only power. The flow repairs setup and hold again on the global routes,
routes in detail, extracts the routed nets in a session of its own and repairs
what is left in an ECO on the routed database, which legalizes only the new
and resized cells and routes their nets again. Where that incremental route
stops or leaves violations, the ECO routes the whole block again in detail on
the kept guides, because an incremental detailed route once stopped on a pin
of an untouched cell (DRT-1231). Setup is repaired twice on the global
routes, because the hold buffers and legalization of the first round move
wires. The ECO gives every tied input a tie cell of its own and sizes cells
for setup, and it fails the stage when its last round still misses a mode at
SS or FF, so that no later stage runs on a database that misses. Only plain
fillers go in after routing, because decap cells placed over routed wires can
break M1 spacing. The GDS is streamed with the platform's KLayout technology.
The fake macros have no layout, so their cells stay empty in it.

Bogor-MDS is one level, so flat timing is sign-off timing. Sign-off times all
four modes at SS, TT and FF on parasitics that it extracts itself.

Hand-off views
--------------

``make handoff`` writes the views that chip integration reads, from the final
database, into build/handoff: the GDS, an abstract LEF, a Liberty view for
each of SS, TT and FF, the netlist with and without fill and physical cells,
the SPEF, one SDC for each mode, the timing of every mode at SS, TT and FF,
and the scan chain definition (a SCANDEF traced from the database, with a
plain listing). doc/integration.rst describes them for chip integration. Each
Liberty view is written in a session that loads only its own corner, from the
functional constraints without ``set_driving_cell``, because the timing model
would otherwise count the clock port's driver into every arc. The views carry
neither the 5% OCV derate nor the macro derate, and paths through the macros
rest on the macros' typical views at every corner, so their figures are
estimates.

RTL freeze
----------

The RTL is frozen at commit b6c1cc7, the RTL of the first routed database. A
later RTL change needs a reason from a report, a review or a failing test,
and its commit message gives that reason.

Decisions
---------

These rules were settled while the block was specified. Each is also stated
where it applies in the interface specification.

* Store tags are allocated, and their ready bits cleared, in the cycle in
  which the dispatch port accepts the group. Nothing downstream of the
  acceptance stalls, so there is no skid buffer that could hold a group with
  allocated tags.
* Every accepted load gets a status in A+4 that says whether it is held or
  released, so the load pipe never waits for a grant that can't come.
* ``forward_k_sq_tag`` names the store that supplied the data, so the
  load-store queue can detect a forward from the wrong one of two matching
  stores.
* A load's signedness comes with it at dispatch and is kept in the payload
  word, so the forward lane extends correctly.
* A forward read that meets a write of the same store-macro word on one edge
  gives no forward. The load then takes its data as an ordinary load, which is
  correct because the overwritten store has committed.
* A grant that is not cancelled ends the load's life in the block. When no
  forward comes two cycles later, the load pipe uses the cache and the store
  queue.
* A forwarded load whose verify address is missing is replayed.
* ``commit_flush`` squashes every uncommitted load and store, so after it the
  SQ tail equals the head.
* The training wait limit is a configuration field (``train_wait``, 8 cycles
  after reset).
* The hold threshold is a configuration field from release 1.2
  (``min_confidence``, 0 after reset). Its value 0 keeps release 1.1's
  threshold of 2, so that the reset value, the readback and software written
  for release 1.1 behave as before.
* A retraining carries the index, tag and distance that its load was
  predicted with, and lowers the entry only when the entry, as it stands when
  the retraining is applied, is valid with that tag and distance. An entry
  that the load-store queue has trained to another distance since, or that
  another PC has taken over, no longer makes the failed prediction, and
  lowering it would punish a correct entry. The lanes carry the tag and
  distance in any case, so their registers stay in use.
* A retraining joins queued retrainings of its entry only when they carry
  its tag and distance, and otherwise takes a queue entry of its own. Loads
  replay in the order in which they forward, not in the order of their
  predictions, so replacing the queued retrainings would lose one whose
  prediction the entry still makes.
* When the entry read for queued retrainings no longer makes their
  prediction, the training leaves without a write, which saves the write and
  keeps the wait bound.
* Every queued training counts its own wait from its arrival, so the wait
  limit holds for each training and not only for the oldest.

Protocol models
---------------

The ordering and replay rules were model-checked in Murphi before the RTL of
the queue banks, store buffer and lanes was written. doc/models.rst gives the
two models, their sizes, what they leave out and what they found. ``make
model`` runs them (outside CI). Their one finding against the interface, a
load held on a store position that the head has already passed, led to the
in-order commit rule of the interface and to the guard at insert that
releases such a load.
