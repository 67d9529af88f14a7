#!/bin/sh
# unit benches of the correction lane and the sample-time tracker, run from the project root
set -u

root=$(pwd)
out="$root/build/lane/unit"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"
status=0

fail() {
  echo "$1: FAIL"
  status=1
}

# models, and the committed vectors must be the ones the models write now
timeout 60 python3 model/tracker.py --vectors "$out/cases" || fail tracker_model
timeout 60 python3 model/lane.py --vectors "$out/cases" || fail lane_model
for name in stimulus.txt sample_writes.txt position_writes.txt tracker_vectors.txt; do
  if ! cmp -s "$out/cases/$name" "tests/cases/lane/$name"; then
    fail "tests/cases/lane/$name differs from the model's output"
  fi
done

lane_rtl="rtl/ifr_lane.sv rtl/ifr_lane_arbiter.sv rtl/ifr_correction.sv rtl/ifr_cordic.sv rtl/ifr_unwrap.sv rtl/ifr_history_writer.sv rtl/ifr_prefix_adder.sv"

# lint
verilator --lint-only -Wall --top-module ifr_lane $lane_rtl > "$out/lint.log" 2>&1 || fail lint_lane
verilator --lint-only -Wall --top-module ifr_sample_time rtl/ifr_sample_time.sv rtl/ifr_prefix_adder.sv rtl/ifr_sync.sv >> "$out/lint.log" 2>&1 || fail lint_sample_time
verilator --lint-only -Wall --top-module ifr_pos_hist_port rtl/ifr_pos_hist_port.sv >> "$out/lint.log" 2>&1 || fail lint_pos_hist_port

build() {
  name=$1
  shift
  verilator --binary --timing --assert -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module "$name" -Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1
  if [ $? -ne 0 ]; then
    fail "$name build, see $out/$name.build.log"
    return 1
  fi
  return 0
}

run() {
  name=$1
  label=$2
  shift 2
  timeout 60 "$out/$name/V$name" "$@" > "$out/$label.log" 2>&1
  grep -v "^- " "$out/$label.log" | grep -v "^\[" | tail -4
  if ! grep -q "^BENCH PASS$" "$out/$label.log" || grep -q "BENCH FAIL" "$out/$label.log"; then
    fail "$label"
  else
    echo "$label: pass"
  fi
}

if build arbiter_tb tests/unit/lane/arbiter_tb.sv rtl/ifr_lane_arbiter.sv; then
  run arbiter_tb arbiter
fi

if build lane_tb tests/unit/lane/lane_tb.sv $lane_rtl; then
  run lane_tb lane
fi

if build pos_hist_port_tb tests/unit/lane/pos_hist_port_tb.sv rtl/ifr_pos_hist_port.sv rtl/ifr_sram_256x64.sv \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; then
  run pos_hist_port_tb pos_hist_port
fi

if build sample_time_tb tests/unit/lane/sample_time_tb.sv rtl/ifr_sample_time.sv rtl/ifr_prefix_adder.sv rtl/ifr_sync.sv; then
  run sample_time_tb sample_time_vectors +vectors
  run sample_time_tb sample_time_12400_seed1 +seed=1 +adc_period_ps=12400
  run sample_time_tb sample_time_12400_seed2 +seed=2 +adc_period_ps=12400
  run sample_time_tb sample_time_12600_seed3 +seed=3 +adc_period_ps=12600
fi

if [ $status -eq 0 ]; then
  echo "lane unit benches: PASS"
else
  echo "lane unit benches: FAIL"
fi
exit $status
