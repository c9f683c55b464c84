#!/usr/bin/env python3
"""Scan chain lengths and inversions of a placed netlist, traced back from scan_out"""

import argparse
import re
import sys
from pathlib import Path


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [statement.strip() for statement in text.split(";")]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.widths = {}         # wire or port -> (msb, lsb)
        self.instances = {}      # name -> (cell, {pin: [bit nets, msb first]})

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            result = []
            for part in split_top_level(inner):
                result.extend(self.bits(part))
            return result
        if re.match(r"^\d+'[bhd]", expression):
            return ["const:" + expression]
        if expression.startswith("\\"):
            return [clean(expression)]
        match = re.match(r"^([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        match = re.match(r"^([A-Za-z_][\w$]*)\s*\[(\d+)\]$", expression)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        if expression in self.widths:
            msb, lsb = self.widths[expression]
            step = -1 if msb >= lsb else 1
            return [f"{expression}[{index}]" for index in range(msb, lsb + step, step)]
        return [expression]


def split_top_level(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path):
    modules = {}
    module = None
    for statement in split_statements(Path(path).read_text()):
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        match = re.match(r"^module\s+(\S+)\s*\((.*)\)$", statement, re.S)
        if match:
            module = Module(match.group(1))
            module.port_order = [clean(port) for port in match.group(2).split(",")]
            modules[module.name] = module
            continue
        if module is None:
            continue
        match = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            for name in match.group(4).split(","):
                name = clean(name)
                if match.group(2) is not None:
                    module.widths[name] = (int(match.group(2)), int(match.group(3)))
                if kind != "wire":
                    width = (int(match.group(2)), int(match.group(3))) if match.group(2) else (None, None)
                    module.ports[name] = (kind,) + width
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            module.instances[f"assign:{clean(target)}"] = ("assign", {"Y": [clean(target)], "A": [clean(source)]})
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if match:
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                pins[pin] = expression
            module.instances[clean(match.group(2))] = (match.group(1), pins)
    return modules


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            found = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", body):
                declaration = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", "", declaration)
                found.update(clean(port) for port in declaration.split(",") if port.strip())
            outputs[name] = found
    return outputs


class Tracer:
    def __init__(self, modules, outputs, orders):
        self.modules = modules
        self.outputs = outputs
        self.orders = orders
        self.drivers = {}
        self.connections = {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        drivers = {}
        connections = {}
        for instance, (cell, pins) in module.instances.items():
            bits = {}
            for pin, expression in pins.items():
                if isinstance(expression, list):
                    bits[pin] = expression
                else:
                    bits[pin] = module.bits(expression)
            connections[instance] = (cell, bits)
            if cell in self.modules:
                block = self.modules[cell]
                output_pins = {port for port, info in block.ports.items() if info[0] == "output"}
            elif cell == "assign":
                output_pins = {"Y"}
            else:
                output_pins = self.outputs.get(re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell), set())
            for pin, nets in bits.items():
                if pin in output_pins:
                    for position, net in enumerate(nets):
                        drivers[net] = (instance, pin, len(nets) - 1 - position)
        self.drivers[module.name] = drivers
        self.connections[module.name] = connections

    def pin_net(self, module, instance, pin, bit=0):
        nets = self.connections[module][instance][1][pin]
        return nets[len(nets) - 1 - bit]

    def scan_flops(self, module):
        count = 0
        for cell, _ in self.connections[module].values():
            if cell.startswith("SDFH"):
                count += 1
            elif cell in self.modules:
                count += self.scan_flops(cell)
        return count

    def trace(self, module, chain, path="", visited=None):
        """Segments of the chain as (where, flops, inverters, latches), from scan_in to scan_out."""
        if visited is None:
            visited = set()
        segments = []
        flops = inverters = latches = 0
        members = []
        net = f"scan_out[{chain}]"
        seen = set()
        while net != f"scan_in[{chain}]":
            if net in seen:
                raise ValueError(f"{module} chain {chain}: loop at {net}")
            seen.add(net)
            if net not in self.drivers[module]:
                if net.split("[")[0] in self.modules[module].ports:
                    raise ValueError(f"{module} chain {chain}: reaches input {net}")
                raise ValueError(f"{module} chain {chain}: net {net} has no driver")
            instance, pin, bit = self.drivers[module][net]
            cell = self.connections[module][instance][0]
            if cell.startswith("SDFH") and pin == "QN":
                if path + instance in visited:
                    raise ValueError(f"{module} chain {chain}: {path + instance} is on two chains")
                visited.add(path + instance)
                members.append(instance)
                flops += 1
                inverters += 1
                net = self.pin_net(module, instance, "SI")
            elif re.match(r"^(BUF|HB)", cell) or cell == "assign":
                net = self.pin_net(module, instance, "A")
            elif cell.startswith("INV"):
                inverters += 1
                net = self.pin_net(module, instance, "A")
            elif re.match(r"^(DLL|DHL)", cell) and pin == "Q":
                latches += 1
                net = self.pin_net(module, instance, "D")
            elif cell in self.modules and pin == "scan_out":
                # Each block sits on its own clock tap, so the hop out of it
                # needs a lock-up latch. A zero-delay simulation would not notice one missing.
                if latches == 0:
                    raise ValueError(f"{module} chain {chain}: no lock-up latch after {instance}")
                segments.append((module, flops, inverters, latches))
                flops = inverters = latches = 0
                for inner in self.trace(cell, bit, f"{path}{instance}/", visited):
                    segments.append((f"{instance} ({inner[0]})",) + inner[1:])
                net = self.pin_net(module, instance, "scan_in", bit)
            else:
                raise ValueError(f"{module} chain {chain}: {instance} ({cell}, pin {pin}) "
                                 f"drives {net}, which is no scan link")
        segments.append((module, flops, inverters, latches))
        segments.reverse()
        members.reverse()
        self.check_order(module, chain, members)
        return segments

    def check_order(self, module, chain, members):
        """The chain's flops in the order that the layout's scan stage stitched them"""
        if module not in self.orders:
            raise ValueError(f"{module}: no chain order from the scan stage was given")
        expected = self.orders[module].get(chain, [])
        for position, (found, wanted) in enumerate(zip(members, expected)):
            if found != wanted:
                raise ValueError(f"{module} chain {chain}: flop {position} from scan_in is {found}, "
                                 f"and the scan stage put {wanted} there")
        if len(members) != len(expected):
            raise ValueError(f"{module} chain {chain}: {len(members)} flops, "
                             f"and the scan stage stitched {len(expected)}")


def dut_instance(module):
    known = {"core_clk": "core_clk", "fabric_clk": "fabric_clk", "scan_en": "scan_en",
             "test_mode": "test_mode", "core_rst_n": "1'b1", "fabric_rst_n": "1'b1",
             "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for port in module.port_order:
        direction = module.ports[port][0]
        if port in known:
            lines.append(f"    .{port}({known[port]})")
        elif direction == "input":
            lines.append(f"    .{port}('0)")
        else:
            lines.append(f"    .{port}()")
    return f"{module.name} dut (\n" + ",\n".join(lines) + "\n);\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--order", action="append", required=True,
                        help="scan_chains.txt of a level: module, chain and flop, from scan_in on")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        modules.update(read_netlist(path))
    orders = {}
    for path in arguments.order:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit():
                raise SystemExit(f"scan trace: {path} line {number} is not 'module chain flop': {line!r}")
            orders.setdefault(fields[0], {}).setdefault(int(fields[1]), []).append(fields[2])
    tracer = Tracer(modules, cell_outputs(arguments.models), orders)
    top = modules[arguments.top]
    msb, lsb = top.widths["scan_out"]
    chain_count = msb - lsb + 1

    lengths, inverts = [], []
    report = []
    visited = set()
    for chain in range(chain_count):
        try:
            segments = tracer.trace(arguments.top, chain, "", visited)
        except ValueError as problem:
            raise SystemExit(f"scan trace: {problem}")
        flops = sum(segment[1] for segment in segments)
        inverters = sum(segment[2] for segment in segments)
        latches = sum(segment[3] for segment in segments)
        lengths.append(flops)
        inverts.append(inverters % 2)
        parts = ", ".join(f"{where} {count}" for where, count, _, _ in segments if count or where != arguments.top)
        report.append(f"chain {chain}: {flops} flops, {inverters} inversions, {latches} lock-up latches ({parts})")

    total = tracer.scan_flops(arguments.top)
    report.append(f"{sum(lengths)} of {total} scan flops on the chains")
    if sum(lengths) != total:
        print("\n".join(report))
        raise SystemExit(f"{arguments.top}: {total - sum(lengths)} scan flops are on no chain")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    (out / "chains.svh").write_text(
        f"localparam int CHAINS = {chain_count};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
    (out / "dut.svh").write_text(dut_instance(top))
    print("\n".join(report))


if __name__ == "__main__":
    sys.exit(main())
