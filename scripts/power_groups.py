#!/usr/bin/env python3
"""Power of the spare cells and of the candidate list entries past 16, by group."""

import argparse
import csv
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_")
LIST_ENTRY = re.compile(r"^u_select\.u_(promote|demote)_list\.g_entry\\?\[(\d+)\\?\]\.")
CLOCK_NAME = re.compile(r"^(clk_|clkbuf_)")


def group_of(instance, cell):
    if cell.startswith("ICG") or CLOCK_NAME.search(instance):
        return "clock network"
    if cell.startswith(("SDF", "DFF")):
        return "sequential"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the sign-off power run's instances.tsv")
    parser.add_argument("--first-added", type=int, default=16, help="first list entry beyond the smaller setting")
    args = parser.parse_args()

    totals = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    with open(args.instances) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"{args.instances}: no instance power rows")
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if cell.startswith("fakeram"):
            part = "macros"
        elif SPARE.search(name):
            part = "spare cells"
        else:
            match = LIST_ENTRY.search(name)
            if not match or int(match.group(2)) < args.first_added:
                part = "rest"
            else:
                part = f"list entries {args.first_added} and up"
        if part == "rest":
            part = "other standard cells"
        group = group_of(name, cell)
        dynamic = float(row["internal_w"]) + float(row["switching_w"])
        totals[part][group] += dynamic
        totals[part]["leakage"] += float(row["leakage_w"])
        counts[part] += 1

    groups = ["clock network", "sequential", "combinational", "leakage"]
    print(f"{'part':<26} {'cells':>7} " + " ".join(f"{g:>14}" for g in groups) + f" {'total':>9}   (uW)")
    for part in sorted(totals):
        values = [totals[part][g] * 1e6 for g in groups]
        print(f"{part:<26} {counts[part]:>7} " + " ".join(f"{v:>14.1f}" for v in values)
              + f" {sum(values):>9.1f}")


if __name__ == "__main__":
    main()
