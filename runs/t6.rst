.. ===========================================================================
.. t6.rst  Top trials on the north strip, hold and the M7 crossings
.. ===========================================================================

===========================================================
Run T6: ilv_top trials for the routing hotspot, hold and M7
===========================================================

1 Purpose and result
====================

Run T5 left the top routed with 391 router violations above partition 0's
pins, hold unrepaired after the tree stage, and the crossing nets in the
column channels. The T6 trials take T5's synthesis and floorplan
(commit 54710df, partition views of run P5) through global routing and,
for two of them, detailed routing, one change at a time. Each change was
kept where its trial showed the gain, and all of them are in commits
8be9311 and fccd14b, whose full run is the release run R1 (``r1.rst``).

Table 1 gives the trials. T6a and T6b were judged by their detailed route,
T6c and T7 at global routing.

Table 1. Trials, slow corner for setup, fast corner for hold

=====  ==========================================  ===============  ===============  =========================
Trial  Changes against T5                          Global route     After the hold   Detailed route, 7 passes
                                                   setup, hold      session
=====  ==========================================  ===============  ===============  =========================
T5     (reference)                                 -44.4, -136.2    not repaired     391
T6a    strip spread, hold session                  -37.0, -39.6     -104.2, -39.6    11
T6b    T6a, far sinks re-hung, gated branches by   -178.9, -12.6    -101.8, -12.1    40
       bisection, setup repaired after the hold
       session
T6c    T5's tree stage, M7 fix                     -48.0 before     +0.65, 70 hold   not run
                                                   repair           endpoints left
T7     all of the above                            +0.57, -18.3     +3.41, -18.3     (run R1)
=====  ==========================================  ===============  ===============  =========================

2 Routing hotspot
=================

T5 placed the north strip's cells near the partitions' pins: in 10 by 3 um
bins the rows 3 to 12 um above partition 0's pins were 85 to 94% full
while the upper half of the strip held 20 to 40%. ``strip_spread.tcl`` now
sweeps the strip's cells upwards in 10 um slabs and then eastwards in
bands of eight rows, until no part is fuller than 55%, with 17% in the
rows next to the pins. At global routing of T6b, after the tree and hold
buffers, the same bins held at most 60 to 76%.

Table 2 gives the detailed router's violations after its passes against T5.

Table 2. Router violations by pass

==========  ========  ========  ========
Pass        T5        T6a       T6b
==========  ========  ========  ========
1           16,855    15,911    14,843
2           5,769     5,114     4,502
5           659       16        69
7           391       11        40
==========  ========  ========  ========

Ten of T6a's 11 violations, M6 and M4 spacing and V4 cut spacing, lie in 6
by 4 um at x 65 to 71 um, y 195 to 199 um, just above the pin band. T6b's
40 lie at x 50 to 80 um, y 195 to 200 um. The router now runs 13 passes,
and the pin band is 3 um high (2 um in the trials).

3 Hold after global routing
===========================

The stock hold repair of the global-route stage reroutes each split net as
it goes, 2.5 s a buffer in T6a's first attempt. ``grt_hold.tcl`` repairs
hold in a session of its own from the stage's database, where T5's
database took 2,628 buffers in 90 s (from -136.2 to -13.3 ps), then
legalizes, routes the whole top again (about 40 s) and repairs setup on the
new routes, since the new routes moved the long scan-out wire of channel 7
from -37.0 to -104.2 ps in T6a. The hold left after the session, 64 to 70
endpoints of up to -18 ps, is on the ingress pin registers and was not
traced in these trials.

The tree stage's own hold repair had been skipped in T6a's first tree run:
``make ilv_top-grt`` passed its -300 ps hold margin to every stage that it
built, the tree stage too. The target now makes the tree stage first.

4 Clock leaves
==============

Reading T5's tree stage found 155 registers more than 40 um from their leaf
buffer. In T6a one ingress pin register stood 152 um from its leaf, with
242 ps of clock slew and 80 ps of wire at global routing. ``leaf_sinks.tcl``
moves every register more than 30 um from its leaf to the nearest leaf
under the same root (185 in T7), and the top's gated branches are now
clustered by bisection, since the partition's two-column runs reached
registers 60 to 70 um away in the spread FIFOs.

T5's routed clock explains most of its hierarchy skew. Flat timing now
reports each partition's pin and the insertion inside it. The pins arrive
at 452.9 to 482.6 ps and the insertion inside is 146.4 to 205.6 ps, as the
partition's view gives (146.5 to 213.9 ps), so the view is not at fault.
The top's own registers span 601.1 to 747.5 ps. Against global routing the
groups moved as in table 3 (top timing alone, without the source latency
of flat timing).

Table 3. Clock arrival by group in run T5, slow corner (ps)

==========================  =====================  =====================
Group                       Global route           Routed, extracted
==========================  =====================  =====================
partition pins              439.1 to 454.5         374.3 to 403.4
egress registers            602.9 to 614.2         521.3 to 528.8
ingress pin registers       593.1 to 606.8         503.5 to 595.5
FIFO registers              591.2 to 617.7         500.5 to 634.6
status registers            579.7 to 617.4         496.3 to 607.4
==========================  =====================  =====================

The trunk and the south strip's own tree came out 50 to 80 ps earlier than
estimated, all together. The north strip's leaves, where the far registers
and the hotspot stood, spread from 40 to 134 ps.

5 Crossings on M7
=================

The global router copies a block's obstruction on the layer just below its
top routing layer onto the top layer. With M7 on top, the partition's M6
obstruction took every M7 track over the partitions, which is why none of
T5's four settings moved the crossings. It also halves M7 over the M6
obstruction, since VIA78's M7 pad is wider than 0.8 of the M7 pitch. The
router's capacity map read 0.0% of M7 free over ``u_channel_0``. With the
top layer raised to M8 at an adjustment of 1.0 it read 7.6%, and with M7
not derated 11.8% (63.6% in the column channel). The detailed router gets
M2 to M7 again (``pre_detail_route.tcl``).

Table 4 compares the global route of T5's tree-stage database, with the
hold session after it, with and without the fix (T6c).

Table 4. Global route with the M7 fix

================================================  ===========  ===========
Figure                                            T5 hooks     M7 fix
================================================  ===========  ===========
overflow, wirelength after the hold session       0, 307 mm    0, 289 mm
setup after the hold session                      -136.6 ps    +0.65 ps
crossings not over their partner on M7            319 of 375   105 of 375
wire below M7 in the column channels              48.1 mm      25.5 mm
================================================  ===========  ===========

T6a's database was also routed again with the fix and the hold session.
Its detailed router's first pass left 14,221 violations (T6a 15,911), with
30.3 mm of wire on M7 (T6b 7.6 mm) and none on M8. It was stopped there to
free the cores for run R1.

The crossings were counted from the global-route guides by a probe copy of
``scripts/check_crossings.tcl``, which gives T5's own 316 of 375 on T5's
database. The 105 left are south-row ``in_data`` pins: 69 are held by the
halving where 77 pins share about 20 um of edge, and 36 have their driver
above a column channel, where the channel is as short as the way over the
partition. Neither is fixed.

6 Open
======

- The last router violations above partition 0's pins, where FIFO 0's read
  select climbs to M7 beside the pins' own nets.
- Hold of up to -18 ps on the ingress pin registers after the hold session.
- The 105 crossings not on M7, and a guide mode for the crossing check so
  that it can judge a global-routed database.
- ``grt_hold.tcl`` repeats the global-route hook's repair and
  legalization sequence, the flow's stock three-command idiom.
