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

![ilv_top after detailed routing (run R1): eight partitions in two rows, the north strip with the ingress, FIFOs and AHB-Lite block, the south strip with the egress registers, clock pockets in the row channel, PLL keep-out at the south-east corner](runs/ilv_top_routed.png)

The design is **not signed off**. Release 1.0 is commit fccd14b, built
and judged from a clean checkout in run R1 (`runs/r1.rst`). The partition
`ilv_channel` passes the sign-off command there (`SIGNOFF PASS`, and again
with its release bars) and again in run R2. The top `ilv_top` is not signed
off. Run R2 (`runs/r2.rst`) added the ECO stage on R1's databases: it
repairs slew, clock-branch delay and hold on extracted wires and routes
its changes with no router violation. The top now meets hold at SS and TT
and misses it at FF by 12.0 ps on 14 endpoints (R1: 16.6 ps on 191), has
no signal pin over its slew limit (R1: 70), and still passes routing, LVS,
setup, clocks and IR; 8 clock pins at the west end of the north tree's
root net stay over the slew limit (352.1 ps at SS), which the stage's wider
wires made worse. Every miss is listed in `signoff/pending` with its figure and
cause.

## Targets and results

Each figure names the commit it was made from and its run in `runs/`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput per channel | at least 22.0 Gslot/s | 22.002 Gslot/s (lowest channel) | fccd14b, R1 |
| Testbench on RTL | every run passes | 16 of 16 runs | fccd14b, R1 |
| Line and branch coverage, top | 90% | 100% and 99.6% | bc335bc, F4 |
| Line and branch coverage, partition | 90% | 100% and 100% | 95efb30, P4 |
| Mutants caught, top | | 29 of 30, 19 of 20 in control | bc335bc, F4 |
| Mutants caught, partition | | 27 of 30, 19 of 20 in control; the survivors are equivalent after reset | 95efb30, P4 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, and with the release bars (R1); SIGNOFF PASS, 29 checks (R2) | fccd14b, R1; fba42fb, R2 |
| Partition die area | at most 11,291 um2 | 11,291 um2 (130.68 x 86.40 um) | fccd14b, R1 |
| Partition setup slack, SS, routed | at least 0 | +44.0 ps | fccd14b, R1 |
| Partition hold slack, FF, routed | at least 0 | +2.8 ps | fccd14b, R1 |
| Partition clock skew | at most 80 ps | 58.5 ps (P5); 58.4 ps in each copy in flat timing of the top | 06a03e7, P5; fccd14b, R1 |
| Partition clock slew at TT | at most 60 ps | 26.5 ps | 06a03e7, P5 |
| Partition IR drop | at most 1.5% | 0.84% | 06a03e7, P5 |
| Partition DRC, router violations | 0 | 0, 0 | fccd14b, R1 |
| Partition utilization, routed | 53% | 53.39% (core 124.20 x 82.08 um) | fccd14b, R1 |
| Partition clock layers above the leaf level | M5 and M6 only | 14 entries, 5.061 um on M3 and M4 (open) | fccd14b, R1 |
| Top sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 27 checks pass; slack (hold at FF) and electrical (8 clock pins) are open | fba42fb, R2 |
| Top die area | at most 142,000 um2 | 141,995 um2 (639.792 x 221.94 um) | fccd14b, R1 |
| Top setup slack at SS, routed | at least 0 | +12.3 ps (R1: +15.9 ps, T5: -158.1 ps) | fba42fb, R2 |
| Top hold slack at FF, routed | at least 0 | -12.0 ps, 14 endpoints; met at SS and TT (R1: -16.6 ps, 191; T5: -165.9 ps, 2,210) (open) | fba42fb, R2 |
| Top signal slew | at most 320 ps | 8 pins over, the clock-gate drivers on the north tree's root net, 352.1 ps at SS, 362.3 ps at FF; no other pin (R1: 70 pins at SS, 452.7 ps) (open) | fba42fb, R2 |
| Top static IR drop | at most 1.5% a rail | 1.39% on VDD, 1.48% on VSS | fba42fb, R2 |
| Top clock port skew, clk_core | at most 45.5 ps | 33.4 ps at SS (R1: 22.8 ps, T5: 71.0 ps) | fba42fb, R2 |
| Top clock port skew, clk_ahb | at most 125 ps | 113.0 ps at SS (R1: 112.8 ps, T5: 132.3 ps) | fba42fb, R2 |
| Top clock slew at TT | at most 60 ps | 45.0 ps (R1: 44.8 ps, T5: 88.0 ps) | fba42fb, R2 |
| Top router violations | 0 | 0 after the route (R1) and after the ECO stage's reroute (R2) (T5: 391) | fccd14b, R1; fba42fb, R2 |
| Top DRC | no class beyond a stock block's | 0 judged markers, on 295 of 1,472 windows that the deck samples (T5: 103) | fccd14b, R1; fba42fb, R2 |
| Top LVS | clean | 0 shorts, 0 opens (T5: 28 shorts) | fccd14b, R1; fba42fb, R2 |
| Hierarchy skew, flat timing | at most 100 ps | 96.5 ps at SS, 69.3 ps at FF (R1: 94.6 ps, T5: 147.6 ps) | fba42fb, R2 |
| Flat timing of the hierarchy | setup and hold met | setup met, hold met at SS in func, -32.8 ps at FF in func, -48.5 ps at SS in shift (open) | fba42fb, R2 |
| Top clock layers above the leaf level | M6 and M7 only | 1,960.2 um off M6 and M7 on 158 nets (R1: 1,938.7 um) (open) | fba42fb, R2 |
| Crossing nets on M7 over the partitions | every crossing | 238 of 375 (R1: 236, T5: 59) (open) | fba42fb, R2 |
| Free M7 tracks, PLL keep-out, channels, SLVT, padding | zero exceptions | all met | fba42fb, R2 |
| Scan shift through every chain | every flop | 17,650 of 17,650 flops | fba42fb, R2 |
| Top global-route overflow | 0 | 0 | fccd14b, R1 |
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

## What is closed and what is open

Closed: the specification and interface, the reference model and its vectors,
the full RTL of both levels, the SymbiYosys proofs of the QPP address
generators and of the interleaver's address logic for every accepted ROWS, the
testbench with its throughput figure, coverage and mutants at both levels,
the partition's full sign-off at its freeze outline, and at the top: the
freeze outline, the project's own clock structure with port skew and clock
slew within their bars, the power grid and bumps (IR drop 1.39% and 1.48%),
setup at every corner, a detailed route, DRC and LVS with no violation, a
hierarchy skew of 96.5 ps in flat timing, an ECO stage in the chain that
repairs signal slew and hold on the routed top (run R2), and the hand-off views with the
integration notes in `doc/integration.rst`.

Open, each with its figure in `signoff/pending`: at the top, hold at FF
(-12.0 ps on 14 endpoints, a scan path from the status block's snapshot
registers into FIFO 0) and the slew of 8 clock-gate drivers on the north
tree's root net, whose fix belongs in the tree stage (design review, row
I22); flat timing's hold (-32.8 ps at FF in func, -48.5 ps at SS in shift);
the clock layers above the leaf level at both levels; 137 of 375 crossing
nets not on M7 over their partition; the top's Liberty views on hold at its
outputs; the ECO stage's second round, which moved the tree's timing; and
the serializer pin file, which its generator no longer writes. The scripts
that both levels share have not been moved into `flow/common`. The causes
are in `runs/r1.rst`, `runs/r2.rst`, `runs/t6.rst` and Leedsichthys-ILV
design review, rows I14 to I22.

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
| `make ilv_top-eco` | the ECO stage on the routed top: slew, branch-delay and hold repair on extracted wires and the reroute of what it touched, into the database that the final stages read |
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
