#!/usr/bin/env python3
# Worst slack of each path group in two sign-off runs

import argparse
import re
import sys
from pathlib import Path

MODES = ('func', 'shift')
CORNERS = ('ss_100C_1v60', 'tt_025C_1v80', 'ff_n40C_1v95')


def worst_by_group(report):
    # Take the first path of each group, since the report lists each group's paths worst first
    text = report.read_text()
    worst = {}
    for path in re.split(r'\n(?=Startpoint: )', text):
        group = re.search(r'^Path Group: (.+)$', path, re.M)
        slack = re.search(r'^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)', path, re.M)
        if group is None or slack is None:
            continue
        value = float(slack.group(1))
        name = group.group(1).strip()
        if name not in worst or value < worst[name]:
            worst[name] = value
    if not worst:
        sys.exit(f'group_slack: no path read from {report}')
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help='timing folder of the earlier sign-off run')
    parser.add_argument('--after', required=True, help='timing folder of the later sign-off run')
    parser.add_argument('--labels', nargs=2, default=['before', 'after'])
    args = parser.parse_args()

    print(f'mode\tcorner\tcheck\tgroup\t{args.labels[0]}_ns\t{args.labels[1]}_ns\tchange_ns')
    for mode in MODES:
        for corner in CORNERS:
            for check in ('setup', 'hold'):
                before = worst_by_group(Path(args.before) / mode / corner / f'{check}.rpt')
                after = worst_by_group(Path(args.after) / mode / corner / f'{check}.rpt')
                for group in sorted(set(before) | set(after)):
                    old = before.get(group)
                    new = after.get(group)
                    change = f'{new - old:+.3f}' if old is not None and new is not None else ''
                    old_text = f'{old:.3f}' if old is not None else '-'
                    new_text = f'{new:.3f}' if new is not None else '-'
                    print(f'{mode}\t{corner}\t{check}\t{group}\t{old_text}\t{new_text}\t{change}')


if __name__ == '__main__':
    main()
