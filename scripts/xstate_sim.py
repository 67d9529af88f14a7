#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift_sim import HAND_MODELS, IO_LIB, SRAM_DIR, SRAMS, STDCELL_LIB, run, write_cell_models, write_netlist

CONTROL_OUTPUTS = ["out_clk", "out_frame", "spi_miso", "irq", "out_d"]


def compile_bench(top, bench, netlist, work, sram_core=None):
    sram_core = Path(sram_core) if sram_core else SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    srams = [SRAM_DIR / f"{name}.v" for name in SRAMS]
    for needed in [STDCELL_LIB, IO_LIB, HAND_MODELS, netlist, bench, sram_core] + srams:
        if not Path(needed).exists():
            sys.exit(f"FAIL: {needed} is missing")
    models = write_cell_models(work)
    image = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(image), str(bench), str(netlist),
               str(models), str(HAND_MODELS), str(sram_core)] + [str(path) for path in srams]
    seconds = run(command, work / "compile.log", timeout=900)

    # a port or module that icarus cannot bind leaves the check without meaning
    warnings = [line for line in (work / "compile.log").read_text().splitlines() if "warning" in line.lower()]
    if warnings:
        sys.exit(f"FAIL: iverilog warned {len(warnings)} times, first: {warnings[0]}")
    return image, seconds


def netlist_for(options, work):
    if options.netlist:
        netlist = Path(options.netlist).resolve()
        if not netlist.exists():
            sys.exit(f"FAIL: {netlist} is missing")
        return netlist
    odb = Path(options.odb).resolve()
    if not odb.exists():
        sys.exit(f"FAIL: {odb} is missing")
    netlist = work / "netlist.v"
    write_netlist(odb, netlist, work)
    return netlist


def main():
    parser = argparse.ArgumentParser(description="four-state netlist simulation: no control output unknown after reset")
    parser.add_argument("--odb", default=str(ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "ifr" / "base" / "6_final.odb"))
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from --odb")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "xstate"))
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = netlist_for(options, work)
    image, compile_seconds = compile_bench("xstate_sim", ROOT / "scripts" / "xstate_sim.sv", netlist, work)
    log = work / "run.log"
    run_seconds = run(["vvp", "-n", str(image)], log, timeout=1800)
    text = log.read_text()

    unknown = re.findall(r"^UNKNOWN (\S+) ns (\S+) (\S+)$", text, re.MULTILINE)
    summary = re.search(r"^SAMPLES (\d+) UNKNOWN (\d+) OUT_CLK_EDGES (\d+)$", text, re.MULTILINE)
    identity = re.search(r"^ID (\S+)$", text, re.MULTILINE)
    if not summary or not identity:
        sys.exit(f"FAIL: the simulation ended without its summary, see {log}")
    samples, count, edges = (int(value) for value in summary.groups())

    for time, name, value in unknown:
        print(f"{name} is {value} at {time} ns")
    failures = []
    if count:
        names = sorted({name for _, name, _ in unknown})
        failures.append(f"{count} unknown samples of {samples} after reset ({', '.join(names)} among the first)")
    if samples < 1000:
        failures.append(f"only {samples} core cycles were checked")

    # a stopped clock or a dead spi path would pass the check above without meaning
    if edges < samples // 4:
        failures.append(f"out_clk rose {edges} times in {samples} core cycles")
    if identity.group(1) != "0x4946":
        failures.append(f"ID read {identity.group(1)} over spi, not 0x4946")

    print(f"checked {', '.join(CONTROL_OUTPUTS)} in {samples} core cycles after reset, "
          f"out_clk rose {edges} times, ID {identity.group(1)}")
    print(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print("XSTATE FAIL")
        sys.exit(1)
    print("XSTATE PASS")


if __name__ == "__main__":
    main()
