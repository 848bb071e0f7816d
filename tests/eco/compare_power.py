# ==========================================================================
# compare_power.py
# Standard-cell power of a revision against its start
# ==========================================================================

import re
import sys

if len(sys.argv) != 4:
    print("FAIL usage: compare_power.py START_REPORT REVISED_REPORT MARGIN_MW")
    sys.exit(1)
start_path, revised_path, margin_text = sys.argv[1:]
margin = float(margin_text)

WORKLOADS = ("idle", "quarter-occupancy", "full-load")
PATTERN = re.compile(r"^(PASS|FAIL) (idle|quarter-occupancy|full-load) standard-cell power ([0-9.]+) mW ")


def read_report(path):
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = PATTERN.match(line)
                if match:
                    if match.group(2) in figures:
                        print(f"FAIL {path} gives the {match.group(2)} power twice")
                        sys.exit(1)
                    figures[match.group(2)] = float(match.group(3))
    except OSError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    missing = [name for name in WORKLOADS if name not in figures]
    if missing:
        print(f"FAIL {path} gives no power for {', '.join(missing)}")
        sys.exit(1)
    return figures


start = read_report(start_path)
revised = read_report(revised_path)

failed = 0
print(f"{'workload':<18} {'start (mW)':>10} {'revised (mW)':>12} {'change (mW)':>11}")
for name in WORKLOADS:
    change = revised[name] - start[name]
    print(f"{name:<18} {start[name]:>10.4f} {revised[name]:>12.4f} {change:>+11.4f}")
    if change > margin:
        print(f"FAIL {name} standard-cell power rose by {change:.4f} mW, over {margin} mW")
        failed = 1
if not failed:
    print(f"PASS no workload's standard-cell power rose by more than {margin} mW")
sys.exit(failed)
