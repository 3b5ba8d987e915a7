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
