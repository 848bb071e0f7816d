#!/usr/bin/env python3
# ==========================================================================
# cone_extract.py
# Fan-in cones of the ECO's registers, as a Tcl table
# ==========================================================================
"""Usage: cone_extract.py SYNTH.v ENDPOINTS.txt OUT.tcl

Reads the patched design's synthesized netlist and writes, for the
registers that endpoints.txt names, every cell of their fan-in cones back
to register outputs, primary inputs and constants. A register of kind
"new" is written as a cell of its own, with the start register that it is
placed beside. Each connection of a written cell
is one of:
  net N      a net of the cone, N its name in the netlist
  reg R P    pin P of register R, which the database also holds
  port P     primary input P
  const V    logic 0 or 1
  clock      the register's clock, the input clk
  reset      the register's asynchronous reset
The script fails on a cone that reaches anything else."""

import sys

from cone_diff import Netlist, OUTPUT_PINS, STATE


def tcl_word(text):
    return "{" + text + "}"


def main():
    netlist = Netlist(sys.argv[1])
    endpoints = []
    besides = {}
    for line in open(sys.argv[2]):
        line = line.split("#")[0].strip()
        if not line:
            continue
        register, pin, kind, beside = line.split()[:4]
        if register not in netlist.cells:
            sys.exit(f"cone_extract: {register} is not in {sys.argv[1]}")
        if kind == "new" and beside == "-":
            sys.exit(f"cone_extract: new register {register} names no register to stand beside")
        endpoints.append((register, pin, kind))
        besides[register] = beside
    new_registers = {register for register, _, kind in endpoints if kind == "new"}

    cone = set()
    for register, pin, _ in endpoints:
        net = netlist.cells[register][1][pin]
        netlist.cone(net, cone)

    clock_net = netlist.resolve("clk")
    reset_nets = {netlist.resolve(netlist.cells[register][1]["RESET_B"]) for register, _, _ in endpoints}
    if len(reset_nets) != 1:
        sys.exit(f"cone_extract: the registers have {len(reset_nets)} resets")

    def reference(net, pin_is_input):
        net = netlist.resolve(net)
        if net == clock_net:
            return "clock"
        if net in reset_nets:
            return "reset"
        if net.startswith("CONST:"):
            return f"const {net[-1]}"
        if net in netlist.inputs:
            return f"port {tcl_word(net)}"
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            if name in cone or name in new_registers:
                return f"net {tcl_word(net)}"
            ctype = netlist.cells[name][0]
            if STATE.match(ctype):
                return f"reg {tcl_word(name)} {pin}"
            if ctype.startswith("sg13g2_tie"):
                return f"const {1 if pin == 'L_HI' else 0}"
        if not pin_is_input:
            return f"net {tcl_word(net)}"
        sys.exit(f"cone_extract: the cone reaches {net}, which is neither a register, a port nor a constant")

    lines = ["# Written by eco/scripts/cone_extract.py from the patched synthesis", "set ::eco_cells {"]
    for name in sorted(cone) + sorted(new_registers):
        ctype, pins = netlist.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            is_input = pin not in OUTPUT_PINS
            if not is_input and name in new_registers and pin == "Q":
                connections.append(f"{pin} {{net {tcl_word(netlist.resolve(net))}}}")
                continue
            connections.append(f"{pin} {{{reference(net, is_input)}}}")
        kind = "register" if name in new_registers else "logic"
        beside = tcl_word(besides[name]) if name in new_registers else "{}"
        lines.append(f"    {{{tcl_word(name)} {ctype} {kind} {{{' '.join(connections)}}} {beside}}}")
    lines.append("}")
    lines.append("set ::eco_endpoints {")
    for register, pin, kind in endpoints:
        if kind == "new":
            continue
        pins = netlist.cells[register][1]
        lines.append(f"    {{{tcl_word(register)} {pin} {{{reference(pins[pin], True)}}}}}")
        lines.append(f"    {{{tcl_word(register)} CLK {{{reference(pins['CLK'], True)}}}}}")
    lines.append("}")
    lines.append(f"set ::eco_cone_cells {len(cone)}")
    open(sys.argv[3], "w").write("\n".join(lines) + "\n")
    print(f"{len(cone)} cells in the cones of {len(endpoints)} registers, {len(new_registers)} of them new")


if __name__ == "__main__":
    main()
