#!/usr/bin/env python3
"""Gather the hand-off views into one folder and write its manifest."""

import csv
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)\s*$")


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        fail(f"no commit to name: {head.stderr.strip()}")
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")


def self_contained_sdc(source, target, label):
    # Every sourced file is copied beside the SDC and sourced from there, so
    # that the hand-off SDC reads without the project or the sign-off
    # installation. It is not inlined, because a sourced file may end early
    # with a return.
    copied = []
    lines = [f"# {source} of {label}, with its sourced files beside it, written by make handoff\n",
             "# Port budgets count from the registers' mean clock arrival only where\n",
             "# clock_tree_built is 1 when this file is read, and from the clock's edge before.\n"]
    for line in Path(source).read_text().splitlines(keepends=True):
        match = SOURCE_LINE.match(line)
        if not match:
            lines.append(line)
            continue
        included = Path(match.group(1))
        if not included.is_file():
            fail(f"{source} sources {included}, which does not exist")
        if any(SOURCE_LINE.match(inner) for inner in included.read_text().splitlines()):
            fail(f"{included} sources another file, which the hand-off does not follow")
        beside = target.parent / included.name
        if beside.exists() and beside.read_bytes() != included.read_bytes():
            fail(f"two different files named {included.name} are sourced beside {target}")
        shutil.copyfile(included, beside)
        copied.append((beside, included))
        lines.append(f"# was: {line.strip()}\n")
        lines.append(f"source [file join [file dirname [info script]] {included.name}]\n")
    target.write_text("".join(lines))
    return copied


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 3:
        fail("usage: handoff.py OUT FILE=SOURCE=TARGET ...")
    out = Path(sys.argv[1])
    entries = [item.split("=") for item in sys.argv[2:]]
    for entry in entries:
        if len(entry) != 3:
            fail(f"entry {'='.join(entry)} is not FILE=SOURCE=TARGET")

    missing = [f"{source} (from {target})" for name, source, target in entries
               if not Path(source).is_file() or Path(source).stat().st_size == 0]
    if missing:
        fail("missing or empty input: " + ", ".join(missing))

    label = commit()
    if out.exists():
        shutil.rmtree(out)
    rows = []
    for name, source, target in entries:
        path = out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        if name.endswith(".sdc"):
            for beside, included in self_contained_sdc(source, path, label):
                row = [str(beside.relative_to(out)), "handoff", str(included), label, sha256(beside)]
                if row not in rows:
                    rows.append(row)
        else:
            shutil.copyfile(source, path)
        rows.append([name, target, source, label, sha256(path)])

    with open(out / "MANIFEST.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "written_by", "from", "commit", "sha256"])
        writer.writerows(rows)
    print(f"handoff: {len(rows)} files in {out}, commit {label}")


if __name__ == "__main__":
    main()
