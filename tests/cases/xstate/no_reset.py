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

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def driver_of(text, net):
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        for pin in ("Q", "X", "Y", "p2c"):
            if pins.get(pin) == net:
                return match, pins
    sys.exit(f"no driver of {net}")


def main():
    parser = argparse.ArgumentParser(description="take the reset off the out_clk divider and expect the four-state simulation to fail")
    parser.add_argument("--odb", default=str(ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "ifr" / "base" / "6_final.odb"))
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "tests" / "xstate"))
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    good = work / "netlist.v"
    scan_shift_sim.write_netlist(Path(options.odb).resolve(), good, work)
    text = good.read_text()

    # follow the out_clk pad back through buffers to the divider flop
    pad = re.search(r"u_pad_out_clk\s*\((.*?)\);", text, re.DOTALL)
    net = dict(PIN.findall(pad.group(1)))["c2p"]
    match, pins = driver_of(text, net)
    while "RESET_B" not in pins:
        match, pins = driver_of(text, pins["A"])
    name = match.group(2).strip()
    body = match.group(0).replace(f".RESET_B({pins['RESET_B']})", ".RESET_B(1'b1)")
    broken = work / "broken.v"
    broken.write_text(text[:match.start()] + body + text[match.end():])
    print(f"{name} has its RESET_B tied high")

    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "xstate_sim.py"), "--netlist", str(broken),
                             "--work", str(work / "sim")], capture_output=True, text=True)
    print(result.stdout + result.stderr)
    if result.returncode != 0 and "XSTATE FAIL" in result.stdout and re.search(r"^out_clk is x at", result.stdout, re.MULTILINE):
        print("MISSING RESET CAUGHT: out_clk unknown after reset")
        return
    print("MISSING RESET NOT CAUGHT")
    sys.exit(1)


if __name__ == "__main__":
    main()
