#!/usr/bin/env python3
# ============================================================================
# cut_chain.py  Netlist copy with one scan chain link cut
# ============================================================================

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("flops")
    parser.add_argument("chain", type=int)
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Middle flop of the chain
    members = []
    with open(arguments.flops) as handle:
        for line in handle:
            chain, _, flop = line.split()
            if int(chain) == arguments.chain:
                members.append(flop)
    if not members:
        raise SystemExit(f"cut_chain: chain {arguments.chain} has no flops in {arguments.flops}")
    victim = members[len(members) // 2]

    # Its SI is tied low in the copy
    with open(arguments.netlist) as handle:
        text = handle.read()
    written = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_]\w*", victim) else victim
    start = re.search(r"\bSDFH\w*\s+" + re.escape(written) + r"\s*\(", text)
    if start is None:
        raise SystemExit(f"cut_chain: instance {victim} not found in {arguments.netlist}")
    pin = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    connection = pin.search(text, start.end())
    if connection is None or text.find(";", start.end()) < connection.start():
        raise SystemExit(f"cut_chain: {victim} has no SI connection")
    text = text[:connection.start()] + ".SI(1'b0)" + text[connection.end():]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"cut_chain: chain {arguments.chain} cut at {victim}, flop {len(members) // 2} of {len(members)}, "
          f"SI was {connection.group(1).strip()}")


if __name__ == "__main__":
    main()
