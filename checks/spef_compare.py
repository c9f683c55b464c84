#!/usr/bin/env python3
"""Total capacitance of the nets that two SPEF files share: spef_compare.py LABEL FIRST SECOND"""

import sys
from pathlib import Path

UNITS = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}


def net_caps(path):
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * UNITS[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                caps[names.get(key, key)] = float(total)
    if unit is None or not caps:
        raise SystemExit(f"spef compare: no C_UNIT or no net read from {path}")
    return {name: value * unit for name, value in caps.items()}


def main():
    label, first_path, second_path = sys.argv[1:4]
    first = net_caps(first_path)
    second = net_caps(second_path)
    shared = sorted(set(first) & set(second))
    if not shared:
        raise SystemExit(f"spef compare {label}: FAIL, the two files share no net")
    first_total = sum(first[name] for name in shared) * 1e15
    second_total = sum(second[name] for name in shared) * 1e15
    print(f"spef compare {label}: {len(shared)} shared nets ({len(first)} and {len(second)} in all), "
          f"{first_total:.1f} fF in {Path(first_path).name} against {second_total:.1f} fF in "
          f"{Path(second_path).name}, {100.0 * (first_total / second_total - 1):+.1f}%")


if __name__ == "__main__":
    main()
