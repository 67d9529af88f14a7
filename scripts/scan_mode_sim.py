#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
import scan_shift_sim as common

ROOT = common.ROOT
PLATFORM_RC = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "setRC.tcl"
SRAM_PREFIX = "RM_IHPSG13_1P_"


def delay_line_delay(odb, work):
    # slow-corner delay of every delay cell in the clocking block, with placement parasitics
    script = work / "delay.tcl"
    script.write_text(f"""read_db {odb}
read_liberty {common.STDCELL_LIB}
source {PLATFORM_RC}
estimate_parasitics -placement
create_clock -name clk -period 25 [get_ports clk]
set_input_transition 0.2 [get_ports clk]
foreach cell [get_cells -hierarchical u_core.u_clocking.*] {{
  if {{[string match sg13g2_dlygate* [get_property $cell ref_name]]}} {{
    set name [get_full_name $cell]
    puts "CELL $name [get_property $cell ref_name]"
    report_dcalc -from [get_pins $name/A] -to [get_pins $name/X] -max -digits 4
  }}
}}
""")
    common.run(["openroad", "-exit", "-no_init", "-threads", common.THREADS, str(script)], work / "delay.log")
    delays = {}
    cell = None
    for line in (work / "delay.log").read_text().splitlines():
        if line.startswith("CELL "):
            cell = line.split()[1]
            delays[cell] = [0.0, line.split()[2]]
        elif line.startswith("Delay = ") and cell:
            delays[cell][0] = max(delays[cell][0], float(line.split()[2]))
    if not delays or min(delay for delay, _ in delays.values()) <= 0:
        sys.exit(f"FAIL: no delay cell timed, see {work / 'delay.log'}")
    return delays


def unload(text, cycles):
    bits = {k: [] for k in range(common.CHAINS)}
    for match in re.finditer(r"^UNLOAD (\d+) ([0-9a-f]+)$", text, re.MULTILINE):
        word = int(match.group(2), 16)
        for k in range(common.CHAINS):
            bits[k].append((word >> k) & 1)
    if len(bits[0]) != cycles:
        return None
    return bits


def chain_flops(path):
    # flop names by chain, in shift order from the scan input
    flops = {}
    chain = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            chain = int(fields[1])
            flops[chain] = []
        elif fields and fields[0] != "lockup":
            flops[chain].append(fields[1].replace("\\", ""))
    return flops


def liberty_cells():
    # output pins of every cell, and whether it holds state
    cells = {}
    for path in [common.STDCELL_LIB, common.IO_LIB]:
        text = Path(path).read_text()
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.MULTILINE))
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            outputs = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output", body))
            state = re.search(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body, re.MULTILINE)
            cells[start.group(1)] = (outputs, state is not None)
    return cells


def sram_read_flops(netlist):
    # every flop whose data input cone reaches an sram A_DOUT pin without crossing another flop
    cells = liberty_cells()
    text = Path(netlist).read_text()
    instances = []
    for match in re.finditer(r"^ (\w+) (\\\S+|\w+) +\((.*?)\);$", text, re.MULTILINE | re.DOTALL):
        pins = {pin: re.findall(r"\\?([^\s,{}]+)", nets)
                for pin, nets in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", match.group(3))}
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    for target, source in re.findall(r"^\s*assign\s+\\?(\S+)\s*=\s*\\?(\S+)\s*;", text, re.MULTILINE):
        instances.append(("assign", f"assign {target}", {"A": [source], "X": [target]}))
    cells["assign"] = ({"X"}, False)

    sinks = {}
    srams = []
    outputs = {}
    for cell, name, pins in instances:
        if cell.startswith(SRAM_PREFIX):
            srams.append(name)
            outputs[name] = pins.get("A_DOUT", [])
            continue
        if cell not in cells:
            sys.exit(f"FAIL: {cell} ({name}) is in no Liberty, so the sram read cones cannot be traced")
        driven, state = cells[cell]
        outputs[name] = [net for pin in driven for net in pins.get(pin, [])]
        for pin, nets in pins.items():
            if pin not in driven:
                for net in nets:
                    sinks.setdefault(net, []).append((name, state))
    if srams and not all(outputs[name] for name in srams):
        sys.exit(f"FAIL: an sram of {netlist} has no A_DOUT connection")

    flops = set()
    seen = set()
    pending = [net for name in srams for net in outputs[name]]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, state in sinks.get(net, []):
            if state:
                flops.add(name)
            else:
                pending.extend(outputs[name])
    return flops, srams


def main():
    parser = argparse.ArgumentParser(description="capture between loads and unloads with scan_en moving in its window")
    parser.add_argument("--odb", default=str(ROOT / "build" / "scan" / "stitched.odb"))
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from --odb")
    parser.add_argument("--chains", default=str(ROOT / "build" / "scan" / "chains.txt"))
    parser.add_argument("--work", default=str(ROOT / "build" / "scan" / "mode"))
    parser.add_argument("--times", default="0.5,5.0,9.5", help="scan_en change times after the clk edge, in ns")
    parser.add_argument("--reference", type=float, default=5.0, help="scan_en change time of the reference run, in ns")
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for needed in [options.odb, options.chains, PLATFORM_RC]:
        if not Path(needed).exists():
            sys.exit(f"FAIL: {needed} is missing")
    chains = common.read_chains(options.chains)
    odb = Path(options.odb).resolve()

    if options.netlist:
        netlist = Path(options.netlist).resolve()
    else:
        netlist = work / "netlist.v"
        common.write_netlist(odb, netlist, work)

    # The srams stay enabled while shifting. Each is clocked by its own group's tap while some of its inputs come
    # from flops of other groups, and shift.sdc leaves those inputs untimed, so what an sram reads at the last
    # load edge is not defined. The flops that capture that read are left out of the comparison with the zero-delay
    # reference, as a tester's pattern masks them, but the runs with the delay line must agree on them too.
    read_flops, srams = sram_read_flops(netlist)
    names = chain_flops(options.chains)
    masked = {k: {len(names[k]) - 1 - index for index, name in enumerate(names[k]) if name in read_flops}
              for k in range(common.CHAINS)}
    masked_bits = sum(len(positions) for positions in masked.values())
    outside = len(read_flops - {name for k in names for name in names[k]})
    print(f"masked in the comparison with the zero-delay reference: {masked_bits} bits, from the "
          f"{len(read_flops)} flops that capture the read data (A_DOUT) of the {len(srams)} srams, by chain "
          + " ".join(f"{k}:{len(masked[k])}" for k in range(common.CHAINS))
          + (f" ({outside} of them in no chain)" if outside else ""))
    print("reason: the srams stay enabled while shifting, with inputs that shift mode leaves untimed, so their read at "
          "the last load edge follows the group stagger, which the zero-delay reference lacks")

    # every delay cell of the clocking block gets its own delay in a copy of the netlist
    delays = delay_line_delay(odb, work)
    text = netlist.read_text()
    for name, (delay, cell) in delays.items():
        instance = f" {cell} \\{name} "
        if instance not in text:
            sys.exit(f"FAIL: {name} is not in {netlist}")
        text = text.replace(instance, f" {cell} #(.DELAY({delay:.4f})) \\{name} ")
    delayed_netlist = work / "netlist_delayed.v"
    delayed_netlist.write_text(text)
    line = [delays[name][0] for name in sorted(delays, key=lambda name: [int(n) for n in re.findall(r"\d+", name)])
            if "u_delay_line" in name]
    taps = len(line) // 3
    print(f"delay cells at the slow corner: {min(delay for delay, _ in delays.values()):.3f} to "
          f"{max(delay for delay, _ in delays.values()):.3f} ns")
    print("taps at " + ", ".join(f"{sum(line[:taps * step]):.2f}" for step in (1, 2, 3)) + " ns")

    bench = ROOT / "scripts" / "scan_mode_sim.sv"
    cycles = max(chain["flops"] for chain in chains.values()) + 40

    # reference: no delay in the line, scan_en in the middle of its window
    reference_work = work / "zero_delay"
    reference_work.mkdir(exist_ok=True)
    reference_binary, reference_build = common.build("scan_mode_sim", bench, netlist, reference_work)
    arguments = [f"+cycles={cycles}", f"+fall_ns={options.reference}", f"+rise_ns={options.reference}"]
    text, _ = common.simulate(reference_binary, arguments, reference_work / "run.log")
    reference = unload(text, cycles)
    text, _ = common.simulate(reference_binary, arguments + ["+no_capture"], reference_work / "no_capture.log")
    shifted = unload(text, cycles)
    if reference is None or shifted is None:
        sys.exit(f"FAIL: a reference run printed no full unload, see {reference_work}")

    # a capture that changes nothing would let every comparison pass
    captured = {k: sum(a != b for a, b in zip(reference[k], shifted[k])) for k in range(common.CHAINS)}
    print("bits changed by the capture, by chain: " + " ".join(str(captured[k]) for k in range(common.CHAINS)))
    if min(captured.values()) == 0:
        sys.exit("FAIL: the capture changed no bit of some chain")

    delayed_work = work / "slow_delay"
    delayed_work.mkdir(exist_ok=True)
    delayed_binary, delayed_build = common.build("scan_mode_sim", bench, delayed_netlist, delayed_work)

    times = [float(value) for value in options.times.split(",")]
    runs = {}
    failures = 0
    total_seconds = 0.0
    print(f"{'fall ns':>8} {'rise ns':>8} {'bits':>6} {'mismatches':>11} {'masked':>7}  chains")
    for fall, rise in itertools.product(times, times):
        log = delayed_work / f"run_fall{fall}_rise{rise}.log"
        arguments = [f"+cycles={cycles}", f"+fall_ns={fall}", f"+rise_ns={rise}"]
        text, seconds = common.simulate(delayed_binary, arguments, log)
        total_seconds += seconds
        bits = unload(text, cycles)
        if bits is None:
            print(f"{fall:>8} {rise:>8} no full unload, see {log}")
            failures += 1
            continue
        runs[(fall, rise)] = bits
        wrong = {k: [cycle for cycle, (a, b) in enumerate(zip(bits[k], reference[k])) if a != b]
                 for k in range(common.CHAINS)}
        hidden = sum(cycle in masked[k] for k in range(common.CHAINS) for cycle in wrong[k])
        counts = {k: sum(cycle not in masked[k] for cycle in wrong[k]) for k in range(common.CHAINS)}
        mismatches = sum(counts.values())
        failures += mismatches > 0
        listed = " ".join(f"{k}:{count}" for k, count in counts.items() if count) or "-"
        print(f"{fall:>8} {rise:>8} {cycles * common.CHAINS:>6} {mismatches:>11} {hidden:>7}  {listed}")

    print(f"builds {reference_build:.0f} s and {delayed_build:.0f} s, {len(times) ** 2} runs {total_seconds:.0f} s")

    # flops behind the unmasked differences
    differing = set()
    for bits in runs.values():
        for k in range(common.CHAINS):
            length = len(names[k])
            differing.update(names[k][length - 1 - cycle] for cycle, (a, b) in enumerate(zip(bits[k], reference[k]))
                             if a != b and cycle not in masked[k] and 0 <= length - 1 - cycle < length)
    for name in sorted(differing)[:80]:
        print(f"  differs from the zero-delay reference: {name}")
    if len(differing) > 80:
        print(f"  and {len(differing) - 80} more")

    # every bit, masked ones included, must be the same wherever scan_en moves in its window
    moved = 0
    if runs:
        first = (options.reference, options.reference)
        first = first if first in runs else next(iter(runs))
        for key, bits in runs.items():
            differ = sum(a != b for k in range(common.CHAINS) for a, b in zip(bits[k], runs[first][k]))
            moved += differ > 0
            if differ:
                print(f"  fall {key[0]} ns, rise {key[1]} ns differs from fall {first[0]} ns, rise {first[1]} ns "
                      f"in {differ} bits")
        print(f"runs with the delay line that differ from the run at fall {first[0]} ns, rise {first[1]} ns, "
              f"on every bit: {moved} of {len(runs)}")

    if failures:
        print(f"SCAN MODE FAIL: {failures} of {len(times) ** 2} runs differ from the reference outside the "
              f"{masked_bits} masked bits")
    if moved:
        print(f"SCAN MODE FAIL: {moved} of {len(runs)} runs with the delay line differ among themselves")
    if failures or moved:
        sys.exit(1)
    print("SCAN MODE PASS")


if __name__ == "__main__":
    main()
