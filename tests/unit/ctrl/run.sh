#!/usr/bin/env bash
# usage: tests/unit/ctrl/run.sh [bench ...]   (default: every bench)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/ctrl/unit"
bench_dir="$root/tests/unit/ctrl"
mkdir -p "$out"

if ! command -v verilator >/dev/null; then
  echo "FAIL verilator not found"
  exit 1
fi

declare -A sources
sources[spi_config_tb]="rtl/ifr_sync.sv rtl/ifr_reset_sync.sv rtl/ifr_spi_slave.sv rtl/ifr_config.sv tests/unit/ctrl/spi_config_tb.sv"
sources[mbist_tb]="rtl/ifr_mbist.sv tests/unit/ctrl/bist_memory.sv tests/unit/ctrl/mbist_tb.sv"
sources[mbist_kit_tb]="rtl/ifr_mbist.sv rtl/ifr_sram_256x32.sv rtl/ifr_sram_256x48.sv rtl/ifr_sram_256x64.sv tests/unit/ctrl/mbist_kit_tb.sv"

# the kit's behavioural SRAM models, read in place
sram="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
kit_models=()
for model in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  kit_models+=("$sram/$model.v")
done

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(spi_config_tb mbist_tb mbist_kit_tb)
fi

failures=0
for bench in "${benches[@]}"; do
  if [ -z "${sources[$bench]:-}" ]; then
    echo "FAIL $bench: no such bench"
    failures=$((failures + 1))
    continue
  fi

  files=()
  for file in ${sources[$bench]}; do
    files+=("$root/$file")
  done
  defines=()
  if [ "$bench" = mbist_kit_tb ]; then
    for model in "${kit_models[@]}"; do
      if [ ! -f "$model" ]; then
        echo "FAIL $bench: $model not found (PDK_ROOT)"
        failures=$((failures + 1))
        continue 2
      fi
    done
    files+=("${kit_models[@]}")
    defines=(+define+FUNCTIONAL)
  fi

  rm -rf "$out/$bench"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
       --top-module "$bench" --Mdir "$out/$bench" -o "$bench" \
       "${defines[@]}" "${files[@]}" >"$out/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build, see $out/$bench.build.log"
    failures=$((failures + 1))
    continue
  fi

  (cd "$root" && timeout 60 "$out/$bench/$bench") >"$out/$bench.log" 2>&1
  status=$?
  # the simulator's own report lines start with "- "
  last=$(grep -v '^- ' "$out/$bench.log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/$bench.log"; then
    echo "FAIL $bench (exit $status), see $out/$bench.log"
    grep "FAIL" "$out/$bench.log" | head -20
    failures=$((failures + 1))
  else
    echo "PASS $bench"
  fi
done

exit $((failures > 0))
