# nextpnr --pre-place script: fixes block rams by the file named by RAM_SITES.
# each line names a unit, an ebr row and a first column; the unit's DP16KD cells
# take the free sites of that row from that column on, in name order. a unit
# without rams, a row without room or a site used twice stops the run
import os
import re

plan = []
for line in open(os.environ["RAM_SITES"]):
    line = line.split("#")[0].strip()
    if line:
        unit, row, first = line.split()
        plan.append((unit, int(row), int(first)))

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        sites.setdefault(loc.y, []).append((loc.x, str(bel)))

rams = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        rams.append(name)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


used = set()
fixed = 0
for unit, row, first in plan:
    cells = sorted((name for name in rams if name.startswith(unit + ".")), key=natural)
    if not cells:
        raise RuntimeError(f"no DP16KD in {unit}")
    free = [bel for x, bel in sorted(sites.get(row, [])) if x >= first and bel not in used]
    if len(free) < len(cells):
        raise RuntimeError(f"row {row} from column {first} has {len(free)} free sites for the {len(cells)} rams of {unit}")
    for name, bel in zip(cells, free):
        ctx.cells[name].setAttr("BEL", bel)
        used.add(bel)
        fixed += 1

print(f"place_rams: {fixed} of {len(rams)} rams fixed")
