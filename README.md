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

![ilv_top after the ECO stage (run R4): eight partitions in two rows, the north strip with the ingress, FIFOs and AHB-Lite block, the south strip with the egress registers, clock pockets in the row channel, PLL keep-out at the south-east corner](runs/ilv_top_routed.png)

Both levels pass the sign-off command in run R4 (`runs/r4.rst`):
`SIGNOFF PASS ilv_channel` and `SIGNOFF PASS ilv_top`. R4 ran the top's
ECO stage of commit 2c33733, with its new clock trim, and every stage after
it on run R3's databases, in a clean clone with an empty HOME. The stages up
to the routed top were not run again, and a `make signoff` of the current
commit from an empty `build/` has not been run. At the top, setup is met by
37.3 ps at SS and hold by 2.3 ps at FF, and flat timing across the
hierarchy passes with a skew of 80.1 ps at SS against 100 ps. Still open are
the clock tree's layers above the leaf level at both levels and 135 of 375
crossing nets not on M7 over their partition, each with its figure in
`signoff/pending`. Under the release bars both levels' runs of R4 also end
in `SIGNOFF PASS` (`ilv_top: 30 passed`, `ilv_channel: 29 passed`). Release 1.0 (commit fccd14b, run R1) is
described below; no release has been cut from R4, since it reused R3's
stages.

## Targets and results

Each figure names the commit it was made from and its run in `runs/`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput per channel | at least 22.0 Gslot/s | 22.002 Gslot/s (lowest channel) | 70dceda, R3 |
| Testbench on RTL | every run passes | 16 of 16 runs | 70dceda, R3 |
| Line and branch coverage, top | 90% | 100% and 99.6% | 70dceda, R3 |
| Line and branch coverage, partition | 90% | 100% and 100% | 70dceda, R3 |
| Mutants caught, top | | 29 of 30, 19 of 20 in control | 70dceda, R3 |
| Mutants caught, partition | | 27 of 30, 19 of 20 in control; the survivors are equivalent after reset | 70dceda, R3 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (R3's databases, signed off again in R4) | 2c33733, R4 |
| Partition die area | at most 11,291 um2 | 11,291 um2 (130.68 x 86.40 um) | 70dceda, R3 |
| Partition setup slack, SS, routed | at least 0 | +44.0 ps | 70dceda, R3 |
| Partition hold slack, FF, routed | at least 0 | +2.8 ps | 70dceda, R3 |
| Partition clock skew | at most 80 ps | 58.6 ps in each copy in flat timing of the top at SS (58.5 ps alone, P5) | 2c33733, R4 |
| Partition clock slew at TT | at most 60 ps | 26.5 ps | 70dceda, R3 |
| Partition IR drop | at most 1.5% | 0.72% on VDD, 0.84% on VSS | 70dceda, R3 |
| Partition DRC, router violations | 0 | 0, 0 | 70dceda, R3 |
| Partition utilization, routed | 53% | 53.39% (core 124.20 x 82.08 um) | 70dceda, R3 |
| Partition clock layers above the leaf level | M5 and M6 only | 14 entries, 5.061 um on M3 and M4 (open) | 70dceda, R3 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS in the record run (R3: SIGNOFF FAIL, one hold endpoint at FF) | 2b2ff88, R4 |
| Top die area | at most 142,000 um2 | 141,995 um2 (639.792 x 221.94 um) | 70dceda, R3 |
| Top setup slack at SS, routed | at least 0 | +37.3 ps (R3: +37.3 ps, T5: -158.1 ps) | 2c33733, R4 |
| Top hold slack at FF, routed | at least 0 | +2.3 ps; +6.0 ps at SS, +7.9 ps at TT (R3: -2.4 ps on 1 endpoint, T5: -165.9 ps on 2,210) | 2c33733, R4 |
| Top signal slew | at most 320 ps | 0 pins over, worst 310.5 ps at SS (R2: 8 clock pins, 352.1 ps) | 2c33733, R4 |
| Top static IR drop | at most 1.5% a rail | 1.39% on VDD, 1.48% on VSS | 2c33733, R4 |
| Top clock port skew, clk_core | at most 45.5 ps | 19.1 ps at SS (R3: 21.2 ps, T5: 71.0 ps) | 2c33733, R4 |
| Top clock port skew, clk_ahb | at most 125 ps | 117.3 ps at SS (R2: 113.0 ps, T5: 132.3 ps) | 2c33733, R4 |
| Top clock slew at TT | at most 60 ps | 57.1 ps (R2: 45.0 ps, T5: 88.0 ps) | 2c33733, R4 |
| Top router violations | 0 | 0 after the route (R3) and after the ECO stage's reroute (R4) (T5: 391) | 2c33733, R4 |
| Top DRC | no class beyond a stock block's | 0 judged markers, on 295 of 1,472 windows that the deck samples (T5: 103) | 2c33733, R4 |
| Top LVS | clean | 0 shorts, 0 opens (T5: 28 shorts) | 2c33733, R4 |
| Hierarchy skew, flat timing | at most 100 ps | 80.1 ps at SS, 71.6 ps at FF, every crossing net joined (R3: 116.0 ps) | 2c33733, R4 |
| Flat timing of the hierarchy | setup and hold met | setup +0.8 ps at SS, hold +6.0 ps at SS and +2.3 ps at FF (R3: -3.7 ps at FF) | 2c33733, R4 |
| Top clock layers above the leaf level | M6 and M7 only | 3,084.2 um off M6 and M7 on 189 nets, as in R3 (R2: 1,960.2 um) (open) | 2c33733, R4 |
| Crossing nets on M7 over the partitions | every crossing | 240 of 375, as in R3 (R2: 238, T5: 59) (open) | 2c33733, R4 |
| Free M7 tracks, PLL keep-out, channels, SLVT, padding | zero exceptions | all met | 2c33733, R4 |
| Scan shift through every chain | every flop | 17,650 of 17,650 flops | 2c33733, R4 |
| Top global-route overflow | 0 | 0 | 70dceda, R3 |
| Hand-off views and their checks | every view, checks pass | 29 of 29 views; LEF, serializer order and the top's views against flat timing (within 7.5 ps) pass | 2b2ff88 on R4's databases |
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

## Release 1.0

Release 1.0 is commit fccd14b. Run R1 cloned it into an empty folder with an
empty HOME and `build/` linked to an empty folder, and ran `make signoff`,
`make handoff` and `signoff run --release` on both levels (`runs/r1.rst`).

- Signed off: the partition `ilv_channel` (`SIGNOFF PASS ilv_channel: 29
  passed`, with and without the release bars).
- Not signed off: the top `ilv_top` (23 of the sign-off command's checks
  pass, slack and electrical are open). Its release run ends `SIGNOFF FAIL
  ilv_top (not signed off): 23 passed`, with slack and electrical failing
  as open items do under the release bars, and routing, DRC, LVS, clocks
  and record failing only on pending rows of commit fccd14b that no longer
  fail (removed since).
- Handed over by `make handoff`, 21 views in `build/handoff/`: the top's GDS
  with the partitions' GDS merged in (the kit's SRAM macros have no GDS),
  LEF abstracts of both levels, Liberty views of both levels at the slow and
  the fast corner for the functional and the shift mode, each from its own
  run, Verilog netlists, SPEF at both corners and SDC by mode, with the
  serializer pin order. The LEF-pin and serializer-order checks pass, the
  view-against-flat check fails on hold at the top's outputs.
- Still open: the top's hold and slew, flat-timing hold, the clock layers of
  both levels, 139 crossings not on M7, the top's timing views on hold, the
  ECO stage and the stale serializer pin file, each in `signoff/pending`.

Run R3 repeated the procedure on commit 70dceda after the tree stage's
gate feeds went in (`runs/r3.rst`). No release was cut from it, since the
top is not signed off. The partition passes there with and without the
release bars (`SIGNOFF PASS ilv_channel: 29 passed`). `make handoff` of
commit f5d3eb8 on R3's databases builds 29 of 29 views (each timing view now
with an early view beside it for hold) and passes every check (`HANDOFF
PASS`).
The top's release run of R3 was stopped before its mutants and DRC checks
had run, so it gave no verdict; slack had failed there, as an open item
does under the release bars, and electrical on the stale pending row.

## What is closed and what is open

Closed: the specification and interface, the reference model and its vectors,
the full RTL of both levels, the SymbiYosys proofs of the QPP address
generators and of the interleaver's address logic for every accepted ROWS, the
testbench with its throughput figure, coverage and mutants at both levels,
the partition's full sign-off at its freeze outline, and the top's full
sign-off at its freeze outline (run R4): the project's own clock structure
with the gate feeds of the north tree and the clock trim after routing,
setup and hold at every corner, no pin over its slew limit, port skew and
clock slew within their bars, the power grid and bumps (IR drop 1.39% and
1.48%), a detailed route, DRC and LVS with no violation, and an ECO stage
that reads the port budgets on its own extracted wires. Flat timing of the
hierarchy, the scan shift through every chain, the four-state reset check
and the partitions' power at the top pass on R4's databases. The hand-off
views with their checks and the integration notes are in
`doc/integration.rst`. The scripts that both levels use are in
`flow/common`, and the move was shown to leave both flows' databases byte for
byte unchanged.

Open, each with its figure in `signoff/pending`: the clock layers above the
leaf level at both levels (5.061 um in the partition, 3,084.2 um at the top,
where the global router's iterations that remove overflow already take the
guides off M6 and M7), and 135 of
375 crossing nets not on M7 over their partition. A `make signoff` of the
current commit from an empty `build/` has not been run: R4 reused R3's
databases up to the routed top. Flat timing's setup across the hierarchy
meets its requirement by 0.8 ps at SS. The causes are in `runs/r4.rst`,
`runs/r3.rst` and Leedsichthys-ILV design review, rows I14 to I26 and V17 to
V27.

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
| `make signoff` | both levels to GDS, the full sign-off of both, and the project's checks: `check-routed-channel`, `check-routed-top`, `check-crossings-top`, `check-partition-power`, `flat-timing`, `xcheck`, `scan-sim-top` |

The test command is `make ci`. `build/` holds every result and is rebuilt from
the committed files.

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
