#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift_sim import run
from xstate_sim import compile_bench, netlist_for

MACROS = ["u_sample_hist_0", "u_sample_hist_1", "u_sample_hist_2", "u_sample_hist_3", "u_fit_state",
          "u_pos_hist_0", "u_pos_hist_1", "u_pos_hist_2", "u_pos_hist_3"]
BUSY = 1 << 14
DONE = 1 << 12
FAILED = 1 << 13


def hex_field(text, pattern, log):
    match = re.search(pattern, text, re.MULTILINE)
    if not match or not re.fullmatch(r"[0-9a-f]{4}", match.group(1)):
        sys.exit(f"FAIL: no known value for {pattern.split()[0].strip('^')} in {log}")
    return int(match.group(1), 16)


def main():
    parser = argparse.ArgumentParser(description="run the memory BIST over spi on the netlist and read its results")
    parser.add_argument("--odb", default=str(ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "ifr" / "base" / "6_final.odb"))
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from --odb")
    parser.add_argument("--sram-core", help="behavioural SRAM core model in place of the kit's")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "mbist"))
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = netlist_for(options, work)
    image, compile_seconds = compile_bench("mbist_sim", ROOT / "scripts" / "mbist_sim.sv", netlist, work, options.sram_core)
    log = work / "run.log"
    run_seconds = run(["vvp", "-n", str(image)], log, timeout=1800)
    text = log.read_text()

    identity = hex_field(text, r"^ID (\S+)$", log)
    started = hex_field(text, r"^STATUS_STARTED (\S+) at", log)
    finished = hex_field(text, r"^STATUS_DONE (\S+) at", log)
    results = [hex_field(text, rf"^BIST_RESULT {macro} (\S+)$", log) for macro in range(len(MACROS))]
    times = re.search(r"^STATUS_STARTED \S+ at (\S+) ns$.*^STATUS_DONE \S+ at (\S+) ns$", text, re.MULTILINE | re.DOTALL)

    failures = []
    if identity != 0x4946:
        failures.append(f"ID read 0x{identity:04x} over spi, not 0x4946")
    if not started & BUSY:
        failures.append(f"STATUS 0x{started:04x} after the start shows no bist_busy")
    if not finished & DONE or finished & BUSY:
        failures.append(f"STATUS 0x{finished:04x} at the end shows no finished run")
    if finished & FAILED:
        failures.append(f"STATUS 0x{finished:04x} has bist_fail set")

    print(f"{'macro':>5} {'instance':<16} {'BIST_RESULT':>11}  result")
    for macro, (instance, value) in enumerate(zip(MACROS, results)):
        verdict = "pass" if value == 0 else f"FAIL at address 0x{value & 0xff:02x}" if value & 0x8000 else "FAIL"
        if value != 0:
            failures.append(f"macro {macro} ({instance}) reads 0x{value:04x}")
        print(f"{macro:>5} {instance:<16} {'0x%04x' % value:>11}  {verdict}")
    print(f"STATUS 0x{started:04x} after the start, 0x{finished:04x} at the end"
          + (f" ({times.group(1)} ns to {times.group(2)} ns)" if times else ""))
    print(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print("MBIST FAIL")
        sys.exit(1)
    print("MBIST PASS")


if __name__ == "__main__":
    main()
