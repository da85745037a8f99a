#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

BANK_VOLTAGE = {0: 2.5, 1: 2.5, 2: 2.5, 7: 2.5, 3: 3.3, 4: 3.3}
TYPE_VOLTAGE = {"LVCMOS25": 2.5, "LVDS": 2.5, "LVCMOS33": 3.3}
LINK_BANK = {0: 7, 1: 7, 2: 2, 3: 2}
RXC_PIN = {0: "PCLKT0_0", 1: "PCLKT0_1", 2: "PCLKT1_0", 3: "PCLKT1_1"}
CREDIT_CLOCK_PIN = {0: "PCLKT7_0", 1: "PCLKT7_1", 2: "PCLKT2_0", 3: "PCLKT2_1"}

CLOCKS = {
    ("PORT", "ref_clk"): 25,
    ("NET", "core_clk"): 50,
    ("NET", "eth_clk"): 125,
    ("NET", "sdram_ctrl_clk"): 100,
    ("NET", "edge_clk_left"): 300,
    ("NET", "edge_clk_right"): 300,
    ("NET", "word_clk_left"): 150,
    ("NET", "word_clk_right"): 150,
    ("PORT", "usb_clk"): 60,
}
for n in range(4):
    CLOCKS[("PORT", f"rgmii{n}_rxc")] = 125
    CLOCKS[("PORT", f"link{n}_credit_clk")] = 75

RULES = ["parse", "port", "pin", "duplicate", "io-type", "bank", "voltage", "clock-pin",
         "lvds-pad", "link-bank", "frequency", "generator"]


def rule_for(port):
    """Return (io type, allowed banks, required pin function or None, direction of LVDS)."""
    base = port.split("[")[0]
    match = re.fullmatch(r"rgmii(\d)_(\w+)", base)
    if match:
        number, signal = int(match.group(1)), match.group(2)
        return "LVCMOS25", {0, 1}, RXC_PIN.get(number) if signal == "rxc" else None, None
    match = re.fullmatch(r"link(\d)_(\w+)", base)
    if match:
        number, signal = int(match.group(1)), match.group(2)
        bank = {LINK_BANK.get(number)}
        if signal in ("clk", "lane"):
            return "LVDS", bank, None, "out"
        if signal == "credit_clk":
            return "LVDS", bank, CREDIT_CLOCK_PIN.get(number), "in"
        return "LVDS", bank, None, "in"
    if base == "ref_clk":
        return "LVCMOS25", {0, 1}, re.compile(r"[UL][LR]C_GPLL\dT_IN"), None
    if base in ("mdc", "mdio"):
        return "LVCMOS25", {0, 1}, None, None
    if base.startswith("sdram_"):
        return "LVCMOS33", {3, 4}, None, None
    if base == "usb_clk":
        return "LVCMOS33", {3}, re.compile(r"PCLKT3_[01]"), None
    if base.startswith("usb_"):
        return "LVCMOS33", {3, 4}, None, None
    return None


def rtl_ports(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    header = re.search(r"module\s+fpga_top\b.*?\((.*?)\);", text, flags=re.S)
    if not header:
        raise ValueError(f"{path}: no port list of fpga_top")
    ports = []
    pattern = r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for _, high, low, name in re.findall(pattern, header.group(1)):
        if high:
            ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            ports.append(name)
    if not ports:
        raise ValueError(f"{path}: no ports found")
    return ports


def read_lpf(path, failures):
    locate, iobuf, frequency = {}, {}, {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        code = line.split("#")[0].strip()
        if not code:
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', code)
        if match:
            if match.group(1) in locate:
                failures.append(("duplicate", f"line {number}: {match.group(1)} is located twice"))
            locate[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;', code)
        if match:
            attributes = dict(item.split("=") for item in match.group(2).split())
            iobuf[match.group(1)] = attributes
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;', code)
        if match:
            frequency[(match.group(1), match.group(2))] = float(match.group(3))
            continue
        failures.append(("parse", f"line {number}: cannot parse '{line}'"))
    return locate, iobuf, frequency, lines


def device_pins(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins, by_pad = {}, {}
    for pin, place in database["packages"][PACKAGE].items():
        key = (place["row"], place["col"], place["pio"])
        meta = metadata[key]
        pins[pin] = {"bank": meta["bank"], "function": meta.get("function", ""), "pad": key}
        by_pad[key] = pin
    return pins, by_pad


def check(lpf, rtl, iodb):
    failures = []
    locate, iobuf, frequency, lines = read_lpf(lpf, failures)
    ports = rtl_ports(rtl)
    pins, by_pad = device_pins(iodb)

    # ports
    for port in ports:
        if port not in locate:
            failures.append(("port", f"{port} has no LOCATE"))
        if "IO_TYPE" not in iobuf.get(port, {}):
            failures.append(("port", f"{port} has no IOBUF with IO_TYPE"))
    for port in sorted(set(locate) | set(iobuf)):
        if port not in ports:
            failures.append(("port", f"{port} is constrained but is not a port of fpga_top"))

    # pins
    used = collections.defaultdict(list)
    bank_types = collections.defaultdict(set)
    link_banks = collections.defaultdict(set)
    for port, site in sorted(locate.items()):
        pin = pins.get(site)
        if pin is None:
            failures.append(("pin", f"{port}: {site} is not a pin of {PACKAGE}"))
            continue
        used[site].append(port)
        bank, function = pin["bank"], pin["function"]
        rule = rule_for(port)
        if rule is None:
            failures.append(("port", f"{port}: no plan rule"))
            continue
        io_type, banks, needed, lvds = rule
        actual = iobuf.get(port, {}).get("IO_TYPE")
        if actual != io_type:
            failures.append(("io-type", f"{port}: IO_TYPE {actual}, the plan needs {io_type}"))
        if actual in TYPE_VOLTAGE:
            bank_types[bank].add(actual)
        if bank not in banks:
            failures.append(("bank", f"{port}: {site} is in bank {bank}, the plan allows {sorted(banks)}"))
        if needed is not None:
            good = needed.fullmatch(function) if hasattr(needed, "fullmatch") else function == needed
            if not good:
                wanted = needed.pattern if hasattr(needed, "pattern") else needed
                failures.append(("clock-pin", f"{port}: {site} has function '{function}', needs {wanted}"))
        match = re.match(r"link(\d)_", port)
        if match:
            link_banks[(int(match.group(1)), lvds)].add(bank)
        if lvds:
            row, col, pad = pin["pad"]
            true_pads = "A" if lvds == "out" else "AC"
            if pad not in true_pads or bank not in (2, 3, 6, 7) and lvds == "out":
                failures.append(("lvds-pad", f"{port}: {site} is pad {pad} in bank {bank}, "
                                             f"LVDS {lvds}puts need pad {' or '.join(true_pads)}"))
            else:
                partner = by_pad.get((row, col, chr(ord(pad) + 1)))
                if partner is None:
                    failures.append(("lvds-pad", f"{port}: {site} has no complement pin in {PACKAGE}"))
                else:
                    used[partner].append(f"{port} (complement)")

    for site, owners in sorted(used.items()):
        if len(owners) > 1:
            failures.append(("duplicate", f"{site} is used by {', '.join(owners)}"))

    # banks
    for bank, types in sorted(bank_types.items()):
        voltages = {TYPE_VOLTAGE[t] for t in types}
        if len(voltages) > 1:
            failures.append(("voltage", f"bank {bank} mixes {sorted(types)}"))
        if bank not in BANK_VOLTAGE:
            failures.append(("voltage", f"bank {bank} must stay unused"))
        elif voltages != {BANK_VOLTAGE[bank]}:
            failures.append(("voltage", f"bank {bank} is planned at {BANK_VOLTAGE[bank]} V, has {sorted(types)}"))

    for (link, lvds), banks in sorted(link_banks.items()):
        if len(banks) > 1:
            failures.append(("link-bank", f"link {link} {lvds}puts span banks {sorted(banks)}"))

    # clocks
    for key, value in sorted(CLOCKS.items()):
        if key not in frequency:
            failures.append(("frequency", f"no FREQUENCY {key[0]} {key[1]}"))
        elif abs(frequency[key] - value) > 1e-6:
            failures.append(("frequency", f"FREQUENCY {key[0]} {key[1]} is {frequency[key]} MHz, "
                                          f"the clock plan has {value} MHz"))
    for key in sorted(set(frequency) - set(CLOCKS)):
        failures.append(("frequency", f"FREQUENCY {key[0]} {key[1]} is not in the clock plan"))

    # generated file
    import pins as generator
    if "\n".join(lines) + "\n" != generator.render():
        failures.append(("generator", f"{lpf} differs from the output of scripts/pins.py"))

    return ports, failures


def main():
    parser = argparse.ArgumentParser(description="check a constraint file against the device, the ports and the bank plan")
    parser.add_argument("lpf")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl/fpga/fpga_top.sv"))
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if exactly the rules named on the file's '# expect:' line fail")
    arguments = parser.parse_args()

    try:
        ports, failures = check(arguments.lpf, arguments.rtl, arguments.iodb)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"ERROR: {error}")
        return 2

    for rule, message in failures:
        print(f"FAIL {rule}: {message}")
    print(f"{len(ports)} ports checked, {len(failures)} failures")

    if not arguments.expect_fail:
        return 1 if failures else 0

    with open(arguments.lpf) as handle:
        expect = re.search(r"^# expect:(.*)$", handle.read(), flags=re.M)
    if not expect:
        print("ERROR: no '# expect:' line")
        return 2
    wanted = set(expect.group(1).split())
    unknown = wanted - set(RULES)
    if unknown:
        print(f"ERROR: unknown rules {sorted(unknown)}")
        return 2
    seen = {rule for rule, _ in failures}
    if seen != wanted:
        print(f"expected failures of {sorted(wanted)}, got {sorted(seen)}")
        return 1
    print(f"every expected rule failed: {' '.join(sorted(wanted))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
