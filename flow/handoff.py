#!/usr/bin/env python3
"""Gather the hand-off views into one folder and write its manifest."""

import csv
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

SIGNOFF_INSTALLATION = Path("/opt/signoff")
# Words that tie an SDC to a Tcl session or to the sign-off installation
UNPLAIN_SDC = re.compile(r"^\s*(source|proc|if|set\s)|-reference_pin|at_mean_arrival|/opt/signoff", re.MULTILINE)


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


def check_source(name, source):
    # The bundle holds only the project's own files and build outputs, and
    # every SDC in it reads without the project or the sign-off installation.
    if Path(source).resolve().is_relative_to(SIGNOFF_INSTALLATION):
        fail(f"{name} would come from the sign-off installation ({source})")
    if name.endswith(".sdc"):
        match = UNPLAIN_SDC.search(Path(source).read_text())
        if match:
            fail(f"{source} is not plain SDC: it holds '{match.group(0).strip()}'")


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
        check_source(name, source)
        shutil.copyfile(source, path)
        rows.append([name, target, source, label, sha256(path)])

    with open(out / "MANIFEST.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "written_by", "from", "commit", "sha256"])
        writer.writerows(rows)
    print(f"handoff: {len(rows)} files in {out}, commit {label}")


if __name__ == "__main__":
    main()
