#!/usr/bin/env python3
"""Compare the endpoint slack of two sign-off timing runs.

Reads the slack rows of two sta.tsv tables that the sign-off command writes
under timing/MODE/CORNER/ (one row an endpoint: 'slack', max or min, setup
hold, recovery or removal, a count, the slack in ns, the endpoint, the startpoint), and
prints, for each check (setup, hold, recovery, removal), the worst slack before and after, and every
endpoint that lost more than the given loss and is left with less than the
given slack. Endpoints found in one table only are counted apart.

    slack_compare.py BEFORE/sta.tsv AFTER/sta.tsv [--loss-ps 5] [--under-ps 60] [--endpoints PATTERN]

With --endpoints only the endpoints that match the glob pattern are
compared, and the worst slack of each side is that of those endpoints.

It exits 1 on a table without slack rows or on a line that it cannot read.
"""

import argparse
import fnmatch
import sys


def load(path):
    slack = {}
    rows = 0
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6 or fields[1] not in ("max", "min"):
                sys.exit(f"slack_compare: {path}:{number}: cannot read '{line.strip()}'")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"slack_compare: {path}:{number}: no slack in '{line.strip()}'")
            key = (fields[2], fields[5])
            slack[key] = min(value, slack.get(key, value))
            rows += 1
    if rows == 0:
        sys.exit(f"slack_compare: {path} has no slack rows")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--loss-ps", type=float, default=5.0)
    parser.add_argument("--under-ps", type=float, default=60.0)
    parser.add_argument("--show", type=int, default=10)
    parser.add_argument("--endpoints", help="compare only the endpoints that match this glob pattern")
    args = parser.parse_args()
    before = load(args.before)
    after = load(args.after)
    if args.endpoints:
        before = {key: value for key, value in before.items() if fnmatch.fnmatchcase(key[1], args.endpoints)}
        after = {key: value for key, value in after.items() if fnmatch.fnmatchcase(key[1], args.endpoints)}
        if not before or not after:
            sys.exit(f"slack_compare: no endpoint matches {args.endpoints} in both tables")
        print(f"slack_compare: {len(before)} and {len(after)} endpoints match {args.endpoints}")
    for check in sorted({key[0] for key in before} | {key[0] for key in after}):
        keys_before = {key for key in before if key[0] == check}
        keys_after = {key for key in after if key[0] == check}
        if not keys_before or not keys_after:
            print(f"slack_compare: {check}: not in both tables")
            continue
        common = keys_before & keys_after
        worst_before = min(before[key] for key in keys_before)
        worst_after = min(after[key] for key in keys_after)
        losses = sorted(((before[key] - after[key], key) for key in common), reverse=True)
        lost = [(loss, key) for loss, key in losses if loss > args.loss_ps and after[key] < args.under_ps]
        print(f"slack_compare: {check}: worst {worst_before:.1f} ps before, {worst_after:.1f} ps after; "
              f"{len(common)} endpoints in both, {len(keys_before - keys_after)} only before, "
              f"{len(keys_after - keys_before)} only after")
        print(f"slack_compare: {check}: {sum(1 for loss, key in losses if loss > args.loss_ps)} endpoints lost more "
              f"than {args.loss_ps:g} ps, {len(lost)} of them left under {args.under_ps:g} ps")
        for loss, key in sorted(lost, key=lambda item: after[item[1]])[:args.show]:
            print(f"slack_compare: {check}:   {key[1]}  {before[key]:.1f} -> {after[key]:.1f} ps")


if __name__ == "__main__":
    main()
