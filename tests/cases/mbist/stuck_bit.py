#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
KIT_MODEL = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
             / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
WRITE = "memory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);"


def main():
    parser = argparse.ArgumentParser(description="stick one bit of the fit state memory and expect the BIST simulation to fail there")
    parser.add_argument("--odb", default=str(ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "ifr" / "base" / "6_final.odb"))
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from --odb")
    parser.add_argument("--address", type=lambda text: int(text, 0), default=0xa5)
    parser.add_argument("--bit", type=int, default=40)
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "tests" / "mbist"))
    parser.add_argument("--sdf", help="make the at-speed run with these delays")
    parser.add_argument("--period", default="7.142")
    options = parser.parse_args()

    # only the 48-bit macro, the fit state (macro 4), gets the fault; every write leaves the cell at 1
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    text = KIT_MODEL.read_text()
    if text.count(WRITE) != 1:
        sys.exit(f"the write statement was not found once in {KIT_MODEL}")
    stuck = (f"memory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)"
             f" | ((P_DATA_WIDTH == 48 && ADDR_MUX == {options.address}) ? {{{{P_DATA_WIDTH-1{{1'b0}}}}, 1'b1}} << {options.bit} : 0);")
    model = work / "sram_core_stuck.v"
    model.write_text(text.replace(WRITE, stuck))
    print(f"{model}: fit state bit {options.bit} at address 0x{options.address:02x} stuck at 1")

    source = ["--netlist", options.netlist] if options.netlist else ["--odb", options.odb]
    if options.sdf:
        source += ["--sdf", options.sdf, "--period", options.period]
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "mbist_sim.py"), *source, "--sram-core", str(model),
                             "--work", str(work / "sim")], capture_output=True, text=True)
    print(result.stdout + result.stderr)
    rows = dict(re.findall(r"^\s+(\d)\s+\S+\s+(0x[0-9a-f]{4})\s", result.stdout, re.MULTILINE))
    expected = {str(macro): "0x0000" for macro in range(9)}
    expected["4"] = f"0x{0x8000 | options.address:04x}"
    if result.returncode != 0 and "MBIST FAIL" in result.stdout and "has bist_fail set" in result.stdout and rows == expected:
        print(f"STUCK BIT CAUGHT: macro 4 alone failed, first at address 0x{options.address:02x}")
        return
    print("STUCK BIT NOT CAUGHT")
    sys.exit(1)


if __name__ == "__main__":
    main()
