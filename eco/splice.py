#!/usr/bin/env python3
"""Puts the routed nets of the scratch copy into the changed DEF, every other line as it was."""

import argparse
import re
import sys

# what the change may draw: wires on M2 to M5, and vias V1 to V4 (a via
# statement names its lower metal)
WIRE_LAYERS = {"M2", "M3", "M4", "M5"}
VIAS = {"VIA12", "VIA23", "VIA34", "VIA45"}


def net_statements(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    first = body.index(";") + 1
    statements = {}
    spans = {}
    position = first
    for match in re.finditer(r"[^;]*;", body[first:]):
        statement = match.group(0)
        stripped = statement.strip()
        if stripped.startswith("-"):
            name = stripped.split()[1]
            statements[name] = statement
            spans[name] = (start + first + match.start(), start + first + match.end())
        position = match.end()
    return statements, spans


def segments(statement):
    if "+ ROUTED" not in statement:
        return []
    body = statement[statement.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
    body = re.split(r"\s\+\s(?!RECT)", body)[0]
    return [" ".join(part.split()) for part in re.split(r"\bNEW\b", body) if part.strip()]


def length_um(parts, units):
    total = 0
    for part in parts:
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part)
        if len(points) < 2:
            continue
        x0, y0 = points[0]
        for x1, y1 in points[1:]:
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
            x0, y0 = x1, y1
    return total / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changed", required=True, help="DEF with the new connections")
    parser.add_argument("--routed", required=True, help="DEF of the scratch copy")
    parser.add_argument("--nets", required=True, help="list of the touched nets")
    parser.add_argument("--base", required=True, help="DEF of the frozen layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    changed = open(args.changed).read()
    routed = open(args.routed).read()
    base = open(args.base).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", changed).group(1))
    names = open(args.nets).read().split()

    changed_nets, spans = net_statements(changed)
    routed_nets, _ = net_statements(routed)
    base_nets, _ = net_statements(base)

    faults = []
    lines = []
    pieces = []
    cursor = 0
    for name in sorted(names, key=lambda n: spans[n][0] if n in spans else -1):
        if name not in spans or name not in routed_nets:
            faults.append(f"{name}: missing from the changed or the routed DEF")
            continue
        new = routed_nets[name]
        old_head = changed_nets[name].split("+")[0].split()
        new_head = new.split("+")[0].split()
        if old_head != new_head:
            faults.append(f"{name}: the routed copy has other pins")
        before = segments(base_nets.get(name, ""))
        after = segments(new)
        added = [part for part in after if part not in before]
        removed = [part for part in before if part not in after]
        drawn = set()
        for part in added:
            words = part.split()
            layer = words[0]
            via = re.search(r"\) (\S+)$", part)
            if via and not part.endswith(")"):
                if via.group(1) not in VIAS:
                    faults.append(f"{name}: via {via.group(1)} outside V1 to V4")
                drawn.add(via.group(1))
            elif layer not in WIRE_LAYERS:
                faults.append(f"{name}: {layer} drawn outside M2 to M5: {part}")
            else:
                drawn.add(layer)
        for part in removed:
            layer = part.split()[0]
            via = re.search(r"\) (\S+)$", part)
            if via and not part.endswith(")"):
                if via.group(1) not in VIAS:
                    faults.append(f"{name}: via {via.group(1)} removed outside V1 to V4")
            elif layer not in WIRE_LAYERS:
                faults.append(f"{name}: {layer} removed outside M2 to M5: {part}")
        start, end = spans[name]
        pieces.append(changed[cursor:start])
        indent = re.match(r"\s*", changed_nets[name]).group(0)
        pieces.append(indent + new.strip())
        cursor = end
        state = "new" if not before else ("rerouted" if not set(before) & set(after) else "extended")
        lines.append(f"{name:26s} {state:9s} {len(removed):4d} {len(added):4d} {length_um(after, units):8.2f} "
                     f"{length_um(added, units):8.2f}  {' '.join(sorted(drawn))}")
    pieces.append(changed[cursor:])

    with open(args.report, "w") as report:
        report.write(f"{'net':26s} {'state':9s} {'cut':>4s} {'add':>4s} {'wire_um':>8s} {'new_um':>8s}  layers drawn\n")
        report.write("\n".join(lines) + "\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
    print(open(args.report).read(), end="")
    if faults:
        sys.exit(1)
    with open(args.out, "w") as out:
        out.write("".join(pieces))


if __name__ == "__main__":
    main()
