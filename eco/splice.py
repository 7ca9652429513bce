#!/usr/bin/env python3
"""Puts the routed nets of the scratch copy into the connected DEF, every other line as it was."""

import argparse
import re
import sys


def drawable(span):
    """Wire layers of a range such as M2-M5, and the vias from the metal below it up to its top."""
    match = re.fullmatch(r"M(\d+)-M(\d+)", span)
    if not match:
        sys.exit(f"FAIL layers: {span!r} is no range of metals such as M2-M5")
    bottom, top = int(match.group(1)), int(match.group(2))
    wires = {f"M{level}" for level in range(bottom, top + 1)}
    vias = {f"VIA{level}{level + 1}" for level in range(bottom - 1, top)}
    return wires, vias, f"M{bottom} to M{top}", f"VIA{bottom - 1}{bottom} to VIA{top - 1}{top}"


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
    parser.add_argument("--base", required=True, help="DEF of the released layout")
    parser.add_argument("--layers", required=True, help="metals that the change may draw on, as M2-M5")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    wire_layers, vias, span, via_span = drawable(args.layers)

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
                if via.group(1) not in vias:
                    faults.append(f"{name}: via {via.group(1)} outside {via_span}")
                drawn.add(via.group(1))
            elif layer not in wire_layers:
                faults.append(f"{name}: {layer} drawn outside {span}: {part}")
            else:
                drawn.add(layer)
        for part in removed:
            layer = part.split()[0]
            via = re.search(r"\) (\S+)$", part)
            if via and not part.endswith(")"):
                if via.group(1) not in vias:
                    faults.append(f"{name}: via {via.group(1)} removed outside {via_span}")
            elif layer not in wire_layers:
                faults.append(f"{name}: {layer} removed outside {span}: {part}")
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
