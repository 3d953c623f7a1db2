#!/usr/bin/env python3
"""Flow results of each level against the open items."""

import os
import re
import sys

arguments = sys.argv[1:]
pending = "signoff/pending"
if arguments[:1] == ["--pending"]:
    pending = arguments[1]
    arguments = arguments[2:]
build = arguments[0]
levels = arguments[1:]

# Read the open items that the project lists under its own keys. A listed miss gives its figure
# first, and a measured figure beyond it fails.
listed = {}
if os.path.exists(pending):
    with open(pending) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and ":" not in words[0] and not words[0].startswith("#"):
                listed[words[0]] = words[1].strip() if len(words) > 1 else ""

failures = 0
open_items = 0


def listed_figure(key):
    """The figure that opens a listed item's reason, or None."""
    match = re.match(r"(-?\d+(?:\.\d+)?)\b", listed[key])
    return float(match.group(1)) if match else None


def judge(key, good, text, value=None, lower_is_worse=False):
    """Print one result; a listed miss within its figure is open, any other miss fails."""
    global failures, open_items
    if good:
        print(f"PASS {key}: {text}")
        return
    if key in listed:
        limit = listed_figure(key)
        if limit is None:
            failures += 1
            print(f"FAIL {key}: {text} (listed with no figure to hold it to: {listed[key]})")
        elif value is not None and (value < limit if lower_is_worse else value > limit):
            failures += 1
            print(f"FAIL {key}: {text}, beyond the listed {limit:g}")
        else:
            open_items += 1
            print(f"OPEN {key}: {text} (listed: {listed[key]})")
        return
    failures += 1
    print(f"FAIL {key}: {text}")


def figures(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}: cannot read the line '{line.strip()}'")
            values[words[0]] = float(words[1])
    return values


for level in levels:
    reports = os.path.join(build, level, "reports")
    try:
        route = figures(os.path.join(reports, "route.figures"))
        final = figures(os.path.join(reports, "final.figures"))
    except (OSError, ValueError) as error:
        failures += 1
        print(f"FAIL flow/{level}/read: {error}")
        continue

    # Check routing
    for name in ("drc_violations", "unrouted_nets", "overflow"):
        if name not in route:
            failures += 1
            print(f"FAIL flow/{level}/read: route.figures has no {name}")
            continue
        judge(f"flow/{level}/{name}", route[name] == 0, f"{route[name]:g}", route[name])

    # Check slack at each corner and mode
    slack_keys = [key for key in final if re.fullmatch(r"(setup|hold)(_shift)?_(slow|fast)_wns_ps", key)]
    if len(slack_keys) != 8:
        failures += 1
        print(f"FAIL flow/{level}/read: final.figures has {len(slack_keys)} of 8 slack figures")
    for key in sorted(slack_keys):
        name = key[: -len("_wns_ps")]
        judge(f"flow/{level}/{name}", final[key] >= 0, f"{final[key]:.1f} ps", final[key], lower_is_worse=True)

    # Check that every endpoint is constrained
    check_path = os.path.join(reports, "final_check_setup.txt")
    if not os.path.exists(check_path):
        failures += 1
        print(f"FAIL flow/{level}/read: no {check_path}")
        continue
    with open(check_path) as handle:
        text = handle.read()

    # The timer writes "There is 1 unconstrained endpoint." for one and "There are N ..." for more
    counts = []
    unread = []
    for line in text.splitlines():
        if "unconstrained endpoint" not in line:
            continue
        match = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?\b", line)
        if match:
            counts.append(int(match.group(1)))
        else:
            unread.append(line.strip())
    if unread or len(counts) > 1:
        failures += 1
        print(f"FAIL flow/{level}/read: {check_path}: {len(counts)} counts and unread lines {unread}")
        continue
    count = counts[0] if counts else 0
    judge(f"flow/{level}/unconstrained", count == 0, f"{count} unconstrained endpoints", count)
    problems = [line for line in text.splitlines() if line.startswith("Warning:") and "unconstrained" not in line]
    judge(f"flow/{level}/check_setup", not problems, f"{len(problems)} other timing warnings", len(problems))

print(f"flow check: {failures} failed, {open_items} open and listed")
sys.exit(1 if failures else 0)
