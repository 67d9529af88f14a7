#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift_sim


def pin_span(text, name, pin):
    start = text.index(f" \\{name} ")
    end = text.index(";", start)
    match = re.compile(rf"\.{pin}\(([^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"no {pin} pin on {name}")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser(description="write a netlist in which one chain hop has no lockup latch")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--latch", default="u_core.scan_lockup_chain3_group2")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = Path(options.out).resolve()
    out.parent.mkdir(parents=True, exist_ok=True)
    good = out.parent / "good.v"
    scan_shift_sim.write_netlist(Path(options.odb).resolve(), good, out.parent)
    text = good.read_text()

    # every load of the latch takes the latch's own input, so the launching group's edge races the receiving one
    source = text[slice(*pin_span(text, options.latch, "D"))].strip()
    latched = text[slice(*pin_span(text, options.latch, "Q"))].strip()
    own = pin_span(text, options.latch, "Q")
    loads = [match for match in re.finditer(r"\.(\w+)\(([^()]*)\)", text)
             if match.group(2).strip() == latched and match.span(2) != own]
    if not loads:
        sys.exit(f"{options.latch} drives nothing")
    for match in reversed(loads):
        start, end = match.span(2)
        text = text[:start] + source + (" " if source.startswith("\\") else "") + text[end:]
    out.write_text(text)
    print(f"bypassed {options.latch}: its {len(loads)} loads now take {source}")

if __name__ == "__main__":
    main()
