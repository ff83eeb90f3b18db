#!/usr/bin/env python3
# ============================================================================
# trace_chains.py  Scan chains traced from a gate-level netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 8
CORE_CHAINS = 7
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DIRECTION = re.compile(r"\b(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)


def pin_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            pins = directions.setdefault(match.group(1), {})
            for kind, pin in DIRECTION.findall(match.group(2)):
                pins[pin] = kind
    return directions


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]
        self.inputs = set()
        self.instances = {}
        self.driver = {}
        self.unknown_masters = set()
        position = 0
        while position < len(tokens):
            position = self.statement(tokens, position, directions)

    # One statement from 'position' up to and including its semicolon
    def statement(self, tokens, position, directions):
        first = tokens[position]
        if first in ("module", "endmodule"):
            if first == "endmodule":
                return position + 1
            return tokens.index(";", position) + 1
        if first in ("input", "output", "wire"):
            end = tokens.index(";", position)
            self.declare(first, tokens[position + 1:end])
            return end + 1
        if first == "assign":
            raise SystemExit("trace_chains: assign statements are not expected in a flow netlist")

        master = name_of(first)
        instance = name_of(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise SystemExit(f"trace_chains: cannot read the statement at {first} {tokens[position + 1]}")
        pins = {}
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            expression = []
            position += 3
            while depth > 0 or tokens[position] != ")":
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                expression.append(tokens[position])
                position += 1
            position += 1
            pins[pin] = self.bit_net(expression)
        self.instances[instance] = (master, pins)
        if master not in directions:
            self.unknown_masters.add(master)
        for pin, net in pins.items():
            if net is not None and directions.get(master, {}).get(pin) == "output":
                self.driver[net] = (instance, pin)
        return tokens.index(";", position) + 1

    def declare(self, kind, words):
        width = None
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            width = range(min(high, low), max(high, low) + 1)
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = name_of(word)
            bits = [f"{name}[{bit}]" for bit in width] if width else [name]
            if kind == "input":
                self.inputs.update(bits)

    @staticmethod
    def bit_net(expression):
        if len(expression) == 1:
            word = expression[0]
            return None if "'" in word else name_of(word)
        if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
            return f"{name_of(expression[0])}[{expression[2]}]"
        return None


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


# ----------------------------------------------------------------------------
# Clock port of a flop, through clock gates, buffers and inverters
# ----------------------------------------------------------------------------

def clock_port(netlist, net):
    seen = set()
    while net not in netlist.inputs:
        if net in seen or net not in netlist.driver:
            return None
        seen.add(net)
        instance, _ = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if master.startswith("ICG"):
            net = pins.get("CLK")
        elif is_buffer(master) or is_inverter(master):
            net = pins.get("A")
        else:
            return None
    return net


# ----------------------------------------------------------------------------
# One chain, traced back from scan_out to scan_in
# ----------------------------------------------------------------------------

def trace(netlist, chain):
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    seen = set()
    while net != start:
        if net in seen:
            return flops[::-1], inverters, f"loop at net {net}"
        seen.add(net)
        if net not in netlist.driver:
            return flops[::-1], inverters, f"net {net} has no driver"
        instance, pin = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if is_scan_flop(master) and pin == "QN":
            flops.append(instance)
            net = pins.get("SI")
        elif is_buffer(master):
            net = pins.get("A")
        elif is_inverter(master):
            inverters += 1
            net = pins.get("A")
        else:
            return flops[::-1], inverters, f"net {net} is driven by {master} {instance}/{pin}"
        if net is None:
            return flops[::-1], inverters, f"{instance} has a constant or unconnected input on the chain"
    flops.reverse()
    return flops, inverters, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--flops", required=True)
    arguments = parser.parse_args()

    directions = pin_directions(arguments.models)
    netlist = Netlist(arguments.netlist, directions)
    errors = []
    if netlist.unknown_masters:
        errors.append("no model for " + " ".join(sorted(netlist.unknown_masters)))

    # Trace every chain
    rows = []
    chain_flops = []
    placed = {}
    for chain in range(CHAINS):
        flops, inverters, problem = trace(netlist, chain)
        clocks = sorted({str(clock_port(netlist, netlist.instances[f][1].get("CLK"))) for f in flops})
        if problem:
            errors.append(f"chain {chain} broken after {len(flops)} flops from scan_out: {problem}")
        expected_clock = "core_clk" if chain < CORE_CHAINS else "ring_clk"
        if not problem and clocks != [expected_clock]:
            errors.append(f"chain {chain} is clocked from {', '.join(clocks)}, not {expected_clock}")
        for flop in flops:
            if flop in placed:
                errors.append(f"{flop} lies on chains {placed[flop]} and {chain}")
            placed[flop] = chain
        invert = (len(flops) + inverters) % 2
        rows.append((chain, ",".join(clocks), len(flops), inverters, invert, problem))
        chain_flops.append(flops)

    # Every scan flop on exactly one chain, spare flops on none
    scan_flops = [name for name, (master, _) in netlist.instances.items()
                  if is_scan_flop(master) and not name.startswith("spare_")]
    errors += [f"spare flop {name} lies on chain {placed[name]}" for name in placed if name.startswith("spare_")]
    missing = [name for name in scan_flops if name not in placed]
    if missing:
        errors.append(f"{len(missing)} scan flops lie on no chain, first {missing[0]}")

    # Core chains balanced to within one flop
    core_lengths = [row[2] for row in rows[:CORE_CHAINS]]
    if max(core_lengths) - min(core_lengths) > 1:
        errors.append(f"core chain lengths {min(core_lengths)} to {max(core_lengths)} differ by more than one")

    with open(arguments.table, "w") as handle:
        handle.write(f"# generated by tests/scan/trace_chains.py from {arguments.netlist}\n")
        handle.write("# chain  clock     flops  inverters  inverted  status\n")
        for chain, clocks, length, inverters, invert, problem in rows:
            status = "broken" if problem else "complete"
            handle.write(f"  {chain:<5d}  {clocks:<8s}  {length:5d}  {inverters:9d}  {invert:8d}  {status}\n")
    with open(arguments.plusargs, "w") as handle:
        for chain, _, length, _, invert, _ in rows:
            handle.write(f"+length{chain}={length} +invert{chain}={invert}\n")

    # Flops in shift order. A broken chain lists only the part behind the break.
    with open(arguments.flops, "w") as handle:
        for chain, flops in enumerate(chain_flops):
            for position, flop in enumerate(flops):
                handle.write(f"{chain} {position} {flop}\n")

    print(f"trace_chains: {len(scan_flops)} scan flops in {arguments.netlist}")
    with open(arguments.table) as handle:
        sys.stdout.write(handle.read())
    for error in errors:
        print(f"trace_chains: ERROR {error}")
    if errors:
        print("TRACE FAIL")
        return 1
    print("TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
