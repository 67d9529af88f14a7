#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
odb=${1:-build/flow/results/ihp-sg13g2/ifr/base/3_place.odb}
out=build/flow/tests/floorplan
mkdir -p $out
if [ ! -f "$odb" ]; then
  echo "no placed database at $odb"
  echo "0 passed, 1 failed"
  exit 1
fi

IFR_ODB=$odb IFR_BAD_ODB=$out/bad.odb openroad -no_init -exit tests/cases/floorplan/break_floorplan.tcl > $out/break.log 2>&1
IFR_ODB=$out/bad.odb IFR_CONFIG=tests/cases/floorplan/bad_config.mk IFR_PENDING=/dev/null \
  openroad -no_init -exit scripts/check_floorplan.tcl > $out/check.log 2>&1
status=$?
grep -E "^(PASS|FAIL|OPEN|NOTE)" $out/check.log

passed=0
failed=0
expect() {
  if grep -q "$1" $out/check.log; then
    passed=$((passed + 1))
  else
    echo "missing: $1"
    failed=$((failed + 1))
  fi
}
expect "^FAIL .* macros fixed in R0 or MX .*R90"
expect "^FAIL kept corner .* holds no instance"
expect "^FAIL kept corner has a routing blockage on Metal3"
expect "^FAIL signal routing from Metal2 to TopMetal1"
if [ $status -ne 0 ]; then
  passed=$((passed + 1))
else
  echo "the check exited 0 on a broken floorplan"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
