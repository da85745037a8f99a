#!/usr/bin/env python3
import json
import os
import re
import sys

# nextpnr clock nets by the domain names of the crossing table
DOMAINS = {"ref_clk": "reference", "core_clk": "core", "eth_clk": "Ethernet transmit",
           "sdram_ctrl_clk": "SDRAM", "usb_clk": "USB", "bridge_clk": "USB",
           "word_clk_left": "word clock left", "word_clk_right": "word clock right",
           "domain_clk[0]": "core", "domain_clk[1]": "Ethernet transmit",
           "domain_clk[6]": "word clock left", "domain_clk[7]": "word clock right",
           "domain_clk[12]": "SDRAM", "domain_clk[13]": "USB"}
for index in range(4):
    DOMAINS[f"rgmii{index}_rxc"] = DOMAINS[f"domain_clk[{2 + index}]"] = f"RGMII receive {index}"
    DOMAINS[f"link{index}_credit_clk"] = DOMAINS[f"domain_clk[{8 + index}]"] = f"credit {index}"
EVERY_DOMAIN = sorted(set(DOMAINS.values()))

EVENT = r"(<async>|(?:posedge|negedge) \S+)"
MAX_DELAY = re.compile(rf"^Info: Max delay {EVENT}\s+-> {EVENT}\s*: (-?[0-9.]+) ns$")
FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)':\s+[0-9.]+ MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)")
FASTER = "period of the faster clock"
CLOCK_TO_Q = 0.40


class Unparsed(Exception):
    pass


def clock_net(event):
    name = event.split(" ", 1)[1]
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


def domain_of(event):
    if event == "<async>":
        return None
    name = clock_net(event)
    if name not in DOMAINS:
        raise Unparsed(f"clock {event} is not a domain of the clock plan")
    return DOMAINS[name]


# crossing table of the clock plan
def list_table(lines, start):
    rows = []
    for line in lines[start:]:
        if line.strip() == "":
            if rows:
                rows[-1][-1] += "\n"
            continue
        if not line.startswith("   "):
            break
        text = line.strip()
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif rows:
            rows[-1][-1] += " " + text
    return [[" ".join(cell.split()) for cell in row] for row in rows]


def domains(cell, crossing):
    names = []
    for item in cell.replace("``", "").split(", "):
        if item == "each domain":
            names += EVERY_DOMAIN
        elif re.fullmatch(r".+ [ipn]", item) and f"{item[:-2]} 0" in EVERY_DOMAIN:
            names += [f"{item[:-2]} {index}" for index in range(4)]
        elif item in EVERY_DOMAIN:
            names.append(item)
        else:
            raise Unparsed(f"crossing '{crossing}': '{item}' is not a domain")
    return names


def read_table(path):
    lines = open(path).read().splitlines()
    starts = [n for n, line in enumerate(lines) if line.strip() == ".. list-table::"]
    for start in starts:
        body = start + 1
        while lines[body].strip().startswith(":"):
            body += 1
        rows = list_table(lines, body)
        if rows and rows[0][:6] == ["Crossing", "From", "To", "Paths", "Synchronizer", "Bound"]:
            break
    else:
        raise Unparsed(f"{path}: no crossing table (Crossing, From, To, Paths, Synchronizer, Bound)")

    crossings = []
    for row in rows[1:]:
        if len(row) < 6:
            raise Unparsed(f"{path}: crossing row '{row[0]}' has {len(row)} cells")
        name, source, target, paths, synchronizer, bound = row[:6]
        if bound.startswith("none"):
            continue
        match = re.fullmatch(r"([0-9.]+) ns", bound)
        if match:
            limit = float(match.group(1))
        elif bound == FASTER:
            limit = None
        else:
            raise Unparsed(f"{path}: crossing '{name}' has bound '{bound}'")
        if paths not in ("one way", "both ways"):
            raise Unparsed(f"{path}: crossing '{name}' has paths '{paths}'")
        sources, targets = domains(source, name), domains(target, name)
        pairs = {(a, b) for a in sources for b in targets if a != b}
        if paths == "both ways":
            pairs |= {(b, a) for a, b in pairs}
        crossings.append((name, pairs, limit, "lib_reset_sync" in synchronizer))
    if not crossings:
        raise Unparsed(f"{path}: the crossing table has no rows")
    return crossings


# routed delays between clocks, from the log and the json report
def read_run(run):
    problems = []
    log_path = os.path.join(run, "nextpnr.log")
    report_path = os.path.join(run, "report.json")
    for path in (log_path, report_path):
        if not os.path.isfile(path):
            raise Unparsed(f"{run}: no {os.path.basename(path)}")

    # the last block of max delay lines is the routed one
    blocks, periods = [], {}
    previous = False
    for line in open(log_path).read().splitlines():
        match = FREQUENCY.search(line)
        if match:
            periods[match.group(1)] = 1000.0 / float(match.group(2))
        if "Max delay" not in line:
            previous = False
            continue
        match = MAX_DELAY.match(line.strip())
        if not match:
            raise Unparsed(f"{run}: cannot parse '{line.strip()}'")
        if not previous:
            blocks.append({})
        previous = True
        blocks[-1][(match.group(1), match.group(2))] = float(match.group(3))
    if not blocks:
        raise Unparsed(f"{run}: no Max delay lines in nextpnr.log")
    delays = blocks[-1]

    try:
        report = json.load(open(report_path))
        reported, endpoints = {}, {}
        for path in report["critical_paths"]:
            if path["from"] == path["to"]:
                continue
            reported[(path["from"], path["to"])] = sum(float(segment["delay"]) for segment in path["path"])
            end = path["path"][-1]["to"]
            endpoints[(path["from"], path["to"])] = (end["cell"], end["port"])

        # nets from a flip-flop straight into a flip-flop of another clock
        direct = []
        for net in report.get("detailed_net_timings", []):
            if net["port"] != "Q" or net["event"] == "<async>":
                continue
            for end in net["endpoints"]:
                if end["port"] in ("M", "DI") and end["event"] not in ("<async>", net["event"]):
                    direct.append((net["event"], end["event"], CLOCK_TO_Q + max(float(d) for d in end["delay"]),
                                   net["net"]))
        if not direct:
            raise Unparsed(f"{run}: report.json has no detailed net timings")
    except (ValueError, KeyError, TypeError) as error:
        raise Unparsed(f"{run}: cannot read report.json ({error})")
    for pair in sorted(set(delays) | set(reported)):
        if pair not in reported:
            problems.append(f"{run}: {pair[0]} -> {pair[1]} is in the log but not in report.json")
        elif pair not in delays:
            problems.append(f"{run}: {pair[0]} -> {pair[1]} is in report.json but not in the log")
        elif abs(delays[pair] - reported[pair]) > 0.006:
            problems.append(f"{run}: {pair[0]} -> {pair[1]} is {delays[pair]:.2f} ns in the log "
                            f"and {reported[pair]:.3f} ns in report.json")

    clock_periods = {}
    for name, period in periods.items():
        clock_periods[domain_of(f"posedge {name}")] = period
    return delays, clock_periods, endpoints, direct, problems


# the asynchronous clear of a reset synchronizer's flip-flops, which only has
# to see a release in order, takes the bound of a reset row, and so does the
# reset of an ODDRX2F, which falls while its edge clock is stopped
def reset_clear(endpoint):
    cell, port = endpoint
    return port == "LSR" and (re.search(r"\.(rst_n|meta)_TRELLIS_FF", cell) is not None or cell.endswith("$IOL"))


def check(table, runs):
    crossings = table if isinstance(table, list) else read_table(table)
    problems, results, pads, nets = [], [], [], []
    for run in runs:
        delays, periods, endpoints, direct, found = read_run(run)
        problems += found

        # every direct net takes the least bound of the synchronized rows of its pair
        for launch, capture, delay, net in direct:
            source, target = domain_of(launch), domain_of(capture)
            bounds = []
            for name, pairs, limit, reset_row in crossings:
                if (source, target) not in pairs or reset_row:
                    continue
                if limit is None:
                    limit = min(periods[source], periods[target])
                bounds.append((limit, name))
            if not bounds:
                problems.append(f"{run}: net {net} from {source} to {target} is not in the crossing table")
                continue
            limit, name = min(bounds)
            nets.append((run, source, target, delay, limit, name, net))
            if delay > limit:
                problems.append(f"{run}: net {net} from {source} to {target} at {delay:.2f} ns is over its "
                                f"bound of {limit:.2f} ns ({name})")
        for (launch, capture), delay in sorted(delays.items()):
            source, target = domain_of(launch), domain_of(capture)
            if source is None or target is None:
                pads.append((run, launch, capture, delay))
                continue
            bounds = []
            into_reset = reset_clear(endpoints.get((launch, capture), ("", "")))
            for name, pairs, limit, reset_row in crossings:
                if (source, target) not in pairs or reset_row != into_reset:
                    continue
                if limit is None:
                    if source not in periods or target not in periods:
                        raise Unparsed(f"{run}: no clock target for {source} or {target}")
                    limit = min(periods[source], periods[target])
                bounds.append((limit, name))
            if not bounds:
                kind = "into a reset synchronizer's clear " if into_reset else ""
                problems.append(f"{run}: {source} -> {target} {kind}({delay:.2f} ns) is not in the crossing table")
                continue
            results.append((run, source, target, delay, bounds))
            limit, name = min(bounds)
            if delay > limit:
                problems.append(f"{run}: {source} -> {target} at {delay:.2f} ns is over its bound of "
                                f"{limit:.2f} ns ({name})")
    return crossings, results, pads, nets, problems


def main(arguments):
    if len(arguments) < 2:
        print("usage: crossing_check.py CLOCK_PLAN RUN_DIR...", file=sys.stderr)
        return 2
    try:
        crossings, results, pads, nets, problems = check(arguments[0], arguments[1:])
    except (Unparsed, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    print("| from | to | run | delay ns | bound ns | crossing |")
    print("|---|---|---|---|---|---|")
    for run, source, target, delay, bounds in results:
        limit, name = min(bounds)
        print(f"| {source} | {target} | {run} | {delay:.2f} | {limit:.2f} | {name} |")
    for run, launch, capture, delay in pads:
        print(f"pad or untimed cell, outside the crossing table: {run}: {launch} -> {capture} {delay:.2f} ns")

    # worst direct net of each pair of clocks over every run
    print()
    print("| from | to | worst direct net ns | bound ns | crossing | nets |")
    print("|---|---|---|---|---|---|")
    pairs = {}
    for run, source, target, delay, limit, name, net in nets:
        count = pairs.get((source, target), (0.0, 0, 0, "", ""))[1] + 1
        if (source, target) not in pairs or delay > pairs[(source, target)][0]:
            pairs[(source, target)] = (delay, count, limit, name, net)
        else:
            pairs[(source, target)] = pairs[(source, target)][:1] + (count,) + pairs[(source, target)][2:]
    for (source, target), (delay, count, limit, name, net) in sorted(pairs.items()):
        print(f"| {source} | {target} | {delay:.2f} ({net}) | {limit:.2f} | {name} | {count} |")

    # worst delay and least margin of each crossing over every run
    print()
    print("| crossing | worst delay ns | least margin ns |")
    print("|---|---|---|")
    for name, *_ in crossings:
        rows = [(delay, limit) for *_, delay, bounds in results for limit, row in bounds if row == name]
        rows += [(delay, limit) for _, _, _, delay, limit, row, _ in nets if row == name]
        if rows:
            print(f"| {name} | {max(d for d, _ in rows):.2f} | {min(l - d for d, l in rows):.2f} |")
        else:
            print(f"| {name} | none routed | |")
    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


def self_test():
    import contextlib
    import io
    import shutil
    import tempfile
    folder = "tests/cases/crossing"
    good = os.path.join(folder, "routed")
    table = os.path.join(folder, "table.rst")
    read_table("doc/clocks.rst")
    cases = [
        (table, [good], None),
        (os.path.join(folder, "tight_bound.rst"), [good], "over its bound"),
    ]
    with tempfile.TemporaryDirectory() as scratch:
        def variant(name, log=None, report=True, nets=None):
            run = os.path.join(scratch, name)
            os.mkdir(run)
            text = open(os.path.join(good, "nextpnr.log")).read()
            with open(os.path.join(run, "nextpnr.log"), "w") as handle:
                handle.write(text if log is None else log(text))
            if report:
                shutil.copy(os.path.join(good, "report.json"), run)
            if nets:
                data = json.load(open(os.path.join(good, "report.json")))
                nets(data["detailed_net_timings"])
                json.dump(data, open(os.path.join(run, "report.json"), "w"))
            return run

        # a direct net between two clocks that the table does not pair
        def unlisted(nets):
            nets[0]["event"] = "posedge $glbnet$rgmii0_rxc$TRELLIS_IO_IN"
            for end in nets[0]["endpoints"]:
                end["event"] = "posedge $glbnet$link0_credit_clk$TRELLIS_IO_IN"

        def no_nets(nets):
            nets.clear()
        cases += [
            (table, [variant("garbled", lambda t: t.replace(": 8.39 ns", ": 8.39ns"))], "cannot parse"),
            (table, [variant("no_section", lambda t: t.replace("Max delay", "Delay"))], "no Max delay"),
            (table, [variant("no_report", report=False)], "no report.json"),
            (table, [variant("disagree", lambda t: t.replace(": 8.39 ns", ": 8.69 ns"))], "in report.json"),
            (table, [variant("unlisted", nets=unlisted)], "not in the crossing table"),
            (table, [variant("no_nets", nets=no_nets)], "no detailed net timings"),
        ]
        for index, (table, runs, expected) in enumerate(cases):
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                result = main([table] + runs)
            text = output.getvalue()
            if (result == 0) != (expected is None) or (expected and expected not in text):
                print(text)
                print(f"self-test case {index}: expected {expected or 'a pass'}, got exit status {result}")
                return 1
    print("self-test passed")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    sys.exit(main(sys.argv[1:]))
