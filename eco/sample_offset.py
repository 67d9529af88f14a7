#!/usr/bin/env python3
"""Crossing offset of the sample toggle at the slow and fast corners, held to the specification's window."""

import argparse
import os
import re
import subprocess
import sys

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
LEAF = re.compile(r"^sample offset (\S+) (toggle|stage) \{(.+)\} on (\S+), \S+ (-?[0-9.]+) ns$")
OFFSET = re.compile(r"^sample offset (\S+) (rise|fall): data (-?[0-9.]+) ns, setup (-?[0-9.]+) ns, "
                    r"hold (-?[0-9.]+) ns, offset (-?[0-9.]+) ns$")


def measure(arguments, corner):
    environment = dict(os.environ, IFR_ODB=arguments.odb, IFR_CORNER=corner,
                       IFR_SPEF=os.path.join(arguments.spef_dir, corner + ".spef"),
                       IFR_WORK=os.path.join(arguments.work, corner))
    if arguments.toggle:
        environment["IFR_TOGGLE"] = arguments.toggle
    if arguments.stage:
        environment["IFR_STAGE"] = arguments.stage
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sample_offset.tcl")
    log = os.path.join(arguments.work, corner + ".log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
    leaves = {}
    offsets = {}
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("sample offset:"):
                print(line)
            match = LEAF.match(line)
            if match and match.group(1) == corner:
                leaves[match.group(2)] = match.group(4)
                continue
            match = OFFSET.match(line)
            if match and match.group(1) == corner:
                offsets[match.group(2)] = float(match.group(6))
                continue
            if line.startswith("sample offset"):
                print(f"unparsed line in {log}: {line}")
                return None
    if status != 0 or len(leaves) != 2 or len(offsets) != 2:
        print(f"{corner}: the measurement did not finish (exit {status}), see {log}")
        return None
    return leaves, offsets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-dir", required=True, help="folder with CORNER.spef for each corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--toggle-leaf", default="clkbuf_leaf_68_u_adc_test_mux_root_regs")
    parser.add_argument("--stage-leaf", default="clkbuf_leaf_31_u_mux_g3_root")
    parser.add_argument("--low", type=float, default=-0.05, help="least offset, ns")
    parser.add_argument("--high", type=float, default=0.30, help="largest offset, ns")
    parser.add_argument("--compensation", type=float, default=0.125, help="offset that the tracker takes off, ns")
    parser.add_argument("--toggle", help="another register pattern for the toggle flop")
    parser.add_argument("--stage", help="another register pattern for the first stage")
    parser.add_argument("--write", help="file for the four offsets in ns (slow rise and fall, fast rise and fall), "
                                        "which the tracker model's ratio check takes")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    failures = []
    measured = []
    for corner in CORNERS:
        result = measure(arguments, corner)
        if result is None:
            failures.append(f"{corner}: no measurement")
            continue
        leaves, offsets = result
        for role, expected in (("toggle", arguments.toggle_leaf), ("stage", arguments.stage_leaf)):
            if leaves[role] != expected:
                failures.append(f"{corner}: the {role} hangs on {leaves[role]}, not {expected}")
        for direction in ("rise", "fall"):
            offset = offsets[direction]
            measured.append(offset)
            verdict = "ok" if arguments.low <= offset <= arguments.high else "outside"
            print(f"{corner} {direction}: offset {offset:.4f} ns ({verdict}, window {arguments.low:.2f} to "
                  f"{arguments.high:.2f} ns)")
            if verdict != "ok":
                failures.append(f"{corner} {direction}: offset {offset:.4f} ns")
    if measured:
        middle = (min(measured) + max(measured)) / 2.0
        print(f"offsets {min(measured):.4f} to {max(measured):.4f} ns, middle {middle:.4f} ns, "
              f"compensation {arguments.compensation:.4f} ns")
    if arguments.write and len(measured) == 4:
        with open(arguments.write, "w") as handle:
            handle.write(" ".join(f"{offset:.4f}" for offset in measured) + "\n")
    if failures:
        print("SAMPLE OFFSET FAIL: " + "; ".join(failures))
        return 1
    print("SAMPLE OFFSET PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
