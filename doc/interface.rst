Bogor-MDS interface
===================

Bogor-MDS sits beside rename, the store pipes and the load pipe of one core.
It holds every load that its store-distance predictor ties to an older store,
grants the load when that store's data has arrived, and returns the store's
data to the load pipe five edges after the store entered the block. This page
gives what you see at the ports and in the ring and TAP registers, cycle by
cycle. The internal structure is in the specification.

All functional ports are sampled and driven on the rising edge of ``clk``.
Every output is driven from a register. Cycle names below count rising edges
of ``clk``: "cycle N+2" is two edges after cycle N. A transfer on a
valid/ready port happens in a cycle in which both are high.

Sizes and encodings
-------------------

===================  ======  =====================================================
Item                 Width   Encoding
===================  ======  =====================================================
SQ tag               8       Bits 6:0 are the store-queue index (128 entries),
                             bit 7 is the wrap bit. Tags are allocated in program
                             order and count modulo 256.
LQ index             7       Opaque to the block, returned with grants, forwards,
                             replays and dispatch status.
Load size            2       0 byte, 1 halfword, 2 word, 3 doubleword.
PC, address          48      Byte addresses.
Store distance       7       Stores between a load and its producer, 1 to 127.
                             0 means that the load has no producer.
Store data           64      Doubleword-aligned. Byte i is ``data[8i+7:8i]``,
                             written when ``mask[i]`` is set.
===================  ======  =====================================================

``QUEUE_ENTRIES`` (24 to 48) sets the slots of each queue bank. It changes no
port.

Dispatch
--------

Rename offers one group a cycle. Load slot 0 is older than load slot 1, and
store slot 0 is older than store slot 1.

===============================  =====  ===================================================
Port                             Dir    Meaning
===============================  =====  ===================================================
``dispatch_load_0_valid``        in     Load slot 0 holds a load
``dispatch_load_0_pc``           in     [47:0] the load's instruction address
``dispatch_load_0_lq_index``     in     [6:0]
``dispatch_load_0_size``         in     [1:0]
``dispatch_load_0_signed``       in     Sign-extend the forwarded data
``dispatch_load_0_order``        in     [1:0] stores of this group older than the load
``dispatch_load_1_*``            in     The same for load slot 1
``dispatch_store_0_valid``       in     Store slot 0 holds a store
``dispatch_store_1_valid``       in     Store slot 1 holds a store (only with slot 0)
``dispatch_ready``               out    The block accepts a group in this cycle
``dispatch_status_0_valid``      out    Decision for an accepted load of slot 0
``dispatch_status_0_lq_index``   out    [6:0] that load's LQ index
``dispatch_status_0_held``       out    1: held for a grant, 0: released
``dispatch_status_1_*``          out    The same for slot 1
===============================  =====  ===================================================

A group is accepted in cycle A when ``dispatch_ready`` is high and at least
one valid bit is set. The valid bits have no hold rule between transfers.

Store tags are allocated in cycle A, before anything else happens to the group.
If T is the SQ tail before the group, store slot 0 gets tag T and store slot 1
gets T+1, and the tail moves on by the number of valid stores. The ready bit of
each allocated tag is cleared at the end of cycle A, so store data that arrives
from cycle A+1 on is never lost. The core keeps its own copy of the tail by the
same rule; the block has no tag output.

A load's store position is P = T + ``order``, the tag that the next store after
the load would get. A confident prediction of distance d names the store
P - d (modulo 256).

Each accepted load gets exactly one status, in cycle A+4, on the status port
of its slot:

* Held (``held`` = 1). The load waits in queue bank k (k is its slot) and will
  be granted on ``grant_k_*``. The load pipe must not issue it before the
  grant.
* Released (``held`` = 0). The block will not grant it. The load pipe issues
  it as an ordinary load.

A load is held when all of these hold at its insert in cycle A+3: prediction is
enabled in the configuration register, the predictor entry of its PC is valid,
its tag matches, its confidence is at least the hold threshold, its distance d
is not 0, and d <= (P - H) modulo 256, where H is the SQ head at the start of
cycle A+3. The last condition drops a prediction whose store has committed or
was never allocated.

The hold threshold is 2 after reset, so confidences 2 and 3 are held. From
release 1.2 you can set it with ``min_confidence`` in the configuration
register (see Register ring). The entry is compared, with the prediction
enable and the threshold then in ``clk``, in cycle A+2.

``dispatch_ready`` is low in a cycle when any of these is true:

* the core reset or the predictor sweep after it is in progress;
* BIST is running, or has run since the last core reset;
* fewer than two SQ entries are free after the previous cycle's allocation
  (the commits of a cycle count from the cycle after it);
* queue bank 0 or 1 might have no free slot for the group's loads (it may be
  low while up to two slots of the bank are free beyond the loads of that slot
  already accepted);
* a training takes its predictor bank by force (one cycle, see Training).

Predictor hash
~~~~~~~~~~~~~~

The predictor has 512 entries, and each dispatch slot has its own copy of
them, so the two loads of a group never compete for a bank.

============  ===================================================================
Field         Value
============  ===================================================================
Index [8:0]   ``pc[10:2] ^ pc[19:11] ^ pc[28:20]``
Tag [15:0]    ``pc[44:29] ^ {13'b0, pc[47:45]}``
Entry         bit 0 valid, bits 16:1 tag, bits 23:17 distance, bits 25:24
              confidence, bits 31:26 zero
============  ===================================================================

After a core reset every entry is invalid.

Commit
------

==========================  =====  ===============================================
Port                        Dir    Meaning
==========================  =====  ===============================================
``commit_store_count``      in     [1:0] stores committed in this cycle (0 to 2)
``commit_flush``            in     Squash every uncommitted load and store
==========================  =====  ===============================================

Commits move the SQ head. A store must have been sent on a store pipe in an
earlier cycle before it commits. A count of 3 is not allowed. Commit is in
program order, so a store younger than a load never commits while the block
still holds that load (from its acceptance until its release, its
uncancelled grant or a flush). As a guard, a load whose store position the
head has already passed at its insert is released.

In a cycle F with ``commit_flush`` high, the head first moves by
``commit_store_count``, and then the tail is set to the head. At the end of
cycle F the block drops every load and store that it holds: queue slots, the
dispatch pipeline, the store input, hold and broadcast registers, and every
grant, forward, verify and replay in flight. A group offered in cycle F is
discarded even when ``dispatch_ready`` is high, and so is a store offered in
cycle F. Trainings are kept, both a port training accepted in cycle F and the
retraining of a replay shown in it. From cycle F+1 on, no output refers to a
load accepted in or before cycle F, and no squashed store may appear on a store
pipe.

Store pipes
-----------

=========================  =====  =============================================
Port                       Dir    Meaning
=========================  =====  =============================================
``store_0_valid``          in     Store pipe 0 carries an executed store
``store_0_tag``            in     [7:0] its SQ tag
``store_0_address``        in     [47:0]
``store_0_mask``           in     [7:0] bytes written
``store_0_data``           in     [63:0]
``store_1_*``              in     The same for store pipe 1
``store_ready``            out    [1:0] one bit for each pipe; both are equal
=========================  =====  =============================================

A store is sent once, in any cycle after the cycle in which its tag was
allocated, and before it commits. Two stores in one cycle may come in any order
of age.

Call the cycle of the transfer S0. Store data for tag t lives in index bank
t[0]. In cycle S0 the block chooses which store each index bank writes next,
taking the held store first, then pipe 0, then pipe 1. A store that loses
(two stores for one index bank) waits in the hold register. In the cycle that
a store's index bank writes it (S1, or later for a held store), the store is
broadcast: its ready bit is set and every load held on it becomes eligible for
a grant. ``store_ready`` is low in the cycle after one that left the hold
register occupied, so the hold register never overflows. It is also low during
the core reset and while BIST runs or has run.

Load pipe
---------

Queue bank k grants at most one load a cycle on its own ports.

=========================  =====  ====================================================
Port                       Dir    Meaning
=========================  =====  ====================================================
``grant_k_valid``          out    Issue the load now
``grant_k_lq_index``       out    [6:0]
``cancel_k``               in     The load granted on bank k in the last cycle did not issue
``forward_k_valid``        out    Forwarded data for a load granted two cycles earlier
``forward_k_lq_index``     out    [6:0]
``forward_k_data``         out    [63:0] aligned and extended
``forward_k_sq_tag``       out    [7:0] the store that supplied the data
``verify_k_valid``         in     Address of the load granted two cycles earlier
``verify_k_address``       in     [47:0]
``replay_k_valid``         out    The forwarded data of that load was wrong
``replay_k_lq_index``      out    [6:0]
=========================  =====  ====================================================

A held load becomes eligible in the cycle after its insert (A+4), or in the
broadcast cycle of its store, whichever is later. Each cycle, each bank picks
the oldest eligible load by insert order, and shows its grant two cycles later.
So with a store broadcast in cycle B = S1, the earliest grant is in cycle
max(A+4, B) + 2, and forwarded data follows in cycle S5 at the earliest.

For a grant in cycle G:

===========  ==========================================================================
Cycle        What happens
===========  ==========================================================================
G            ``grant_k_valid`` and ``grant_k_lq_index``
G+1          ``cancel_k`` may be raised. A cancelled load gets no forward and no replay,
             stays held, and is granted again later. It is eligible again from
             cycle G+3.
G+2          ``forward_k_*``, unless the grant was cancelled or the data is gone (below).
             The load pipe drives ``verify_k_valid`` and ``verify_k_address`` for every
             grant that it did not cancel.
G+3          ``replay_k_*`` when the forwarded data was wrong
===========  ==========================================================================

A grant that is not cancelled ends the load's life in the block. When no
``forward_k_valid`` comes in cycle G+2, the load pipe takes the data from the
cache and the store queue as for an ordinary load. That happens when the named
store's queue entry has been written by a later store since (its stored tag no
longer matches), or when a later store writes the same index bank word on the
same edge as the read.

Between forwards, ``forward_k_lq_index``, ``forward_k_data`` and
``forward_k_sq_tag`` keep the values of the last grant whose store data was
found in S3, whether that grant was then cancelled, flushed or forwarded. A
grant flushed in its own cycle G leaves them unchanged. They may change during
a core reset.

The forwarded data is the store's data taken from byte ``address[2:0]`` of the
store upward, 1, 2, 4 or 8 bytes by the load's size, zero-extended, or
sign-extended when the load is signed. Bytes past byte 7 read as zero.

The verify lane flags a replay in cycle G+3 for a forwarded load when
``verify_k_valid`` is low in cycle G+2, when the load's address differs from
the store's, or when a byte that the load reads is not written by the store (or
lies past byte 7). A replay also sends a retraining to the predictor with the
index, tag and distance that the load was predicted with, when
``retrain_enable`` is set in cycle G+2 (see Training).

``forward_k_sq_tag`` lets the load-store queue check the supplier. Once the
load's address is known, the load-store queue compares that tag with the
youngest older store that writes the load's bytes. If they differ (an older
store to the same address was predicted), it must replay the load and train the
predictor with the right distance. The block can't see this case itself.

Training
--------

=====================  =====  =============================================
Port                   Dir    Meaning
=====================  =====  =============================================
``train_valid``        in     The load-store queue found a violation
``train_pc``           in     [47:0] the load's PC
``train_distance``     in     [6:0] the right distance, or 0 for none
``train_ready``        out    A training is accepted in this cycle
=====================  =====  =============================================

An accepted training writes the entry of ``train_pc`` in both copies with
valid 1, the PC's tag, the distance and confidence 3; a distance of 0 writes
an invalid entry. A retraining from a verify lane lowers the entry's
confidence by one, down to 0, when the entry, as it stands when the retraining
is applied, is valid and still holds the retraining's tag and distance.
Otherwise it changes nothing.

Trainings wait in a four-entry queue. A request for an entry that is already
queued may merge with a queued request of that entry, as follows. The requests
of one cycle merge in this order: the port's training of the cycle before,
then the retraining of lane 0, then that of lane 1. A port training replaces
the latest queued request of its entry. A retraining lowers a queued value by
the rule above, or is added to queued retrainings of the same tag and
distance, whichever of the two is later in the queue. A retraining that meets
only retrainings of another tag or distance takes a queue entry of its own
behind them, and is dropped when it finds none, as a new retraining is. The
result is that of applying every request of an entry in the order of arrival,
so every retraining is judged against the entry as it stands when it is
applied. A request that arrives as the queued training of its entry is written
may take an entry of its own.

A copy's bank is written in a cycle when that copy's lookup uses the other
bank or none. Queued retrainings first read the entry, from a copy whose
lookup uses the other bank or none. The entry is then written in a later
cycle, or left as it is when the rule above lowers nothing. A lookup reads the
table as written before it, and a queued training is not seen.

Every queued training counts cycles from its arrival, and a request that
merges into it keeps its count. The oldest training takes both banks once it
has waited ``train_wait`` cycles (configuration register): the block holds
``dispatch_ready`` low for one cycle, and both banks are free in the cycle
after. A training whose wait is over when it becomes the oldest is forced at
once. A port training needs one forced cycle, for its write, and retrainings
that read their entry need up to two, one for the read and one for the write.
Forced cycles are at least two cycles apart.

A port training is therefore written within ``train_wait`` + 4 cycles of its
transfer, and a retraining is applied within ``train_wait`` + 5 cycles of its
replay, with a ``train_wait`` of 0 counted as 1, plus 2 cycles for each forced cycle that an older queued training
takes. A request that merges into the oldest training in the cycle of its
write makes it write again, which counts as one more forced cycle. For
example, with ``train_wait`` 8 and four port trainings that arrive in cycles T
to T+3 while every cycle's lookups keep one copy busy on their bank,
``dispatch_ready`` is low in T+11, T+13, T+15 and T+17, and the last training
is written in T+18.

``train_ready`` is low during the core reset and the sweep, while BIST runs or
has run, and when the queue has no free entry. While ``train_ready`` is high,
the last free entry is kept for a training that the port may deliver in the
same cycle. A retraining from a verify lane that finds no entry it may take
(the queue is full, or only the kept entry is free) is dropped and counted.
Two retrainings dropped in one cycle count two.

Register ring
-------------

The ring runs on ``ring_clk``, 100 MHz, asynchronous to ``clk``. Inputs are
sampled on the rising edge of ``ring_clk``, and outputs change after it.

===================  =====  =======================================================
Port                 Dir    Meaning
===================  =====  =======================================================
``ring_clk``         in     Ring clock
``ring_rst_n``       in     Ring reset, active low
``ring_in``          in     Serial data into node 0
``ring_shift``       in     Shift every node by one bit
``ring_capture``     in     Load every node from its register
``ring_update``      in     Copy node 0 into the configuration register
``ring_out``         out    Serial data out of node 6
``ring_busy``        out    A capture or update is in progress, or the ring is in reset
===================  =====  =======================================================

The ring is a chain of seven 32-bit nodes, ``ring_in`` to node 0 to node 6 to
``ring_out``. Each shift moves every node right by one bit: ``ring_in`` enters
bit 31 of node 0, bit 0 of node k enters bit 31 of node k+1, and ``ring_out``
shows bit 0 of node 6 in the cycle after the shift. So 224 shifts move the whole
ring past ``ring_out``, bit 0 of node 6 first.

======  ==========================  ================================================
Node    Register                    Contents
======  ==========================  ================================================
0       Configuration               the fields in the next table
1       Forwarded loads             count of ``forward_k_valid`` cycles, both banks
2       Replays                     count of ``replay_k_valid`` cycles, both banks
3       Cancels                     count of cancelled grants, both banks; a cancel
                                    in a flush cycle is not counted
4       Store holds                 count of stores that waited in the hold register
5       Trainings written           count of trainings that leave the queue: written
                                    into both copies, or retrainings left unwritten
                                    because the entry no longer matches
6       Retrainings dropped         count of verify-lane retrainings dropped
======  ==========================  ================================================

The counters run on ``clk``, wrap at 2^32 and are cleared by the core reset.

=======  ======================  =====  ==============================================
Bits     Field                   Reset  Meaning
=======  ======================  =====  ==============================================
0        ``predict_enable``      1      Hold loads on a confident prediction
1        ``retrain_enable``      1      Lower an entry's confidence on each replay
                                        of a load that it still predicts
5:2      ``train_wait``          8      Cycles a queued training waits, from its
                                        arrival, before it takes its banks by force,
                                        where 0 acts as 1
7:6      ``min_confidence``      0      Hold threshold, where 0 selects 2 and 1 to 3
                                        select themselves (from release 1.2)
31:8                             0      Read 0, and writes to them are ignored
=======  ======================  =====  ==============================================

After a ring reset every node reads 0 until a capture, which loads node 0 with
0x23. A load is held when its entry's confidence is
at least the hold threshold, so ``min_confidence`` 1 also holds confidence 1,
and 3 holds only confidence 3. No value holds confidence 0.

``min_confidence`` exists from release 1.2. Release 1.1 reads bits 7:6 as 0
and holds confidences 2 and 3. A value of 0 gives the same threshold, so
software that writes bits 7:6 as 0 sees release 1.1's behaviour, and the
reset value and readback are release 1.1's.

A capture is a one-cycle pulse of ``ring_capture``. The request crosses to
``clk``, where every counter is copied at once, and the copy crosses back and is
loaded into the nodes with the configuration register. An update is a one-cycle
pulse of ``ring_update``: the configuration register takes node 0, and the new
value crosses to ``clk``, where it takes effect at once for every field. In
both cases ``clk`` acts on the third rising edge of ``clk`` after the
``ring_clk`` edge that samples the pulse, or on the fourth when the request
arrives too close to the first. ``ring_busy`` rises in the cycle after the pulse and falls when the operation is
complete, within 8 ``ring_clk`` cycles while the core is out of reset. While
``ring_busy`` is high the block ignores ``ring_shift``, ``ring_capture`` and
``ring_update``. When more than one of ``ring_capture``, ``ring_update`` and
``ring_shift`` is high in a cycle, the capture wins, then the update.

A core reset never repeats a capture or update. One that ``clk`` took before
the core entered reset completes with the values taken then, and it can finish
while the core is still in reset, so a capture reads the counts from before
the reset. One whose request reaches ``clk`` while the core is in reset waits,
and ``clk`` takes it on the first edge after the core leaves reset, so a
capture reads the counters as the reset cleared them. A core reset returns the ``clk``
copy of the configuration to its defaults, while the ring's own configuration
register keeps its value until the next update or ring reset.

An update of ``min_confidence`` takes effect with the rest of node 0. The
``clk`` copy takes the new value on the edge given above. The new threshold applies to every load whose entry is
compared (cycle A+2) from that edge on. A load that is already held stays
held and is granted as usual, and a load already released stays released.

A core reset returns the ``clk`` copy of ``min_confidence`` to 0, which is
threshold 2, while the ring's copy keeps its value. A capture reads bits 7:6
from the ring's copy, so after a core reset it still shows the value last
written, which ``clk`` no longer uses. Update node 0 again after a core reset
to bring the value back to ``clk``. A core reset while an update is in
progress leaves the ``clk`` copy at the new value when ``clk`` still sees the
request after the core leaves reset, and at 0 when the ring has lowered the
request by then. A ring reset returns
both copies to 0, and the next capture loads node 0 with 0x23.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Update-IR and
Update-DR load their registers on the falling edge of ``tck``.

==========  =====  ================================================================
Port        Dir    Meaning
==========  =====  ================================================================
``tck``     in     Test clock, 25 MHz, asynchronous to ``clk`` and ``ring_clk``
``tms``     in     Sampled on the rising edge of ``tck``
``tdi``     in     Sampled on the rising edge of ``tck``
``tdo``     out    Changes on the falling edge of ``tck``, low outside Shift-IR and
                   Shift-DR and while ``trst_n`` is low
``trst_n``  in     Test reset, active low, asynchronous at the TAP
==========  =====  ================================================================

=============  ======  ===========  ==========================================================
Instruction    Code    DR length    Data register
=============  ======  ===========  ==========================================================
IDCODE         0001    32           0x1B0D5001; selected in Test-Logic-Reset
BIST_CONTROL   0010    1            Captures 0. Update-DR with 1 starts a BIST run (ignored
                                    while one runs)
BIST_STATUS    0011    128          Captured in Capture-DR; see below
BYPASS         1111    1            Also every unused code
=============  ======  ===========  ==========================================================

Capture-IR loads 0001. Every register shifts least significant bit first.

``trst_n`` puts the TAP in Test-Logic-Reset at once, with IDCODE selected.
Its release is not timed against ``tck``, so hold ``tms`` high while
``trst_n`` is low and at the first rising edge of ``tck`` after ``trst_n``
rises. ``trst_n`` may then rise at any phase of ``tck``, because with ``tms``
high the TAP stays in Test-Logic-Reset on that edge whichever way its flops
take the release. An edge at the same instant as the rise may be counted
either as the last edge in reset or as the first after it. The second rising
edge after the rise is the first that moves the controller, so an IDCODE read
can start there with ``tms`` low. The minimum low time of ``trst_n`` is in
Resets below.

========================  =============================================================
BIST_STATUS bits          Meaning
========================  =============================================================
0                         Done: the last run has finished
1                         Pass: done and no macro failed
15:2                      Fail flag of macro 0 to 13
127:16                    First failing address of macro m in bits 16+8m+7 to 16+8m,
                          0 for a macro that passed
========================  =============================================================

==========  ===================================================================
Macro       Instance
==========  ===================================================================
0 to 3      Predictor banks 0 to 3 (``fakeram7_256x32``)
4, 5        Payload of queue bank 0 and 1 (``fakeregfile_64x64``)
6 to 9      Store data: queue bank 0 even, 0 odd, 1 even, 1 odd
10 to 13    Store address: in the same order
==========  ===================================================================

A run starts on the falling edge of ``tck`` in Update-DR, and every
``*_ready`` output is low at most 6 rising edges of ``clk`` after that edge.
It applies March C- to all 14 macros in parallel and takes about 2,600
``clk`` cycles. While BIST runs, and after it until the next core reset, every
``*_ready`` output and every grant, forward, replay and status valid is low,
and functional inputs are ignored. The BIST result is cleared only by
``trst_n``, so a core reset during a run or during readout changes nothing.
``trst_n`` never starts a run, so a TAP reset alone leaves every ``*_ready``
output as it was.

Scan and test
-------------

===================  =====  ================================================
Port                 Dir    Meaning
===================  =====  ================================================
``scan_in``          in     [15:0] one bit for each chain
``scan_out``         out    [15:0]
``scan_enable``      in     Shift; also opens every clock gate
``test_mode``        in     The tester owns the resets (synchronizers bypassed)
===================  =====  ================================================

In functional use, tie ``scan_enable`` and ``test_mode`` low. The RTL drives
``scan_out`` low; the scan stage of the flow stitches the chains.

Resets
------

==============  ============================  =========================================
Reset           Minimum low time              Clears
==============  ============================  =========================================
``rst_n``       4 ``clk`` cycles              Every ``clk`` flop but BIST; then the
                                              256-cycle predictor sweep runs
``ring_rst_n``  4 ``ring_clk`` cycles         The ring. The configuration register
                                              takes its defaults when they are sent
                                              to ``clk`` by a handshake
``trst_n``      5 ``clk`` cycles (5.6 ns)     The TAP at once; BIST and its result
                                              through a synchronizer into ``clk``
==============  ============================  =========================================

Each reset is synchronous inside the block except ``trst_n`` at the TAP.
``rst_n`` and ``ring_rst_n`` pass through a two-flop synchronizer, so the
block enters reset on the second rising edge of its clock after the reset pin
falls and leaves it on the second edge after the pin rises. While the block is
in reset, ``dispatch_ready``, ``store_ready`` and ``train_ready`` are low,
and a transfer made just before that is lost with the rest of the state.
``ring_busy`` is a plain register, so it rises one ``ring_clk`` edge after the
ring enters reset, on the third edge after ``ring_rst_n`` falls. Hold
``ring_capture`` and ``ring_update`` low while ``ring_rst_n`` is low. With ``test_mode`` high the synchronizers are
bypassed and the reset pins act at once. A
reset of one domain alone leaves the others running. A core reset never
repeats a ring capture or update, as Register ring describes. A ring reset
ends one at once. The nodes clear, and ``ring_busy`` stays high until the ring
has sent its default configuration to ``clk``, which waits for the core to
leave reset. If the ring reset cuts an update short, the ``clk`` copy of the
configuration may still take that update's value before the defaults arrive.
Neither reset leaves ``ring_busy`` high for good.

Where requests meet
-------------------

=====================================  ==================================================
Case                                   Outcome
=====================================  ==================================================
Broadcast and insert of the same tag   The insert sees the broadcast: the load is
                                       eligible in the next cycle
Allocation and broadcast of one index  The allocation wins: the new tag's ready bit is
                                       clear. Loads held on the old tag still wake
Two stores for one index bank          The held store first, then pipe 0, then pipe 1;
                                       the loser waits one cycle in the hold register
Training and lookup on one bank        The lookup wins; the training is written
                                       within the bound in Training
Port training and retraining of one    Merged in arrival order: the port's value
entry                                  replaces, and a later retraining lowers it
                                       only with the same tag and distance
Cancel and flush                       The flush wins
Flush and a held store                 The held store is dropped
Forward read and store write of one    No forward; the load takes its data as an
word on one edge                       ordinary load
BIST and functional traffic            Functional inputs are ignored; no ready is high
Commit and flush in one cycle          Commit first, then the flush
Two loads of a group on one PC         Each reads its own copy; both may be held
Update of node 0 and a load in flight  The load's compare in A+2 uses the threshold
                                       then in ``clk``, and a held load stays held
Core reset during BIST                 BIST goes on; the result survives
BIST start and ``trst_n``              The run may or may not start when ``trst_n``
                                       falls within one ``tck`` period after the
                                       falling edge in Update-DR. A run that starts
                                       keeps the ports closed until the next core
                                       reset
A reset during a clock crossing        See Resets
=====================================  ==================================================
