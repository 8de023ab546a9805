"""Cells and flops of each unit in the flat synthesized netlist (python3 scripts/unit_size.py [NETLIST])."""

import collections
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PORT_UNITS = [("axil_", "u_regs"), ("res_", "u_result_out"), ("mbist_", "u_mbist")]
WRAPPER = re.compile(r"\.(u_rl\d|u_mt|u_ds|u_ts|u_th|u_tr)$")


def read_netlist(path):
    cells = []
    cell = None
    for line in open(path):
        header = re.match(r"\s+(sg13g2_\S+|RM_\S+)\s+(\S+)\s+\($", line)
        if header:
            cell = (header.group(1), header.group(2).replace("\\", ""), {})
            cells.append(cell)
            continue
        pin = re.match(r"\s+\.(\w+)\((.*)\),?$", line)
        if pin and cell:
            value = pin.group(2).replace("\\", "").strip()
            if value.startswith("{"):
                for bit, net in enumerate(value.strip("{} ").split(",")):
                    cell[2][f"{pin.group(1)}#{bit}"] = net.strip()
            else:
                cell[2][pin.group(1)] = value
        if line.strip() == ");":
            cell = None
    return cells


def kind(master):
    if master.startswith("RM_"):
        return "macro"
    if re.search(r"df|dllr", master):
        return "flop"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if master.startswith("sg13g2_buf"):
        return "buffer"
    return "logic"


def is_output(cell, pin):
    if kind(cell[0]) == "macro":
        return "DOUT" in pin
    return pin in OUTPUT_PINS


def owner_of(cell):
    name = cell[1]
    if kind(cell[0]) == "macro":
        return re.sub(r"\.g_\w+\.u_macro$", "", name)
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return name.rsplit(".", 1)[0]


netlist = sys.argv[1] if len(sys.argv) > 1 else "build/flow/1_synth.v"
cells = read_netlist(netlist)
if not any(kind(cell[0]) == "flop" for cell in cells):
    raise SystemExit(f"no flops found in {netlist}")
loads = collections.defaultdict(list)
for index, cell in enumerate(cells):
    for pin, net in cell[2].items():
        if not is_output(cell, pin):
            loads[net].append(index)

# Each gate goes to the unit of the nearest register or macro in its fan-out. Buffers pass through, since the
# floorplan removes synthesis buffers, and a gate that reaches only output ports goes to the unit behind the port.
nearest = {}
reached = {}


def visit(index):
    cell = cells[index]
    if kind(cell[0]) in ("flop", "macro"):
        return owner_of(cell), 0, {owner_of(cell).split(".")[0]}
    if index in nearest:
        return nearest[index] + (reached[index],)
    nearest[index] = (None, 10**9)
    reached[index] = set()
    best = (None, 10**9)
    units = set()
    for pin, net in cell[2].items():
        if not is_output(cell, pin):
            continue
        for prefix, unit in PORT_UNITS:
            if net.startswith(prefix) and best[0] is None:
                best = (unit, 10**8)
        for load in loads[net]:
            owner, depth, load_units = visit(load)
            units |= load_units
            if owner is not None and depth + 1 < best[1]:
                best = (owner, depth + 1)
    nearest[index] = best
    reached[index] = units
    return best + (units,)


sys.setrecursionlimit(200000)
paths = collections.defaultdict(collections.Counter)
shared = 0
for index, cell in enumerate(cells):
    cell_kind = kind(cell[0])
    if cell_kind in ("macro", "tie", "buffer"):
        paths["(" + cell_kind + ")"]["cells"] += 1
        continue
    if cell_kind == "flop":
        owner = owner_of(cell)
    else:
        owner, _, units = visit(index)
        if owner is None:
            raise SystemExit(f"{cell[1]} ({cell[0]}) reaches no register, macro or port")
        shared += len(units) > 1
    paths[owner]["cells"] += 1
    paths[owner]["flops"] += cell_kind == "flop"


def total(select):
    sum_cells = sum(paths[path]["cells"] for path in paths if select(path))
    sum_flops = sum(paths[path]["flops"] for path in paths if select(path))
    return sum_cells, sum_flops


print(f"{'unit':<40} {'cells':>7} {'flops':>7}")
units = sorted({path.split(".")[0] for path in paths if not path.startswith("(")})
for unit in units:
    print(f"{unit:<40} {total(lambda path: path.split('.')[0] == unit)[0]:>7} "
          f"{total(lambda path: path.split('.')[0] == unit)[1]:>7}")
    groups = {
        "SRAM wrappers": lambda path: path.startswith(unit + ".") and WRAPPER.search(path),
        "BIST collars": lambda path: path.startswith(unit + ".") and path.endswith(".u_collar"),
        "lanes": lambda path: path.startswith(unit + ".") and path.endswith(".u_lane"),
    }
    for label, select in groups.items():
        count = sum(1 for path in paths if select(path))
        if count:
            sum_cells, sum_flops = total(select)
            print(f"  {label + f' ({count})':<38} {sum_cells:>7} {sum_flops:>7}")
sum_cells, sum_flops = total(lambda path: not path.startswith("("))
print(f"{'all units':<40} {sum_cells:>7} {sum_flops:>7}")
for path in sorted(path for path in paths if path.startswith("(")):
    print(f"{path:<40} {paths[path]['cells']:>7}")
print(f"gates whose fan-out reaches more than one unit: {shared}")
