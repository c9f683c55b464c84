#!/usr/bin/env python3
"""Copy a netlist with the A1 and B inputs of one ECO gate swapped.

Usage: swap_inputs.py NETLIST PREFIX OUT
The gate is the first AO21 or OA21 instance whose name starts with PREFIX, so
the copy differs from the patched RTL and the equivalence proof must fail.
"""
import re
import sys

netlist, prefix, out = sys.argv[1:4]
text = open(netlist).read()
pattern = re.compile(
    r"^(\s*(?:AO21|OA21)x\d+_ASAP7_75t_\w+\s+\\?" + re.escape(prefix) + r"\.\S+\s*\()(.*?)(\);)",
    re.M | re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"swap_inputs: no AO21 or OA21 cell under {prefix} in {netlist}")

pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
body = match.group(2)
body = body.replace(f".A1({pins['A1']})", ".A1(@B@)").replace(f".B({pins['B']})", f".B({pins['A1']})")
body = body.replace(".A1(@B@)", f".A1({pins['B']})")
open(out, "w").write(text[:match.start(2)] + body + text[match.end(2):])
name = match.group(1).split()[1]
print(f"swap_inputs: {name} has A1 and B swapped ({pins['A1'].strip()} <-> {pins['B'].strip()}) in {out}")
