#!/usr/bin/env python3
# ==========================================================================
# antenna_strict.py
# The kit's antenna deck with a diode or driver counted only from the
# metal that joins it, run on a GDS; fails on any marker
# ==========================================================================
# The kit's antenna.drc flags a net as protected once any diode or driver
# diffusion joins it through any layer, and then judges it by the
# protected ratio. The plasma charges each layer as it is etched, when
# only the layers below are in place, so a gate whose diode joins it only
# through a higher metal is unprotected while the lower ones are etched.
# This copy of the deck makes the same three edits as the kit's sed
# recipe for a strict check:
#
#   s/area(d) > 0.16 ? 1 : 0/0/                 no net counts as protected
#   s/{ var =>/{ "d" => diode, var =>/          each layer's ratio sees the
#   s/area(#{var})/area(d) > 0.16 ? 0 : &/       diodes joined so far, and a
#                                               piece with one adds nothing
#
# and points the deck's script_dir at the kit, for its rule values. Each
# edit must apply, or the run stops, so that a changed kit deck is never
# run as the lenient one. A marker is a gate whose cumulative ratio over
# its unprotected layers reaches the rule's 200 (Ant.b) at some layer.
#
# Usage: antenna_strict.py GDS TOPCELL OUTDIR [THREADS]
# Writes OUTDIR/strict.drc, OUTDIR/antenna.lyrdb and OUTDIR/summary.txt;
# exits 0 with no marker, 1 with markers, 2 when the check cannot run.
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

EDITS = [
    (re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), lambda m: "0"),
    (re.compile(r"\{ var =>"), lambda m: '{ "d" => diode, var =>'),
    (re.compile(r"area\(#\{var\}\)"), lambda m: "area(d) > 0.16 ? 0 : " + m.group(0)),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$")


def stop(message):
    print(f"antenna_strict: {message}")
    sys.exit(2)


def strict_deck(deck_dir):
    kit = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit):
        stop(f"no antenna deck at {kit}")
    counts = [0] * len(EDITS)
    dirs = 0
    lines = []
    with open(kit) as handle:
        for line in handle:
            # sed's s/// without g: the first match on each line
            for index, (pattern, repl) in enumerate(EDITS):
                line, n = pattern.subn(repl, line, count=1)
                counts[index] += n
            if SCRIPT_DIR.match(line.rstrip("\n")):
                line = f"  script_dir = '{deck_dir}'\n"
                dirs += 1
            lines.append(line)
    if any(count != 1 for count in counts) or dirs != 1:
        stop(f"the kit's deck no longer takes the strict edits (matches {counts}, script_dir {dirs})")
    return "".join(lines)


def read_markers(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        stop(f"report {path} unreadable: {error}")
    if root.find("categories") is None or root.find("items") is None:
        stop(f"report {path} has no categories or items section")
    names = [c.findtext("name") for c in root.iter("category")]
    markers = []
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        markers.append((category, values))
    return names, markers


# The sum that each cumulative category judges
LAYER_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def properties(values):
    found = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)$", value.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def cumulative(category, values):
    layer = category.split("_", 1)[1] if category.startswith("Ant.b_") else None
    key = LAYER_SUMS.get(layer)
    return properties(values).get(key) if key else None


def describe(category, values):
    shape = next((v for v in values if v.startswith("polygon:") or v.startswith("box:")), "")
    points = [tuple(map(float, p.split(","))) for p in re.findall(r"(-?[\d.]+,-?[\d.]+)", shape)]
    where = ""
    if points:
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        where = f" gate at ({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f}) um"
    ratio = cumulative(category, values)
    figure = f", cumulative ratio {ratio:.1f}" if ratio is not None else ", " + "; ".join(values)
    return f"{category}:{where}{figure}"


def main():
    if len(sys.argv) not in (4, 5):
        stop("usage: antenna_strict.py GDS TOPCELL OUTDIR [THREADS]")
    gds, top, out = sys.argv[1:4]
    # With relative paths, klayout wrote no report.
    gds = os.path.abspath(gds)
    out = os.path.abspath(out)
    threads = sys.argv[4] if len(sys.argv) == 5 else "8"
    if not os.path.isfile(gds):
        stop(f"no GDS at {gds}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        stop("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "strict.drc")
    with open(deck, "w") as handle:
        handle.write(strict_deck(deck_dir))
    report = os.path.join(out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(os.path.join(out, "klayout.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        stop(f"klayout exited with {result.returncode}; see {out}/klayout.log")
    if not os.path.isfile(report):
        stop(f"klayout wrote no report at {report}")
    names, markers = read_markers(report)
    if not any(name and name.startswith("Ant.b_") for name in names):
        stop("the report has no Ant.b category: the deck did not run its cumulative rules")
    lines = [f"GDS {gds}, top cell {top}: {len(markers)} markers of the strict antenna deck"]
    by_category = {}
    for category, _ in markers:
        by_category[category] = by_category.get(category, 0) + 1
    for category in sorted(by_category):
        lines.append(f"  {category}: {by_category[category]}")
    worst = 0.0
    for category, values in markers:
        lines.append("  " + describe(category, values))
        ratio = cumulative(category, values)
        if ratio is not None:
            worst = max(worst, ratio)
    if markers:
        lines.insert(1, f"  highest cumulative ratio {worst:.1f}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if markers else 0)


if __name__ == "__main__":
    main()
