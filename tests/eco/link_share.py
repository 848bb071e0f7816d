#!/usr/bin/env python3
# ==========================================================================
# link_share.py
# Power of the link gates' branches in one run
# ==========================================================================
import re
import sys

if len(sys.argv) != 3:
    print("FAIL usage: link_share.py CELL_LISTING NETLIST")
    sys.exit(1)
listing, netlist = sys.argv[1:]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Netlist: clock nets behind each link gate
# --------------------------------------------------------------------------
# Every cell named g_link[k].* belongs to link k: ingress, converter,
# isolation cells, the OR cell and the gate. So do the buffers and
# registers that the gate's output reaches through buffers, and every
# cell whose output feeds only cells of that link, such as the spares of
# release 2.1 that form its enable.
text = open(netlist).read()
pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pins = {}
masters = {}
for master, name, body in pattern.findall(text):
    name = name.lstrip("\\")
    masters[name] = master
    pins[name] = [(pin, net.strip().lstrip("\\").strip()) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body, re.S)]
if not masters:
    fail(f"no instances read from {netlist}")

OUTPUTS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "Q_N"}
loads = {}
driven = {}
for name, connections in pins.items():
    for pin, net in connections:
        if pin in OUTPUTS:
            driven.setdefault(name, []).append(net)
        else:
            loads.setdefault(net, []).append(name)

owner = {}
for name in masters:
    match = re.match(r"g_link\[(\d)\]\.", name)
    if match:
        owner[name] = int(match.group(1))
gates = [name for name in masters if re.fullmatch(r"g_link\[\d\]\.u_link_gate\.u_gate", name)]
if len(gates) != 4:
    fail(f"{len(gates)} link gates in {netlist}, not 4")

for gate in gates:
    link = owner[gate]
    frontier = list(driven.get(gate, []))
    while frontier:
        net = frontier.pop()
        for load in loads.get(net, []):
            if load in owner and owner[load] == link and load != gate:
                continue
            owner[load] = link
            if re.match(r"sg13g2_(buf|inv)_", masters[load]):
                frontier += driven.get(load, [])

changed = True
while changed:
    changed = False
    for name, nets in driven.items():
        if name in owner:
            continue
        readers = [load for net in nets for load in loads.get(net, [])]
        links = {owner.get(load) for load in readers}
        if readers and len(links) == 1 and None not in links and name.startswith("spare_"):
            owner[name] = links.pop()
            changed = True

# --------------------------------------------------------------------------
# Power listing
# --------------------------------------------------------------------------
total = 0.0
link_mw = [0.0] * 4
rows = 0
for line in open(listing):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 9:
        fail(f"unparsed line in {listing}: {line.strip()}")
    name, master = fields[0], fields[1]
    if master.startswith("RM_IHPSG13"):
        continue
    power = float(fields[7])
    total += power
    rows += 1
    if name in owner:
        link_mw[owner[name]] += power
if rows == 0:
    fail(f"no cells in {listing}")

print(f"{'link':<6} {'power (mW)':>11}")
for link in range(4):
    print(f"{link:<6} {link_mw[link]:>11.4f}")
print(f"links  {sum(link_mw):>11.4f} of {total:.4f} mW of standard cells ({100 * sum(link_mw) / total:.1f} %)")
