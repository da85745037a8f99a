#!/usr/bin/env python3
import collections
import json
import re
import sys

# usage: path_estimate.py NETLIST_JSON CLOCK_NET [COUNT]
# rough delay of every path of one clock in a synthesized ECP5 netlist, before
# placement: a LUT level costs its cell delay plus one average net, a carry
# step only its carry delay, and a DP16KD output its clock to output. prints
# the worst path for each pair of start and end registers' units

LUT, NET, CARRY, CARRY_IN, RAM_OUT, FF_OUT, SETUP = 0.25, 0.9, 0.06, 0.45, 4.3, 0.45, 0.2

netlist, clock = sys.argv[1], sys.argv[2]
count = int(sys.argv[3]) if len(sys.argv) > 3 else 25
module = next(iter(m for m in json.load(open(netlist))["modules"].values() if m["attributes"].get("top")))
cells = module["cells"]

names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
            names[bit] = name

drivers = {}
for cell_name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"][port] == "output":
            for bit in bits:
                if isinstance(bit, int):
                    drivers[bit] = (cell_name, port)


def clocked(cell):
    ports = ("CLK",) if cell["type"] == "TRELLIS_FF" else ("CLKA", "CLKB")
    return any(clock in names.get(bit, "") for port in ports for bit in cell["connections"].get(port, []))


arrival = {}
previous = {}
sys.setrecursionlimit(200000)


def arrive(bit):
    if bit in arrival:
        return arrival[bit]
    arrival[bit] = -1e9
    if bit not in drivers:
        return -1e9
    cell_name, out = drivers[bit]
    cell = cells[cell_name]
    kind = cell["type"]
    best, source = -1e9, None
    if kind == "TRELLIS_FF":
        best = FF_OUT if clocked(cell) else -1e9
    elif kind == "DP16KD":
        best = RAM_OUT if clocked(cell) else -1e9
    elif kind in ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4"):
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or (kind == "TRELLIS_DPR16X4" and not port.startswith("RAD")):
                continue
            for source_bit in bits:
                if isinstance(source_bit, int):
                    step = CARRY if port == "CIN" else (CARRY_IN if kind == "CCU2C" else LUT)
                    if arrive(source_bit) + step > best:
                        best, source = arrive(source_bit) + step, source_bit
        if out != "COUT":
            best += NET
    arrival[bit], previous[bit] = best, source
    return best


ends = []
for cell_name, cell in cells.items():
    if cell["type"] in ("TRELLIS_FF", "DP16KD") and clocked(cell):
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input" and not port.startswith("CLK"):
                for bit in bits:
                    if isinstance(bit, int) and arrive(bit) > 0:
                        ends.append((arrive(bit) + SETUP, cell_name, port, bit))
ends.sort(reverse=True)


def unit(name):
    return ".".join(re.sub(r"_(LUT4|TRELLIS|CCU2|DP16|PFUMX|L6MUX).*", "", name).split(".")[:4])


shown = set()
for delay, cell_name, port, bit in ends:
    path = [bit]
    while previous.get(path[-1]) is not None:
        path.append(previous[path[-1]])
    start = names.get(path[-1], "?")
    end = names.get(cells[cell_name]["connections"].get("Q", [None])[0], cell_name)
    key = (unit(start), unit(end))
    if key in shown:
        continue
    shown.add(key)
    print(f"{delay:6.2f} ns  {len(path):3d} nets  {start}  ->  {end} ({port})")
    if len(shown) == count:
        break
print(f"endpoints over 20 ns: {sum(1 for e in ends if e[0] > 20)}, over 15 ns: {sum(1 for e in ends if e[0] > 15)}")
