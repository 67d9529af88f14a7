#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
out=build/checks/tests/hold_share
mkdir -p $out

IFR_BAD_ODB=$out/bad.odb openroad -no_init -exit tests/cases/hold_share/make_database.tcl > $out/make.log 2>&1
expected=$(sed -n 's/^expected share \(.*\)$/\1/p' $out/make.log)
if [ -z "$expected" ]; then
  echo "the case database was not built, see $out/make.log"
  exit 1
fi

IFR_ODB=$out/bad.odb openroad -no_init -exit scripts/hold_share.tcl > $out/check.log 2>&1
status=$?
grep -E "^(hold|HOLD)" $out/check.log
if [ $status -ne 0 ] && grep -q "^hold buffer share $expected, limit 8%" $out/check.log && grep -q "^HOLD SHARE FAIL$" $out/check.log; then
  echo "HOLD BUFFERS CAUGHT: $expected, decoys, fill and decap left out"
  exit 0
fi
echo "HOLD BUFFERS NOT CAUGHT (expected $expected)"
exit 1
