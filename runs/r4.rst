.. ===========================================================================
.. r4.rst  Clock trim and fresh port budgets in the top's ECO stage
.. ===========================================================================

==============================================================
Run R4: the clock trim and the ECO stage on run R3's databases
==============================================================

1 Purpose and result
====================

Run R4 adds a clock trim to the top's ECO stage (``flow/ilv_top/eco_trim.tcl``,
specification, section 8.2) and makes the ECO rounds read the project SDC
once they have their parasitics, so that the port budgets count from the
register nearest the mean arrival on the routed wires. It runs the ECO stage
and everything after it, both levels' sign-off and the project's checks on
run R3's databases. It ran in a clean clone of commit 2c33733 with an empty
HOME, into which R3's partition build and R3's top build up to the routed
database (``5_route.odb``) were copied. The copied files were given the
current time in their original order, so that make took them as up to date
and began at the trim. The flow files that changed since R3's commit 70dceda
and that the earlier stages read are the move of the shared scripts into
``flow/common`` with the paths that name them (commit 6c4486d, which gave
byte-equal databases through global routing at both levels), the
partition's ``post_cts.tcl`` sourcing its three scripts one line each
(commit d8e5c57, its tree-stage database byte-equal) and the view-insertion
procedure taken out of ``clock_balance.tcl`` (same behaviour, not run
since). The top flow ran
at 10 threads (``ILV_TOP_CORES=10``).

Both levels pass the sign-off command: ``SIGNOFF PASS ilv_channel: 29
passed`` and, in the run with ``--record``, ``SIGNOFF PASS ilv_top: 29
passed; not applicable: frozen, antenna, rebuilt, faults, record``. The
top's plain run before it ended ``SIGNOFF FAIL ilv_top (not signed off): 29
passed; failed: slack``, where the one failing item was the pending row
``ilv_top:slack``, which R4 made stale (``nothing fails under the pending
row ilv_top:slack: remove the row``). The row was removed (commit 2b2ff88)
and the record run wrote the figures anew. Flat timing passes at both
corners with a hierarchy skew of 80.1 ps at SS (R3: 116.0 ps) and 71.6 ps
at FF.

2 The clock trim
================

The trim reads the routed top at SS on its own extraction. Its model puts
the top's two branches and the eight partition pins with the view's
insertion (146.5 to 213.9 ps) at a hierarchy skew of 116.9 ps, the latest
end being partition 0's pin (457.8 ps) and the earliest the north branch
(554.9 ps). It took 13 buffers from LVT to RVT in one pass (table 1), and
the second pass took none.

Table 1. Clock trim, run R4, at SS

========================  ==========================================  ===============
Part                      Buffers to RVT                              Added delay
========================  ==========================================  ===============
south strip tree          ``clock_south_root_delay_0`` to ``_2``      +7.1, +6.5,
                          (three levels of one buffer)                +6.5 ps
north tree                ``clock_north_trunk_end``; then             +11.8 ps;
                          ``clock_gate_west`` and                     +12.9 to
                          ``clock_north_root``; then                  +18.6 ps;
                          ``clock_gate_feed_0`` and                   +6.9 to
                          ``clkbuf_0_clock_north``                    +10.6 ps
south partition branch    ``partition_clock_south_feed_delay_0``      +7.1, +6.6,
                          to ``_3``                                   +6.6, +6.5 ps
partitions 4 and 6        ``partition_clock_pair_1``                  +14.0 ps
========================  ==========================================  ===============

The next north level (three buffers) added 6.5 to 16.3 ps and the one after
(41 buffers) 6.4 to 20.8 ps, over the 8 ps bound, so they were passed over.
By the stage's model the skew came to 82.0 ps, above its target of 80 ps,
with the north branch at 590.8 to 638.8 ps, the south at 597.0 to
622.0 ps and the pins at 443.1 to 457.7 ps. On the same database before the
rounds, setup across the hierarchy went from +44.6 to +31.8 ps at SS and
the worst clock slew at TT at a register stayed at 57.1 ps.

3 The ECO round
===============

With the constraints read after extraction, the round's first timing found
setup +31.83 ps, hold -19.41 ps on 16 endpoints and 28 pins over the slew
limit (R3's round: +40.00 ps, -19.42 ps on 15 endpoints). The hold at
``scan_in[0]`` into partition 0, which the sign-off of R3 missed by 2.4 ps,
lay above the stage's margin of 3 ps on the trimmed tree, whose later
register mean moves that port's budget. Table 2 gives the round's edits
from its log.

Table 2. ECO edits, run R4

=========================================  ================================================
Repair                                     Edits
=========================================  ================================================
slew, faster flavour (wires kept)          61 drivers to LVT, as in R3
slew, new buffer                           1 BUFx6f after ``_14264_`` (``in_data[467]``,
                                           406.2 ps)
hold                                       24 delay cells (21 HB1, 2 HB2, 1 HB3), at the
                                           status block's counters and the FIFOs' scan
                                           inputs
reroute                                    25 cells new or moved, 86 beside them, 295 nets
=========================================  ================================================

The router stopped once on DRT-1231 at
``u_ingress.g_fifo\[2\].g_word\[2\].stored\[21\]$_DFF_P_/D``, the same
register as in R3, and the second run's passes left 1,281, 254, 210, 13, 1,
1 and 0 violations. After the round the stage read setup +37.35 ps, hold
+2.26 ps and no endpoint or pin missing.

4 Sign-off
==========

Table 3 gives the sign-off command's verdicts on the top against run R3.
The plain run and the record run gave the same figures.

Table 3. Top sign-off, run R4 against run R3

==============  =======  ====================================================
Check           Verdict  Figure (R3 in brackets)
==============  =======  ====================================================
slack           pass     setup +37.3 ps at SS (+37.3 ps); hold +6.0 ps at SS,
                         +7.9 ps at TT, +2.3 ps at FF (-2.4 ps at FF at
                         ``scan_in[0]``), in func and in shift
electrical      pass     0 pins over the slew limit, worst 310.5 ps at SS
                         (the same)
clocks          pass     clk_core port skew 19.1 ps at SS (21.2 ps), clk_ahb
                         117.3 ps (the same), clock slew 57.1 ps at TT (the
                         same)
routing         pass     0 violations, 0 opens, 0 shorts
lvs             pass     0 shorts, 0 opens, 0 n-wells without a tap
ir              pass     1.39% on VDD, 1.48% on VSS (the same)
drc             pass     0 judged markers on 295 of 1,472 windows that the
                         deck samples
record          pass     19 of 19 figures within 2% of R3's in the plain run;
                         not applicable in the record run, which wrote them
==============  =======  ====================================================

The runs under the release bars (``--release``, commit 8ad86e2, the same
databases) ended ``SIGNOFF PASS ilv_top: 30 passed; not applicable: frozen,
antenna, rebuilt, faults`` and ``SIGNOFF PASS ilv_channel: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``.

The worst hold at FF is inside the status block
(``u_status_sync.collect[11]`` to ``event_held[11]``, +2.3 ps), a path
that the ECO stage left at +2.26 ps, just under its 3 ps margin.

5 Project checks
================

Table 4 gives the project's checks on R4's databases.

Table 4. Project checks, run R4

=========================  =======  ================================================
Check                      Verdict  Figure
=========================  =======  ================================================
check-routed-channel       fail     clock layers: 14 entries, 5.061 um off M5 and M6
                                    (the same as R3); utilization 53.39%
check-routed-top           fail     clock layers: 396 entries, 3,084.2 um off M6 and
                                    M7 on 189 nets (the same as R3); the other items
                                    pass
check-crossings-top        fail     135 of 375 crossings not on M7 from edge to edge
                                    (the same as R3)
check-partition-power      pass     594.645 mW, 8 x 74.331 mW (run after the top's
                                    sign-off, which it reads)
flat-timing                pass     hierarchy skew 80.1 ps at SS (116.0 ps) and
                                    71.6 ps at FF (84.5 ps); setup +0.8 ps at SS
                                    (+13.0 ps); hold +6.0 ps at SS, +2.3 ps at FF
                                    (-3.7 ps)
xcheck                     pass     four-state reset check
scan-sim-top               pass     17,650 of 17,650 flops through the chains
=========================  =======  ================================================

In flat timing the top's registers span 590.7 to 637.9 ps at SS and the
partitions' copies reach 670.7 ps. The trim's model read 82.0 ps, and flat
timing 80.1 ps: the copies' own spread (58.6 ps) is smaller than the
view's range, and the crossing nets, which only flat timing joins, take a
few picoseconds back. Setup across the hierarchy is now thin: the top's
registers launch about 36 ps later into the partitions, and flat timing's
worst path meets its requirement by 0.8 ps.

6 Hand-off
==========

``make handoff`` of commit 2b2ff88, from a clean clone, on R4's databases
built 29 of 29 views in 267 s and passed every check: ``LEF PASS`` at both
levels, ``TIMING PASS`` at both corners with every boundary port's setup
and hold slack within 7.5 ps of flat timing (the largest at
``ahb_wdata[7]`` hold), and ``SERIALIZER PASS`` (176 egress pins, none
differing from ``flow/ilv_top/serializer_pins.csv``).

7 What failed or went unchecked
===============================

- R4 did not run the stages up to the routed top again. A ``make signoff``
  of the current commit from an empty ``build/`` has not been run, so the
  claim that it gives the same databases rests on the byte-equal databases
  through global routing of commit 6c4486d and on the router's repeatable
  passes (R1 and R3's partitions came out equal).
- The clock tree above the leaf level runs below its layers at both levels,
  and 135 crossing nets are not on M7 over their partition; both are left
  as R3 left them, since the trim moves no wire. A global route of R3's
  tree-stage database (trial, not part of R4) traced the top's share: the
  router keeps every net above the leaf level on M6 and M7 until its
  iterations that remove overflow (15,906 before them, mostly on M7), which
  then put 1,229 um of guide on 33 of those nets off M6 and M7.
- The trim stopped at 82.0 ps by its model against its target of 80 ps.
  The spreads of the levels that it took add (9.4 ps in the north branch),
  and no bound is set on that sum.
- Flat timing's setup across the hierarchy has 0.8 ps of slack at SS.
- No release was cut from R4, since it reused R3's stages.
