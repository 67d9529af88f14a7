#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
odb=${1:-build/flow/results/ihp-sg13g2/ifr/eco/6_final.odb}
signoff=${2:-build/signoff/ifr}
shift_ir=${3:-build/checks/shift_ir}
out=build/checks/tests/supply_current
for file in "$odb" $signoff/report.json $signoff/ir/VDD.current.csv $signoff/ir/VDD.log $signoff/ir/VSS.current.csv \
  $signoff/ir/VSS.log $shift_ir/shift_ir.log $shift_ir/VDD.current.csv $shift_ir/VSS.current.csv; do
  if [ ! -f "$file" ]; then
    echo "no $file"
    exit 1
  fi
done

# copies of sign-off's outputs: the VDD current file cut inside a line or after half its rows, and a power figure
# 10% above the one that the current files were solved for
rm -rf $out
for case in cut_line cut_half power; do
  mkdir -p $out/$case/ir
  cp $signoff/report.json $out/$case/
  cp $signoff/ir/VDD.log $signoff/ir/VSS.log $signoff/ir/VSS.current.csv $out/$case/ir/
done
head -n 1000 $signoff/ir/VDD.current.csv > $out/cut_line/ir/VDD.current.csv
sed -n 1001p $signoff/ir/VDD.current.csv | cut -d, -f1-3 >> $out/cut_line/ir/VDD.current.csv
head -n $(($(wc -l < $signoff/ir/VDD.current.csv) / 2)) $signoff/ir/VDD.current.csv > $out/cut_half/ir/VDD.current.csv
cp $signoff/ir/VDD.current.csv $out/power/ir/
python3 - $out/power/report.json <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
report["checks"]["power"]["figures"]["power_mw"]["value"] *= 1.10
json.dump(report, open(sys.argv[1], "w"))
PY

status=0
for case in cut_line cut_half power; do
  python3 scripts/supply_current.py --odb $odb --signoff $out/$case --shift $shift_ir > $out/$case.log 2>&1
  code=$?
  grep -E "^(FAIL|SUPPLY|VDD functional)" $out/$case.log
  if [ $code -eq 0 ] || ! grep -q "^SUPPLY CURRENT FAIL$" $out/$case.log; then
    echo "BAD INPUT NOT CAUGHT: $case"
    status=1
  fi
done
grep -q "^FAIL: .*/cut_line/ir/VDD.current.csv line 1001 not understood" $out/cut_line.log \
  || { echo "cut_line failed for another reason"; status=1; }
grep -q "^FAIL: no VDD current found at the feed points of u_pad_vdd_" $out/cut_half.log \
  || { echo "cut_half failed for another reason"; status=1; }
grep -q "^VDD functional: .*: FAIL$" $out/power.log || { echo "power failed for another reason"; status=1; }
if [ $status -eq 0 ]; then
  echo "BAD SUPPLY CURRENT INPUTS CAUGHT: cut line, cut file, power 10% high"
fi
exit $status
