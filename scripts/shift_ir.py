#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPLY = 1.08
SCALE = 1.25
LIMIT_PCT = 2.0
SHIFT_PERIOD_NS = 25.0
RAILS = ["VDD", "VSS"]
GROUPS = ["0", "1", "2", "3", "3spi"]
EDGE_WINDOW_NS = 1.0


def fail(message):
    print(f"FAIL: {message}")
    print("SHIFT IR FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the scan shift workload, fed at the core supply pads")
    parser.add_argument("--odb", default=str(ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "ifr" / "base" / "6_final.odb"))
    parser.add_argument("--sdc", default=str(ROOT / "flow" / "sdc" / "shift.sdc"))
    parser.add_argument("--spef", help="extracted parasitics; without them wires are estimated from placement")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "shift_ir"))
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in list(work.glob("*.vsrc")) + list(work.glob("*.voltage.csv")) + list(work.glob("*.current.csv")):
        stale.unlink()
    environment = dict(os.environ, IFR_ODB=str(Path(options.odb).resolve()), IFR_SDC=str(Path(options.sdc).resolve()),
                       IFR_WORK=str(work))
    if options.spef:
        environment["IFR_SPEF"] = str(Path(options.spef).resolve())

    log = work / "shift_ir.log"
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "3", str(ROOT / "scripts" / "shift_ir.tcl")],
                                    cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
        except FileNotFoundError:
            fail("openroad is not installed")
        except subprocess.TimeoutExpired:
            fail(f"openroad ran past 3600 s, see {log}")
    seconds = time.time() - started
    text = log.read_text()

    for line in re.findall(r"^SHIFT IR FAIL: .*$", text, re.MULTILINE):
        print(line)
    if result.returncode != 0:
        fail(f"openroad exited with {result.returncode}, see {log}")

    workload = re.search(r"^SCAN FLOPS (\d+) LOCKUPS (\d+) OUTPUTS (\d+) PERIOD (\S+)$", text, re.MULTILINE)
    power = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+100\.0%$", text, re.MULTILINE)
    if not workload or not power:
        fail(f"no workload or power report in {log}")
    flops, lockups, outputs, period = int(workload.group(1)), int(workload.group(2)), int(workload.group(3)), float(workload.group(4))
    if flops == 0 or outputs < flops:
        fail(f"{flops} scan flops with {outputs} outputs carry no shift activity")
    if abs(period - SHIFT_PERIOD_NS) > 0.01:
        fail(f"the shift constraints give clk {period} ns, not {SHIFT_PERIOD_NS} ns")

    groups = re.findall(r"^GROUP (\S+) REGISTERS (\d+) CELLS (\d+) POWER (\S+)$", text, re.MULTILINE)
    if len(groups) != len(GROUPS) or any(int(registers) == 0 for _, registers, _, _ in groups):
        fail(f"no power for every shift group in {log}")

    limit_mv = LIMIT_PCT / 100 * SUPPLY * 1000
    print(f"shift workload: {flops} scan flops and {lockups} lockup latches at half a transition per {period:.0f} ns cycle, "
          f"{float(power.group(1)) * 1000:.1f} mW at the slow corner")
    # the charge that each group's edge draws: its registers and tree, and the logic's share in proportion to the
    # group's registers, since every register's output toggles alike. The current is that charge within
    # EDGE_WINDOW_NS of the edge, an estimate.
    total_watts = float(power.group(1))
    logic_watts = total_watts - sum(float(watts) for _, _, _, watts in groups)
    all_registers = sum(int(registers) for _, registers, _, _ in groups)
    print(f"{'group':<6} {'registers':>9} {'own mW':>8} {'logic mW':>9} {'pC/edge':>8} {'mA peak est':>12}")
    for group, registers, cells, watts in groups:
        logic_share = logic_watts * int(registers) / all_registers
        charge_pc = (float(watts) + logic_share) * period * 1e-9 / SUPPLY * 1e12
        print(f"{group:<6} {int(registers):>9} {float(watts) * 1000:>8.2f} {logic_share * 1000:>9.2f} {charge_pc:>8.0f} "
              f"{charge_pc / EDGE_WINDOW_NS:>12.0f}")
    print(f"{'rail':<5} {'feeds':>5} {'drop mV':>8} {'x1.25 mV':>9} {'x1.25 %':>8} {'limit %':>8}  result")
    failures = 0
    for rail in RAILS:
        report = re.search(rf"^Net\s+:\s+{rail}$.*?^Worstcase IR drop:\s+(\S+) V$", text, re.MULTILINE | re.DOTALL)
        feeds = re.findall(rf"^FEED {rail} (\S+) (\d+) (.*)$", text, re.MULTILINE)
        if not report or not feeds or f"ANALYZED {rail}" not in text:
            fail(f"no IR report for {rail} in {log}")
        drop_mv = float(report.group(1)) * 1000
        scaled_mv = drop_mv * SCALE
        scaled_pct = 100 * scaled_mv / 1000 / SUPPLY
        result = "pass" if scaled_mv <= limit_mv else "FAIL"
        failures += result == "FAIL"
        print(f"{rail:<5} {sum(int(count) for _, count, _ in feeds):>5} {drop_mv:>8.2f} {scaled_mv:>9.2f} "
              f"{scaled_pct:>8.2f} {LIMIT_PCT:>8.2f}  {result}")
        for pad, count, how in feeds:
            if how != "on the pad":
                print(f"  {pad} is fed {how}")
    print(f"openroad {seconds:.0f} s")
    if failures:
        print("SHIFT IR FAIL")
        sys.exit(1)
    print("SHIFT IR PASS")


if __name__ == "__main__":
    main()
