#!/bin/sh
# Fit engine unit test: RTL against model/fit.py, bit for bit.
# usage: tests/unit/fit/run.sh [FIT_MACS ...]   (default 2; run from anywhere)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
python3 model/fit.py --vectors tests/cases/fit > /dev/null
status=0
for macs in ${@:-2}; do
  out=build/fit/unit_macs$macs
  mkdir -p "$out"
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -GFIT_MACS=$macs --top-module fit_tb -Mdir "$out" \
    tests/unit/fit/fit_tb.sv tests/unit/fit/fit_memory.sv \
    rtl/ifr_fit_engine.sv rtl/ifr_fit_mac.sv rtl/ifr_fit_sfu.sv rtl/ifr_fit_microcode.sv rtl/ifr_fit_adder.sv \
    rtl/ifr_sample_hist_port.sv > "$out/build.log" 2>&1 || { echo "FIT_MACS=$macs: build failed, see $out/build.log"; status=1; continue; }
  if timeout 60 "$out/Vfit_tb" > "$out/run.log" 2>&1 && grep -q "^FIT UNIT PASS" "$out/run.log"; then
    echo "FIT_MACS=$macs: $(grep "^checked" "$out/run.log"); $(grep "^step cycles" "$out/run.log"); PASS"
  else
    echo "FIT_MACS=$macs: FAIL, see $out/run.log"
    tail -20 "$out/run.log"
    status=1
  fi
done
exit $status
