#!/usr/bin/env python3
# ==============================================================
# frozen_except.py   Frozen exceptions from the ECO change list
# ==============================================================

import argparse
import re
import sys
from collections import defaultdict


def plain(name):
    return name.replace("\\", "")


def release_cells(def_path):
    names = set()
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-" and not fields[2].startswith(("sg13g2_fill", "sg13g2_decap")):
                names.add(plain(fields[1]))
    return names


def changed_cells(changes_path):
    changed = set()
    with open(changes_path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) > 1 and fields[0] in ("removed", "moved"):
                changed.add(plain(fields[1]))
    return changed


# A digit run becomes * where the pattern then names exactly the
# changed cells among the release's; other cells are listed by name
def exceptions(changed, release):
    groups = defaultdict(set)
    for name in changed:
        groups[re.sub(r"[0-9]+", "*", name)].add(name)
    patterns, names = [], []
    for pattern, members in sorted(groups.items()):
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        hits = {name for name in release if expression.fullmatch(name)}
        if len(members) > 1 and hits == members:
            patterns.append(pattern)
        else:
            names.extend(sorted(members))
    return patterns, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="5_eco1_changes.txt of the ECO run")
    parser.add_argument("start", help="DEF of the release layout")
    arguments = parser.parse_args()

    release = release_cells(arguments.start)
    changed = changed_cells(arguments.changes)
    stray = sorted(changed - release)
    if stray:
        sys.exit(f"frozen_except: {len(stray)} changed cells are not in the release, such as {stray[0]}")
    patterns, names = exceptions(changed, release)
    print(f"# {len(changed)} removed or moved release cells: {len(patterns)} patterns, {len(names)} names",
          file=sys.stderr)
    entries = [f'"{entry}"' for entry in patterns + names]
    print("except = [" + ",\n          ".join(entries) + "]")


if __name__ == "__main__":
    main()
