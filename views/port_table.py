#!/usr/bin/env python3
"""Check the read-back timing models and set their port figures beside the
block's own port slacks."""

import argparse
import bisect
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
# the functional mode at each grade, and shift mode, which is the same at both
TIMINGS = {"func_900": "functional mode at 900 MHz", "func_800": "functional mode at 800 MHz",
           "shift": "shift mode"}
CORE_PERIODS_PS = {"func_900": 1111.0, "func_800": 1250.0, "shift": 10000.0}
SOURCES = {"block": "block's timing", "handoff": "hand-off timing"}
# the hand-off constraints must give the working constraints' slack
HANDOFF_TOLERANCE_PS = 1.0
# least slack through the models at every port: hold at FF in every timing,
# setup at SS at 900 MHz and in shift mode; the 800 MHz grade's setup is
# reported against no target, since its core period is the longer
HOLD_TARGET_PS = 10.0
SETUP_TARGETS_PS = {"func_900": 20.0, "shift": 20.0}
DESCRIPTOR_OUTPUTS = "desc_valid desc_data[*]"
# operating point of the figures: transitions at both pins, load on outputs
TRANSITION_PS = 20.0
LOAD_FF = 5.0


def report_lines(path):
    try:
        with open(path) as report:
            return report.read().splitlines()
    except OSError:
        sys.exit(f"FAIL input: {path} is missing")


def slacks(path):
    found = {}
    for line in report_lines(path):
        words = line.split()
        if len(words) == 4 and words[0] == "slack":
            found[(words[1], words[2])] = float(words[3])
    return found


def core_period(path):
    for line in report_lines(path):
        words = line.split()
        if len(words) == 3 and words[:2] == ["period", "clk_core"]:
            return float(words[2])
    return None


def clock_figures(path):
    """Mean arrival and reference register of each clock in a block report."""
    found = {}
    for line in report_lines(path):
        words = line.split()
        if len(words) == 3 and words[0] == "arrival":
            found.setdefault(words[1], {})["mean"] = float(words[2])
        elif len(words) == 5 and words[0] == "reference":
            found.setdefault(words[1], {}).update(pin=words[2], early=float(words[3]), late=float(words[4]))
    return found


def descriptor_budget(path):
    """Core period less the setup uncertainty and the descriptor outputs'
    delay at the top, in a functional hand-off file."""
    text = "\n".join(report_lines(path)).replace("\\\n", " ")
    period = re.search(r"^create_clock -name clk_core -period (\S+)", text, re.M)
    margin = re.search(r"^set_clock_uncertainty -setup (\S+) \[get_clocks clk_core\]", text, re.M)
    delay = re.search(r"^set_output_delay -clock clk_core .*-max (\S+) \[get_ports \{" + re.escape(DESCRIPTOR_OUTPUTS)
                      + r"\}\]", text, re.M)
    if not (period and margin and delay):
        sys.exit(f"FAIL input: {path} lacks the core period, its setup uncertainty or the descriptor outputs' delay")
    return float(period.group(1)), float(period.group(1)) - float(margin.group(1)) - float(delay.group(1))


def arcs(path):
    return sorted(tuple(line.split("\t")) for line in report_lines(path) if line.strip())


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

    def tree_path(self, clock, kind):
        """Clock tree path of a rising edge at the clock pin, at the operating point."""
        found = [self.lookup(*arc["tables"]["cell_rise"], {"input_net_transition": TRANSITION_PS})
                 for arc in self.pins.get(clock, {"arcs": []})["arcs"]
                 if arc["type"] == kind and "cell_rise" in arc["tables"]]
        if not found:
            return None
        return min(found) if kind.startswith("min") else max(found)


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

    verdicts = {"PASS": 0, "FAIL": 0}

    def verdict(passed, item, text):
        word = "PASS" if passed else "FAIL"
        verdicts[word] += 1
        print(f"{word} {item}: {text}")

    models = {}
    block = {}
    through = {}
    tables = {}
    for corner, label in CORNERS.items():
        model = models[corner] = Model(f"{args.views}/hmu_{corner}.lib")
        router = arcs(f"{args.work}/arcs_{corner}.router")
        timer = arcs(f"{args.work}/arcs_{corner}.timer")
        for timing in TIMINGS:
            block[(timing, corner)] = slacks(f"{args.work}/block_{timing}_{corner}.txt")
            through[(timing, corner)] = slacks(f"{args.work}/model_{timing}_{corner}.txt")
        handoff = {timing: slacks(f"{args.work}/handoff_{timing}_{corner}.txt") for timing in TIMINGS}

        verdict(plain(router) == plain(timer), f"{corner}/read",
                f"{len(timer)} arc sets in the router and in OpenSTA" if plain(router) == plain(timer)
                else "the router and OpenSTA read different arcs")

        # sections
        missing = []
        for clock in ("clk_core", "clk_fabric"):
            kinds = {arc["type"] for arc in model.pins.get(clock, {"arcs": []})["arcs"]}
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in kinds:
                    missing.append(f"{clock} {kind}")
        timed = {port for timing in TIMINGS for port, _ in block[(timing, corner)]}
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
        verdict(not missing, f"{corner}/sections",
                f"{len(missing)} missing, first {', '.join(missing[:5])}" if missing else
                "clock tree paths, every pin of the abstract with its capacitance, arcs at every timed port")

        # each timing at its grade's core period, in the block and under the
        # hand-off constraints
        for timing in TIMINGS:
            expected = CORE_PERIODS_PS[timing]
            found = {source: core_period(f"{args.work}/{source}_{timing}_{corner}.txt") for source in ("block", "handoff")}
            wrong = {source: period for source, period in found.items()
                     if period is None or abs(period - expected) > 0.5}
            verdict(not wrong, f"{timing}/{corner}/period",
                    f"clk_core at {expected:g} ps in the block's timing and under the hand-off constraints" if not wrong
                    else ", ".join(f"the {SOURCES[source]} had clk_core at "
                                   f"{'no period' if period is None else f'{period:g} ps'}"
                                   for source, period in wrong.items()) + f", not {expected:g} ps")

        # hand-off constraints against the working ones, every port and check
        for timing in TIMINGS:
            working = block[(timing, corner)]
            item = f"{timing}/{corner}/hand-off"
            if not working:
                verdict(False, item, "no port slack under the working constraints")
                continue
            apart = []
            for key, value in sorted(working.items()):
                other = handoff[timing].get(key)
                if other is None or abs(other - value) > HANDOFF_TOLERANCE_PS:
                    apart.append((key, value, other))
            if apart:
                (port, check), value, other = apart[0]
                verdict(False, item, f"{len(apart)} of {len(working)} port checks more than "
                        f"{HANDOFF_TOLERANCE_PS:.0f} ps apart or missing, first {port} {check}: {value:.1f} "
                        f"against {'none' if other is None else f'{other:.1f}'}")
            else:
                worst = max(abs(handoff[timing][key] - value) for key, value in working.items())
                verdict(True, item, f"{len(working)} port checks, at most {worst:.2f} ps from the working constraints")

        # port figures by group
        for timing in TIMINGS:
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
                    if (name, check) not in block[(timing, corner)]:
                        continue
                    key = group_of(name, clock or "-")
                    row = rows.setdefault(key, {"bits": [], "figure": None, "block": None, "handoff": None,
                                                "through": None})
                    bit = re.search(r"\[(\d+)\]$", name)
                    if bit:
                        row["bits"].append(int(bit.group(1)))
                    early_output = pin["direction"] == "output" and check == "hold"
                    for field, candidate, worse in (("figure", value, min if early_output else max),
                                                    ("block", block[(timing, corner)].get((name, check)), min),
                                                    ("handoff", handoff[timing].get((name, check)), min),
                                                    ("through", through[(timing, corner)].get((name, check)), min)):
                        if candidate is not None:
                            row[field] = candidate if row[field] is None else worse(row[field], candidate)
                tables[(timing, corner, check)] = (label, rows)

    # targets through the models, every port but the asynchronous ones
    targets = [(timing, "fast", "hold", HOLD_TARGET_PS) for timing in TIMINGS]
    targets += [(timing, "slow", "setup", SETUP_TARGETS_PS.get(timing)) for timing in TIMINGS]
    for timing, corner, check, target in targets:
        ports = sorted(port for port, kind in block[(timing, corner)] if kind == check and port not in asynchronous)
        figures = through[(timing, corner)]
        least = min(((figures[(port, check)], port) for port in ports if (port, check) in figures), default=None)
        item = f"{timing}/{corner}/{check}"
        if target is None:
            if least:
                print(f"NOTE {item}: no target, least {least[0]:.1f} ps through the {corner} model at {least[1]}")
            continue
        groups = {}
        for port in ports:
            groups.setdefault(re.sub(r"\[\d+\]$", "", port), []).append(port)
        passed = True
        for base, members in sorted(groups.items()):
            unread = [port for port in members if (port, check) not in figures]
            under = sorted((figures[(port, check)], port) for port in members
                           if (port, check) in figures and figures[(port, check)] < target)
            if unread or under:
                passed = False
                parts = []
                if under:
                    parts.append(f"{len(under)} of {len(members)} ports under {target:.0f} ps through the "
                                 f"{corner} model, least {under[0][0]:.1f} ps at {under[0][1]}")
                if unread:
                    parts.append(f"{len(unread)} without a figure through the model, first {unread[0]}")
                verdict(False, f"{item}/{base}", ", ".join(parts))
        if not ports:
            verdict(False, item, "no port timed")
        elif passed:
            verdict(True, item, f"{len(ports)} ports at least {target:.0f} ps through the {corner} model, "
                    f"least {least[0]:.1f} ps at {least[1]}")

    def show(value):
        return "-" if value is None else f"{value:.1f}"

    for (timing, corner, check), (label, rows) in tables.items():
        print()
        print(f"{TIMINGS[timing]}, {check} at {label}: model figure at {TRANSITION_PS:.0f} ps transitions and "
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

    # clock figures for the top: the registers' mean arrival, which the port
    # budgets count from, and the models' clock tree paths
    print()
    print(f"clocks: mean register arrival in the block with its derates and driver, the reference register's "
          f"early and late arrival, and the model's clock tree paths at a rising edge with {TRANSITION_PS:.0f} ps, "
          f"in ps")
    head = f"{'clock':<11} {'corner':<7} {'mean arrival':>13} {'reference':>18} {'model tree path':>18}"
    print(head)
    print("-" * len(head))
    for clock in ("clk_core", "clk_fabric"):
        for corner, label in CORNERS.items():
            figures = clock_figures(f"{args.work}/block_func_900_{corner}.txt").get(clock, {})
            shortest = models[corner].tree_path(clock, "min_clock_tree_path")
            longest = models[corner].tree_path(clock, "max_clock_tree_path")
            reference = (f"{figures['early']:.1f} to {figures['late']:.1f}" if "early" in figures else "-")
            tree = f"{shortest:.1f} to {longest:.1f}" if shortest is not None and longest is not None else "-"
            print(f"{clock:<11} {label:<7} {show(figures.get('mean')):>13} {reference:>18} {tree:>18}")

    # the descriptor outputs' share of the core period, from the reference
    # register's clock to the pin, and what the slow model takes of it
    print()
    for timing in TIMINGS:
        if not timing.startswith("func_"):
            continue
        period, budget = descriptor_budget(f"{args.views}/hmu_{timing}_slow.sdc")
        figures = through[(timing, "slow")]
        least = min(((value, port) for (port, check), value in figures.items()
                     if check == "setup" and re.fullmatch(r"desc_valid|desc_data\[\d+\]", port)), default=None)
        if least is None:
            print(f"descriptor outputs, {TIMINGS[timing]}: no setup figure through the slow model")
            continue
        print(f"descriptor outputs, {TIMINGS[timing]} ({period:g} ps): {budget:.1f} ps from the reference "
              f"register to the pin, {budget - least[0]:.1f} ps of it taken through the slow model at {least[1]}, "
              f"{least[0]:.1f} ps left")

    print()
    print(f"port table: {verdicts['PASS']} passed, {verdicts['FAIL']} failed")
    if verdicts["FAIL"]:
        sys.exit(1)


if __name__ == "__main__":
    main()
