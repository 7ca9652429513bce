#!/usr/bin/env python3
"""Write a top with the block's model as its one instance, and the port
constraints of the block for it."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", re.M)
# lines that name the block's own cells, which the model hides
INSIDE = re.compile(r"get_cells|get_lib_cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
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
    kept = [command for command in commands
            if command.strip() and not command.lstrip().startswith("#") and not INSIDE.search(command)]
    with open(args.out + ".sdc", "w") as out:
        out.write("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
