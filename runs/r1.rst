.. ===========================================================================
.. r1.rst  Release 1.0 run from a clean checkout
.. ===========================================================================

=========================================
Run R1: release 1.0 from a clean checkout
=========================================

1 Purpose and result
====================

Run R1 builds both levels from a clean checkout of commit fccd14b, with an
empty ``build/`` and an empty HOME, and runs ``make signoff``, ``make
handoff`` and the sign-off command's release bars on both levels. The
partition flow ran at 8 threads (its pinned count), the top at 10
(``ILV_TOP_CORES=10``) and the sign-off command at ``-j 8`` inside ``make
signoff``. The top's flow is that of run T6's trials, all together: the
north strip spread, the hold session after global routing, far clock
sinks re-hung and M7 over the partitions at global routing.

The partition came out as in run P5 and passes the sign-off command again.
The top is not signed off, but it now routes clean and passes the sign-off
command's routing, DRC, LVS, setup, clocks and IR checks. It misses hold by
16.6 ps at FF on 191 endpoints and signal slew on 70 pins at SS (table 2),
and both stay in ``signoff/pending`` with these figures.

2 Run
=====

The commands and their verdicts are given in table 1, as the run's own log
lines.

Table 1. Commands of the run

=============================================  ======================================================
Command                                        Result
=============================================  ======================================================
``make signoff`` (partition flow)              detailed route ``Number of violations = 0``
``make signoff`` (top flow)                    router passes 15,294, 5,055, 4,106, 430, 41, 34, 23,
                                               21, 21, 5, 5 and 0 violations (run T5: 391 at the end)
``signoff run signoff/ilv_channel.toml``       ``SIGNOFF PASS ilv_channel: 29 passed``
``signoff run signoff/ilv_top.toml``           ``SIGNOFF FAIL ilv_top (not signed off): 23 passed;
                                               failed: routing, drc, lvs, clocks; open: slack,
                                               electrical, record``; the four failed only on
                                               their pending rows, which now fail nothing
project checks of ``make signoff``             ``check-routed-channel`` and ``check-routed-top``
                                               fail on clock layers, ``check-crossings-top``
                                               fails, ``flat-timing`` fails on hold and
                                               annotation, ``check-partition-power`` and
                                               ``xcheck`` pass, ``scan-sim-top`` passes
``make handoff``                               21 of 21 views, ``LEF PASS`` at both levels,
                                               ``SERIALIZER PASS``, ``TIMING FAIL`` at both corners
``signoff run ... --release``, partition       ``SIGNOFF PASS ilv_channel: 29 passed``
``signoff run ... --record``, top              as the plain run, with ``record`` failed on its
                                               pending row; 17 figures written to
                                               ``runs/signoff.csv``
``signoff run ... --release``, top             ``SIGNOFF FAIL ilv_top (not signed off): 23
                                               passed; failed: routing, drc, lvs, slack,
                                               clocks, electrical, record``; slack and
                                               electrical fail as open items do under the
                                               release bars, the other five only on their
                                               stale pending rows (record: 19 of 20 items,
                                               every figure within 2% of the record)
=============================================  ======================================================

The sign-off command refuses ``--release`` together with ``--record``
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so the top's figures were recorded in a run of
their own ahead of its release run, which then read them from
``runs/signoff.csv``. That file is the only one that the run changed in its
checkout, and it is committed after the run. The hand-off and the release
runs ran beside the project checks of ``make signoff``, from the same
databases. The run's script then started its own ``make handoff`` after
``make signoff`` and was stopped, since the hand-off had already run, but
that second start had already removed most of the views that the first
had built (its log ends in ``Terminated``). ``make handoff`` was therefore
run once more on the same databases after the run, with the same verdicts
and figures (its check output equals the first's line for line), and
``make handoff-power`` then gave the slow-corner power: 41.209 mW for a
partition with its SRAMs' typical view, 8.685 mW for the top's own logic.

3 Top figures
=============

Table 2 gives the top's figures from the recording run against run T5.
The checks that failed only on their stale pending rows are given by
their own items.

Table 2. Top sign-off, run R1 against run T5

==============  =======  ====================================================
Check           Verdict  Figure (T5 in brackets)
==============  =======  ====================================================
slack           open     setup +15.9 ps at SS (-158.1 ps); hold -16.6 ps at
                         FF on 191 endpoints (-165.9 ps, 2,210)
clocks          pass     clk_core port skew 22.8 ps (71.0 ps), clk_ahb
                         112.8 ps (132.3 ps), clock slew 44.8 ps at TT
                         (88.0 ps)
electrical      open     70 pins over their slew limit at SS, worst
                         452.7 ps (201, 613 ps)
ir              pass     1.39% on VDD, 1.48% on VSS (the same)
routing         pass     0 violations, 0 opens, 0 nets above M7 (391)
drc             pass     0 judged markers on 295 of 1,472 windows that the
                         deck samples (7 rules, 103 markers)
lvs             pass     0 shorts, 0 opens (28 shorts)
record          fail     17 figures written to ``runs/signoff.csv``, failed
                         only on its pending row (no row)
others          pass     lock, design, bench, coverage, mutants, gatesim,
                         size, equiv, rtl, structure, crossings, placement,
                         macros, grid, power, corners, parasitics, sdc,
                         constrained, exceptions, levels, goals
==============  =======  ====================================================

The worst hold path runs between two registers of the status block,
``u_status_sync.counter[178]`` to ``u_status_sync.snapshot_held[178]``,
-16.6 ps at FF. These paths met hold at global routing, where 64 endpoints
of up to -18.3 ps remained on the ingress pin registers. Slew is over the
limit at the scan enable of FIFO 0's word registers (350 ps at TT and FF)
and at two cells of the north strip at SS (452.7 ps at ``_14339_/Y``).

4 Project checks and hand-off
=============================

Table 3 gives the project's checks of ``make signoff`` on the run's
databases.

Table 3. Project checks, run R1

========================  =======  ===============================================
Check                     Verdict  Figure
========================  =======  ===============================================
check-routed-channel      fail     utilization 53.39%; clock layers 14 entries,
                                   5.061 um off M5 and M6 on 13 nets
check-routed-top          fail     padding, SLVT share (0%), free M7 tracks, PLL
                                   keep-out, channel widths and outline pass;
                                   clock layers 313 entries, 1,938.7 um off M6
                                   and M7 on 158 nets (T5: 2,165 um)
check-crossings-top       fail     139 of 375 not on M7 over their partner (T5:
                                   316), 26.5 mm below M7 in the channels (47.3
                                   mm)
check-partition-power     pass     594.645 mW, 8 x 74.331 mW
flat-timing               fail     hierarchy skew 94.6 ps at SS, 69.3 ps at FF
                                   (147.6 ps); setup met; hold -7.4 ps at SS and
                                   -32.8 ps at FF in func, -48.6 ps at SS and
                                   -37.7 ps at FF in shift; 819 drivers partly
                                   annotated
xcheck                    pass     4 edges in reset with unknown control outputs,
                                   none after it
scan-sim-top              pass     17,650 flops in the chains, 17,650 in the
                                   database
========================  =======  ===============================================

In flat timing the partitions' clock pins arrive at 452.0 to 485.8 ps, and
the insertion inside each copy is 146.6 to 205.3 ps, as the partition's
view gives. The top's own registers span 604.1 to 666.2 ps (T5: 601.1 to
747.5 ps).

The hand-off's view check compares the top's Liberty views with flat timing
of the routed top. Setup agrees within 10 ps at every port group but
``ahb_wdata`` (-15.0 ps). Hold differs at the AHB outputs (519.1 ps at
``ahb_rdata[1]``), at ``ing_active`` (46.3 ps), ``ing_credit`` (33.0 ps)
and at the egress outputs (16.6 to 19.1 ps). The hand-off's clock
insertion at SS reads 597.4 to 659.4 ps at the top's registers and 602.0 to
696.6 ps at the partitions' registers.

5 Open
======

- Hold at the top (-16.6 ps at FF, status block) and in flat timing (-48.6
  ps in shift at SS), and slew on 70 pins at SS: the ECO stage that should
  repair them on the routed database does not work yet.
- Clock wire below M6 and M7 at the top (1,938.7 um, mostly the gated FIFO
  branches' root nets) and below M5 and M6 in the partition (5.061 um).
- 139 crossing nets not on M7 over their partner.
- The top's Liberty views against flat timing on hold at its outputs.
