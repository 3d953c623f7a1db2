#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file, what it is, its size and sha256, and the stage and commit that made it.

The flow does not record the commit that it ran from, so for a file that the flow or sign-off made the
commit is found from the content stamps of the stages behind it (build/LEVEL/stamps/*.sum): the commits of
this branch whose sources have the stamped content, given as the oldest of the newest unbroken run of them
(where those sources last changed) and the newest. A file that the hand-off makes gets the commit checked
out when it ran, marked where the hand-off's sources differed from it.
"""
import argparse
import csv
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CHAIN = ["synth", "floorplan", "pdn", "scan", "place", "cts", "route", "finish"]
PORT = "fwd_port"
HANDOFF_SOURCES = ["Makefile", "scripts", "constraints", "tools", "flow"]
REPORTS = {
    "reports/hold_buffers.rst": "hold cells of both levels at FF: count, area and share against the limit, by the ends they serve, where they sit and the worst FF hold slack of those ends",
    "reports/hold_buffers.tsv": "the same table as hold_buffers.rst, a row a group",
}


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


class History:
    """Content of the repository's files at each commit of the branch, newest first"""

    def __init__(self):
        self.commits = git("rev-list", "HEAD").split()
        self.trees = {}
        self.blobs = {}

    def tree(self, commit):
        if commit not in self.trees:
            entries = {}
            for line in git("ls-tree", "-r", commit).splitlines():
                meta, path = line.split("\t", 1)
                entries[path] = meta.split()[2]
            self.trees[commit] = entries
        return self.trees[commit]

    def content(self, blob):
        if blob not in self.blobs:
            self.blobs[blob] = subprocess.run(["git", "cat-file", "blob", blob], capture_output=True,
                                              check=True).stdout
        return self.blobs[blob]

    def digest(self, commit, path, pattern):
        blob = self.tree(commit).get(path)
        if blob is None:
            return None
        data = self.content(blob)
        if pattern is None:
            return hashlib.sha256(data).hexdigest()
        # content_stamp.sh hashes the lines that grep -E "^set +(PATTERN)\(" picks
        lines = [line for line in data.decode().split("\n")[:-1] if re.match(rf"^set +({pattern})\(", line)]
        return hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()

    def matching(self, stamp):
        """commits whose sources have every content that the stamp holds"""
        wanted = []
        for line in stamp.read_text().splitlines():
            match = re.match(r"^([0-9a-f]{64})  (\S+)(?: \((.*)\))?$", line)
            if not match:
                continue
            digest, path, pattern = match.groups()
            if path.startswith("build/") or Path(path).is_absolute():
                continue
            wanted.append((path, pattern, digest))
        return {commit for commit in self.commits
                if all(self.digest(commit, path, pattern) == digest for path, pattern, digest in wanted)}

    def describe(self, commits):
        if not commits:
            return "none of this branch's commits has these sources"
        newest = next(index for index, commit in enumerate(self.commits) if commit in commits)
        oldest = newest
        while oldest + 1 < len(self.commits) and self.commits[oldest + 1] in commits:
            oldest += 1
        first, last = self.commits[oldest][:7], self.commits[newest][:7]
        text = first if first == last else f"{first} (sources unchanged to {last})"
        if newest != 0:
            text += "; changed since"
        return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build = Path(args.build)
    out = Path(args.out)
    history = History()
    head = git("rev-parse", "--short", "HEAD").strip()
    dirty = git("status", "--porcelain", "--", *HANDOFF_SOURCES).strip()
    handoff_commit = head + (" with uncommitted changes to its sources" if dirty else "")

    cache = {}

    def stamps_of(level, stages):
        found = set(history.commits)
        for stage in stages:
            stamp = build / level / "stamps" / f"{stage}.sum"
            if not stamp.is_file():
                return None
            if (level, stage) not in cache:
                cache[(level, stage)] = history.matching(stamp)
            found &= cache[(level, stage)]
        return found

    def commit_of(basis):
        level, stage = basis.split(":")
        if stage == "handoff":
            return handoff_commit
        stages = {"finish": CHAIN, "gds": CHAIN + ["gds"], "views": CHAIN + ["views"]}[stage]
        found = stamps_of(level, stages)
        if found is not None and level != PORT:
            # The top is built on the partition's views, so their sources count too
            port = stamps_of(PORT, CHAIN + ["views"])
            found = None if port is None else found & port
        return "no stamps in the build folder" if found is None else history.describe(found)

    rows = []
    for record in sorted((out / ".handoff" / "records").glob("*.tsv")):
        with open(record, newline="") as handle:
            for fields in csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE):
                file, what, stage, basis, source = fields
                rows.append((file, what, stage, commit_of(basis)))
    for file, what in REPORTS.items():
        if (out / file).is_file():
            rows.append((file, what, "handoff (scripts/hold_report.tcl, scripts/hold_report.py)", handoff_commit))
    for path in sorted((out / "reports").glob("hold_*.tsv")):
        name = path.name
        if name in ("hold_buffers.tsv",):
            continue
        if name.endswith(".cells.tsv"):
            what = "each hold cell of the level: master, kind, area, place and the group of ends it serves"
        elif name.endswith(".totals.tsv"):
            what = "cell area and hold-cell area of the level"
        else:
            what = "groups of the level's hold cells with the worst FF hold slack of their ends in one mode"
        rows.append((f"reports/{name}", what, "handoff (scripts/hold_report.tcl)", handoff_commit))

    rows.sort(key=lambda row: (row[0].split("/")[0] != "fwd_top", row[0]))
    missing = [row[0] for row in rows if not (out / row[0]).is_file()]
    if missing:
        print(f"FAIL handoff_manifest: recorded files are missing: {missing}")
        return 1

    sums = []
    lines = ["Maypop-FWD hand-off", "===================", "",
             f"Written {datetime.datetime.now().astimezone().strftime('%Y-%m-%d %H:%M %Z')} by ``make handoff`` "
             f"(scripts/handoff.mk) at commit {handoff_commit}, from the final layouts in ``{build}``. "
             "The commit of a file that the flow or sign-off made is that of the sources in its stages' content "
             "stamps: the first commit with those sources, and the last one where they still stand. "
             "``logs/`` holds the log of each hand-off session.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - File", "     - Bytes", "     - What it is", "     - Stage that made it", "     - Commit"]
    for file, what, stage, commit in rows:
        path = out / file
        sums.append(f"{sha256_file(path)}  {file}")
        lines += [f"   * - ``{file}``", f"     - {path.stat().st_size:,}", f"     - {what}", f"     - {stage}",
                  f"     - {commit}"]
    (out / "MANIFEST.rst").write_text("\n".join(lines) + "\n")
    (out / "SHA256SUMS").write_text("\n".join(sums) + "\n")
    print(f"PASS handoff_manifest: {len(rows)} files in {out / 'MANIFEST.rst'}, sums in {out / 'SHA256SUMS'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
