#!/usr/bin/env python3
"""Routed slack of the scheduled groups"""

import argparse
import fnmatch
import subprocess
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL read: {text}")
    sys.exit(1)


def groups(table):
    rows = subprocess.run([sys.executable, str(Path(__file__).with_name("skew_table.py")), table],
                          capture_output=True, text=True)
    if rows.returncode:
        fail(f"skew table {table}: {rows.stdout.strip()} {rows.stderr.strip()}")
    for row in rows.stdout.splitlines():
        name, level, offset, patterns = row.split("\t")
        yield name, level, float(offset), patterns.split()


def register(pin):
    """The register or macro instance of a pin, as the skew table names it."""
    return pin.rsplit("/", 1)[0].split("$")[0]


def slacks(path, side):
    """(slack in ps, endpoint, startpoint) of every timed end of one side."""
    check = {"max": "setup", "min": "hold"}[side]
    found = []
    with open(path) as rows:
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side or fields[2] != check:
                continue
            if len(fields) < 7:
                fail(f"{path}: short slack row: {line.strip()}")
            found.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not found:
        fail(f"{path}: no {check} slack rows")
    return found


def worst(rows, patterns, index):
    hits = [row for row in rows if any(fnmatch.fnmatchcase(register(row[index]), p) for p in patterns)]
    return min(hits) if hits else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="doc/skew.rst")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder that holds each level")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--period", type=float, default=850.0)
    arguments = parser.parse_args()

    print(f"group_slack: routed setup slack at {arguments.corner} from {arguments.signoff}")
    print(f"{'group':<14} {'level':<9} {'offset':>7} {'into (ps)':>10} {'out of (ps)':>12}  worst path into the group")
    status = 0
    cache = {}
    for name, level, offset, patterns in groups(arguments.table):
        path = Path(arguments.signoff) / level / "timing" / "func" / arguments.corner / "sta.tsv"
        if not path.exists():
            fail(f"no {path}")
        if path not in cache:
            cache[path] = slacks(path, "max")
        into = worst(cache[path], patterns, 1)
        out = worst(cache[path], patterns, 2)
        if into is None:
            fail(f"group {name}: no timed end matches {' '.join(patterns)} in {path}")
        shown = f"{out[0]:12.1f}" if out else f"{'-':>12}"
        print(f"{name:<14} {level:<9} {offset:7.0f} {into[0]:10.1f} {shown}  {into[2]} -> {into[1]}")
        # A group under 5% of the period needs a scheduled offset, unless its worst path starts in the
        # group too, where any offset cancels
        loop = any(fnmatch.fnmatchcase(register(into[2]), p) for p in patterns)
        if loop:
            print(f"  {name}: its worst path starts and ends in the group, so an offset cannot help it")
        elif into[0] < 0.05 * arguments.period and offset == 0:
            print(f"FAIL {name}: {into[0]:.1f} ps into the group, under 5% of the period, with no offset")
            status = 1
    print(f"group_slack: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
