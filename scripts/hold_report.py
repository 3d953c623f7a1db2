#!/usr/bin/env python3
"""Hold-cell report of both levels at FF, from the sessions of scripts/hold_report.tcl.

Reads OUT/hold_LEVEL.totals.tsv and OUT/hold_LEVEL_MODE.groups.tsv and writes OUT/hold_buffers.tsv and
OUT/hold_buffers.rst: for each level the count, area and share of the hold cells against the limit of
scripts/targets.tcl, and each group of ends that they serve, where they sit and the worst FF hold slack
of those ends in each mode. Prints a PASS or FAIL line a level, and exits 1 if a level is over the limit.
"""
import argparse
import csv
import re
import sys
from pathlib import Path

# Groups shown at each level even where no hold cell serves them, since the integration notes name them
SHOWN = {
    "fwd_port": ["PCS transmit outputs", "spine outputs", "SRAM inputs"],
    "fwd_top": ["crossbar input registers", "PCS transmit outputs", "PCS receive registers",
                "partition spine inputs", "SRAM inputs"],
}
MODES = ["func", "shift"]
REGIONS = {"N": "north", "S": "south", "E": "east", "W": "west", "C": "centre",
           "NE": "north-east", "NW": "north-west", "SE": "south-east", "SW": "south-west"}


def limit_pct(targets):
    text = Path(targets).read_text()
    match = re.search(r"^set target\(hold_buffer_area_pct\)\s+(\S+)", text, re.M)
    if not match:
        sys.exit(f"hold_report: no target(hold_buffer_area_pct) in {targets}")
    return float(match.group(1))


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def where(row, band):
    cells = int(row["cells"])
    regions = [item.split(":") for item in row["regions"].split(",") if item]
    parts = [f"{REGIONS[name]} {100 * int(count) / cells:.0f}%" for name, count in regions[:2]]
    text = ", ".join(parts)
    text += f"; x {float(row['xmin']):.0f} to {float(row['xmax']):.0f}, y {float(row['ymin']):.0f} to {float(row['ymax']):.0f} um"
    edge = int(row["edge_band"])
    if edge:
        text += f"; {100 * edge / cells:.0f}% within {band:.1f} um of the die edge"
    return text


def fed_from(row):
    cells = int(row["cells"])
    items = [item.rsplit(":", 1) for item in row["from"].split(",") if item]
    return ", ".join(f"{name} ({int(count)})" if int(count) != cells else name for name, count in items[:2])


def kinds(row):
    parts = []
    for key, text in (("repair", "hold repair"), ("pin_delay", "pin delays"), ("hold_master", "hold-only masters")):
        if int(row[key]):
            parts.append(f"{row[key]} {text}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="folder of the sessions' tables, and of the report")
    parser.add_argument("--levels", nargs="+", default=["fwd_port", "fwd_top"])
    parser.add_argument("--targets", default="scripts/targets.tcl")
    parser.add_argument("--source", default="", help="what the layouts are, for the report's head")
    args = parser.parse_args()
    out = Path(args.dir)
    limit = limit_pct(args.targets)

    rows = []
    failed = False
    sections = []
    for level in args.levels:
        totals = read_tsv(out / f"hold_{level}.totals.tsv")[0]
        cell_area = float(totals["cell_area_um2"])
        hold_area = float(totals["hold_area_um2"])
        share = 100 * hold_area / cell_area
        band = float(totals["band_um"])
        groups = {}
        for mode in MODES:
            for row in read_tsv(out / f"hold_{level}_{mode}.groups.tsv"):
                entry = groups.setdefault(row["group"], dict(row))
                entry[f"slack_{mode}"] = row["ff_hold_slack_ps"]
        for name in SHOWN.get(level, []):
            groups.setdefault(name, None)
        ordered = sorted(groups.items(), key=lambda item: -(float(item[1]["area_um2"]) if item[1] else 0))

        table = [f"{level}: {totals['hold_cells']} hold cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 of cells "
                 f"({totals['cells']} cells), {share:.2f}% against {limit:g}%", ""]
        table += [".. list-table::", "   :header-rows: 1", "",
                  "   * - Ends served", "     - Hold cells", "     - um2", "     - Share of cell area",
                  "     - Where they sit", "     - Fed from", "     - Worst FF hold slack of those ends, func / shift (ps)"]
        for name, row in ordered:
            if row is None:
                table += [f"   * - {name}", "     - 0", "     - 0", "     - 0%", "     - ", "     - ", "     - "]
                rows.append([level, name, 0, "0.000", "0.00", "", "", "", "", ""])
                continue
            area = float(row["area_um2"])
            slack = " / ".join(row.get(f"slack_{mode}", "untimed") for mode in MODES)
            cells = row["cells"]
            if int(row["repair"]) != int(cells):
                cells += f" ({kinds(row)})"
            table += [f"   * - {name}", f"     - {cells}", f"     - {area:.1f}",
                      f"     - {100 * area / cell_area:.2f}%", f"     - {where(row, band)}",
                      f"     - {fed_from(row)}", f"     - {slack}"]
            rows.append([level, name, row["cells"], f"{area:.3f}", f"{100 * area / cell_area:.2f}", kinds(row),
                         where(row, band), fed_from(row), row.get("slack_func", ""), row.get("slack_shift", "")])
        table += [f"   * - all hold cells", f"     - {totals['hold_cells']}", f"     - {hold_area:.1f}",
                  f"     - {share:.2f}% (limit {limit:g}%)", "     - ", "     - ", "     - ", ""]
        rows.append([level, "all hold cells", totals["hold_cells"], f"{hold_area:.3f}", f"{share:.2f}", "", "", "", "", ""])
        sections.append(table)
        passed = share < limit
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} hold_report/{level}: {share:.2f}% of {cell_area:.1f} um2 of cells in "
              f"{totals['hold_cells']} hold cells; under {limit:g}%")

    with open(out / "hold_buffers.tsv", "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["level", "group", "hold_cells", "area_um2", "share_pct", "kinds", "where", "fed_from",
                         "ff_hold_slack_func_ps", "ff_hold_slack_shift_ps"])
        writer.writerows(rows)
    head = ["Hold cells at FF", "================", ""]
    if args.source:
        head += [args.source, ""]
    head += ["Hold cells are hold repair's buffers (named ``hold*``), the route stage's fixed delays at block pins "
             "(``block_pin_delay*``) and any other cell of the level's hold-only masters (``scripts/hold_cells.tcl``). "
             "Each is followed forward to the ends that it serves and counted in the group of most of them. "
             "Where: the die's thirds that hold most of the group, and its extent from the die's lower left corner. "
             "Fed from: the start points behind the cells, with the number of cells where not all. "
             "The slack is the worst FF hold slack over the group's ends on sign-off's FF extraction, in each mode; "
             "untimed where the mode times none of them.", ""]
    text = "\n".join(head + [line for section in sections for line in section + [""]])
    (out / "hold_buffers.rst").write_text(text.rstrip("\n") + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
