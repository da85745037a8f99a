#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# coverage is written after the final blocks, under the case name, so that
# parallel cases never share a file
anchor = "  top->final();\n"
write = ('  if (const char* directory = std::getenv("COVERAGE_DIR"))\n'
         '    context->coveragep()->write(std::string(directory) + "/" + definition.name + ".dat");\n')

if text.count(anchor) != 1:
    sys.exit("coverage_main: '%s' not found once in %s" % (anchor.strip(), source))
text = "#include <cstdlib>\n#include <string>\n#include <verilated_cov.h>\n" + text.replace(anchor, anchor + write)

with open(target, "w") as handle:
    handle.write(text)
