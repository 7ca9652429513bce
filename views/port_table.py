#!/usr/bin/env python3
"""Check the read-back timing models and set their port figures beside the
block's own port slacks."""

import argparse
import bisect
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
# the hand-off constraints must give the working constraints' slack
HANDOFF_TOLERANCE_PS = 1.0
# operating point of the figures: transitions at both pins, load on outputs
TRANSITION_PS = 20.0
LOAD_FF = 5.0


def slacks(path):
    found = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 4 and words[0] == "slack":
                found[(words[1], words[2])] = float(words[3])
    return found


def arcs(path):
    with open(path) as listing:
        return sorted(tuple(line.rstrip("\n").split("\t")) for line in listing if line.strip())


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    share = (point - low) / (high - low)
    return values[index - 1] + share * (values[index] - values[index - 1])


class Model:
    """Pins, capacitances and arcs of one extracted model."""

    def __init__(self, path):
        with open(path) as liberty:
            text = liberty.read()
        self.templates = {}
        for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\n\s*\}", text, re.S):
            kinds = re.findall(r"variable_\d\s*:\s*(\w+)", body)
            axes = [numbers(axis) for axis in re.findall(r'index_\d\("([^"]*)"\)', body)]
            self.templates[name] = list(zip(kinds, axes))
        self.pins = {}
        for chunk in re.split(r'\n    pin\("', text)[1:]:
            name = chunk.split('"', 1)[0]
            pin = {"direction": re.search(r"direction\s*:\s*(\w+)", chunk).group(1),
                   "capacitance": re.search(r"\n\s*capacitance\s*:", chunk) is not None,
                   "arcs": []}
            for body in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", chunk, re.S):
                related = re.search(r'related_pin\s*:\s*"(\w+)"', body)
                kind = re.search(r"timing_type\s*:\s*(\w+)", body).group(1)
                tables = {}
                for table, template, inner in re.findall(r"(\w+)\((\w+)\)\s*\{(.*?)\}", body, re.S):
                    tables[table] = (template, numbers(re.search(r'values\((.*?)\);', inner, re.S).group(1)))
                pin["arcs"].append({"related": related.group(1) if related else None, "type": kind,
                                    "early": "sdf_cond" in body, "tables": tables})
            self.pins[name] = pin

    def lookup(self, template, values, point):
        if template == "scalar":
            return values[0]
        axes = self.templates[template]
        if len(axes) == 1:
            return interpolate(axes[0][1], values, point[axes[0][0]])
        (first, first_axis), (second, second_axis) = axes
        rows = [values[row * len(second_axis):(row + 1) * len(second_axis)] for row in range(len(first_axis))]
        column = [interpolate(second_axis, row, point[second]) for row in rows]
        return interpolate(first_axis, column, point[first])

    def figure(self, pin, kinds, early=None):
        """Worst figure of the pin's arcs of the given types, at the operating point."""
        point = {"related_pin_transition": TRANSITION_PS, "constrained_pin_transition": TRANSITION_PS,
                 "input_net_transition": TRANSITION_PS, "total_output_net_capacitance": LOAD_FF}
        found = []
        for arc in self.pins[pin]["arcs"]:
            if arc["type"] not in kinds or (early is not None and arc["early"] != early):
                continue
            for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                if table in arc["tables"]:
                    found.append((self.lookup(*arc["tables"][table], point), arc["related"]))
        if not found:
            return None, None
        return min(found) if early else max(found)


def plain(listing):
    # the two tools differ only in the start that they give a clock tree path
    return sorted((("-" if "clock tree" in role else start), end, role) for start, end, role in listing)


def abstract_pins(path):
    with open(path) as lef:
        return {name for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", lef.read(), re.S)
                if "USE SIGNAL" in body}


def group_of(port, clock):
    return re.sub(r"\[\d+\]$", "", port), clock


def ranges(bits):
    bits = sorted(bits)
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--asynchronous", default="rst_core_n,rst_fabric_n",
                        help="inputs that the models leave without arcs")
    args = parser.parse_args()
    asynchronous = set(args.asynchronous.split(","))

    failed = 0
    tables = {}
    for corner, label in CORNERS.items():
        model = Model(f"{args.views}/hmu_{corner}.lib")
        router = arcs(f"{args.work}/arcs_{corner}.router")
        timer = arcs(f"{args.work}/arcs_{corner}.timer")
        block = {mode: slacks(f"{args.work}/block_{mode}_{corner}.txt") for mode in MODES}
        handoff = {mode: slacks(f"{args.work}/handoff_{mode}_{corner}.txt") for mode in MODES}
        through = {mode: slacks(f"{args.work}/model_{mode}_{corner}.txt") for mode in MODES}

        if plain(router) != plain(timer):
            print(f"FAIL {corner}/read: the router and OpenSTA read different arcs")
            failed += 1
        else:
            print(f"PASS {corner}/read: {len(timer)} arc sets in the router and in OpenSTA")

        # sections
        missing = []
        for clock in ("clk_core", "clk_fabric"):
            kinds = {arc["type"] for arc in model.pins.get(clock, {"arcs": []})["arcs"]}
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in kinds:
                    missing.append(f"{clock} {kind}")
        timed = {port for mode in MODES for port, _ in block[mode]}
        for name, pin in model.pins.items():
            if not pin["capacitance"]:
                missing.append(f"{name} capacitance")
            kinds = {arc["type"] for arc in pin["arcs"]}
            if name not in timed or name in asynchronous:
                continue
            if pin["direction"] == "input":
                missing += [f"{name} {kind}" for kind in ("setup_rising", "hold_rising") if kind not in kinds]
            elif "rising_edge" not in kinds:
                missing.append(f"{name} rising_edge")
        missing += [f"{port} pin" for port in sorted(abstract_pins(f"{args.views}/hmu.lef")) if port not in model.pins]
        if missing:
            print(f"FAIL {corner}/sections: {len(missing)} missing, first {', '.join(missing[:5])}")
            failed += 1
        else:
            print(f"PASS {corner}/sections: clock tree paths, every pin of the abstract with its capacitance, arcs at every timed port")

        # hand-off constraints against the working ones, every port and check
        for mode in MODES:
            if not block[mode]:
                print(f"FAIL {mode}/{corner}/hand-off: no port slack under the working constraints")
                failed += 1
                continue
            apart = []
            for key, value in sorted(block[mode].items()):
                other = handoff[mode].get(key)
                if other is None or abs(other - value) > HANDOFF_TOLERANCE_PS:
                    apart.append((key, value, other))
            if apart:
                (port, check), value, other = apart[0]
                print(f"FAIL {mode}/{corner}/hand-off: {len(apart)} of {len(block[mode])} port checks more than "
                      f"{HANDOFF_TOLERANCE_PS:.0f} ps apart or missing, first {port} {check}: {value:.1f} "
                      f"against {'none' if other is None else f'{other:.1f}'}")
                failed += 1
            else:
                worst = max(abs(handoff[mode][key] - value) for key, value in block[mode].items())
                print(f"PASS {mode}/{corner}/hand-off: {len(block[mode])} port checks, at most {worst:.2f} ps "
                      f"from the working constraints")

        # port figures by group
        for mode in MODES:
            for check in ("setup", "hold"):
                if check == "setup" and corner == "fast":
                    continue
                rows = {}
                for name, pin in model.pins.items():
                    if pin["direction"] == "input":
                        kinds = {"setup_rising"} if check == "setup" else {"hold_rising"}
                        value, clock = model.figure(name, kinds)
                    else:
                        value, clock = model.figure(name, {"rising_edge"}, early=(check == "hold"))
                    if (name, check) not in block[mode]:
                        continue
                    key = group_of(name, clock or "-")
                    row = rows.setdefault(key, {"bits": [], "figure": None, "block": None, "handoff": None,
                                                "through": None})
                    bit = re.search(r"\[(\d+)\]$", name)
                    if bit:
                        row["bits"].append(int(bit.group(1)))
                    early_output = pin["direction"] == "output" and check == "hold"
                    for field, candidate, worse in (("figure", value, min if early_output else max),
                                                    ("block", block[mode].get((name, check)), min),
                                                    ("handoff", handoff[mode].get((name, check)), min),
                                                    ("through", through[mode].get((name, check)), min)):
                        if candidate is not None:
                            row[field] = candidate if row[field] is None else worse(row[field], candidate)
                tables[(mode, corner, check)] = (label, rows)

    def show(value):
        return "-" if value is None else f"{value:.1f}"

    for (mode, corner, check), (label, rows) in tables.items():
        print()
        print(f"{mode} mode, {check} at {label}: model figure at {TRANSITION_PS:.0f} ps transitions and "
              f"{LOAD_FF:.0f} fF, worst of each group, in ps")
        figure = "setup / clock to Q, late" if check == "setup" else "hold / clock to Q, early"
        head = (f"{'ports':<30} {'clock':<11} {figure:>26} {'block slack':>12} {'hand-off slack':>15} "
                f"{'slack through model':>20}")
        print(head)
        print("-" * len(head))
        for (base, clock), row in sorted(rows.items(), key=lambda item: (item[0][1], item[0][0])):
            name = f"{base}[{ranges(row['bits'])}]" if row["bits"] else base
            print(f"{name:<30} {clock:<11} {show(row['figure']):>26} {show(row['block']):>12} "
                  f"{show(row['handoff']):>15} {show(row['through']):>20}")

    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
