#!/usr/bin/env python3
"""Checks the scan chain file against a netlist and gives the scan bench each chain's length in flops."""

import argparse
import re
import sys

CHAINS = 8
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
FLOP = re.compile(r"sg13g2_s?df\w+")
LATCH = re.compile(r"sg13g2_dl\w+")

# Lines of the flow's chain file, besides blank lines and # comments:
#   chain N length L scan_in[N] scan_out[N]     header of chain N, which holds L flops
#   N POSITION INSTANCE [CLOCK]                  flop of chain N, positions counting up from 0
#   N lockup INSTANCE [CLOCK]                    lockup latch between the flops before and after it


def plain(name):
    return name.replace("\\", "")


def parse(path):
    chains = {}
    declared = {}
    positions = {}
    for number, line in enumerate(open(path), 1):
        tokens = line.split("#", 1)[0].split()
        if not tokens:
            continue
        if tokens[0] == "chain" and len(tokens) >= 2 and tokens[1].isdigit():
            chain = int(tokens[1])
            chains.setdefault(chain, [])
            if "length" in tokens[2:-1]:
                declared[chain] = int(tokens[tokens.index("length") + 1])
        elif len(tokens) in (3, 4) and tokens[0].isdigit() and tokens[1] == "lockup":
            chains.setdefault(int(tokens[0]), []).append(tokens[2])
        elif len(tokens) in (3, 4) and tokens[0].isdigit() and tokens[1].isdigit():
            chain = int(tokens[0])
            position = positions.get(chain, 0)
            if int(tokens[1]) != position:
                sys.exit(f"check_scan_chains: {path}:{number}: position {tokens[1]}, expected {position}")
            positions[chain] = position + 1
            chains.setdefault(chain, []).append(tokens[2])
        else:
            sys.exit(f"check_scan_chains: {path}:{number}: cannot read '{line.strip()}'")
    return chains, declared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("--middle", type=int, metavar="CHAIN", help="print the middle flop of CHAIN and stop")
    args = parser.parse_args()

    masters = {plain(name): master for master, name in INSTANCE.findall(open(args.netlist).read())}
    chains, declared = parse(args.chains)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"check_scan_chains: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")

    plusargs = []
    for index in range(CHAINS):
        flops = []
        latches = 0
        for name in chains[index]:
            master = masters.get(plain(name))
            if master is None:
                sys.exit(f"check_scan_chains: chain {index}: {name} is not in {args.netlist}")
            if FLOP.fullmatch(master):
                flops.append(plain(name))
            elif LATCH.fullmatch(master):
                latches += 1
            else:
                sys.exit(f"check_scan_chains: chain {index}: {name} is a {master}, neither flop nor latch")
        if index in declared and declared[index] != len(flops):
            sys.exit(f"check_scan_chains: chain {index} is declared with {declared[index]} flops and lists {len(flops)}")
        if args.middle == index:
            print(flops[len(flops) // 2])
            return
        print(f"chain {index}: {len(flops)} flops, {latches} lockup latches", file=sys.stderr)
        plusargs.append(f"+length{index}={len(flops)}")
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
