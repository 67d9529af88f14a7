#!/usr/bin/env python3
import argparse
import bisect
import csv
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

RAILS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
TOLERANCE_PCT = 3.0
PAD_MARGIN_UM = 6.0
UNBALANCED_A = 1e-5
UNBALANCED_SHARE = 0.02
ZERO_A = 1e-9
TOP_LAYERS = ("TopMetal1", "TopMetal2")
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]

OUTPUT_CELL = "sg13g2_IOPadOut16mA"
OUTPUT_PORTS = ["out_clk", "out_frame"] + [f"out_d[{bit}]" for bit in range(16)]
OUTPUT_SIDE_PADS = ("u_pad_iovdd_e0", "u_pad_iovss_e0")
BOARD_LOAD_PF = 5.0
OUT_CLK_MHZ = 70.0
CORNERS = [("slow", "slow_1p08V_3p0V_125C", 3.0), ("typ", "typ_1p2V_3p3V_25C", 3.3), ("fast", "fast_1p32V_3p6V_m40C", 3.6)]

PAD_QUERY = """
read_db $::env(IFR_ODB)
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match PAD* [$master getType]] && [$master getType] != "PAD_SPACER" } {
    set box [$inst getBBox]
    puts [format "PAD %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] [expr { [$box xMin] / $units }] \\
      [expr { [$box yMin] / $units }] [expr { [$box xMax] / $units }] [expr { [$box yMax] / $units }]]
  }
}
"""


def fail(message):
    print(f"FAIL: {message}")
    print("SUPPLY CURRENT FAIL")
    sys.exit(1)


def read_pads(odb):
    if not Path(odb).is_file():
        fail(f"no database at {odb}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(PAD_QUERY)
        script.flush()
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script.name],
                                    env=dict(os.environ, IFR_ODB=str(Path(odb).resolve())), capture_output=True,
                                    text=True, timeout=600)
        except FileNotFoundError:
            fail("openroad is not installed")
        except subprocess.TimeoutExpired:
            fail(f"openroad ran past 600 s on {odb}")
    pads = {}
    for name, master, *box in re.findall(r"^PAD (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", result.stdout, re.MULTILINE):
        pads[name] = (master, tuple(float(value) for value in box))
    if result.returncode != 0 or not pads:
        fail(f"no pad cells read from {odb}: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    return pads


def distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def nearest_pad(pads, x, y):
    return min(pads, key=lambda name: distance(x, y, pads[name][1]))


def read_branches(path):
    # branches with an end on a top layer, as node pairs and currents
    index = {}
    ends = []
    amps = []
    rows = 0
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file)
            if next(reader, None) != CURRENT_HEADER:
                fail(f"{path} does not start with the current file's header")
            for number, row in enumerate(reader, start=2):
                if len(row) != 7:
                    fail(f"{path} line {number} not understood: {row}")
                try:
                    current = float(row[6])
                    pair = ((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])))
                except ValueError:
                    fail(f"{path} line {number} not understood: {row}")
                if current < 0 or not math.isfinite(current):
                    fail(f"{path} line {number} has current {row[6]}")
                rows += 1
                if pair[0][0] in TOP_LAYERS or pair[1][0] in TOP_LAYERS:
                    ends.append(tuple(index.setdefault(node, len(index)) for node in pair))
                    amps.append(current)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if rows == 0:
        fail(f"{path} holds no branch")
    nodes = list(index)
    links = [[] for _ in nodes]
    for number, (first, second) in enumerate(ends):
        links[first].append(number)
        links[second].append(number)
    return nodes, ends, amps, links


def pad_currents(pads, rail, feeds, current_file, squares=None):
    # The analysis writes each branch current without its sign, and leaves out the links from its sources and from
    # the cells' pins to the grid. A top-layer node whose largest branch exceeds all its others together is fed over
    # such a link. Each pad's source nodes, and every node joined to them by a branch without current, sit at the
    # source's voltage, so all current leaves them over the listed branches, and its sum is what the pad gives.
    pad_of_feed = []
    for x, y in feeds:
        pad = nearest_pad(pads, x, y)
        if pads[pad][0] != RAILS[rail]:
            fail(f"{rail} feed point ({x}, {y}) lies nearest {pad}, a {pads[pad][0]}")
        pad_of_feed.append(pad)
    fed = sorted(set(pad_of_feed))

    nodes, ends, amps, links = read_branches(current_file)
    unbalanced = set()
    for node, branches in enumerate(links):
        if nodes[node][0] in TOP_LAYERS and branches:
            currents = [amps[branch] for branch in branches]
            excess = 2 * max(currents) - sum(currents)
            if excess > UNBALANCED_A and excess > UNBALANCED_SHARE * sum(currents):
                unbalanced.add(node)

    # sign-off feeds the pins that it puts on the pads, the shift analysis the top-layer nodes in each source square
    # or, with none there, the nearest one
    seeds = {pad: set() for pad in fed}
    if squares is None:
        for node in unbalanced:
            for pad in fed:
                if distance(nodes[node][1], nodes[node][2], pads[pad][1]) <= PAD_MARGIN_UM:
                    seeds[pad].add(node)
    else:
        top = [node for node, (layer, _, _) in enumerate(nodes) if layer == TOP_LAYERS[-1]]
        for (x, y, size), pad in zip(squares, pad_of_feed):
            inside = [node for node in top if abs(nodes[node][1] - x) <= size / 2 and abs(nodes[node][2] - y) <= size / 2]
            seeds[pad].update(inside or [min(top, key=lambda node: math.hypot(nodes[node][1] - x, nodes[node][2] - y))])

    amps_of_pad = {}
    claimed = set()
    for pad in fed:
        if not seeds[pad]:
            fail(f"no {rail} current found at the feed points of {pad} in {current_file}")
        cluster = set(seeds[pad])
        stack = list(cluster)
        while stack:
            node = stack.pop()
            for branch in links[node]:
                other = ends[branch][1] if ends[branch][0] == node else ends[branch][0]
                if amps[branch] < ZERO_A and other not in cluster and nodes[other][0] in TOP_LAYERS:
                    cluster.add(other)
                    stack.append(other)
        total = sum(amps[branch] for node in cluster for branch in links[node] if (ends[branch][0] in cluster) != (ends[branch][1] in cluster))

        # Where the source nodes lie on the pad, the supply pad cell's own pin joins them to the pad ring's rail over
        # a link that the file leaves out, and the pads' own current of the shift analysis flows there.
        box = pads[pad][1]
        if any(distance(nodes[node][1], nodes[node][2], box) == 0 for node in cluster):
            for node in unbalanced - cluster:
                touches = any(ends[branch][0] in cluster or ends[branch][1] in cluster for branch in links[node])
                if distance(nodes[node][1], nodes[node][2], box) == 0 and not touches:
                    total += sum(amps[branch] for branch in links[node])
                    cluster.add(node)
        amps_of_pad[pad] = total
        claimed |= cluster

    elsewhere = 0.0
    for node in unbalanced - claimed:
        currents = [amps[branch] for branch in links[node]]
        elsewhere += 2 * max(currents) - sum(currents)
    return amps_of_pad, {pad: pad_of_feed.count(pad) for pad in fed}, elsewhere


def check_sum(label, amps, rail_amps):
    total = sum(amps.values())
    error_pct = 100 * (total - rail_amps) / rail_amps
    verdict = "pass" if abs(error_pct) <= TOLERANCE_PCT else "FAIL"
    line = (f"{label}: pads {total * 1e3:.2f} mA, rail {rail_amps * 1e3:.2f} mA, {error_pct:+.2f}% "
            f"(within {TOLERANCE_PCT:.0f}%): {verdict}")
    return line, verdict == "pass"


def signoff_figures(signoff):
    report_path = Path(signoff) / "report.json"
    try:
        report = json.loads(report_path.read_text())
        figures = report["checks"]["power"]["figures"]
        power_mw = float(figures["power_mw"]["value"])
        pad_mw = float(figures["pad_power_mw"]["value"])
        corner = re.search(r"corner (\S+)", " ".join(item["text"] for item in report["checks"]["power"]["items"])).group(1)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"no power figures in {report_path} ({type(error).__name__}: {error})")
    return power_mw, pad_mw, corner


def analysed_volts(log, rail):
    try:
        text = Path(log).read_text()
    except OSError:
        fail(f"no analysis log at {log}")
    match = re.search(rf"^Net\s+:\s+{rail}\n(?:.*\n)*?^Supply voltage\s+:\s+(\S+) V$", text, re.MULTILINE)
    if not match:
        fail(f"no supply voltage for {rail} in {log}")
    return float(match.group(1))


def shift_sources(work, rail):
    path = Path(work) / f"{rail}.vsrc"
    squares = []
    try:
        for number, line in enumerate(path.read_text().splitlines(), start=1):
            fields = line.split(",")
            if len(fields) != 4:
                fail(f"{path} line {number} not understood: {line}")
            squares.append((float(fields[0]), float(fields[1]), float(fields[2])))
    except OSError:
        fail(f"no source file at {path}")
    except ValueError:
        fail(f"{path} holds a value that is not a number")
    if not squares:
        fail(f"{path} holds no source")
    return squares


def shift_power(log):
    try:
        text = Path(log).read_text()
    except OSError:
        fail(f"no shift analysis log at {log}")
    totals = {rail: re.search(rf"^Net\s+:\s+{rail}\n(?:.*\n)*?^Total power\s+:\s+(\S+) W$", text, re.MULTILINE)
              for rail in RAILS}
    if not all(totals.values()) or "SHIFT IR FAIL" in text:
        fail(f"no finished shift analysis in {log}")
    return {rail: float(match.group(1)) for rail, match in totals.items()}


def liberty_tables(path, cell):
    try:
        text = Path(path).read_text()
    except OSError:
        fail(f"no Liberty file at {path}")
    start = text.find(f"cell ({cell})")
    end = text.find(" cell (", start + 1)
    if start < 0:
        fail(f"no {cell} in {path}")
    body = text[start:end if end > 0 else len(text)]
    tables = {}
    for match in re.finditer(r"(rise_transition|fall_transition|rise_power|fall_power) \(\w+\) \{\s*index_1 \(\"([^\"]*)\"\);"
                             r"\s*index_2 \(\"([^\"]*)\"\);\s*values \((.*?)\);", body, re.DOTALL):
        supply = ""
        if match.group(1).endswith("power"):
            supply = re.findall(r"related_pg_pin : (\w+);", body[:match.start()])[-1]
        loads = [float(value) for value in match.group(3).split(",")]
        first_row = [float(value) for value in re.findall(r"\"([^\"]*)\"", match.group(4))[0].split(",")]
        tables[(match.group(1), supply)] = (loads, first_row)
    thresholds = [float(re.search(rf"slew_{edge}_threshold_pct_rise : ([\d.]+);", text).group(1)) for edge in ("lower", "upper")]
    needed = [("rise_transition", ""), ("fall_transition", ""), ("rise_power", "iovdd"), ("fall_power", "iovdd")]
    if any(key not in tables for key in needed):
        fail(f"{cell} in {path} lacks a transition or iovdd power table")
    return tables, (thresholds[1] - thresholds[0]) / 100


def at_load(table, load):
    loads, values = table
    if not loads[0] <= load <= loads[-1]:
        fail(f"load {load} pF is outside the table ({loads[0]} to {loads[-1]} pF)")
    index = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    share = (load - loads[index - 1]) / (loads[index] - loads[index - 1])
    return values[index - 1] + share * (values[index] - values[index - 1])


def main():
    parser = argparse.ArgumentParser(description="current of each core supply pad and of the output bus's I/O supply")
    parser.add_argument("--config", default="signoff/ifr.toml", help="sign-off configuration with [power] sources")
    parser.add_argument("--odb", required=True, help="final database, for the pad cells")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder (report.json, ir/)")
    parser.add_argument("--shift", required=True, help="the shift IR check's folder (NET.vsrc, NET.current.csv, log)")
    parser.add_argument("--liberty", default="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib")
    parser.add_argument("--out", help="file for the table")
    options = parser.parse_args()

    lines = []
    passed = True
    try:
        with open(options.config, "rb") as file:
            sources = tomllib.load(file)["power"]["sources"]
        feeds = {rail: [(float(x), float(y)) for _, x, y in sources[rail]] for rail in RAILS}
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"no [power] sources for VDD and VSS in {options.config} ({type(error).__name__}: {error})")
    pads = read_pads(options.odb)

    # functional workload
    power_mw, pad_mw, corner = signoff_figures(options.signoff)
    supply = analysed_volts(Path(options.signoff) / "ir" / "VDD.log", "VDD")
    functional = {}
    for rail in RAILS:
        rail_amps = (power_mw - pad_mw) / 1e3 / supply
        amps, points, elsewhere = pad_currents(pads, rail, feeds[rail], Path(options.signoff) / "ir" / f"{rail}.current.csv")
        functional[rail] = (amps, points, elsewhere, rail_amps)
    lines.append(f"functional workload, corner {corner}: {power_mw:.2f} mW less {pad_mw:.2f} mW of the pad cells = "
                 f"{power_mw - pad_mw:.2f} mW in the grid analysis, at {supply:.2f} V")

    # shift workload
    shift_watts = shift_power(Path(options.shift) / "shift_ir.log")
    shift_volts = analysed_volts(Path(options.shift) / "shift_ir.log", "VDD")
    shift = {}
    for rail in RAILS:
        rail_amps = shift_watts[rail] / shift_volts
        squares = shift_sources(options.shift, rail)
        amps, points, elsewhere = pad_currents(pads, rail, [(x, y) for x, y, _ in squares],
                                               Path(options.shift) / f"{rail}.current.csv", squares)
        shift[rail] = (amps, points, elsewhere, rail_amps)
    lines.append(f"shift workload: {shift_watts['VDD'] * 1e3:.1f} mW in the project's grid analysis, at {shift_volts:.2f} V")

    lines.append("")
    lines.append(f"{'pad':<14} {'feeds':>5} {'func mA':>8} {'shift mA':>9}")
    for rail in RAILS:
        for pad in functional[rail][0]:
            lines.append(f"{pad:<14} {functional[rail][1][pad]:>5} {functional[rail][0][pad] * 1e3:>8.2f} "
                         f"{shift[rail][0].get(pad, float('nan')) * 1e3:>9.2f}")
        for label, (amps, _, elsewhere, rail_amps) in (("functional", functional[rail]), ("shift", shift[rail])):
            line, ok = check_sum(f"{rail} {label}", amps, rail_amps)
            passed &= ok
            lines.append(line)
            worst = max(amps, key=amps.get)
            lines.append(f"  worst pad {worst} {amps[worst] * 1e3:.2f} mA, {100 * amps[worst] / sum(amps.values()):.0f}% of the rail")
            if elsewhere > 0:
                lines.append(f"  {elsewhere * 1e3:.2f} mA more passes between {rail} and cells' pins on the top layers, "
                             f"away from the core supply pads")
        lines.append("")

    # output bus on the east side
    ports = len(OUTPUT_PORTS)
    for pad in OUTPUT_SIDE_PADS:
        if pad not in pads:
            fail(f"no {pad} in the database")
    lines.append(f"output bus, estimate: {ports} x {OUTPUT_CELL} into {BOARD_LOAD_PF:g} pF each, served by "
                 f"{' and '.join(OUTPUT_SIDE_PADS)}")
    lines.append("peak = n (C 0.8 V / t + E / (V t)) on one edge, t the 10-90% transition at the load and E the cell's "
                 "iovdd energy per edge")
    lines.append(f"{'corner':<6} {'IOVDD V':>7} {'rise ns':>8} {'fall ns':>8} {'Erise pJ':>9} {'Efall pJ':>9} "
                 f"{'IOVDD pk mA':>11} {'IOVSS pk mA':>11} {'average mA':>10}")
    liberty = os.path.expandvars(options.liberty)
    for name, library, io_volts in CORNERS:
        tables, swing = liberty_tables(Path(liberty) / f"sg13g2_io_{library}.lib", OUTPUT_CELL)
        rise_ns = at_load(tables[("rise_transition", "")], BOARD_LOAD_PF)
        fall_ns = at_load(tables[("fall_transition", "")], BOARD_LOAD_PF)
        rise_pj = at_load(tables[("rise_power", "iovdd")], BOARD_LOAD_PF)
        fall_pj = at_load(tables[("fall_power", "iovdd")], BOARD_LOAD_PF)
        load_ma = BOARD_LOAD_PF * swing * io_volts / rise_ns
        peak_iovdd = ports * (load_ma + rise_pj / io_volts / rise_ns)
        peak_iovss = ports * (BOARD_LOAD_PF * swing * io_volts / fall_ns + fall_pj / io_volts / fall_ns)
        # out_clk rises every cycle, and data and frame change at most once a word
        rises_per_us = OUT_CLK_MHZ + (ports - 1) * OUT_CLK_MHZ / 2
        average = rises_per_us * 1e-3 * (BOARD_LOAD_PF * io_volts + (rise_pj + fall_pj) / io_volts)
        lines.append(f"{name:<6} {io_volts:>7.1f} {rise_ns:>8.3f} {fall_ns:>8.3f} {rise_pj:>9.2f} {fall_pj:>9.2f} "
                     f"{peak_iovdd:>11.0f} {peak_iovss:>11.0f} {average:>10.1f}")

    lines.append("SUPPLY CURRENT PASS" if passed else "SUPPLY CURRENT FAIL")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.out:
        Path(options.out).parent.mkdir(parents=True, exist_ok=True)
        Path(options.out).write_text(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
