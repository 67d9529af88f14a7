#!/bin/sh
# Fit engine unit tests: the MAC against exact arithmetic, then the engine against model/fit.py, bit for bit.
# usage: tests/unit/fit/run.sh [FIT_MACS ...]   (default 1 and 2; run from anywhere; FIT_BUILD moves build/fit2)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
python3 model/fit.py --vectors tests/cases/fit > /dev/null
status=0
build=${FIT_BUILD:-build/fit2}
out=$build/mac
mkdir -p "$out"
if verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module mac_tb -Mdir "$out" \
    tests/unit/fit/mac_tb.sv rtl/ifr_fit_mac.sv rtl/ifr_fit_adder.sv > "$out/build.log" 2>&1 \
    && timeout 60 "$out/Vmac_tb" > "$out/run.log" 2>&1 && grep -q "^MAC UNIT PASS" "$out/run.log"; then
  echo "MAC: $(grep "^checked" "$out/run.log"); PASS"
else
  echo "MAC: FAIL, see $out/run.log"
  status=1
fi
for macs in ${@:-1 2}; do
  out=$build/unit_macs$macs
  mkdir -p "$out"
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -GFIT_MACS=$macs --top-module fit_tb -Mdir "$out" \
    tests/unit/fit/fit_tb.sv tests/unit/fit/fit_memory.sv \
    rtl/ifr_fit_*.sv \
    rtl/ifr_sample_hist_port.sv > "$out/build.log" 2>&1 || { echo "FIT_MACS=$macs: build failed, see $out/build.log"; status=1; continue; }
  if timeout 60 "$out/Vfit_tb" > "$out/run.log" 2>&1 && grep -q "^FIT UNIT PASS" "$out/run.log"; then
    echo "FIT_MACS=$macs: $(grep "^checked" "$out/run.log"); $(grep "^step cycles" "$out/run.log"); PASS"
  else
    echo "FIT_MACS=$macs: FAIL, see $out/run.log"
    tail -20 "$out/run.log"
    status=1
  fi
done
out=$build/windup
mkdir -p "$out"
if verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module windup_tb -Mdir "$out" \
    tests/unit/fit/windup_tb.sv tests/unit/fit/fit_memory.sv rtl/ifr_fit_*.sv rtl/ifr_sample_hist_port.sv > "$out/build.log" 2>&1 \
    && timeout 120 "$out/Vwindup_tb" > "$out/run.log" 2>&1 && grep -q "^WINDUP UNIT PASS" "$out/run.log"; then
  echo "windup: $(grep "^windup" "$out/run.log"); PASS"
else
  echo "windup: FAIL, see $out/run.log"
  tail -20 "$out/run.log"
  status=1
fi
exit $status
