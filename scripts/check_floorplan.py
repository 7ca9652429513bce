#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF and the flow settings."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

# targets of the specification
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
# outline of release 1.3, in um, and the bound on the die
FROZEN_CORE = (187.812, 150.12)
FROZEN_DIE = (192.132, 154.44)
DIE_AREA_MAX = 30000.0
OUTLINE_TOLERANCE = 0.0005
ASPECT_RATIO = 1.25
ASPECT_TOLERANCE = 0.01
WEST_STRIP = 20.0
REGION = 50.0
REGION_TOLERANCE = 10.0
EDGE_TOLERANCE = 1.0
PIN_CHANNEL = 10.0
COLUMN_ORIENTATIONS = ["MY", "R0", "MY", "R0"]
TABLE_MASTER = "fakeram_256x128"
LINK_MASTER = "fakeram_256x64"
CORNER_SPAN = 20.0
# M4 and M5 tracks of the platform, in nm
TRACK_OFFSET = 12
TRACK_PITCH = 48
CHAINS = {"clk_core": range(0, 12), "clk_fabric": range(12, 16)}
CHAIN_SPREAD = 2
SIGNAL_TOP = 7
SUPPLY_LAYERS = ["M8", "M9"]
PIN_SIDES = [
    (("rec_valid", "rec_ready", "rec_data*", "clk_fabric"), "west"),
    (("desc_*",), "north"),
    (("clk_core", "rst_core_n", "rst_fabric_n"), "southwest"),
    (("scan_en", "scan_in*", "scan_out*"), "south"),
]

DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def read_settings(path, platform):
    env = dict(os.environ, PLATFORM_DIR=platform, FLOW_BUILD=".")
    script = ("source {%s}\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {[array exists $name]} continue\n"
              "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
              "}\n") % os.path.abspath(path)
    result = subprocess.run(["tclsh"], input=script, env=env, text=True,
                            capture_output=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def read_lef(paths):
    """Sizes, pin directions and layer directions."""
    sizes = {}
    directions = defaultdict(dict)
    layers = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and len(words) == 2):
                    macro = words[1]
                elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                    layer = words[1]
                elif words[0] == "DIRECTION" and layer and macro is None:
                    layers[layer] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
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
    return sizes, directions, layers


def def_statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / units for v in die]

    rows = []
    for match in re.finditer(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count = int(match.group(2)), int(match.group(3)), int(match.group(4))
        rows.append((x / units, y / units, (x + count * int(match.group(6))) / units))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        pins[name] = {
            "net": net,
            "layers": layers,
            "special": "+ SPECIAL" in statement,
            "direction": direction.group(1) if direction else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }
    design["pins"] = pins

    nets = {}
    wired_layers = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        wired_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    design["nets"] = nets
    design["pin_nets"] = {pin: net for net, connections in nets.items()
                          for instance, pin in connections if instance == "PIN"}
    design["wired_layers"] = wired_layers

    special_layers = set()
    for statement in def_statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+) [1-9]\d* \+ SHAPE STRIPE", statement))
    design["special_layers"] = special_layers
    return design


def netlist_area(path, sizes):
    area = 0.0
    instance = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(\s*$")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                area += width * height
    return area


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check_floorplan(design, settings, sizes, netlist):
    x0, y0, x1, y1 = design["die"]
    row_x0 = min(r[0] for r in design["rows"])
    row_y0 = min(r[1] for r in design["rows"])
    row_x1 = max(r[2] for r in design["rows"])
    row_y1 = max(r[1] for r in design["rows"]) + sizes[settings["site_name"]][1]
    core_width = row_x1 - row_x0
    core_height = row_y1 - row_y0

    settings_core = (float(settings["core_width"]), float(settings["core_height"]))
    report(all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(settings_core, FROZEN_CORE)),
           "settings/outline",
           f"core {settings_core[0]:.3f} x {settings_core[1]:.3f} um against "
           f"{FROZEN_CORE[0]:.3f} x {FROZEN_CORE[1]:.3f} um of the frozen outline")
    die = (x1 - x0, y1 - y0)
    report(all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(die, FROZEN_DIE))
           and die[0] * die[1] <= DIE_AREA_MAX, "die/outline",
           f"die {die[0]:.3f} x {die[1]:.3f} um = {die[0] * die[1]:.0f} um2 against "
           f"{FROZEN_DIE[0]:.3f} x {FROZEN_DIE[1]:.3f} um of the frozen outline, at most {DIE_AREA_MAX:.0f} um2")
    report(all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip((core_width, core_height), FROZEN_CORE)),
           "die/core", f"rows span {core_width:.3f} x {core_height:.3f} um")

    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                     for c in design["components"].values()
                     if c["master"] in (TABLE_MASTER, LINK_MASTER))
    cell_area = netlist_area(netlist, sizes) - macro_area
    start = (cell_area + macro_area) / (core_width * core_height)
    report(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization/start",
           f"{100 * start:.1f}% of a {core_width:.2f} x {core_height:.2f} um core "
           f"(cells {cell_area:.0f} um2 from the netlist, macros {macro_area:.0f} um2), "
           f"target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}")
    aspect = core_width / core_height
    report(abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE, "utilization/aspect",
           f"{aspect:.3f} wide to high, target {ASPECT_RATIO}")
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                      for c in design["components"].values() if c["master"] in sizes)
    print(f"INFO utilization/placed: {100 * placed_area / (core_width * core_height):.1f}% "
          "with scan flops, taps and repair buffers")
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    report(not unplaced, "placement/placed", f"{len(unplaced)} unplaced instances")
    return (row_x0, row_y0, row_x1, row_y1)


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_macros(design, settings, sizes, core):
    core_x0, core_y0, core_x1, _ = core
    components = design["components"]
    units = design["units"]
    tables, links = {}, {}
    for name, component in components.items():
        match = re.search(r"(\d+)\\?\.u_macro$", name)
        if component["master"] == TABLE_MASTER and match:
            tables[int(match.group(1))] = name
        elif component["master"] == LINK_MASTER and match:
            links[int(match.group(1))] = name
    report(sorted(tables) == [0, 1, 2, 3] and sorted(links) == [0, 1, 2, 3], "macros/found",
           f"table banks {sorted(tables)}, link banks {sorted(links)}")
    if sorted(tables) != [0, 1, 2, 3] or sorted(links) != [0, 1, 2, 3]:
        return

    macros = [tables[k] for k in range(4)] + [links[k] for k in range(4)]
    boxes = {name: macro_box(components[name], sizes) for name in macros}

    for name in macros:
        component = components[name]
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        report(orient in ("R0", "MY"), f"orientation/{name}", orient)
        report(component["status"] == "FIXED", f"macros/fixed/{name}", component["status"])
        site_width, row_height = (round(v * units) for v in sizes[settings["site_name"]])
        on_site = round((component["x"] - core_x0) * units) % site_width == 0
        on_row = round((component["y"] - core_y0) * units) % row_height == 0
        on_track = round(component["y"] * units) % TRACK_PITCH == 0
        report(on_site and on_row and on_track, f"macros/grid/{name}",
               f"({component['x']:.3f}, {component['y']:.3f}), site {on_site}, row {on_row}, M4 track {on_track}")

    # columns
    for bank in range(4):
        table, link = components[tables[bank]], components[links[bank]]
        expected = COLUMN_ORIENTATIONS[bank]
        orients = {DEF_ORIENT.get(table["orient"]), DEF_ORIENT.get(link["orient"])}
        stacked = (abs(table["x"] - link["x"]) < 1e-6
                   and boxes[links[bank]][1] >= boxes[tables[bank]][3] - 1e-6)
        report(orients == {expected} and stacked, f"orientation/column{bank}",
               f"table {table['orient']} at x {table['x']:.2f}, link {link['orient']} at x {link['x']:.2f}, "
               f"expected {expected} with the link bank above the table bank")
    order = [components[tables[k]]["x"] for k in range(4)]
    report(order == sorted(order), "orientation/column_order", f"column x {order}")
    report(abs(boxes[tables[0]][1] - core_y0) < EDGE_TOLERANCE, "macros/south_edge",
           f"table banks start {boxes[tables[0]][1] - core_y0:.2f} um above the core edge")

    strip = boxes[tables[0]][0] - core_x0
    region_a = boxes[tables[1]][0] - boxes[tables[0]][2]
    back_to_back = boxes[tables[2]][0] - boxes[tables[1]][2]
    region_b = boxes[tables[3]][0] - boxes[tables[2]][2]
    east = core_x1 - boxes[tables[3]][2]
    report(abs(strip - WEST_STRIP) <= 2.0, "macros/west_strip", f"{strip:.2f} um, target {WEST_STRIP}")
    report(abs(region_a - REGION) <= REGION_TOLERANCE and abs(region_b - REGION) <= REGION_TOLERANCE,
           "macros/regions", f"A {region_a:.2f} um, B {region_b:.2f} um, target {REGION} +/- {REGION_TOLERANCE}")
    report(0 <= back_to_back < PIN_CHANNEL, "macros/back_to_back",
           f"columns 1 and 2 stand {back_to_back:.2f} um apart")
    report(0 <= east <= EDGE_TOLERANCE, "macros/east_edge", f"column 3 ends {east:.2f} um from the core edge")

    # keep-outs in front of the pins
    for name in macros:
        lx, ly, ux, uy = boxes[name]
        pins_east = DEF_ORIENT.get(components[name]["orient"]) == "MY"
        channel = core_x1 - ux if pins_east else lx - core_x0
        for other in macros:
            if other == name:
                continue
            olx, oly, oux, ouy = boxes[other]
            if oly >= uy or ouy <= ly:
                continue
            if pins_east and olx >= ux - 1e-6:
                channel = min(channel, olx - ux)
            if not pins_east and oux <= lx + 1e-6:
                channel = min(channel, lx - oux)
        report(channel >= PIN_CHANNEL, f"keepout/channel/{name}",
               f"{channel:.2f} um in front of the {'east' if pins_east else 'west'} pin edge, "
               f"at least {PIN_CHANNEL}")

    halo = float(settings["macro_halo"])
    report(halo > 0, "keepout/halo", f"{halo} um around every macro")
    intruders = defaultdict(int)
    for component in components.values():
        master = component["master"]
        if master in (TABLE_MASTER, LINK_MASTER) or master not in sizes or component["x"] is None:
            continue
        cx0, cy0 = component["x"], component["y"]
        cx1, cy1 = cx0 + sizes[master][0], cy0 + sizes[master][1]
        for name in macros:
            lx, ly, ux, uy = boxes[name]
            if cx0 < ux + halo - 1e-6 and cx1 > lx - halo + 1e-6 and cy0 < uy + halo - 1e-6 and cy1 > ly - halo + 1e-6:
                intruders[name] += 1
    for name in macros:
        report(intruders[name] == 0, f"keepout/cells/{name}", f"{intruders[name]} cells within the halo")


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"],
                 "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(design, settings):
    die = design["die"]
    layers = {"west": settings["pin_layer_hor"], "east": settings["pin_layer_hor"],
              "north": settings["pin_layer_ver"], "south": settings["pin_layer_ver"]}
    rules = [(patterns, side) for patterns, side in PIN_SIDES]
    misses = defaultdict(list)
    counted = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        for patterns, side in rules:
            if any(re.fullmatch(p.replace("*", r".*"), name) for p in patterns):
                break
        else:
            misses["unplanned"].append(name)
            continue
        counted[side] += 1
        actual = pin_side(pin, die)
        wanted = side
        if side == "southwest":
            reach = CORNER_SPAN + float(settings["core_margin"])
            ok = actual in ("south", "west") and pin["x"] - die[0] <= reach and pin["y"] - die[1] <= reach
        else:
            ok = actual == side
        if not ok:
            misses[wanted].append(f"{name} on the {actual} edge")
            continue
        layer = layers[actual]
        if pin["layers"] != [layer]:
            misses["layer"].append(f"{name} on {pin['layers']}")
        coordinate = pin["y"] if actual in ("west", "east") else pin["x"]
        offset = round(coordinate * design["units"]) - TRACK_OFFSET
        if offset % TRACK_PITCH != 0:
            misses["track"].append(f"{name} at {coordinate:.3f}")
    for patterns, side in rules:
        report(not misses[side], f"pins/{side}",
               f"{counted[side]} pins ({', '.join(patterns)})"
               + (f", misplaced: {', '.join(misses[side][:5])}" if misses[side] else ""))
    report(not misses["unplanned"], "pins/planned", f"ports without a side: {misses['unplanned'][:5]}")
    check_pin_places(design, settings)
    report(not misses["layer"], "pins/layers", f"off layer: {misses['layer'][:5]}")
    report(not misses["track"], "pins/tracks", f"off track: {misses['track'][:5]}")


def check_pin_places(design, settings):
    """Each signal pin at its side and distance from the southwest corner in the pin table."""
    places = {name: (side, float(offset)) for name, side, offset in
              re.findall(r"\{(\S+)\} \{(\w+) (\S+) \S+ \S+ \S+\}", settings.get("pin_places", ""))}
    x0, y0, x1, y1 = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    moved = []
    for name, pin in sorted(signals.items()):
        if name not in places:
            moved.append(f"{name} not in the table")
            continue
        side, offset = places[name]
        along = pin["y"] - y0 if side in ("west", "east") else pin["x"] - x0
        edge = {"west": pin["x"] - x0 < 0.1, "east": x1 - pin["x"] < 0.1,
                "south": pin["y"] - y0 < 0.1, "north": y1 - pin["y"] < 0.1}[side]
        if not edge or abs(along - offset) > OUTLINE_TOLERANCE:
            moved.append(f"{name} at {pin['x']:.3f} {pin['y']:.3f}, table {side} {offset:.3f}")
    absent = sorted(set(places) - set(signals))
    report(bool(places) and not moved and not absent, "pins/offset",
           f"{len(signals)} signal pins against {len(places)} rows of the pin table"
           + (f", off their place: {', '.join(moved[:5])}" if moved else "")
           + (f", table rows without a pin: {', '.join(absent[:5])}" if absent else ""))


def check_layers(design, settings):
    signal = settings["signal_layers"].split("-")
    clock = settings["clock_layers"].split("-")
    ok = all(layer_number(l) is not None and 1 <= layer_number(l) <= SIGNAL_TOP for l in signal + clock)
    report(ok, "layers/signal", f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, "
           f"within M1-M{SIGNAL_TOP}")
    report(settings["supply_layers"].split() == SUPPLY_LAYERS, "layers/supply_settings",
           f"{settings['supply_layers']}")
    supply_pins = [p for p in design["pins"].values() if p["special"]]
    pin_layers = sorted({l for p in supply_pins for l in p["layers"]})
    report(bool(supply_pins) and pin_layers == ["M9"], "layers/supply_pins", f"supply pins on {pin_layers}")
    special = sorted(design["special_layers"], key=layer_number)
    report(set(SUPPLY_LAYERS) <= design["special_layers"], "layers/supply_mesh", f"supply straps on {special}")
    signal_pin_layers = sorted({l for p in design["pins"].values() if not p["special"] for l in p["layers"]})
    high = [l for l in signal_pin_layers if (layer_number(l) or 99) > SIGNAL_TOP]
    wired = sorted({l for layers in design["wired_layers"].values() for l in layers
                    if (layer_number(l) or 99) > SIGNAL_TOP})
    report(not high and not wired, "layers/signal_shapes",
           f"signal pins on {signal_pin_layers}, signal wires above M{SIGNAL_TOP}: {wired or 'none'}")


def check_scan(design, settings, directions):
    components = design["components"]
    pins_of = defaultdict(dict)
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            pins_of[instance][pin] = net
            master = components.get(instance, {}).get("master")
            if directions.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if (instance, pin) != driver.get(net):
                loads[net].append((instance, pin))

    def is_repeater(master):
        return bool(re.match(r"(BUF|HB|INV|CKINV|CKBUF)", master))

    def follow(net):
        """Scan inputs and ports reached from a net through repeaters."""
        reached, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN":
                    reached.append(("PIN", pin))
                    continue
                master = components[instance]["master"]
                if master.startswith("SDFH") and pin == "SI":
                    reached.append((instance, pin))
                elif is_repeater(master) and pin == "A":
                    output = pins_of[instance].get("Y")
                    if output:
                        stack.append(output)
        return reached

    def clock_port(instance):
        net = pins_of[instance].get("CLK")
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            next_pin = "CLK" if "CLK" in pins_of[source] else "A"
            net = pins_of[source].get(next_pin)
        return None

    def source_port(net):
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            if not is_repeater(components[source]["master"]):
                return None
            net = pins_of[source].get("A")
        return None

    flops = [n for n, c in components.items() if c["master"].startswith("SDFH")]
    plain = [n for n, c in components.items() if re.match(settings["flop_pattern"].replace("*", ".*"), c["master"])]
    report(not plain, "scan/swapped", f"{len(flops)} scan flops, {len(plain)} {settings['flop_pattern']} left")
    enable = [n for n in flops if source_port(pins_of[n].get("SE")) != settings["scan_enable_port"]]
    report(not enable, "scan/enable", f"{len(enable)} scan flops with SE not on {settings['scan_enable_port']}"
           + (f", such as {enable[0]}" if enable else ""))

    first_stage = re.compile(settings["sync_first_stage"])
    on_chain = set()
    lengths = {}
    domains = {}
    for domain, indexes in CHAINS.items():
        for index in indexes:
            port = f"scan_in[{index}]"
            net = design["pin_nets"].get(port)
            chain, problem = [], None
            reached = follow(net) if net else []
            while True:
                if len(reached) != 1:
                    problem = f"{len(reached)} successors after {chain[-1] if chain else port}"
                    break
                instance, pin = reached[0]
                if instance == "PIN":
                    if pin != f"scan_out[{index}]":
                        problem = f"ends on {pin}"
                    break
                if instance in on_chain:
                    problem = f"{instance} is on two chains"
                    break
                chain.append(instance)
                on_chain.add(instance)
                qn = pins_of[instance].get("QN")
                reached = follow(qn) if qn else []
                reached = [r for r in reached if r[0] != "PIN" or r[1].startswith("scan_out")]
            clocks = {clock_port(f) for f in chain}
            domains[index] = clocks
            if problem is None and clocks != {domain}:
                problem = f"clocks {sorted(str(c) for c in clocks)}"
            lengths[index] = len(chain)
            report(problem is None, f"scan/chain{index}",
                   f"{domain}, {len(chain)} flops, last {chain[-1] if chain else 'none'}"
                   + (f", {problem}" if problem else ""))
    off = len(flops) - len(on_chain)
    report(off == 0, "scan/coverage", f"{len(on_chain)} of {len(flops)} scan flops on the 16 chains")
    for domain, indexes in CHAINS.items():
        sizes = [lengths[i] for i in indexes]
        report(max(sizes) - min(sizes) <= CHAIN_SPREAD, f"scan/balance/{domain}",
               f"{len(sizes)} chains of {min(sizes)} to {max(sizes)} flops, spread at most {CHAIN_SPREAD}")
    for index in range(16):
        port = f"scan_out[{index}]"
        net = design["pin_nets"].get(port)
        last = None
        for _ in range(64):
            if net not in driver or driver[net][0] == "PIN":
                break
            instance = driver[net][0]
            if not is_repeater(components[instance]["master"]):
                last = instance
                break
            net = pins_of[instance].get("A")
        report(last is not None and not first_stage.search(last), f"scan/end/{port}",
               f"driven by {last}" + (", the first stage of a synchronizer" if last and first_stage.search(last) else ""))
    ties = [p for p, net in design["pin_nets"].items() if p.startswith("scan_out")
            and driver.get(net, ("", ""))[0] in components
            and components[driver[net][0]]["master"].startswith("TIE")]
    report(not ties, "scan/outputs", f"scan outputs still tied: {ties}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True, help="synthesis netlist, for the starting utilization")
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings, args.platform)
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    sizes, directions, _ = read_lef(lefs)
    design = read_def(args.def_file)

    core = check_floorplan(design, settings, sizes, args.netlist)
    check_macros(design, settings, sizes, core)
    check_pins(design, settings)
    check_layers(design, settings)
    check_scan(design, settings, directions)

    if failures:
        print(f"{len(failures)} items failed")
        return 1
    print("all items pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
