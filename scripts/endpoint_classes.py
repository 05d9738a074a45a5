#!/usr/bin/env python3
"""Sort setup endpoints into classes by the cause of their worst path."""
import argparse
import collections
import csv
import sys


def unit(name):
    return name.split('.')[0].split('/')[0] if name.startswith('u_') else 'top'


def classify(row, depth, wire_share, vt_share, skew):
    cell = float(row['cell_ps'])
    wire = float(row['wire_ps'])
    slow_vt = float(row['lvt_ps']) + float(row['rvt_ps'])
    total = cell + wire
    if row['capture_ps'] and float(row['capture_ps']) - float(row['launch_ps']) < -skew:
        return 'clock arrival'
    if total > 0 and slow_vt / total > vt_share:
        return 'Vt'
    if total > 0 and wire / total > wire_share:
        return 'wire'
    if int(row['cells']) >= depth:
        return 'logic depth'
    return 'other'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('table', help='endpoint table of scripts/endpoint_classes.tcl')
    parser.add_argument('--slack', type=float, default=0.0, help='endpoints under this slack (ps)')
    parser.add_argument('--depth', type=int, default=20, help='cells that make a deep path')
    parser.add_argument('--wire-share', type=float, default=0.15)
    parser.add_argument('--vt-share', type=float, default=0.30)
    parser.add_argument('--skew', type=float, default=20.0, help='capture earlier than launch by more (ps)')
    args = parser.parse_args()

    with open(args.table) as handle:
        rows = [row for row in csv.DictReader(handle, delimiter='\t')]
    if not rows:
        sys.exit(f'no endpoints in {args.table}')
    rows = [row for row in rows if float(row['slack']) < args.slack]

    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[classify(row, args.depth, args.wire_share, args.vt_share, args.skew)].append(row)

    print(f'{len(rows)} endpoints under {args.slack:g} ps')
    print(f'{"class":<14} {"count":>5} {"worst":>7}  units')
    for name in ('Vt', 'wire', 'clock arrival', 'logic depth', 'other'):
        members = by_class.get(name, [])
        if not members:
            continue
        units = collections.Counter(unit(row['end']) for row in members)
        listed = ', '.join(f'{key} {count}' for key, count in units.most_common())
        worst = min(float(row['slack']) for row in members)
        print(f'{name:<14} {len(members):>5} {worst:>7.1f}  {listed}')


if __name__ == '__main__':
    main()
