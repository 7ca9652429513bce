#!/usr/bin/env python3
"""Hold slack of every end in the flow's timing against sign-off's.

usage: hold_compare.py FLOW_TSV SIGNOFF_TIMING_DIR

FLOW_TSV comes from scripts/hold_endpoints.tcl; SIGNOFF_TIMING_DIR is the
sign-off command's timing folder (MODE/FF/sta.tsv). Prints, per mode and
class of end, how far the flow's slack lies above sign-off's (the flow is
optimistic where the difference is above 0), over the ends whose sign-off
slack is under 50 ps. The flow's hold margin has to cover the optimism.
Exits 1 if sign-off times an end that the flow does not, or a line cannot
be read; ends that only the flow times are counted and left out.
"""
import csv
import sys


def signoff_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != 'min':
                continue
            if len(fields) < 6:
                sys.exit(f'{path}:{number}: unreadable slack line')
            slack = float(fields[4]) * 1000.0
            end = fields[5]
            slacks[end] = min(slacks.get(end, slack), slack)
    return slacks


def end_class(end):
    if '/' not in end:
        return 'port'
    pin = end.rsplit('/', 1)[1]
    if 'u_macro' in end:
        return 'macro input'
    if pin == 'SI':
        return 'scan input'
    if pin == 'D':
        return 'flop data'
    return 'other'


def quantile(values, share):
    return values[min(len(values) - 1, int(len(values) * share))]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    flow = {}
    with open(sys.argv[1]) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            flow.setdefault(row['mode'], {})[row['endpoint']] = float(row['slack_ps'])
    if not flow:
        sys.exit(f'{sys.argv[1]}: no ends')
    print('mode   class          ends   median    p95    p99    max   (flow - sign-off, ps)')
    for mode in sorted(flow):
        signoff = signoff_slacks(f'{sys.argv[2]}/{mode}/FF/sta.tsv')
        only_flow = set(flow[mode]) - set(signoff)
        only_signoff = set(signoff) - set(flow[mode])
        if only_signoff:
            sys.exit(f'{mode}: {len(only_signoff)} ends that the flow does not time, '
                     f'such as {sorted(only_signoff)[0]}')
        if only_flow:
            print(f'{mode:6} {len(only_flow)} ends that sign-off does not time, such as '
                  f'{sorted(only_flow)[0]}')
        by_class = {}
        for end, slack in signoff.items():
            if slack < 50.0:
                by_class.setdefault(end_class(end), []).append(flow[mode][end] - slack)
        for name in sorted(by_class):
            values = sorted(by_class[name])
            print(f'{mode:6} {name:12} {len(values):6} {quantile(values, 0.5):8.2f} '
                  f'{quantile(values, 0.95):6.2f} {quantile(values, 0.99):6.2f} {values[-1]:6.2f}')


if __name__ == '__main__':
    main()
