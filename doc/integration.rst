Bogor-MDS integration notes
===========================

Bogor-MDS is the memory dependence scheduler of one server core. It is one
flat hard block, ``bogor_mds``, in ASAP7, timed at 900 MHz (``clk``,
1.111 ns) at the SS corner. It holds 14 SRAM macros and 39,993 standard cells
as placed in run 27, has full scan in 16 chains, and runs memory BIST behind
an IEEE 1149.1 TAP. The cycle-level behaviour of the ports is in the
interface specification (Bogor-MDS interface).

Release 1.3 (tag ``v1.3``, commit 2ed17ef) is release 1.2 with ECO 2,
which mends five faults of release 1.2 as a change on its routed database.
It is built by run 46, one ``make signoff`` from a fresh clone, which
rebuilt release 1.1's and release 1.2's databases byte for byte and then
applied ECO 2. Release 1.2 (tag ``v1.2``, commit 44829a6) is
release 1.1 with ECO 1, a new configuration field made as a change on
release 1.1's routed database. The sections ECO 1 and ECO 2 below give what
each ECO changes for the chip, with figures from sign-off s15 on run 30 and
from sign-off s23 on run 46. Every other figure on this page is release
1.1's.

Release 1.1 (tag ``v1.1``, commit 6e6907a) is the database of run 27, one
``make signoff`` from a fresh clone of that commit, and every figure on this
page outside the section ECO 1 comes from run 27 and its sign-off run s11
unless the text names another source. Sign-off s11 gave ``SIGNOFF PASS`` in ``func``, ``shift``,
``capture`` and ``mbist`` at SS, TT and FF with nothing open, and ``signoff
run --release`` passed on the same database. Release 1.0 (tag ``v1.0``, run
24) differs from it in the points listed at the end of this page.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner, 1.6 times
as wide as it is tall. The outline is fixed in flow/floorplan.tcl, and the
sizes below are those of run 27 (sign-off s11 and the hand-off LEF).

================  ======================  ======================================
Item              Size (um)               Note
================  ======================  ======================================
Outline           165.888 x 103.680       LEF ``SIZE``, class ``BLOCK``
Core              161.568 x 99.360        2.16 um margin inside the outline
Signal pins       0.024 x 0.400           On a routing track, flush with the edge
================  ======================  ======================================

Each interface has its pins on one edge. The pins of an edge are spread
evenly over the stretch given below, measured along the edge from the lower
or left corner. There are 804 signal pins (run 27, hand-off LEF).

=====  =====  =====  ===================================  =============================================
Edge   Layer  Pins   Ports                                Stretch (um)
=====  =====  =====  ===================================  =============================================
North  M5     148    ``rst_n``, ``dispatch_*``,           2.4 to 67.7, ``rst_n`` first and commit
                     ``commit_*``, ``clk``                last, and ``clk`` alone at 83.0
West   M4     260    ``store_*``                          2.3 to 54.2, store pipe 0 at the top
East   M4     349    ``train_*``, lane 0 (``grant_0_*``,  2.3 to 101.4: training on top (85.5 to 101.4),
                     ``cancel_0``, ``forward_0_*``,       then lane 0 (43.9 to 85.2), then lane 1
                     ``verify_0_*``, ``replay_0_*``),     (2.3 to 43.6)
                     lane 1 alike
South  M5     47     ``scan_in``, ``scan_out``,           ``scan_in[k]`` and ``scan_out[k]`` side by side
                     ``ring_*``, ``scan_enable``,         over the whole edge (3.9 to 162.0), ring
                     ``test_mode``, ``tck``, ``tms``,     ports 31.4 to 55.5, and TAP, ``scan_enable``
                     ``tdi``, ``tdo``, ``trst_n``         and ``test_mode`` 58.9 to 79.5
=====  =====  =====  ===================================  =============================================

The exact location of every pin is in the hand-off LEF. Its check compares
each pin with the database (see Hand-off views).

Every port that reaches logic meets a buffer before it, and sign-off s11
found no port without one. Apart from the three clocks, that is one buffer at
the core edge beside the pin, so an input loads your driver with one buffer
input and a short wire. Run 27 has 795 of these buffers, 794 of them
``BUFx4_ASAP7_75t_L`` and one ``BUFx6f_ASAP7_75t_L``. The inputs
``dispatch_load_0_pc[1:0]``, ``dispatch_load_1_pc[1:0]`` and
``train_pc[1:0]`` reach no logic and have no buffer.

Routing layers and keep-outs
----------------------------

Signals inside the block route on M2 to M7 and reach the cells on M1. M8 and
M9 carry only power. Run 27 used these layers for signals (sign-off s11):

=====  ===============  =====  ===============
Layer  Wire (um)        Layer  Wire (um)
=====  ===============  =====  ===============
M2     73,429           M5     46,061
M3     117,447          M6     59,338
M4     96,096           M7     9,109
=====  ===============  =====  ===============

The abstract obstructs M1 to M9 over the whole outline, so you must route
nothing across the block, on any layer. You reach the signals at the pins on
the edges and the supplies at the M9 pins (see Power). The implant and
threshold layers are obstructed over the outline too, so no cell of yours may
overlap the block. Inside the outline, the block keeps its own cells out of
a halo round every macro and out of the 2.16 um margin between outline and
core. The halo is 2 um wide at the east and west sides of a macro and
0.54 um (two rows) above and below it.

Clocks and modes
----------------

The block has three clock inputs. Each drives a tree of its own inside the
block, and the SRAM macros hang on the ``clk`` register tree.

========  ========================  =============================================
Clock     Period                    Registers
========  ========================  =============================================
clk       1.111 ns (10 ns in        Every functional unit, the macros, BIST, the
          ``shift``)                ring's counters
ring_clk  10 ns                     Ring nodes and the ring side of its handshakes
tck       40 ns                     TAP controller and its registers
========  ========================  =============================================

You select the mode with ``test_mode`` and ``scan_enable``.

=======  =============  ===============  ==========  ==============================================
Mode     ``test_mode``  ``scan_enable``  clk         Clock relations
=======  =============  ===============  ==========  ==============================================
func     0              0                1.111 ns    All three clocks asynchronous
shift    1              free             10 ns       ``clk`` and ``ring_clk`` at 10 ns in phase
                                                     from the tester and timed together, ``tck``
                                                     asynchronous
capture  1              0                1.111 ns    All three asynchronous, resets straight from
                                                     the pins
mbist    0              0                1.111 ns    All three asynchronous, BIST started by the TAP
=======  =============  ===============  ==========  ==============================================

Every crossing between asynchronous clocks passes a two-flop synchronizer,
and its path is bounded to 1.111 ns with ``set_max_delay
-ignore_clock_latency`` and no hold check. You need no relation between the
clocks in any mode but ``shift``.

Port budgets
------------

The specification sets a budget for every port. Each counts from the mean
arrival of its clock at the block's registers, not from the clock pin.
Sign-off takes the register nearest that mean as the reference
(``at_mean_arrival`` in constraints/common.sdc). An input budget of 444 ps
therefore means that the input must be stable 444 ps after ``clk`` reaches
that register. An output budget of 556 ps is the part of the cycle that your
logic needs after the pin, so the block drives the output stable within
1111 - 556 = 555 ps of that arrival. Every minimum delay is 0 against the
same reference. The clock uncertainty is 33 ps for setup and 8 ps for hold.

==========================================================  =====  ===========  ==========
Ports                                                       Dir    Budget       Clock
==========================================================  =====  ===========  ==========
``dispatch_load_*``, ``dispatch_store_*``                   in     444 ps       clk
``commit_*``                                                in     389 ps       clk
``store_0_*``, ``store_1_*``                                in     500 ps       clk
``cancel_*``                                                in     722 ps       clk
``verify_*``, ``train_valid``                               in     500 ps       clk
``train_pc``, ``train_distance``                            in     500 ps       clk
``grant_*``                                                 out    722 ps       clk
``forward_*``, ``replay_*``                                 out    556 ps       clk
``dispatch_ready``, ``dispatch_status_*``                   out    556 ps       clk
``store_ready``, ``train_ready``                            out    556 ps       clk
``scan_in``, ``scan_enable``, ``scan_out``                  both   40% of the   clk
                                                                   clk period
``ring_in``, ``ring_shift``, ``ring_capture``               both   5 ns         ring_clk
``ring_update``, ``ring_out``, ``ring_busy``                both   5 ns         ring_clk
``tms``, ``tdi``, ``tdo``                                   both   16 ns        tck
``rst_n``, ``ring_rst_n``, ``trst_n``                       in     1.111 ns to  none
                                                                   every flop
==========================================================  =====  ===========  ==========

In ``shift`` every functional budget becomes 5 ns, half of the 10 ns clock.
Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 5 fF
in every budget.

Clock latency and skew at the ports
-----------------------------------

The block presents the insertion delay of its own trees. The budgets count
from the mean arrivals below, so the registers on your side of a port must
see their clock as late as the block's registers do at every corner. The mean
arrivals are sign-off's (s11, ``func``, midway between early and late
arrival). Port skew is the largest distance of any register on a port path
from that mean.

==========  ======  ============  ==============  ==========  ==============
Clock       Corner  Mean arrival  Port registers  Port skew   Skew limit
                    (ps)                          (ps)        (ps)
==========  ======  ============  ==============  ==========  ==============
clk         SS      242.0         1,428           29.4        55.6
clk         TT      178.9         1,428           24.0        55.6
clk         FF      143.4         1,428           23.3        55.6
ring_clk    SS      255.4         237             4.9         500
ring_clk    TT      185.2         237             4.6         500
ring_clk    FF      144.2         237             4.5         500
tck         SS      144.6         21              27.9        2,000
tck         TT      106.2         21              19.5        2,000
tck         FF      84.8          21              15.1        2,000
==========  ======  ============  ==============  ==========  ==============

A mismatch costs you in two ways. A register on your side that is clocked
later than the mean by some amount takes that amount from your share of an
input's budget and gives it to an output's, and one clocked earlier does the
reverse. Independently of the match, the two trees of a port path share
nothing inside the block, so the 5% on-chip variation falls on both whole
latencies. With your tree matched to the mean, a port path loses about 10%
of the mean in setup: 24 ps at SS, 18 ps at TT and 14 ps at FF, against
32 ps at SS in release 1.0. Each 10 ps of latency on your side also costs
0.5 ps of on-chip variation.

Over the 6,833 register and macro clock pins of ``clk``, the late arrival
(with the 5% derate) runs as follows (run 27, ``make targets``):

======  =============  ============  =============  ===========
Corner  Earliest (ps)  Mean (ps)     Latest (ps)    Spread (ps)
======  =============  ============  =============  ===========
SS      228.8          260.1         297.3          68.5
TT      167.4          192.0         218.7          51.2
FF      131.4          153.8         178.8          47.4
======  =============  ============  =============  ===========

In release 1.0 the same figures at SS were 282.3, 340.9, 397.3 and 115.0 ps.
The ``ring_clk`` tree is delayed at its root to the ``clk`` mean, so that the
two clocks shift together (273.3 ps at SS over its 244 registers).

Resets
------

All three resets are active low, asynchronous to every clock, and can be
asserted alone. A reset of one domain leaves the others running.

==============  ============================  ================================================
Reset           Minimum low time              Clears
==============  ============================  ================================================
``rst_n``       4 ``clk`` cycles              Every ``clk`` flop but BIST. A 256-cycle
                                              predictor sweep follows, with ``dispatch_ready``
                                              and ``train_ready`` low
``ring_rst_n``  4 ``ring_clk`` cycles         The ring and its configuration register, whose
                                              defaults then reach ``clk`` by a handshake
``trst_n``      5 ``clk`` cycles (5.6 ns)     The TAP at once, and BIST and its result through
                                              a synchronizer into ``clk``
==============  ============================  ================================================

``clk`` must run while ``rst_n`` and ``trst_n`` are low, and ``ring_clk``
while ``ring_rst_n`` is low, because ``rst_n`` and ``ring_rst_n`` pass a
two-flop synchronizer and BIST is cleared through one. The block enters reset
on the second rising edge of its clock after the pin falls, and leaves it on
the second edge after the pin rises. With ``test_mode`` high the
synchronizers are bypassed and the pins act at once.

At power-up, assert all three resets with the clocks running and hold each
for its minimum time. A handshake between clocks that a reset cuts short
completes once both sides are out of reset, so the order of release is
free. Keep ``ring_capture`` and ``ring_update`` low while ``ring_rst_n`` is
low. A BIST run leaves every functional ready and valid output low until the
next core reset, so you must pulse ``rst_n`` after BIST and before
functional use. A core reset does not clear the BIST result, and only
``trst_n`` does.

You must hold ``tms`` high while ``trst_n`` is low and at the first rising
edge of ``tck`` after ``trst_n`` rises. ``trst_n`` clears the TAP's own flops
directly, and its release is not timed against ``tck``. With ``tms`` high, an
edge of ``tck`` that meets the release leaves the controller in
Test-Logic-Reset and every TAP register at its reset value, whichever way the
flops take it, so ``trst_n`` may rise at any phase of ``tck``. The second
rising edge after the release is the first that moves the controller. The
specification gives the proof in its section Release of trst_n, under
Resets.

Power
-----

The block is fed from bumps over its outline. The grid assumes a bump field
of 50 um pitch with VDD and VSS bumps in a checkerboard, each a 25 um pad,
placed on a lattice centred on the outline. That puts four bumps of each
rail over the block, one for every 5,000 um2 (written by flow/pdn.tcl in
run 27):

=====  ==============================================================
Rail   Bump centres (um)
=====  ==============================================================
VDD    (7.944, 26.840), (57.944, 76.840), (107.944, 26.840),
       (157.944, 76.840)
VSS    (7.944, 76.840), (57.944, 26.840), (107.944, 76.840),
       (157.944, 26.840)
=====  ==============================================================

If your bump field lands elsewhere over the block, the IR figures below no
longer hold and must be run again.

==========  =============================================================
Layer       Supply straps
==========  =============================================================
M1, M2      Cell rails, 0.018 um wide, on every row boundary
M5          0.12 um straps, 5.4 um pitch, and over the macros 1.8 um pitch
            down to their M4 supply pins
M6          0.288 um straps, 5.4 um pitch
M7          0.544 um straps, 10.8 um pitch
M8, M9      2.0 um straps, 6.0 um pitch for each rail
==========  =============================================================

The supply pins of the abstract are the M9 straps, 27 for each rail, 2 um
wide, running north to south from 2.151 to 101.529 um. Connect your bumps to
them over the block.

===================================================  ===================  =============
Figure (sign-off s11 and run 27, estimates)          Value                Limit
===================================================  ===================  =============
Power in the sustained workload, TT, 0.7 V (s11)     39.49 mW
Static drop at that power, VDD (s11)                 0.965% (6.75 mV)     2.4%
Static drop at that power, VSS (s11)                 1.657% (11.6 mV)     2.4%
Static drop at 1.25 times that power, VSS (run 27)   2.07%                3%
===================================================  ===================  =============

The last row is ``make targets``, which scales sign-off's worst drop by 1.25.
Every figure rests on the 14 macros counted at 1.5 mW each, the
specification's assumption, because the kit's macro views have no usable
power data. The drop is computed with ideal sources at the M9 points under
the bumps. Your drop from the bumps to those points adds to it, so the two
levels share the 3% between them.

Test
----

Scan
~~~~

Every flop except the TAP's own is a scan flop, 7,049 in all, in 16 chains
of 440 or 441 flops with 4 lockup latches (run 27). Chain k runs from
``scan_in[k]`` to ``scan_out[k]``.

To shift, hold ``test_mode``, ``scan_enable`` and ``rst_n`` high, and run
``clk`` and ``ring_clk`` together at 100 MHz (10 ns), in phase. Each chain's
``ring_clk`` flops stand at its tail, and a lockup latch stands at every
change of clock. ``scan_enable`` also opens every clock gate.

``scan_enable`` is timed in ``shift`` against the 10 ns cycle, changing up
to 4 ns after a ``clk`` edge. It reaches the last of its 7,094 scan flop and
clock gate pins 457.8 ps after its port buffer at SS, with 5,292.9 ps of
setup slack, so it must be steady 707.1 ps before the next ``clk`` edge (run
27, ``make targets``). Give it a whole shift period without a clock edge
before the launch edge of a capture and before the first shift edge after
it:

#. After the last shift edge, drop ``scan_enable`` within 4 ns and pulse no
   clock for the rest of that 10 ns period.
#. Pulse ``clk`` twice, 1.111 ns apart, with ``ring_clk`` low and
   ``test_mode`` still high, so that the resets come straight from the pins.
   The first pulse launches and the second captures. The ``capture`` SDC
   times these paths.
#. Raise ``scan_enable`` within 4 ns of the capture edge, and give the first
   shift edge no earlier than 10 ns after the capture edge.

The ``ring_clk`` flops are captured in a procedure of their own, in which
``ring_clk`` pulses once with ``clk`` low. No capture launches on one clock
and captures on the other, so the ``capture`` SDC keeps the functional
1.111 ns bound between ``clk`` and ``ring_clk`` and no hold check there.

The chain definition is the hand-off's scan chain definition,
build/handoff/bogor_mds.scandef. It is a DEF ``SCANCHAINS`` section that
lists every chain from its ``scan_in`` pin, with its flops and lockup latches
in shift order, and your pattern generator reads it with the netlist.

Memory BIST through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

BIST applies March C- to all 14 macros in parallel on ``clk`` at 1.111 ns,
with ``test_mode`` and ``scan_enable`` low. The TAP has a 4-bit instruction
register, and every register shifts least significant bit first. ``tdi`` is
sampled on the rising edge of ``tck``, and ``tdo`` changes on the falling
edge.

============  ======  =========  =========================================================
Instruction   Code    DR bits    Data register
============  ======  =========  =========================================================
IDCODE        0001    32         0x1B0D5001, selected after reset
BIST_CONTROL  0010    1          Update-DR with 1 starts a run (ignored while one runs)
BIST_STATUS   0011    128        Captured in Capture-DR
BYPASS        1111    1          Also every unused code
============  ======  =========  =========================================================

Run BIST as follows. The ``tms`` values are given one for each rising edge
of ``tck``.

#. Reset the TAP: ``trst_n`` low for at least 5.6 ns with ``clk`` running
   and ``tms`` high, and ``tms`` still high at the first rising edge of
   ``tck`` after the release.
#. Load BIST_CONTROL: ``tms`` 0, 1, 1, 0, 0 to reach Shift-IR from
   Test-Logic-Reset, then ``tdi`` 0, 1, 0, 0 with ``tms`` 0, 0, 0, 1, then
   ``tms`` 1, 0 through Update-IR to Run-Test/Idle.
#. Start the run: ``tms`` 1, 0, 0 to Shift-DR, ``tdi`` 1 with ``tms`` 1,
   then ``tms`` 1, 0. The run starts at Update-DR.
#. Load BIST_STATUS: ``tms`` 1, 1, 0, 0 from Run-Test/Idle to Shift-IR,
   then ``tdi`` 1, 1, 0, 0 with ``tms`` 0, 0, 0, 1, then ``tms`` 1, 0.
#. Poll: shift 2 bits of the data register (``tms`` 1, 0, 0, then two bits
   with ``tms`` 0, 1, then 1, 0) until bit 0, done, reads 1. Before done the
   register captures zeros.
#. Read the result: shift all 128 bits the same way.

==============  =====================================================================
Status bits     Meaning
==============  =====================================================================
0               Done: the last run has finished
1               Pass: done and no macro failed
15:2            Fail flag of macro 0 to 13 (bit 2 + m for macro m)
127:16          First failing address of macro m in bits 16+8m+7 to 16+8m, 0 for a
                macro that passed
==============  =====================================================================

========  ==================================================  ======================
Macro     Instance                                            Kit cell
========  ==================================================  ======================
0 to 3    ``u_predictor.u_bank_0.u_macro`` to ``u_bank_3``    ``fakeram7_256x32``
4, 5      ``u_queue_bank_0.u_payload.u_macro``, bank 1        ``fakeregfile_64x64``
6 to 9    ``u_store_buffer.u_data_q0_even.u_macro``,          ``fakeregfile_64x64``
          ``q0_odd``, ``q1_even``, ``q1_odd``
10 to 13  ``u_store_buffer.u_address_q0_even.u_macro``,       ``fakeregfile_64x64``
          ``q0_odd``, ``q1_even``, ``q1_odd``
========  ==================================================  ======================

A BIST run through the TAP, with its status read back, took 13,533 ``clk``
cycles in the simulation of the routed netlist of run 27, and every macro
passed. The testbench run of sign-off s11 counted the same 13,533 cycles. The
specification allows 40,000. A 64-word macro ignores the addresses above its
depth.

Hand-off views
--------------

``make handoff`` builds every view from the final database into
build/handoff, times every mode, and checks each view against its source.
You can point it at another database and sign-off report:

.. code-block:: sh

   make handoff HANDOFF_ODB=path/final.odb HANDOFF_GDS=path/final.gds \
       HANDOFF_SIGNOFF_REPORT=path/report.json

In run 24 it took about 15 minutes on four threads.

============================  ================================================================
File                          Contents
============================  ================================================================
bogor_mds.gds                 The layout, as streamed by the flow. The macro cells are empty.
bogor_mds.lef                 Abstract: pins on their edges, VDD and VSS on M9, M1 to M9
                              obstructed over the outline
bogor_mds_CORNER.lib          Timing model of ``func`` at SS, TT and FF, each written in a
                              session that loads only that corner
bogor_mds.v                   Netlist without taps, fillers and decaps
bogor_mds_physical.v          Netlist with every cell
bogor_mds.spef                Parasitics extracted from the routed layout with the kit's rules
bogor_mds_MODE.sdc            Constraints of ``func``, ``shift``, ``capture`` and ``mbist``
                              (see below)
bogor_mds.scandef             Scan chain definition (see Scan)
bogor_mds_scan_chains.txt     The same chains as a listing, with the clock of every flop and
                              the polarity of every ``scan_out``
timing/MODE_CORNER.rpt        Setup, hold, recovery and removal of each mode at each corner,
                              with the ten worst paths of each side
timing/summary.rpt            Those figures against the sign-off report
============================  ================================================================

The Liberty views hold the clock insertion delay in their arcs, and the
output pins carry the capacitance of the block's own output nets. They hold
neither the 5% on-chip-variation derate nor the clock uncertainty, so you
apply your own. They describe ``func`` only. Each output net is lumped into a
load on its driver, so the views miss the resistive delay of the wire inside
the block. In run 27 every output is driven from a buffer beside its pin.
Against the flat timing of run 27's database, the views read the
clock-to-output of all 233 outputs up to 0.4 ps early at every corner, and
their 562 setup and 557 hold arcs agree within 0.05 ps (``make handoff`` in
run 27). The setup and hold of an input are compared for the worse of its
rising and falling data.

Each SDC is constraints/MODE.sdc (with constraints/shift/exceptions.sdc for
``shift``) as sign-off reads it. Each port budget counts from the clock pin
of the register nearest the clock's mean arrival, through
``-reference_pin``, as in sign-off. That register differs by corner, so the
file names one for each clock at SS, TT and FF, with its early and late
arrival in a comment. The timer then takes the pin's early or late arrival on
each side and removes the pessimism on the tree that the pin shares with the
port's register. Set the Tcl variable ``bogor_mds_corner`` to SS, TT or FF
before you read the file (SS if unset), and read one corner in each session.
Read the netlist and its SPEF first. The file propagates the clocks and sets
on-chip variation. Enable recovery and removal checks in your timer, as
sign-off does. Read the kit's own Liberty files with it. No edit of them is
needed (see Clock gates and the kit's Liberty). Read this way with run 27's
netlist and SPEF, each file gives the worst slacks of the database (see
Timing of the hand-off).

Each view is checked once against its source, and each check was seen to
fail on a bad view from tests/cases (``make handoff_cases``):

====================  ===========================================================  ===========================
View                  Check                                                        Bad view
====================  ===========================================================  ===========================
Timing                Worst slack and failing endpoints of every mode and corner   Report with setup 50 ps
                      against the sign-off report, within its record tolerance     higher
                      (2% of 1.111 ns)
Liberty               Clock-to-output falls from SS to TT to FF on 12 outputs.     SS view named FF, and one
                      The clock-to-output of every output, and the setup and       output's table 10% slower
                      hold of every input, for each clock edge that reaches it,
                      match the flat timing of the database within 3% or 2 ps,
                      and neither side has an arc that the other lacks
LEF                   Every signal port has a pin of the same layer and shape, on  A pin moved off its edge
                      its edge. Supplies are on M9 only, and M1 to M7 obstructed
Netlists              Same cells and connections, except taps, fillers and         A buffer left out
                      decaps, and the database's cell counts
SDC                   Read with the netlist, the SPEF and the kit's Liberty at     A renamed port, and
                      SS without a warning, both clock edges at every register     release 1.0's ``shift``
                      clock pin, ``check_setup`` clean, worst slacks as the        constraints
                      database's
====================  ===========================================================  ===========================

``make handoff_timing`` repeats only the timing, and ``make handoff_check``
only the checks.

Timing of the hand-off
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` on the database of run 27 gave these worst slacks, in ps.
No endpoint fails in any mode or corner, and every figure agrees with
sign-off s11 to 0.1 ps. ``capture`` and ``mbist`` give the figures of
``func``.

=======  ======  ============  ======  ==============
Mode     Corner  Setup         Hold    Recovery
=======  ======  ============  ======  ==============
func     SS      27.2          31.5    778.2
func     TT      152.2         17.9    884.3
func     FF      195.9         6.8     937.4
shift    SS      513.0         31.5    778.2
shift    TT      705.8         17.3    884.3
shift    FF      791.6         6.8     937.4
=======  ======  ============  ======  ==============

The recovery figures are those of ``trst_n`` into the TAP's flops against
its 1.111 ns bound, not against ``tck``. No path is checked for removal,
because every reset has its hold checks taken out. The worst setup path at
SS is the wake-up loop, from ``u_store_buffer.wake_1_even_tag[1]`` to
``u_queue_bank_1.grant_slot[46]``. The worst hold path at FF ends on a flop
(``u_predictor.u_training_queue.head_value[4]``). At the macro pins the
worst setup at SS is 122.7 ps (``u_queue_bank_1.u_payload.u_macro``) and
the worst hold at FF is 10.5 ps (``u_store_buffer.u_data_q0_even.u_macro``),
both estimates, with the 10% on the macros' checks (``func``, timed in
OpenSTA on run 25's database, byte for byte run 27's, with sign-off s10's
parasitics).

Clock gates and the kit's Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has 45 clock gates (``ICGx1_ASAP7_75t_R``), the ``clk`` gates of
the forward lanes and the store buffer and their copies. Each takes its
enable, ORed with its unit's reset, on ENA, and ``scan_enable`` on SE. The
kit's Liberty gives the falling CLK to GCLK arc the condition
``(ENA) + (!ENA * SE)`` and leaves the rising arc unconditioned. OpenSTA
drops an unconditioned arc whenever a conditioned arc between the same pins
holds, so a gate whose ENA or SE is held at 1 by case analysis passes only
the falling edge, and the registers behind it are left untimed.
``check_setup`` still counts them as clocked.

The SDCs of release 1.1 hold neither pin at 1, so you read them with the
kit's own Liberty, without any edit. ``func``, ``capture`` and ``mbist``
hold ``scan_enable`` at 0, and ``shift`` holds only ``test_mode`` at 1 and
leaves ``scan_enable`` free. ENA is never held at 1 either, because no
constraint sets the enables and ``shift`` holds the reset released. Both
conditions then stay unknown, both arcs stand, and every gate passes both
edges of ``clk``. The SDC check requires both edges at every register clock
pin. With the kit's Liberty on run 27's netlist, all 7,224 register clock
pins see both edges and all 45 gates pass both in every mode (``make
handoff``). On run 24's netlist with these constraints, the timing of every
mode and corner was the same as with the edited copy that sign-off reads.

Release 1.0's ``shift`` SDC held ``scan_enable`` at 1. Read with the kit's
Liberty, it leaves the 1,054 registers behind the 45 gates with the falling
edge only. Its constraints are kept in tests/cases/shift_release_1_0, and
``make handoff_cases`` writes them as a hand-off SDC and requires the SDC
check to fail on them.

Known limits
------------

* The macros have typical views only, so every path through a macro is
  timed at every corner from the typical view, with a 10% derate against 5%
  on the cells. Those paths, the power and the IR drop are estimates.
* The kit's macros have no layout, so their cells are empty in the GDS, and
  DRC and LVS judge them only by their abstracts. Sign-off s11 ran the DRC
  deck on 38 of the die's 187 windows, and did not judge the 16 rules that
  stock blocks also break. ASAP7 has no LVS deck, so LVS traced the GDS metal
  to the cells' pins and extracted no devices.
* Sign-off s11 has nothing open. Hold at FF has the smallest margin,
  6.8 ps, and setup at SS has 27.2 ps. Port register skew of ``clk`` at SS
  is 29.4 ps against the 55.6 ps limit. Clock slew at TT is 31.6 ps at worst,
  against 60 ps, on the 7,210 clock pins.
* Recovery and removal of ``trst_n`` against ``tck`` are not timed, only
  its 1.111 ns bound into every flop. The ``tms`` rule under Resets makes the
  release safe without them.
* The Liberty views model ``func`` only. Time the test modes on the netlist
  with the mode's SDC.

ECO 1
-----

ECO 1 adds ``min_confidence`` (bits 7:6 of configuration node 0, reset 0)
to release 1.1 as a change on its routed database. The interface
specification gives the field. For the chip, it changes this:

* No port, pin, pin shape, outline or place of a release 1.1 cell changes.
  Sign-off's [frozen] check compares the ECO's database with release 1.1's
  (signoff/bogor_mds_eco1.toml).
* The block gains 44 cells, four of them scan flops, and loses 14 gates.
  The four flops join chains 1, 2, 4 and 6, which grow by one flop each, so
  the chains hold 440 to 442 flops. Read the chains from the ECO's SCANDEF.
* The views are the same set as release 1.1's, written from the ECO's
  database by ``make eco_checks`` into build/eco1/handoff.

The clock trees keep their cells and wires, apart from the two leaf nets
that took the new flops, so the figures that you balance against move by a
fraction of a picosecond (release 1.1 from sign-off s11 and run 27, release
1.2 from sign-off s15 and run 30):

==========================================  ======================  ======================
Figure                                      Release 1.1             Release 1.2
==========================================  ======================  ======================
``clk`` arrival for the port budgets, SS    242.0 ps                242.1 ps
``clk`` arrival for the port budgets, TT    178.9 ps                178.9 ps
``clk`` arrival for the port budgets, FF    143.4 ps                143.5 ps
``ring_clk`` arrival for its budgets, SS    255.4 ps                255.7 ps
``clk`` insertion at SS, mean and range     260.1, 228.8 to 297.3   260.2, 228.9 to 297.2
Port register skew, ``clk`` at SS           31.3 ps                 31.2 ps
==========================================  ======================  ======================

The Liberty views change by at most 1.2 ps at SS, 0.8 ps at TT and 0.6 ps
at FF in the clock-to-output of the 12 valid and ready outputs
(``dispatch_ready`` 544.6 to 545.8 ps at SS), which the hand-off's corner
check compares, and every check of the hand-off passes on the ECO's views.

Sign-off s15 gave ``SIGNOFF PASS`` on the ECO's database in every mode at
SS, TT and FF, with its [frozen] check against release 1.1's database, and
``signoff run --release`` passed on it. ECO 1 was built and checked once
before, as run 29 and sign-off s13 on a copy of run 27's database, with the
same database and figures.

ECO 2
-----

ECO 2 mends five faults of release 1.2 as a change on its routed database,
and is released as release 1.3. For the chip, it changes these points of the
interface specification:

* The TAP loads the instruction register in Update-IR and starts BIST in
  Update-DR on the falling edge of ``tck``, as IEEE 1149.1 asks. Every ready
  output is low at most 6 rising ``clk`` edges after that edge.
* Outside one ``tck`` period after an Update-DR that starts a run,
  ``trst_n`` never starts BIST, so the TAP reset can be asserted alone
  without closing the functional ports.
* A core reset during a ring capture never makes the capture read counts
  taken after the reset if the request had been answered before it.
* Each queued training counts its wait from its own arrival, so the wait
  bound that the interface specification gives under Training holds for
  every training. A retraining lowers an entry only while it still makes the
  failed prediction. One that meets only queued retrainings of another tag
  or distance for its entry takes a queue entry of its own, and is dropped
  and counted when it finds none.

In the layout it changes this:

* No port, pin, pin shape or outline changes, and no release 1.2 cell that
  stays moves. Sign-off's [frozen] check compares the ECO's database with
  release 1.2's (signoff/bogor_mds_eco2.toml).
* The block gains 4,173 cells and loses 1,389 gates, so it holds 42,807
  standard cells as placed. It has 7,055 scan flops in chains of 440 to 442
  flops (2 of 440, 13 of 441 and 1 of 442) with the same 4 lockup latches.
  Read the chains from the ECO's SCANDEF.
* The views are the same set as release 1.1's, written from the ECO's
  database by ``make eco2_checks`` into build/eco2/handoff, and every check
  of the hand-off passes on them.
* Setup at SS has 13.2 ps to spare in ``func``, ``capture`` and ``mbist``
  (469.0 ps in ``shift``) and hold at FF 7.3 ps in every mode.

The clock trees keep their cells and gain one, a copy of the inverter that
clocks ``tdo``, for the six TAP flops that move to the falling edge of
``tck``. The ECO's route keeps new wires off the tracks beside clock wires
on M4 to M7, but the ``clk`` input net gains capacitance from new wires that
cross it, and the router rerouted 94 untouched clock nets, so the figures
that you balance against move by a few picoseconds:

==========================================  ======================  ======================
Figure                                      Release 1.2             Release 1.3
==========================================  ======================  ======================
``clk`` arrival for the port budgets, SS    242.1 ps                246.3 ps
``clk`` arrival for the port budgets, TT    178.9 ps                181.5 ps
``clk`` arrival for the port budgets, FF    143.5 ps                145.4 ps
``ring_clk`` arrival for its budgets, SS    255.7 ps                255.6 ps
``tck`` arrival for its budgets, SS         145.2 ps                150.5 ps
``clk`` insertion at SS, mean and range     260.2, 228.9 to 297.2   264.5, 233.1 to 302.1
Port register skew, ``clk`` at SS           31.2 ps                 31.3 ps
==========================================  ======================  ======================

The Liberty views change by at most 8.1 ps at SS, 6.1 ps at TT and 5.2 ps
at FF in the clock-to-output of 11 of the 12 valid and ready outputs, which
the hand-off's corner check compares (``dispatch_status_0_valid`` 309.0 to
317.1 ps at SS). ``train_ready`` comes from a register that the ECO
replaces, and leaves 40.5 ps later at SS (578.8 to 619.3 ps), 27.5 ps at TT
and 19.9 ps at FF. It stays within its output budget, since the worst output
setup slack of the block is 53.2 ps at SS, on ``grant_1_lq_index[5]``
(views of ``make eco_checks`` and ``make eco2_checks`` in run 46).

Sign-off s23 gave ``SIGNOFF PASS`` on the ECO's database in every mode at
SS, TT and FF, with its [frozen] check against release 1.2's database, and
``signoff run --release`` passed on it. A BIST run through the TAP, with its
status read back, takes the same 13,533 ``clk`` cycles in the simulation of
the ECO's routed netlist.

Changes from release 1.0
------------------------

Release 1.0 is tagged ``v1.0`` (run 24, sign-off s9). If you integrated it,
note these differences:

* ``shift`` leaves ``scan_enable`` free, and the test procedure under Scan
  gives it a whole shift period before a launch edge and before the first
  shift edge.
* The ``clk`` tree is shorter. Its mean arrival at SS for the port budgets is
  242.0 ps, where release 1.0 had 317.0 ps, and 178.9 ps and 143.4 ps at TT
  and FF, where it had 234.2 ps and 188.3 ps. Retune your tree to the new
  figures.
* The ``ring_clk`` tree is delayed to the ``clk`` mean, 255.4 ps at SS where
  release 1.0 had 112.2 ps. Its ports keep their 5 ns budgets.
* The SDCs are read with the kit's own Liberty. Release 1.0's hand-off
  check read a copy with the clock gates' arc condition removed.
* The macros' setup and hold checks carry 10% in every SDC.
