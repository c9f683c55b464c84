#!/usr/bin/env python3
"""Table of a make signoff run: builds, each level's sign-off checks and our own checks."""

import fnmatch
import json
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def signoff_rows(level, build, pending):
    report = Path(build) / f"signoff_{level}" / "report.json"
    if not report.exists():
        return [(f"{level} sign-off", "FAIL", f"no {report}")]
    result = json.loads(report.read_text())
    rows = []
    for name, check in result["checks"].items():
        status = check["status"]
        if status in ("pass", "n/a"):
            rows.append((f"{level}:{name}", "pass" if status == "pass" else "n/a", ""))
            continue
        failing = [item["name"] for item in check["items"] if item["status"] not in ("pass", "n/a")]
        keys = [f"{level}:{name}"] + [f"{level}:{name}:{item}" for item in failing]
        listed = any(fnmatch.fnmatchcase(key, pattern) for key in keys for pattern in pending)
        rows.append((f"{level}:{name}", "pending" if listed else "FAIL", ", ".join(failing)))
    verdict = result["verdict"]
    rows.append((f"{level} sign-off verdict", verdict if verdict != "PASS" else "pass", ""))
    return rows


def main():
    status_path, pending_path, build = sys.argv[1:4]
    pending = pending_keys(pending_path)
    rows = []
    for line in Path(status_path).read_text().splitlines():
        kind, name, result = line.split()
        if kind == "build":
            rows.append((f"{name} to GDS", "pass" if result == "pass" else "FAIL", ""))
            if result != "pass":
                rows.append((f"{name} sign-off", "FAIL", "not run, the build failed"))
        elif kind == "signoff":
            rows.extend(signoff_rows(name, build, pending))
        elif kind == "check":
            key = name.replace("-", "_")
            if result == "pass":
                rows.append((name, "pass", "own check"))
            else:
                rows.append((name, "pending" if key in pending else "FAIL", "own check"))
        elif kind == "report":
            rows.append((name, "ran" if result == "pass" else "FAIL", "report" if result == "pass" else "report could not run"))

    width = max(len(row[0]) for row in rows)
    for item, result, detail in rows:
        print(f"{item:<{width}}  {result:<8} {detail}".rstrip())

    # A level's verdict is OPEN when all that failed is pending
    failed = [row for row in rows if row[1] in ("FAIL", "ERROR")]
    open_items = [row for row in rows if row[1] in ("pending", "OPEN")]
    if failed:
        print(f"make signoff: FAIL, {len(failed)} failed, {len(open_items)} pending")
        return 1
    if open_items:
        print(f"make signoff: OPEN, not signed off, {len(open_items)} pending")
        return 0
    print("make signoff: PASS at every level, own checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
