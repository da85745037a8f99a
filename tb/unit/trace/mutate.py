#!/usr/bin/env python3
import os
import sys


def load(path):
    mutants = []
    entry = {}
    for line in open(path).read().splitlines() + [""]:
        if not line.strip():
            if entry:
                mutants.append(entry)
            entry = {}
            continue
        key, _, value = line.partition(": ")
        if key not in ("name", "file", "text", "replacement", "tests") or key in entry:
            sys.exit(f"{path}: unparsed line: {line}")
        entry[key] = value
    for mutant in mutants:
        if len(mutant) != 5:
            sys.exit(f"{path}: incomplete entry {mutant.get('name', '?')}")
    return {mutant["name"]: mutant for mutant in mutants}


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: mutate.py MUTANTS names | tests NAME | apply NAME DIRECTORY")
    mutants = load(sys.argv[1])
    action = sys.argv[2]
    if action == "names":
        print(" ".join(mutants))
        return
    mutant = mutants.get(sys.argv[3]) if len(sys.argv) > 3 else None
    if mutant is None:
        sys.exit(f"unknown mutant {sys.argv[3:]}")
    if action == "tests":
        print(mutant["tests"])
    elif action == "apply":
        path = os.path.join(sys.argv[4], mutant["file"])
        source = open(path).read()
        count = source.count(mutant["text"])
        if count != 1:
            sys.exit(f"{mutant['name']}: text found {count} times in {mutant['file']}")
        open(path, "w").write(source.replace(mutant["text"], mutant["replacement"]))
    else:
        sys.exit(f"unknown action {action}")


if __name__ == "__main__":
    main()
