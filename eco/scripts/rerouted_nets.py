# ==========================================================================
# rerouted_nets.py
# Nets whose connections or wiring differ between two DEFs
# ==========================================================================

import hashlib
import sys

if len(sys.argv) != 4:
    print("FAIL usage: rerouted_nets.py START_DEF REVISED_DEF OUTPUT")
    sys.exit(1)


def net_digests(path):
    digests = {}
    inside = False
    name = None
    digest = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                continue
            if not inside:
                continue
            if name is None:
                words = line.split()
                if len(words) < 2 or words[0] != "-":
                    continue
                name = words[1]
                digest = hashlib.sha256()
            digest.update(line.strip().encode())
            if line.rstrip().endswith(";"):
                digests[name] = digest.hexdigest()
                name = None
    if not digests:
        print(f"FAIL no nets read from {path}")
        sys.exit(1)
    return digests


start = net_digests(sys.argv[1])
revised = net_digests(sys.argv[2])
changed = sorted(name for name in revised if start.get(name) != revised[name])
removed = sorted(name for name in start if name not in revised)
with open(sys.argv[3], "w") as handle:
    for name in changed:
        handle.write(f"{name} {'new' if name not in start else 'changed'}\n")
    for name in removed:
        handle.write(f"{name} removed\n")
print(f"Nets: {len(revised)}, changed {sum(name in start for name in changed)}, "
      f"new {sum(name not in start for name in changed)}, removed {len(removed)}")
