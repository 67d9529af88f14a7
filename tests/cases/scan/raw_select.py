#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift_sim

MUXES = ["u_core.u_clocking.u_mux_g1.u_mux", "u_core.u_clocking.u_mux_g2.u_mux",
         "u_core.u_clocking.u_mux_g3.u_mux", "u_core.u_clocking.u_spi_shift_mux.u_mux"]
RETIME = "u_core.u_clocking.u_shift_retime"


def pin_span(text, name, pin):
    start = text.index(f" \\{name} ")
    end = text.index(";", start)
    match = re.compile(rf"\.{pin}\(([^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"no {pin} pin on {name}")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser(description="select the group clocks on the raw scan_en and expect the mode simulation to fail")
    parser.add_argument("--odb", default=str(ROOT / "build" / "scan" / "stitched.odb"))
    parser.add_argument("--chains", default=str(ROOT / "build" / "scan" / "chains.txt"))
    parser.add_argument("--work", default=str(ROOT / "build" / "scan" / "raw_select"))
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    good = work / "stitched.v"
    scan_shift_sim.write_netlist(Path(options.odb).resolve(), good, work)

    # the muxes take test_mode and scan_en ahead of the retime flop, so a scan_en change reaches the clocks at once
    text = good.read_text()
    raw = text[slice(*pin_span(text, RETIME, "D"))]
    for mux in MUXES:
        start, end = pin_span(text, mux, "S")
        text = text[:start] + raw + text[end:]
    broken = work / "raw_select.v"
    broken.write_text(text)
    print(f"group clock muxes now selected by {raw.strip()}")

    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_mode_sim.py"), "--odb", options.odb,
                             "--netlist", str(broken), "--chains", options.chains, "--work", str(work / "mode")],
                            capture_output=True, text=True)
    print(result.stdout + result.stderr)
    mismatched = re.findall(r"^\s+\S+\s+\S+\s+\d+\s+([1-9]\d*)\s", result.stdout, re.MULTILINE)
    if result.returncode != 0 and "SCAN MODE FAIL" in result.stdout and mismatched:
        print(f"RAW SELECT CAUGHT: {len(mismatched)} runs differ from the reference")
        return
    print("RAW SELECT NOT CAUGHT")
    sys.exit(1)


if __name__ == "__main__":
    main()
