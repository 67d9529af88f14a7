#!/bin/sh
# usage: eco/apply.sh DESTINATION (for example build/eco_sample)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
destination=${1:?usage: eco/apply.sh DESTINATION}

# fresh copy of the frozen model and documents
mkdir -p "$destination"
rm -rf "$destination/model" "$destination/doc"
cp -R "$root/model" "$root/doc" "$destination/"
find "$destination/model" -name __pycache__ -prune -exec rm -rf {} +

# no fuzz, so a patch made against another revision stops here
cd "$destination"
for name in model doc; do
  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < "$root/eco/$name.patch"
done
