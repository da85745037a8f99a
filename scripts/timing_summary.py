#!/usr/bin/env python3
import json
import os
import re
import sys

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD = re.compile(r"(\d+) [Hh]old(?:/min)? time violations?|Hold(?:/min)? time violation for clock")


def summarize(run):
    problems = []
    log_path = os.path.join(run, "nextpnr.log")
    if not os.path.isfile(log_path):
        return None, [f"{run}: no nextpnr.log"]
    with open(log_path) as handle:
        lines = handle.read().splitlines()

    # the last report of each clock is the routed one
    clocks = {}
    holds = []
    for line in lines:
        match = FREQUENCY.search(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
        if HOLD.search(line):
            holds.append(line.strip())
    if not clocks:
        problems.append(f"{run}: no clock frequency lines in the log")
    for name, (achieved, verdict, target) in clocks.items():
        if verdict != "PASS":
            problems.append(f"{run}: clock {name} at {achieved:.2f} MHz misses {target:.2f} MHz")
    if holds:
        problems.append(f"{run}: hold violations reported ({holds[0]})")

    # a design routed apart from its placement must be timed against the same
    # clock targets as the placement run, whose log holds the constraint file's
    place_path = os.path.join(run, "place.log")
    if os.path.isfile(place_path):
        placed = {}
        with open(place_path) as handle:
            for line in handle:
                match = FREQUENCY.search(line)
                if match:
                    placed[match.group(1)] = float(match.group(4))
        if not placed:
            problems.append(f"{run}: no clock frequency lines in place.log")
        for name, target in sorted(placed.items()):
            if name not in clocks:
                problems.append(f"{run}: clock {name} of the placement run is not timed after routing")
            elif abs(clocks[name][2] - target) > 0.005:
                problems.append(f"{run}: clock {name} timed against {clocks[name][2]:.2f} MHz after routing, "
                                f"{target:.2f} MHz in placement")

    status_path = os.path.join(run, "exit_status")
    status = open(status_path).read().strip() if os.path.isfile(status_path) else "missing"
    if status != "0":
        problems.append(f"{run}: nextpnr exit status {status}")

    flags_path = os.path.join(run, "flags.txt")
    flags = open(flags_path).read().strip() if os.path.isfile(flags_path) else ""
    if "--timing-allow-fail" in flags:
        problems.append(f"{run}: run used --timing-allow-fail and is not a sign-off run")
    return clocks, problems


def main(runs):
    if not runs:
        print("usage: timing_summary.py RUN_DIR...", file=sys.stderr)
        return 2
    failed = False
    for run in runs:
        clocks, problems = summarize(run)
        print(f"## {run}")
        if clocks:
            print("| clock | achieved MHz | target MHz | result |")
            print("|---|---|---|---|")
            for name in sorted(clocks):
                achieved, verdict, target = clocks[name]
                print(f"| {name} | {achieved:.2f} | {target:.2f} | {verdict} |")
        for problem in problems:
            print(f"FAIL: {problem}")
        failed = failed or bool(problems)
    return 1 if failed else 0


def self_test():
    import tempfile
    passing = "Info: Max frequency for clock 'clk': 70.10 MHz (PASS at 66.67 MHz)\n"
    cases = [
        (passing, "0", "", 0),
        (passing + "Info: Max frequency for clock 'b': 40.10 MHz (FAIL at 50.00 MHz)\n", "0", "", 1),
        (passing + "ERROR: Hold time violation for clock 'posedge clk':\n", "1", "", 1),
        ("Info: placement done\n", "0", "", 1),
        (passing, "0", "--timing-allow-fail", 1),
        (passing, "0", "", 0, passing),
        (passing, "0", "", 1, "Info: Max frequency for clock 'clk': 71.00 MHz (PASS at 66.00 MHz)\n"),
        (passing, "0", "", 1, passing + "Info: Max frequency for clock 'b': 60.00 MHz (PASS at 50.00 MHz)\n"),
        (passing, "0", "", 1, "Info: placement done\n"),
    ]
    for index, (log, status, flags, expected, *place) in enumerate(cases):
        with tempfile.TemporaryDirectory() as run:
            files = [("nextpnr.log", log), ("exit_status", status), ("flags.txt", flags)]
            files += [("place.log", text) for text in place]
            for name, text in files:
                with open(os.path.join(run, name), "w") as handle:
                    handle.write(text)
            result = main([run])
        if result != expected:
            print(f"self-test case {index}: expected {expected}, got {result}")
            return 1
    print("self-test passed")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    sys.exit(main(sys.argv[1:]))
