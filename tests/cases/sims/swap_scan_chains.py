#!/usr/bin/env python3
"""Cross two scan chains in a copy of a netlist."""

import argparse
import sys

from cut_scan_chain import flop_at, scan_input


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("first", help="CHAIN:POSITION")
    parser.add_argument("second", help="CHAIN:POSITION")
    parser.add_argument("output")
    args = parser.parse_args()

    places = []
    for place in (args.first, args.second):
        chain, position = (int(number) for number in place.split(":"))
        places.append((chain, position, flop_at(args.chains, chain, position)))
    if places[0][0] == places[1][0]:
        sys.exit("swap_scan_chains: both flops are on one chain")

    with open(args.netlist) as source:
        text = source.read()

    # Exchange the two scan input nets, the later one first to keep the offsets
    spans = sorted((scan_input(text, name, args.netlist) for _, _, name in places), reverse=True)
    later, earlier = spans
    later_net = text[later[0]:later[1]]
    earlier_net = text[earlier[0]:earlier[1]]
    text = text[:later[0]] + earlier_net + text[later[1]:]
    text = text[:earlier[0]] + later_net + text[earlier[1]:]

    with open(args.output, "w") as output:
        output.write(text)
    (chain_a, position_a, name_a), (chain_b, position_b, name_b) = places
    print(f"swap_scan_chains: exchanged SI of {name_a} (chain {chain_a} position {position_a}) "
          f"and {name_b} (chain {chain_b} position {position_b}): {earlier_net.strip()} and {later_net.strip()}")


if __name__ == "__main__":
    main()
