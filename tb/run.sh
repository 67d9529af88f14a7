#!/bin/sh
# usage: tb/run.sh +test=workload [+seed=N]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
build=${TB_BUILD:-build/tb}

# TB_RTL replaces the RTL, for example with a synthesized netlist
rtl=${TB_RTL:-rtl/*.sv}

mkdir -p "$build"

# verilator ignores specify blocks, which leaves the timing-check copies of clock, data and
# reset in the kit's flop models undriven, so the build takes a copy wired to the pins
sed -e 's/delayed_\([A-Za-z_]*\)/\1/g' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module ifr_tb --timescale 1ns/1ps -Mdir "$build/obj" -o ifr_tb \
  +define+FUNCTIONAL \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$build/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  $rtl \
  tb/ifr_tb_pkg.sv tb/ifr_tb_adc.sv tb/ifr_tb_spi.sv tb/ifr_tb_strobe.sv tb/ifr_tb_frames.sv \
  tb/ifr_tb_out_check.sv tb/ifr_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  exit 1
}

"$build/obj/ifr_tb" "$@" +period_ns=7.142 | tee "$build/run.log"
grep -q '^BENCH PASS$' "$build/run.log"
