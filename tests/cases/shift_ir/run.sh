#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
odb=${1:-build/flow/results/ihp-sg13g2/ifr/base/6_final.odb}
out=build/checks/tests/shift_ir
mkdir -p $out
if [ ! -f "$odb" ]; then
  echo "no database at $odb"
  exit 1
fi

IFR_ODB=$odb IFR_BAD_ODB=$out/bad.odb openroad -no_init -exit tests/cases/shift_ir/break_feed.tcl > $out/break.log 2>&1
grep "^removed" $out/break.log || { echo "the case database was not built, see $out/break.log"; exit 1; }

python3 scripts/shift_ir.py --odb $out/bad.odb --work $out/check > $out/check.log 2>&1
status=$?
cat $out/check.log
if [ $status -ne 0 ] && grep -q "^SHIFT IR FAIL: no VDD stub on or beside u_pad_vdd_e0$" $out/check.log && grep -q "^SHIFT IR FAIL$" $out/check.log; then
  echo "MISSING FEED CAUGHT: u_pad_vdd_e0"
  exit 0
fi
echo "MISSING FEED NOT CAUGHT"
exit 1
