#!/usr/bin/env python3
import argparse
import os
import re
import resource
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift_sim import SRAM_DIR, SRAMS, run
from xstate_sim import compile_bench, netlist_for

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
TIMED_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
                KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"]

MACROS = ["u_sample_hist_0", "u_sample_hist_1", "u_sample_hist_2", "u_sample_hist_3", "u_fit_state",
          "u_pos_hist_0", "u_pos_hist_1", "u_pos_hist_2", "u_pos_hist_3"]
BUSY = 1 << 14
DONE = 1 << 12
FAILED = 1 << 13

NO_ARCS = ["sg13g2_tiehi", "sg13g2_tielo"]

# messages of the kit's cell models that icarus gives on every timed compile
KNOWN_WARNINGS = [r"warning: Timing checks are not supported", r"sorry: ifnone with an edge-sensitive path is not supported"]


def icarus_copies(netlist, sdf, work):
    # icarus splits sdf paths at every dot, escaped or not, so escaped names become plain ones in copies of both files
    text = Path(netlist).read_text()
    escaped = set(re.findall(r"\\(\S+)\s", text))
    plain = {name: re.sub(r"\W", "_", name) for name in escaped}
    words = set(re.findall(r"(?<![\\\w$])[A-Za-z_]\w*", re.sub(r"\\\S+\s", " ", text)))
    if len(set(plain.values())) != len(plain) or set(plain.values()) & words:
        sys.exit("FAIL: escaped names of the netlist do not map to distinct plain names")
    plain_netlist = work / "netlist_plain.v"
    plain_netlist.write_text(re.sub(r"\\(\S+)(\s)", lambda match: plain[match.group(1)] + match.group(2), text))

    def rename(match):
        name = match.group(0).replace("\\", "")
        if name not in plain:
            sys.exit(f"FAIL: {name} of {sdf} is no escaped name of the netlist")
        return plain[name]

    # icarus takes the typical value of each triple and silently drops a delay that has none, so the late (max)
    # value is written there
    text = re.sub(r"(?:\w|\\.)*\\.(?:\w|\\.)*", rename, Path(sdf).read_text())
    text = re.sub(r"(?<=[( ])(-?[0-9.]+)::(-?[0-9.]+)(?=\))", r"\1:\2:\2", text)

    # the untimed SRAM models have no paths to annotate, and the bus pins of their entries stop icarus's reader for
    # the rest of the file
    cells = text.split("\n (CELL\n")
    kept = [cell for cell in cells[1:] if not re.match(r'\s*\(CELLTYPE "RM_IHPSG13_', cell)]
    if not kept[-1].endswith(")\n)\n"):
        kept[-1] += " )\n)\n"
    text = "\n (CELL\n".join([cells[0]] + kept)
    annotate = work / "annotate.sdf"
    annotate.write_text(text)
    return plain_netlist, annotate


def compile_timed(bench, netlist, work, sram_core=None):
    sram_core = Path(sram_core) if sram_core else SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    srams = [SRAM_DIR / f"{name}.v" for name in SRAMS]
    for needed in TIMED_MODELS + [netlist, bench, sram_core] + srams:
        if not Path(needed).exists():
            sys.exit(f"FAIL: {needed} is missing")

    # FUNCTIONAL leaves the SRAM models without their specify blocks, so the macros stay untimed
    image = work / "mbist_sim.vvp"
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-DFUNCTIONAL", "-DAT_SPEED", "-s", "mbist_sim",
               "-o", str(image), str(bench), str(netlist)] + [str(path) for path in TIMED_MODELS + [sram_core] + srams]
    seconds = run(command, work / "compile.log", timeout=900)
    lines = (work / "compile.log").read_text().splitlines()
    unknown = [line for line in lines if ("warning" in line.lower() or "sorry" in line.lower())
               and not any(re.search(known, line) for known in KNOWN_WARNINGS)]
    if unknown:
        sys.exit(f"FAIL: iverilog warned {len(unknown)} times, first: {unknown[0]}")
    return image, seconds


def run_apart(command, log, timeout):
    # vvp writes some messages unbuffered to stderr, and in a shared log they break the lines of the others
    started = time.time()
    with open(log, "w") as output, open(log.with_suffix(".err"), "w") as errors:
        try:
            result = subprocess.run(command, stdout=output, stderr=errors, timeout=timeout)
        except FileNotFoundError:
            sys.exit(f"FAIL: {command[0]} is not installed")
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL: {command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        sys.exit(f"FAIL: {command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


def annotation_failures(netlist, annotate, text):
    cells = dict((name, cell) for cell, name in
                 re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(", Path(netlist).read_text(), re.MULTILINE))
    lines = Path(annotate).read_text().splitlines()
    owner = []
    instance = ""
    for line in lines:
        if match := re.match(r"\s*\(INSTANCE\s*(\S*?)\)", line):
            instance = match.group(1)
        owner.append(instance)

    # an error inside a cell leaves that instance without delays, one in the top cell an interconnect
    errors = [(int(number), message) for number, message in re.findall(r"^SDF ERROR: \S+?:(\d+): (.*)$", text, re.MULTILINE)]
    listed = set(owner) - {""}
    broken = {owner[number - 1] for number, _ in errors if owner[number - 1]}
    stops = [number for number, message in errors if "Syntax error" in message]
    if stops:
        broken |= set(owner[min(stops) - 1:])
    timed = [name for name, cell in cells.items() if cell not in NO_ARCS and not cell.startswith("RM_IHPSG13_")]
    annotated = [name for name in timed if name in listed and name not in broken]
    failures = []
    if len(annotated) < 0.99 * len(timed):
        failures.append(f"only {len(annotated)} of {len(timed)} instances annotated")

    # the top ports reach the pads through inout pad pins, and bond pads and antenna diodes are not in the netlist.
    # Any other error, a syntax error above all, may have ended the annotation early
    refused = 0
    for number, message in errors:
        ends = re.match(r"\s*\(INTERCONNECT (\S+) (\S+)", lines[number - 1])
        if owner[number - 1] or not ends or "." in ends.group(1) and ends.group(2).split(".")[0] in cells:
            failures.append(f"line {number} of {annotate}: {message}")
        else:
            refused += 1
    print(f"annotated {len(annotated)} of {len(timed)} timed instances of the netlist "
          f"({len(cells) - len(timed)} tie cells and SRAM macros have no delays), "
          f"{refused} interconnect entries refused at pads, bond pads and antenna diodes")
    return failures


def timing_check_failures(text, work):
    # icarus 13 compiles the kit's $setuphold, $recrem and $width without running them, so a setup or hold miss shows
    # only as a wrong value captured under the delays; sign-off's timing covers the checks themselves
    failures = [f"{line.strip()}" for line in text.splitlines() if re.search(r"\$\w+.*violation|violation.*\$\w+", line, re.I)]
    skipped = [line for line in (work / "compile.log").read_text().splitlines() if "Timing checks are not supported" in line]
    if skipped:
        print(f"note: iverilog compiled {len(skipped)} timing checks of the cell models as no-ops, so none was run")
    return failures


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
    parser.add_argument("--sdf", help="run at speed with the kit's timed cell models and these delays")
    parser.add_argument("--period", type=float, default=7.142, help="clk period in ns of the at-speed run")
    parser.add_argument("--timeout", type=int, help="seconds the simulation may run (1800 without --sdf, 14400 with it)")
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = netlist_for(options, work)
    log = work / "run.log"
    if options.sdf:
        if not Path(options.sdf).exists():
            sys.exit(f"FAIL: {options.sdf} is missing")
        netlist, annotate = icarus_copies(netlist, options.sdf, work)
        image, compile_seconds = compile_timed(ROOT / "scripts" / "mbist_sim.sv", netlist, work, options.sram_core)
        compile_memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
        command = ["stdbuf", "-oL", "vvp", "-n", str(image), f"+sdf={annotate}", f"+half_period={options.period / 2:.4f}"]
        run_seconds = run_apart(command, log, options.timeout or 14400)
        run_memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
    else:
        image, compile_seconds = compile_bench("mbist_sim", ROOT / "scripts" / "mbist_sim.sv", netlist, work, options.sram_core)
        run_seconds = run(["vvp", "-n", str(image)], log, timeout=options.timeout or 1800)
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
    if options.sdf:
        failures += annotation_failures(netlist, annotate, text)
        failures += timing_check_failures(text, work)
        print(f"clk period {options.period} ns, " + (f"first out_clk rise {delay.group(1)} ns after clk"
              if (delay := re.search(r"^OUT_CLK_DELAY (\S+) ns", text, re.MULTILINE)) else "no out_clk rise seen"))
        print(f"peak memory {max(compile_memory, run_memory) / 1e6:.1f} GB")
    print(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print("MBIST FAIL")
        sys.exit(1)
    print("MBIST PASS")


if __name__ == "__main__":
    main()
