#!/usr/bin/env python3
"""Writes a broken copy of a netlist, on which the reset and scan checks must fail."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
OUTPUTS = ("Q", "X", "Y")


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(4))}
        yield match, pins


def replace_pin(text, match, pin, net):
    body = match.group(0)
    new_body, count = re.subn(r"(\.%s\s*\()\s*[^()]*?\s*(\))" % pin, r"\g<1>%s\2" % net, body, count=1)
    if count != 1:
        sys.exit(f"check_break: no pin {pin} on {match.group(3)}")
    return text[:match.start()] + new_body + text[match.end():]


def untie_reset(text, port):
    """Ties high the reset of the flop that drives PORT, through buffers, delay cells and inverters."""
    drivers = {}
    for match, pins in instances(text):
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = (match, pins)
    net = port
    for _ in range(8):
        if net not in drivers:
            sys.exit(f"check_break: no cell drives {net}")
        match, pins = drivers[net]
        if "RESET_B" in pins:
            print(f"check_break: reset of {match.group(3)} ({match.group(2)}, drives {port}) tied high")
            return replace_pin(text, match, "RESET_B", "1'b1")
        if not re.match(r"sg13g2_(buf|inv|dlygate\w+)_", match.group(2)):
            sys.exit(f"check_break: {port} is driven by logic ({match.group(2)}), not by a flop")
        net = pins["A"]
    sys.exit(f"check_break: no flop found behind {port}")


def cut_chain(text, instance):
    """Ties the scan input of one chained flop low, which cuts its chain there."""
    for match, pins in instances(text):
        if match.group(3).strip().lstrip("\\") == instance:
            print(f"check_break: SCD of {instance} (was {pins.get('SCD')}) tied low")
            return replace_pin(text, match, "SCD", "1'b0")
    sys.exit(f"check_break: no instance {instance}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--untie-reset", metavar="PORT")
    group.add_argument("--cut-chain", metavar="INSTANCE")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.untie_reset:
        text = untie_reset(text, args.untie_reset)
    else:
        text = cut_chain(text, args.cut_chain)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
