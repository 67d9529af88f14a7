#!/bin/sh
# unit benches of the strobe synchronizer, extrapolator and framer, run from the project root
set -u

root=$(pwd)
out="$root/build/report/unit"
mkdir -p "$out"
status=0

python3 model/framer.py || status=1
python3 model/extrapolator.py || status=1

# the committed vectors must be what the model writes today
python3 model/extrapolator.py --vectors "$out/vectors" || status=1
if ! diff -q "$out/vectors/history.hex" tests/cases/report/history.hex > /dev/null ||
   ! diff -q "$out/vectors/cases.hex" tests/cases/report/cases.hex > /dev/null; then
  echo "vectors: tests/cases/report differs from the model"
  status=1
fi

verilator --binary --timing --assert -j 2 -Wno-fatal --top-module report_tb \
  -Mdir "$out/obj" \
  tests/unit/report/report_tb.sv \
  rtl/ifr_sync.sv rtl/ifr_strobe_sync.sv rtl/ifr_extrapolator.sv rtl/ifr_prefix_adder.sv rtl/ifr_framer.sv \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "build failed, see $out/build.log"
  exit 1
fi

run() {
  name=$1
  shift
  timeout 60 "$out/obj/Vreport_tb" +cases=tests/cases/report "$@" > "$out/$name.log" 2>&1
  grep -v "^- " "$out/$name.log" | grep -v "BENCH"
  if [ "$(grep -v "^- " "$out/$name.log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/$name.log"; then
    echo "$name: FAIL"
    status=1
  else
    echo "$name: pass"
  fi
}

run vectors +test=vectors
run vectors_divider_high +test=vectors +divider_high
run interval +test=interval
run overrun +test=overrun
run latency +test=latency
run latency_divider_high +test=latency +divider_high
run clear +test=clear

exit $status
