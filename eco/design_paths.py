#!/usr/bin/env python3
"""Design description of the patched copy, with its paths taken from the project's root."""

import argparse
import json
import os


def rooted(value, prefix):
    if isinstance(value, str) and not os.path.isabs(value) and os.path.exists(os.path.join(prefix, value)):
        return os.path.join(prefix, value)
    if isinstance(value, list):
        return [rooted(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: rooted(item, prefix) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="another period for a clock, for the bench at another grade")
    args = parser.parse_args()
    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)
    for key in ("files", "inc", "spec", "model", "bench", "flow"):
        if key in design:
            design[key] = rooted(design[key], args.copy)
    for item in args.period:
        port, period = item.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if not clocks:
            raise SystemExit(f"no clock {port} in the design description")
        for clock in clocks:
            clock["period_ns"] = float(period)
            clock["target_ns"] = float(period)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
