#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
odb=${1:-build/flow/results/ihp-sg13g2/ifr/eco/6_final.odb}
spef_dir=${2:-build/signoff/ifr/parasitics}
chains=${3:-build/flow/reports/ihp-sg13g2/ifr/base/scan_chains.txt}
out=${4:-build/checks/tests/scan_timed}
mkdir -p $out
for needed in $odb $spef_dir/fast_1p32V_m40C.spef $chains; do
  if [ ! -f "$needed" ]; then
    echo "no $needed"
    exit 1
  fi
done

python3 tests/cases/scan_timed/bypass_lockup.py --odb $odb --out $out/bypassed.v > $out/bypass.log 2>&1
grep "^bypassed" $out/bypass.log || { echo "the case netlist was not written, see $out/bypass.log"; exit 1; }

# 1,700 cycles carry the pattern past every hop and out of every chain, which is enough for the lag of chain 3
python3 scripts/scan_timed_sim.py --corner fast --netlist $out/bypassed.v --odb $odb --spef-dir $spef_dir \
  --chains $chains --cycles 1700 --work $out/sim > $out/check.log 2>&1
status=$?
cat $out/check.log
if [ $status -ne 0 ] && grep -q "^FAIL: chain 3 shifts with lag" $out/check.log \
   && grep -q "^  chain 3 .*moved before .* (hold)$" $out/check.log && grep -q "^SCAN TIMED FAST FAIL$" $out/check.log; then
  echo "MISSING LOCKUP LATCH CAUGHT: chain 3, group 1 to group 2"
  exit 0
fi
echo "MISSING LOCKUP LATCH NOT CAUGHT"
exit 1
