#!/usr/bin/env python3
"""Write a top with the block's model as its one instance, and the port
constraints of the block for it at one corner."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", re.M)
# lines that name the block's own cells, which the model hides
INSIDE = re.compile(r"get_cells|get_lib_cells")
# a port budget against the clock arrival at a register of the block
BUDGET = re.compile(r"^(set_(input|output)_delay) -clock (\S+) -reference_pin \[get_pins \{[^}]*\}\] "
                    r"-(max|min) (-?\d+(?:\.\d+)?) (.*)$")


def arrivals(path):
    """Early and late arrival of each clock at its reference register."""
    found = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 5 and words[0] == "reference":
                found[words[1]] = {"early": float(words[3]), "late": float(words[4])}
    return found


def fixed(command, found):
    """The model hides the register, so its arrival at this corner goes into
    the budget: late for input setup and output hold, early otherwise."""
    match = BUDGET.match(command.strip())
    if not match:
        if "-reference_pin" in command:
            sys.exit(f"wrapper: budget not understood: {command.strip()}")
        return command
    name, direction, clock, kind, budget, ports = match.groups()
    if clock not in found:
        sys.exit(f"wrapper: no arrival of {clock} in the block report")
    late = (direction == "input") == (kind == "max")
    arrival = found[clock]["late" if late else "early"]
    value = float(budget) + arrival if direction == "input" else float(budget) - arrival
    return f"{name} -clock {clock} -{kind} {value:.3f} {ports}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="hand-off constraints of one mode and corner")
    parser.add_argument("--block", required=True, help="block timing report of that mode and corner")
    parser.add_argument("--out", required=True, help="stem of the netlist and constraints written")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        head = netlist.read(200000)
    ports = [(direction, width or "", name) for direction, width, name in DECLARATION.findall(head)
             if name not in ("VDD", "VSS")]
    if not ports:
        sys.exit(f"wrapper: no ports in {args.netlist}")

    lines = [f"module hmu_top ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append("  hmu u_hmu (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", "endmodule", ""]
    with open(args.out + ".v", "w") as out:
        out.write("\n".join(lines))

    with open(args.sdc) as sdc:
        commands = sdc.read().replace("\\\n", " ").splitlines()
    found = arrivals(args.block)
    kept = [fixed(command, found) for command in commands
            if command.strip() and not command.lstrip().startswith("#") and not INSIDE.search(command)]
    with open(args.out + ".sdc", "w") as out:
        out.write("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
