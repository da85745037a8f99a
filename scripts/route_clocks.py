# nextpnr --pre-route script for the routing run of a placed design: a design
# written after packing has lost the constraint file's clock targets (its clock
# nets are renamed), so every clock takes the target that the placement run
# reported for it, read from the placement log named by CLOCK_LOG. a log without
# clock lines or a clock net missing from the design stops the run
import os
import re

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)':\s+[0-9.]+ MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)")

targets = {}
with open(os.environ["CLOCK_LOG"]) as log:
    for line in log:
        match = FREQUENCY.search(line)
        if match:
            targets[match.group(1)] = float(match.group(2))
if not targets:
    raise RuntimeError(f"route_clocks: no clock targets in {os.environ['CLOCK_LOG']}")

for name, target in sorted(targets.items()):
    if name not in ctx.nets:
        raise RuntimeError(f"route_clocks: clock net {name} is not in the design")
    ctx.addClock(name, target)
print(f"route_clocks: {len(targets)} clock targets from the placement run")
