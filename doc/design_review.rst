.. ===========================================================================
.. design_review.rst  Review findings and their fixes
.. ===========================================================================

==============================
Leedsichthys-ILV design review
==============================

1 Findings
==========

The plan was reviewed by working concrete cases through it and recomputing its
budgets. Rows R1 to R7 are the faults found in the plan before design work.
Rows S1 to S4 come from a second reading of the fixed plan, and rows I1 to I26
are faults found in the implementation runs. Rows V1 to V10 come from two
independent readings of the changed floorplan, clocking and power sections
of the specification before run T5, rows V11 to V16 from one reading of
the changed clocking section before run R3, and rows V17 to V27 from one
reading of the changed clock budget while run R4 ran, rows V28 to V41 from
one reading of the changed clock tree section while trial s10 ran, rows V42
to V51 from two readings of the changed floorplan and clock tree sections
before run R6, and rows V52 to V58 from one reading of the partition's
clock layer paragraphs, with a repair stage that trial s12 then dropped,
while that trial ran, and rows V59 to V68 from one reading of sections
8.1, 8.2 and 9 with the paragraph on the north strip's spine, while trial
s13 ran. Each was made apart from the writing and with only
the requirements and those sections at hand. Each fault is listed
in table 1 with its failing case, its severity, the fix taken and the test or
run that covers it. The fixes stand in Leedsichthys-ILV specification and
Leedsichthys-ILV interface.

Table 1. Review findings

+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| Id   | Failing case                                 | Severity | Fix                                      | Covered by                         |
+======+==============================================+==========+==========================================+====================================+
| R1   | The delay-line bank mapping (r + r div 4)    | serious  | At 124 rows the last two rows exchange   | Interleaver proof in formal/, run  |
|      | mod 4 collides at the commutator's wrap for  |          | banks (fullest bank 3,816 places). An    | for each accepted ROWS (no bank    |
|      | some row counts. At 124 rows, rows 123 and 1 |          | elaboration check rejects ROWS outside   | takes two accesses in a cycle,     |
|      | both live in bank 1, so the write-back of    |          | the accepted set.                        | each write-back lands before the   |
|      | row 123 meets the read of row 1 on a         |          |                                          | next read of its bank). Testbench  |
|      | single-port macro and one symbol is lost in  |          |                                          | run ``rows``.                      |
|      | each 124 cycles.                             |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R2   | DEPTH is an integer, and over most of the    | serious  | ROWS is one of 100, 104, 124 and 128     | Testbench run ``rows``, which      |
|      | range of 96 to 160 rows the spread falls     |          | (27.0 to 29.6 us). The specification     | measures each row's delay (r x     |
|      | well short of 30 us (24.9 us at 96, 15.7 us  |          | tabulates the spread of each.            | DEPTH x ROWS plus L) at the chosen |
|      | at 132, 23.1 us at 160).                     |          |                                          | ROWS.                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R3   | 7,526 is not a multiple of 4. A slicer that  | serious  | Block boundaries fall on bit pairs.      | Testbench run ``blocks`` (at least |
|      | cuts whole 4-bit groups takes 7,528 bits     |          | Group 1,881 carries the last 2           | three consecutive blocks whose     |
|      | into block 0, shifts each later block by 2   |          | information bits and the first 2 CRC     | boundaries fall at different word  |
|      | bits and fails every CRC after the first     |          | bits.                                    | offsets, compared symbol for       |
|      | block.                                       |          |                                          | symbol with the reference model).  |
|      |                                              |          |                                          | Testbench run ``workload``.        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R4   | After a reset of one domain alone the        | serious  | ``CTRL`` resets to all channels          | Testbench runs ``core_reset`` and  |
|      | control register and the applied             |          | disabled. The configuration transfer     | ``ahb_reset`` (each reset alone in |
|      | configuration disagree. A core reset clears  |          | restarts after each write and whenever   | mid-traffic with ``CTRL`` away     |
|      | the applied enables while ``CTRL`` still     |          | either domain leaves reset.              | from its reset value, then the     |
|      | reads them set. A fabric reset clears        |          |                                          | applied state compared with        |
|      | ``CTRL`` while the core keeps the old        |          |                                          | ``CTRL``).                         |
|      | enables, and a later read-modify-write turns |          |                                          |                                    |
|      | channels off.                                |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R5   | With ``rst_ahb_n`` released through a        | serious  | ``rst_ahb_n`` is HRESETn, released       | Testbench run ``ahb_reset`` (write |
|      | two-stage synchronizer, a transfer in the    |          | synchronously to ``clk_ahb``, and resets | in the first ``clk_ahb`` cycle     |
|      | first ``clk_ahb`` cycle after the release    |          | the fabric flip-flops directly. Only its | after the release, then read       |
|      | finds the slave still in reset and completes |          | copy into the core domain is             | back).                             |
|      | OKAY without effect.                         |          | synchronized.                            |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R6   | Row pointers behind clock gates that open    | serious  | Each pointer gate is held open while     | Testbench run ``reset_min`` from   |
|      | only when the commutator reaches their group |          | ``rst_n`` is asserted and during the     | random start states, with each     |
|      | miss the synchronous reset. From a random    |          | clearing, and each pointer is loaded     | row's delay measured after the     |
|      | start state most pointers leave reset out of |          | with its row's base then.                | reset, on the RTL and on the       |
|      | range, and rows overwrite each other for up  |          |                                          | netlist.                           |
|      | to about 477 us.                             |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R7   | An outline sized from the first synthesis    | serious  | Utilization is defined on the routed     | Utilization check on the routed    |
|      | for 53% reads about 58% on the routed        |          | database. The outline is sized from a    | database of each partition, run by |
|      | database, once scan flip-flops, hold buffers |          | trial run through routing and fixed at   | ``make signoff``.                  |
|      | on the 872 macro inputs and the clock tree   |          | RTL freeze.                              |                                    |
|      | are added.                                   |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| S1   | A core reset alone while the framer holds 4  | serious  | New registered output ``ing_active``,    | Testbench run ``core_reset`` (core |
|      | credits for a channel. After the clearing    |          | low from the core reset until the        | reset in mid-traffic, then no word |
|      | the block returns 4 new credits, the framer  |          | clearing ends. While it is low the       | lost or flagged). Testbench run    |
|      | then holds 8 against a FIFO of 4 places, and |          | framer sends nothing and zeroes its      | ``credit``.                        |
|      | the words sent on the extra credits are      |          | credits. New credits follow only after   |                                    |
|      | lost.                                        |          | it rises.                                |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| S2   | ``rst_ahb_n`` drives the synchronous reset   | serious  | ``rst_ahb_n`` is constrained as a        | Sign-off timing of ``ilv_top``     |
|      | of the fabric flip-flops, and the first      |          | ``clk_ahb`` input with 1.25 ns delay in  | (port budget of ``rst_ahb_n`` at   |
|      | transfer after its release must be taken.    |          | the SDC and in the top's own sign-off    | both corners). Flat timing.        |
|      | The port was left untimed as an asynchronous |          | configuration, and is timed to each      | Testbench run ``ahb_reset``.       |
|      | input, and the specification's pattern       |          | fabric flip-flop. Only its branch into   |                                    |
|      | ``ahb_*`` does not match its name. A late    |          | the core-domain synchronizer is          |                                    |
|      | reset path lets some fabric flip-flops leave |          | excepted.                                |                                    |
|      | reset a cycle after the others and corrupts  |          |                                          |                                    |
|      | that transfer.                               |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| S3   | Codewords start whenever a half is complete, | serious  | New output ``egr_row0[7:0]`` with the    | Testbench run ``rows`` (the row of |
|      | while the commutator runs freely. The frame  |          | latency of ``egr_mark``, asserted in     | each symbol found from             |
|      | controller cannot tell which row a           |          | each egress cycle that carries the       | ``egr_row0`` and ``egr_mark``, and |
|      | codeword's first symbol enters, and cannot   |          | output of row 0. The commutator restarts | its delay checked). Testbench run  |
|      | time its markers after the row delays.       |          | at row 0 after each core reset.          | ``core_reset`` (first ``egr_row0`` |
|      |                                              |          |                                          | pulse after the reset).            |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| S4   | The macro powers are set only in the         | serious  | The sign-off command counts each         | IR drop of the top, a project      |
|      | partition's limits. The top's IR-drop        |          | hardened partition at its own run's      | script on the top's IR report.     |
|      | analysis could then leave out the            |          | power by default, and the top's          | Open until the top is routed.      |
|      | partitions' SRAM power (32 mW each, 256 mW   |          | configuration sets no macro power. The   |                                    |
|      | or about 406 mA at 0.63 V for eight) and     |          | top's IR report must show all eight      |                                    |
|      | pass a grid whose drop exceeds the top's     |          | instances drawing that power.            |                                    |
|      | 1.5%.                                        |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I1   | Synthesis merges equal registers, so the     | serious  | The second reset stage is a kit flip-    | Run T2 (placed slack +6.2 ps).     |
|      | eight per-partition reset stages and the     |          | flop (ilv_reset_stage) copied beside     | Every testbench run.               |
|      | top's own became one flop driving about      |          | each unit it clears.                     |                                    |
|      | 3,900 synchronous resets across 640 um (run  |          |                                          |                                    |
|      | T1). Placed setup slack was -703.5 ps.       |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I2   | The FIFO pop from the partition's in_ready   | serious  | The FIFO words are addressed by write    | Run T2. Testbench runs workload,   |
|      | selected the data of all 256 flops of a      |          | and read pointers. A pop moves two       | gaps and credit.                   |
|      | channel's FIFO, -312 ps at placement.        |          | pointer bits.                            |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I3   | A north strip of 15.66 um cannot carry the   | serious  | The north strip is 28.62 um and the top  | Run T3 (no overflow at global      |
|      | top's horizontal wiring, since only M7 is    |          | 2.83:1 (2.88:1 at the freeze outline).   | routing).                          |
|      | free over the partitions. Global routing     |          |                                          |                                    |
|      | overflowed and did not converge.             |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I4   | The net into a south-row partition's clock   | serious  | A one-row pocket above each south-row    | Run T4 (24 ps of slew at the pin   |
|      | pin is a leaf net, which the global router   |          | clock pin holds the pin's tap buffer,    | at global routing). The pocket's   |
|      | does not hold to M6 and M7. From a tap in    |          | and the long net feeds that buffer on M6 | well reaches no tap (LVS, open in  |
|      | the north strip it ran 215 um on M2 to M4    |          | and M7 (specification, section 8).       | signoff/pending).                  |
|      | through a column channel, 557 ps of slew.    |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I5   | The tree builder balanced the partitions'    | serious  | The builder builds the strips' tree      | Run T4 (latest free leaf 603 ps at |
|      | insertion with a chain of ten delay buffers  |          | alone, the partitions get a branch of    | the tree stage, 437 delay          |
|      | ahead of each pin and eleven ahead of the    |          | their own and the gates are hung higher  | buffers). Hierarchy skew is still  |
|      | register tree, and the top's registers saw   |          | in the tree (specification, section 8,   | open.                              |
|      | the clock 1,168 ps after the root.           |          | table 9).                                |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I6   | The global router takes no M7 over the       | serious  | The south row's partition branch runs in | Run T5 (partition pins within 22   |
|      | partitions. Crossing nets and a south-row    |          | the row channel, so no clock net crosses | ps at global routing). The         |
|      | tap's feed ran through the column channels   |          | a partition. The signal crossings' cause | crossings: I16.                    |
|      | (221 um for a 97 um drop). Neither removing  |          | was found later (I16).                   |                                    |
|      | the reserved-track blockages, nor the M7     |          |                                          |                                    |
|      | supply straps, nor the M6 and M7 layer       |          |                                          |                                    |
|      | adjustments, nor blocking 95% of M2 to M6 in |          |                                          |                                    |
|      | the column channels changed that route (run  |          |                                          |                                    |
|      | T5 trials).                                  |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I7   | A delay buffer between a pocket's tap and    | serious  | A partition is delayed ahead of its tap, | Run T5.                            |
|      | its partition pin was legalized out of the   |          | and a delay buffer beside a driver fixed |                                    |
|      | pocket into the south strip, and the pin's   |          | in a pocket is fixed in the same row.    |                                    |
|      | net ran 90 um back up (843 ps at the south-  |          |                                          |                                    |
|      | row pins against 550).                       |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I8   | Timing-driven global placement left its own  | serious  | Those buffers are removed after global   | Run T5 (no buffer on a straight    |
|      | buffers on the crossing nets, and the        |          | placement and the crossing nets are kept | crossing net).                     |
|      | legalizer moved them into the far strip (the |          | from repair (crossing_nets.tcl).         |                                    |
|      | net of u_channel_2/out_slot[8] took 216 and  |          |                                          |                                    |
|      | 337 ps in two buffers).                      |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I9   | The repair at global routing legalizes with  | serious  | From the tree stage on, nets with pins   | Run T5 (global routing completes). |
|      | a reach of 27 um and stopped (DPL-0036) on   |          | north and south of the row channel are   |                                    |
|      | buffers that it put on nets between the      |          | kept from repair. Placement has buffered |                                    |
|      | strips, in a column channel.                 |          | them in the strips.                      |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I10  | Cells that global placement left over the    | moderate | Every cell south of the north row that   | Run T5.                            |
|      | south row were legalized into the south      |          | is not tied to the egress moves to the   |                                    |
|      | strip although they belong to the north      |          | north strip before legalization          |                                    |
|      | strip's logic (FIFO data, a partition        |          | (strip_sides.tcl).                       |                                    |
|      | reset).                                      |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I11  | The partition's abstract blocks M1 to M6     | serious  | The top blocks M1 to M6 over every       | Run T5 (check-crossings-top, wire  |
|      | over its core only, and the top routed 40 mm |          | partition outline but for a 0.48 um band | over partitions).                  |
|      | of wire through the open margins along the   |          | along the pin edges.                     |                                    |
|      | partitions' west and east edges (run T4).    |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I12  | The partition's timing views read the        | moderate | The views read the SPEF after the        | Run P5's views, hand-off view      |
|      | parasitics before the port loads were set,   |          | constraints.                             | check.                             |
|      | and their output arcs came out 11.6 to 18.0  |          |                                          |                                    |
|      | ps late, which made hold at the partition    |          |                                          |                                    |
|      | outputs optimistic at the top.               |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I13  | Run T4's top grid dropped 9.36% and 9.81%.   | serious  | A mesh of 2.0 um M8 and M9 straps (67%), | Run T5, the sign-off's ir check.   |
|      | The partitions' current flowed sideways on   |          | denser M7 taps over the partitions' pins |                                    |
|      | their 0.288 um M6 pins to few V6 arrays, and |          | and a bump checkerboard (specification,  |                                    |
|      | M8 and M9 carried 10% a rail.                |          | section 9.1).                            |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I14  | The ECO stage's hold repair, on extracted    | serious  | Hold is repaired before detailed         | Run R1 for hold before the ECO     |
|      | parasitics with the incremental router       |          | routing, on global-route parasitics, in  | stage, run R2 for the stage.       |
|      | running, routed and legalized after every    |          | a session of its own after the global-   |                                    |
|      | buffer (13 buffers in 9 minutes for 4,064    |          | route stage. The ECO stage, now in the   |                                    |
|      | endpoints). On placement estimates it        |          | chain, repairs the rest with its own     |                                    |
|      | inserted about 2,500 hold buffers in a       |          | edits on extracted wires (delay cells,   |                                    |
|      | minute, but legalized among the routed wires |          | branch delay, sizes) and routes only     |                                    |
|      | they gave the reroute 590,000 violations in  |          | what they touch (I20, I21).              |                                    |
|      | its first pass.                              |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I15  | Of the 391 router violations left after the  | serious  | Taken at its cause (I18).                | I18.                               |
|      | 7th pass, 388 lie in 20 by 3 um of the north |          |                                          |                                    |
|      | strip at x 60 to 80 um, above partition 0's  |          |                                          |                                    |
|      | north pin group, where FIFO 0, the status    |          |                                          |                                    |
|      | block and the pins' nets meet.               |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I16  | The global router copies a block's           | serious  | At global routing the top layer is M8,   | Run T6 trials (crossings not on M7 |
|      | obstruction on the layer just below its top  |          | with an adjustment of 1.0, and M7 is not | 319 to 105 of 375, setup -136.6 to |
|      | routing layer onto the top layer. With M7 on |          | derated. The detailed router gets M2 to  | +0.65 ps at global routing), run   |
|      | top, the partition's M6 obstruction took     |          | M7 again.                                | R1. The other 105 stay open        |
|      | every M7 track over the partitions, which is |          |                                          | (crossing_nets).                   |
|      | the cause of I6. It also halves M7 over the  |          |                                          |                                    |
|      | M6 obstruction, since VIA78's M7 pad is      |          |                                          |                                    |
|      | wider than 0.8 of the M7 pitch.              |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I17  | make ilv_top-grt passed its -300 ps hold     | serious  | ilv_top-grt makes the tree stage first.  | Run T6 trials, run R1 from a clean |
|      | margin to every stage that it built, so a    |          |                                          | checkout.                          |
|      | clean checkout built the tree stage without  |          |                                          |                                    |
|      | hold repair.                                 |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I18  | The cause of I15. Global placement pulled    | serious  | The strip's cells are swept up and east  | Run T6a (11 violations after 7     |
|      | the north strip's cells to the partitions'   |          | to 55%, 17% in the 3 um next to the      | passes against 391), run R1.       |
|      | pins, and the FIFO columns landed on the     |          | pins, and the router runs 13 passes.     |                                    |
|      | west end's logic, 85 to 94% in the rows      |          |                                          |                                    |
|      | above partition 0's pins against 20 to 40%   |          |                                          |                                    |
|      | in the strip's upper half.                   |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I19  | The tree builder left registers up to 152 um | moderate | Every register more than 30 um from its  | Run T6b, run R1.                   |
|      | from their leaf buffer (242 ps of clock slew |          | leaf moves to the nearest leaf under the |                                    |
|      | at one ingress pin register), and the        |          | same root, and the top's gated branches  |                                    |
|      | partition's two-column clusters reached 60   |          | are clustered by bisection.              |                                    |
|      | to 70 um in the spread FIFOs.                |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I20  | The cause of I14's 590,000 violations. The   | serious  | Each extraction of the ECO stage runs in | Trials x1 to x3 on run R1's routed |
|      | extractor, run in the ECO stage's own        |          | an OpenROAD session of its own on a copy | top, run R2.                       |
|      | session, left the routed wires in a state    |          | of the database (eco_extract.tcl), and   |                                    |
|      | that the detailed router read as 206,450     |          | the SPEF is read back.                   |                                    |
|      | violations a fifth of the way into its first |          |                                          |                                    |
|      | pass; the same database routed without the   |          |                                          |                                    |
|      | extraction gave 19, and with the global      |          |                                          |                                    |
|      | router or the legalizer run first it gave 19 |          |                                          |                                    |
|      | too.                                         |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I21  | The tree stage delays each clock gate's      | serious  | The ECO stage takes delay buffers out    | Run R2 (two of the branch's six    |
|      | branch until its registers' mean meets the   |          | ahead of a gate with 8 or more hold      | delay buffers out).                |
|      | latest free leaf at the slow corner, on      |          | endpoints below its margin, one at a     |                                    |
|      | placement estimates. On the routed wires the |          | time, while each step takes a twentieth  |                                    |
|      | status block's snapshot branch came 79 ps    |          | off the design's hold deficit and setup  |                                    |
|      | after the counters that launch into it at    |          | holds.                                   |                                    |
|      | FF, and its 256 registers took most of run   |          |                                          |                                    |
|      | R1's hold misses.                            |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I22  | The tree stage hangs the north strip's 28    | moderate | In run R2 the ECO stage gave the net a   | Trial s8 at global routing; run    |
|      | clock-gate drivers on the north tree's root  |          | larger driver and wires of twice the     | R3.                                |
|      | net, so one BUFx12 drives 105 fF over 440    |          | width, which raised the slew to 352 ps.  |                                    |
|      | um; its farthest loads, the gate drivers at  |          | The tree stage now hangs those drivers   |                                    |
|      | the west end, saw 342 ps of slew at SS       |          | on one feed per cluster below a west and |                                    |
|      | against 320 ps and arrived 58 ps apart.      |          | an east side buffer (specification,      |                                    |
|      |                                              |          | section 8.1), which also took the        |                                    |
|      |                                              |          | reference leaf from 715.1 to 600.5 ps at |                                    |
|      |                                              |          | SS on R1's placement.                    |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I23  | Flat timing read each net that crosses a     | serious  | make flat-timing joins each crossing net | make flat-timing on run R2's       |
|      | partition edge as two halves, the top's from |          | into one wire from its driver to every   | databases; make flat-stitch-bad (a |
|      | its SPEF to the partition pin and the        |          | load, under the top net's name           | lost port net stops the joining).  |
|      | partition's from its port, and OpenSTA kept  |          | (scripts/stitch_spef.py), and counts an  |                                    |
|      | one. 819 drivers counted as partly           |          | unused input port as a loadless driver.  |                                    |
|      | annotated, the top's half of in_ready[5] (32 |          | On run R2's databases hold at FF then    |                                    |
|      | fF) went unread, and hold at FF read -32.8   |          | reads -12.0 ps on 14 endpoints, as the   |                                    |
|      | ps on 59 endpoints.                          |          | top's sign-off does, with no driver left |                                    |
|      |                                              |          | unannotated.                             |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I24  | The tree stage balances the top's groups and | serious  | The ECO stage trims the routed tree at   | Run R4 (make flat-timing: 80.1 ps  |
|      | the partitions' pins on placement estimates. |          | SS on its extracted wires before its     | at SS, 71.6 ps at FF).             |
|      | After routing, the top's registers came      |          | first repair (eco_trim.tcl,              |                                    |
|      | about 56 ps earlier on average than the      |          | specification, section 8.2): LVT clock   |                                    |
|      | partitions' (flat timing at SS: top 554.8 to |          | buffers take the RVT flavour, by whole   |                                    |
|      | 602.1 ps, copy means 600.9 to 637.8 ps), so  |          | levels of the top's branches and on the  |                                    |
|      | the hierarchy skew read 116.0 ps against 100 |          | partition branches, with no cell moved   |                                    |
|      | ps, where the tree stage had the groups      |          | and no wire changed. The tree stage's    |                                    |
|      | within 653.2 to 689.7 ps.                    |          | estimates are left as they are.          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I25  | The ECO stage times hold with the slow,      | moderate | Traced: the rounds read the SDC that the | Run R4 (the sign-off's slack       |
|      | typical and fast corners loaded in one       |          | route stage wrote, which names the       | check: hold +2.3 ps at FF, the     |
|      | session. In run R3 it read no endpoint under |          | register that was nearest the mean after | port path above the margin).       |
|      | +2.24 ps after its round, while the sign-    |          | the tree stage, 13 ps later at FF than   |                                    |
|      | off, one corner at a time, found -2.4 ps at  |          | the one that the sign-off picks on the   |                                    |
|      | FF at scan_in[0] into partition 0's scan     |          | routed wires, so on R3's final database  |                                    |
|      | input, a port path whose budget counts from  |          | the path read +10.7 ps against the sign- |                                    |
|      | the register nearest the mean arrival.       |          | off's -2.4 ps. The rounds now read the   |                                    |
|      |                                              |          | project SDC after their extraction.      |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| I26  | The top's clock tree above the leaf level    | moderate | Traced, open. The router's layer         | Trials s10, s10n and s10p (to      |
|      | runs 3,084.2 um off M6 and M7 after routing  |          | assignment widens a net's layer range    | detailed route and the trim's      |
|      | (runs R3 to R5), although m7_tracks.tcl      |          | when one edge finds no track on its      | model); check-routed-top.          |
|      | gives the global router M6 and M7 for it. A  |          | layer. The full gcells lay mostly in the |                                    |
|      | global route of R3's tree alone, with no     |          | north strip's top rows, where 219 of 251 |                                    |
|      | other net, still put 1,403.9 um of guide on  |          | delay buffers stood beside their         |                                    |
|      | 30 of the 409 nets off the range, and each   |          | drivers. Two settings, both off: with    |                                    |
|      | of them crossed a gcell whose M6 or M7 was   |          | both (ILV_DELAY_AT=load,                 |                                    |
|      | full.                                        |          | ILV_CLOCK_GUIDES=1) the routed figure    |                                    |
|      |                                              |          | fell to 322.8 um on 75 nets, but the     |                                    |
|      |                                              |          | north branch widened (trim: 88.2 ps      |                                    |
|      |                                              |          | against 82.0 ps); with the guides alone  |                                    |
|      |                                              |          | (s10p) the trim read 79.3 ps and 1,389.3 |                                    |
|      |                                              |          | um stayed, mostly on the piled delay     |                                    |
|      |                                              |          | chains.                                  |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V1   | Review of the floorplan and clocking         | serious  | The budget (specification, section 8.2,  | Run T5, flat timing of the routed  |
|      | sections before run T5. The hierarchy-skew   |          | table 10) counts the move at both ends   | top (hierarchy skew) and the sign- |
|      | budget added the routing move once and let   |          | and holds the pins to within 12 ps of    | off's clocks check.                |
|      | the partition pins spread by a full balance  |          | the reference. By its allowed figures it |                                    |
|      | step each way: pins at -12 and +12 ps that   |          | then reaches 100 ps with no margin,      |                                    |
|      | then move 15 ps apart, with the 61 ps inside |          | which is stated. The design rests on the |                                    |
|      | a partition, reach 115 ps against 100.       |          | measured spreads.                        |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V2   | The port-skew budget took the top groups as  | serious  | Both groups are measured at global       | Run T5, the sign-off's clocks      |
|      | 24 ps wide (they are 25) and the routing     |          | routing and after routing, and a move of | check (port skew of clk_core).     |
|      | move once. With opposite moves the egress    |          | more than 15 ps between the two is       |                                    |
|      | and ingress pin registers reach 55 ps        |          | explained in the run record.             |                                    |
|      | against 45.5.                                |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V3   | The clock trunk's two segments of 95 um of   | moderate | Kept as drawn. The estimate at the tree  | Run T5, the sign-off's clocks      |
|      | M7 each give 46 to 79 ps of slew at the far  |          | stage is 40 ps at SS at the repeater's   | check (clock slew at TT).          |
|      | end at SS with a BUFx12 driver, near the 60  |          | input, and the routed figure is judged   |                                    |
|      | ps limit at TT.                              |          | by the sign-off.                         |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V4   | The floorplan table gave the strips and rows | minor    | Table 6 gives every region's x and y     | The specification, section 7.1.    |
|      | as y ranges only, so it did not tile the     |          | extent. The counts and the keep-out are  |                                    |
|      | die, and left out the west margin, the       |          | corrected.                               |                                    |
|      | column channels and the gap to the keep-out. |          |                                          |                                    |
|      | The M7 track count over a partition was      |          |                                          |                                    |
|      | 2,187, not 2,041, and the keep-out 64.0 um,  |          |                                          |                                    |
|      | not 63.99.                                   |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V5   | The text said the channels carry only the    | minor    | Section 7.1 and 8.1 name the pockets and | Run T5 (no cell in a channel       |
|      | four clock taps, but the trunk's repeater,   |          | what each holds. The pockets are 200     | outside a pocket, check-routed-    |
|      | the south row's partition branch and their   |          | sites wide.                              | top).                              |
|      | delay buffers stand there too.               |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V6   | Review of the boundary, clocking and power   | serious  | The south strip tree and both partition  | Run T5 (partition pins 564 to 586  |
|      | sections before run T5. A group later than   |          | branches are delayed as a whole, each by | ps at global routing, groups 715   |
|      | the reference stayed late with no bound, and |          | a chain ahead of its root, to within a   | to 739 ps at the tree stage).      |
|      | the partition pins carried the inside        |          | buffer of the reference, and each group  |                                    |
|      | midpoint of 177.5 ps over a tap path of      |          | is then trimmed.                         |                                    |
|      | three stages, so they could stand 117 ps     |          |                                          |                                    |
|      | late.                                        |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V7   | Section 7.3 both said the egress outputs     | moderate | The text gives the egress share once     | Sign-off of run P5 (sdc and        |
|      | take the share of sts_* and gave them        |          | (450 ps outside), and the top's driver   | constrained checks, port budgets). |
|      | 450/431.7 ps, and counted the top's driver   |          | is timed at the top only, as part of its |                                    |
|      | into the crossing wire at both levels.       |          | own logic.                               |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V8   | Hold at the partition inputs was said to     | moderate | Hold across the boundary is repaired at  | Run T5, the sign-off's slack check |
|      | hold against the top's fastest flop, which   |          | the top on the real tree, in the ECO     | at FF.                             |
|      | ignores the skew between a launching top     |          | stage on extracted parasitics.           |                                    |
|      | register and a capturing partition register  |          |                                          |                                    |
|      | (up to 82 ps by the budget).                 |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V9   | The IR budget's measured shares added to     | moderate | The table gives the sum and the worst    | Run T5, the sign-off's ir check.   |
|      | 10.1 mV, not the 10.3 mV worst node, and the |          | node apart, the margin is stated to rest |                                    |
|      | margin left for the top's own cells was 0.2  |          | on the routed run, and the bump text is  |                                    |
|      | mV. The bump text could be read as two or    |          | corrected.                               |                                    |
|      | three bumps a rail on a partition's middle   |          |                                          |                                    |
|      | line.                                        |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V10  | The partition-area table gave 51.1% routed   | minor    | Corrected. The width of 124.20 um is a   | The specification, section 10.1.   |
|      | where its own rows give 50.5%, and the       |          | whole multiple of 2.16 um below the      | Run P5 (53.39%,                    |
|      | narrowed core was said to be rounded down    |          | width that the target leaves.            | check-routed-channel).             |
|      | from 125.26 um.                              |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V11  | Review of the changed clocking section       | serious  | The side buffers stand at their feeds'   | Run R3 (the sign-off's electrical  |
|      | before run R3. The side buffers stand at     |          | mean place, and the section states that  | check on the routed top).          |
|      | their feeds' mean place and also beside the  |          | the trunk end's net then runs about 310  |                                    |
|      | root, and either reading leaves a long net:  |          | um with three loads (172 ps at SS at     |                                    |
|      | at the mean place the trunk end's net runs   |          | global routing in trial s8). The claim   |                                    |
|      | about 310 um along the strip, beside the     |          | that no net above the feeds spans both   |                                    |
|      | root a side net runs up to 270 um.           |          | sides is withdrawn.                      |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V12  | The section said that a gate on a feed keeps | serious  | The section gives the depth (one buffer  | Trial s8 (1 of 33 drivers          |
|      | the depth of a driver on clock_north. It is  |          | deeper than a driver on clock_north, as  | bypassed); run R3.                 |
|      | one buffer deeper, and a bypass onto         |          | deep as one on the root net), and a      |                                    |
|      | clock_north would bring back R2's long,      |          | bypassed driver goes onto its side       |                                    |
|      | loaded net.                                  |          | buffer's net, never onto clock_north.    |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V13  | The 10 ps lateness rule named no reference   | moderate | Lateness is the registers' mean at SS    | Run R3 (clocks check, make flat-   |
|      | or corner, and early gates were not covered. |          | against the reference of section 8.2, on | timing).                           |
|      |                                              |          | placement estimates, and an early gate   |                                    |
|      |                                              |          | is delayed like any other group. The 10  |                                    |
|      |                                              |          | ps threshold is tied to no limit, and    |                                    |
|      |                                              |          | the skew of gated against free registers |                                    |
|      |                                              |          | is judged by the sign-off's clocks check |                                    |
|      |                                              |          | and flat timing.                         |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V14  | The cluster rule did not say whether 30 um   | moderate | A cluster spans at most 30 um in x from  | Trial s8; run R3.                  |
|      | bounds a chain or a span, which side a       |          | its westmost driver, and a feed's side   |                                    |
|      | cluster at the centre takes, or how many     |          | is set by its place against the root     |                                    |
|      | drivers a feed may take.                     |          | buffer. No fanout cap is set; the        |                                    |
|      |                                              |          | largest feed in trial s8 drove eight     |                                    |
|      |                                              |          | drivers.                                 |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V15  | The fix was shown on R1's placement in one   | moderate | The section names the corner (SS) and    | Run R3.                            |
|      | trial at global routing with no corner, and  |          | the stage (global routing) of each       |                                    |
|      | the root net's 100 um buffer spacing is not  |          | figure, and the routed figures come from |                                    |
|      | enforced by the builder.                     |          | run R3. The builder's spacing is left as |                                    |
|      |                                              |          | it is.                                   |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V16  | Nets were named loosely, the trunk's new     | minor    | Each net is named by its driver, the     | Specification, section 8.1.        |
|      | load was not listed, and no reason was given |          | trunk entry lists the branch, and the    |                                    |
|      | for moving the north partition branch.       |          | reason (27 ps late at the tree stage in  |                                    |
|      |                                              |          | trial s8) is given.                      |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V17  | Review of the changed clocking section (the  | serious  | The stage's bound was already the latest | Run R4 (trim log).                 |
|      | trim after routing), read while run R4 ran.  |          | end, and the text said otherwise. A pin  |                                    |
|      | A partition pin was said to move only up to  |          | now moves while its registers' latest    |                                    |
|      | the latest pin's arrival, so with a top      |          | arrival stays within the hierarchy's     |                                    |
|      | branch at the latest end and every pin       |          | latest end, as the text says.            |                                    |
|      | early, no pin would move (north registers    |          |                                          |                                    |
|      | 700 to 760 ps, copies 640 to 707 ps).        |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V18  | The port skew was said to move by no more    | serious  | The claim is gone. The trim does not     | Run R4, the sign-off's clocks      |
|      | than a level's spread, but the north and     |          | judge port skew; the sign-off's clocks   | check.                             |
|      | south branches, which hold the ingress and   |          | check does. In R4 the north branch moved |                                    |
|      | the egress port registers, move by different |          | by 35.9 ps and the south by 20.1 ps at   |                                    |
|      | amounts.                                     |          | SS.                                      |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V19  | A level was every buffer at one depth, which | serious  | A level is a set of buffers that every   | Run R4 (three levels of the north  |
|      | in a tree of unequal depth is no cut of the  |          | path from the branch's root to its       | branch, three of the south).       |
|      | branch, so a level could delay part of it by |          | registers crosses once, built from the   |                                    |
|      | a whole step.                                |          | root down while every buffer of it       |                                    |
|      |                                              |          | drives buffers only, as the stage builds |                                    |
|      |                                              |          | it.                                      |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V20  | The 8 ps bound holds a level at a time, and  | moderate | The text says that they add. No bound on | Run R4.                            |
|      | the spreads of several levels add (three at  |          | the sum is set (open); in R4 the north   |                                    |
|      | 8 ps would give 24 ps).                      |          | branch took levels that spread 0, 5.7    |                                    |
|      |                                              |          | and 3.7 ps. The sign-off's slack and     |                                    |
|      |                                              |          | clocks checks judge the result.          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V21  | No stop rule or fallback was given, and a    | serious  | The text gives the stop rules (target    | Run R4 (82.0 ps by the stage's     |
|      | target out of reach would pass unseen.       |          | met, a pass that takes no buffer, three  | model), make flat-timing.          |
|      |                                              |          | passes) and says that the stage reports  |                                    |
|      |                                              |          | what it reached. Flat timing after the   |                                    |
|      |                                              |          | last round judges the limit and fails    |                                    |
|      |                                              |          | above it.                                |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V22  | The RVT flavour drives more weakly and could | moderate | On R3's routed top the worst clock slew  | Run R4, the sign-off's clocks      |
|      | break the clock slew limit, and a slower     |          | at TT at a register was 57.1 ps before   | check, make flat-timing.           |
|      | edge at a partition pin changes the copy's   |          | and after the trim, and R4's sign-off    |                                    |
|      | insertion.                                   |          | reads 57.1 ps. The stage does not check  |                                    |
|      |                                              |          | slew; the sign-off's clocks check does.  |                                    |
|      |                                              |          | The insertion's change with the pin slew |                                    |
|      |                                              |          | is not modelled, and flat timing         |                                    |
|      |                                              |          | measures it.                             |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V23  | Setup and the port budgets were not          | moderate | The port budgets count from the top's    | Run R4, the sign-off's slack       |
|      | considered, and the hold change at FF was    |          | mean arrival and follow the trim, since  | check.                             |
|      | given as a few picoseconds.                  |          | the ECO rounds read the SDC again. The   |                                    |
|      |                                              |          | text gives 35.9 ps at SS and about 12 ps |                                    |
|      |                                              |          | at FF for the north branch. Setup across |                                    |
|      |                                              |          | the hierarchy fell from 44.6 to 31.8 ps  |                                    |
|      |                                              |          | at SS on R3's routed top before the      |                                    |
|      |                                              |          | rounds.                                  |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V24  | The 20 ps reserve was tied to no check after | moderate | Flat timing after the last round judges  | Run R4, make flat-timing.          |
|      | the last round, and the budget's 30 ps rule  |          | the 100 ps limit. The 15 and 30 ps rules |                                    |
|      | seemed to clash with it.                     |          | concern the move between global and      |                                    |
|      |                                              |          | detailed routing, and the text says that |                                    |
|      |                                              |          | the trim then takes it up.               |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V25  | The budget's shares, 67.4 and 33 ps, add to  | moderate | The text states the 0.4 ps excess, and   | Specification, section 8.2, table  |
|      | 100.4 ps, and table 10 gave no figure of the |          | table 10 gives runs R3 and R4 with the   | 10.                                |
|      | trim.                                        |          | trim's model and flat timing.            |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V26  | Which pin buffers qualify and how early a    | moderate | Buffers that feed partition pins alone,  | Run R4.                            |
|      | pin can stay were not said.                  |          | shared ones too, each bounded by the     |                                    |
|      |                                              |          | latest end; a pin can stay early by half |                                    |
|      |                                              |          | a buffer's added delay.                  |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V27  | Table 10's T5 figures did not add up (147.6  | minor    | Table 10 gives runs R3 and R4 and no     | Specification, section 8.2.        |
|      | ps against 146.1 ps from its ranges, a group |          | longer the T5 figures, and the           |                                    |
|      | 21.1 ps after the reference against a budget |          | thresholds are numbers (5, 15 and 30     |                                    |
|      | of +21 ps), and three thresholds were given  |          | ps).                                     |                                    |
|      | as about a figure.                           |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V28  | Review of the clock tree section (8.1),      | serious  | Holds in part. Trial s10 routed the      | Trial s10, check-routed-top on its |
|      | moved guides: a net leaves M6 and M7 because |          | moved guides with no router violation,   | routed database.                   |
|      | an edge found its layer full, so moving the  |          | and the tree above the leaf level then   |                                    |
|      | guide back puts it where there is no track,  |          | lay 1,210.4 um off M6 and M7 (R3:        |                                    |
|      | and no routed figure was given.              |          | 3,084.2 um); the router had left one-    |                                    |
|      |                                              |          | gcell M6 guides in the strips for M4 at  |                                    |
|      |                                              |          | the M7 supply straps. With every guide   |                                    |
|      |                                              |          | of the tree one gcell wider, 322.8 um    |                                    |
|      |                                              |          | remained, none over 20 um on one net and |                                    |
|      |                                              |          | layer. Trial s10p, with the delays       |                                    |
|      |                                              |          | beside their drivers, shows the case:    |                                    |
|      |                                              |          | 1,389.3 um stayed, mostly on the delay   |                                    |
|      |                                              |          | chains of the full top rows. Open; the   |                                    |
|      |                                              |          | settings stay off.                       |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V29  | Review of section 8.1, short nets: a delay   | serious  | Holds. The section says so, with 118 of  | Trial s10, check-routed-top.       |
|      | chain's buffers stand side by side, so the   |          | 409 such nets on R3's placement and 204  |                                    |
|      | pins of a chain net share or touch gcells    |          | of 344 in trial s10; 129 of s10's 180    |                                    |
|      | whose guides run from M1 up, and the router  |          | routed entries are under 5 um. Open.     |                                    |
|      | joins them on M1 and M2.                     |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V30  | Review of section 8.1, leaf level: a delay   | moderate | Fixed. The leaf level is defined by the  | check-routed-top, runs R5 and s10. |
|      | ahead of a gate's clock pin makes a net that |          | loads, as check_routed.tcl counts it: a  |                                    |
|      | is neither a leaf net nor a net that drives  |          | net with a register, macro or partition  |                                    |
|      | buffers only, so the text gave no layer rule |          | clock pin among its loads is a leaf net, |                                    |
|      | for it.                                      |          | and every other net lies above the leaf  |                                    |
|      |                                              |          | level.                                   |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V31  | Review of section 8.1, reserved M7 tracks    | moderate | Fixed in the text. The reserved tracks   | Trial s10, check-routed-top        |
|      | and keep-out: guides moved onto M7 could     |          | and the keep-out are obstructions in the | (m7_tracks, pll_keepout_wires).    |
|      | take the reserved tracks, and a pin's stack  |          | database, which the detailed router does |                                    |
|      | could reach into the keep-out.               |          | not cross. Trial s10's routed top has no |                                    |
|      |                                              |          | shape on a reserved track and no signal  |                                    |
|      |                                              |          | or clock wire in the keep-out.           |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V32  | Review of section 8.1, delays beside their   | moderate | Fixed. The text gives the groups' span   | Trial s10 (tree stage, global      |
|      | loads: only routing figures were given, with |          | at the tree stage, the slack after the   | route, trim).                      |
|      | no skew or hold, and the count of delay      |          | global-route stage and the trim's skew   |                                    |
|      | buffers fell from 251 to 186 unexplained.    |          | after routing, and explains the count: a |                                    |
|      |                                              |          | buffer beside its load adds its whole    |                                    |
|      |                                              |          | delay (about 24 ps) where one beside the |                                    |
|      |                                              |          | driver adds about 16 ps. The wider       |                                    |
|      |                                              |          | routed spread keeps the setting off.     |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V33  | Review of section 8.1, partition delays: a   | moderate | Fixed. The text states that a delay      | Runs R1 to R5.                     |
|      | north-row tap stands in the north strip, and |          | ahead of a partition's tap stands beside |                                    |
|      | the new rule for strip groups seemed to move |          | the tap's driver, fixed in its row,      |                                    |
|      | its delay too.                               |          | whatever the setting.                    |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V34  | Review of section 8.1, gated-path depth:     | moderate | Not a fault in the design; the names     | Run R5's database.                 |
|      | read with the trunk end's net as             |          | were undefined. The text now says that   |                                    |
|      | clock_north, a gated driver is two buffers   |          | clock_north_trunk feeds the root buffer  |                                    |
|      | deeper, not one.                             |          | and the side buffers and that            |                                    |
|      |                                              |          | clock_north is the root buffer's output. |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V35  | Review of section 8.1, slew: the figures of  | moderate | Answered. The limit is the cell          | Runs R4 and R5 (sign-off           |
|      | the gate feeds come from trial s8 at global  |          | libraries' maximum transition, now       | electrical and clocks).            |
|      | routing, and the 320 ps limit has no source. |          | named. Runs R4 and R5 measure the routed |                                    |
|      |                                              |          | top: no pin over the limit (worst 310.5  |                                    |
|      |                                              |          | ps at SS) and 57.1 ps of clock slew at   |                                    |
|      |                                              |          | TT.                                      |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V36  | Review of section 8.1, late gates: a gate    | moderate | Answered. Such a group stays late, and   | Runs R3 to R5, flat timing.        |
|      | group still late after its driver moves onto |          | the clock budget of section 8.2 counts   |                                    |
|      | the side buffer's net has no further step.   |          | it; the text says so. In runs R3 to R5   |                                    |
|      |                                              |          | the groups spanned 653.2 to 689.7 ps     |                                    |
|      |                                              |          | after balance and flat timing read 80.1  |                                    |
|      |                                              |          | ps of hierarchy skew.                    |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V37  | Review of section 8.1: two figures for the   | minor    | Fixed. The text gives the moved guides   | None needed.                       |
|      | same trial (320 um off the layers, 336 um    |          | once, turns included.                    |                                    |
|      | moved).                                      |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V38  | Review of section 8.1: an incomplete         | minor    | Fixed.                                   | None needed.                       |
|      | sentence on the delay count.                 |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V39  | Review of section 8.1: the router's          | minor    | Fixed. The text gives the trial's        | Trial s10.                         |
|      | behaviour was said to follow its published   |          | observation (each of the 30 nets crossed |                                    |
|      | source without a citation, and 'the rest of  |          | a full gcell) and says 'most of its      |                                    |
|      | its route' contradicted 'its whole length'.  |          | length'.                                 |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V40  | Review of section 8.1: 'such a net' was no   | minor    | Fixed. The rule applies to every net     | None needed.                       |
|      | test that a script could apply.              |          | above the leaf level with a guide off M6 |                                    |
|      |                                              |          | and M7 outside its pins' gcells, as      |                                    |
|      |                                              |          | clock_guides.tcl does.                   |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V41  | Review of section 8.1: the pockets' 200      | minor    | Open. The legalizer placed every         | Runs R3 to R5 (check_placement).   |
|      | sites are said to hold the tap, a branch     |          | pocket's cells in runs R3 to R5; no      |                                    |
|      | buffer and their delay buffers, with no      |          | count against the width is derived.      |                                    |
|      | count.                                       |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V42  | Review of the crossing guides (section 7.1), | serious  | Does not hold here. The crossing pins    | Trial s11x: 0 of 375 crossings off |
|      | pin pitch: three-gcell M7 guides hold too    |          | stand at 0.24 um pitch or more (77 on a  | M7 over the other row.             |
|      | few tracks when the crossing pins stand on   |          | partition's north edge over 20.3 um),    |                                    |
|      | consecutive M5 tracks (64 data pins at 0.048 |          | which leaves 2.8 free M7 tracks a pin    |                                    |
|      | um need 64 tracks in a guide of 53 to 60     |          | under the joined guides; the section now |                                    |
|      | free ones).                                  |          | gives the pitch.                         |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V43  | Review of section 7.1, timing: the global-   | moderate | Holds in part. The ECO stage repairs     | Trial s11x (ECO round 1).          |
|      | route stage's repairs time the crossings on  |          | setup, hold and slew on the routed       |                                    |
|      | the router's longer detours, which the       |          | database's extracted parasitics and      |                                    |
|      | written guides then replace, so hold at FF   |          | places a crossing net's hold delay       |                                    |
|      | shrinks with no repair after it.             |          | beside its strip cell; the section now   |                                    |
|      |                                              |          | says so. The trial's ECO met setup by    |                                    |
|      |                                              |          | 9.5 ps and hold by 2.7 ps, with one pin  |                                    |
|      |                                              |          | left over the slew limit on a net that   |                                    |
|      |                                              |          | the crossing branches had pushed onto M2 |                                    |
|      |                                              |          | in the north strip, so the setting stays |                                    |
|      |                                              |          | off.                                     |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V44  | Review of section 7.1, hold on the           | moderate | Does not hold. The ECO's edits on a kept | Trial s11x.                        |
|      | crossings: the nets are kept from repair, so |          | net put a delay cell beside the net's    |                                    |
|      | nothing at the top could fix a hold miss on  |          | cell in a strip (eco.tcl, on_net), and   |                                    |
|      | them.                                        |          | the round then guides the rerouted net   |                                    |
|      |                                              |          | along M7 again.                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V45  | Review of section 7.1, other terminals: a    | moderate | Fixed. Such a net keeps the global       | Trial s11x.                        |
|      | net that also reaches another partition, a   |          | router's guides (crossing_guides.tcl),   |                                    |
|      | port or a cell between the strips gets no    |          | and the section says so. None of the 378 |                                    |
|      | usable guide.                                |          | guided nets on R5's global-route         |                                    |
|      |                                              |          | database had such a pin.                 |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V46  | Review of section 7.1, branch layers: the M4 | minor    | Does not hold for the script, which puts | Trial s11x.                        |
|      | branch cannot reach the M7 guide without M5. |          | M4 to M7 in the gcell where a branch     |                                    |
|      |                                              |          | meets the M7 guide; the section now says |                                    |
|      |                                              |          | so.                                      |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V47  | Review of section 7.1, counts: 47 crossings  | minor    | Fixed in the text: about 72 wires cross  | Trial s11x (378 nets guided).      |
|      | a column is a figure per partition, and the  |          | each north-row partition and 22 each     |                                    |
|      | split by direction was not given.            |          | south-row partition.                     |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V48  | Review of sections 7.1 and 8.1 with both     | serious  | Fixed. Each ECO round writes the tree's  | Run R6 (check-routed-top on its    |
|      | settings on, ECO rounds: the crossing guides |          | guides again too (eco.tcl,               | final database).                   |
|      | are written again after each ECO round's     |          | clock_guides.tcl), and section 8.1 says  |                                    |
|      | global route but the clock tree's are not,   |          | so. The trim swaps flavours only and     |                                    |
|      | so a tree net rerouted in a round gets the   |          | routes nothing.                          |                                    |
|      | global router's layers back.                 |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V49  | Review of sections 7.1 and 8.1, yield rule:  | serious  | Holds. The rule stays unmet with this    | Run R6.                            |
|      | the next run is known to leave the tree      |          | setting, the pending row says so, and    |                                    |
|      | above the leaf level off M6 and M7 (1,389.3  |          | check-routed-top fails the run. Keeping  |                                    |
|      | um in trial s10p), where delay buffers stand |          | the delays a gcell clear of their        |                                    |
|      | beside their drivers and pins share or touch |          | drivers or out of the top rows is not    |                                    |
|      | gcells.                                      |          | tried.                                   |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V50  | Review of sections 7.1 and 8.1, combined     | moderate | Holds, as trial s11x showed for the      | Trial s11x, run R6.                |
|      | demand: the two settings had never run       |          | crossings alone: the branches crowded    |                                    |
|      | together, and the crossing branches add M6   |          | the north strip's M2 and M4 (setup +9.5  |                                    |
|      | and M4 demand in the north strip's rows that |          | ps after the ECO, one slew miss).        |                                    |
|      | trial s10p found full on M6.                 |          | ILV_CROSSING_GUIDES therefore stays off  |                                    |
|      |                                              |          | and run R6 has the clock guides alone;   |                                    |
|      |                                              |          | no capacity count per gcell is made      |                                    |
|      |                                              |          | after the scripts.                       |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V51  | Review of sections 7.1 and 8.1, ECO buffers: | moderate | Does not hold for the script: eco.tcl    | Trial s11x.                        |
|      | a setup or slew buffer on a straight         |          | places every cell that it adds on a      |                                    |
|      | crossing would stand over a partition.       |          | crossing net beside the net's driver or  |                                    |
|      |                                              |          | load in a strip (on_net), and legalizes  |                                    |
|      |                                              |          | it there.                                |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V52  | Review of section 8.1, partition clock       | serious  | Holds for the check, fixed in the text.  | scripts/check_routed.tcl, trial    |
|      | layers, pin access: two trunk pins 1.5 um    |          | The check counts a wire unless it lies   | s12.                               |
|      | apart joined on M3 would go uncounted as     |          | wholly inside one pin's shape widened by |                                    |
|      | "within 1 um of a pin", and a row of such    |          | 1 um, so a wire from one pin to another  |                                    |
|      | pins would carry a long uncounted wire.      |          | more than 1 um away counts, and the text |                                    |
|      |                                              |          | now says "wholly within 1 um of one      |                                    |
|      |                                              |          | pin". A jog of up to 1 um beside a pin   |                                    |
|      |                                              |          | stays uncounted as that pin's access,    |                                    |
|      |                                              |          | because the kit's cell pins are on M1.   |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V53  | Review of section 8.1, reviewed repair       | serious  | Holds. In trial s12 one round of each    | Trial s12.                         |
|      | stage: obstructions kept or not between      |          | variant left the rule further from met   |                                    |
|      | rounds is not said, a jog could move from    |          | than before (7.788 to 24.636 um against  |                                    |
|      | one place to another each round, and four    |          | 5.061 um), with the jogs moved to other  |                                    |
|      | rounds are not shown to be enough.           |          | places on the same nets, so the stage    |                                    |
|      |                                              |          | was left out of the flow.                |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V54  | Review of section 8.1, reviewed repair       | serious  | Fixed in the text, which counts every    | Trial s12.                         |
|      | stage: the text named M3 and M4 only, so a   |          | layer below M5, as the check does. The   |                                    |
|      | jog moved to M2 or M1 would go unseen.       |          | third variant of trial s12 moved jogs to |                                    |
|      |                                              |          | M2 and M3, and the check counted them.   |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V55  | Review of section 8.1, reviewed repair       | moderate | Does not apply to the flow, since the    | Trial s12.                         |
|      | stage: after its last round a wire could     |          | stage was dropped. In trial s12 each     |                                    |
|      | remain with no failure, and an obstruction   |          | reroute ended with 0 router violations,  |                                    |
|      | could leave a neighbour's wire in a spacing  |          | and check-routed-channel counts the rule |                                    |
|      | violation or cut off a macro's M4 pin.       |          | on every routed database and fails make  |                                    |
|      |                                              |          | signoff.                                 |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V56  | Review of section 8.1: a step to the next M5 | moderate | Fixed in the text, which now gives the   | Run P5's database.                 |
|      | track or a pin's step aside does not explain |          | 21 wires by kind: 18 short jogs, one 1.8 |                                    |
|      | wires of up to 1.8 um that lie more than 1   |          | um wire between two gate drivers under   |                                    |
|      | um from every pin.                           |          | the strap pairs, and two of 0.5 and 0.7  |                                    |
|      |                                              |          | um on one gate's net, whose cause was    |                                    |
|      |                                              |          | not traced.                              |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V57  | Review of section 8.1: "trunk net" is not    | minor    | Fixed in the text: a net whose loads are | scripts/check_routed.tcl.          |
|      | defined.                                     |          | all buffers, inverters or clock gate     |                                    |
|      |                                              |          | inputs, as in the check.                 |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V58  | Review of section 8.1: the count of 14 wires | minor    | Fixed. The figure is that of one         | Run P5's database.                 |
|      | over runs P5 and R1 to R6 is ambiguous.      |          | database (P5's, equal in R1 to R6).      |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V59  | Review of section 8.1, spine paragraph: no   | serious  | Holds. The routed figures are in the run | Trial s13; a full run still to     |
|      | routed, clock-layer or flat-timing figure    |          | record of trial s13, and the text now    | come.                              |
|      | shows the spine with the trunk route meeting |          | makes the settings default only after a  |                                    |
|      | the rule or the skew limits.                 |          | full run shows the rule, the budgets and |                                    |
|      |                                              |          | flat timing met. Open.                   |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V60  | Review of section 8.1: pin windows of one    | serious  | Holds as a risk, not measured. The pass  | Trial s13f, to be counted by       |
|      | net 1 to 1.5 um apart touch, so the trunk    |          | itself left 752.7 um below M6 in trial   | scripts/check_routed.tcl.          |
|      | pass can join two pins on M2 to M4 outside   |          | s13f, since the router did not honour    |                                    |
|      | the rule's 1 um; section 9.2 states the      |          | the obstructions, and the setting stays  |                                    |
|      | exemption for the partition only.            |          | off. Open.                               |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V61  | Review of section 8.1: how the kept trunk    | moderate | Holds. eco.tcl destroys and reroutes the | Trial s13f's ECO stage.            |
|      | wires survive the ECO rounds is not stated;  |          | wires of every net it touches, without   |                                    |
|      | an ECO reroute of a clock net loses the      |          | the trunk pass. Open while the setting   |                                    |
|      | obstructions.                                |          | stays off.                               |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V62  | Review of section 8.1: 'the groups arrive    | moderate | Fixed in the text, which now says the    | Trial s13, tree stage.             |
|      | together by construction' is unsupported,    |          | groups come close but not equal and some |                                    |
|      | since a gated path is not four like buffers  |          | still need delay.                        |                                    |
|      | and 85 delay buffers were still needed.      |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V63  | Review of section 8.1: the 18 ps threshold   | moderate | Holds. The threshold was chosen from the | Trial s13.                         |
|      | for raising a gate is not justified, a       |          | gated groups' spread in s13b, not        |                                    |
|      | raised driver loads the input net of two     |          | derived. Open.                           |                                    |
|      | taps, and the trim loses the tap level.      |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V64  | Review of section 8.2: the spine makes the   | serious  | Holds. In s13e the routed trim read      | Trial s13e.                        |
|      | north groups about 31 ps earlier, so the     |          | 121.2 ps and 88.5 ps after its pass,     |                                    |
|      | partition pins may end late and get no       |          | above its target of 80 ps. Open.         |                                    |
|      | delay; no s13 column in table 10.            |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V65  | Review of sections 8.1 and 8.2: the common   | serious  | Holds. Flat timing was not run on the    | A full run with the spine.         |
|      | path of the strip-to-partition paths, the    |          | trial. Open.                             |                                    |
|      | insertion outside it under 5% OCV and the    |          |                                          |                                    |
|      | flat setup and hold margins of the new tree  |          |                                          |                                    |
|      | are not stated.                              |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V66  | Review of section 8.1: table 9 does not show | moderate | Fixed in the text for the length. Table  | Trial s13, tree stage.             |
|      | the spine, and its root net runs about 144   |          | 9 keeps the default tree until the spine |                                    |
|      | um each way, longer than the north tree's    |          | is the default.                          |                                    |
|      | 100 um between buffers.                      |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V67  | Review of section 8.1: 'neither is on until  | moderate | Fixed in the text, which names the top's | Trial s13.                         |
|      | a full run signs off with it' cannot be met  |          | own conditions. The partition's trunks   |                                    |
|      | while the partition's rule is unmet.         |          | are routed first in a trial of their     |                                    |
|      |                                              |          | own.                                     |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| V68  | Review of section 8.2: the port skew of      | minor    | Holds. Not measured in the trial. Open.  | A full run with the spine.         |
|      | clk_core on the spine is not given.          |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
