# Leedsichthys-ILV

Leedsichthys-ILV is the optical downlink encoder and channel interleaver of a
terminal, implemented on ASAP7 at 1.1 GHz. The top level `ilv_top` holds the
AHB-Lite registers, the ingress demultiplexer with per-channel credits and the
egress retiming, and eight copies of one hardened partition, `ilv_channel`.
Each partition appends CRC-32 to 7,526-bit information blocks, applies the
rate-1/2 convolutional code, permutes each 15,120-bit codeword with the
quadratic-polynomial bit interleaver from four codeword banks, maps the
accumulated bits to 16-ary PPM symbols, delays them in a 128-row convolutional
channel interleaver held in four delay-line SRAMs, and sends 20 slots a cycle
(22 Gslot/s) to its serializer.

![ilv_top after the ECO stage (run R5): eight partitions in two rows, the north strip with the ingress, FIFOs and AHB-Lite block, the south strip with the egress registers, clock pockets in the row channel, PLL keep-out at the south-east corner](runs/ilv_top_routed.png)

Both levels are signed off. Run R5 (`runs/r5.rst`) cloned commit 7a7ee13
into an empty folder with an empty HOME and ran `make signoff`, which gave
`SIGNOFF PASS ilv_channel` and `SIGNOFF PASS ilv_top`, then `make handoff`
(`HANDOFF PASS`, 29 of 29 views) and the sign-off command's release runs,
which end `SIGNOFF PASS ilv_channel: 29 passed` and `SIGNOFF PASS ilv_top: 30 passed`. At the top, setup is met by 37.3 ps at SS and hold by
2.3 ps at FF, and flat timing across the hierarchy passes with a skew of
80.1 ps at SS against 100 ps. R5's databases equal run R3's up to the
routed top and run R4's from the top's ECO stage on, and run R7
(`runs/r7.rst`) and run R8 (`runs/r8.rst`), the same runs from clean
checkouts of commits 3fe2612 and 25a5402, gave every result of R5 again,
the dates in the SPEF and GDS headers apart. Still open are the clock
tree's layers above the leaf level at both levels and 135 of 375 crossing
nets not on M7 over their partition, each with its figure in
`signoff/pending`; run R6 and trials s11x, s11y and s11c (`runs/r6.rst`)
tried settings against both, and trial s12 (`runs/r7.rst`) a repair of the
partition's clock wires after the route. Release 1.1 is R5's commit and is described
below.

## Targets and results

Each figure names the commit it was made from and its run in `runs/`.
Runs R7 (3fe2612) and R8 (25a5402) made every figure of R5 again, equal to
the last digit.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput per channel | at least 22.0 Gslot/s | 22.002 Gslot/s (lowest channel) | 7a7ee13, R5 |
| Testbench on RTL | every run passes | 16 of 16 runs | 7a7ee13, R5 |
| Line and branch coverage, top | 90% | 100% and 99.6% | 7a7ee13, R5 |
| Line and branch coverage, partition | 90% | 100% and 100% | 7a7ee13, R5 |
| Mutants caught, top | | 29 of 30, 19 of 20 in control | 7a7ee13, R5 |
| Mutants caught, partition | | 27 of 30, 19 of 20 in control; the survivors are equivalent after reset | 7a7ee13, R5 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, figures recorded (R4: 29 with the record compared) | 7a7ee13, R5 |
| Partition die area | at most 11,291 um2 | 11,291 um2 (130.68 x 86.40 um) | 7a7ee13, R5 |
| Partition setup slack, SS, routed | at least 0 | +44.0 ps | 7a7ee13, R5 |
| Partition hold slack, FF, routed | at least 0 | +2.8 ps | 7a7ee13, R5 |
| Partition clock skew | at most 80 ps | 58.6 ps in each copy in flat timing of the top at SS | 7a7ee13, R5 |
| Partition clock slew at TT | at most 60 ps | 26.5 ps | 7a7ee13, R5 |
| Partition IR drop | at most 1.5% | 0.72% on VDD, 0.84% on VSS | 7a7ee13, R5 |
| Partition DRC, router violations | 0 | 0, 0 | 7a7ee13, R5 |
| Partition utilization, routed | 53% | 53.39% (core 124.20 x 82.08 um) | 7a7ee13, R5 |
| Partition clock layers above the leaf level | M5 and M6 only | 14 entries, 5.061 um on M3 and M4 (open; trunk guides one gcell wider gave 11.475 um in trial s11c, 89c8ba1; routing the wires again under obstructions after the route gave 7.788 to 24.636 um in trial s12 on R5's database, a script not kept in the flow) | 7a7ee13, R5 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, figures recorded (R3: SIGNOFF FAIL, one hold endpoint at FF) | 7a7ee13, R5 |
| Top die area | at most 142,000 um2 | 141,995 um2 (639.792 x 221.94 um) | 7a7ee13, R5 |
| Top setup slack at SS, routed | at least 0 | +37.3 ps (R3: +37.3 ps, T5: -158.1 ps) | 7a7ee13, R5 |
| Top hold slack at FF, routed | at least 0 | +2.3 ps; +6.0 ps at SS, +7.9 ps at TT (R3: -2.4 ps on 1 endpoint, T5: -165.9 ps on 2,210) | 7a7ee13, R5 |
| Top signal slew | at most 320 ps | 0 pins over, worst 310.5 ps at SS (R2: 8 clock pins, 352.1 ps) | 7a7ee13, R5 |
| Top static IR drop | at most 1.5% a rail | 1.39% on VDD, 1.48% on VSS | 7a7ee13, R5 |
| Top clock port skew, clk_core | at most 45.5 ps | 19.1 ps at SS (R3: 21.2 ps, T5: 71.0 ps) | 7a7ee13, R5 |
| Top clock port skew, clk_ahb | at most 125 ps | 117.3 ps at SS (R2: 113.0 ps, T5: 132.3 ps) | 7a7ee13, R5 |
| Top clock slew at TT | at most 60 ps | 57.1 ps (R2: 45.0 ps, T5: 88.0 ps) | 7a7ee13, R5 |
| Top router violations | 0 | 0 after the route and after the ECO stage's reroute (T5: 391) | 7a7ee13, R5 |
| Top DRC | no class beyond a stock block's | 0 judged markers, on 295 of 1,472 windows that the deck samples (T5: 103) | 7a7ee13, R5 |
| Top LVS | clean | 0 shorts, 0 opens (T5: 28 shorts) | 7a7ee13, R5 |
| Hierarchy skew, flat timing | at most 100 ps | 80.1 ps at SS, 71.6 ps at FF, every crossing net joined (R3: 116.0 ps) | 7a7ee13, R5 |
| Flat timing of the hierarchy | setup and hold met | setup +0.8 ps at SS, hold +6.0 ps at SS and +2.3 ps at FF (R3: -3.7 ps at FF) | 7a7ee13, R5 |
| Top clock layers above the leaf level | M6 and M7 only | 3,084.2 um off M6 and M7 on 189 nets, as in R3 and R4 (open; with `ILV_CLOCK_GUIDES=1` 1,398.1 um on 180 nets in run R6 (89c8ba1 and 8c1a3d0), signed off but with flat setup missed by 16.5 ps; trial s10 with both clock settings on, 0e996d1: 322.8 um on 75 nets) | 7a7ee13, R5 |
| Crossing nets on M7 over the partitions | every crossing | 240 of 375, as in R3 and R4 (R2: 238, T5: 59) (open; guided along M7 in trials s11x and s11y, f138725 and 89c8ba1: 375 of 375, 19 or 21 with over 1 um below M7 in the channels, one slew miss left after the ECO stage) | 7a7ee13, R5 |
| Free M7 tracks, PLL keep-out, channels, SLVT, padding | zero exceptions | all met | 7a7ee13, R5 |
| Scan shift through every chain | every flop | 17,650 of 17,650 flops | 7a7ee13, R5 |
| Top global-route overflow | 0 | 0 | 7a7ee13, R5 |
| Hand-off views and their checks | every view, checks pass | 29 of 29 views; LEF, serializer order and the top's views against flat timing (within 7.5 ps) pass, each view equal to R4's | 7a7ee13, R5 |
| Latency L | at most 14 cycles | 13 cycles by construction | specification, section 3 |

The partition was planned at about 21,000 cells, but the full RTL at 128 rows
synthesizes to 7,944. The row-pointer store keeps a per-row offset rather than
a full pointer, and no function was left out. The specification carries the
measured size, and the frozen outlines rest on it. ROWS stays at 128, the
accepted value nearest the plan.

Figures that rest on the SRAM macros are estimates, because the macros have
only a typical Liberty view, which carries a 10% derate.

## RTL freeze

The RTL of commit 88ed89a is frozen, with ROWS = 128. An RTL change needs a
reason from a report, a review or a failing test; none was made since. The
outlines are locked as goals: the partition's die 130.68 x 86.40 um and the
top's die 639.792 x 221.94 um, both run (R1).

## Release 1.1

Release 1.1 is commit 7a7ee13, tagged `v1.1`. Run R5 cloned it into an
empty folder with an empty HOME and `build/` empty, and ran `make signoff
SIGNOFF_FLAGS=--record`, `make handoff` and `signoff run --release` on both
levels (`runs/r5.rst`).

- Signed off: the partition `ilv_channel` (`SIGNOFF PASS ilv_channel: 28
  passed`, with its figures recorded) and the top `ilv_top` (`SIGNOFF PASS
  ilv_top: 29 passed`, with its figures recorded). Under the release bars:
  `SIGNOFF PASS ilv_channel: 29 passed` and `SIGNOFF PASS ilv_top: 30
  passed`, with the recorded figures compared.
- Handed over by `make handoff`, 29 views in `build/handoff/`: the top's GDS
  with the partitions' GDS merged in (the kit's SRAM macros have no GDS),
  LEF abstracts of both levels, Liberty views of both levels at the slow and
  the fast corner for the functional and the shift mode, each with an early
  view beside it for hold and each from its own run, Verilog netlists, SPEF
  at both corners and SDC by mode, with the serializer pin order. The
  LEF-pin, serializer-order and view-against-flat checks pass (`HANDOFF
  PASS`), and the integration notes (`doc/integration.rst`) give the clock
  insertion that these views carry.
- Still open, each in `signoff/pending`: the clock tree's layers above the
  leaf level at both levels (5.061 um in the partition, 3,084.2 um at the
  top) and 135 of 375 crossing nets not on M7 over their partition, with
  375 of them below M7 in the channels. Flat timing's setup across the
  hierarchy meets its requirement by 0.8 ps at SS.

Release 1.0 (commit fccd14b, tag `v1.0`, run R1 in `runs/r1.rst`) signed off
the partition alone. Its top missed hold and slew, and those misses closed
in runs R2 to R4.

## What is closed and what is open

Closed: the specification and interface, the reference model and its vectors,
the full RTL of both levels, the SymbiYosys proofs of the QPP address
generators and of the interleaver's address logic for every accepted ROWS, the
testbench with its throughput figure, coverage and mutants at both levels,
and the full sign-off of both levels at their freeze outlines from one clean
checkout (run R5, made again by R7 and R8): the project's own clock structure with the gate feeds of
the north tree and the clock trim after routing, setup and hold at every
corner, no pin over its slew limit, port skew and clock slew within their
bars, the power grid and bumps (IR drop 1.39% and 1.48%), a detailed route,
DRC and LVS with no violation, and an ECO stage that reads the port budgets
on its own extracted wires. Flat timing of the hierarchy, the scan shift
through every chain, the four-state reset check and the partitions' power
at the top pass on R5's databases. The hand-off views with their checks and
the integration notes are in `doc/integration.rst`. The scripts that both
levels use are in `flow/common`, and R5 shows that the move left both flows'
databases byte for byte unchanged. The scan chains' stitching (scan-in
buffer, flop-to-flop links and scan-out buffer) followed later; each level
keeps its own chain order and its own removal of the RTL's constant on
scan_out, and the global-placement stage, where the chains are stitched,
gives R7's database again byte for byte at both levels; run R8 rebuilt
both levels from that commit and gave R7's results again.

Open, each with its figure in `signoff/pending`: the clock layers above the
leaf level at both levels (5.061 um in the partition, 3,084.2 um at the
top), and 135 of 375 crossing nets not on M7 over their partition. At the
top the global router widens a clock net's layer range where one edge finds
M6 or M7 full. With the tree's guides moved and widened
(`ILV_CLOCK_GUIDES=1`) the figure fell to 1,398.1 um in run R6, which
signed off both levels (its ECO stage ran again after `eco.tcl` was allowed
six attempts at pins without an access point, where three had stopped it),
but flat timing then missed setup by 16.5 ps at SS on the ingress paths
into `u_channel_1`, so the setting stays off.
Guided straight along M7 (`ILV_CROSSING_GUIDES=1`, trials s11x and s11y), no
crossing leaves M7 over the other row, but the ingress branches crowd the
north strip and one pin stays over its slew limit after the ECO stage, so
that setting stays off too. A redesign of the top's north tree as a
balanced spine along the strip (`ILV_NORTH_TREE=spine`, trial s13 in
`runs/s13.rst`) cut the delay buffers from 266 to 96, none of them in the
strip's top rows, and with the guides on left 408.5 um of the tree off M6
and M7 on 103 nets after detailed routing; its clock trim then read 88.5 ps
of hierarchy skew against its target of 80 ps, and no full run or flat
timing has been made with it, so it stays off. Routing the tree first
under obstructions (`ILV_TRUNK_ROUTE=1`) did not keep it on its layers.
Flat timing's setup across the hierarchy meets
its requirement by 0.8 ps at SS. The causes are in `runs/r7.rst`, `runs/r6.rst`,
`runs/r5.rst`, `runs/r4.rst`, `runs/r3.rst` and Leedsichthys-ILV design
review, rows I14 to I26 and V17 to V51.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only
SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, OpenSTA (`sta`), Yosys with read_slang, Verilator,
Icarus Verilog, SymbiYosys with z3 and Yices, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: model, proofs, bench with coverage and mutants at both levels, four-state check, partition placement, floorplan check, scan shift, early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `make formal` | the interleaver proofs for ROWS 100, 104, 124 and 128, and the QPP proof |
| `make ilv_channel-abstract` | the partition to GDS and its LEF and Liberty views |
| `make ilv_top-gds` | the top to GDS |
| `make ilv_top-eco` | the ECO stage on the routed top: the clock trim against the partitions, then slew, branch-delay and hold repair on extracted wires and the reroute of what it touched, into the database that the final stages read |
| `make handoff` | the hand-off views of both levels from the routed databases into `build/handoff/`, with the LEF-pin, serializer-order and view-against-flat checks |
| `make all` | both levels to GDS |
| `make pictures` | the layout pictures of both routed levels in `runs/` |
| `make signoff` | both levels to GDS, the full sign-off of both (the partition's beside the top's flow; `SIGNOFF_FLAGS=--record` writes their figures to `runs/signoff.csv`), and the project's checks: `check-routed-channel`, `check-routed-top`, `check-crossings-top`, `check-partition-power`, `flat-timing`, `xcheck`, `scan-sim-top` |

The test command is `make ci`. `build/` holds every result and is rebuilt from
the committed files.

Thread counts: the partition's OpenROAD stages run at 8 threads
(`ILV_CHANNEL_CORES`), the top's at 10 (`ILV_TOP_CORES`), and the sign-off
command at 8 (`SIGNOFF_CORES`; 4 for the partition's sign-off beside the
top's flow, `SIGNOFF_CHANNEL_CORES`). These are the recorded runs' counts;
the detailed router and the repair stages give another database at another
count, so a run meant to repeat a recorded one keeps them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and the SRAM behavioural models |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_vectors.py` |
| `tests/xcheck/`, `tests/scan/` | four-state reset check and scan shift simulation |
| `tests/*.mk` | make fragments of the project's checks |
| `scripts/` | floorplan, routed-database and flat-timing checks, bump points |
| `formal/` | SymbiYosys proofs |
| `flow/` | constraints and ORFS settings and hooks of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, their records and layout pictures |
