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


def chain_members(path, chain):
    members = []
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "chain":
            current = int(fields[1])
        elif current == chain and fields[0] != "lockup":
            members.append(fields[1].replace("\\", ""))
    return members


def scan_data_span(text, name):
    # the span of the net on the instance's SCD pin
    start = text.index(f" \\{name} ")
    end = text.index(";", start)
    match = re.compile(r"\.SCD\(([^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"no SCD pin on {name}")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser(description="bypass one flop of a scan chain and expect the shift simulation to fail")
    parser.add_argument("--odb", default=str(ROOT / "build" / "scan" / "stitched.odb"))
    parser.add_argument("--chains", default=str(ROOT / "build" / "scan" / "chains.txt"))
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    parser.add_argument("--work", default=str(ROOT / "build" / "scan" / "broken"))
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    good = work / "stitched.v"
    scan_shift_sim.write_netlist(Path(options.odb).resolve(), good, work)

    # the next flop takes the skipped flop's scan input, so the chain is one flop short
    members = chain_members(options.chains, options.chain)
    skipped = members[options.position]
    following = members[options.position + 1]
    text = good.read_text()
    source = text[slice(*scan_data_span(text, skipped))]
    start, end = scan_data_span(text, following)
    broken = work / "broken.v"
    broken.write_text(text[:start] + source + text[end:])
    print(f"chain {options.chain}: {following} now takes scan data from {source.strip()}, bypassing {skipped}")

    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift_sim.py"), "--netlist", str(broken),
                             "--chains", options.chains, "--work", str(work / "shift")],
                            capture_output=True, text=True)
    print(result.stdout + result.stderr)
    rows = re.findall(r"^\s+(\d+)\s+\d+\s+\d+\s+\S+\s+FAIL$", result.stdout, re.MULTILINE)
    if result.returncode != 0 and "SCAN SHIFT FAIL" in result.stdout and rows == [str(options.chain)]:
        print(f"BROKEN CHAIN CAUGHT: chain {options.chain} alone failed")
        return
    print("BROKEN CHAIN NOT CAUGHT")
    sys.exit(1)


if __name__ == "__main__":
    main()
