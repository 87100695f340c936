.. ===========================================================================
.. README.rst  Table of implementation runs
.. ===========================================================================

===========================
Leedsichthys-ILV runs
===========================

1 Table of runs
===============

Each run that decided something is listed in table 1, with the commit it was
made from. Slacks are at the slow corner (SS, 0.63 V, 100 C) unless stated,
hold at the fast corner. Area is the core area. A dash marks a figure that the
stage does not give.

Table 1. Runs

====  =======  ===========  =================  ========  ========  ========  ========  =====  ===============
Run   Commit   Level        Stage reached      WNS (ps)  TNS       Hold      Overflow  DRC    Area (um2)
====  =======  ===========  =================  ========  ========  ========  ========  =====  ===============
P1    434fdc4  ilv_channel  global placement   +114.9    0         -12.7     3.7% est  -      10,644
P2    b5eb602  ilv_channel  routed, GDS        +11.7     0         +10.3     0         0      10,644
P3    f0ada89  ilv_channel  routed, GDS        +10.5     0         +6.6      0         0      10,645
P4    95efb30  ilv_channel  routed, GDS        +12.2     0         +7.4      0         0      10,645
P5    06a03e7  ilv_channel  routed, GDS        +44.0     0         +2.8      0         0      10,194
T1    b5eb602  ilv_top      detailed place     -703.5    -169 ns   +8.9      -         -      134,600
T2    88ed89a  ilv_top      detailed place     +6.2      0         +2.1      -         -      134,600
T3    e455b75  ilv_top      global route       -194.2    -1.24 ns  -103.7    0         -      142,893
T4    20ddbb4  ilv_top      routed, GDS        -265.7    -4.16 ns  -199.2    0         810    142,893
T5    cefdbc6  ilv_top      routed, GDS        -158.1    -2.56 ns  -165.9    0         391    140,139
T6    8be9311  ilv_top      routed (trial)     -104.2    -         -39.6     0         11     140,139
R1    fccd14b  ilv_channel  routed, GDS        +44.0     0         +2.8      0         0      10,194
R1    fccd14b  ilv_top      routed, GDS        +15.9     0         -16.6     0         0      140,139
R2    fba42fb  ilv_channel  routed, GDS        +44.0     0         +2.8      0         0      10,194
R2    fba42fb  ilv_top      ECO, GDS           +12.3     0         -12.0     0         0      140,139
R3    70dceda  ilv_channel  routed, GDS        +44.0     0         +2.8      0         0      10,194
R3    70dceda  ilv_top      ECO, GDS           +37.3     0         -2.4      0         0      140,139
R4    2c33733  ilv_top      trim, ECO, GDS     +37.3     0         +2.3      0         0      140,139
R5    7a7ee13  ilv_channel  routed, GDS        +44.0     0         +2.8      0         0      10,194
R5    7a7ee13  ilv_top      trim, ECO, GDS     +37.3     0         +2.3      0         0      140,139
s10   35804cd  ilv_top      routed (trial)     +9.1 grt  -         +4.7 grt  0         0      140,139
R6    89c8ba1  ilv_channel  routed, GDS        +44.0     0         +2.8      0         0      10,194
R6    8c1a3d0  ilv_top      trim, ECO, GDS     +24.0     0         +2.5      0         0      140,139
s11x  f138725  ilv_top      ECO (trial)        +9.5      0         +2.7      0         1      140,139
s11y  89c8ba1  ilv_top      ECO (trial)        +26.9     0         +3.5      0         0      140,139
s11c  89c8ba1  ilv_channel  routed (trial)     -         -         -         0         0      10,194
R7    3fe2612  ilv_channel  routed, GDS        +44.0     0         +2.8      0         0      10,194
R7    3fe2612  ilv_top      trim, ECO, GDS     +37.3     0         +2.3      0         0      140,139
s12   3fe2612  ilv_channel  routed (trial)     -         -         -         -         0      10,194
R8    25a5402  ilv_channel  routed, GDS        +44.0     0         +2.8      0         0      10,194
R8    25a5402  ilv_top      trim, ECO, GDS     +37.3     0         +2.3      0         0      140,139
s13   c7fe801  ilv_top      global route       +0.8 grt  -         +3.9 grt  0         -      140,139
s13e  c7fe801  ilv_top      routed (trial)     -         -         -         0         0      140,139
R9    46364e1  ilv_channel  routed, GDS        +44.0     0         +2.8      0         0      10,194
====  =======  ===========  =================  ========  ========  ========  ========  =====  ===============

Records of the runs are in the files named after them (``p1.rst`` and so on).
The T6 row gives trial T6a, with its slacks at global routing and its
router's violations. R1 is the release run from a clean checkout. R2 is the
ECO stage and the stages after it on R1's databases (``r2.rst``); its DRC
column gives the ECO reroute's router violations. R3 is a clean-checkout
run with the gate feeds in the top's tree (``r3.rst``), which also records
trial s8, the tree stage and global routing on R1's placement. R4 is the
top's ECO stage with its clock trim, and the stages after it, on R3's
databases, with both levels signed off again (``r4.rst``); the partition's
databases are R3's. R5 is ``make signoff`` of both levels from a clean
checkout, the release run of release 1.1 (``r5.rst``); each of its
databases equals R3's or R4's. s10 is a trial of two settings against the
top's clock tree leaving M6 and M7, on R3's placement through detailed
routing, with its slacks after the global-route stage; it is recorded in
``r5.rst``. R6 is ``make signoff`` from a clean checkout
with the clock tree's guides on (``ILV_CLOCK_GUIDES=1``); its top stopped in
the ECO stage, which ran again in the same checkout after commit 8c1a3d0,
and both levels signed off, but flat timing missed setup by 16.5 ps
(``r6.rst``). Trials s11x and s11y guide the crossing nets along M7 on R5's
global-route database, with the branches on M6 and M4 or on M6 alone, and
give their slacks after the ECO round and their router violations after the
detailed route; s11c widens the partition's trunk guides. They are recorded
in ``r6.rst``.
R7 is ``make signoff``, the handoff and the release runs from a clean
checkout of commit 3fe2612, main after R6 with both guide settings off, and
its results equal R5's apart from the dates in the SPEF and GDS headers
(``r7.rst``). Trial s12 routes the partition's clock wires below M5 again
under routing obstructions on R5's routed partition, with scripts kept out
of the flow, and its DRC column gives the router's violations after each
variant's round; it is recorded in ``r7.rst``. R8 is the same runs from a
clean checkout of commit 25a5402, after the scan stitching that both levels
share moved to ``flow/common``, and its results equal R7's apart from the
same dates (``r8.rst``).

The layout pictures ``ilv_top_routed.png`` and ``ilv_channel_routed.png``
are written by ``make pictures`` (``scripts/layout_picture.tcl``) from the
final databases, and ``ilv_top_routed_r6.png`` and
``ilv_top_routed_s11y.png`` by the same script from run R6's and trial s11y's
ECO-stage databases; the other pictures were taken with the same display
settings from the databases of the runs that name them.

The bench figures come from the sign-off command's runs on RTL, given in
section 2.

2 Bench and function runs
=========================

The sign-off command's function checks on RTL are listed in table 2.

Table 2. Function checks on RTL

====  =======  ===========================================  ==================================================
Run   Commit   Command                                      Result
====  =======  ===========================================  ==================================================
F1    434fdc4  ``signoff run signoff/ilv_top.toml           bench 16 of 16 passed, channel_gslots_per_s 22.002
               --only lock,design,bench``
F2    621229d  ``--only coverage,mutants``                  lines 100%, branches 99.6%, mutants 28 of 30 and
                                                            19 of 20, three survivors
F3    37948a3  ``--only lock,bench,coverage,mutants``       bench passed, lines 100%, branches 99.6%, mutants
                                                            29 of 30 and 19 of 20, two survivors
F4    bc335bc  ``--only lock,design,bench,coverage,         top: bench passed, lines 100%, branches 99.6%,
               mutants`` at both levels                     mutants 29 of 30 and 19 of 20; partition: lines
                                                            100%, branches 100%, mutants 27 of 30 and 19 of
                                                            20, the four survivors equivalent after reset
====  =======  ===========================================  ==================================================
Trial s13 (``s13.rst``) builds the north strip's tree as a balanced spine
(``ILV_NORTH_TREE=spine``) on R8's placement; its row gives the slacks
after the global-route stage. s13e adds the clock guides and gives the
detailed route's router violations; its tree lay 408.5 um off M6 and M7 on
103 nets before the ECO stage. The tree routed first under obstructions
(``ILV_TRUNK_ROUTE=1``, s13f) left 752.7 um below M6 in its own pass.
R9 builds both levels again on a machine with no earlier result, signs off
the partition and runs the top's crossing check with the entry of the guard
slots narrowed (``r9.rst``); the top's full sign-off was not run on it.
