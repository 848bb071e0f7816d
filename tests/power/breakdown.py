#!/usr/bin/env python3
# ==========================================================================
# breakdown.py
# Standard-cell power of each workload by role and group
# ==========================================================================
import argparse
import collections
import re
import sys

WORKLOADS = ("workload", "quarter", "idle")
TOLERANCE_MW = 0.002


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
def output_pins(liberty):
    outputs = collections.defaultdict(set)
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
    if not outputs:
        fail(f"no output pins read from {liberty}")
    return outputs


def read_netlist(path, outputs):
    text = open(path).read()
    masters = {}
    drivers = {}
    inputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body, re.S):
            net = net.strip().lstrip("\\").strip()
            if not net:
                continue
            is_output = pin in outputs.get(master, ()) or (
                master.startswith("RM_") and pin.endswith("DOUT"))
            if is_output:
                drivers[net] = name
            else:
                inputs[name].append((pin, net))
                loads[net].append(name)
    if not masters:
        fail(f"no instances read from {path}")
    return masters, drivers, inputs, loads


# --------------------------------------------------------------------------
# Roles and groups
# --------------------------------------------------------------------------
CLOCK_ROLES = (
    (r"^clk_trunk", "trunk buffers"),
    (r"^clk_node", "nodes"),
    (r"^clk_tap", "taps"),
    (r"^clk_group", "tap groups"),
    (r"^clk_repeat", "repeaters"),
    (r"^clk_(gate_)?pad", "delay pads"),
    (r"^clk_leaf", "leaf buffers"),
    (r"^clk_skew", "skew buffers"),
    (r"^clkbuf_", "tree builder buffers"),
    (r"^clk_", "part buffers"),
)

UNITS = (
    (r"^g_link\[\d+\]\.u_link_in\.", "link ingress"),
    (r"^g_link\[\d+\]\.u_distance\.", "distance converters"),
    (r"^g_queue\[\d+\]\.", "queue banks"),
    (r"^u_merge\.", "merge unit"),
    (r"^g_lane\[\d+\]\.", "tangent lanes"),
    (r"^g_vote\[\d+\]\.", "vote banks"),
    (r"^u_vote_xbar\.", "vote crossbar"),
    (r"^u_candidates\.", "candidate list"),
    (r"^u_seg_out\.", "segment output"),
    (r"^u_window_seq\.", "window sequencer"),
    (r"^u_regs\.", "registers and counters"),
    (r"^u_cfg_port\.", "control port"),
    (r"^u_(core|cfg)_reset", "reset synchronizers"),
)

LOGIC_GROUPS = ("link port buffers and repeaters", "skid registers", "distance converters")


def clock_role(name, master):
    if master.startswith("sg13g2_slgcp"):
        return "leaf clock gates"
    for pattern, role in CLOCK_ROLES:
        if re.match(pattern, name):
            return role
    return "other clock cells"


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "top level"


def register_name(name):
    return re.sub(r"(\[\d+\])*_reg$", "", name)


def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def port_buffers(masters, drivers, inputs, loads):
    """Buffers, inverters and delay cells fed from a link data or valid
    port through cells of the same kind alone."""
    outputs_of = collections.defaultdict(list)
    for net, driver in drivers.items():
        outputs_of[driver].append(net)
    found = set()
    front = [net for net in loads if re.fullmatch(r"link\d_(data\[\d+\]|valid)", net)]
    while front:
        net = front.pop()
        for name in loads.get(net, ()):
            if name in found or not is_buffer(masters[name]):
                continue
            found.add(name)
            front += outputs_of[name]
    return found


def logic_units(masters, drivers, inputs, kinds):
    """Each logic cell's units: those of the registers that it feeds
    through logic alone, found backward from the registers' inputs."""
    units = collections.defaultdict(set)
    for name, kind in kinds.items():
        if kind != "register":
            continue
        unit = unit_of(name)
        front = [net for pin, net in inputs.get(name, ())]
        seen = set()
        while front:
            net = front.pop()
            driver = drivers.get(net)
            if driver is None or driver in seen or kinds.get(driver) != "logic":
                continue
            seen.add(driver)
            units[driver].add(unit)
            front += [n for pin, n in inputs.get(driver, ())]
    return units


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def read_cells(path):
    import os
    if not os.path.isfile(path):
        fail(f"missing file: {path}, which the power report writes")
    cells = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 9:
            fail(f"unparsed line in {path}: {line.strip()}")
        name, master, region, kind = fields[:4]
        internal, switching, leakage, total, toggles = map(float, fields[4:])
        cells[name] = (master, region, kind, total, internal, switching, toggles)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def read_result(path):
    import os
    if not os.path.isfile(path):
        fail(f"missing file: {path}, which the power report writes")
    result = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            result[fields[0]] = float(fields[1])
    for key in ("total_mw", "macro_mw", "stdcell_mw"):
        if key not in result:
            fail(f"{path} gives no {key}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("report")
    parser.add_argument("--top", default="tsf")
    arguments = parser.parse_args()

    masters, drivers, inputs, loads = read_netlist(arguments.netlist, output_pins(arguments.liberty))
    cells = {name: read_cells(f"{arguments.work}/{name}.cells.txt") for name in WORKLOADS}
    results = {name: read_result(f"{arguments.work}/{name}.power.txt") for name in WORKLOADS}

    reference = cells["idle"]
    for name in WORKLOADS:
        if set(cells[name]) != set(reference):
            fail(f"the cells of the {name} run differ from those of the idle run")
    kinds = {name: fields[2] for name, fields in reference.items()}
    missing = [name for name, kind in kinds.items() if kind != "macro" and name not in masters]
    if missing:
        fail(f"{len(missing)} cells are not in the netlist, such as {missing[0]}")

    link_buffers = port_buffers(masters, drivers, inputs, loads)
    units = logic_units(masters, drivers, inputs, kinds)

    # Each cell gets one row of the breakdown.
    rows = {}
    for name, (master, region, kind, *_rest) in reference.items():
        if kind == "macro":
            continue
        if kind == "clock":
            if region in ("trunk", "cfg_clk"):
                row = (region, "clock")
            elif region == "ungated":
                row = ("ungated", clock_role(name, master))
            else:
                row = (region, "clock")
        elif kind == "register":
            row = (region, "registers")
        elif name in link_buffers:
            row = ("logic", LOGIC_GROUPS[0])
        else:
            cell_units = units.get(name, set())
            if "link ingress" in cell_units:
                row = ("logic", LOGIC_GROUPS[1])
            elif "distance converters" in cell_units:
                row = ("logic", LOGIC_GROUPS[2])
            elif len(cell_units) == 1:
                row = ("logic", "rest: " + next(iter(cell_units)))
            elif cell_units:
                row = ("logic", "rest: feeds several units")
            else:
                row = ("logic", "rest: feeds no register")
        rows[name] = row

    sums = {name: collections.Counter() for name in WORKLOADS}
    counts = collections.Counter(rows.values())
    for workload in WORKLOADS:
        for name, row in rows.items():
            sums[workload][row] += cells[workload][name][3]

    def order(row):
        region, group = row
        rank = {"trunk": 0, "ungated": 1, "cfg_clk": 3, "logic": 4}.get(region, 2)
        return (rank, region, group)

    lines = []
    lines.append(f"Standard-cell power of {arguments.top} by role and group (mW), typical corner")
    lines.append("")
    lines.append(f"Netlist      {arguments.netlist}")
    lines.append(f"Activity     the VCDs of the power report in {arguments.work}")
    lines.append("")
    header = f"{'Region':<22} {'Group':<42} {'Cells':>6}" + "".join(f" {name:>9}" for name in WORKLOADS)
    lines.append(header)
    for row in sorted(sums["idle"].keys() | sums["workload"].keys(), key=order):
        region, group = row
        label = {"trunk": "clock trunk", "ungated": "ungated branch", "cfg_clk": "cfg_clk domain"}.get(region, region)
        lines.append(f"{label:<22} {group:<42} {counts[row]:>6}"
                     + "".join(f" {sums[name][row]:9.4f}" for name in WORKLOADS))
    totals = {name: sum(sums[name].values()) for name in WORKLOADS}
    lines.append(f"{'sum':<22} {'':<42} {len(rows):>6}" + "".join(f" {totals[name]:9.4f}" for name in WORKLOADS))
    lines.append(f"{'power report':<22} {'standard cells':<42} {'':>6}"
                 + "".join(f" {results[name]['stdcell_mw']:9.4f}" for name in WORKLOADS))
    lines.append("")
    lines.append("Link port buffers and repeaters are the buffers, inverters and delay cells fed from a")
    lines.append("link data or valid port through such cells alone. Skid registers and distance converters")
    lines.append("are the logic cells that feed a register of link ingress or of a distance converter.")
    lines.append("")

    # Ungated registers that toggle in the idle run
    idle = cells["idle"]
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name, (master, region, kind, total, internal, switching, toggles) in idle.items():
        if kind != "register" or region != "ungated":
            continue
        group = groups[register_name(name)]
        group[0] += 1
        group[1] += toggles
        group[2] += total
        group[3] += 1 if toggles > 0 else 0
    lines.append("Registers of the ungated branch in the idle run, by RTL name: bits, bits that toggle,")
    lines.append("toggles per clk cycle summed over the bits, and power (mW). Largest power first.")
    lines.append("")
    lines.append(f"{'Register':<56} {'Bits':>5} {'Toggle':>6} {'Toggles':>8} {'Power':>8}")
    for register, (bits, toggles, power, toggling) in sorted(groups.items(), key=lambda item: -item[1][2])[:40]:
        lines.append(f"{register:<56} {bits:>5} {toggling:>6} {toggles:8.4f} {power:8.4f}")
    lines.append(f"{'all ungated registers':<56} {sum(g[0] for g in groups.values()):>5} "
                 f"{sum(g[3] for g in groups.values()):>6} {sum(g[1] for g in groups.values()):8.4f} "
                 f"{sum(g[2] for g in groups.values()):8.4f}")
    lines.append("")

    verdicts = []
    for name in WORKLOADS:
        difference = abs(totals[name] - results[name]["stdcell_mw"])
        verdict = "PASS" if difference <= TOLERANCE_MW else "FAIL"
        verdicts.append(f"{verdict} {name}: breakdown sums to {totals[name]:.4f} mW, "
                        f"power report {results[name]['stdcell_mw']:.4f} mW")
    lines += verdicts
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(verdicts))
    if any(verdict.startswith("FAIL") for verdict in verdicts):
        sys.exit(1)


if __name__ == "__main__":
    main()
