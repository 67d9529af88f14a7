import argparse
import math
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SIDES = ("west", "south", "east", "north")

START_CORNER = {
    "west": "south-west corner, going north",
    "south": "south-west corner, going east",
    "east": "south-east corner, going north",
    "north": "north-west corner, going east",
}

KIND = {
    "sg13g2_IOPadIn": ("in", None),
    "sg13g2_IOPadOut16mA": ("out", None),
    "sg13g2_IOPadVdd": ("core supply", "VDD"),
    "sg13g2_IOPadVss": ("core ground", "VSS"),
    "sg13g2_IOPadIOVdd": ("I/O supply", "IOVDD"),
    "sg13g2_IOPadIOVss": ("I/O ground", "IOVSS"),
}


def fail(message):
    sys.exit(f"pad_table.py: {message}")


def statements(path):
    pending = []
    depth = 0
    first = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        if not pending:
            first = number
        pending.append(stripped.rstrip("\\"))
        depth += stripped.count("{") + stripped.count("[") - stripped.count("}") - stripped.count("]")
        if depth < 0:
            fail(f"{path}:{number}: unbalanced braces")
        if depth == 0 and not stripped.endswith("\\"):
            yield first, " ".join(pending)
            pending = []
    if pending:
        fail(f"{path}:{first}: statement never closed")


def options(text, number, path):
    found = dict(re.findall(r"(-\w+)\s+(\{[^}]*\}|\S+)", text))
    if not found:
        fail(f"{path}:{number}: no options in '{text}'")
    return {key: value.strip("{}") for key, value in found.items()}


def side_list(text, number, path):
    body = text.strip()
    if body.startswith("[concat") and body.endswith("]"):
        body = body[len("[concat"):-1]
    elif body.startswith("{") and body.endswith("}"):
        body = body[1:-1]
    else:
        fail(f"{path}:{number}: pad list not understood: {text}")
    names = []
    position = 0
    token = re.compile(r"\s*(?:\[bus\s+(\w+)\s+(\d+)\s+(\d+)\]|([A-Za-z]\w*))")
    while position < len(body.rstrip()):
        match = token.match(body, position)
        if not match:
            fail(f"{path}:{number}: pad list not understood at '{body[position:].strip()[:30]}'")
        if match.group(1):
            for bit in range(int(match.group(2)), int(match.group(3)) + 1):
                names.append((f"{match.group(1)}[{bit}]", f"u_pad_{match.group(1)}_{bit}"))
        else:
            names.append((match.group(4), f"u_pad_{match.group(4)}"))
        position = match.end()
    return names


def read_ring(path):
    ring = {"sides": {}, "nets": set(), "sites": {}}
    for number, text in statements(path):
        words = text.split()
        command = words[0]
        if command == "proc" and words[1] in ("pad_of", "bus"):
            continue
        if command == "set" and words[1] in SIDES:
            ring["sides"][words[1]] = side_list(text.split(None, 2)[2], number, path)
        elif command == "set" and words[1] == "pads" and words[2:] == ["{}"]:
            continue
        elif command == "add_global_connection":
            ring["nets"].add(options(text, number, path)["-net"])
        elif command == "make_fake_io_site":
            site = options(text, number, path)
            ring["sites"][site["-name"]] = (float(site["-width"]), float(site["-height"]))
        elif command == "make_io_sites":
            ring["io_sites"] = options(text, number, path)
        elif command == "foreach" and words[1] in ("side", "row", "inst"):
            continue
        elif command == "place_corners" and len(words) == 2:
            ring["corner_cell"] = words[1]
        elif command in ("connect_by_abutment", "remove_io_rows") and len(words) == 1:
            continue
        elif command == "place_bondpad":
            bond = options(text, number, path)
            ring["bond_cell"] = bond["-bond"]
            ring["bond_offset"] = [float(value) for value in bond["-offset"].split()]
        else:
            fail(f"{path}:{number}: line not parsed: {text[:60]}")
    for key in ("io_sites", "corner_cell", "bond_cell"):
        if key not in ring:
            fail(f"{path}: no {key}")
    missing = [side for side in SIDES if side not in ring["sides"]]
    if missing:
        fail(f"{path}: no pad list for {', '.join(missing)}")
    return ring


def read_chip(path):
    cells = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*\(\*\s*keep\s*\*\)\s+(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\(", line)
        if match:
            cells[match.group(2)] = match.group(1)
    if not cells:
        fail(f"{path}: no pad instances")
    return cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def coordinate(value):
    return f"{value:,.1f}"


def main():
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser = argparse.ArgumentParser()
    parser.add_argument("--ring", type=pathlib.Path, default=ROOT / "flow/pad_ring.tcl")
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "flow/config.mk")
    parser.add_argument("--chip", type=pathlib.Path, default=ROOT / "rtl/ifr_chip.sv")
    parser.add_argument("--lef", type=pathlib.Path, default=flow_home / "platforms/ihp-sg13g2/lef")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "doc/pads.rst")
    args = parser.parse_args()

    ring = read_ring(args.ring)
    cells = read_chip(args.chip)
    sizes = read_sizes([args.lef / "sg13g2_io.lef", args.lef / f"{ring['bond_cell']}.lef"])

    die = re.search(r"^export DIE_AREA = (.+)$", args.config.read_text(), re.M)
    if not die:
        fail(f"{args.config}: no DIE_AREA")
    die_lx, die_ly, die_ux, die_uy = [float(value) for value in die.group(1).split()]
    if die_ux - die_lx != die_uy - die_ly:
        fail("the die is not square")
    die_side = die_ux - die_lx

    # row geometry
    row_offset = float(ring["io_sites"]["-offset"])
    site_width = ring["sites"][ring["io_sites"]["-horizontal_site"]][0]
    corner_width = ring["sites"][ring["io_sites"]["-corner_site"]][0]
    row_start = row_offset + corner_width
    row_length = die_side - 2 * row_start
    bond_width, bond_height = sizes[ring["bond_cell"]]
    bond_x, bond_y = ring["bond_offset"]
    bond_depth = row_offset + bond_y + bond_height / 2

    used = set()
    tables = []
    for side in SIDES:
        pads = ring["sides"][side]
        widths = []
        for signal, instance in pads:
            if instance not in cells:
                fail(f"{side} side: {signal} has no pad instance {instance} in {args.chip}")
            if instance in used:
                fail(f"{instance} is placed twice")
            used.add(instance)
            widths.append(sizes[cells[instance]][0])
        gap = math.floor((row_length - sum(widths)) / (len(pads) + 1) / site_width) * site_width
        if gap < 0:
            fail(f"{side} side: {len(pads)} pads do not fit in {row_length} um")

        rows = []
        along = row_start
        for order, ((signal, instance), width) in enumerate(zip(pads, widths), 1):
            along += gap
            centre = along + bond_x + bond_width / 2
            along += width
            if side == "west":
                x, y = die_lx + bond_depth, die_ly + centre
            elif side == "east":
                x, y = die_ux - bond_depth, die_ly + centre
            elif side == "south":
                x, y = die_lx + centre, die_ly + bond_depth
            else:
                x, y = die_lx + centre, die_uy - bond_depth
            direction, net = KIND[cells[instance]]
            if net and net not in ring["nets"]:
                fail(f"{instance}: net {net} has no global connection in {args.ring}")
            rows.append((order, instance, cells[instance], net or signal, direction, x, y))
        tables.append((side, rows))

    unplaced = sorted(set(cells) - used)
    if unplaced:
        fail(f"pads of {args.chip} missing from the ring: {', '.join(unplaced)}")

    sources = [os.path.relpath(path.resolve(), ROOT) for path in (args.ring, args.config, args.chip)]
    lines = [f".. Generated by scripts/pad_table.py from {sources[0]}, {sources[1]} and {sources[2]}.", ""]
    for side, rows in tables:
        lines += [
            f".. list-table:: {side.capitalize()} side, from the {START_CORNER[side]}",
            "   :header-rows: 1",
            "   :widths: 7 22 22 14 13 11 11",
            "",
            "   * - Order",
            "     - Instance",
            "     - Pad cell",
            "     - Signal",
            "     - Direction",
            "     - x (um)",
            "     - y (um)",
        ]
        for order, instance, cell, signal, direction, x, y in rows:
            lines += [
                f"   * - {order}",
                f"     - ``{instance}``",
                f"     - ``{cell}``",
                f"     - ``{signal}``",
                f"     - {direction}",
                f"     - {coordinate(x)}",
                f"     - {coordinate(y)}",
            ]
        lines.append("")
    args.out.write_text("\n".join(lines))
    print(f"{sum(len(rows) for _, rows in tables)} pads written to {args.out}")


if __name__ == "__main__":
    main()
