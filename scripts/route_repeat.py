#!/usr/bin/env python3
# usage: route_repeat.py RUN RUN_AGAIN; passes only when two routes of one placed
# design finished and wrote the same configuration byte for byte, and prints the
# core clock that each reached
import os
import sys

from timing_summary import summarize

CORE = "$glbnet$core_clk"


def first_difference(first, second):
    with open(first, "rb") as a, open(second, "rb") as b:
        offset = 0
        while True:
            block_a, block_b = a.read(1 << 20), b.read(1 << 20)
            if block_a != block_b:
                for index, (x, y) in enumerate(zip(block_a, block_b)):
                    if x != y:
                        return offset + index
                return offset + min(len(block_a), len(block_b))
            if not block_a:
                return None
            offset += len(block_a)


def main(runs):
    if len(runs) != 2:
        print("usage: route_repeat.py RUN RUN_AGAIN", file=sys.stderr)
        return 2
    problems = []
    cores = []
    for run in runs:
        clocks = summarize(run)[0]
        status_path = os.path.join(run, "exit_status")
        status = open(status_path).read().strip() if os.path.isfile(status_path) else "missing"
        if status != "0":
            problems.append(f"{run}: nextpnr exit status {status}")
        if not os.path.isfile(os.path.join(run, "fpga_top.config")):
            problems.append(f"{run}: no fpga_top.config")
        if CORE in clocks:
            cores.append(clocks[CORE][0])
            print(f"{run}: core {clocks[CORE][0]:.2f} MHz against {clocks[CORE][2]:.2f} MHz")
        else:
            problems.append(f"{run}: no frequency line for {CORE}")

    configs = [os.path.join(run, "fpga_top.config") for run in runs]
    if all(os.path.isfile(config) for config in configs):
        offset = first_difference(*configs)
        if offset is not None:
            problems.append(f"the configurations differ from byte {offset} on")
        elif len(cores) == 2 and cores[0] != cores[1]:
            problems.append(f"the configurations are equal but the logs give core {cores[0]:.2f} and {cores[1]:.2f} MHz")
    if len(cores) == 2:
        print(f"core spread over the two routes: {abs(cores[0] - cores[1]):.2f} MHz")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print(f"PASS: both routes wrote the same configuration ({os.path.getsize(configs[0])} bytes)")
    return 0


LOG = "Info: Max frequency for clock '$glbnet$core_clk': {} MHz (PASS at 50.00 MHz)\n"


def self_test():
    import tempfile
    config = ".device LFE5U-85F\n.tile R2C2:PLC2\nword_1 00000010\n"
    cases = [
        ((config, "0", "50.59"), (config, "0", "50.59"), 0),
        ((config, "0", "50.59"), (config.replace("00000010", "00000011"), "0", "50.59"), 1),
        ((config, "0", "50.59"), (config + "word_2 1\n", "0", "50.59"), 1),
        ((config, "0", "50.59"), (None, "0", "50.59"), 1),
        ((config, "0", "50.59"), (config, "1", "50.59"), 1),
        ((config, "0", "50.59"), (config, "0", None), 1),
        ((config, "0", "50.59"), (config, "0", "53.15"), 1),
    ]
    for index, cells in enumerate(cases):
        *pair, expected = cells
        with tempfile.TemporaryDirectory() as top:
            runs = []
            for number, (text, status, core) in enumerate(pair):
                run = os.path.join(top, f"run{number}")
                os.mkdir(run)
                files = [("exit_status", status), ("nextpnr.log", LOG.format(core) if core else "Info: done\n")]
                files += [("fpga_top.config", text)] if text is not None else []
                for name, content in files:
                    with open(os.path.join(run, name), "w") as handle:
                        handle.write(content)
                runs.append(run)
            result = main(runs)
        if result != expected:
            print(f"self-test case {index}: expected {expected}, got {result}")
            return 1
    print("self-test passed")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    sys.exit(main(sys.argv[1:]))
