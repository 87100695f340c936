.. ===========================================================================
.. r2.rst  The ECO stage on run R1's routed top
.. ===========================================================================

==========================================
Run R2: the ECO stage on run R1's databases
==========================================

1 Purpose and result
====================

Run R2 adds the top's ECO stage (``flow/ilv_top/eco.tcl``) to the chain and
runs it, with the final report, the GDS, both levels' sign-off, the
project's checks and the hand-off, on the databases of run R1. It ran in
R1's checkout, brought to commit fba42fb by ``git pull``: the flow files
that changed since R1's commit fccd14b are the ECO stage itself, the
partition's view rule in ``flow/ilv_channel/flow.mk``, an edit of
``strip_spread.tcl`` shown to leave the placement byte for byte unchanged and
a procedure's new name in ``leaf_sinks.tcl`` (both commit 679ae9d), and
``clock_balance.tcl``'s gate walk moved into ``clock_gate_above.tcl`` (not
run since). No stage up to the routed top ran again, so those databases are
R1's.
``make ilv_top-gds`` built the ECO stage and everything after it; the
partition and the top's earlier stages were up to date. The top flow ran
at 14 threads (``ILV_TOP_CORES=14``).

The ECO stage repairs the top's signal slew and most of its hold and routes
its changes with no router violation. Against run R1, the sign-off command
now finds hold met at SS and TT and missed at FF by 12.0 ps on 14
endpoints (R1: 16.6 ps on 191), no signal pin over its slew limit (R1: 70
at SS), and routing, LVS, clocks and IR passing as before. Eight clock pins
stay over the slew limit, the west gate drivers on the north tree's root
net (352.1 ps at SS, 362.3 ps at FF), which the stage's wider wires made
worse. The top is therefore still not signed off; the partition passes
again (``SIGNOFF PASS ilv_channel: 29 passed``).

2 The ECO stage
===============

The stage reads the routed top (``5_route.odb``), extracts its wires in an
OpenROAD session of its own (``eco_extract.tcl``, the platform's cut
resistances) and times them with the slow, typical and fast corners loaded
at once. It then repairs, each edit judged by the timer at once:

- slew over 288 ps (a tenth under the libraries' 320 ps): the LVT flavour of
  the driver where that keeps the wires and ends under the limit, else a
  larger LVT buffer under 288 ps, else a new BUFx6f beside the driver or at
  the centre of the slow loads; a clock net keeps its place in the tree and
  gets the driver size with the least slew and wires of twice the width;
- a clock gate's branch with 8 or more hold endpoints below 3 ps: the delay
  buffers ahead of the gate come out one at a time while each step takes a
  twentieth off the design's hold deficit and setup holds;
- hold below 3 ps at any corner: delay cells (HB1 to HB4) before the
  register input, the smallest that meets it, while setup keeps 30 ps.

Only new and resized cells move (the others are locked while the legalizer
runs). The nets whose pins changed, the nets of moved cells and of the
cells within 2 um of them lose their wires, the global router gives them
guides with the route stage's layers, and the detailed router routes them
with the rest of the routing kept, in an OpenROAD session of its own on a
copy of the database (``eco_route.tcl``). Each round is a session of its
own on the last round's routed database; a round that finds no miss, or
the session after the last round, adds the filler and writes the stage's
database (``5_4_eco.odb``), which the final report, the GDS and the
sign-off read in place of the routed one.

Table 1 gives the first round's edits from the stage's report
(``reports/.../5_4_eco.rpt``).

Table 1. ECO edits, round 1

=========================================  ================================================
Repair                                     Edits
=========================================  ================================================
slew, faster flavour (wires kept)          81 drivers to LVT: 41 AO21x2 on the FIFOs' read
                                           select into the south row's ``in_data`` pins,
                                           34 BUFx2, 3 BUFx5, 2 BUFx3, 1 BUFx6f
slew, new buffer                           3 BUFx6f: after ``_14339_`` (``in_data[457]``,
                                           452.7 ps), before 32 scan enables of FIFO 0's
                                           word registers (370.6 ps), before one far load
                                           of ``wire3257`` (338.2 ps)
slew, clock net                            ``clkbuf_0_clock_north`` BUFx12 to BUFx24 and
                                           wires of twice the width (342.1 ps at the west
                                           gate drivers)
branch delay                               ``clock_delay_5_263`` and ``clock_delay_4_260``
                                           out ahead of the snapshot gate
                                           (``u_status_sync.u_clock_gate_snapshot``); hold
                                           deficit 2,651.2 to 431.4 ps; a third step was
                                           undone (576.5 ps)
hold                                       74 delay cells (73 HB1, 1 HB2): 67 ingress pin
                                           registers (64 ``pin_data``, 2 ``pin_channel``,
                                           ``pin_valid``) and 7 FIFO scan inputs; the
                                           status block needed none after the branch step
reroute                                    78 cells new or moved, 85 beside them, 350 nets
=========================================  ================================================

3 Trials that shaped the stage
==============================

The first ECO run on a copy of R1's routed top inserted its cells and then
gave the detailed router 204,334 violations at 20% of its first pass and
494,027 at 50%, as run T5's stage had (590,641 at 70%), and was stopped.
Three trials on the unchanged routed top, each to 20% of the first pass at
4 threads, found the cause (table 2).

Table 2. Router trials on R1's routed top, violations at 20% of the first pass

=========================================================  ==========
Trial                                                      Violations
=========================================================  ==========
fillers removed, router run (t5)                           19
x1: extraction in the session, then the router             206,450
x2: global router with the stage's layers, then the router 19
x3: legalizer with every cell locked, then the router      19
=========================================================  ==========

The extractor leaves the wires in a state that the router reads as
violations, so each extraction now runs in a session of its own (design
review, row I20). With that, the router's first pass on the ECO's changes
stood at 144 violations at 20% and 424 at 80% (R1's full route ended its
first pass at 15,294).

The router then stopped with ``[ERROR DRT-1231] Pin
u_ingress.g_fifo[0].g_word[3].stored[59]$_DFF_P_/SE does not have access
point``, about 15 minutes into its first pass, on a register whose net and
neighbours the stage had not changed; its pin-access summary had reported
``#stdCellPinNoAp = 0``. Dropping the ``pin_access`` command ahead of the
global router did not change that. Removing that net's wire and running the
router again in the same session got past the pin, but the stopped run had
already changed the wires: the second run began its first pass with 1,219
violations where the first had none, and kept 1,220 (shorts and spacing
against the rails and an ICG's own pin at the north strip's west end)
through all 12 passes. The router therefore runs in a session of its own on
a copy of the database, and a stop on DRT-1231 leaves the round's database
as it was: the net loses its wire there and the router runs again on a new
copy.

With the router in its own session, round 1 stopped once on the same pin,
removed its net's wire and ran the router again on a new copy. That run's
passes left 1,647, 280, 203, 6 and 0 violations, with no net over the
antenna ratio. On the extracted wires of round 1 (table 3) the slew misses
fell from 70 pins to 8 and the hold misses from 201 endpoints to 14, while
setup stayed met.

Table 3. The stage's own timing, slow, typical and fast corners together

==================  ==========  ==========  =================  ==============
State               Setup (ps)  Hold (ps)   Hold endpoints <0  Slew pins over
==================  ==========  ==========  =================  ==============
R1, routed          +15.92      -16.59      201                70
after round 1       +12.25      -11.96      14                 8
after round 2       -21.08      -28.34      126                9
==================  ==========  ==========  =================  ==============

The 8 slew pins left after round 1 are the west gate drivers on the north
tree's root net (``clknet_0_clock_north``): with the BUFx24 and the wires of
twice the width the stage read 362.3 ps there, against 342.1 ps before, so
the wider wires added more capacitance than they took off resistance
(design review, row I22). The worst hold endpoint left is a scan path from
the snapshot registers into FIFO 0's word registers (section 4).

A second round repaired 18 pins and 20 endpoints and routed clean (its
router's passes ended at 0), but it rerouted the root net again for its
width rule and the clock leaf nets beside its 25 new or moved cells, and its
extraction read setup -21.08 ps on 2 endpoints and hold -28.34 ps on 126.
The stage now runs one round (``ILV_ECO_ROUNDS = 1``). Its database here
was written by the session after the last round (``ILV_ECO_ROUND=finish``)
on round 1's routed database, which is what a one-round run writes; round
2's database is kept outside the checkout.

4 Sign-off
==========

Table 4 gives the sign-off command's verdicts on the top after the ECO
stage, from the run with ``--record``, against run R1. It ends ``SIGNOFF
OPEN ilv_top (not signed off): 27 passed; open: slack, electrical``, both
open items on their pending rows, and wrote the run's figures to
``runs/signoff.csv``.

Table 4. Top sign-off, run R2 against run R1

==============  =======  ====================================================
Check           Verdict  Figure (R1 in brackets)
==============  =======  ====================================================
slack           open     setup +12.3 ps at SS (+15.9 ps); hold met at SS and TT,
                         -12.0 ps at FF on 14 endpoints (-16.6 ps, 191),
                         worst ``u_status_sync.snapshot_held[89]`` to
                         ``u_ingress.g_fifo[0].g_word[3].stored[37]/SI``
electrical      open     8 pins over their slew limit at every corner, all
                         ``clock_gate_driver_*/A`` on the north tree's root
                         net, worst 352.1 ps at SS and 362.3 ps at FF (70
                         pins at SS, worst 452.7 ps)
clocks          pass     clk_core port skew 33.4 ps at SS (22.8 ps),
                         clk_ahb 113.0 ps (112.8 ps), clock slew 45.0 ps at
                         TT (44.8 ps)
routing         pass     6 of 6 items
lvs             pass     7 of 7 items
ir              pass     1.39% on VDD, 1.48% on VSS (the same)
drc             pass     0 judged markers on 295 of 1,472 windows that the
                         deck samples
others          pass     lock, design, bench, coverage, mutants, gatesim,
                         size, equiv, rtl, structure, crossings, placement,
                         macros, grid, power, corners, parasitics, sdc,
                         constrained, exceptions, levels, goals
==============  =======  ====================================================

The worst hold path left is a scan path from the snapshot registers, whose
branch the stage advanced by two delay buffers, into FIFO 0's word
registers: the stage's trial of a third buffer had shown the same path.
FIFO 0's branch hangs on the north tree's root net, and its gate driver
``clock_gate_driver_3`` takes 157.7 ps at FF behind that net's slew, so this
hold miss and the slew miss share one cause (design review, row I22).

Table 5 gives the project's checks on the run's databases.

Table 5. Project checks, run R2

========================  =======  ===============================================
Check                     Verdict  Figure
========================  =======  ===============================================
check-routed-channel      fail     utilization 53.39%; clock layers 14 entries,
                                   5.061 um off M5 and M6 on 13 nets (as R1)
check-routed-top          fail     padding, SLVT share (0%), free M7 tracks, PLL
                                   keep-out, channel widths and outline pass;
                                   clock layers 314 entries, 1,960.2 um off M6
                                   and M7 on 158 nets (R1: 1,938.7 um)
check-crossings-top       fail     137 of 375 not on M7 over their partner (R1:
                                   139), 26.4 mm below M7 in the channels
flat-timing               fail     hierarchy skew 96.5 ps at SS, 69.3 ps at FF
                                   (R1: 94.6, 69.3); setup met; hold +9.4 ps at
                                   SS in func (R1: -7.4), -32.8 ps at FF in func
                                   on 59 endpoints (R1: 220), -48.5 ps at SS in
                                   shift on 19 (46), -37.6 ps at FF in shift on
                                   73 (264); 819 drivers partly annotated
xcheck                    pass     on RTL, as R1
scan-sim-top              pass     17,650 flops in the chains, 17,650 in the
                                   database
check-partition-power     pass     594.645 mW, 8 x 74.331 mW
========================  =======  ===============================================

``make handoff`` built 21 of 21 views from the run's databases; the LEF
checks and the serializer order pass, and the view-against-flat check
fails on hold at the same ports as in R1 (519.2 ps at ``ahb_rdata[1]`` at
SS, 294.1 ps at FF).

The stage's report lines, the router's passes, the worst hold path at FF
and the slew list at SS are in ``r2_excerpts.txt``; the layout picture
stays run R1's (``ilv_top_routed.png``), since the stage moved 78 cells.

5 Open
======

- Hold at FF on 14 endpoints and slew on the north tree's root net (8
  clock pins): the root net's gate drivers belong in the tree stage
  (design review, row I22), and a delay cell's new wire in the stage's
  judgement.
- A second ECO round that reroutes clock nets moves the tree's timing; the
  stage runs one round.
- Flat-timing hold, the clock layers at both levels, 137 crossings, the
  top's Liberty views on hold and the serializer pin file, as in R1.
- The integration notes (``doc/integration.rst``) keep run R1's figures.
