.. ===========================================================================
.. p4.rst  Partition trunks kept off the M6 strap rows
.. ===========================================================================

=========================================
Run P4: ilv_channel routed again, PASS
=========================================

1 Purpose and result
====================

Run P3 broke the clock-layer yield rule with 27 net and layer entries,
136.1 um of clock wire above the leaf level below M5. The diagnosis on the P3
database found no trunk net created after global routing. The 16 pointer
gates' root nets and the register tree's upper nets had their guides on M6,
but in gcell rows that the M6 strap pairs fill: while signals stop at M5,
the global router leaves M6 out of its obstruction model, and with the
wide-metal spacing 13 gcell rows hold no legal M6 track. The detailed router
left those guides and ran the same path on M4 (107 of about 126 um of
horizontal M4). The global router also put 17.7 um of one root net on M3
and M4 guides.

``post_global_route.tcl`` now counts the legal M6 tracks of each gcell row
from the strap shapes, lifts every trunk guide run below M5 that is longer
than one gcell to M5 or M6, and moves trunk M6 runs out of rows that have
more trunks than legal tracks into the neighbouring row with the most room,
joined by M5 guides, before it restores M6 for signals. The partition was
routed again from the P3 clock tree database:
``post_global_route: 66 trunk nets, 7 guides lifted to M5 and M6, 34 M6
guides moved off the straps``. Detailed routing ended with 0 violations.
The P3 run had used an earlier form of this hook that moved signal guides
and was not committed; this run uses the committed one.

2 Figures
=========

``signoff run signoff/ilv_channel.toml`` ran every check on this database and
ended with ``SIGNOFF PASS ilv_channel: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults``. Table 1 compares the two runs.

Table 1. Routed partition, runs P3 and P4

=============================  ==============  ==============
Figure                         P3              P4
=============================  ==============  ==============
setup slack, func, SS          +10.5 ps        +12.2 ps
hold slack, func, FF           +6.6 ps         +7.4 ps
clock skew                     55.7 ps         52.4 ps
clock slew at TT               30.5 ps         29.5 ps
port skew                      31.3 ps         28.4 ps
IR drop                        0.71%           0.71%
router violations, DRC         0, 0            0, 0
clock-layer entries            27, 136.1 um    11, 8.9 um
utilization                    51.2%           51.2%
=============================  ==============  ==============

``scripts/check_routed.tcl`` still fails the clock layers on 11 entries of
M4, 8.9 um in all: eight jogs of 0.1 to 0.96 um where an M5 trunk changes
track, three pin-access runs of 1.3 to 2.4 um on the roots of pointer groups
3, 10 and 11, just past the 1 um allowance, and the 1.5 um net from the
group 5 gate to its root buffer. They stand where trunks and signals crowd
M5 and M6 around the pointer gates (x 59 to 77 um, y 35 to 47 um), where one
column holds 2 legal M5 tracks against up to 8 trunks. Re-routing those nets
alone gave 15.2 um, and blocking M4 around them stalled the router at 21
violations, so neither was kept. Utilization stays 51.2%; the outline for
53% is proposed in the specification, section 10.1.

The partition's views were written again from this database, one corner a
session.

The routed partition is shown in ``ilv_channel_routed.png``.
