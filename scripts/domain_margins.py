#!/usr/bin/env python3
"""Usage: domain_margins.py RELEASED_RUN ECO_RUN UNTOUCHED_DOMAIN... [--limit-ps 10]"""
import argparse
import os
import re
import sys

MODES = ('func', 'shift')
CORNERS = ('slow_1p08V_125C', 'fast_1p32V_m40C')


def worst_by_group(path):
    if not os.path.exists(path):
        raise SystemExit(f'domain margins: FAIL, no report {path}')
    worst = {}
    group = None
    for line in open(path):
        found = re.match(r'\s*Path Group:\s*(\S.*?)\s*$', line)
        if found:
            group = found.group(1)
            continue
        found = re.match(r'\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)', line)
        if found:
            if group is None:
                raise SystemExit(f'domain margins: FAIL, a slack without a path group in {path}')
            slack = float(found.group(1))
            worst[group] = min(worst.get(group, slack), slack)
            group = None
    if not worst:
        raise SystemExit(f'domain margins: FAIL, no slack read from {path}')
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('released')
    parser.add_argument('eco')
    parser.add_argument('untouched', nargs='+')
    parser.add_argument('--limit-ps', type=float, default=10.0)
    args = parser.parse_args()

    failed = False
    print(f'{"mode":6} {"corner":16} {"check":6} {"domain":14} {"released":>9} {"eco":>9} {"change ps":>10}  verdict')
    for mode in MODES:
        for corner in CORNERS:
            for check in ('setup', 'hold'):
                name = f'timing/{mode}/{corner}/{check}.rpt'
                before = worst_by_group(os.path.join(args.released, name))
                after = worst_by_group(os.path.join(args.eco, name))
                for domain in sorted(set(before) | set(after)):
                    if domain not in before or domain not in after:
                        verdict = 'FAIL, missing in one run' if domain in args.untouched else 'listed'
                        failed |= domain in args.untouched
                        print(f'{mode:6} {corner:16} {check:6} {domain:14} {before.get(domain, "-")!s:>9} '
                              f'{after.get(domain, "-")!s:>9} {"-":>10}  {verdict}')
                        continue
                    change = (after[domain] - before[domain]) * 1000.0
                    if domain in args.untouched:
                        verdict = 'pass' if abs(change) <= args.limit_ps else 'FAIL'
                        failed |= verdict == 'FAIL'
                    else:
                        verdict = 'touched'
                    print(f'{mode:6} {corner:16} {check:6} {domain:14} {before[domain]:9.4f} {after[domain]:9.4f} '
                          f'{change:10.1f}  {verdict}')
    for domain in args.untouched:
        print(f'untouched domain: {domain}, limit {args.limit_ps:g} ps')
    print('domain margins: FAIL' if failed else 'domain margins: PASS')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
