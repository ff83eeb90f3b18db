#!/usr/bin/env python3
# ============================================================================
# view_derate.py  Per-port OCV adders in a Liberty timing view
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("library", type=Path)
parser.add_argument("ports", type=Path)
parser.add_argument("sdc", type=Path)
arguments = parser.parse_args()


def fail(message):
    print(f"view_derate: FAIL {message}")
    sys.exit(1)


def words(line):
    return line.replace("{", " ").replace("}", " ").split()


# ----------------------------------------------------------------------------
# Port timing of the flat block
# ----------------------------------------------------------------------------

lines = arguments.ports.read_text().splitlines()
if not lines:
    fail(f"{arguments.ports} is empty")
header = dict(zip(*[iter(words(lines[0]))] * 2))
corner = header.get("corner")
check = header.get("check")
if check not in ("setup", "hold"):
    fail(f"{arguments.ports} names no setup or hold check")

input_slacks = {}
output_arrivals = {}
for line in lines[1:]:
    fields = words(line)
    if fields[0] == "input" and len(fields) == 5:
        input_slacks[fields[1]] = (fields[2], fields[3], fields[4])
    elif fields[0] == "output" and len(fields) == 3:
        output_arrivals[fields[1]] = fields[2]
    else:
        fail(f"unparsed line in {arguments.ports}: {line}")

loads = {}
load_pattern = re.compile(r"^set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]$")
for line in arguments.sdc.read_text().splitlines():
    match = load_pattern.match(line)
    if match:
        loads[match.group(2)] = float(match.group(1))

# ----------------------------------------------------------------------------
# Tables by pin
# ----------------------------------------------------------------------------

text = arguments.library.read_text().splitlines(keepends=True)
pin_pattern = re.compile(r'^\s*pin\("([^"]+)"\)')
type_pattern = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
table_pattern = re.compile(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(")
index_pattern = re.compile(r'^\s*index_1\("([^"]+)"\)')
values_pattern = re.compile(r'^(\s*values\(")([^"]+)("\);\s*)$')

# Line numbers of every constraint or delay table, by pin and timing type
tables = {}
pin = None
timing_type = None
table = None
index = None
for number, line in enumerate(text):
    if match := pin_pattern.match(line):
        pin = match.group(1)
        timing_type = None
    elif match := type_pattern.match(line):
        timing_type = match.group(1)
    elif match := table_pattern.match(line):
        table = match.group(1)
        index = None
    elif match := index_pattern.match(line):
        index = [float(value) for value in match.group(1).split(",")]
    elif line.lstrip().startswith("values("):
        if not values_pattern.match(line):
            fail(f"unparsed values at line {number + 1} of {arguments.library}")
        if pin is None or timing_type is None or table is None:
            fail(f"table outside a pin timing group at line {number + 1} of {arguments.library}")
        tables.setdefault((pin, timing_type), []).append((number, table, index))
        table = None


def table_values(number):
    return [float(value) for value in values_pattern.match(text[number]).group(2).split(",")]


def interpolate(index, values, load):
    if index is None or len(index) != len(values) or len(index) < 2:
        fail("a clock-to-output table has no load index")
    position = 0
    while position < len(index) - 2 and load > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)


# ----------------------------------------------------------------------------
# Adders
# ----------------------------------------------------------------------------

adders = {}
check_type = f"{check}_rising"
for (pin, timing_type), found in tables.items():
    if timing_type != check_type:
        continue
    derated, nominal, shift = input_slacks.get(pin, ("-", "-", "-"))
    if "-" in (derated, nominal, shift):
        fail(f"{pin} has a {check} arc in the view but no flat {check} slack")
    adders[(pin, timing_type)] = float(nominal) - float(derated) - float(shift)

if corner == "FF":
    for (pin, timing_type), found in tables.items():
        if timing_type not in ("rising_edge", "falling_edge"):
            continue
        arrival = output_arrivals.get(pin, "-")
        if arrival == "-":
            fail(f"{pin} has a clock-to-output arc in the view but no flat early arrival")
        if pin not in loads:
            fail(f"{pin} has no load in {arguments.sdc}")
        delays = [interpolate(index, table_values(number), loads[pin])
                  for number, table, index in found if table in ("cell_rise", "cell_fall")]
        if not delays:
            fail(f"{pin} has no cell_rise or cell_fall table")
        adders[(pin, timing_type)] = float(arrival) - min(delays)

for (pin, timing_type), adder in adders.items():
    for number, table, index in tables[(pin, timing_type)]:
        if table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            match = values_pattern.match(text[number])
            values = ",".join(f"{value + adder:.5f}" for value in table_values(number))
            text[number] = match.group(1) + values + match.group(3)

arguments.library.write_text("".join(text))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

groups = {}
for (pin, timing_type), adder in adders.items():
    name = re.sub(r"\[\d+\]$", "", pin)
    groups.setdefault((name, timing_type), []).append(adder)

print(f"view_derate: {corner} adders written to {arguments.library} (ps)")
print(f"  {'ports':<15} {'arc':<14} {'count':>5} {'least':>8} {'most':>8}")
for (name, timing_type), values in sorted(groups.items()):
    print(f"  {name:<15} {timing_type:<14} {len(values):>5} {min(values):>8.1f} {max(values):>8.1f}")
