# nextpnr --pre-route script: writes the placement, one "x y type name" line per
# placed cell, to the file named by PLACE_DUMP
import os

with open(os.environ["PLACE_DUMP"], "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            loc = ctx.getBelLocation(cell.bel)
            out.write(f"{loc.x} {loc.y} {cell.type} {name}\n")
