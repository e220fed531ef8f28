#!/usr/bin/env python3
# Repeated patches in a DEF's net wiring

import argparse
import os
import re
import sys

PATCH = re.compile(r"^(?:\+ ROUTED|NEW) (\S+ \( \S+ \S+(?: \S+)? \) RECT \( [^)]* \))\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
args = parser.parse_args()

# Drop a RECT patch that repeats one of the same net exactly. The router
# wrote some patches twice, which the GDS then holds as coincident shapes.
try:
    with open(args.def_file) as handle:
        lines = handle.readlines()
except OSError as error:
    sys.exit(f"def_repeats: cannot read {args.def_file}: {error.strerror}")

kept = []
inside = False
seen = set()
net = None
dropped = {}
for line in lines:
    stripped = line.strip()
    if not inside:
        inside = stripped.startswith("NETS ")
    elif stripped.startswith("END NETS"):
        inside = False
    elif stripped.startswith("- "):
        net = stripped.split()[1]
        seen = set()
    else:
        match = PATCH.match(stripped)
        if match and stripped.startswith("NEW"):
            if match.group(1) in seen:
                dropped[net] = dropped.get(net, 0) + 1
                continue
        if match:
            seen.add(match.group(1))
    kept.append(line)

if inside:
    sys.exit(f"def_repeats: {args.def_file} has no END NETS")
if not any(line.startswith("NETS ") for line in lines):
    sys.exit(f"def_repeats: {args.def_file} has no NETS section")

for name, count in sorted(dropped.items()):
    print(f"def_repeats: net {name}: {count} repeated patches dropped")
print(f"def_repeats: {sum(dropped.values())} repeated patches in {len(dropped)} nets of {args.def_file}")
if dropped:
    temporary = args.def_file + ".new"
    with open(temporary, "w") as handle:
        handle.writelines(kept)
    os.replace(temporary, args.def_file)
