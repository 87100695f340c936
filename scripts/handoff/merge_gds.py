# ==========================================================================
# merge_gds.py  Top GDS with the partition's own layout merged in
# ==========================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--partition-name", default="ilv_channel")
parser.add_argument("--copies", type=int, default=8)
parser.add_argument("--empty-allowed", nargs="*", default=[])
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def cell_summary(layout, name):
    index = layout.cell_by_name(name) if layout.has_cell(name) else None
    if index is None:
        return None
    cell = layout.cell(index)
    return cell.bbox(), cell.child_instances(), cell.is_empty()


# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------

# Partition layout
partition = db.Layout()
partition.read(arguments.partition)
partition_tops = [cell.name for cell in partition.top_cells()]
if partition_tops != [arguments.partition_name]:
    fail(f"{arguments.partition} has top cells {partition_tops}, not {arguments.partition_name}")
partition_cell = cell_summary(partition, arguments.partition_name)

# Top layout from the flow
layout = db.Layout()
layout.read(arguments.top)
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    fail(f"{arguments.top} has top cells {tops}")
top_name = tops[0]
before = cell_summary(layout, arguments.partition_name)
if before is None:
    print(f"gds: {arguments.top} has no {arguments.partition_name} cell")
elif before[2]:
    print(f"gds: {arguments.top} holds an empty {arguments.partition_name} cell")
else:
    print(f"gds: {arguments.top} already holds {arguments.partition_name} with "
          f"{before[1]} instances; the partition's own GDS has {partition_cell[1]}")

# Partition outline in the top
if before is not None and not before[2] and partition_cell is not None:
    if before[0] != partition_cell[0]:
        scale = layout.dbu
        fail(f"the top holds {arguments.partition_name} as {before[0].width() * scale:.3f} x "
             f"{before[0].height() * scale:.3f} um, the partition's GDS is "
             f"{partition_cell[0].width() * partition.dbu:.3f} x {partition_cell[0].height() * partition.dbu:.3f} um")

# The partition's cells replace those of the same name, so the result holds
# the partition's GDS whatever the top's merge left.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(arguments.partition, options)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"after the merge the top cells are {tops}")

merged = cell_summary(layout, arguments.partition_name)
if merged is None or merged[2]:
    fail(f"{arguments.partition_name} is missing or empty after the merge")
elif merged[0] != partition_cell[0] or merged[1] != partition_cell[1]:
    fail(f"{arguments.partition_name} differs from the partition's GDS after the merge")

top_cell = layout.cell(layout.cell_by_name(top_name))
placed = sum(1 for instance in top_cell.each_inst()
             if instance.cell.name == arguments.partition_name)
if placed != arguments.copies:
    fail(f"{top_name} places {placed} copies of {arguments.partition_name}, not {arguments.copies}")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for name in empty:
    if name not in arguments.empty_allowed:
        fail(f"cell {name} has no layout")
print(f"gds: cells without layout: {' '.join(empty) if empty else 'none'}")

dbu = layout.dbu
box = top_cell.bbox()
print(f"gds: {top_name} {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um, "
      f"{sum(1 for _ in layout.each_cell())} cells, {placed} copies of {arguments.partition_name}")

# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

if failures:
    print("GDS FAIL")
    sys.exit(1)

import os
os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
layout.write(arguments.output)
print(f"gds: wrote {arguments.output}")
print("GDS PASS")
