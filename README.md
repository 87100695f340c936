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

![ilv_top after global routing: eight partitions, north and south strips, PLL keep-out at the south-east corner](runs/ilv_top_global_route.png)

The design is **not signed off**. The partition `ilv_channel` passes the
sign-off command (`SIGNOFF PASS`, run P4), but two of the project's own
targets are still missed on it. The top has been taken through its clock
tree and global routing with no overflow (run T3); it misses timing there,
and its detailed routing had not converged when this pass ended, so the top
has no routed database, GDS or sign-off run yet. The open items are listed
below and in `signoff/pending`.

## Targets and results

Each figure names the commit it was made from and its run in `runs/`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput per channel | at least 22.0 Gslot/s | 22.002 Gslot/s (lowest channel) | bc335bc, F4 |
| Testbench on RTL | every run passes | 12 of 12 runs | bc335bc, F4 |
| Line and branch coverage, top | 90% | 100% and 99.6% | bc335bc, F4 |
| Line and branch coverage, partition | 90% | 100% and 100% | 95efb30, P4 |
| Mutants caught, top | | 29 of 30, 19 of 20 in control | bc335bc, F4 |
| Mutants caught, partition | | 27 of 30, 19 of 20 in control; the survivors are equivalent after reset | 95efb30, P4 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 95efb30, P4 |
| Partition setup slack, SS, routed | at least 0 | +12.2 ps | 95efb30, P4 |
| Partition hold slack, FF, routed | at least 0 | +7.4 ps | 95efb30, P4 |
| Partition clock skew | at most 80 ps | 52.4 ps | 95efb30, P4 |
| Partition clock slew at TT | at most 60 ps | 29.5 ps | 95efb30, P4 |
| Partition IR drop | at most 1.5% | 0.71% | 95efb30, P4 |
| Partition DRC, router violations | 0 | 0, 0 | 95efb30, P4 |
| Partition utilization, routed | 53% | 51.2% (open) | 95efb30, P4 |
| Partition clock layers above the leaf level | M5 and M6 only | 11 entries, 8.9 um on M4 (open) | 95efb30, P4 |
| Partition cells | about 21,000 planned | 7,944 at synthesis | 95efb30, P4 |
| Top placed setup slack, SS | within about 5% of the period | +6.2 ps after placement repair | 88ed89a, T2 |
| Top setup and hold slack at global route | at least 0 | -194.2 ps and -103.7 ps (open) | e455b75, T3 |
| Top outline | about 3:1 | 639.792 x 226.26 um, 2.83:1 | e455b75, T3 |
| Top global-route overflow | 0 | 0 | e455b75, T3 |
| SLVT share | at most 35% | 0% (LVT and RVT only) | 95efb30, P4 |
| Latency L | at most 14 cycles | 13 cycles by construction | specification, section 3 |
| Top clock insertion | | about 1,160 ps at SS (open, see T3) | e455b75, T3 |
| Hierarchy skew | at most 100 ps | not measured: the top has no routed database (open) | |
| Top IR drop | at most 1.5% | not measured (open) | |

The partition was planned at about 21,000 cells, but the full RTL at 128 rows
synthesizes to 7,944. The row-pointer store keeps a per-row offset rather than
a full pointer, and no function was left out. The specification carries the
measured size. ROWS stays at 128, the accepted value nearest the plan.

Figures that rest on the SRAM macros are estimates, because the macros have
only a typical Liberty view, which carries a 10% derate.

## RTL freeze (proposed)

The RTL of commit 88ed89a is proposed for freeze, with ROWS = 128. From then on
an RTL change needs a reason from a report, a review or a failing test. The
outlines that the routed utilization of 53% gives are derived in the
specification, section 10: the partition's die 130.68 x 86.40 um
(11,291 um2, core 126.36 x 82.08 um), and the top's die 639.792 x 221.94 um
(141,995 um2, 2.88:1). Neither outline has been run yet.

## What is closed and what is open

Closed: the specification and interface, the reference model and its vectors,
the full RTL of both levels, the SymbiYosys proofs of the QPP address
generators and of the interleaver's address logic for every accepted ROWS, the
testbench with its throughput figure, coverage and mutants at both levels,
the partition's full sign-off (`SIGNOFF PASS`), the top's placement within
the period, the top's global route with no overflow, and the scan shift
through all 16 top chains (17,650 flops) on the global-routed top. The
project's other checks are written and each was seen to fail on a bad input:
the routed yield rules (run on the partition), flat timing with hierarchy
skew and the partitions' power in the top's analysis (both waiting for the
routed top), and the four-state reset check (in CI).

Open: the partition's routed utilization (51.2% against 53%) and 8.9 um of
clock wire on M4 above the leaf level; at the top, the clock tree (about
1.2 ns of insertion, which opens the hold misses), the reset path to the
south-row partitions, hold repair after global routing, detailed routing,
GDS, the sign-off run, flat timing and the routed yield checks (see
`runs/t3.rst` and `signoff/pending`). The proposed freeze outlines have not
been run.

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
| `make all` | both levels to GDS |
| `make signoff` | both levels to GDS, the full sign-off of both, and the project's checks: `check-routed-channel`, `check-routed-top`, `check-partition-power`, `flat-timing`, `xcheck`, `scan-sim-top` |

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
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs, their records and layout pictures |
