#!/usr/bin/env python3
"""Spare cell check of a placed or final DEF."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

# targets of the specification
REACH = 25.0
PREFIX = "spare_"
SIZE = r"x(\d+)f?_ASAP7_75t_[A-Z]+$"
CONTENTS = [
    ("inverter", r"^INV" + SIZE, 2, 1),
    ("NAND2", r"^NAND2" + SIZE, 2, 1),
    ("NOR2", r"^NOR2" + SIZE, 2, 1),
    ("AOI21", r"^AOI21" + SIZE, 1, 1),
    ("OAI21", r"^OAI21" + SIZE, 1, 1),
    ("XOR2 or XNOR2", r"^XN?OR2" + SIZE, 1, 1),
    ("AO22 or multiplexer", r"^(AO22|MUX2?)" + SIZE, 1, 1),
    ("buffer of drive 4 or more", r"^BUF" + SIZE, 1, 4),
]
TIE = r"^TIELO" + SIZE
FLOP = r"^SDFH" + SIZE
FLOP_COUNTS = (0, 2)
CLOCK_PORTS = ("clk_core", "clk_fabric")
ENABLE_PORT = "scan_en"
# pins of a spare flop that the chain and the tree drive
FLOP_LINKS = ("CLK", "SE", "SI")

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def counted(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def read_settings(path, platform):
    env = dict(os.environ, PLATFORM_DIR=platform, FLOW_BUILD=".")
    script = ("source {%s}\n"
              "foreach name {tech_lef cell_lefs macro_lefs macro_halo} {\n"
              "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
              "}\n") % os.path.abspath(path)
    result = subprocess.run(["tclsh"], input=script, env=env, text=True,
                            capture_output=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


def read_lef(paths):
    """Sizes of cells and sites, and pin directions."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(m.group(1), int(m.group(2)) / units, int(m.group(3)) / units, int(m.group(4)),
             int(m.group(5)) / units)
            for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+",
                                 text, re.M)]
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1].replace("\\", "")] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    nets = {}
    for statement in statements(text, "NETS"):
        head = statement.split("+")[0]
        name = head.split()[1].replace("\\", "")
        nets[name] = [(instance.replace("\\", ""), pin)
                      for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    pins = {}
    for statement in statements(text, "PINS"):
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        pins[statement.split()[1].replace("\\", "")] = direction.group(1) if direction else None
    blockages = [[int(v) / units for v in m.groups()] for m in re.finditer(
        r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
        text[text.find("\nBLOCKAGES"):text.find("END BLOCKAGES")] if "\nBLOCKAGES" in text else "")]
    return {"units": units, "rows": rows, "components": components, "nets": nets,
            "pins": pins, "blockages": blockages}


def read_changes(path):
    """Rows of a change list, with the lines that are neither a use nor a cut."""
    uses, cuts, unread = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace("\\", "").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "use" and len(words) >= 6:
                uses.append((number, *words[1:6]))
            elif words[0] == "cut" and len(words) >= 6:
                cuts.append((number, *words[1:6]))
            else:
                unread.append(f"line {number} unread ({' '.join(words)})")
    return uses, cuts, unread


def free_sites(rows, sizes, keepouts):
    """Centres of the row sites clear of the keep-outs, one array a row."""
    found = []
    for site, x, y, count, step in rows:
        height = sizes[site][1]
        xs = x + (np.arange(count) + 0.5) * step
        center_y = y + height / 2
        free = np.ones(count, dtype=bool)
        for x0, y0, x1, y1 in keepouts:
            if y0 < center_y < y1:
                free &= ~((xs > x0) & (xs < x1))
        if free.any():
            found.append((xs[free], center_y))
    return found


def reach(sites, points):
    """Farthest site from its nearest point, x plus y, with that site and point."""
    point_x = np.array([p[0] for p in points])
    point_y = np.array([p[1] for p in points])
    worst = (-1.0, None, None)
    for xs, center_y in sites:
        distance = np.abs(xs[:, None] - point_x[None, :]) + np.abs(center_y - point_y)[None, :]
        nearest = distance.min(axis=1)
        index = int(nearest.argmax())
        if nearest[index] > worst[0]:
            worst = (float(nearest[index]), (float(xs[index]), center_y),
                     points[int(distance[index].argmin())][2])
    return worst


def drive_of(master):
    return int(re.search(SIZE, master).group(1))


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and a[2] > b[0] + 1e-6 and a[1] < b[3] - 1e-6 and a[3] > b[1] + 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--report", help="group table of the spares stage")
    parser.add_argument("--changes", help="change list of a metal-only change")
    parser.add_argument("--table", help="table of the unused cells by kind and their reach")
    args = parser.parse_args()

    settings = read_settings(args.settings, args.platform)
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    sizes, directions = read_lef(lefs)
    halo = float(settings["macro_halo"])
    design = read_def(args.def_file)
    components = design["components"]

    # connectivity
    pins_of = defaultdict(dict)
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if design["pins"].get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            pins_of[instance][pin] = net
            master = components.get(instance, {}).get("master")
            if directions.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (instance, pin)

    def is_repeater(instance):
        return bool(re.match(r"(BUF|HB|INV)", components.get(instance, {}).get("master", "")))

    def source_port(net):
        """Input port behind a net, through buffers and inverters."""
        for _ in range(64):
            if net is None or net not in driver:
                return None
            instance, pin = driver[net]
            if instance == "PIN":
                return pin
            if not is_repeater(instance):
                return None
            net = pins_of[instance].get("A")
        return None

    def scan_loads(net):
        """Loads reached through repeaters, each as instance and pin."""
        reached, stack = [], [net]
        while stack:
            current = stack.pop()
            for instance, pin in design["nets"].get(current, []):
                if (instance, pin) == driver.get(current):
                    continue
                if instance != "PIN" and is_repeater(instance) and pin == "A" and pins_of[instance].get("Y"):
                    stack.append(pins_of[instance]["Y"])
                else:
                    reached.append((instance, pin))
        return reached

    # groups by name
    groups = defaultdict(list)
    for name in components:
        match = re.match(re.escape(PREFIX) + r"(\d+)_", name)
        if match:
            groups[f"{PREFIX}{match.group(1)}"].append(name)
    flop_groups = {g for g, members in groups.items()
                   if any(re.match(FLOP, components[m]["master"]) for m in members)}
    report(bool(groups), "groups", f"{len(groups)} groups of {sum(len(m) for m in groups.values())} cells, "
           f"{len(flop_groups)} with flops")

    if args.report:
        listed = {}
        with open(args.report) as table:
            lines = table.read().splitlines()
        for line in lines[1:]:
            words = line.split()
            if len(words) < 5 or not words[3].isdigit():
                report(False, "groups/listed", f"unread line in {args.report}: {line!r}")
                break
            listed[words[0]] = int(words[3])
        changed = [f"{g} {n} cells, {len(groups.get(g, []))} in the layout"
                   for g, n in listed.items() if len(groups.get(g, [])) != n]
        extra = sorted(set(groups) - set(listed))
        report(bool(listed) and not changed and not extra, "groups/listed",
               f"{len(listed)} groups in the stage's table" + (f", changed: {changed[:5]}" if changed else "")
               + (f", not in the table: {extra[:5]}" if extra else ""))
    if not groups:
        return finish()

    # change list
    uses = {}
    used_cells = set()
    if args.changes:
        try:
            rows, cuts, wrong = read_changes(args.changes)
        except (OSError, UnicodeDecodeError) as error:
            rows, cuts, wrong = [], [], [str(error)]
        group_of = {m: g for g, members in groups.items() for m in members}
        for number, group, cell, master, pin, net in rows:
            where = f"line {number} {cell}/{pin}"
            if cell not in components:
                wrong.append(f"{where}, no such cell")
            elif cell not in group_of:
                wrong.append(f"{where}, no spare cell")
            elif group_of[cell] != group:
                wrong.append(f"{where}, in {group_of[cell]}, not {group}")
            elif components[cell]["master"] != master:
                wrong.append(f"{where}, a {components[cell]['master']}, not {master}")
            elif re.match(TIE, master):
                wrong.append(f"{where}, the tie cell of its group")
            elif directions[master].get(pin) not in ("INPUT", "OUTPUT"):
                wrong.append(f"{where}, no signal pin of {master}")
            elif re.match(FLOP, master) and pin in FLOP_LINKS:
                wrong.append(f"{where}, stays on its clock, enable or chain")
            elif uses.get((cell, pin), net) != net:
                wrong.append(f"{where}, listed on {uses[(cell, pin)]} and on {net}")
            else:
                uses[(cell, pin)] = net
                used_cells.add(cell)
        report(not wrong, "changes", f"{counted(len(rows), 'use')} of {counted(len(used_cells), 'spare cell')} "
               f"and {counted(len(cuts), 'cut')} in {args.changes}" + (f", wrong: {wrong[:5]}" if wrong else ""))

    def drives(instance, pin):
        if instance == "PIN":
            return design["pins"].get(pin) == "INPUT"
        return directions.get(components.get(instance, {}).get("master"), {}).get(pin) == "OUTPUT"

    def on_chain(instance, pin):
        return ((instance == "PIN" and pin.startswith("scan_out"))
                or (components.get(instance, {}).get("master", "").startswith("SDFH") and pin == "SI"))

    # contents
    wrong = []
    for group, members in sorted(groups.items()):
        masters = [components[m]["master"] for m in members]
        missing = []
        for label, pattern, count, drive in CONTENTS:
            found = sum(1 for m in masters if re.match(pattern, m) and drive_of(m) >= drive)
            if found < count:
                missing.append(f"{count - found} {label}")
        ties = sum(1 for m in masters if re.match(TIE, m))
        if ties != 1:
            missing.append(f"{ties} tie cells, not one")
        flops = sum(1 for m in masters if re.match(FLOP, m))
        if flops not in FLOP_COUNTS:
            missing.append(f"{flops} scan flops")
        unknown = [m for m in masters if not (re.match(TIE, m) or re.match(FLOP, m)
                                              or any(re.match(p, m) for _, p, _, _ in CONTENTS))]
        if unknown:
            missing.append(f"cells outside the list: {unknown[:3]}")
        if missing:
            wrong.append(f"{group} ({', '.join(missing)})")
    report(not wrong, "contents", f"{len(groups)} groups checked against the list"
           + (f", short: {'; '.join(wrong[:5])}" if wrong else ""))

    # ties and open outputs
    untied = []
    used = []
    for group, members in sorted(groups.items()):
        tie = [m for m in members if re.match(TIE, components[m]["master"])]
        tie_net = pins_of[tie[0]].get("L") if len(tie) == 1 else None
        if tie_net is None:
            untied.append(f"{group} has no tie net")
            continue
        strangers = [i for i, _ in design["nets"][tie_net] if i not in members]
        if strangers:
            untied.append(f"{tie_net} reaches {strangers[:3]}")
        for member in members:
            master = components[member]["master"]
            flop = re.match(FLOP, master)
            for pin, direction in directions[master].items():
                net = pins_of[member].get(pin)
                listed = uses.get((member, pin))
                if direction == "INPUT" and not (flop and pin in FLOP_LINKS):
                    if listed is not None and net != listed:
                        untied.append(f"{member}/{pin} on {net}, listed on {listed}")
                    elif listed is None and net != tie_net:
                        untied.append(f"{member}/{pin} on {net}")
                if direction == "OUTPUT" and member not in tie:
                    if listed is not None:
                        others = [f"{i}/{p}" for i, p in design["nets"].get(net, [])
                                  if (i, p) != (member, pin) and drives(i, p)]
                        if net != listed:
                            used.append(f"{member}/{pin} on {net}, listed on {listed}")
                        elif others:
                            used.append(f"{member}/{pin} shares {net} with {others[:3]}")
                        elif flop and not any(on_chain(i, p) for i, p in scan_loads(net)):
                            used.append(f"{member}/{pin} no longer drives its scan chain")
                    elif net is None:
                        continue
                    elif flop:
                        bad = [f"{i}/{p}" for i, p in scan_loads(net) if not on_chain(i, p)]
                        if bad:
                            used.append(f"{member}/{pin} drives {bad[:3]}")
                    elif len(design["nets"][net]) > 1:
                        used.append(f"{member}/{pin} on {net}")
    report(not untied, "ties", "every input held low by the tie cell of its group"
           + (" or on its listed net" if args.changes else "")
           + (f", not so: {untied[:5]}" if untied else ""))
    report(not used, "outputs", "gate outputs open" + (" or on their listed nets" if args.changes else "")
           + ", flop outputs on the scan chains" + (" and their listed loads" if args.changes else " only")
           + (f", used: {used[:5]}" if used else ""))

    # flops
    registers = {name for name, c in components.items()
                 if re.match(r"(SDF|DFF)", c["master"]) and not name.startswith(PREFIX)}
    problems = []
    clocks = defaultdict(int)
    flop_clock = {}
    for group in sorted(flop_groups):
        for member in groups[group]:
            if not re.match(FLOP, components[member]["master"]):
                continue
            pins = pins_of[member]
            port = source_port(pins.get("CLK"))
            clocks[port] += 1
            flop_clock[member] = port
            if port not in CLOCK_PORTS:
                problems.append(f"{member} clocked from {port}")
            neighbours = [i for i, p in design["nets"].get(pins.get("CLK"), []) if i in registers]
            if not neighbours:
                problems.append(f"{member} shares its clock net with no register")
            if source_port(pins.get("SE")) != ENABLE_PORT:
                problems.append(f"{member} SE not on {ENABLE_PORT}")
            si = pins.get("SI")
            if si is None or si not in driver:
                problems.append(f"{member} SI undriven")
    report(not problems, "flops", f"{sum(clocks.values())} spare flops, "
           + ", ".join(f"{n} on {c}" for c, n in sorted(clocks.items(), key=lambda i: str(i[0])))
           + (f", faults: {problems[:5]}" if problems else ""))

    # cells used and left
    for group, members in sorted(groups.items()):
        taken = sorted(m for m in members if m in used_cells)
        if taken:
            report(True, f"used/{group}", f"{len(taken)} of {len(members)} cells used "
                   f"({', '.join(taken)}), {len(members) - len(taken)} left")
    total = sum(len(m) for m in groups.values())
    report(True, "used", f"{counted(len(used_cells), 'cell')} used in "
           f"{counted(len({g for g, m in groups.items() if used_cells & set(m)}), 'group')}, "
           f"{total - len(used_cells)} of {total} left")

    # placement
    macros = [box_of(c, sizes) for c in components.values()
              if c["master"] in sizes and c["master"].startswith("fakeram") and c["x"] is not None]
    keepouts = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in macros]
    keepouts += [tuple(b) for b in design["blockages"]]
    misplaced = []
    for group, members in sorted(groups.items()):
        for member in members:
            component = components[member]
            if component["x"] is None or component["master"] not in sizes:
                misplaced.append(f"{member} unplaced")
            elif any(overlaps(box_of(component, sizes), k) for k in keepouts):
                misplaced.append(f"{member} in a macro's halo or a blockage")
    report(not misplaced, "placement", "every spare cell placed clear of the macros' halos and blockages"
           + (f", not so: {misplaced[:5]}" if misplaced else ""))

    # reach of every site, to the middle of each group's gates
    centers = []
    for group, members in sorted(groups.items()):
        boxes = [box_of(components[m], sizes) for m in members
                 if components[m]["x"] is not None and components[m]["master"] in sizes
                 and not re.match(FLOP, components[m]["master"])]
        if boxes:
            centers.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2, group))
    sites = free_sites(design["rows"], sizes, keepouts)
    if not sites or not centers:
        report(False, "reach", f"{len(sites)} rows with free sites and {len(centers)} placed groups in the DEF")
        return finish()
    distance, (x, y), group = reach(sites, centers)
    report(distance <= REACH, "reach", f"{sum(len(xs) for xs, _ in sites)} sites, farthest {distance:.2f} um "
           f"from a group (site at {x:.3f} {y:.3f} um, nearest {group}), at most {REACH}")

    # reach of the unused cells of each kind, from their centres
    left = sorted(m for members in groups.values() for m in members
                  if m not in used_cells and components[m]["x"] is not None and components[m]["master"] in sizes)
    kinds = [(label.split()[0], label, [m for m in left if re.match(pattern, components[m]["master"])
                                        and drive_of(components[m]["master"]) >= drive])
             for label, pattern, _, drive in CONTENTS]
    kinds += [(f"flop_{clock}", f"scan flop on {clock}", [m for m in left if flop_clock.get(m) == clock])
              for clock in CLOCK_PORTS]
    rows = []
    for key, label, members in kinds:
        if not members:
            report(False, f"reach/{key}", f"no unused {label} left")
            rows.append((label, 0, None, None, None))
            continue
        points = []
        for member in members:
            x0, y0, x1, y1 = box_of(components[member], sizes)
            points.append(((x0 + x1) / 2, (y0 + y1) / 2, member))
        distance, (x, y), nearest = reach(sites, points)
        report(True, f"reach/{key}", f"{label}, {len(points)} left, farthest site {distance:.2f} um away "
               f"(at {x:.3f} {y:.3f} um, nearest {nearest})")
        rows.append((label, len(points), distance, (x, y), nearest))
    if args.table:
        write_table(args.table, args.def_file, args.changes, rows)
    return finish()


def write_table(path, def_file, changes, rows):
    with open(path, "w") as table:
        table.write(f"# unused spare cells by kind in {def_file}"
                    + (f" after the change list {changes}" if changes else "") + "\n")
        table.write(f"{'kind':30s} {'left':>5s} {'farthest_um':>11s} {'site_x_um':>9s} {'site_y_um':>9s}  nearest\n")
        for label, left, distance, site, nearest in rows:
            if distance is None:
                table.write(f"{label:30s} {left:5d} {'-':>11s} {'-':>9s} {'-':>9s}  -\n")
            else:
                table.write(f"{label:30s} {left:5d} {distance:11.2f} {site[0]:9.3f} {site[1]:9.3f}  {nearest}\n")


def finish():
    if failures:
        print(f"{len(failures)} items failed")
        return 1
    print("all items pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
