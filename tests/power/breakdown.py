#!/usr/bin/env python3
# ============================================================================
# breakdown.py  Power sums by unit, component, threshold and function
# ============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("corners", nargs="+")
parser.add_argument("--windows", nargs="+", default=["full", "idle"])
arguments = parser.parse_args()

unit_order = ["track", "muon", "seeding", "operands", "lanes", "reduction", "ring", "control", "other", "spare",
              "clock_tree", "hold", "repair", "port_buffer", "physical"]
function_order = ["clock_buffer_gate", "flop", "hold_buffer", "repair_port_buffer", "logic", "physical"]
threshold_order = ["RVT", "LVT", "SLVT", "none", "physical"]
groups = ["Sequential", "Combinational", "Clock", "Macro"]
columns = ["internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"breakdown: {message}")
    print("POWER BREAKDOWN FAIL")
    sys.exit(1)


def report_groups(path):
    found = {}
    try:
        with open(path) as report:
            for line in report:
                match = re.match(r"^(Sequential|Combinational|Clock|Macro)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if match:
                    found[match.group(1)] = [float(value) for value in match.groups()[1:]]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for group in groups:
        if group not in found:
            fail(f"no {group} line in {path}")
    return found


def read_instances(path):
    try:
        with open(path) as table:
            lines = [line for line in table if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = list(csv.DictReader(lines))
    if not rows:
        fail(f"no instances in {path}")
    for row in rows:
        for column in columns:
            row[column] = float(row[column])
    return rows


# ----------------------------------------------------------------------------
# Sums of each window and corner
# ----------------------------------------------------------------------------

# Sums are keyed by (table, key) and hold the cell count and the four columns
runs = []
worst = (0.0, "")
for corner in arguments.corners:
    suffix = corner.lower()
    for window in arguments.windows:
        rows = read_instances(f"{arguments.folder}/instances_{window}_{suffix}.csv")
        reported = report_groups(f"{arguments.folder}/{window}_{suffix}.power.rpt")
        sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

        def add(table, key, row):
            entry = sums[(table, key)]
            entry[0] += 1
            for index, column in enumerate(columns):
                entry[index + 1] += row[column]

        for row in rows:
            add("group", row["group"], row)
            if row["group"] == "Macro":
                continue
            add("unit", row["unit"], row)
            add("module", row["module"], row)
            add("threshold", row["threshold"], row)
            add("function", row["function"], row)
            add("total", "standard_cells", row)

        # The instance sums must give report_power's own group lines, or the
        # grouping above is not the one that the ratio uses. The combinational
        # leakage of the instances came out 0.01% below the report's on the
        # final database, so the bound is 0.1%.
        for group in groups:
            summed = sums[("group", group)][1:]
            for column, value, expected in zip(columns, summed, reported[group]):
                deviation = abs(value - expected) / max(abs(expected), 1e-12)
                worst = max(worst, (deviation, f"{window} {corner} {group} {column}"))
                if abs(value - expected) > max(1e-9, 1e-3 * abs(expected)):
                    fail(f"{window} {corner}: {group} {column} sums to {value:.6e} W, report_power gives {expected:.6e} W")
        runs.append((f"{window} {corner}", window, corner, sums))

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def milliwatts(sums, table, key, index):
    entry = sums.get((table, key))
    return 1e3 * entry[index] if entry else 0.0


def print_table(title, table, keys, index, share=False):
    print()
    print(title)
    header = f"{'':22s}" + "".join(f"{label:>12s}" for label, *_ in runs)
    print(header)
    for key in keys:
        if all((table, key) not in sums for _, _, _, sums in runs):
            continue
        line = f"{key:22s}"
        for _, _, _, sums in runs:
            value = milliwatts(sums, table, key, index)
            if share:
                whole = milliwatts(sums, "total", "standard_cells", index)
                line += f"{value:7.3f}{100 * value / whole:4.0f}%" if whole else f"{value:12.3f}"
            else:
                line += f"{value:12.4f}"
        print(line)
    line = f"{'standard cells':22s}"
    for _, _, _, sums in runs:
        line += f"{milliwatts(sums, 'total', 'standard_cells', index):12.4f}"
    print(line)


modules = sorted({key for _, _, _, sums in runs for table, key in sums if table == "module"})
print_table("Total power by unit (mW)", "unit", unit_order, 4, share=True)
print_table("Total power by module (mW)", "module", modules, 4)

print()
print("Power by component (mW)")
print(f"{'':22s}" + "".join(f"{label:>12s}" for label, *_ in runs))
components = [
    ("clock network", [("Clock", 0), ("Clock", 1)]),
    ("sequential internal", [("Sequential", 0)]),
    ("sequential switching", [("Sequential", 1)]),
    ("combin. internal", [("Combinational", 0)]),
    ("combin. switching", [("Combinational", 1)]),
    ("leakage", [("Clock", 2), ("Sequential", 2), ("Combinational", 2)]),
]
for name, parts in components:
    line = f"{name:22s}"
    for _, _, _, sums in runs:
        line += f"{sum(milliwatts(sums, 'group', group, 1 + column) for group, column in parts):12.4f}"
    print(line)

print_table("Leakage by threshold class (mW)", "threshold", threshold_order, 3, share=True)
print_table("Leakage by cell function (mW)", "function", function_order, 3, share=True)

print()
print("Cells by threshold class and function")
for table, keys in (("threshold", threshold_order), ("function", function_order)):
    for key in keys:
        counts = [sums[(table, key)][0] if (table, key) in sums else 0 for _, _, _, sums in runs]
        if any(counts):
            print(f"{key:22s}{counts[0]:12d}")

# ----------------------------------------------------------------------------
# Summary file
# ----------------------------------------------------------------------------

with open(f"{arguments.folder}/breakdown.csv", "w", newline="") as output:
    output.write("# generated by tests/power/breakdown.py\n")
    writer = csv.writer(output)
    writer.writerow(["table", "key", "window", "corner", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
    for _, window, corner, sums in runs:
        for (table, key), entry in sorted(sums.items()):
            writer.writerow([table, key, window, corner, entry[0]] + [f"{1e3 * value:.6f}" for value in entry[1:]])
print()
print(f"breakdown: instance sums within {100 * worst[0]:.4f}% of report_power's groups (largest: {worst[1]})")
print(f"breakdown: sums in {arguments.folder}/breakdown.csv")
