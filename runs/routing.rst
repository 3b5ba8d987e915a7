Clock trees, routing and the first whole sign-off
=================================================

This pass takes the placed block through clock trees, global and detailed
routing, an ECO on the routed database, fill and GDS, and runs the whole
sign-off on it. Timing below is the flow's own, at SS and FF, with propagated
clocks and the flow SDC (``scan_enable`` and ``test_mode`` free); sign-off's
figures are in ``signoff.rst``.

Wake-up copies of the broadcast (run 13)
----------------------------------------

Run 12 missed setup by 50.8 ps at global route in the wake-up and select loop
of queue bank 1, whose broadcast register also drove the store macros' write
ports and so stood about 70 um from the bank (``placement.rst``). Run 13 adds
a wake-up copy of the broadcast registers for each bank that drives only that
bank's tag compares. The loop left the list of worst paths: the placed
functional slack was +21.3 ps, set by ``verify_0_address`` into the replay
flag, and on the global routes with the clock trees built the flow read:

=========================================  ==============  ==============
Figure                                     Run 12          Run 13
=========================================  ==============  ==============
Clocks                                     ideal           propagated
Setup at SS, global route, before repair   -50.8 ps        -28.5 ps
Setup at SS, global route, after repair    not repaired    +10.6 ps
Hold at FF, global route, after repair     not run         +7.0 ps
Overflow                                   0               0
Hold buffers                               none            2,525 (4.36%)
=========================================  ==============  ==============

Run 13 was stopped in the first iteration of detailed routing, because the
bench and the reset simulation called for the RTL changes of run 14. Its
first iteration had left 17,871 router violations, most of them on M2
(end-of-line keep-out 4,764, shorts 1,825)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    934      0    241      0    177      0     12
    Metal Spacing      195    434      0    879      0    226      0     42
    Short                0   1825     61    489     16    300     12     51
    eolKeepOut           0   4764      0    841      0    844      0     60

Clock trees
-----------

The first tree, built with the macros' clock pins on ``clk``, put the seven
sinks that the builder took for macros on a tree of their own. The flow now
takes the 24 macro clock pins off ``clk`` before the tree is built and hangs
each on the nearest leaf net of the register tree (5 to 9 um away). In the
first trial the placement estimate gave the registers of ``clk`` late
arrivals of 260 to 360 ps at SS, most of them between 280 and 300 ps.

Run 14, RTL of commit b6c1cc7
-----------------------------

Run 14 is the RTL that the bench and the four-state reset simulation called
for (the training wait, the dropped-retraining count, and loops that Icarus
can read), with the scan stitch that removes the ``scan_out`` tie cells. Its
placed functional slack was +90.6 ps with ideal clocks. The flow's figures,
with both corners loaded in one session and the flow SDC:

===========================================  ==============  ===============  =======
Stage                                        Setup SS        Hold FF          Hold
                                             (TNS)           (TNS)            buffers
===========================================  ==============  ===============  =======
Trees built, SDC read against them           -49.4 (-4,648)  -65.2 (-16,173)  0
After setup and hold repair                  +18.1 (0)       +11.6 (0)        2,313
Global route, before repair                  -7.4 (-32)      -9.5 (-18)       2,313
Global route, after repair, scan_enable low  -5.8 (-11)      -10.1 (-59)      2,354
Routed, extracted, scan_enable low           -59.8 (-365)    -12.5 (-82)      2,354
After the first ECO (repair estimate)        +6.4            not read         2,384
===========================================  ==============  ===============  =======

Global routing ended with no overflow before and after repair. With
``scan_enable`` free, the repair on the global routes left -193.7 ps on the
flow SDC's bound from ``scan_enable`` into the ring flops, after it rebuilt
the top of the scan enable's buffer tree with a 176 ps wire (530 ps slew). No
sign-off mode times that path: ``scan_enable`` is held low in ``func``,
``capture`` and ``mbist``, and high in ``shift``. The ECO therefore repairs
setup with ``scan_enable`` held low and hold with it free. The stage at
global route still repairs setup with it free, which is the next fix there.

Detailed routing took 60 minutes on 12 threads, through eight iterations
(18,095, 3,341, 2,427, 70, 6, 5, 5 and 0 violations). On the extracted routes
the worst functional path was again the wake-up and select loop of queue
bank 1 (``u_queue_bank_1.grant_slot[40]``, -59.8 ps), 54 ps worse than the
global route had estimated. The ECO resized six cells, which brought the
estimate to +6.4 ps, and inserted 30 hold buffers for 34 endpoints that
missed hold at FF by up to 12.5 ps. It then legalized the 36 new and resized
cells with every other cell locked and routed their 84 nets again.

Second ECO (run 15)
-------------------

Sign-off run s1 (``signoff.rst``) found a tie cell driving about 800 pins,
clock leaves with slow edges, and ``scan_out`` ports that change too early in
shift. The second ECO, on the routed database of run 14 with the scripts of
commit 15c8c7e, gives every tied input a tie cell of its own (797 new cells),
puts two ``HB4`` delay cells ahead of each of the five ``scan_out`` ports that
a ring flop drives, splits the ten ``clk`` leaves whose sinks read more than
65 ps of slew at SS, and then repairs setup with ``scan_enable`` low and hold
with it free. It resized 12 cells (setup estimate +7.5 ps), added 56 hold
buffers, and routed 1,010 nets of 896 new or changed cells again with no
router violation left. Sign-off run s2 on its result is in ``signoff.rst``.

Macro clock buffers and setup repair with scan_enable low (run 16)
------------------------------------------------------------------

Sign-off run s2 traced its setup miss and its clock slew to the macro clock
pins that hung directly on register leaves, and its data slew to the top of
the ``scan_enable`` tree, which the repair at global route had rebuilt while
it timed ``scan_enable`` at 1.111 ns. Run 16 (commits 0281b61 and 9da2743)
makes four changes:

* Each of the 24 macro clock pins is driven by a copy of the nearest true
  leaf buffer (``clkbuf_macro_*``), fed from that leaf's input net and placed
  beside the pin, 3 to 45 um from the leaf. Upper-level buffers that also
  drive a register no longer count as leaves; in the first trial one of them
  would have clocked store data macro 9 two levels early.
* Setup is repaired with ``scan_enable`` low after the trees and at global
  route. With it low the repair after the trees found no setup violation:
  the -47.8 ps that the flow SDC reads there is the ``scan_enable`` tree
  alone. Global route repairs setup a second time on the routes that the hold
  buffers moved.
* The ECO places the ``scan_out`` delay cells beside their port.
* The ECO routes the whole block again on the kept guides. Routed
  incrementally, the router stopped with DRT-1231 on the scan enable pin of
  ``u_queue_bank_0.slot_granted[31]``, a flop that no ECO cell stood beside,
  and a second pass in the same session stayed at 649 violations (shorts and
  end-of-line spacing spread over the block) through 64 iterations.

The flow's figures, with the flow SDC and ``scan_enable`` low unless noted:

===========================================  ==============  ===============  =======
Stage                                        Setup SS        Hold FF          Hold
                                             (TNS)           (TNS)            buffers
===========================================  ==============  ===============  =======
Trees built, ``scan_enable`` free            -47.8 (-4,273)  -48.5 (-8,579)   0
After repair, ``scan_enable`` free           -45.7 (-3,757)  +8.3 (0)         2,098
Global route, both repairs, functional       +2.4 (0)        -2.4 (-2.4)      2,131
Routed, extracted                            -19.4 (-43)     -0.9 (-0.9)      2,131
ECO, repair estimate                         +2.6            +5.2             2,140
===========================================  ==============  ===============  =======

Against run 14, the functional slack at global route went from -5.8 to
+2.4 ps and hold at FF from -10.1 to -2.4 ps, with no overflow. Detailed
routing took 30 minutes on 12 threads through five iterations (18,487, 3,376,
2,590, 124 and 0 violations). The ECO gave every tied input its own tie cell
(797), put delay cells ahead of five ``scan_out`` ports, split no clock leaf
(none read over 65 ps at SS), buffered 12 nets for slew, swapped three cells
to a faster threshold and cloned one for setup, and added 9 hold buffers. Its
full detailed route went from 18,520 violations to 0 in seven iterations, in
about 30 minutes. Sign-off run s3 on the result is in ``signoff.rst``.

Leaf splits under the clock gates (run 17)
------------------------------------------

Sign-off run s3 found 80 clock pins over the slew limit on the lowest buffers
of the forward lanes' gated clock subtrees, which the ECO did not split
because they are not named ``clkbuf_leaf_*``, and 10 data pins a little over
the slew limit after the whole-block route. Run 17 repeats the ECO on the
routed database of run 16 with two changes: every tree buffer that drives a
register and at least two sinks may be split, and ``repair_design`` runs with
a 15% slew and 10% capacitance margin. The ECO split nine leaves (eight under the
forward lanes' clock gates, worst sink 134.1 ps at SS, and one of ``tck``),
which left hold at -25.6 ps at FF before repair.
Hold repair added 27 buffers, setup repair one buffer (estimate +6.0 ps), and
the whole-block route again ended with no violation. A first trial also split
two macro clock buffers that drive a single pin, which would have left the
original buffer without a load, so a leaf now needs two sinks.
