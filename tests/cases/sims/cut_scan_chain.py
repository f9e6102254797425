#!/usr/bin/env python3
"""Cut one scan connection in a copy of a netlist."""

import argparse
import re
import sys


def flop_at(report, chain, position):
    with open(report) as lines:
        for line in lines:
            words = line.split()
            if len(words) < 3 or words[0] != str(chain):
                continue

            # Tile rows give one flop each, column rows a whole chain from scan_in
            if len(words) == 3 and words[1] == str(position):
                return words[2].replace("\\", "")
            if len(words) > 3 and position < len(words) - 3:
                return words[3 + position].strip("{}").replace("\\", "")
    sys.exit(f"cut_scan_chain: no flop at chain {chain} position {position} in {report}")


def scan_input(text, name, netlist):
    """Return where the SI connection of instance name starts and ends in text."""
    escaped = re.escape("\\" + name + " ")
    plain = re.escape(" " + name + " ")
    match = re.search(rf"(?:{escaped}|{plain})\s*\(", text)
    if not match:
        sys.exit(f"cut_scan_chain: instance {name} not found in {netlist}")
    end = text.index(");", match.end())
    found = list(re.finditer(r"\.SI\(([^)]*)\)", text[match.end():end]))
    if len(found) != 1:
        sys.exit(f"cut_scan_chain: {name} has {len(found)} SI connections")
    return match.end() + found[0].start(1), match.end() + found[0].end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("chain", type=int)
    parser.add_argument("position", type=int)
    parser.add_argument("output")
    args = parser.parse_args()

    name = flop_at(args.chains, args.chain, args.position)
    with open(args.netlist) as source:
        text = source.read()

    # Open the flop's scan input
    start, end = scan_input(text, name, args.netlist)
    with open(args.output, "w") as output:
        output.write(text[:start] + text[end:])
    print(f"cut_scan_chain: opened SI of {name}, chain {args.chain} position {args.position}")


if __name__ == "__main__":
    main()
