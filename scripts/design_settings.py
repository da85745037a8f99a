#!/usr/bin/env python3
# usage: design_settings.py IN_JSON OUT_JSON NAME=VALUE...
# copies a design that nextpnr wrote with --write and sets nextpnr settings in it.
# nextpnr takes the settings stored in the design over its command line, so a
# placed design is routed again with other router settings this way, e.g.
#   router=router2 timing_driven=00000000000000000000000000000000 router2/bbMargin/x=8
# a boolean is written as nextpnr writes it, in 32 binary digits. a design
# without exactly one module with settings stops the script
import json
import sys

if len(sys.argv) < 4:
    sys.exit("usage: design_settings.py IN_JSON OUT_JSON NAME=VALUE...")
design = json.load(open(sys.argv[1]))
modules = [m for m in design.get("modules", {}).values() if "settings" in m]
if len(modules) != 1:
    sys.exit(f"design_settings: expected one module with settings, found {len(modules)}")
settings = modules[0]["settings"]
for item in sys.argv[3:]:
    if "=" not in item:
        sys.exit(f"design_settings: not NAME=VALUE: {item}")
    name, value = item.split("=", 1)
    settings[name] = value
    print(f"design_settings: {name} = {value}")
json.dump(design, open(sys.argv[2], "w"))
