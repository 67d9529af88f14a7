#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
out=build/checks/tests/utilization
mkdir -p $out

IFR_BAD_ODB=$out/bad.odb openroad -no_init -exit tests/cases/utilization/make_database.tcl > $out/make.log 2>&1
expected=$(sed -n 's/^expected utilization \(.*\)$/\1/p' $out/make.log)
if [ -z "$expected" ]; then
  echo "the case database was not built, see $out/make.log"
  exit 1
fi

IFR_ODB=$out/bad.odb openroad -no_init -exit scripts/utilization.tcl > $out/check.log 2>&1
status=$?
grep -E "^(utilization|left out|UTILIZATION)" $out/check.log
if [ $status -ne 0 ] && grep -q "^utilization $expected, limit 52%" $out/check.log && grep -q "^UTILIZATION FAIL$" $out/check.log; then
  echo "OVERFULL CORE CAUGHT: $expected with fill and decap left out"
  exit 0
fi
echo "OVERFULL CORE NOT CAUGHT (expected $expected)"
exit 1
