#!/usr/bin/env python3
"""Compare the worst slacks under the project's SDCs and the hand-off SDCs."""

import re
import sys
from pathlib import Path

LIMIT_PS = 0.5
FIGURES = ["setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"]


def read_figures(log):
    """The six slacks of one session, or the reason there are none."""
    if not log.is_file():
        return None, f"{log} is missing"
    lines = log.read_text(errors="replace").splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("TIMING reading")]
    if not starts or "TIMING read done" not in lines:
        return None, f"{log} never finished reading its SDC"
    start, end = starts[0], lines.index("TIMING read done")
    complaints = [line for line in lines[start:end] if re.search(r"warning|error", line, re.IGNORECASE)]
    if complaints:
        return None, f"{log} warns while reading its SDC: {complaints[0]}"
    results = [line.split()[2:] for line in lines if line.startswith("TIMING RESULT")]
    if len(results) != 1:
        return None, f"{log} has {len(results)} result lines"
    words = results[0]
    try:
        figures = {name: float(value) for name, value in zip(words[0::2], words[1::2])}
    except ValueError:
        return None, f"{log} has a result line that does not parse"
    if len(words) % 2 or any(name not in figures for name in FIGURES):
        return None, f"{log} has an incomplete result line"
    return figures, None


def cell(value):
    return "missing" if value is None else f"{value:.3f}"


def main():
    if len(sys.argv) != 6:
        print("usage: handoff_compare.py LOG_DIR TABLE LEVELS MODES CORNERS")
        sys.exit(1)
    log_dir, table = Path(sys.argv[1]), Path(sys.argv[2])
    levels, modes, corners = (argument.split() for argument in sys.argv[3:6])

    slack_rows = [["level", "mode", "corner", "setup project", "setup hand-off",
                   "hold project", "hold hand-off", "difference"]]
    port_rows = [["level", "mode", "corner", "in setup", "in hold", "out setup", "out hold", "path groups"]]
    failures = []
    for level in levels:
        for mode in modes:
            for corner in corners:
                name = f"{level}.{mode}_{corner}"
                project, problem = read_figures(log_dir / f"{name}.project.log")
                if problem:
                    failures.append(problem)
                handoff, problem = read_figures(log_dir / f"{name}.handoff.log")
                if problem:
                    failures.append(problem)
                figure = {key: (None if project is None else project[key],
                                None if handoff is None else handoff[key]) for key in FIGURES}

                difference = None
                if project and handoff:
                    difference = max(abs(handoff[key] - project[key]) for key in ("setup", "hold"))
                    if difference > LIMIT_PS:
                        failures.append(f"{name}: worst slacks differ by {difference:.3f} ps")
                slack_rows.append([level, mode, corner, cell(figure["setup"][0]), cell(figure["setup"][1]),
                                   cell(figure["hold"][0]), cell(figure["hold"][1]), cell(difference)])

                port_row = [level, mode, corner]
                for key in ("input_setup", "input_hold", "output_setup", "output_hold"):
                    before, after = figure[key]
                    if before is None or after is None:
                        port_row.append("missing")
                        continue
                    change = after - before
                    port_row.append(f"{after:.3f} ({change:+.3f})")
                    if abs(change) > LIMIT_PS:
                        failures.append(f"{name}: {key} slack moves by {change:+.3f} ps")

                # Every path group, the resets' bounds among them
                if project and handoff:
                    groups = sorted(key for key in set(project) | set(handoff) if key.startswith("group:"))
                    missing = [group for group in groups if group not in project or group not in handoff]
                    if missing:
                        failures.append(f"{name}: path groups {', '.join(missing)} are timed under one SDC only")
                        port_row.append("missing")
                    else:
                        worst, group = max((abs(handoff[group] - project[group]), group) for group in groups)
                        port_row.append(f"{len(groups)}, at most {worst:.3f} ({group[6:]})")
                        if worst > LIMIT_PS:
                            failures.append(f"{name}: path group {group[6:]} moves by {worst:.3f} ps")
                else:
                    port_row.append("missing")
                port_rows.append(port_row)

    lines = ["Worst slack (ps) under the project's SDC and the hand-off SDC, on each level's final netlist and SPEF"]
    lines += format_table(slack_rows)
    lines += ["", "Port paths (ps): hand-off slack and its change from the project's, and the largest change of any path group's worst slack"]
    lines += format_table(port_rows)
    lines.append("")
    if failures:
        lines += [f"FAIL {failure}" for failure in failures]
        lines.append(f"handoff sdc timing: FAIL, {len(failures)} problems, limit {LIMIT_PS} ps")
    else:
        lines.append(f"handoff sdc timing: PASS, every difference within {LIMIT_PS} ps")
    text = "\n".join(lines) + "\n"
    table.write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


def format_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


if __name__ == "__main__":
    main()
