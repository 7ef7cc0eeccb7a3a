#!/usr/bin/env python3
"""Classes of the top's hold endpoints, from the JSON paths that hold_dump.tcl writes.

hold_classes.py PREFIX MARGIN                 endpoints under MARGIN ps at either corner
hold_classes.py PREFIX MARGIN --against OTHER  change of each endpoint's slack from PREFIX to OTHER
"""

import argparse
import collections
import json
import statistics
import sys


def instance_of(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else None


def kind_of_cell(cell):
    if cell.startswith('fakeram') or cell.startswith('fakeregfile'):
        return 'SRAM'
    if cell == 'xtc_lane':
        return 'lane'
    return 'register'


def describe(check):
    start = check['startpoint']
    end = check['endpoint']
    launch_clock = check.get('source_clock_path', [])
    capture_clock = check.get('target_clock_path', [])
    cells = {}
    for point in check['source_path'] + launch_clock + capture_clock:
        if point.get('instance'):
            cells[point['instance']] = point['cell']

    start_instance = instance_of(start)
    if start_instance is None:
        start_kind = 'test port' if start in ('test_mode', 'scan_en') else 'port'
    else:
        start_kind = kind_of_cell(cells.get(start_instance, ''))
    end_instance = instance_of(end)
    if end_instance is None:
        end_kind = 'port'
    elif end.endswith('/SI') and kind_of_cell(cells.get(end_instance, '')) == 'register':
        end_kind = 'scan input'
    else:
        end_kind = kind_of_cell(cells.get(end_instance, ''))

    launch = launch_clock[-1]['arrival'] * 1e12 if launch_clock and start_instance else None
    capture = capture_clock[-1]['arrival'] * 1e12 if capture_clock else None
    launch_leaf = launch_clock[-2]['instance'] if len(launch_clock) > 1 and start_instance else None
    capture_leaf = capture_clock[-2]['instance'] if len(capture_clock) > 1 else None
    skew = None
    if launch is not None and capture is not None:
        skew = capture - launch + check['crpr'] * 1e12
    return {
        'kind': f'{start_kind} to {end_kind}',
        'slack': check['slack'] * 1e12,
        'skew': skew,
        'same_leaf': launch_leaf is not None and launch_leaf == capture_leaf,
        'start': start,
        'end': end,
    }


def load(prefix, corner):
    try:
        with open(f'{prefix}_{corner}.json') as file:
            checks = json.load(file)['checks']
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f'hold_classes: cannot read {prefix}_{corner}.json: {error}')
    return {check['endpoint']: describe(check) for check in checks}


def quantile(values, fraction):
    values = sorted(values)
    return values[int(fraction * (len(values) - 1))] if values else float('nan')


def classes(prefix, margin):
    corners = {corner: load(prefix, corner) for corner in ('slow', 'fast')}
    rows = collections.defaultdict(list)
    for end in set(corners['slow']) | set(corners['fast']):
        seen = {corner: corners[corner][end] for corner in corners if end in corners[corner]}
        if min(item['slack'] for item in seen.values()) >= margin:
            continue
        rows[next(iter(seen.values()))['kind']].append(seen)
    print(f'hold endpoints under {margin:g} ps at either corner, estimated slack in ps')
    print(f'{"class":<28} {"endpoints":>9} {"negative":>8} {"SS worst":>8} {"FF worst":>8} '
          f'{"FF median":>9} {"FF skew":>7} {"same leaf":>9}')
    total = 0
    for kind, items in sorted(rows.items(), key=lambda row: -len(row[1])):
        total += len(items)
        negative = sum(1 for seen in items if min(item['slack'] for item in seen.values()) < 0)
        slow = [seen['slow']['slack'] for seen in items if 'slow' in seen]
        fast = [seen['fast'] for seen in items if 'fast' in seen]
        skews = [item['skew'] for item in fast if item['skew'] is not None]
        print(f'{kind:<28} {len(items):>9} {negative:>8} '
              f'{min(slow) if slow else float("nan"):>8.1f} '
              f'{min(item["slack"] for item in fast) if fast else float("nan"):>8.1f} '
              f'{statistics.median(item["slack"] for item in fast) if fast else float("nan"):>9.1f} '
              f'{statistics.median(skews) if skews else float("nan"):>7.1f} '
              f'{sum(1 for item in fast if item["same_leaf"]):>9}')
    print(f'{"total":<28} {total:>9}')


def against(prefix, other, margin):
    print(f'slack of {other} less slack of {prefix}, endpoints under {margin:g} ps in both, in ps')
    print(f'{"corner":<6} {"class":<28} {"endpoints":>9} {"5%":>6} {"median":>6} {"95%":>6} {"least":>7}')
    for corner in ('slow', 'fast'):
        first = load(prefix, corner)
        second = load(other, corner)
        rows = collections.defaultdict(list)
        for end in set(first) & set(second):
            if min(first[end]['slack'], second[end]['slack']) >= margin:
                continue
            rows[first[end]['kind']].append(second[end]['slack'] - first[end]['slack'])
        for kind, changes in sorted(rows.items(), key=lambda row: -len(row[1])):
            print(f'{corner:<6} {kind:<28} {len(changes):>9} {quantile(changes, 0.05):>6.1f} '
                  f'{quantile(changes, 0.5):>6.1f} {quantile(changes, 0.95):>6.1f} {min(changes):>7.1f}')


parser = argparse.ArgumentParser()
parser.add_argument('prefix')
parser.add_argument('margin', type=float)
parser.add_argument('--against')
arguments = parser.parse_args()
if arguments.against:
    against(arguments.prefix, arguments.against, arguments.margin)
else:
    classes(arguments.prefix, arguments.margin)
