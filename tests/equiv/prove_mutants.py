#!/usr/bin/env python3
"""Equivalence proofs for the sign-off mutants that no bench case reaches."""

# Each unit is built twice, as written and with the mutant's change, and ABC checks that no output ever
# differs. The SRAMs are the stand-ins of tests/equiv/stand_ins.sv, gated flops become enable flops, resets act at
# clock edges and every flop starts at zero, so a proof covers the modes that a mutant's conditions name. Only
# PROVED passes; UNDECIDED is a failure.

import argparse
import json
import os
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
STAND_INS = "tests/equiv/stand_ins.sv"


@dataclass
class Mutant:
    number: int
    change: str
    top: str
    edits: list
    scope: list = field(default_factory=list)
    parameters: dict = field(default_factory=dict)
    sources: list = field(default_factory=list)
    macros: bool = True
    # internal state compared besides the outputs, an invariant that the proof needs
    compared: list = field(default_factory=list)
    # conditions on the unit's inputs that its parent guarantees, as SystemVerilog expressions
    assumed: list = field(default_factory=list)
    # signal correspondence ahead of dprove, for invariants that dprove's retiming would lose
    correspondence: bool = False
    seconds: int = 600


# In the func and mbist modes test_mode and scan_en are low, so every test enable is low, the core resets
# come from synchronizers and change only at clock edges, and BIST_EN is high only while the functional core
# is held in reset. The proofs of 96, 102 and 104 take these as given. The shift mode has no function in the
# RTL, whose scan chains are stitched after placement.
FUNCTIONAL = ["test_en == 1'b0", "!bist_en || !rst_n", "!bist_start || bist_en"]

# An SRAM wrapper has no test enable. lpd_tree_lanes wires its own rst_n, bist_en and bist_start straight to
# every TR wrapper, so the proof of 104 takes the same conditions at the wrapper's ports.
WRAPPER = FUNCTIONAL[1:]

# invariants in tests/equiv/labeler_state.sv and tests/equiv/ts_read_state.sv
LABELER_STATE = ["u_merge.u_merge_state.state", "u_lookup.u_lookup_state.state", "u_labeler_idle.holds"]
TS_READS = ["u_tracker.u_ts.u_capture.state", "u_tracker.u_match.state", "u_pair_builder.u_gate.state"]

# Each change rewires one pin of one cell in the module of one instance (read_slang gives every instance a
# module of its own), so that nothing else, and in particular no shared input, is touched.
MUTANTS = [
    Mutant(17, "lane 0's clock gate ignores scan_en: its test enable is tied low while test_en stays free, "
               "which covers the mutant in every mode", "lane_outputs",
           [("lpd_clock_gate$lane_outputs.u_lane.u_lane_gate", "u_cell", "SCE", "1'0")],
           sources=["tests/equiv/lane_outputs.sv", "tests/equiv/lane_state.sv"], macros=False,
           compared=["u_lane.u_state.state"]),
    Mutant(96, "the labeler's clock gate enable is stuck at 1", "lpd_labeler",
           [("lpd_labeler", "u_clock_gate", "enable", "1'1")], sources=["tests/equiv/labeler_state.sv"],
           compared=LABELER_STATE, assumed=FUNCTIONAL, correspondence=True),
    Mutant(102, "TS's read capture takes the macro's data in every cycle (bist_capture stuck at 1)", "lyssa_lpd",
           [("lpd_sram_1p$lyssa_lpd.u_tracker.u_ts", "$driver$rdata", "D", "dout")],
           scope=["u_tracker", "u_pair_builder"], sources=["tests/equiv/ts_read_state.sv"],
           compared=TS_READS,
           assumed=[condition.replace("rst_n", "core_func_rst_n") for condition in FUNCTIONAL]),
    Mutant(104, "TR2's read_done_q has no reset", "lpd_sram_1p",
           [("lpd_sram_1p", "$driver$read_done_q", "ALOAD", "1'1")],
           parameters={"WORDS": 64, "BITS": 64}, assumed=WRAPPER),
]

# Changes at the same pins that do alter an output, so that the flow is seen to find them
BROKEN = [
    Mutant(1017, "the lane's clock gate enable tied low", "lane_outputs",
           [("lpd_clock_gate$lane_outputs.u_lane.u_lane_gate", "u_cell", "GATE", "1'0")],
           sources=["tests/equiv/lane_outputs.sv", "tests/equiv/lane_state.sv"], macros=False,
           compared=["u_lane.u_state.state"], seconds=300),
    Mutant(1096, "the labeler's clock gate enable stuck at 0", "lpd_labeler",
           [("lpd_labeler", "u_clock_gate", "enable", "1'0")], sources=["tests/equiv/labeler_state.sv"],
           compared=LABELER_STATE, assumed=FUNCTIONAL, correspondence=True, seconds=300),
    Mutant(1102, "TS's read capture never takes the macro's data", "lyssa_lpd",
           [("lpd_sram_1p$lyssa_lpd.u_tracker.u_ts", "$driver$rdata", "D", "rdata")],
           scope=["u_tracker", "u_pair_builder"], sources=["tests/equiv/ts_read_state.sv"],
           compared=TS_READS,
           assumed=[condition.replace("rst_n", "core_func_rst_n") for condition in FUNCTIONAL], seconds=300),
    Mutant(1104, "TR2's reads are never captured", "lpd_sram_1p",
           [("lpd_sram_1p", "$driver$read_done_q", "D", "1'0")],
           parameters={"WORDS": 64, "BITS": 64}, assumed=WRAPPER, seconds=300),
]


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["files"]


def unit_script(mutant, flat):
    """Read the unit twice, change one copy and write both, flat, as JSON."""
    parameters = " ".join(f"-G {name}={value}" for name, value in mutant.parameters.items())
    lines = [
        f"read_slang --best-effort-hierarchy {STAND_INS} {' '.join(rtl_files() + mutant.sources)} "
        f"--top {mutant.top} {parameters}",
        f"hierarchy -top {mutant.top}",
        "proc",
    ]

    # A scope of several instances is cut out of its parent into a module of its own.
    unit = mutant.top
    if mutant.scope:
        cells = " ".join(f"{mutant.top}/{name}" for name in mutant.scope)
        lines += [f"submod -name unit {cells}", "hierarchy -top unit"]
        unit = "unit"
    lines += ["design -save unchanged", f"flatten {unit}", f"rename {unit} original", "hierarchy -top original",
              "design -stash original", "design -load unchanged"]
    for module, cell, pin, signal in mutant.edits:
        lines += [f"cd {module}", f"connect -port {cell} {pin} {signal}", "cd .."]
    lines += [f"flatten {unit}", f"rename {unit} mutant", "hierarchy -top mutant",
              "design -copy-from original -as original original"]

    # Shared macro read data, compared macro pins. Every read data wire must have become an input, and
    # nothing may be left undriven, since an undriven net would be read as a constant.
    if mutant.macros:
        lines += [
            "select -assert-min 1 original/t:equiv_source",
            "expose -input original/t:equiv_source %co1:+[data] original/w:* %i "
            "mutant/t:equiv_source %co1:+[data] mutant/w:* %i",
            "delete original/t:equiv_source mutant/t:equiv_source",
            "expose original/w:*.u_macro.pins mutant/w:*.u_macro.pins",
        ]
    for wire in mutant.compared:
        lines += [f"select -assert-count 1 original/w:{wire}", f"expose original/w:{wire} mutant/w:{wire}"]
    lines += [
        "memory",
        "check -assert original mutant",
        "chformal -remove",
        "delete t:$print t:$check",
        "opt_clean",
        f"write_json {flat}",
    ]
    return "\n".join(lines) + "\n"


FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffe": "$dffe", "$adffe": "$adffe",
         "$aldffe": "$aldffe"}


def number(parameter):
    """A JSON parameter, an integer or a string of bits."""
    return int(parameter, 2) if isinstance(parameter, str) else int(parameter)


def ungate(design):
    """Turn every flop behind a clock gate into a flop with an enable on the gate's own clock.

    The gate is the latch and AND of the stand-in. A flop then takes its data at a clock edge exactly when
    the latch, open while the clock was low, holds a one, which is the value of the gate's enable in that
    cycle. Returns the number of flops changed.
    """
    changed = 0
    for module in design["modules"].values():
        cells = module["cells"]
        drivers = {}
        for name, cell in cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        drivers[bit] = (name, port)
        gates = {}
        for name, cell in cells.items():
            if cell["type"] not in ("$and", "$logic_and") or len(cell["connections"]["Y"]) != 1:
                continue
            inputs = [cell["connections"]["A"][0], cell["connections"]["B"][0]]
            for index, bit in enumerate(inputs):
                source = drivers.get(bit)
                if source and cells[source[0]]["type"] == "$dlatch":
                    latch = cells[source[0]]
                    clock = inputs[1 - index]
                    if latch["connections"]["EN"][0] != clock or number(latch["parameters"]["EN_POLARITY"]):
                        raise ValueError(f"latch {source[0]} is not open while its clock is low")
                    # proc leaves the latch data as a mux on the clock, whose low side is the enable
                    data = latch["connections"]["D"][0]
                    mux = drivers.get(data)
                    if mux and cells[mux[0]]["type"] == "$mux" and cells[mux[0]]["connections"]["S"][0] == clock:
                        data = cells[mux[0]]["connections"]["A"][0]
                    else:
                        raise ValueError(f"latch {source[0]} does not take its enable while the clock is low")
                    gates[cell["connections"]["Y"][0]] = (clock, data)
        added = 0
        for name, cell in list(cells.items()):
            clock_bits = cell["connections"].get("CLK")
            if cell["type"] not in FLOPS or not clock_bits or clock_bits[0] not in gates:
                continue
            clock, enable = gates[clock_bits[0]]
            if "EN" in cell["connections"]:
                if not number(cell["parameters"]["EN_POLARITY"]):
                    raise ValueError(f"flop {name} has a low-active enable")
                net = max(int(bit) for other in module["netnames"].values() for bit in other["bits"] if isinstance(bit, int)) + 1 + added
                added += 1
                cells[f"$ungate${name}"] = {
                    "hide_name": 1, "type": "$and",
                    "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                    "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": [enable], "B": cell["connections"]["EN"], "Y": [net]},
                }
                module["netnames"][f"$ungate${name}$enable"] = {"hide_name": 1, "bits": [net], "attributes": {}}
                enable = net
            cell["type"] = FLOPS[cell["type"]]
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = [enable]
            cell["parameters"]["EN_POLARITY"] = 1
            cell.setdefault("port_directions", {})["EN"] = "input"
            changed += 1
    return changed


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def harness(mutant, design):
    """Both copies on shared inputs, with an output that is high when any of their outputs differ.

    An assumption that has failed once disables the comparison from then on.
    """
    ports = design["modules"]["original"]["ports"]
    if ports.keys() != design["modules"]["mutant"]["ports"].keys():
        raise ValueError("the two copies have different ports")
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    outputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "output"]
    clock = "core_clk" if "core_clk" in ports else "clk"

    lines = ["module harness ("]
    lines += [f"  input  logic [{width - 1}:0] {escaped(name)}," for name, width in inputs]
    lines += ["  output logic differ", ");", ""]
    for side in ("original", "mutant"):
        lines += [f"  logic [{width - 1}:0] {side}_{index};" for index, (_, width) in enumerate(outputs)]
    lines.append("")
    for side in ("original", "mutant"):
        connections = [f"    .{escaped(name)}({escaped(name)})" for name, _ in inputs]
        connections += [f"    .{escaped(name)}({side}_{index})" for index, (name, _) in enumerate(outputs)]
        lines += [f"  {side} u_{side} (", ",\n".join(connections), "  );", ""]
    assumed = " && ".join(f"({condition})" for condition in mutant.assumed) or "1'b1"
    differ = " || ".join(f"original_{index} != mutant_{index}" for index in range(len(outputs)))
    lines += [
        "  logic held;",
        "  logic violated;",
        "",
        f"  assign held = {assumed};",
        "",
        f"  always_ff @(posedge {escaped(clock)})",
        "    violated <= violated || !held;",
        "",
        f"  assign differ = held && !violated && ({differ});",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def miter_script(mutant, flat, top, aiger):
    """The harness as AIGER, with one output that is high when the copies differ."""
    lines = [
        f"read_json {flat}",
        f"read_verilog -sv {top}",
        "hierarchy -top harness",
        "proc",
        "flatten",
        "opt_clean",
        "select -assert-none t:$dlatch",
        "async2sync",
        "formalff -clk2ff",
        "setundef -undriven -expose",
        "setundef -zero -init",
        "techmap",
        "opt -fast",
        "aigmap",
        "setundef -zero",
        "opt_clean",
        "stat",
        f"write_aiger -zinit {aiger}",
    ]
    return "\n".join(lines) + "\n"


def prove(mutant, folder, verbose=False):
    os.makedirs(folder, exist_ok=True)
    flat = os.path.join(folder, "flat.json")
    ungated = os.path.join(folder, "ungated.json")
    top = os.path.join(folder, "harness.sv")
    aiger = os.path.join(folder, "miter.aig")
    started = time.time()
    for step in ("unit", "miter"):
        if step == "unit":
            script = unit_script(mutant, flat)
        else:
            with open(flat) as handle:
                design = json.load(handle)
            changed = ungate(design)
            with open(ungated, "w") as handle:
                json.dump(design, handle)
            with open(top, "w") as handle:
                handle.write(harness(mutant, design))
            if verbose:
                print(f"{changed} flops behind clock gates now have enables")
            script = miter_script(mutant, ungated, top, aiger)
        path = os.path.join(folder, f"{step}.ys")
        with open(path, "w") as handle:
            handle.write(script)
        with open(os.path.join(folder, f"{step}.log"), "w") as log:
            built = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, f"{step}.full.log"), "-s", path],
                                   cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        if built.returncode != 0:
            return "UNDECIDED", f"the {step} step failed, see {folder}/{step}.full.log", time.time() - started

    # dprove: BMC, register correspondence, induction, then PDR (interpolation is left out, it only took time).
    # Where asked, plain signal correspondence with a higher conflict limit goes first, because dprove retimes
    # before its induction and then misses the compared invariants of mutant 96. With this step first, 102 was
    # still open after six minutes, while dprove alone proves it, so 102 goes without.
    command = f"read_aiger {aiger}; print_stats; dprove -j -T {mutant.seconds} -v"
    if mutant.correspondence:
        command = f"read_aiger {aiger}; print_stats; scorr -C 20000 -v; print_stats; dprove -j -T {mutant.seconds} -v"
    log_path = os.path.join(folder, "abc.log")
    try:
        with open(log_path, "w") as log:
            # ABC writes the reduced miter of a failed proof into its working folder.
            subprocess.run(["yosys-abc", "-c", command], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                           timeout=mutant.seconds * 3 + 60)
    except subprocess.TimeoutExpired:
        return "UNDECIDED", f"ABC ran past its time limit, see {log_path}", time.time() - started
    with open(log_path) as log:
        text = log.read()
    if verbose:
        print(text)
    # When scorr leaves no latches, dprove only checks the combinational miter that remains.
    if re.search(r"^Networks are equivalent|^The network has no latches\. Running CEC\.\nUNSATISFIABLE\b", text, re.M):
        return "PROVED", "", time.time() - started
    failure = re.search(r"^Networks are not equivalent.*$|^The network has no latches\. Running CEC\.\nSATISFIABLE.*$",
                        text, re.M | re.I)
    if failure:
        return "NOT PROVED", failure.group(0).strip(), time.time() - started
    return "UNDECIDED", f"no verdict from ABC, see {log_path}", time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("numbers", nargs="*", type=int, help="mutants to prove (default all)")
    parser.add_argument("--selftest", action="store_true", help="run the broken changes, each of which must fail")
    parser.add_argument("--out", default="build/equiv", help="work folder (default build/equiv)")
    parser.add_argument("-v", "--verbose", action="store_true")
    arguments = parser.parse_args()

    chosen = BROKEN if arguments.selftest else MUTANTS
    if arguments.numbers:
        chosen = [mutant for mutant in chosen if mutant.number in arguments.numbers]
    failed = 0
    for mutant in chosen:
        verdict, detail, seconds = prove(mutant, os.path.join(ROOT, arguments.out, str(mutant.number)),
                                         arguments.verbose)
        print(f"mutant {mutant.number}: {verdict} in {seconds:.0f} s ({mutant.change})" + (f": {detail}" if detail else ""))
        expected = "NOT PROVED" if arguments.selftest else "PROVED"
        failed |= verdict != expected
    if arguments.selftest:
        print("EQUIV SELFTEST FAIL" if failed else "EQUIV SELFTEST PASS")
    else:
        print("EQUIV FAIL" if failed else "EQUIV PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
