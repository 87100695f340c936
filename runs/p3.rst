.. ===========================================================================
.. p3.rst  Partition leaf clusters, slew margin and the full sign-off run
.. ===========================================================================

=========================================
Run P3: ilv_channel routed, full sign-off
=========================================

1 Purpose and result
====================

Run P2 missed the clock slew at the typical corner on 68 row-pointer flops
(89 ps against 60) and the data slew on two interleaver pins (335 and 327 ps
against 320). Three flow changes followed, and the partition was taken again
from the clock tree through detailed routing, fill, GDS and its abstract
views, with the flow committed with this record (f0ada89). The changes:

- ``gated_branches.tcl``: the registers behind each pointer clock gate are
  split at their middle x into two columns and cut along y into runs of at
  most eight, each run with a leaf buffer at its centre. The earlier
  clustering by nearest centre left buffers up to 45 um from their
  registers.
- ``config.mk``: ``SLEW_MARGIN = 20``, because repair to the full slew limit
  left routed wires 7 to 15 ps over it.
- ``pre_global_route.tcl``: signals stay on M2 to M5 while the global router
  places the clock trunks on M5 and M6; the trunk wiring pushed down to M4
  fell from about 200 um to 20 um at global routing.

Detailed routing ended with ``[INFO DRT-0199]   Number of violations = 0.``

2 Sign-off run
==============

``signoff run signoff/ilv_channel.toml`` ran every check on this database.
Table 1 gives its figures.

Table 1. Routed partition, sign-off figures

=============================  ====================================
Figure                         Value
=============================  ====================================
setup slack, func, SS          +10.5 ps
hold slack, func, FF           +6.6 ps
setup slack, shift, SS         +5,491 ps
clock skew                     55.7 ps (limit 80)
clock slew at TT               30.5 ps (limit 60)
port skew                      31.3 ps
utilization                    51.2% (target 53%)
IR drop                        0.71% (limit 1.5%)
power, typical workload        74.1 mW, 68.7 mW of it in the SRAMs
DRC                            0 violations outside the stock rules
router violations              0
placed cells                   9,874
wire length                    89,364 um
=============================  ====================================

Every check whose row was kept pending only because it had not run
(gatesim, equivalence, RTL comparison, crossings, power, IR drop, DRC, LVS,
corners, parasitics) passed, and those rows were removed. Two checks stayed
open: ``structure``, because the constant guard slots ``out_slot[19:16]``
had no allow entry (added since, with its reason), and ``record``, because
``runs/signoff.csv`` did not exist yet. The power and IR figures rest on the
SRAMs' typical-only views and the stated macro powers, so they are
estimates.

3 Project checks
================

``scripts/check_routed.tcl`` on this database gave:

=============  ======  ====================================================
Check          Result  Figure
=============  ======  ====================================================
clock layers   fail    27 net and layer entries, 136.1 um below M5 on 17 of
                       66 clock nets above the leaf level
padding        pass    0 of 3,121 cells with five or more signal pins; the
                       fill step's filler and decap cells may stand in a
                       padding site, other cells may not
utilization    fail    51.17% (target 53%)
SLVT share     pass    0 of 9,874 cells
=============  ======  ====================================================

The worst clock-layer entries are the regular tree's root net on M4
(24.1 um) and the trunks of pointer groups 12, 4 and 3 (20.2, 17.7 and
14.9 um on M4).
