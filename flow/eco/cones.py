#!/usr/bin/env python3
"""Fan-in cones of changed registers, taken from the patched top's netlist.

Usage: cones.py NETLIST PREFIX PORT... -o OUT

Every register and clock gate under PREFIX whose data or enable cone reaches
one of the named ports gets its whole cone, back to registers, ports and the
partitions' pins. OUT lists the cone's cells, the nets where it starts and the
register pins that it drives, one line each, for the ECO stage.
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("prefix")
parser.add_argument("ports", nargs="+")
parser.add_argument("-o", "--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
outputs = {"Y", "QN", "GCLK", "H", "L"}
sequential = re.compile(r"^(DFF|SDF|ICG|ASYNC)")

cells = {}
driver = {}
for master, name, body in instance.findall(text):
    if master in ("module", "input", "output", "wire"):
        continue
    name = name.lstrip("\\")
    pins = {p: n.strip().lstrip("\\").strip() for p, n in pin.findall(body)}
    cells[name] = (master, pins)
    for p, net in pins.items():
        if p in outputs or not master.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("R", "L", "SL"))):
            # a partition box drives its output pins; its inputs are loads
            if p in outputs or master in ("ba_lane", "ba_parser") and p.endswith(("_out", "ready", "valid")):
                driver.setdefault(net, (name, p))
ports = set()
for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", text, re.M):
    if direction == "input":
        ports.add(name)


def port_name(net):
    base = net.split("[")[0]
    return base if base in ports else None


def cone(net):
    """Cells of the cone behind net, and the nets where it starts."""
    members, starts, stack = set(), set(), [net]
    while stack:
        item = stack.pop()
        if port_name(item) or item not in driver:
            starts.add(item)
            continue
        name, out_pin = driver[item]
        master = cells[name][0]
        if sequential.match(master) or master in ("ba_lane", "ba_parser"):
            starts.add(item)
            continue
        if name in members:
            continue
        members.add(name)
        for p, n in cells[name][1].items():
            if p not in outputs:
                stack.append(n)
    return members, starts


targets = []
for name, (master, pins) in sorted(cells.items()):
    if not name.startswith(args.prefix + ".") or not sequential.match(master):
        continue
    for p in ("D", "ENA"):
        if p in pins:
            members, starts = cone(pins[p])
            if any(port_name(s) in args.ports for s in starts):
                targets.append((name, p, pins[p], members, starts))

all_members, all_starts = set(), set()
for name, p, net, members, starts in targets:
    all_members |= members
    all_starts |= starts
with open(args.out, "w") as out:
    out.write(f"# cones of {len(targets)} register pins under {args.prefix} that read {' '.join(args.ports)}, "
              f"from {args.netlist}; written by flow/eco/cones.py\n")
    for name in sorted(all_members):
        master, pins = cells[name]
        out.write(" ".join(["cell", name, master] + [f"{p} {n}" for p, n in pins.items()]) + "\n")
    for net in sorted(all_starts):
        if port_name(net):
            out.write(f"start {net} port {net}\n")
        elif net in driver:
            out.write(f"start {net} pin {driver[net][0]} {driver[net][1]}\n")
        else:
            raise SystemExit(f"cones: {net} has no driver")
    for name, p, net, members, starts in targets:
        out.write(f"target {net} {name} {p}\n")
print(f"cones: {len(targets)} register pins, {len(all_members)} cells, {len(all_starts)} start nets")
