.. ===========================================================================
.. r3.rst  Clean-checkout run with the gate feeds in the top's tree
.. ===========================================================================

=====================================================
Run R3: both levels from a clean checkout, gate feeds
=====================================================

1 Purpose and result
====================

Run R3 builds both levels from a clean checkout of commit 70dceda in an
empty folder, with an empty HOME and ``build/`` empty: ``make signoff``
(both flows, the top's ECO stage, both sign-off runs and the project's
checks), the release runs of the sign-off command on both levels and ``make
handoff``. Against run R2 it changes the top's clock tree stage
(``clock_balance.tcl``: the gate feeds and the north-row partition branch,
specification, section 8.1) and the serializer pin order, written again by
its generator at the 140.832 um column pitch. The partition's flow is
unchanged, and its databases came out byte for byte equal to run R1's (the
sha1 of every stage from synthesis to global routing, and the same timing
views). The top flow ran at 10 threads (``ILV_TOP_CORES=10``).

The partition passes the sign-off command again (``SIGNOFF PASS
ilv_channel: 29 passed``). The top misses by one hold endpoint at FF
(-2.4 ps) with everything else measured passing: setup +37.3 ps at SS, no
pin over its slew limit (R2: 8 clock pins at 352.1 ps), clk_core port skew
21.2 ps, clock slew 57.1 ps at TT, IR drop 1.39% and 1.48%, routing, DRC and
LVS clean. Its plain run ends ``SIGNOFF FAIL ilv_top (not signed off): 27
passed; failed: electrical, record; open: slack``. The two failures are rows
that the run itself made stale: the pending row ``ilv_top:electrical`` had
no miss left to cover, and the recorded setup figure (12.3 ps from R2) lay
outside its tolerance of the new one. The row is removed and the record run
wrote the figures anew. Flat timing across the hierarchy, now with every
crossing net joined, reads 116.0 ps of hierarchy skew at SS.

2 The tree stage
================

In runs R1 and R2 the tree stage hung 28 of the north strip's clock-gate
drivers on the north tree's root net, which ran 440 um with 30 loads; after
routing its west loads saw 342.1 ps of slew at SS, and 352.1 ps after the ECO
stage gave the net a larger driver and wires of twice the width. Those
drivers now go to one feed buffer for each cluster of drivers within 30 um,
and the feeds hang on a west and an east side buffer beside the root's own
buffer. The north-row partition branch, which then came 27 ps later than the
free leaves, takes the trunk repeater's output.

Trial s8 ran the tree stage and global routing on R1's placement at 8
threads (table 1). The reference leaf came 114.6 ps earlier, since the root
net no longer carried the gates, and the top's hold repair at the tree stage
started from a total of -12.9 ns against R1's -34.1 ns.

Table 1. Trial s8 on R1's placement against R1, at SS

==========================================  =============  =============
Figure                                      R1             s8
==========================================  =============  =============
reference leaf (tree stage)                 715.1 ps       600.5 ps
groups after balance                        712.5 to       598.6 to
                                            737.8 ps       623.2 ps
delay buffers                               264            220
gate drivers on the root net                28             0 (33 on 6
                                                           feeds)
worst clock load slew above the gate        363.8 ps (at   171.9 ps (the
drivers, global route                       the root net)  trunk end's net)
setup, global route after hold repair       +3.41 ps       +0.06 ps
hold, global route after hold repair        -18.32 ps      -2.17 ps, 18
                                                           endpoints
==========================================  =============  =============

The global router's estimate of R1's root net, 363.8 ps, lay above the
342.1 ps measured on its detailed route, so the estimates at global routing
are taken as an upper bound here.

In R3 itself the placement differs from R1's (the serializer pins moved),
and the tree builder's top levels came out with the gates on its two first
branch nets: the gate moves hung 16 drivers on each of
``clknet_1_0_0_clock_north`` and ``clknet_1_1_0_clock_north`` and only the
snapshot gate on the root net, so one feed and one side buffer were built.
Those two branch nets carry 20 loads each, with 173.6 and 230.3 ps of load
slew at global routing, and the single side buffer stands at the snapshot
gate's place at the west end, so the trunk end's net runs 231 um with two
loads (193.5 ps). The reference leaf came at 660.4 ps and the groups at
653.2 to 689.7 ps, the latest the FIFO gates on the east branch net (29 ps
after the reference). Global routing had no overflow, and after its hold
repair setup was +6.75 ps and hold -4.31 ps on 6 endpoints (R1: +3.41 ps and
-18.32 ps).

3 Detailed route and ECO stage
==============================

The detailed route took 78.9 minutes at 10 threads and ended with 0
violations after 12 passes (15,373, 5,222, 3,976, 358, 67, 20, 14, 12, 4, 3,
3, 0; R1: 15,294 after its first pass, 0 after 12).

The ECO stage ran one round. On its own extraction with the slow, typical
and fast corners loaded, the routed top had setup +40.00 ps, hold -19.42 ps
on 15 endpoints and 28 pins over the slew limit (R1: +15.92 ps, -16.59 ps on
201, 70 pins). No clock pin was over the limit, so the clock-net repair and
its wires of twice the width did not act. Table 2 gives the round's edits
from the stage's log.

Table 2. ECO edits, run R3

=========================================  ================================================
Repair                                     Edits
=========================================  ================================================
slew, faster flavour (wires kept)          61 drivers to LVT, most of them AO21x2 on the
                                           FIFOs' read select into the south row's
                                           ``in_data`` pins and BUFx2 repeaters
slew, new buffer                           1 BUFx6f after ``_14264_`` (``in_data[467]``,
                                           406.2 ps)
branch delay                               none (no gate had 8 hold endpoints)
hold                                       22 delay cells (19 HB1, 2 HB2, 1 HB3) at the
                                           status block's counters and FIFO scan inputs;
                                           ``ahb_rdata[13]``, an output port, is not an
                                           edit point of the stage and stayed below the
                                           3 ps margin
reroute                                    23 cells new or moved, 79 beside them, 272 nets
=========================================  ================================================

The router stopped once with ``[ERROR DRT-1231] Pin
u_ingress.g_fifo\[2\].g_word\[2\].stored\[21\]$_DFF_P_/D does not have
access point``, on a register that the stage had not changed, and the stage
removed that net's wire and ran the router again on a new copy, as designed
in run R2. The second run's passes left 1,261, 256, 188, 15, 1, 1 and 0
violations (about 55 minutes, against 25 in R2), with no net over the
antenna ratio. On the stage's extraction after the round, setup was +37.29
ps, hold +2.24 ps, and no endpoint or pin missed.

4 Sign-off
==========

Table 3 gives the sign-off command's verdicts on the top from the plain run
of ``make signoff`` against run R2. The run with ``--record`` gave the same
figures and wrote them to ``runs/signoff.csv``; the sign-off command refuses
``--release`` and ``--record`` in one run, so the release runs came after it
(section 7).

Table 3. Top sign-off, run R3 against run R2

==============  =======  ====================================================
Check           Verdict  Figure (R2 in brackets)
==============  =======  ====================================================
slack           open     setup +37.3 ps at SS (+12.3 ps); hold +6.2 ps at SS,
                         +8.0 ps at TT, -2.4 ps at FF on 1 of 8,886 endpoints
                         in func and in shift (-12.0 ps on 14), at
                         ``scan_in[0]`` through ``input116`` to
                         ``u_channel_0/scan_in[0]``
electrical      fail     0 pins over the slew limit at every corner, worst
                         310.5 ps at SS (8 clock pins, 352.1 ps); fails on
                         the stale pending row alone
clocks          pass     clk_core port skew 21.2 ps at SS (33.4 ps), clk_ahb
                         117.3 ps (113.0 ps), clock slew 57.1 ps at TT at
                         ``u_config_sync.applied[0]/CLK`` (45.0 ps)
routing         pass     6 of 6 items, 0 violations
lvs             pass     7 of 7 items, 0 shorts, 0 opens
ir              pass     1.39% on VDD, 1.48% on VSS (the same)
drc             pass     0 judged markers on 295 of 1,472 windows that the
                         deck samples
record          fail     setup slack 37.3 ps against the recorded 12.3 ps
==============  =======  ====================================================

The hold miss is a port path. ``scan_in[0]`` counts its budget from the
register nearest the mean arrival, at FF a FIFO register clocked at
350.4 ps, and its one buffer reaches partition 0's scan input at 386.4 ps,
where the partition's pin holds until 388.8 ps (its clock at 320.5 ps and
the view's hold constraint of 58.3 ps). The ECO stage's own timing, with
the three corners loaded at once, read no endpoint under +2.24 ps after its
round and so did not take this one; the cause of that difference is not
traced.

5 Project checks
================

``make signoff`` ran the project's checks of commit 70dceda on the routed
databases. The flat-timing check of that commit still read the crossing nets
in halves, so its figures are superseded: ``make flat-timing`` of commit
6c4486d (the joined nets and the shift-mode order, design review, row I23)
ran from a clean clone on R3's databases. Table 4 gives the results.

Table 4. Project checks on R3's databases

=========================  =======  ================================================
Check                      Verdict  Figure
=========================  =======  ================================================
check-routed-channel       fail     clock layers: 14 entries, 5.061 um off M5 and M6
                                    on 13 nets; utilization 53.39%, padding and SLVT
                                    share pass
check-routed-top           fail     clock layers: 396 entries, 3,084.2 um off M6 and
                                    M7 on 189 nets (R2: 1,960.2 um on 158); M7
                                    tracks, PLL keep-out, channels, outline, padding
                                    and SLVT share pass
check-crossings-top        fail     135 of 375 crossings not on M7 from edge to edge
                                    (R2: 137), 63 below M7 over a partition for 83.0
                                    um
check-partition-power      pass     594.645 mW, 8 x 74.331 mW
flat-timing (6c4486d)      fail     hierarchy skew 116.0 ps at SS and 84.5 ps at
                                    FF; setup +13.0 ps at SS; hold +6.2 ps at SS and
                                    -3.7 ps at FF on 1 endpoint, in func and in
                                    shift; no driver partly annotated
xcheck                     pass     four-state reset check
scan-sim-top               pass     17,650 of 17,650 flops through the chains
=========================  =======  ================================================

In flat timing the top's registers span 554.8 to 602.1 ps at SS (mean
581.7 ps) and the partitions' registers 575.4 to 670.9 ps, with copy means
of 600.9 to 637.8 ps: the north row's copies 0 and 2, whose pins see the
clock at 461.4 and 456.2 ps, are the latest. At the tree stage the groups
and the partitions had been balanced within 653.2 to 689.7 ps on placement
estimates, so after routing the top's groups came about 56 ps earlier
against the partitions, and that offset sets the hierarchy skew. The flat
hold miss at FF is the sign-off's ``scan_in[0]`` path, seen at the
register behind the pin (``u_channel_0/u_codeword_writer.write_data[64]/SI``,
-3.7 ps).

6 Hand-off
==========

``make handoff`` of commit 70dceda ran beside the sign-off in the clean
checkout and was superseded by the hand-off scripts of commit 6c4486d (early
views for hold, every port undriven in a view), run from a clean clone on
R3's databases. That run built 29 of 29 views and failed only its
serializer check, on the pin table of ``doc/integration.rst``: the routed
top's 176 egress pins matched ``flow/ilv_top/serializer_pins.csv`` exactly,
but the table still held the old pitch. ``make handoff-doc`` wrote it
again (commit f5d3eb8), and ``make handoff`` of that commit then passed:
``LEF PASS`` at both levels, ``TIMING PASS`` at both corners with every
boundary port's setup and hold slack within 7.6 ps of flat timing, and
``SERIALIZER PASS`` (``HANDOFF PASS``, 352 s).

7 What failed or went unchecked
===============================

- The top's hold at FF misses by 2.4 ps on one endpoint (``scan_in[0]`` to
  ``u_channel_0/scan_in[0]``), which the ECO stage did not see (design
  review, row I25). No further ECO round was run.
- Flat timing's hierarchy skew is 116.0 ps at SS against 100 ps (row I24).
- The clock tree above the leaf level runs below its layers at both levels
  (5.061 um in the partition, 3,084.2 um at the top), and 135 crossing nets
  are not on M7 over their partition.
- The sign-off's electrical and record checks failed on a pending row and a
  recorded figure that R3 made stale. No sign-off has run since the row was
  removed, so the verdict that the top's checks give with it removed is not
  measured.
- R3's own ``make signoff`` ran the flat-timing check and ``make handoff`` of
  commit 70dceda; both were superseded by clean clones of later commits on
  the same databases (sections 5 and 6). The release runs' verdicts are in
  section 8.
- The clock slew at TT, 57.1 ps against 60 ps at
  ``u_config_sync.applied[0]/CLK``, has less margin than in R2 (45.0 ps).

8 Release runs
==============

The run's script asked for the release runs with ``--release --record``,
which the sign-off command refuses (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). Each level
therefore had a run with ``--record`` of its own, then the run with
``--release``, in the clean checkout. The record runs ended ``SIGNOFF PASS
ilv_channel: 28 passed`` and ``SIGNOFF FAIL ilv_top (not signed off): 27
passed; failed: electrical; open: slack``, the same figures as the plain
runs, and wrote ``runs/signoff.csv``. The partition's release run then
ended ``SIGNOFF PASS ilv_channel: 29 passed`` under the release bars.
The top's release run was stopped to land these records before its
mutants and DRC checks had run, so it gave no verdict. Of the 25 checks it
had reported, slack failed (the hold miss, which the release bars do not let
stand open) and electrical failed on the stale pending row, and the other 23
passed, routing, LVS, clocks and IR among them.
