#!/usr/bin/env python3
# ==============================================================
# net_trace.py   One net's routing and parasitics compared
# ==============================================================
"""Usage: net_trace.py NET DEF SPEF [SPEF ...]

DEF is the routed layout; each SPEF holds the net's parasitics (the
routed extraction, or the estimates that a stage writes). The script
prints the net's wire length on each layer and its cuts by via from the
DEF, then for each SPEF the wire capacitance and the resistance from the
driver to each load, found as the least resistance through the net's
resistor network. A net that a file does not hold, or a SPEF net without
a driver, stops the script.
"""
import collections
import heapq
import re
import sys


def read_def_net(path, name):
    lines = []
    with open(path) as source:
        for line in source:
            if not lines and not re.match(r"\s*- %s\s" % re.escape(name), line + " "):
                continue
            lines.append(line)
            if line.rstrip().endswith(";"):
                break
    if not lines:
        sys.exit("net_trace: %s not in %s" % (name, path))
    lengths = collections.Counter()
    cuts = collections.Counter()
    for line in lines:
        match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\w+)\s+(.*)", line)
        if not match:
            continue
        layer, body = match.groups()
        if "RECT" in body:
            continue
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", body)
        previous = None
        for x, y in points:
            if previous:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
        for word in re.sub(r"\([^)]*\)", " ", body).split():
            if word != ";":
                cuts[word] += 1
    return lengths, cuts


def read_spef_net(path, name):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^\*R_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    if not units or units.groups() != ("1", "OHM"):
        sys.exit("net_trace: %s gives no resistance unit of 1 OHM" % path)
    match = re.search(r"^\*(\d+)\s+%s\s*$" % re.escape(name), text, re.M)
    if not match:
        sys.exit("net_trace: %s not in the name map of %s" % (name, path))
    index = "*" + match.group(1)
    start = re.search(r"^\*D_NET\s+%s\s+(\S+)" % re.escape(index), text, re.M)
    if not start:
        sys.exit("net_trace: no parasitics of %s in %s" % (name, path))
    end = text.index("*END", start.end())
    body = text[start.end():end].split("\n")
    driver = None
    loads = []
    graph = collections.defaultdict(list)
    section = None
    for line in body:
        words = line.split()
        if not words:
            continue
        if words[0].startswith("*") and words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
            continue
        if section == "*CONN" and words[0] in ("*I", "*P"):
            if words[2] == "O":
                driver = words[1]
            else:
                loads.append(words[1])
        elif section == "*RES" and len(words) >= 4:
            ohms = float(words[3])
            graph[words[1]].append((words[2], ohms))
            graph[words[2]].append((words[1], ohms))
    if driver is None:
        sys.exit("net_trace: %s has no driver in %s" % (name, path))
    distance = {driver: 0.0}
    queue = [(0.0, driver)]
    while queue:
        ohms, node = heapq.heappop(queue)
        if ohms > distance[node]:
            continue
        for neighbour, step in graph[node]:
            if ohms + step < distance.get(neighbour, float("inf")):
                distance[neighbour] = ohms + step
                heapq.heappush(queue, (ohms + step, neighbour))
    unreached = [load for load in loads if load not in distance]
    if unreached:
        sys.exit("net_trace: %s does not reach %s in %s" % (name, ", ".join(unreached), path))
    return float(start.group(1)), {load: distance[load] for load in loads}


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    name, def_path = sys.argv[1], sys.argv[2]
    lengths, cuts = read_def_net(def_path, name)
    print("net %s in %s" % (name, def_path))
    for layer in sorted(lengths):
        print("  %-8s %9.1f um" % (layer, lengths[layer] / 1000.0))
    print("  %-8s %9.1f um" % ("total", sum(lengths.values()) / 1000.0))
    for via in sorted(cuts):
        print("  %-12s %4d cuts" % (via, cuts[via]))
    for spef in sys.argv[3:]:
        capacitance, resistance = read_spef_net(spef, name)
        print("%s: wire capacitance %.4f pF, driver to load %.0f to %.0f ohm"
              % (spef, capacitance, min(resistance.values()), max(resistance.values())))


if __name__ == "__main__":
    main()
