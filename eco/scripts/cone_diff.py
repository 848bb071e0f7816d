#!/usr/bin/env python3
# ==========================================================================
# cone_diff.py
# Registers whose fan-in cones differ between two netlists
# ==========================================================================
"""Compare two flat gate-level netlists of the same design, written by
Yosys's write_verilog, endpoint by endpoint. An endpoint is an input pin of
a register, latch, clock gate or macro, or a primary output. Its cone is
hashed through combinational cells back to register outputs, macro outputs,
primary inputs and constants, which are named, so that equal logic under
other gate and net names hashes alike.

Usage: cone_diff.py OLD.v NEW.v REPORT
The report lists each changed or new endpoint and the cells of its cone in
NEW. The exit status is 0 if at least one endpoint changed."""

import hashlib
import re
import sys

sys.setrecursionlimit(100000)

STATE = re.compile(r"^(sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp|dllr|dlhr|dlhq|dllrq|dlhrq|lgcp|slgcp)\w*|RM_IHPSG13\w*)$")
OUTPUT_PINS = {"Q", "Q_N", "GCLK", "X", "Y", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = text[text.index("module "):]
    inputs, outputs = set(), set()
    widths = {}
    for kind, rng, names in re.findall(r"^\s*(input|output|wire)\s+(\[\d+:\d+\]\s+)?([^;]+);", module, flags=re.M):
        for name in names.split(","):
            name = unescape(name)
            if rng:
                high, low = map(int, re.findall(r"\d+", rng))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if kind == "input":
                inputs.update(bits)
            elif kind == "output":
                outputs.update(bits)
            widths[name] = bits
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", module, flags=re.M):
        aliases[bit(left)] = bit(right)
    cells = {}
    for ctype, cname, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, flags=re.M | re.S):
        if ctype in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, flags=re.S):
            pins[pin] = bit(net) if net else None
        cells[unescape(cname)] = (ctype, pins)
    return inputs, outputs, aliases, cells


def bit(text):
    text = text.strip()
    if text.startswith("1'b") or text.startswith("1'h"):
        return "CONST:" + text[-1]
    match = re.match(r"^(\\\S+|[\w$.]+)\s*(\[\d+\])?$", text)
    if not match:
        return "EXPR:" + text
    name = unescape(match.group(1))
    return name + (match.group(2) or "")


class Netlist:
    def __init__(self, path):
        self.inputs, self.outputs, self.aliases, self.cells = read(path)
        self.driver = {}
        for name, (ctype, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is not None and pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.memo = {}

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def net_hash(self, net):
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        if net.startswith("CONST:"):
            value = net
        elif net in self.inputs:
            value = "PI:" + net
        elif net in self.driver:
            name, pin = self.driver[net]
            ctype, pins = self.cells[name]
            if STATE.match(ctype) or ctype.startswith("sg13g2_tie"):
                value = f"STATE:{name}:{pin}" if not ctype.startswith("sg13g2_tie") else "TIE:" + pin
            else:
                parts = [ctype, pin]
                for input_pin in sorted(pins):
                    if input_pin in OUTPUT_PINS:
                        continue
                    parts.append(input_pin + "=" + self.net_hash(pins[input_pin]))
                value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        else:
            value = "UNDRIVEN:" + net
        self.memo[net] = value
        return value

    def cone(self, net, cells):
        net = self.resolve(net)
        if net in self.driver:
            name, pin = self.driver[net]
            ctype, pins = self.cells[name]
            if STATE.match(ctype) or ctype.startswith("sg13g2_tie") or name in cells:
                return
            cells.add(name)
            for input_pin, input_net in pins.items():
                if input_pin not in OUTPUT_PINS and input_net is not None:
                    self.cone(input_net, cells)

    def endpoints(self):
        points = {}
        for name, (ctype, pins) in self.cells.items():
            if STATE.match(ctype):
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS and net is not None:
                        points[f"{name}/{pin}"] = net
        for net in self.outputs:
            points[f"PO:{net}"] = net
        return points


def main():
    old, new, report = Netlist(sys.argv[1]), Netlist(sys.argv[2]), sys.argv[3]
    old_points, new_points = old.endpoints(), new.endpoints()
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append((point, "new"))
        elif old.net_hash(old_points[point]) != new.net_hash(net):
            changed.append((point, "changed"))
    removed = sorted(set(old_points) - set(new_points))
    cone_cells = set()
    with open(report, "w") as handle:
        for point, kind in changed:
            cells = set()
            new.cone(new_points[point], cells)
            cone_cells |= cells
            handle.write(f"{kind} {point} {len(cells)}\n")
        for point in removed:
            handle.write(f"removed {point}\n")
        handle.write(f"cells {len(cone_cells)}\n")
        for name in sorted(cone_cells):
            handle.write(f"cell {name} {new.cells[name][0]}\n")
    print(f"{len(changed)} endpoints changed or new, {len(removed)} removed, {len(cone_cells)} cells in their cones")
    return 0 if changed else 1


if __name__ == "__main__":
    sys.exit(main())
