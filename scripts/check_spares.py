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
                if direction == "INPUT" and not (flop and pin in FLOP_LINKS) and net != tie_net:
                    untied.append(f"{member}/{pin} on {net}")
                if direction == "OUTPUT" and net is not None and member not in tie:
                    if flop:
                        loads = scan_loads(net)
                        bad = [f"{i}/{p}" for i, p in loads
                               if not ((i == "PIN" and p.startswith("scan_out"))
                                       or (components.get(i, {}).get("master", "").startswith("SDFH") and p == "SI"))]
                        if bad:
                            used.append(f"{member}/{pin} drives {bad[:3]}")
                    elif len(design["nets"][net]) > 1:
                        used.append(f"{member}/{pin} on {net}")
    report(not untied, "ties", "every input held low by the tie cell of its group"
           + (f", not so: {untied[:5]}" if untied else ""))
    report(not used, "outputs", "gate outputs open, flop outputs on the scan chains only"
           + (f", used: {used[:5]}" if used else ""))

    # flops
    registers = {name for name, c in components.items()
                 if re.match(r"(SDF|DFF)", c["master"]) and not name.startswith(PREFIX)}
    problems = []
    clocks = defaultdict(int)
    for group in sorted(flop_groups):
        for member in groups[group]:
            if not re.match(FLOP, components[member]["master"]):
                continue
            pins = pins_of[member]
            port = source_port(pins.get("CLK"))
            clocks[port] += 1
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
    if not design["rows"] or not centers:
        report(False, "reach", f"{len(design['rows'])} rows and {len(centers)} placed groups in the DEF")
        return finish()
    group_x = np.array([c[0] for c in centers])
    group_y = np.array([c[1] for c in centers])
    worst = (-1.0, None, None)
    sites = 0
    for site, x, y, count, step in design["rows"]:
        height = sizes[site][1]
        xs = x + (np.arange(count) + 0.5) * step
        center_y = y + height / 2
        free = np.ones(count, dtype=bool)
        for x0, y0, x1, y1 in keepouts:
            if y0 < center_y < y1:
                free &= ~((xs > x0) & (xs < x1))
        xs = xs[free]
        if not len(xs):
            continue
        sites += len(xs)
        distance = np.abs(xs[:, None] - group_x[None, :]) + np.abs(center_y - group_y)[None, :]
        nearest = distance.min(axis=1)
        index = int(nearest.argmax())
        if nearest[index] > worst[0]:
            worst = (float(nearest[index]), (float(xs[index]), center_y),
                     centers[int(distance[index].argmin())][2])
    distance, (x, y), group = worst
    report(distance <= REACH, "reach", f"{sites} sites, farthest {distance:.2f} um from a group "
           f"(site at {x:.3f} {y:.3f} um, nearest {group}), at most {REACH}")
    return finish()


def finish():
    if failures:
        print(f"{len(failures)} items failed")
        return 1
    print("all items pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
