#!/usr/bin/env python3
"""Power by group from sign-off's instance table"""

import argparse
import gzip
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.005
SRAM_CELL = re.compile(r"^(fakeram|fakeregfile)")


class InputError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\"\)]+)\"?\s*\)")
    for path in paths:
        depth = 0
        cell = None
        cell_depth = pin_depth = -1
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name.strip(), {"pins": {}, "clock_pins": set(),
                                                               "sequential": False, "clock_gate": False})
                        cell_depth = depth
                    elif cell is not None and pin is None:
                        pin = name.strip()
                        pin_depth = depth
                        cell["pins"].setdefault(pin, "input")
                if cell is not None:
                    text = line.strip()
                    if re.search(r"(^|[{;]\s*)(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                        cell["sequential"] = True
                    if "clock_gating_integrated_cell" in text:
                        cell["clock_gate"] = True
                    if pin is not None:
                        for key, value in re.findall(
                                r"\b(direction|clock|clock_gate_clock_pin)\s*:\s*\"?(\w+)", text):
                            if key == "direction":
                                cell["pins"][pin] = value
                            elif value == "true":
                                cell["clock_pins"].add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    cells = {}
    nets = defaultdict(list)
    section = None
    pending = ""
    with open_text(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                pending = ""
                continue
            if section == "components":
                match = re.match(r"^-\s+(\S+)\s+(\S+)", text)
                if match:
                    cells[unescape(match.group(1))] = match.group(2)
                continue

            # Keep only a net's connections, which end at its first option or at the semicolon
            if text.startswith("- "):
                pending = text
            elif pending:
                pending += " " + text
            else:
                continue
            if "+" in pending or pending.endswith(";"):
                head = pending.split("+", 1)[0].rstrip(";")
                pending = ""
                parts = head.split(None, 2)
                net = unescape(parts[1])
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[2] if len(parts) > 2 else ""):
                    if inst != "PIN":
                        nets[net].append((unescape(inst), unescape(pin)))
    return cells, nets


def read_verilog(path):
    text = open_text(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    nets = defaultdict(list)
    instance = re.compile(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\)\s*;", re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in keywords:
            continue
        name = unescape(name.strip())
        cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = unescape(net.strip())
            if net:
                nets[net].append((name, pin))
    return cells, nets


def bit_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def pin_direction(library, cell, pin):
    entry = library.get(cell)
    if entry is None:
        return None
    return entry["pins"].get(pin, entry["pins"].get(bit_pin(pin)))


def clock_network(cells, nets, library):
    pin_net = {}
    drivers = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if pin_direction(library, cells.get(inst), pin) == "output":
                drivers[net].append(inst)

    # Start from every clock pin of a register, a memory or a hardened block
    queue = []
    for (inst, pin), net in pin_net.items():
        entry = library.get(cells.get(inst))
        if entry and bit_pin(pin) in entry["clock_pins"] and not entry["clock_gate"]:
            queue.append(net)

    # Walk back through buffers, inverters, muxes and clock gates up to a port or a register
    seen_nets = set(queue)
    network = set()
    while queue:
        net = queue.pop()
        for inst in drivers.get(net, []):
            entry = library[cells[inst]]
            if (entry["sequential"] or entry["clock_pins"]) and not entry["clock_gate"]:
                continue
            if inst in network:
                continue
            network.add(inst)
            for pin, direction in entry["pins"].items():
                if direction != "input":
                    continue
                if entry["clock_gate"] and pin not in entry["clock_pins"]:
                    continue
                upstream = pin_net.get((inst, pin))
                if upstream and upstream not in seen_nets:
                    seen_nets.add(upstream)
                    queue.append(upstream)
    return network


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}:1: header is {header}, expected {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{number}: expected 6 fields, got {len(fields)}: {line.strip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power value is not a number: {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: a power value is not finite: {line.strip()!r}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * values[3]:
                raise InputError(f"{path}:{number}: internal + switching + leakage is not the total: "
                                 f"{line.strip()!r}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def register_unit(name):
    if "." in name:
        return name.split(".", 1)[0]
    return re.sub(r"(\[.*)?(\$.*)?$", "", name)


def liberty_from_script(tsv):
    script = Path(tsv).parent / "power.tcl"
    if not script.exists():
        return []
    match = re.search(r"set ::so::libs \[list (.*?)\]", script.read_text())
    return re.findall(r"\"([^\"]+)\"", match.group(1)) if match else []


def read_config(config):
    stated = {}
    macros = set()
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        settings = tomllib.loads(path.read_text())
        stated.update(settings.get("power", {}).get("macro_mw", {}))
        macros.update(macro["name"] for macro in settings.get("macro", []))
        include = settings.get("include")
        if include:
            root = Path.cwd() if Path(include).exists() else path.resolve().parent.parent
            pending.append(root / include)
    return stated, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("layout", help="final DEF or Verilog netlist of the same level")
    parser.add_argument("--report", help="report.json of the run (default: beside power/)")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file (default: those named in power/power.tcl)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block and the report.json whose power_mw each instance counts with")
    parser.add_argument("--config", help="sign-off configuration, for the power that [power] macro_mw states")
    args = parser.parse_args()

    try:
        report_path = Path(args.report or Path(args.instances).parent.parent / "report.json")
        report = json.loads(report_path.read_text())
        reported = report["figures"]["power_mw"]
        figures = report["figures"]
        libraries = args.liberty or liberty_from_script(args.instances)
        if not libraries:
            raise InputError("no Liberty files given, and none named in power/power.tcl")
        blocks = {}
        for item in args.block:
            cell, _, path = item.partition("=")
            block_figures = json.loads(Path(path).read_text())["figures"]
            blocks[cell] = {key: block_figures[f"{key}_power_mw"] for key in ("internal", "switching", "leakage")}
            blocks[cell]["total"] = block_figures["power_mw"]
        stated, macros = read_config(args.config) if args.config else ({}, set())

        print(f"power_breakdown: reading {args.instances}", file=sys.stderr)
        rows = read_instances(args.instances)
        print(f"power_breakdown: reading {len(libraries)} Liberty files", file=sys.stderr)
        library = read_liberty(libraries)
        print(f"power_breakdown: reading {args.layout}", file=sys.stderr)
        if args.layout.endswith((".def", ".def.gz")):
            cells, nets = read_def(args.layout)
        else:
            cells, nets = read_verilog(args.layout)
    except InputError as error:
        print(f"FAIL rows: {error}")
        return 1
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL read: {error}")
        return 1

    network = clock_network(cells, nets, library)
    print(f"power_breakdown: {len(network)} cells drive register clock pins", file=sys.stderr)

    # Sort each instance into its group
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    missing = set()
    stated_used = {}
    unreported = set()
    for name, cell, internal, switching, leakage, total in rows:
        entry = library.get(cell)
        if cell in blocks:
            group = f"partitions ({cell})"
            internal, switching, leakage, total = (blocks[cell][key] / 1000.0 for key in
                                                   ("internal", "switching", "leakage", "total"))
        elif cell in macros and not SRAM_CELL.match(cell):
            group = f"partitions ({cell})"
            unreported.add(cell)
        elif SRAM_CELL.match(cell):
            group = "SRAMs"

            # Add what the configuration states for a macro, as sign-off does, to its total alone
            if cell in stated:
                total += stated[cell] / 1000.0
                stated_used[cell] = stated_used.get(cell, 0) + 1
        elif name in network:
            group = "clock network"
        elif entry is None:
            if total > 0:
                missing.add(cell)
            group = "no Liberty (fill, decap, tap)"
        elif entry["sequential"] or entry["clock_gate"]:
            group = f"registers: {register_unit(name)}"
        else:
            group = "combinational"
        sums = groups[group]
        sums[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            sums[index] += value * 1000.0
    if missing:
        print(f"power_breakdown: note: cells with power but no Liberty: {', '.join(sorted(missing))}",
              file=sys.stderr)

    # Print the table, registers by unit after their sum
    total = sum(sums[4] for sums in groups.values())
    order = ["clock network", "registers", "combinational", "SRAMs"]
    order += sorted(key for key in groups if key.startswith("partitions"))
    order += ["no Liberty (fill, decap, tap)"]
    register_keys = sorted((key for key in groups if key.startswith("registers: ")),
                           key=lambda key: -groups[key][4])
    register_sum = [0, 0.0, 0.0, 0.0, 0.0]
    for key in register_keys:
        register_sum = [a + b for a, b in zip(register_sum, groups[key])]
    groups["registers"] = register_sum

    print(f"# Generated by scripts/power_breakdown.py: power by group of {report.get('name', '?')}, "
          f"from {args.instances} and {args.layout}")
    print(f"{'group':<34} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} "
          f"{'total mW':>10} {'share':>7}")

    def line(label, sums):
        share = 100.0 * sums[4] / total if total else 0.0
        print(f"{label:<34} {sums[0]:>7} {sums[1]:>12.3f} {sums[2]:>13.3f} {sums[3]:>11.3f} "
              f"{sums[4]:>10.3f} {share:>6.1f}%")

    for key in order:
        if key not in groups:
            continue
        line(key, groups[key])
        if key == "registers":
            for unit in register_keys:
                line("  " + unit.split(": ", 1)[1], groups[unit])
    line("total", [sum(groups[key][i] for key in groups if key != "registers") for i in range(5)])
    for cell in sorted(unreported):
        print(f"partitions ({cell}) count with their instance power alone, since no --block gave their report")
    for cell, count in sorted(stated_used.items()):
        print(f"SRAMs' total includes {stated[cell]:.3f} mW stated by [power] macro_mw for each of "
              f"{count} {cell}")

    # Compare with sign-off's own figures
    print(f"report.json: power_mw {reported:.3f}, clock_power_mw {figures.get('clock_power_mw', 0):.3f}, "
          f"sequential_power_mw {figures.get('sequential_power_mw', 0):.3f}, "
          f"macro_power_mw {figures.get('macro_power_mw', 0):.3f}, "
          f"leakage_power_mw {figures.get('leakage_power_mw', 0):.3f}")
    error = (total - reported) / reported if reported else float("inf")
    if abs(error) > TOLERANCE:
        print(f"FAIL total: the groups add up to {total:.3f} mW, {100 * error:+.2f}% from "
              f"report.json's {reported:.3f} mW (at most {100 * TOLERANCE:.1f}%)")
        return 1
    print(f"PASS total: the groups add up to {total:.3f} mW, {100 * error:+.3f}% from report.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
