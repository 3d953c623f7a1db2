#!/usr/bin/env python3
"""Table of bank load duty from the probe's DUTY lines"""

import sys

rows = []
for line in sys.stdin:
    if not line.startswith("DUTY|"):
        continue
    # Split from both ends, since an enable expression can hold ||
    fields = line.rstrip("\n").split("|")
    _, level, unit, bank, width, registers, clock = fields[:7]
    low, mean, high, cycles = fields[-4:]
    enable = "|".join(fields[7:-4])
    cycles = int(cycles)
    duty = [100.0 * float(value) / cycles if cycles else 0.0 for value in (low, mean, high)]
    idle = int(registers) * (1 - duty[1] / 100)
    rows.append((idle, level, unit, bank, int(width), int(registers), clock, enable, float(mean), cycles, duty))
if not rows:
    print("duty_table: no DUTY lines", file=sys.stderr)
    sys.exit(1)

ports = sorted(rows, key=lambda row: (row[2], row[3], row[1]))

# Join the eight partitions' rows of each bank, keeping the extremes of their entries
joined = {}
for idle, level, unit, bank, width, registers, clock, enable, mean, cycles, duty in rows:
    key = ("u_port*" if level.startswith("u_port") else level, unit, bank)
    if key not in joined:
        joined[key] = [0.0, key[0], unit, bank, width, 0, clock, enable, 0.0, 0, [100.0, 0.0, 0.0], 0]
    entry = joined[key]
    entry[0] += idle
    entry[5] += registers
    entry[8] += mean
    entry[9] += cycles
    entry[10] = [min(entry[10][0], duty[0]), entry[10][1] + duty[1], max(entry[10][2], duty[2])]
    entry[11] += 1
rows = []
for entry in joined.values():
    count = entry.pop()
    entry[8] /= count
    entry[9] //= count
    entry[10][1] /= count
    rows.append(tuple(entry))

# Sort by the registers that sit idle on average
rows.sort(key=lambda row: -row[0])
header = ("level", "unit", "bank", "width", "regs", "clock", "enable", "loads", "cycles", "duty % min/mean/max",
          "idle regs")
layout = "{:<8} {:<13} {:<40} {:>5} {:>5} {:<15} {:<58} {:>8} {:>7} {:>20} {:>9}"
print(layout.format(*header))
for idle, level, unit, bank, width, registers, clock, enable, mean, cycles, duty in rows + [(None,) * 11] + ports:
    if idle is None:
        print()
        print("Each partition")
        print(layout.format(*header))
        continue
    shares = f"{duty[0]:.1f}/{duty[1]:.1f}/{duty[2]:.1f}"
    print(layout.format(level, unit, bank, width, registers, clock, enable, f"{mean:.0f}", cycles, shares,
                        f"{idle:.0f}"))
