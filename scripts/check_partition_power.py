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

# Each copy stands in the top's instance table, whose rows give a macro no
# power of its own. The command adds the macros' power to the figure
# macro_power_mw, which must be the copies at the partition run's power.
copies = []
try:
    with open(f"{args.top}/power/instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] == args.cell:
                copies.append(row["instance"])
    with open(f"{args.top}/report.json") as stream:
        macro_mw = float(json.load(stream)["figures"]["macro_power_mw"])
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL top power: {error}")
    print("PARTITION_POWER FAIL")
    sys.exit(1)

# Copies and their power
if len(copies) != args.copies:
    failures.append(f"{len(copies)} instances of {args.cell} in the top's table, not {args.copies}")
expected_mw = args.copies * partition_mw
within = abs(macro_mw - expected_mw) <= args.tolerance * expected_mw
print(f"{'PASS' if within else 'FAIL'} macro power {macro_mw:.3f} mW in the top's analysis, "
      f"{args.copies} x {partition_mw:.3f} mW = {expected_mw:.3f} mW from the partition run")
if not within:
    failures.append(f"the top's macro power is {macro_mw:.3f} mW, not {expected_mw:.3f} mW")

# Drop analysis of both rails
for net in ("VDD", "VSS"):
    try:
        with open(f"{args.top}/ir/{net}.log") as stream:
            if not stream.read().strip():
                failures.append(f"ir/{net}.log is empty")
    except OSError as error:
        failures.append(f"no drop analysis of {net}: {error}")

# Verdict
for failure in failures:
    print(f"FAIL {failure}")
print("PARTITION_POWER FAIL" if failures else "PARTITION_POWER PASS")
sys.exit(1 if failures else 0)
