#!/bin/sh
# unit benches of the receive unit and the chip top, run from the project root
set -u

root=$(pwd)
out="$root/build/top/unit"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$out"
status=0

python3 model/receive.py || status=1

# receive bench, once with the real synchronizers and once with the stand-in
# whose first stage resolves at random
run_receive() {
  name=$1
  sync=$2
  verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD --top-module receive_tb \
    -Mdir "$out/$name" \
    tests/unit/top/receive_tb.sv \
    rtl/ifr_receive.sv rtl/ifr_async_fifo.sv "$sync" \
    rtl/ifr_resets.sv rtl/ifr_reset_sync.sv rtl/ifr_clock_gate.sv \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    > "$out/$name.build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "$name: build failed, see $out/$name.build.log"
    status=1
    return
  fi
  timeout 60 "$out/$name/Vreceive_tb" > "$out/$name.log" 2>&1
  grep -v "^- " "$out/$name.log"
  if ! grep -q "^BENCH PASS$" "$out/$name.log" || grep -q "BENCH FAIL" "$out/$name.log"; then
    echo "$name: FAIL"
    status=1
  else
    echo "$name: pass"
  fi
}

run_receive receive rtl/ifr_sync.sv
run_receive receive_metastable tests/unit/top/ifr_sync.sv

# clock muxes, shift select retime and out_clk divider
verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD --top-module clocking_tb \
  -Mdir "$out/clocking" \
  tests/unit/top/clocking_tb.sv rtl/ifr_clocking.sv rtl/ifr_reset_sync.sv rtl/ifr_delay_line.sv \
  rtl/ifr_delay_cells.sv rtl/ifr_clock_mux.sv rtl/ifr_clock_buf.sv \
  tests/unit/top/sg13g2_dfrbpq_1.v -Wno-MODDUP \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  > "$out/clocking.build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "clocking: build failed, see $out/clocking.build.log"
  status=1
else
  timeout 60 "$out/clocking/Vclocking_tb" > "$out/clocking.log" 2>&1
  grep -v "^- " "$out/clocking.log"
  if ! grep -q "^BENCH PASS$" "$out/clocking.log" || grep -q "BENCH FAIL" "$out/clocking.log"; then
    echo "clocking: FAIL"
    status=1
  else
    echo "clocking: pass"
  fi
fi

# chip top with the kit's cell, pad and memory models
verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --top-module chip_tb \
  +define+FUNCTIONAL -Mdir "$out/chip" \
  tests/unit/top/chip_tb.sv rtl/*.sv tests/unit/top/sg13g2_dfrbpq_1.v -Wno-MODDUP \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" > "$out/chip.build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "chip: build failed, see $out/chip.build.log"
  status=1
else
  timeout 120 "$out/chip/Vchip_tb" > "$out/chip.log" 2>&1
  grep -v "^- " "$out/chip.log"
  if ! grep -q "^BENCH PASS$" "$out/chip.log" || grep -q "BENCH FAIL" "$out/chip.log"; then
    echo "chip: FAIL"
    status=1
  else
    echo "chip: pass"
  fi
fi

exit $status
