.. ===========================================================================
.. t3.rst  Top clock tree, global and detailed routing, GDS
.. ===========================================================================

=======================================
Run T3: ilv_top to GDS, first pass
=======================================

1 Purpose and result
====================

The top was taken from synthesis through the clock tree and global routing,
and into detailed routing, with the flow of commit e455b75. Synthesis, placement and the clock
tree read the partition views of run P3; global routing read those of run
P4, written while the tree was built. With the P4 views the same tree stage
gives 1,277 delay and 3,731 hold buffers. This is the first full pass; its
misses are listed in section 4 and in ``signoff/pending``.

2 Floorplan and global routing
==============================

A trial of the same flow on the older netlist of run T1, and a run on this
netlist with the north strip of run T2 (15.66 um), both overflowed at global
routing. The trial's router still reported about 39,000 of overflow at its
twelfth extra iteration, and the run on this netlist was stopped at its
eighteenth. In the trial, most overflow sat over the partitions, where M2 to
M6 have no capacity: the strip's horizontal tracks were full, so nets from
the west end to the partitions were pushed across the partitions. A run with
the strip at 28.62 um, in parallel from the same netlist, routed with no
overflow after ten extra iterations:

``Total          7458780        524038            7.03%             0 /  0 /  0``

The die became 639.792 x 226.26 um (2.83:1). On this floorplan the placed
worst setup slack at the slow corner, after the placement stage's repair,
was -51.3 ps (TNS -229 ps), against +6.2 ps on the floorplan of run T2. The
column pitch became 140.832 um, a multiple of 0.432 um, since at 140.724 um
the pins of columns 1 to 3 stood off the top's M5 tracks and the router found
no access to ``cfg_enable`` there (``DRT-0073``).

3 Clock tree and repair
=======================

The tree builder delays the top's registers to each partition's latest
register, read from the view. Its tree left the south strip about 150 ps
ahead of the north strip and the gated branches early, so
``clock_balance.tcl`` delays each early leaf, gate and partition pin, one
buffer a round, to the latest free leaf, taking the partitions' mean register
at the pin's arrival plus the midpoint of the view's insertion (147.1 to
208.5 ps). It added 1,298 delay buffers, and the top's registers see the
clock about 1,160 ps after the root at the slow corner.

Hold repair after the tree inserted 3,745 buffers on 3,474 endpoints, most of
them scan inputs, with the HB delay cells freed (6,437 BUFx2 in the trial
with them barred). After the tree, with placement parasitics, setup was
-22.9 ps and hold -59.3 ps.

At global routing, before repair, setup was -366.4 ps on 193 endpoints, and
after it -193.9 ps on 20 endpoints, the worst at ``u_channel_7/rst_n``. The
stock hold repair of this stage legalizes after each buffer on one thread;
in a run of the same database it had passed 100 of 428 endpoints after 20
minutes and was stopped, so this stage repaired setup only.

Timing on the global-routed database, with global-route parasitics at the
slow corner for setup and both corners for hold, is given in table 1.

Table 1. Global-routed top

===================================  =====================================
Figure                               Value
===================================  =====================================
overflow                             0
worst setup slack                    -194.2 ps, 26 endpoints, TNS -1.24 ns
worst setup endpoint                 ``u_channel_7/rst_n``
worst hold slack                     -103.7 ps, 232 endpoints
worst hold endpoints                 ``u_egress.g_channel[7].stage``,
                                     ``u_ingress.pin_data``
clock insertion, top registers       about 1,160 ps at SS
delay and hold buffers               1,298 and 3,745
===================================  =====================================

4 Diagnosis
===========

The clock insertion is the cause of most misses. Each top register sees the
clock about 1,160 ps after the root, since the tree builder delays it to the
partitions' latest register and ``clock_balance.tcl`` delays the early
groups further. With 5% of derate on that much unshared tree, hold windows
of 50 to 100 ps open at the ports and between leaves: the ingress pin
registers miss hold by 95 ps against inputs that change at the mean
arrival, and the egress stages of channel 7 by 104 ps. The setup misses are
the reset of the south-row partitions, whose ``rst_n`` pins face the row
channel, 90 um from the nearest top row, while the partition's view leaves
the top little of the cycle for that path.

The fixes that follow are a top tree built as a trunk from the clock root
with the partitions' pins and the strips' leaves balanced on it, rather than
delay buffers below the leaves, and more of the cycle for ``rst_n`` in the
partition's budget.

5 Detailed routing
==================

Detailed routing started from this database with 12 threads (the committed
flow pins 8). It fell from 14,367 violations after the first iteration to 8
after the 24th and to 4 after the 41st, about 110 minutes in, and was still
running when this pass ended. A second run of the same stage with
``DETAILED_ROUTE_END_ITERATION = 12`` was started alongside as a fallback
and stopped at its fifth iteration (633 violations) to free the cores.
Neither wrote a database, so the top has no routed database, GDS, sign-off
run, flat timing or routed yield check yet.

``make scan-sim-top`` on the global-routed database first failed: chains 0
to 8, 13 and 15 followed their inputs over their full lengths, and chains 9,
10, 11, 12 and 14 measured 2 to 15 stages short (``SCAN FAIL: 5
failures``). The cell models have no delays, and with the clock tree in the
netlist a flop on a later branch took its neighbour's new value in the same
edge. With the flops' outputs delayed by 1 ns in the models' copies, all 16
chains followed their inputs over 17,650 flops (``SCAN PASS``).
