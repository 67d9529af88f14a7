#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
odb=${1:-build/flow/results/ihp-sg13g2/ifr/base/4_cts.odb}
out=${2:-build/clock_cases}
mkdir -p $out
if [ ! -f "$odb" ]; then
  echo "no database at $odb"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
expect() {
  if grep -q "$2" $out/$1.log; then
    passed=$((passed + 1))
  else
    echo "$1: missing $2"
    failed=$((failed + 1))
  fi
}
expect_failure() {
  if [ $2 -ne 0 ]; then
    passed=$((passed + 1))
  else
    echo "$1: the report exited 0"
    failed=$((failed + 1))
  fi
}

IFR_ODB=$odb IFR_BAD_ODB=$out/late_branch.odb openroad -no_init -exit tests/cases/clocks/late_branch.tcl \
  > $out/late_branch_edit.log 2>&1
IFR_ODB=$out/late_branch.odb IFR_CLOCK_MODES=shift IFR_CLOCK_CORNERS=slow_1p08V_125C IFR_CLOCK_WORK=$out/late_branch \
  openroad -no_init -exit scripts/clock_report.tcl > $out/late_branch.log 2>&1
expect_failure late_branch $?
expect late_branch "skew group 1 .* OVER"
expect late_branch "CLOCK REPORT FAIL"

IFR_ODB=$odb IFR_CLOCK_EXTRA_SDC=tests/cases/clocks/tight_slew.sdc IFR_CLOCK_MODES=func \
  IFR_CLOCK_CORNERS=fast_1p32V_m40C IFR_CLOCK_WORK=$out/tight_slew \
  openroad -no_init -exit scripts/clock_report.tcl > $out/tight_slew.log 2>&1
expect_failure tight_slew $?
expect tight_slew "slew worst .* limit 0.010 ns OVER"

IFR_ODB=/nonexistent.odb openroad -no_init -exit scripts/clock_report.tcl > $out/missing.log 2>&1
expect_failure missing $?

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
