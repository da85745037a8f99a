# nextpnr --post-route script: writes the routed delay of every arc that enters
# or leaves an i/o cell or enters a clock cell, one "arc net driver type port
# sink type port ns" line each, the top-level port of every pad, one "pad
# cell port" line each, the taps of every i/o logic cell whose delay is set,
# one "delay cell taps" line each, and the dividers and phases of every pll,
# one "pll cell name value ..." line each, to the file named by IO_DELAYS.
# nextpnr does not time the i/o logic cells, so io_budget.py reads their arcs
# from here
import os

IO_CELLS = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYG", "DELAYF"}
CLOCK_CELLS = {"DCCA", "EHXPLLL", "ECLKSYNCB", "CLKDIVF"}
PLL_SETTINGS = ["CLKI_DIV", "CLKFB_DIV", "FEEDBK_PATH", "CLKOP_DIV", "CLKOP_CPHASE", "CLKOP_FPHASE",
                "CLKOS_DIV", "CLKOS_CPHASE", "CLKOS_FPHASE"]

count = 0
with open(os.environ["IO_DELAYS"], "w") as out:
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_IO" and "B" in cell.ports and cell.ports["B"].net is not None:
            out.write(f"pad {name} {cell.ports['B'].net.name}\n")

        # the packer moves a DELAYG or DELAYF into its i/o logic cell
        if cell.type in ("IOLOGIC", "SIOLOGIC") and "DELAY.DEL_VALUE" in cell.params:
            taps = int(str(cell.params["DELAY.DEL_VALUE"]), 2)
            if taps:
                out.write(f"delay {name} {taps}\n")

        if cell.type == "EHXPLLL":
            settings = []
            for key in PLL_SETTINGS:
                value = str(cell.params[key]) if key in cell.params else "unset"
                if key != "FEEDBK_PATH" and value != "unset":
                    value = str(int(value, 2))
                settings.append(f"{key} {value}")
            out.write(f"pll {name} {' '.join(settings)}\n")

    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None:
            continue
        for user in net.users:
            sink = user.cell
            if driver.type not in IO_CELLS and sink.type not in IO_CELLS and sink.type not in CLOCK_CELLS:
                continue
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            out.write(f"arc {name} {driver.name} {driver.type} {net.driver.port} "
                      f"{sink.name} {sink.type} {user.port} {delay:.3f}\n")
            count += 1
print(f"io_delays: {count} arcs")
