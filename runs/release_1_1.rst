Release 1.1
===========

Release 1.0 (run 24, sign-off s9) passed sign-off, but its constraints timed
``scan_enable`` in no mode, its flow never related ``clk`` and ``ring_clk`` as
they shift, its ``clk`` tree carried cells that balanced nothing, its ECO
stage could not fail, and its hand-off SDC check rested on an edited library.
Release 1.1 fixes each at its cause in one rebuild, with the RTL frozen at
b6c1cc7, ``QUEUE_ENTRIES`` at 48 and the outline and pin sides unchanged.
doc/design_review.rst lists the findings as H1 to H6. Figures through the
macros, the power and the IR drop rest on the macros' typical-only views and
are estimates.

Release 1.0 under the new constraints
-------------------------------------

The constraints of 9bebb17 leave ``scan_enable`` free in ``shift``, drop the
false path from ``ring_clk`` into the ring handshake's ``clk`` flops, and add
10% to the macros' setup and hold checks. ``flow/eco_check.tcl`` timed run
24's routed database with them:

=======  ======  ===========  ===========  ================================================
Mode     Corner  Setup (ps)   Hold (ps)    Failing hold endpoints
=======  ======  ===========  ===========  ================================================
func     SS      +3.6         +26.2        none
func     FF      +164.6       -1.3         4 store address macro inputs (``wdata_in``)
shift    SS      +462.0       -158.5       7
shift    FF      +752.6       -103.2       11
=======  ======  ===========  ===========  ================================================

The ``shift`` misses are the paths that release 1.0 took out of hold::

    min  -103.16  u_register_ring.u_request_sync.first_stage$_DFF_P_/D   from u_register_ring.request$_SDFF_PP0_/QN
    min   -76.86  u_register_ring.core_config[3]$_SDFFE_PP0P_/D          from u_register_ring.ring_config[3]$_SDFFE_PP0P_/QN
    min   -71.27  u_register_ring.core_config[5]$_SDFFE_PP1P_/D          from u_register_ring.ring_config[5]$_SDFFE_PP1P_/QN

The ``ring_clk`` tree reached its registers at a mean of 120.7 ps at SS and
``clk`` at 340.9 ps (run 24, ``make targets``), and the flow's own SDC kept
hold off between the two clocks, so hold repair never saw these paths.
``scan_enable`` itself was not at fault. With it free, it reached all 7,094
SE pins within 482.6 ps of its port buffer, with 5,220 ps of setup slack
(``scripts/scan_enable_timing.tcl`` on run 24's database).

Clock trees
-----------

Each trial below ran the tree stage alone on a placed database at four
threads, and the arrivals are the late arrivals at SS on the placement
estimate, over the 6,823 register and macro clock pins of ``clk`` (1,054 of
them behind clock gates).

==========================================  =========  ==============  =========  ===========
Tree stage                                  Mean (ps)  Range (ps)      Gated      Ungated
                                                                       mean (ps)  mean (ps)
==========================================  =========  ==============  =========  ===========
Run 24, release 1.0                         347.7      299.8 to 381.4  323.4      352.1
No delay buffers or dummy loads, gates      306.1      257.1 to 343.1  288.9      309.2
hung on the chosen buffer (run 24's
placement)
As above, gates driven by one copy of the   270.2      231.8 to 329.4  282.6      267.9
chosen buffer (run 24's placement)
As above, one copy for each cluster of      311.4      246.6 to 347.0  288.5      315.6
gates within 24 um (run 24's placement)
As above, clusters within 48 um             310.6      246.2 to 345.6  288.1      314.6
(run 24's placement)
One copy for each buffer, root buffer a     358.0      285.0 to 395.8  363.0      357.1
tap (run 25's placement)
One copy for each buffer, root buffer no    269.6      245.2 to 313.4  283.1      267.1
tap (run 25)
==========================================  =========  ==============  =========  ===========

With ``-no_insertion_delay`` and ``-dont_use_dummy_load`` the builder makes
one tree for each clock, with no delay buffer and no split pair on the
trunk. The gates still need an early tap, about 130 ps ahead of their
registers, which is an upper level of the register tree. Their wires hung
there delayed every register below by about 40 ps. A copy of the chosen
buffer, fed from the same net and placed among the gates, keeps that load off
the register tree. One copy for each small cluster of gates put 18 copies
with long wires on the root's net instead. In run 25's first tree, one gate
group chose the root buffer itself, and its copy hung on the ``clk`` port's
net, about 165 um of wire from the pin, which delayed the whole tree by
about 90 ps. The
root buffer is therefore no tap.

The ``ring_clk`` chain in run 25 grew in five steps::

    Ring delay: 1 buffers added, 13.9 ps each, ring_clk at 145.5 ps
    Ring delay: 4 buffers added, 18.6 ps each, ring_clk at 219.9 ps
    Ring delay: 1 buffers added, 18.6 ps each, ring_clk at 238.4 ps
    Ring delay: 1 buffers added, 18.6 ps each, ring_clk at 257.0 ps
    Ring delay: 1 buffers added, 18.6 ps each, ring_clk at 275.6 ps
    Delayed ring_clk by 8 buffers from a mean of 131.6 ps to 275.6 ps, clk at 269.5 ps

A first version sized the chain from the first buffer alone, which adds
less than the others, and stopped run 25 with ten buffers at 312.7 ps
against 269.5 ps.

Queue bank regions
------------------

Global placement is stock, and queue bank 0 fills the north half of the
middle band and the east band. A region for each queue bank was tried at
global placement on run 25's scan-swapped database, with each bank's cells
in an ``odb::dbGroup`` on a ``dbRegion``. None of the three attempts reached
global route:

#. The flops of each bank (2,124, the only cells that keep their module's
   name) in a region over its half of the west and middle bands.
   ``global_placement`` stopped at once, because its regions are fences,
   which leave every other cell to the east band::

       [ERROR GPL-0301] Utilization 370.893 % exceeds 100%.

   ``setRegionType INCLUSIVE`` changed nothing.
#. Each bank's cells found by connectivity (a cell joins a unit when its
   nets reach named cells of that unit alone: 6,156 cells and 1,418 um2 for
   bank 0, 7,977 and 1,604 um2 for bank 1), in a region over its half of
   the middle band. The placer set the regions' densities negative and
   diverged::

       [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
       Automatically adjusting to uniform density -0.7100.
       [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

   The regions' overflow stayed at 2.17 for 2,500 iterations before that.
#. The same groups, in regions made of boxes that keep 2 um clear of every
   store macro. The densities were again -0.71 and -0.86, and the placer
   diverged the same way.

The densities were the same whether or not the regions held macros, so the
macros inside them are not the cause. The cause was not traced further, and
global placement stays stock.

ECO stage
---------

flow/eco.sh printed what a last round left and exited 0, so ``make`` stamped
the stage and built the final database and the views from a database that
missed. From eb31150 it prints ``flow: ECO stage failed`` and exits 1 after a
last round, or a round that changed no cell, that still misses, and the stage
keeps no stamp. ``make eco_cases`` runs the real flow/eco.sh with a stub
``openroad`` that gives each round its changed cells and check lines. Run
with the eco.sh of 9bebb17 in its place (``ECO_STAGE``), two of its seven
stage cases failed::

    eco_cases: FAIL hold_miss_every_round gave status 0, expected 1 with '^flow: ECO stage failed'
    eco_cases: FAIL unchanged_round_1 gave status 0, expected 1 with '^flow: ECO stage failed'

With the fixed script all twelve cases pass.

The ECO now names its congestion report at its first global route, the
incremental start, where the router takes the name, and counts the overflow
from it. A trial on run 24's global route database with the report named at
``-start_incremental`` wrote the one gcell over capacity into that file.

Rebuild
-------

Run 25 built the flow of 3c13c8d in the main checkout, and run 27 built it
again, with the scan output crossing listed, from a fresh clone of 6e6907a
(runs.rst). Both were judged at placement and global route before detailed
routing. At global route with the trees built, run 25 read::

    flow: global route overflow in 0 gcells
    flow: global route overflow after repair in 0 gcells
    flow: global route overflow after the second repair in 0 gcells
    flow: global route slow setup -56.6 ps (TNS -2470.8), hold 33.4 ps (TNS 0.0)
    flow: global route fast setup 206.5 ps (TNS 0.0), hold 3.3 ps (TNS 0.0)
    flow: global route, functional mode, slow setup 12.1 ps (TNS 0.0), hold 33.4 ps (TNS 0.0)

The setup miss of the flow's own view is the bound of 1.111 ns from
``scan_enable`` into the ring flops, which no mode times, since ``shift``
times ``scan_enable`` at 10 ns. The functional mode had +12.1 ps, where run
24 had +5.3 ps, and ``make clock_slew`` read 30.9 ps at worst on the
placement estimate, against 53 ps. The flow's hold view includes the paths
between ``clk`` and ``ring_clk``, and it read +3.3 ps at FF before the ECO.

The ECO's incremental route stopped with DRT-1231, as in runs 19 and 20, and
the whole-block route left 0 violations. Its one round met every mode::

    flow: check func SS setup 27.2 ps (0 failing), hold 31.5 ps (0 failing)
    flow: check func FF setup 195.9 ps (0 failing), hold 6.8 ps (0 failing)
    flow: check shift SS setup 513.0 ps (0 failing), hold 31.5 ps (0 failing)
    flow: check shift FF setup 791.6 ps (0 failing), hold 6.8 ps (0 failing)
    flow: ECO met setup and hold in every mode at SS and FF in round 1

The worst paths of sign-off s10 on run 25, by mode:

========================  =========  ======================================================
Mode and check            Slack      Path
========================  =========  ======================================================
``func``, ``capture``,    +27.2 ps   ``u_store_buffer.wake_1_even_tag[1]`` to
``mbist`` setup at SS                ``u_queue_bank_1.grant_slot[46]`` (wake-up loop)
``shift`` setup at SS     +513.0 ps  ``trst_n`` to ``u_store_buffer.u_data_q1_odd.u_collar``
                                     ``.bist_error``, against its 1.111 ns bound
Every mode, hold at FF    +6.8 ps    ``u_verify_lane_0.retrain_entry[12]`` to
                                     ``u_predictor.u_training_queue.head_value[4]``
========================  =========  ======================================================

The ECO's hold repair, with its margin now 10 ps, read +10.0 ps at FF on its
own estimate, and the route gave +6.8 ps. The aim of +10 ps at FF is not
reached. Setup at SS has +27.2 ps, on the wake-up loop.

Release 1.0 against release 1.1, from sign-off s9 and s11 and ``make
targets`` in runs 24 and 27 (late arrivals with the 5% derate over every
register and macro clock pin):

======================================  =====================  =====================
Figure                                  Release 1.0 (run 24)   Release 1.1 (run 27)
======================================  =====================  =====================
Setup at SS, ``func``                   +3.6 ps                +27.2 ps
Hold at FF                              +3.3 ps                +6.8 ps
``shift`` hold, ``scan_enable`` free,   -158.5 / -103.2 ps     +31.5 / +6.8 ps
SS / FF
``clk`` at SS: mean, range              340.9, 282.3 to        260.1, 228.8 to
                                        397.3 ps               297.3 ps
``clk`` spread at SS, TT, FF            115.0, 100.1, 94.3 ps  68.5, 51.2, 47.4 ps
``clk`` mean at TT, FF                  251.7, 202.3 ps        192.0, 153.8 ps
``ring_clk`` mean and spread at SS      120.7, 9.6 ps          273.3, 8.9 ps
``tck`` mean and spread at SS           164.2, 49.1 ps         154.4, 44.9 ps
Port register skew, ``clk`` at SS       51.6 ps                29.4 ps
``commit_flush``, worst setup at SS     +3.6 ps                +55.2 ps
Worst setup at a macro pin, SS          not measured           +122.7 ps (estimate)
Worst hold at a macro pin, FF           +3.7 ps without the    +10.5 ps with it
                                        10% check margin       (estimate)
Standard cells, hold buffers            40,166, 3.54%          39,993, 3.51%
Power, IR at the workload (estimate)    39.81 mW, 1.395%       39.49 mW, 1.657%
======================================  =====================  =====================

The ``commit_flush`` and macro pin figures come from OpenSTA sessions on
run 25's final database, which is byte for byte run 27's, with sign-off
s10's SPEF and the ``func`` constraints. In
release 1.0 the ``commit_flush`` path ended on
``u_forward_lane_1.cancel_valid``, placed at (50, 36) um, whose clock
arrived 70 ps before the mean that the port budget counts from. The pin was
left where it is, since the register's early clock was the cause, and the
narrower tree removed it. The static drop rose on VSS at the south edge of
the predictor row, where release 1.0's worst point also stood, and stays
within its limit. Its cause was not traced.
