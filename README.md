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

![ilv_top after the ECO stage (run R3): eight partitions in two rows, the north strip with the ingress, FIFOs and AHB-Lite block, the south strip with the egress registers, clock pockets in the row channel, PLL keep-out at the south-east corner](runs/ilv_top_routed.png)

The design is **not signed off**. Run R3 (`runs/r3.rst`) built both levels
from a clean checkout of commit 70dceda with `make signoff`. The partition
`ilv_channel` passes the sign-off command (`SIGNOFF PASS`). The top
`ilv_top` misses by one endpoint: hold at FF is -2.4 ps at `scan_in[0]` into
partition 0's scan input, in both modes, while setup is met at every corner
(+37.3 ps at SS), no pin is over its slew limit, and routing, DRC, LVS,
clocks and IR drop pass. Its run ends `SIGNOFF FAIL`, with slack open and
two rows failing because the run made them stale: the pending row for the
slew of the north tree's root net, which no longer fails and is removed,
and the recorded setup figure, which `--record` has since written anew.
Flat timing across the hierarchy reads a skew of 116.0 ps at SS against
100 ps. Every miss is listed in `signoff/pending` with its figure and cause.
Release 1.0 (commit fccd14b, run R1) is described below.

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
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 70dceda, R3 |
| Partition die area | at most 11,291 um2 | 11,291 um2 (130.68 x 86.40 um) | 70dceda, R3 |
| Partition setup slack, SS, routed | at least 0 | +44.0 ps | 70dceda, R3 |
| Partition hold slack, FF, routed | at least 0 | +2.8 ps | 70dceda, R3 |
| Partition clock skew | at most 80 ps | 58.6 ps in each copy in flat timing of the top at SS (58.5 ps alone, P5) | 6c4486d on R3's databases |
| Partition clock slew at TT | at most 60 ps | 26.5 ps | 70dceda, R3 |
| Partition IR drop | at most 1.5% | 0.72% on VDD, 0.84% on VSS | 70dceda, R3 |
| Partition DRC, router violations | 0 | 0, 0 | 70dceda, R3 |
| Partition utilization, routed | 53% | 53.39% (core 124.20 x 82.08 um) | 70dceda, R3 |
| Partition clock layers above the leaf level | M5 and M6 only | 14 entries, 5.061 um on M3 and M4 (open) | 70dceda, R3 |
| Top sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL, 27 checks pass; slack open (one hold endpoint at FF); electrical and record failed on a stale pending row and a stale recorded figure | 70dceda, R3 |
| Top die area | at most 142,000 um2 | 141,995 um2 (639.792 x 221.94 um) | 70dceda, R3 |
| Top setup slack at SS, routed | at least 0 | +37.3 ps (R2: +12.3 ps, T5: -158.1 ps) | 70dceda, R3 |
| Top hold slack at FF, routed | at least 0 | -2.4 ps on 1 endpoint, `scan_in[0]` to `u_channel_0/scan_in[0]`; met at SS (+6.2 ps) and TT (+8.0 ps) (R2: -12.0 ps, 14; T5: -165.9 ps, 2,210) (open) | 70dceda, R3 |
| Top signal slew | at most 320 ps | 0 pins over, worst 310.5 ps at SS (R2: 8 clock pins, 352.1 ps) | 70dceda, R3 |
| Top static IR drop | at most 1.5% a rail | 1.39% on VDD, 1.48% on VSS | 70dceda, R3 |
| Top clock port skew, clk_core | at most 45.5 ps | 21.2 ps at SS (R2: 33.4 ps, T5: 71.0 ps) | 70dceda, R3 |
| Top clock port skew, clk_ahb | at most 125 ps | 117.3 ps at SS (R2: 113.0 ps, T5: 132.3 ps) | 70dceda, R3 |
| Top clock slew at TT | at most 60 ps | 57.1 ps (R2: 45.0 ps, T5: 88.0 ps) | 70dceda, R3 |
| Top router violations | 0 | 0 after the route and after the ECO stage's reroute (T5: 391) | 70dceda, R3 |
| Top DRC | no class beyond a stock block's | 0 judged markers, on 295 of 1,472 windows that the deck samples (T5: 103) | 70dceda, R3 |
| Top LVS | clean | 0 shorts, 0 opens (T5: 28 shorts) | 70dceda, R3 |
| Hierarchy skew, flat timing | at most 100 ps | 116.0 ps at SS, 84.5 ps at FF, every crossing net joined (R2 read the same way: 108.8 ps) (open) | 6c4486d on R3's databases |
| Flat timing of the hierarchy | setup and hold met | setup met (+13.0 ps at SS), hold met at SS, -3.7 ps at FF on 1 endpoint, the path of the top's hold miss (open) | 6c4486d on R3's databases |
| Top clock layers above the leaf level | M6 and M7 only | 3,084.2 um off M6 and M7 on 189 nets (R2: 1,960.2 um) (open) | 70dceda, R3 |
| Crossing nets on M7 over the partitions | every crossing | 240 of 375 (R2: 238, T5: 59) (open) | 70dceda, R3 |
| Free M7 tracks, PLL keep-out, channels, SLVT, padding | zero exceptions | all met | 70dceda, R3 |
| Scan shift through every chain | every flop | 17,650 of 17,650 flops | 70dceda, R3 |
| Top global-route overflow | 0 | 0 | 70dceda, R3 |
| Hand-off views and their checks | every view, checks pass | 29 of 29 views; LEF, serializer order and the top's views against flat timing (within 7.6 ps) pass | f5d3eb8 on R3's databases |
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
the partition's full sign-off at its freeze outline, and at the top: the
freeze outline, the project's own clock structure with the gate feeds of the
north tree (no pin over its slew limit, port skew and clock slew within their
bars), the power grid and bumps (IR drop 1.39% and 1.48%), setup at every
corner, a detailed route, DRC and LVS with no violation, an ECO stage in the
chain that repaired every slew and hold miss that its own timing saw (run
R3), the hand-off views with their checks passing and the integration notes
in `doc/integration.rst`. The scripts that both levels use are in
`flow/common`, and the move was shown to leave both flows' databases byte for
byte unchanged.

Open, each with its figure in `signoff/pending`: at the top, hold at FF on
one endpoint (-2.4 ps, `scan_in[0]` into partition 0's scan input), which
the ECO stage's own three-corner timing did not see; the hierarchy skew in
flat timing (116.0 ps at SS, the top's registers after routing about 56 ps
earlier on average than the partitions'); the clock layers above the leaf
level at both levels; and 135 of 375 crossing nets not on M7 over their
partition. The causes are in `runs/r3.rst`, `runs/r2.rst`, `runs/t6.rst`
and Leedsichthys-ILV design review, rows I14 to I25.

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
