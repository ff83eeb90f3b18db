#!/usr/bin/env python3
# ============================================================================
# add_delays.py  Route delays inserted into the generic netlist
# ============================================================================

import argparse
import re
import sys

GATE_DELAY = 0.020

CELL = re.compile(r"^  (\\\$_\w+_)\s+(\\\S+ |\S+)\s*(?:/\*.*?\*/)?\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(text):
    print(f"add_delays: {text}", file=sys.stderr)
    sys.exit(1)


def plain(net):
    return net.replace("\\", "").replace(" ", "")


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in CELL.finditer(text):
            kind, name = match.group(1), match.group(2).strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            if name in self.cells:
                fail(f"cell {name} appears twice")
            self.cells[name] = {"kind": kind, "pins": pins, "span": match.span(3)}
            for pin, net in pins.items():
                if pin in ("Y", "Q"):
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            fail("no generic cells found")
        self.rewired = {}
        self.delayed = {}

    def is_flop(self, name):
        return self.cells[name]["kind"].startswith("\\$_DFF")

    # A register is named by the net on its Q pin. Alternatives are separated
    # by "|" so that one name list serves the RTL before and after a rename,
    # but exactly one flop must match over all of them.
    def flop(self, register):
        found = [name for name, cell in self.cells.items()
                 if self.is_flop(name) and plain(cell["pins"]["Q"]) in register.split("|")]
        if len(found) != 1:
            fail(f"register {register} matches {len(found)} flops, expected exactly one")
        return found[0]

    def net(self, name):
        found = [net for net in self.driver if plain(net) == name]
        if len(found) != 1:
            fail(f"net {name} has {len(found)} drivers, expected exactly one")
        return found[0]

    def delay(self, cell, pin, amount):
        source = self.cells[cell]["pins"][pin]
        key = (cell, pin)
        if key in self.rewired:
            fail(f"pin {cell}.{pin} delayed twice")
        wire = f"delay_{len(self.rewired)}_"
        self.rewired[key] = (source, wire)
        self.delayed[wire] = (source, amount)
        print(f"  {cell}.{pin}  {plain(source)}  +{amount * 1000:.0f} ps")

    # Gates whose output reaches nothing but the D pins of the given flops
    # form the private logic of that register group
    def private_cone(self, flops):
        targets = {(flop, "D") for flop in flops}
        accepted = set()
        candidates = {self.driver.get(self.cells[flop]["pins"]["D"]) for flop in flops}
        changed = True
        while changed:
            changed = False
            for cell in sorted(c for c in candidates - accepted if c and not self.is_flop(c)):
                output = self.cells[cell]["pins"]["Y"]
                if all(load in targets or load[0] in accepted for load in self.loads.get(output, [])):
                    accepted.add(cell)
                    candidates |= {self.driver.get(n) for p, n in self.cells[cell]["pins"].items() if p != "Y"}
                    changed = True
        return accepted

    # Longest unit-delay arrival after the launching edge, with the added
    # delays. Flop outputs, ports and macro outputs start at zero.
    def arrival(self, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.delayed:
                inputs = [self.delayed[current][0]]
            else:
                cell = self.driver.get(current)
                if cell is None or self.is_flop(cell):
                    memo[current] = 0.0
                    stack.pop()
                    continue
                inputs = [self.rewired.get((cell, p), (n, n))[1]
                          for p, n in self.cells[cell]["pins"].items() if p != "Y"]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            if current in self.delayed:
                memo[current] = memo[inputs[0]] + self.delayed[current][1]
            else:
                memo[current] = max(memo[n] for n in inputs) + GATE_DELAY
            stack.pop()
        return memo[net]

    def write(self, path, command):
        edits = {}
        for (cell, pin), (source, wire) in self.rewired.items():
            edits.setdefault(cell, []).append((pin, source, wire))
        pieces = []
        position = 0
        for cell in sorted(edits, key=lambda c: self.cells[c]["span"][0]):
            start, end = self.cells[cell]["span"]
            body = self.text[start:end]
            for pin, source, wire in edits[cell]:
                old = f".{pin}({source})"
                if body.count(old) != 1:
                    fail(f"pin {cell}.{pin} not found exactly once in its cell")
                body = body.replace(old, f".{pin}({wire})")
            pieces.append(self.text[position:start])
            pieces.append(body)
            position = end
        pieces.append(self.text[position:])
        text = "".join(pieces)

        # Wires are declared after the module header, ahead of every use
        if text.count("\nmodule ") != 1 or text.count("\nendmodule") != 1:
            fail("netlist does not hold exactly one module")
        head = text.index(");\n", text.index("\nmodule ")) + 3
        wires = "".join(f"  wire {wire};\n" for wire in self.delayed)
        assigns = "".join(f"  assign #{amount:.3f} {wire} = {source};\n"
                          for wire, (source, amount) in self.delayed.items())
        tail = text.rindex("endmodule")
        text = text[:head] + wires + text[head:tail] + assigns + text[tail:]
        with open(path, "w") as handle:
            handle.write(f"// Generated by tests/reset_groups/add_delays.py: {command}\n")
            handle.write(text)


# ============================================================================
# Main
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("netlist_in")
parser.add_argument("netlist_out")
parser.add_argument("--limit", type=float, required=True,
                    help="latest allowed arrival at a delayed register, ns")
parser.add_argument("--reset-gates", nargs="+", action="append", default=[],
                    metavar=("RESET DELAY", "REGISTER"),
                    help="delay the reset into the private logic of the registers")
parser.add_argument("--d-input", nargs="+", action="append", default=[],
                    metavar=("DELAY", "REGISTER"),
                    help="delay the D pin of each register")
options = parser.parse_args()

with open(options.netlist_in) as handle:
    netlist = Netlist(handle.read())

checked = []

for spec in options.reset_gates:
    if len(spec) < 3:
        fail("--reset-gates needs a reset net, a delay and registers")
    reset = netlist.net(spec[0])
    amount = float(spec[1])
    flops = [netlist.flop(register) for register in spec[2:]]
    checked += flops

    # The reset reaches a gate directly or through inverters and buffers
    copies = {reset}
    grown = True
    while grown:
        grown = False
        for net in list(copies):
            for cell, pin in netlist.loads.get(net, []):
                if netlist.cells[cell]["kind"] in ("\\$_NOT_", "\\$_BUF_"):
                    output = netlist.cells[cell]["pins"]["Y"]
                    if output not in copies:
                        copies.add(output)
                        grown = True

    print(f"reset {plain(reset)} into the private logic of {len(flops)} registers")
    found = 0
    for cell in sorted(netlist.private_cone(flops)):
        for pin, net in netlist.cells[cell]["pins"].items():
            if pin != "Y" and net in copies:
                netlist.delay(cell, pin, amount)
                found += 1
    if found == 0:
        fail(f"no reset pin of {plain(reset)} in the private logic of {' '.join(spec[2:])}")

for spec in options.d_input:
    if len(spec) < 2:
        fail("--d-input needs a delay and registers")
    amount = float(spec[0])
    print("D inputs")
    for register in spec[1:]:
        flop = netlist.flop(register)
        checked.append(flop)
        netlist.delay(flop, "D", amount)

if not netlist.rewired:
    fail("no delay requested")

# Every delayed register must still meet its setup limit
memo = {}
worst = 0.0
for flop in sorted(set(checked)):
    source = netlist.cells[flop]["pins"]["D"]
    net = netlist.rewired.get((flop, "D"), (source, source))[1]
    worst = max(worst, netlist.arrival(net, memo))
print(f"longest arrival at a delayed register {worst * 1000:.0f} ps, limit {options.limit * 1000:.0f} ps")
if worst >= options.limit:
    fail("a delayed register misses its setup limit")

netlist.write(options.netlist_out, " ".join(sys.argv[1:]))
