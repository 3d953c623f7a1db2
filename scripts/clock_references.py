#!/usr/bin/env python3
"""Clock latencies that the port budgets count from"""

import argparse
import sys
from pathlib import Path

MODES = {"func": ["SS", "TT", "FF"], "shift": ["SS_rcmax", "TT_rcnom", "FF_rcmin"]}


def fail(text):
    print(f"FAIL read: {text}")
    sys.exit(1)


def references(path):
    """{clock: (register clock pin, latency in ps)} from a sign-off timing session. A clock whose ports
    count from a register each, as the PCS transmit ports do, gives a row for each register's unit."""
    rows_of = {}
    with open(path) as rows:
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "reference":
                continue
            if len(fields) != 4:
                fail(f"{path}: unreadable reference row: {line.strip()}")
            rows_of.setdefault(fields[1], []).append((fields[2], float(fields[3]) * 1000.0))
    found = {}
    for clock, entries in rows_of.items():
        if len(entries) == 1:
            found[clock] = entries[0]
            continue
        for pin, latency in entries:
            found[f"{clock} at {pin.split('.')[0]}"] = (pin, latency)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the level's folder of a sign-off run")
    arguments = parser.parse_args()

    table = {}
    for mode, corners in MODES.items():
        for corner in corners:
            path = Path(arguments.signoff) / "timing" / mode / corner / "sta.tsv"
            if not path.exists():
                fail(f"no {path}")
            rows = references(path)
            if not rows:
                fail(f"{path}: no reference rows")
            for clock, (pin, latency) in rows.items():
                table.setdefault((mode, clock), {})[corner[:2]] = (pin, latency)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for title in ("Mode", "Clock", "SS (ps)", "TT (ps)", "FF (ps)", "Reference register at SS"):
        print(f"   {'* -' if title == 'Mode' else '  -'} {title}")
    for (mode, clock), corners in sorted(table.items(), key=lambda item: (list(MODES).index(item[0][0]), item[0][1])):
        missing = [corner for corner in ("SS", "TT", "FF") if corner not in corners]
        if missing:
            fail(f"{clock} in {mode}: no reference at {', '.join(missing)}")
        print(f"   * - {mode}")
        print(f"     - {clock}")
        for corner in ("SS", "TT", "FF"):
            print(f"     - {corners[corner][1]:.1f}")
        print(f"     - ``{corners['SS'][0].split('$')[0]}``")
    return 0


if __name__ == "__main__":
    sys.exit(main())
