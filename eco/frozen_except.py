#!/usr/bin/env python3
"""Writes the [frozen] exceptions of signoff/ifr_sample.toml from the layout stage's own lists."""

import argparse
import re
import sys

BEGIN = "# exceptions written by eco/frozen_except.py from the layout stage's patch and edit log\n"
END = "# end of the written exceptions\n"


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="the layout stage's folder (patch.tcl, patch_report.txt, 1_edit.log)")
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the configuration holds other exceptions")
    arguments = parser.parse_args()

    removed_registers = []
    with open(f"{arguments.work}/patch.tcl") as handle:
        for line in handle:
            match = re.match(r"patch_remove \{(.+)\}$", line.strip())
            if match:
                removed_registers.append(unescape(match.group(1)))
    new_registers = []
    with open(f"{arguments.work}/patch_report.txt") as handle:
        for line in handle:
            match = re.match(r"\s+new\s+(\S+)\s+\S+$", line)
            if match:
                new_registers.append(unescape(match.group(1)))
    swept = []
    with open(f"{arguments.work}/1_edit.log") as handle:
        for line in handle:
            match = re.search(r"\[INFO FLW-1009\] swept (\S+) \(", line)
            if match:
                swept.append(unescape(match.group(1)))
    if not new_registers or not swept:
        sys.exit("frozen exceptions: the layout stage's lists are empty or unreadable")

    names = sorted(set(new_registers + removed_registers + swept))
    block = BEGIN + "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n" + END
    with open(arguments.config) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        sys.exit(f"frozen exceptions: {arguments.config} has no block to write")
    start = text.index(BEGIN)
    end = text.index(END) + len(END)
    if arguments.check:
        if text[start:end] != block:
            print(f"frozen exceptions: {arguments.config} differs from the layout stage's lists")
            return 1
        print(f"frozen exceptions: {len(names)} names, as in {arguments.config}")
        return 0
    with open(arguments.config, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print(f"frozen exceptions: {len(new_registers)} registers added, {len(removed_registers)} removed, "
          f"{len(swept)} gates swept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
