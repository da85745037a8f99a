#!/usr/bin/env python3
import glob
import os
import sys


def read_info(path):
    files = {}
    current = None
    with open(path) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                current = files.setdefault(os.path.realpath(line[3:]), {})
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                number = int(number)
                current[number] = max(current.get(number, 0), int(count))
            elif line == "end_of_record":
                current = None
    return files


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in spans)


def main():
    info, root, target = sys.argv[1], os.path.realpath(sys.argv[2]), float(sys.argv[3])
    rtl = os.path.join(root, "rtl")
    files = {path: lines for path, lines in read_info(info).items() if path.startswith(rtl + os.sep)}
    if not files:
        print("coverage: no rtl file in %s" % info)
        return 1

    total_lines = total_hit = 0
    rows = []
    for path in sorted(files):
        lines = files[path]
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        percent = 100.0 * hit / len(lines) if lines else 100.0
        missed = [number for number, count in lines.items() if count == 0]
        rows.append((os.path.relpath(path, root), len(lines), hit, percent, missed))

    print("%-36s %6s %6s %7s" % ("file", "lines", "hit", "percent"))
    for name, count, hit, percent, _ in rows:
        print("%-36s %6d %6d %6.1f%%%s" % (name, count, hit, percent, "" if percent >= target else "  below"))

    built = set(files)
    for path in sorted(glob.glob(os.path.join(rtl, "**", "*.sv"), recursive=True)):
        if os.path.realpath(path) not in built:
            asic = os.path.relpath(path, rtl).startswith("lib" + os.sep)
            print("%-36s %s" % (os.path.relpath(path, root), "not built" if asic else "no line points"))

    print()
    for name, _, _, percent, missed in rows:
        if missed:
            print("%s missed lines: %s" % (name, ranges(missed)))

    total = 100.0 * total_hit / total_lines
    print()
    print("total %d of %d lines, %.1f%% against a target of %.0f%%" % (total_hit, total_lines, total, target))
    return 0 if total >= target else 1


if __name__ == "__main__":
    sys.exit(main())
