#!/bin/sh
# usage: eco/apply.sh DESTINATION (for example build/eco_sample)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
destination=${1:?usage: eco/apply.sh DESTINATION}

# fresh copy of the frozen model, documents, RTL, tests and testbench
mkdir -p "$destination"
rm -rf "$destination/model" "$destination/doc" "$destination/rtl" "$destination/tests" "$destination/tb"
cp -R "$root/model" "$root/doc" "$root/rtl" "$root/tests" "$root/tb" "$root/design.json" "$destination/"
find "$destination/model" -name __pycache__ -prune -exec rm -rf {} +

# no fuzz, so a patch made against another revision stops here
cd "$destination"
for name in model doc rtl tests tb; do
  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < "$root/eco/$name.patch"
done

# sign-off runs from the project's root, so the copy's design.json names its sources from there
python3 - "$root" "$(pwd)" <<'PYTHON'
import json
import os
import sys

root, copy = sys.argv[1], sys.argv[2]
prefix = os.path.relpath(copy, root)
with open("design.json") as handle:
    design = json.load(handle)
design["files"] = [os.path.join(prefix, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(prefix, name) for name in design["bench"]["files"]]
design["spec"] = os.path.join(prefix, design["spec"])
with open("design_eco.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
