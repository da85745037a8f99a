#!/usr/bin/env python3
import json
import re
import sys

# usage: unit_report.py NETLIST_JSON [PLACEMENT] [--growth SPECIFICATION]
# counts the cells of each unit in the synthesized netlist and finds where the
# placement puts them. modules kept through synthesis are counted from their
# own cell lists; the flattened rest of the design is sorted by the instance
# path at the front of each cell name, which yosys and abc keep for most cells.
# with --growth the schedulers are checked against the growth limits of the
# specification's table

UNITS = [(f"scheduler {p}", rf"chip\.core\.fabric\[{p}\]\.scheduler\b") for p in range(4)] + [
    ("cell readers", r"chip\.core\.fabric\[\d\]\.reader\b"),
    ("cell buffer manager", r"chip\.core\.buffer\b"),
    ("segmenters", r"chip\.core\.ingress\[\d\]"),
    ("core registers, statistics and commit", r"chip\.core\."),
] + [(f"RGMII port {i}, MACs and ingress FIFO", rf"g_rgmii_(rx|tx)\[{i}\]|chip\.g_ingress\[{i}\]|rgmii{i}")
      for i in range(4)] + [
    (f"link {p}, transmitter, transmit FIFO and credit receiver", rf"(chip\.)?g_link\[{p}\]|link{p}") for p in range(4)] + [
    ("trace capture and trace FIFO", r"chip\.trace"),
    ("trace store and SDRAM controller", r"store\b|g_dq|sdram"),
    ("trace read crossing", r"chip\.read_crossing\b"),
    ("USB bridge", r"bridge\b|usb"),
    ("MDIO block, its divider and register crossing", r"chip\.mdio|chip\.mdc_divider|pin_md|md(c|io)\b"),
    ("PAUSE crossing", r"chip\.pause_crossing\b|chip\.g_pause"),
    ("register crossings and chip glue", r"chip\."),
    ("resets and clocks", r"resets\b|.*pll|.*_edge_sync|.*_word_divider|\$gbuf"),
]
OTHER = "top-level nets"
KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]
# cells that take no logic, flip-flop or block ram site. the $_TBUF_ of the
# usb data pins goes into their i/o cells
UNCOUNTED = {"TRELLIS_IO", "DCCA", "DCSC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "IDDRX1F", "ODDRX1F",
             "ODDRX2F", "IDDRX2F", "DELAYF", "DELAYG", "OSCG", "GSR", "$scopeinfo", "$_TBUF_"}
# a 16 x 4 distributed ram takes the four lut sites of two slices in ram mode
# and blocks the two of the slice that holds its write port
DPR16X4_SITES = 6
# the commit fifo of every scheduler was already 12 TRELLIS_DPR16X4 in release
# 1.0, whose figures count LUT4 and CCU2C alone
RELEASE_DPR16X4 = 12
RELEASE_DP16KD = 9


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return OTHER


def sites(number):
    return number["LUT4"] + 2 * number["CCU2C"] + DPR16X4_SITES * number["TRELLIS_DPR16X4"]


def netlist_counts(path):
    modules = json.load(open(path))["modules"]
    top = next(name for name, module in modules.items() if module.get("attributes", {}).get("top"))
    counts = {}

    def add(unit, kind, number=1):
        counts.setdefault(unit, dict.fromkeys(KINDS, 0))
        if kind in KINDS:
            counts[unit][kind] += number
        elif kind not in UNCOUNTED and kind not in modules:
            sys.exit(f"unit_report: cell type {kind} in {unit} is neither counted nor known to take no site")

    # a kept module's type is named module$top.instance, so its instance path
    # is known without walking the hierarchy, and a kept module inside another
    # is counted from its own entry
    for name, module in modules.items():
        if name == top:
            for cell_name, cell in module["cells"].items():
                add(unit_of(cell_name), cell["type"])
        elif "$" + top + "." in name:
            instance = name.split("$" + top + ".", 1)[1]
            for cell in module["cells"].values():
                add(unit_of(instance), cell["type"])
    return counts


def placement(path):
    cells = {}
    for line in open(path):
        x, y, kind, name = line.split(None, 3)
        if kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
            cells.setdefault(unit_of(name.strip()), []).append((int(x), int(y)))
    return cells


def span(values):
    values = sorted(values)
    low = values[len(values) * 5 // 100]
    high = values[min(len(values) - 1, len(values) * 95 // 100)]
    return low, high


def growth_limits(path):
    # rows of the list-table "Growth limit per scheduler": scheduler, release
    # 1.0 figure and limit, each a bullet of its own
    text = open(path).read()
    start = text.find(".. list-table:: Growth limit per scheduler")
    if start < 0:
        sys.exit(f"unit_report: {path} has no table of growth limits")
    body = text[start:].split("\n\n", 2)[1]
    values = re.findall(r"^\s+[*]?\s*-\s+(.*?)\s*$", body, re.M)
    if len(values) % 3 or len(values) < 6:
        sys.exit(f"unit_report: the table of growth limits in {path} has {len(values)} cells")
    rows = [values[i:i + 3] for i in range(0, len(values), 3)][1:]
    limits = {}
    for scheduler, release, limit in rows:
        if not re.fullmatch(r"\d", scheduler) or not re.fullmatch(r"[\d,]+", release + limit):
            sys.exit(f"unit_report: unreadable growth limit row {scheduler}, {release}, {limit}")
        limits[int(scheduler)] = (int(release.replace(",", "")), int(limit.replace(",", "")))
    return limits


def growth(counts, specification):
    limits = growth_limits(specification)
    failed = False
    print()
    print("| scheduler | LUT4 sites | release 1.0 | growth | limit | flip-flops | DP16KD | result |")
    print("|---|---|---|---|---|---|---|---|")
    for port in range(4):
        unit = f"scheduler {port}"
        if unit not in counts or port not in limits:
            sys.exit(f"unit_report: no count or no limit for {unit}")
        number = counts[unit]
        if number["LUT4"] == 0 or number["TRELLIS_FF"] == 0:
            sys.exit(f"unit_report: {unit} has no LUT4 or no flip-flops in the netlist")
        release, limit = limits[port]
        added = sites(number) - DPR16X4_SITES * RELEASE_DPR16X4 - release
        passed = added <= limit and number["DP16KD"] == RELEASE_DP16KD
        failed |= not passed
        print(f"| {port} | {sites(number):,} | {release:,} | {added:,} | {limit:,} | "
              f"{number['TRELLIS_FF']:,} | {number['DP16KD']} | {'pass' if passed else 'FAIL'} |")
    return failed


def main(netlist, placed, specification):
    counts = netlist_counts(netlist)
    cells = placement(placed) if placed else {}
    total = {kind: sum(unit[kind] for unit in counts.values()) for kind in KINDS}
    print("| unit | LUT4 | CCU2C | DPR16X4 | LUT4 sites | flip-flops | DP16KD | columns | rows | centre |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for unit in [name for name, _ in UNITS] + [OTHER]:
        if unit not in counts and unit not in cells:
            continue
        number = counts.get(unit, dict.fromkeys(KINDS, 0))
        where = cells.get(unit, [])
        if where:
            xs, ys = [x for x, _ in where], [y for _, y in where]
            columns, rows = "%d to %d" % span(xs), "%d to %d" % span(ys)
            centre = f"{sum(xs) / len(xs):.0f}, {sum(ys) / len(ys):.0f}"
        else:
            columns = rows = centre = "-"
        print(f"| {unit} | {number['LUT4']:,} | {number['CCU2C']:,} | {number['TRELLIS_DPR16X4']} | "
              f"{sites(number):,} | {number['TRELLIS_FF']:,} | {number['DP16KD']} | {columns} | {rows} | {centre} |")
    print(f"| total | {total['LUT4']:,} | {total['CCU2C']:,} | {total['TRELLIS_DPR16X4']} | {sites(total):,} | "
          f"{total['TRELLIS_FF']:,} | {total['DP16KD']} | | | |")
    return growth(counts, specification) if specification else False


def self_test():
    import contextlib
    import io
    import os
    import tempfile
    limits = growth_limits("doc/specification.rst")

    def netlist(path, growth=None, extra=None, ports=range(4), memories=RELEASE_DP16KD):
        growth = growth or {}
        modules = {"fpga_top": {"attributes": {"top": "1"}, "cells": {"io": {"type": "TRELLIS_IO"}}}}
        for port in ports:
            release, limit = limits[port]
            luts = release + growth.get(port, limit) - 2 * 300
            # nine cells more than the 12 of release 1.0, six lut sites each
            kinds = {"LUT4": luts - 6 * 9, "CCU2C": 300, "TRELLIS_DPR16X4": 12 + 9,
                     "TRELLIS_FF": 4883, "DP16KD": memories}
            cells = {f"{kind}_{n}": {"type": kind} for kind, count in kinds.items() for n in range(count)}
            modules[f"scheduler$fpga_top.chip.core.fabric[{port}].scheduler"] = {"cells": cells}
            modules["fpga_top"]["cells"][f"chip.core.fabric[{port}].scheduler"] = {
                "type": f"scheduler$fpga_top.chip.core.fabric[{port}].scheduler"}
        if extra:
            modules["fpga_top"]["cells"]["chip.core.odd"] = {"type": extra}
        json.dump({"modules": modules}, open(path, "w"))
        return path

    with tempfile.TemporaryDirectory() as scratch:
        def at(name):
            return os.path.join(scratch, name)
        bare = at("bare.rst")
        open(bare, "w").write("Scheduler growth\n----------------\n")
        cases = [
            (netlist(at("at_limit.json")), "doc/specification.rst", 0),
            (netlist(at("over.json"), growth={1: limits[1][1] + 1}), "doc/specification.rst", 1),
            (netlist(at("memory.json"), memories=RELEASE_DP16KD + 1), "doc/specification.rst", 1),
            (netlist(at("unknown.json"), extra="MULT18X18D"), None, "neither counted"),
            (netlist(at("missing.json"), ports=range(3)), "doc/specification.rst", "no count"),
            (netlist(at("no_table.json")), bare, "no table"),
        ]
        for index, (path, specification, expected) in enumerate(cases):
            output = io.StringIO()
            try:
                with contextlib.redirect_stdout(output):
                    result = 1 if main(path, None, specification) else 0
            except SystemExit as stop:
                result = str(stop.code)
            if result != expected and not (isinstance(expected, str) and expected in str(result)):
                print(f"self-test case {index}: expected {expected}, got {result}")
                return 1
    print("self-test passed")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    arguments = sys.argv[1:]
    specification = None
    if "--growth" in arguments:
        at = arguments.index("--growth")
        if at + 1 >= len(arguments):
            sys.exit("usage: unit_report.py NETLIST_JSON [PLACEMENT] [--growth SPECIFICATION]")
        specification = arguments[at + 1]
        del arguments[at:at + 2]
    if len(arguments) not in (1, 2):
        sys.exit("usage: unit_report.py NETLIST_JSON [PLACEMENT] [--growth SPECIFICATION]")
    sys.exit(1 if main(arguments[0], arguments[1] if len(arguments) == 2 else None, specification) else 0)
