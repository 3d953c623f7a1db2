#!/usr/bin/env python3
"""Collect the hand-off's files that the flow and sign-off have already written.

Copies, from the build folder into the hand-off folder: the merged GDS of the top and the partition's GDS,
the final netlists, the partition's abstract and timing views, and each level's parasitics at SS, TT and
FF: sign-off's per-corner extraction where sign-off judged this very layout, else the flow's own. Checks on
the way that each partition view was written in a session with one corner loaded and from the views
constraints, which drive no input, and that the views are those the top was built and signed off with.

Writes HANDOFF/.handoff/inputs.tcl for the layout sessions, and HANDOFF/.handoff/records/collect.tsv,
a row a file for the manifest. Reads the build folder and writes nothing there.
"""
import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

LEVELS = ["fwd_port", "fwd_top"]
PORT = "fwd_port"
CORNERS = {"SS": ("slow", "ss"), "TT": ("typical", "tt"), "FF": ("fast", "ff")}
MODES = ["func", "shift"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(text):
    print(f"FAIL handoff: {text}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"no {path}: build the final layouts first (make gds), and run sign-off for its extraction")
    return path


def signoff_inputs(build, level):
    """sign-off's record of a level's run: its version and the hashes of what it read, or None"""
    report = build / "signoff" / level / "report.json"
    if not report.is_file():
        return None
    data = json.loads(report.read_text())
    return {"version": data.get("version", "?"), "verdict": data.get("verdict", "?"), "inputs": data.get("inputs", {})}


def input_hash(inputs, suffix):
    for key, value in inputs.items():
        if key.endswith(suffix):
            return value
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="the flow's build folder, read only")
    parser.add_argument("--out", required=True, help="the hand-off folder")
    args = parser.parse_args()
    build = Path(args.build)
    out = Path(args.out)
    records = []
    tcl = ["# Inputs of the hand-off's layout sessions, written by scripts/handoff_collect.py"]

    def copy(source, target, what, stage, basis):
        target = out / target
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        records.append({"file": str(target.relative_to(out)), "what": what, "stage": stage, "basis": basis,
                        "source": str(source)})
        print(f"handoff: {target.relative_to(out)} from {source}")
        return target

    reports = {level: signoff_inputs(build, level) for level in LEVELS}

    # Layout, netlist and parasitics of each level
    for level in LEVELS:
        directory = build / level
        for name in ("final.odb", "final.def", "final.v", "final.gds"):
            need(directory / name)
        tcl.append(f"set input({level},odb) {{{directory / 'final.odb'}}}")
        what = ("merged GDS of the top: its own cells and wires with the eight partitions' layouts in place "
                "(the SRAMs are empty boxes, as in the kit)" if level == "fwd_top" else
                "GDS of the partition, which the top's GDS already holds; for a partition-level look")
        copy(directory / "final.gds", f"{level}/{level}.gds", what, "gds (flow/gds.py)", f"{level}:gds")
        copy(directory / "final.v", f"{level}/{level}.v",
             "final netlist, without fillers and taps" + (", the partitions as fwd_port instances" if level == "fwd_top" else ""),
             "finish (flow/finish.tcl)", f"{level}:finish")

        # sign-off's extraction is taken where sign-off read this very layout
        report = reports[level]
        def_hash = sha256(directory / "final.def")
        signed = report is not None and input_hash(report["inputs"], f"/{level}/final.def") == def_hash
        for corner in CORNERS:
            extraction = build / "signoff" / level / "parasitics" / f"{corner}.spef"
            if signed and extraction.is_file():
                what = (f"parasitics at {corner}: sign-off's extraction (signoff {report['version']}) of the final "
                        f"layout whose DEF sign-off read, sha256 {def_hash[:12]}; the kit has one set of extraction "
                        f"rules, so SS, TT and FF hold the same extraction")
                stage = f"sign-off extraction (signoff {report['version']}, run verdict {report['verdict']})"
                source = extraction
            else:
                source = need(directory / "final.spef")
                why = ("sign-off has no record of this layout" if not signed else f"sign-off wrote no {corner}.spef")
                what = (f"parasitics at {corner}: the flow's extraction at the finish stage ({why}); the kit has one "
                        f"set of extraction rules, so SS, TT and FF hold the same extraction")
                stage = "finish (flow/finish.tcl)"
            target = copy(source, f"{level}/{level}_{corner.lower()}.spef", what, stage, f"{level}:finish")
            tcl.append(f"set input({level},spef,{corner}) {{{target}}}")

    # The partition's views: written by the flow's views stage, one corner and mode a session
    views = build / PORT / "views"
    lef = need(views / f"{PORT}.lef")
    copy(lef, f"{PORT}/{PORT}.lef", "abstract of the partition (write_abstract_lef -bloat_occupied_layers)",
         "views (flow/views.tcl)", f"{PORT}:views")
    tcl.append(f"set input({PORT},lef) {{{out / PORT / (PORT + '.lef')}}}")
    top_inputs = reports["fwd_top"]["inputs"] if reports["fwd_top"] else {}
    for mode in MODES:
        for corner, (name, tag) in CORNERS.items():
            stem = f"{PORT}{'' if mode == 'func' else '_' + mode}_{tag}"
            lib = need(views / f"{stem}.lib")
            log = build / PORT / "logs" / f"views-{mode}-{name}.log"
            if not log.is_file():
                fail(f"no {log}, so nothing shows how {lib} was written")
            text = log.read_text()
            read_libs = re.findall(r"^read (\S+\.lib(?:\.gz)?) ", text, re.M)
            others = [item for item in read_libs if f"_{corner}_" not in item and "fake" not in item]
            if others or not read_libs:
                fail(f"{lib} was written with other corners loaded: {others[:3]}")
            if not re.search(rf"^read \S*{PORT}\.{mode}\.views\.sdc ", text, re.M):
                fail(f"{lib} was not written from constraints/{PORT}.{mode}.views.sdc ({log})")
            signed_off = input_hash(top_inputs, f"/{PORT}/views/{stem}.lib") == sha256(lib) if top_inputs else None
            what = (f"timing view of the partition, {mode} mode, {corner}, written by write_timing_model in a session "
                    f"with {corner} alone loaded, from constraints/{PORT}.{mode}.views.sdc (no input driven) on the "
                    f"flow's extraction")
            what += ("; the view that the top was built and signed off with" if signed_off else
                     "; not the view that the top's sign-off read" if signed_off is False else "")
            target = copy(lib, f"{PORT}/{stem}.lib", what, "views (flow/views.tcl)", f"{PORT}:views")
            tcl.append(f"set input({PORT},lib,{mode},{corner}) {{{target}}}")

    handoff = out / ".handoff"
    (handoff / "records").mkdir(parents=True, exist_ok=True)
    (handoff / "inputs.tcl").write_text("\n".join(tcl) + "\n")
    with open(handoff / "records" / "collect.tsv", "w") as handle:
        for record in records:
            handle.write("\t".join(record[key] for key in ("file", "what", "stage", "basis", "source")) + "\n")
    print(f"PASS handoff_collect: {len(records)} files from {build}")


if __name__ == "__main__":
    main()
