#!/usr/bin/env python3
"""Plan the top's clock ECO from the slow and the fast corner's group measurements.

Each measurement (one corner a session) gives the partitions' flop mean (target), one
group-delay stage, the trim chain's delay and every group's mean arrival and chain length.
The trim chain ahead of the top's tree is taken out whole, which moves every group earlier by
its delay. Each group then gets the whole number of stages, added or taken from its own
chain, that is nearest to the mean of what the two corners ask for.
"""
import argparse
import csv
import sys


def read_measure(path):
    head = {}
    groups = {}
    with open(path) as handle:
        for row in csv.reader(handle):
            if not row:
                continue
            if row[0].startswith('#'):
                head[row[0][1:]] = [float(value) for value in row[1:]]
            elif row[0] != 'group':
                groups[row[0]] = (int(row[1]), float(row[2]), int(row[3]))
    for key in ('target', 'stage', 'trim'):
        if key not in head:
            sys.exit(f'{path}: no #{key} line')
    if not groups:
        sys.exit(f'{path}: no groups')
    return head, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--slow', required=True)
    parser.add_argument('--fast', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    corners = [read_measure(args.slow), read_measure(args.fast)]
    names = set(corners[0][1])
    if names != set(corners[1][1]):
        sys.exit('the two corners found different groups')
    rows = []
    for name in sorted(names):
        asks = []
        for head, groups in corners:
            flops, mean, chain = groups[name]
            after_trim = mean - head['trim'][0]
            asks.append((head['target'][0] - after_trim) / head['stage'][0])
        stages = round(sum(asks) / len(asks))
        stages = max(stages, -chain)
        rows.append((name, stages, flops, asks[0], asks[1]))
    with open(args.out, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['group', 'stages', 'flops', 'slow_ask', 'fast_ask'])
        for name, stages, flops, slow, fast in rows:
            writer.writerow([name, stages, flops, f'{slow:.2f}', f'{fast:.2f}'])
    moved = sum(1 for row in rows if row[1] != 0)
    print(f'clock ECO plan: {len(rows)} groups, {moved} to move, '
          f'{sum(-r[1] for r in rows if r[1] < 0)} chain buffers out, '
          f'{sum(r[1] for r in rows if r[1] > 0)} in')


if __name__ == '__main__':
    main()
