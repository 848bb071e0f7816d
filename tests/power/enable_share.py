#!/usr/bin/env python3
# ==========================================================================
# enable_share.py
# Share of clock cycles with each enable low
# ==========================================================================

import argparse
import re
import sys

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Header
# --------------------------------------------------------------------------
# Scope names of a flat netlist hold dots and brackets, so paths are joined
# with slashes and a leading backslash of an escaped name is dropped.
def read_header(vcd, wanted):
    scopes = []
    ids = {}
    unit_ns = None
    timescale = ""
    in_timescale = False
    for line in vcd:
        tokens = line.split()
        if not tokens:
            continue
        if in_timescale or tokens[0] == "$timescale":
            in_timescale = "$end" not in tokens
            timescale += " ".join(t for t in tokens if t not in ("$timescale", "$end"))
            if not in_timescale:
                match = re.fullmatch(r"\s*(\d+)\s*([a-z]+)\s*", timescale)
                if not match or match.group(2) not in UNITS:
                    fail(f"unreadable timescale '{timescale}'")
                unit_ns = int(match.group(1)) * UNITS[match.group(2)]
        elif tokens[0] == "$scope":
            scopes.append(tokens[2].lstrip("\\"))
        elif tokens[0] == "$upscope":
            scopes.pop()
        elif tokens[0] == "$var":
            path = "/".join(scopes + [tokens[4].lstrip("\\")])
            if path in wanted:
                if tokens[2] != "1":
                    fail(f"{path} is {tokens[2]} bits wide, not 1")
                ids.setdefault(tokens[3], []).append(path)
        elif tokens[0] == "$enddefinitions":
            break
    if unit_ns is None:
        fail("no timescale in the VCD")
    found = {path for paths in ids.values() for path in paths}
    missing = [path for path in wanted if path not in found]
    for path in missing:
        print(f"FAIL {path} is not in the VCD")
    if missing:
        sys.exit(1)
    return ids, unit_ns


# --------------------------------------------------------------------------
# Value changes
# --------------------------------------------------------------------------
# Changes are taken a time step at a time. At a rising clock edge each
# enable is sampled before that step's changes, because with zero delays
# the registers that drive it switch in the same step.
def count_low(vcd, ids, clock, enables, start, end):
    value = {path: "x" for path in [clock] + enables}
    low = {path: 0 for path in enables}
    edges = 0
    step = {}
    time = None

    def close_step():
        nonlocal edges
        new_clock = step.get(clock, value[clock])
        if value[clock] == "0" and new_clock == "1" and start <= time < end:
            edges += 1
            for path in enables:
                if value[path] == "0":
                    low[path] += 1
        value.update(step)
        step.clear()

    for line in vcd:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        head = line[0]
        if head == "#":
            if time is not None:
                close_step()
            time = int(line[1:])
            if time >= end:
                break
        elif head in "01xXzZ":
            for path in ids.get(line[1:], ()):
                step[path] = head.lower()
        elif head in "bBrR":
            continue
        else:
            fail(f"unparsed VCD line '{line}'")
    else:
        if time is not None:
            close_step()
        if time is None or time < end:
            fail(f"the VCD ends at {time} before the window end {end}")
    return edges, low


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--signal", action="append", required=True)
    parser.add_argument("--label", default="every SRAM enable")
    options = parser.parse_args()

    if options.end_ns <= options.start_ns:
        fail(f"empty window {options.start_ns} to {options.end_ns} ns")

    try:
        vcd = open(options.vcd)
    except OSError as error:
        fail(f"cannot read {options.vcd}: {error.strerror}")
    with vcd:
        ids, unit_ns = read_header(vcd, [options.clock] + options.signal)
        start = round(options.start_ns / unit_ns)
        end = round(options.end_ns / unit_ns)
        edges, low = count_low(vcd, ids, options.clock, options.signal, start, end)

    if edges == 0:
        fail(f"no rising edge of {options.clock} between {options.start_ns} and {options.end_ns} ns")

    width = max(len(path) for path in options.signal)
    print(f"{'Enable':<{width}}  {'Low':>8}  {'Cycles':>8}  {'Share':>8}")
    for path in options.signal:
        print(f"{path:<{width}}  {low[path]:>8}  {edges:>8}  {100.0 * low[path] / edges:>6.2f} %")

    worst = min(options.signal, key=lambda path: low[path])
    share = 100.0 * low[worst] / edges
    verdict = "PASS" if share >= options.limit_pct else "FAIL"
    print(f"{verdict} {options.label} low on at least {share:.2f} % of {edges} cycles, "
          f"lowest {worst} (limit {options.limit_pct:g} %)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
