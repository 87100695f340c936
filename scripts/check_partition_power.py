#!/usr/bin/env python3
# ==========================================================================
# check_partition_power.py  Partition power drawn in the top's analysis
# ==========================================================================

import argparse
import csv
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="build/signoff/ilv_top")
parser.add_argument("--partition", default="build/signoff/ilv_channel")
parser.add_argument("--cell", default="ilv_channel")
parser.add_argument("--copies", type=int, default=8)
parser.add_argument("--tolerance", type=float, default=0.01)
args = parser.parse_args()

failures = []

# Partition's own power
try:
    with open(f"{args.partition}/report.json") as stream:
        partition_mw = float(json.load(stream)["figures"]["power_mw"])
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL partition power: {error}")
    print("PARTITION_POWER FAIL")
    sys.exit(1)

# Each copy in the top's instance table
copies = {}
try:
    with open(f"{args.top}/power/instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] == args.cell:
                copies[row["instance"]] = float(row["total_w"]) * 1e3
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL top instance table: {error}")
    print("PARTITION_POWER FAIL")
    sys.exit(1)

if len(copies) != args.copies:
    failures.append(f"{len(copies)} instances of {args.cell} in the top's table, not {args.copies}")
for name, power_mw in sorted(copies.items()):
    within = abs(power_mw - partition_mw) <= args.tolerance * partition_mw
    print(f"{'PASS' if within else 'FAIL'} {name} {power_mw:.3f} mW, partition run {partition_mw:.3f} mW")
    if not within:
        failures.append(f"{name} draws {power_mw:.3f} mW")

# The top's drop analysis read that power
for net in ("VDD", "VSS"):
    try:
        with open(f"{args.top}/ir/{net}.log") as stream:
            if not stream.read().strip():
                failures.append(f"ir/{net}.log is empty")
    except OSError as error:
        failures.append(f"no drop analysis of {net}: {error}")

for failure in failures:
    print(f"FAIL {failure}")
print("PARTITION_POWER FAIL" if failures else "PARTITION_POWER PASS")
sys.exit(1 if failures else 0)
