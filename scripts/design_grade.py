#!/usr/bin/env python3
"""Design description of a speed grade: design.json with other clock periods."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period", action="append", required=True, metavar="CLOCK=NS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    for item in args.period:
        port, period = item.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if not clocks:
            raise SystemExit(f"no clock {port} in {args.design}")
        for clock in clocks:
            clock["period_ns"] = float(period)
            clock["target_ns"] = float(period)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
