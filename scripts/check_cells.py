#!/usr/bin/env python3
"""Writes a run-time copy of the kit's cell models in which flip-flops and latches drive Q after a delay."""

import argparse
import os
import re
import sys

# Icarus evaluates the zero-delay kit models in delta cycles, so a flop behind a clock gate or a clock buffer sees
# its clock after the data that an ungated flop launched on the same edge, and takes the new value. A small
# clock-to-Q delay on every storage cell removes that race. Clock gates keep zero delay, so clocks stay aligned.
Q_DELAY_NS = 0.1
STORAGE = re.compile(r"^(\s*)(ihp_(?:dff|latch)\w*)(\s*\()", re.M)
CLOCK_GATES = ("sg13g2_lgcp_1", "sg13g2_slgcp_1")
EXPECTED = ("sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbp_1", "sg13g2_dllrq_1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    modules = re.split(r"(?m)^(?=module\s)", text)
    delayed = []
    out = []
    for module in modules:
        name = re.match(r"module\s+(\w+)", module)
        if name and name.group(1) not in CLOCK_GATES:
            module, count = STORAGE.subn(rf"\1\2 #({Q_DELAY_NS})\3", module)
            if count:
                delayed.append(name.group(1))
        out.append(module)

    missing = [cell for cell in EXPECTED if cell not in delayed]
    if missing:
        sys.exit(f"check_cells: no storage primitive found in {' '.join(missing)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("".join(out))
    print(f"check_cells: {len(delayed)} storage cells with a {Q_DELAY_NS} ns clock-to-Q delay")


if __name__ == "__main__":
    main()
