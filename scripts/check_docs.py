#!/usr/bin/env python3
import io
import os
import sys

import docutils.core
import docutils.utils

def check_rst(path):
    with open(path) as handle:
        text = handle.read()
    errors = io.StringIO()
    docutils.core.publish_doctree(
        text,
        source_path=path,
        settings_overrides={"report_level": docutils.utils.Reporter.WARNING_LEVEL, "warning_stream": errors, "halt_level": 5},
    )
    return [line for line in errors.getvalue().splitlines() if line.strip()]


def main(paths):
    problems = []
    rst_files = []
    for path in paths:
        if os.path.isdir(path):
            rst_files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".rst"))
        elif not os.path.isfile(path):
            problems.append(f"{path}: missing")
    if not rst_files:
        problems.append("no documents found")
    for path in rst_files:
        problems += check_rst(path)

    for problem in problems:
        print(problem)
    print(f"{len(rst_files)} documents read, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
