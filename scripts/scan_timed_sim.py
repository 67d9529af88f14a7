#!/usr/bin/env python3
import argparse
import os
import re
import resource
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import CHAINS, ROOT, THREADS, expected_lag, read_chains, run, shift_lag
from xstate_sim import netlist_for

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
               KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
SRAM_DIR = KIT / "sg13g2_sram" / "verilog"
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CLOCK_REPORT = ROOT / "build" / "clock_report"

# unmatched sdf entries tolerated before the annotation counts as incomplete
UNMATCHED_SHARE = 0.001


OUTPUT_PINS = {"GCLK", "L_HI", "L_LO", "Q", "Q_N", "X", "Y", "Z", "p2c"}


def legal_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def sdf_unescape(token):
    return re.sub(r"\\(.)", r"\1", token)


def sdf_split_pin(token):
    # instance and pin of an sdf pin path, split at the last unescaped divider
    divider = None
    index = 0
    while index < len(token):
        if token[index] == "\\":
            index += 2
            continue
        if token[index] == ".":
            divider = index
        index += 1
    if divider is None:
        return None, token
    return sdf_unescape(token[:divider]), token[divider + 1:]


def regroup_netlist(source, target, size=400):
    # icarus finds an sdf cell by a linear search of its scope, which for 170,000 cells in one flat module did not end
    # in half an hour, so the cells are split into modules of a few hundred, named g0, g1 and so on. Escaped names
    # hold dots that its sdf reader takes as dividers, so every cell also gets a plain identifier. Pads and srams
    # stay at the top
    text = Path(source).read_text()
    header_end = text.index(");\n") + 3
    body_start = re.search(r"^ \w+ (?:\\\S+|\w+) +\(", text, re.MULTILINE).start()
    cells = []
    for match in re.finditer(r"^ (\w+) (\\\S+|\w+) +\((.*?)\);$", text, re.MULTILINE | re.DOTALL):
        pins = re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", match.group(3))
        cells.append((match.group(1), match.group(2).lstrip("\\"), [(pin, net.strip() + (" " if net.strip().startswith("\\") else ""))
                                                                       for pin, net in pins]))
    top_cells = [cell for cell in cells if cell[0].startswith(("sg13g2_IOPad", "RM_IHPSG13_"))]
    grouped = [cell for cell in cells if not cell[0].startswith(("sg13g2_IOPad", "RM_IHPSG13_"))]
    groups = [grouped[index:index + size] for index in range(0, len(grouped), size)]

    # which groups drive and read each net, and whether the top reads it
    users = {}
    drivers = {}
    for number, group in enumerate(groups):
        for _, _, pins in group:
            for pin, net in pins:
                if not net or net.startswith(("1'b", "{")):
                    continue
                users.setdefault(net.strip(), set()).add(number)
                if pin in OUTPUT_PINS:
                    drivers[net.strip()] = number
    at_top = set()
    for _, _, pins in top_cells:
        for _, net in pins:
            at_top.update(part.strip() for part in net.strip().strip("{}").split(",") if part.strip())
    ports_of_top = set(re.findall(r"^ (?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);", text[:body_start], re.MULTILINE))

    names = {}
    instances = {}
    modules = []
    instantiations = []
    for number, group in enumerate(groups):
        ports = {}
        wires = {}
        lines = []
        for cell, name, pins in group:
            plain = legal_name(name)
            names[name] = f"g{number}.{plain}"
            instances[f"g{number}.{plain}"] = cell
            connections = []
            for pin, net in pins:
                if not net or net.startswith("1'b"):
                    connections.append(f".{pin}({net})")
                    continue
                bare = re.sub(r"\[\d+\]$", "", net.strip())
                shared = len(users[net.strip()]) > 1 or net.strip() in at_top or bare in ports_of_top
                table = ports if shared else wires
                if net not in table:
                    table[net] = f"{'p' if shared else 'w'}{len(table)}"
                connections.append(f".{pin}({table[net]})")
            lines.append(f" {cell} {plain} ({', '.join(connections)});")
        declarations = []
        for net, port in ports.items():
            direction = "output" if drivers.get(net.strip()) == number else "input"
            declarations.append(f" {direction} {port};")
        declarations += [f" wire {wire};" for wire in wires.values()]
        modules.append(f"module g{number}_cells ({', '.join(ports.values())});\n" + "\n".join(declarations + lines)
                       + "\nendmodule\n")
        instantiations.append(f" g{number}_cells g{number} ({', '.join(f'.{port}({net})' for net, port in ports.items())});")
    for cell, name, pins in top_cells:
        plain = legal_name(name)
        names[name] = plain
        instances[plain] = cell
        instantiations.append(f" {cell} {plain} ({', '.join(f'.{pin}({net})' for pin, net in pins)});")
    Path(target).write_text(text[:body_start] + "\n".join(instantiations) + "\nendmodule\n\n" + "\n".join(modules))
    return names, instances


def wire_delays(source, names, instances):
    # largest of rise and fall of every interconnect entry, by load instance and pin
    wires = {}
    counts = {"interconnects": 0, "no model": 0, "sram pins": 0}
    with open(source) as sdf:
        for line in sdf:
            stripped = line.strip()
            if stripped.startswith("(CELLTYPE ") and "ifr_chip" not in stripped:
                break
            if not stripped.startswith("(INTERCONNECT "):
                continue
            counts["interconnects"] += 1
            fields = stripped.split()
            owner, pin = sdf_split_pin(fields[2])
            plain = names.get(owner, owner)
            delay = max([float(value) for value in re.findall(r"::([-\d.]+)\)", stripped)] or [0.0])
            if plain not in instances:
                counts["no model"] += 1
            elif instances[plain].startswith("RM_IHPSG13_"):
                counts["sram pins"] += 1
            else:
                wires[(plain, pin)] = delay
    return wires, counts


def prepare_sdf(source, target, names, instances):
    # icarus 13 looks up every interconnect entry by a search that took half an hour for the first 60,000 of them, so
    # each wire delay is added to the arcs of its load pin instead. That is exact for every arc through a cell; the
    # wire into a flop's data pin has no arc and is added to the measured hop margins. The sram models are untimed,
    # and icarus runs no timing checks, so both are left out; the hold and setup limits are kept for the hops
    wires, counts = wire_delays(source, names, instances)
    counts.update({"cells": 0, "sram cells": 0, "missing cells": [], "folded": 0})
    limits = {}
    output = []
    block = []
    cell_type = None
    instance = None
    skip_cell = False
    in_check = False

    def shifted(match, delay):
        return "(" + "::".join(f"{float(value) + delay:.4f}" for value in match.group(1).split("::")) + ")"

    with open(source) as sdf:
        for line in sdf:
            stripped = line.strip()
            if stripped == "(CELL":
                block = [line]
                cell_type = None
                instance = None
                skip_cell = False
                continue
            if stripped.startswith("(CELLTYPE "):
                cell_type = stripped.split('"')[1]
            elif stripped.startswith("(INSTANCE"):
                raw = stripped[len("(INSTANCE"):-1].strip()
                instance = sdf_unescape(raw)
                if cell_type.startswith("RM_IHPSG13_") or not instance:
                    skip_cell = True
                    counts["sram cells"] += cell_type.startswith("RM_IHPSG13_")
                else:
                    plain = names.get(instance, instance)
                    instance = plain
                    counts["cells"] += 1
                    if plain not in instances:
                        counts["missing cells"].append(plain)
                    line = line.replace(raw, plain)
            elif stripped.startswith("(TIMINGCHECK"):
                in_check = True
                continue
            elif in_check:
                if stripped == ")":
                    in_check = False
                    continue
                check = re.match(r"\((SETUP|HOLD) \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) \(([-\d.]+)::([-\d.]+)\)\)", stripped)
                if check:
                    kind, pin, _, low, high = check.groups()
                    key = (instance, pin, kind)
                    limits[key] = max(limits.get(key, -1e9), float(low), float(high))
                continue
            elif "(IOPATH " in stripped:
                path = re.search(r"\(IOPATH (?:\((?:posedge|negedge) (\w+)\)|(\w+)) ", stripped)
                pin = path.group(1) or path.group(2)
                delay = wires.get((instance, pin), 0.0)
                if delay:
                    counts["folded"] += 1
                    head, tail = line.split("(IOPATH ", 1)
                    line = head + "(IOPATH " + re.sub(r"\(([-\d.]+::[-\d.]+)\)", lambda m: shifted(m, delay), tail)
            if block:
                block.append(line)
                if line.startswith(" )"):
                    if not skip_cell:
                        output.extend(block)
                    block = []
            elif not stripped.startswith("(INTERCONNECT "):
                output.append(line)
    Path(target).write_text("".join(output))
    return counts, limits, wires


def hops(chain_path, names):
    # first flop of each group on chain 0, and every lockup latch with the flop that takes its output
    firsts = {}
    receivers = []
    chain = None
    previous_lockup = None
    for line in Path(chain_path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            chain = int(fields[1])
            continue
        name = fields[1].replace("\\", "")
        plain = names.get(name, name)
        if fields[0] == "lockup":
            receivers.append((chain, plain, "D", "GATE_N"))
            previous_lockup = plain
            continue
        if chain == 0 and fields[0] in {"0", "1", "2", "3"} and fields[0] not in firsts:
            firsts[fields[0]] = plain
        if previous_lockup:
            receivers.append((chain, plain, "SCD", "CLK"))
            previous_lockup = None
    return firsts, receivers


def write_probes(path, firsts, receivers):
    lines = ["realtime arrival [0:3];", "realtime hop_data [0:%d];" % (len(receivers) - 1),
             "realtime hop_clock [0:%d];" % (len(receivers) - 1),
             "realtime hop_hold [0:%d];" % (len(receivers) - 1), "realtime hop_setup [0:%d];" % (len(receivers) - 1),
             "int hop_early [0:%d];" % (len(receivers) - 1), "logic watching = 1'b0;", "",
             "initial begin",
             "  for (int i = 0; i < %d; i++) begin" % len(receivers),
             "    hop_data[i] = -1.0e9;", "    hop_clock[i] = -1.0e9;", "    hop_hold[i] = 1.0e9;",
             "    hop_setup[i] = 1.0e9;", "    hop_early[i] = 0;", "  end", "  for (int g = 0; g < 4; g++) arrival[g] = -1.0;", "end", ""]
    for group in "0123":
        lines.append(f"always @(posedge dut.{firsts[group]}.CLK) if (measuring) arrival[{group}] = $realtime - clk_rise;")
    lines.append("")
    for index, (_, instance, data, clock) in enumerate(receivers):
        lines.append(f"always @(dut.{instance}.{data}) if (watching) begin")
        lines.append(f"  hop_data[{index}] = $realtime;")
        lines.append(f"  if (hop_clock[{index}] < clk_rise) hop_early[{index}]++;")
        lines.append(f"  else if ($realtime - hop_clock[{index}] < hop_hold[{index}]) hop_hold[{index}] = $realtime - hop_clock[{index}];")
        lines.append("end")
        lines.append(f"always @(posedge dut.{instance}.{clock}) if (watching) begin")
        lines.append(f"  hop_clock[{index}] = $realtime;")
        lines.append(f"  if ($realtime - hop_data[{index}] < hop_setup[{index}]) hop_setup[{index}] = $realtime - hop_data[{index}];")
        lines.append("end")
    lines += ["", "always @(posedge clk) if (rst_n && !watching) begin", "  repeat (4) @(posedge clk);",
              "  watching = 1'b1;", "end", "", "task automatic report_probes;"]
    for group in "0123":
        lines.append(f'  $display("ARRIVAL {group} %0.4f", arrival[{group}]);')
    lines.append("  for (int i = 0; i < %d; i++) $display(\"HOP %%0d %%0.4f %%0.4f %%0d\", i, hop_hold[i], hop_setup[i], hop_early[i]);"
                 % len(receivers))
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(command, log, timeout):
    # the annotation is timed from the line that the bench prints once $sdf_annotate has returned
    started = time.time()
    annotated = None
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        sys.exit(f"FAIL: {command[0]} is not installed")
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    with open(log, "w") as output:
        for line in process.stdout:
            output.write(line)
            if annotated is None and line.startswith("ANNOTATED"):
                annotated = time.time() - started
    process.wait()
    timer.cancel()
    seconds = time.time() - started
    if seconds >= timeout:
        sys.exit(f"FAIL: {command[0]} ran past {timeout} s, see {log}")
    if process.returncode != 0:
        sys.exit(f"FAIL: {command[0]} exited with {process.returncode}, see {log}")
    return annotated or 0.0, seconds - (annotated or 0.0)


def clock_offsets(report):
    offsets = {}
    if report.exists():
        for line in report.read_text().splitlines():
            match = re.match(r"^clock shift \S+ offset group (\d) to (\d) ([\d.]+) ns$", line)
            if match:
                offsets[int(match.group(1))] = float(match.group(3))
    return offsets


def main():
    parser = argparse.ArgumentParser(description="timed scan shift through every chain with the corner's sdf")
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--odb", default=str(ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "ifr" / "eco" / "6_final.odb"))
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from --odb")
    parser.add_argument("--spef-dir", default=str(ROOT / "build" / "signoff" / "ifr" / "parasitics"))
    parser.add_argument("--sdf", help="annotate this sdf instead of writing one from --odb and --spef-dir")
    parser.add_argument("--chains", default=str(ROOT / "build" / "flow" / "reports" / "ihp-sg13g2" / "ifr" / "base" / "scan_chains.txt"))
    parser.add_argument("--clock-report", default=str(CLOCK_REPORT), help="folder of the clock report logs")
    parser.add_argument("--cycles", type=int, help="shift cycles, by default two chain lengths and 200")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    parser.add_argument("--work", default=str(ROOT / "build" / "scan" / "timed"))
    options = parser.parse_args()

    corner = CORNERS[options.corner]
    work = Path(options.work).resolve() / corner
    work.mkdir(parents=True, exist_ok=True)
    for needed in CELL_MODELS + [Path(options.chains), SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + \
            [SRAM_DIR / f"{name}.v" for name in SRAMS]:
        if not needed.exists():
            sys.exit(f"FAIL: {needed} is missing")
    chains = read_chains(options.chains)

    # netlist and sdf of the corner
    started = time.time()
    netlist = netlist_for(options, work)
    if options.sdf:
        sdf = Path(options.sdf).resolve()
        if not sdf.exists():
            sys.exit(f"FAIL: {sdf} is missing")
    else:
        spef = Path(options.spef_dir).resolve() / f"{corner}.spef"
        if not spef.exists():
            sys.exit(f"FAIL: {spef} is missing")
        sdf = work / f"{corner}.sdf"
        os.environ.update(IFR_ODB=str(Path(options.odb).resolve()), IFR_CORNER=corner, IFR_SPEF=str(spef), IFR_SDF=str(sdf))
        run(["openroad", "-exit", "-no_init", "-threads", THREADS, str(ROOT / "scripts" / "write_sdf.tcl")],
            work / "write_sdf.log")
    names, instances = regroup_netlist(netlist, work / "netlist_grouped.v")
    counts, limits, wires = prepare_sdf(sdf, work / "annotate.sdf", names, instances)
    firsts, receivers = hops(options.chains, names)
    if sorted(firsts) != list("0123") or not receivers:
        sys.exit(f"FAIL: {options.chains} names no first flop of every group on chain 0, or no lockup latch")
    for _, instance, _, _ in receivers:
        if instance not in instances:
            sys.exit(f"FAIL: hop receiver {instance} is not in the netlist")
    write_probes(work / "probes.svh", firsts, receivers)
    prepare_seconds = time.time() - started

    # compile
    image = work / "scan_timed_sim.vvp"
    # the sdf gives each delay as min::max of the corner: the slow corner takes the late delays, the fast corner the
    # early ones for hold
    selection = "min" if options.corner == "fast" else "max"
    command = ["iverilog", "-g2012", "-gspecify", "-T", selection, "-DFUNCTIONAL", "-s", "scan_timed_sim",
               "-I", str(work), "-o", str(image), str(ROOT / "scripts" / "scan_timed_sim.sv"), str(work / "netlist_grouped.v")]
    command += [str(path) for path in CELL_MODELS]
    command += [str(SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")] + [str(SRAM_DIR / f"{name}.v") for name in SRAMS]
    compile_seconds = run(command, work / "compile.log", timeout=1800)
    compile_warnings = [line for line in (work / "compile.log").read_text().splitlines()
                        if "warning" in line.lower() and "Timing checks are not supported" not in line]
    if compile_warnings:
        sys.exit(f"FAIL: iverilog warned {len(compile_warnings)} times, first: {compile_warnings[0]}")

    # simulate
    longest = max(chain["flops"] for chain in chains.values())
    cycles = options.cycles or 2 * longest + 200
    log = work / "run.log"
    annotate_seconds, run_seconds = simulate(["vvp", "-n", str(image), f"+sdf={work / 'annotate.sdf'}", f"+cycles={cycles}"],
                                             log, options.timeout)
    text = log.read_text()
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

    failures = []

    # annotation
    sdf_lines = [line for line in text.splitlines() if line.startswith("SDF ")]
    errors = [line for line in sdf_lines if line.startswith("SDF ERROR")]
    warnings = [line for line in sdf_lines if line.startswith("SDF WARNING")]
    unparsed = [line for line in text.splitlines() if line and not re.match(
        r"^(SDF |SHIFT |ARRIVAL |HOP |ANNOTATED$|DONE$|VCD |.*\$finish called)", line)]
    entries = counts["cells"]
    print(f"sdf {sdf.name}: {counts['cells']} cell entries annotated, {counts['sram cells']} sram cells left untimed")
    print(f"{counts['interconnects']} interconnect entries: {len(wires)} added to {counts['folded']} arcs or hop "
          f"margins, {counts['sram pins']} on sram pins left out, {counts['no model']} on cells without a model "
          f"(bond pads, antenna diodes)")
    print(f"sdf cells missing from the netlist: {len(counts['missing cells'])}")
    print(f"icarus: {len(errors)} sdf errors, {len(warnings)} sdf warnings, {len(compile_warnings)} compile warnings")
    for line in (errors + warnings + compile_warnings)[:10]:
        print(f"  {line}")
    if counts["missing cells"]:
        failures.append(f"{len(counts['missing cells'])} sdf cells are not in the netlist, first {counts['missing cells'][0]}")
    if len(errors) + len(warnings) > UNMATCHED_SHARE * entries:
        failures.append(f"{len(errors) + len(warnings)} sdf entries of {entries} were not annotated")
    if "ANNOTATED" not in text:
        failures.append("the sdf was not annotated")
    if unparsed:
        failures.append(f"{len(unparsed)} unexpected lines in {log}, first: {unparsed[0]}")
    if "DONE" not in text:
        failures.append(f"the simulation ended early, see {log}")

    # lags
    bits_in = {k: [] for k in range(CHAINS)}
    bits_out = {k: [] for k in range(CHAINS)}
    unknown = 0
    for match in re.finditer(r"^SHIFT (\d+) ([0-9a-fxzXZ]+) ([0-9a-fxzXZ]+)$", text, re.MULTILINE):
        word_in = int(match.group(2), 16)
        known = re.fullmatch(r"[0-9a-f]+", match.group(3)) is not None
        word_out = int(match.group(3), 16) if known else None
        unknown += not known
        for k in range(CHAINS):
            bits_in[k].append(str((word_in >> k) & 1))
            bits_out[k].append("x" if word_out is None else str((word_out >> k) & 1))
    if len(bits_in[0]) != cycles:
        failures.append(f"the simulation printed {len(bits_in[0])} of {cycles} cycles")
    if unknown:
        failures.append(f"a scan output was unknown in {unknown} cycles")
    print(f"{'chain':>5} {'flops':>6} {'expected lag':>13} {'measured lag':>13}  result")
    for k in range(CHAINS):
        lag = shift_lag("".join(bits_in[k]), "".join(bits_out[k]))
        expected = expected_lag(chains[k])
        result = "pass" if lag == expected else "FAIL"
        if result == "FAIL":
            failures.append(f"chain {k} shifts with lag {lag}, not {expected}")
        print(f"{k:>5} {chains[k]['flops']:>6} {expected:>13} {str(lag):>13}  {result}")

    # group clock arrivals
    arrivals = {int(g): float(t) for g, t in re.findall(r"^ARRIVAL (\d) (\S+)$", text, re.MULTILINE)}
    offsets = clock_offsets(Path(options.clock_report) / f"shift.{corner}.log")
    print(f"{'group':>5} {'first flop of chain 0':<60} {'arrival ns':>10} {'step ns':>8} {'clock report step ns':>21}")
    for group in range(4):
        arrival = arrivals.get(group, -1.0)
        if arrival >= 0:
            arrival += wires.get((firsts[str(group)], "CLK"), 0.0)
            arrivals[group] = arrival
        step = f"{arrival - arrivals[group - 1]:.3f}" if group and arrivals.get(group - 1, -1.0) >= 0 else "-"
        reported = f"{offsets[group - 1]:.3f}" if group and group - 1 in offsets else "-"
        print(f"{group:>5} {firsts[str(group)]:<60} {arrival:>10.3f} {step:>8} {reported:>21}")
        if arrival < 0:
            failures.append(f"no clock edge reached the first flop of group {group} in the measured cycle")
    if all(arrivals.get(group, -1.0) >= 0 for group in range(4)):
        steps = [arrivals[group] - arrivals[group - 1] for group in range(1, 4)]
        if min(steps) <= 0:
            failures.append(f"groups switch on one edge (steps {', '.join(f'{s:.3f}' for s in steps)} ns)")
        else:
            print(f"groups switch on four edges, each {min(steps):.3f} ns or more after the one before")
    if not offsets:
        print(f"no clock report offsets in {options.clock_report}, arrivals not compared")

    # hop margins against the corner's limits from the sdf, since icarus runs no timing checks
    margins = {int(i): (float(h), float(s), int(e)) for i, h, s, e in re.findall(r"^HOP (\d+) (\S+) (\S+) (\d+)$", text, re.MULTILINE)}
    if len(margins) != len(receivers):
        failures.append(f"{len(margins)} of {len(receivers)} hop margins printed")
    worst = None
    violations = []
    for index, (chain, instance, data, clock) in enumerate(receivers):
        hold, setup, early = margins.get(index, (None, None, 0))
        if hold is None:
            continue
        if early:
            violations.append(f"chain {chain} {instance}: {data} moved before {clock} had taken the cycle's bit, "
                              f"in {early} cycles (hold)")
        skew = wires.get((instance, data), 0.0) - wires.get((instance, clock), 0.0)
        hold, setup = hold + skew, setup - skew
        hold_limit = limits.get((instance, data, "HOLD"), 0.0)
        setup_limit = limits.get((instance, data, "SETUP"), 0.0)
        if hold >= 1e8 or setup >= 1e8:
            if not early:
                violations.append(f"chain {chain} {instance}: {data} or {clock} never changed")
            continue
        slack = min(hold - hold_limit, setup - setup_limit)
        if worst is None or slack < worst[0]:
            worst = (slack, chain, instance, data, hold, hold_limit, setup, setup_limit)
        if hold < hold_limit:
            violations.append(f"chain {chain} {instance}: {data} moved {hold:.3f} ns after {clock}, hold needs {hold_limit:.3f}")
        if setup < setup_limit:
            violations.append(f"chain {chain} {instance}: {data} settled {setup:.3f} ns before {clock}, setup needs {setup_limit:.3f}")
    if worst:
        print(f"hops: {len(receivers)} receivers, worst chain {worst[1]} {worst[2]} {worst[3]}: hold {worst[4]:.3f} ns "
              f"(limit {worst[5]:.3f}), setup {worst[6]:.3f} ns (limit {worst[7]:.3f})")
    for violation in violations:
        print(f"  {violation}")
    if violations:
        failures.append(f"{len(violations)} timing violations at chain hops")

    print(f"prepare {prepare_seconds:.0f} s, compile {compile_seconds:.0f} s, annotation {annotate_seconds:.0f} s, "
          f"simulation {run_seconds:.0f} s of {cycles} "
          f"cycles, peak memory {peak:.0f} MiB")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"SCAN TIMED {options.corner.upper()} FAIL")
        sys.exit(1)
    print(f"SCAN TIMED {options.corner.upper()} PASS")


if __name__ == "__main__":
    main()
