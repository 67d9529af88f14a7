#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

GENERATED = re.compile(r"^_\d+_$")
SUPPLY_PINS = {"VDD", "VSS", "VDDARRAY", "VDDARRAY!", "VDD!", "VSS!", "iovdd", "iovss", "vdd", "vss"}


def read_liberty(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    sequential = set()
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]!]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"^\s*(ff|latch|ff_bank|statetable)\s*\(", line):
                    sequential.add(cell)
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = direction_pattern.match(line)
                if match and pin is not None:
                    directions[cell].setdefault(pin, match.group(1))
                match = function_pattern.match(line)
                if match and pin is not None:
                    functions[cell].setdefault(pin, match.group(1))
    return directions, functions, sequential


def strip_comments(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdo][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, plain, constant, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif plain is not None:
            yield ("name", plain)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width)
    bits = bits.rjust(width, "0")[-width:]
    return ["const:" + bit for bit in bits]


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ranges = {}
        self.aliases = {}
        with open(path) as source:
            text = strip_comments(source.read())
        for statement in text.split(";"):
            self.parse(statement)

    def expand(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self, items, position):
        kind, value = items[position]
        if kind == "punct" and value == "{":
            bits = []
            position += 1
            while not (items[position] == ("punct", "}")):
                if items[position] == ("punct", ","):
                    position += 1
                    continue
                part, position = self.expression(items, position)
                bits.extend(part)
            return bits, position + 1
        if kind == "const":
            return constant_bits(value), position + 1
        if kind == "name":
            position += 1
            if position < len(items) and items[position] == ("punct", "["):
                index = items[position + 1][1]
                if items[position + 2] == ("punct", ":"):
                    high = int(index)
                    low = int(items[position + 3][1])
                    step = -1 if high >= low else 1
                    bits = [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                    return bits, position + 5
                return [f"{value}[{index}]"], position + 3
            return self.expand(value), position
        raise ValueError(f"unexpected token {value}")

    def parse(self, statement):
        items = list(tokens(statement))
        if not items:
            return
        head = items[0][1]
        if head in ("module", "endmodule"):
            return
        if head in ("input", "output", "inout", "wire"):
            position = 1
            declared = None
            if items[position] == ("punct", "["):
                declared = (int(items[position + 1][1]), int(items[position + 3][1]))
                position += 5
            if declared is not None:
                for kind, value in items[position:]:
                    if kind == "name":
                        self.ranges[value] = declared
            return
        if head == "assign":
            equal = items.index(("punct", "="))
            left, _ = self.expression(items, 1)
            right, _ = self.expression(items, equal + 1)
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        if items[0][0] != "name" or len(items) < 3:
            return
        cell = items[0][1]
        name = items[1][1]
        pins = {}
        position = 2
        while position < len(items):
            if items[position] == ("punct", ".") and items[position + 1][0] == "name":
                pin = items[position + 1][1]
                if items[position + 3] == ("punct", ")"):
                    position += 4
                    continue
                bits, position = self.expression(items, position + 3)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
                position += 1
            else:
                position += 1
        self.instances[name] = (cell, pins)


def base_cell(cell):
    return re.sub(r"_\d+$", "", cell)


def pin_direction(directions, cell, pin):
    table = directions.get(cell, {})
    if pin in table:
        return table[pin]
    bus = re.sub(r"\[\d+\]$", "", pin)
    return table.get(bus)


WIDTH = 4096
MASK = (1 << WIDTH) - 1
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def stable_random(text):
    return random.Random(hashlib.sha1(text.encode()).digest()).getrandbits(WIDTH)


def compile_function(expression):
    expression = expression.strip()
    if expression in ("0", "1"):
        constant = MASK if expression == "1" else 0
        return lambda values: constant
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"values['{match.group(1)}']", code)
    return eval(f"lambda values: ({code}) & MASK")


class Design:
    """One synthesized netlist, cut at its registers, macros, pads and named cells."""

    def __init__(self, netlist, library, label):
        self.netlist = netlist
        self.directions, functions, sequential = library
        self.label = label
        self.driver = {}
        self.anchors = set()
        self.registers = set()
        self.functions = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell in sequential:
                self.registers.add(name)
            if (not GENERATED.match(name) or cell in sequential or cell.startswith("RM_")
                    or "IOPad" in cell or cell not in functions):
                self.anchors.add(name)
            elif (cell, "") not in self.functions:
                for pin, expression in functions[cell].items():
                    self.functions[(cell, pin)] = compile_function(expression)
                self.functions[(cell, "")] = True
            for pin, net in pins.items():
                if pin_direction(self.directions, cell, pin) == "output":
                    self.driver[net] = (name, pin)
        self.key = {name: (None if GENERATED.match(name) else REGISTER_SUFFIX.sub("", name)) for name in self.anchors}
        self.memo = {}

    def anchor_key(self, name):
        return self.key[name] if self.key[name] is not None else f"{self.label}:{name}"

    def source(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            while net in self.netlist.aliases and net not in self.driver:
                net = self.netlist.aliases[net]
            driver = self.driver.get(net)
            if driver is None:
                return net
            name, pin = driver
            cell = self.netlist.instances[name][0]
            if name in self.anchors or base_cell(cell) != "sg13g2_buf":
                return net
            net = self.netlist.instances[name][1]["A"]
        return net

    def leaf(self, net):
        if net.startswith("const:"):
            return ("const", net[6:])
        driver = self.driver.get(net)
        if driver is None:
            return ("port", net)
        name, pin = driver
        if name in self.anchors:
            return ("anchor", name, pin)
        return None

    def inputs_of(self, name):
        cell, pins = self.netlist.instances[name]
        return [(pin, net) for pin, net in sorted(pins.items())
                if pin_direction(self.directions, cell, pin) == "input"]

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return MASK if leaf[1] == "1" else 0
        if leaf[0] == "port":
            return stable_random("port:" + leaf[1])
        return stable_random(self.anchor_key(leaf[1]) + "/" + leaf[2])

    def value(self, net):
        net = self.source(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            sources = {input_pin: self.source(input_net) for input_pin, input_net in self.inputs_of(name)}
            pending = [item for item in sources.values() if item not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            cell = self.netlist.instances[name][0]
            self.memo[current] = self.functions[(cell, pin)]({pin: self.memo[item] for pin, item in sources.items()})
            stack.pop()
        return self.memo[net]

    def signature(self, name):
        cell = self.netlist.instances[name][0]
        return (base_cell(cell),) + tuple((pin, self.value(net)) for pin, net in self.inputs_of(name)
                                          if pin not in SUPPLY_PINS)


def match_unnamed(frozen, patched):
    """Registers without a name in either netlist are matched by the values at their inputs."""
    while True:
        frozen_free = [name for name in frozen.anchors if frozen.key[name] is None]
        patched_free = [name for name in patched.anchors if patched.key[name] is None]
        taken = set(patched.key[name] for name in patched.anchors if patched.key[name] is not None)
        by_signature = defaultdict(list)
        for name in frozen_free:
            by_signature[frozen.signature(name)].append(name)
        matched = 0
        for name in patched_free:
            candidates = [item for item in by_signature.get(patched.signature(name), []) if item not in taken]
            if len(candidates) == 1:
                patched.key[name] = candidates[0]
                frozen.key[candidates[0]] = candidates[0]
                taken.add(candidates[0])
                matched += 1
        if matched == 0:
            for name in frozen_free:
                if frozen.key[name] is None:
                    frozen.key[name] = name
            return
        patched.memo.clear()
        frozen.memo.clear()


def write_blif(design, outputs, input_names):
    """The cones of the named outputs as one combinational model, inputs named by their key."""
    names = {}
    lines = []
    visited = set()

    def signal(net):
        net = design.source(net)
        if net in names:
            return names[net]
        leaf = design.leaf(net)
        if leaf is not None and leaf[0] == "const":
            names[net] = f"c{leaf[1]}"
        elif leaf is not None:
            label = "port:" + leaf[1] if leaf[0] == "port" else design.anchor_key(leaf[1]) + "/" + leaf[2]
            names[net] = input_names.setdefault(label, f"i{len(input_names)}")
        else:
            names[net] = f"n{len(names)}"
        return names[net]

    stack = [design.source(net) for _, net in outputs]
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if design.leaf(net) is not None:
            signal(net)
            continue
        name, pin = design.driver[net]
        cell = design.netlist.instances[name][0]
        inputs = [(input_pin, design.source(input_net)) for input_pin, input_net in design.inputs_of(name)]
        function = design.functions[(cell, pin)]
        rows = []
        for row in range(1 << len(inputs)):
            values = {input_pin: (MASK if (row >> index) & 1 else 0) for index, (input_pin, _) in enumerate(inputs)}
            if function(values) & 1:
                rows.append("".join(str((row >> index) & 1) for index in range(len(inputs))) + " 1")
        lines.append(".names " + " ".join(signal(item) for _, item in inputs) + " " + signal(net))
        lines.extend(rows)
        stack.extend(item for _, item in inputs)
    for label, net in outputs:
        lines.append(f".names {signal(net)} {label}")
        lines.append("1 1")
    return lines


def prove(frozen, patched, pairs, work):
    """The pairs (label, frozen net, patched net) that ABC does not prove equal."""
    input_names = {}
    frozen_lines = write_blif(frozen, [(f"o{index}", pair[1]) for index, pair in enumerate(pairs)], input_names)
    patched_lines = write_blif(patched, [(f"o{index}", pair[2]) for index, pair in enumerate(pairs)], input_names)
    header = [".inputs " + " ".join(sorted(input_names.values())), ".outputs " + " ".join(f"o{index}" for index in range(len(pairs))),
              ".names c0", ".names c1", "1"]
    for label, lines in (("frozen", frozen_lines), ("patched", patched_lines)):
        with open(f"{work}/{label}.blif", "w") as sink:
            sink.write("\n".join([f".model {label}"] + header + lines + [".end", ""]))
    command = f"read_blif {work}/frozen.blif; cec -T 3600 {work}/frozen.blif {work}/patched.blif"
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    text = result.stdout + result.stderr
    with open(f"{work}/cec.log", "w") as sink:
        sink.write(text)
    if "Networks are equivalent" in text:
        return []
    match = re.search(r"Verification failed for at least \d+ outputs?:([^\n]*)", text)
    failed = [int(index) for index in re.findall(r"\bo(\d+)\b", match.group(1))] if match else []
    if not failed:
        sys.exit(f"equivalence check gave no result, see {work}/cec.log")
    return [pairs[index] for index in sorted(set(failed))]


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    global WIDTH, MASK
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen rtl")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched rtl")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patterns", type=int, default=WIDTH, help="random register states simulated")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="tcl patch for eco/layout/netlist_edit.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    WIDTH = arguments.patterns
    MASK = (1 << WIDTH) - 1

    library = read_liberty(arguments.liberty)
    frozen = Design(Netlist(arguments.frozen), library, "frozen")
    patched = Design(Netlist(arguments.patched), library, "patched")
    database = Netlist(arguments.database)
    match_unnamed(frozen, patched)

    # registers and kept cells by name, then every input pin by its value under random register states
    frozen_by_key = {frozen.anchor_key(name): name for name in frozen.anchors}
    patched_by_key = {patched.anchor_key(name): name for name in patched.anchors}
    new_anchors = sorted(patched_by_key[key] for key in set(patched_by_key) - set(frozen_by_key))
    removed = sorted(frozen_by_key[key] for key in set(frozen_by_key) - set(patched_by_key))
    changed = []
    same = []
    same_pins = {}
    for key in sorted(set(patched_by_key) & set(frozen_by_key)):
        name = patched_by_key[key]
        frozen_name = frozen_by_key[key]
        patched_cell, _ = patched.netlist.instances[name]
        frozen_cell, frozen_pins = frozen.netlist.instances[frozen_name]
        if base_cell(patched_cell) != base_cell(frozen_cell):
            sys.exit(f"{name} changes from {frozen_cell} to {patched_cell}, which the patch does not support")
        for pin, net in patched.inputs_of(name):
            if pin in SUPPLY_PINS:
                continue
            if pin in frozen_pins and patched.value(net) == frozen.value(frozen_pins[pin]):
                same.append((f"{key}/{pin}", frozen_pins[pin], net))
                same_pins[f"{key}/{pin}"] = (frozen_name, name, pin)
            else:
                changed.append((frozen_name, name, pin))

    # frozen gates that the database still holds, by value, as inputs of the copied cones
    reusable = {}
    for name, (cell, pins) in frozen.netlist.instances.items():
        if name in frozen.anchors or name not in database.instances:
            continue
        if base_cell(database.instances[name][0]) != base_cell(cell):
            continue
        for pin, net in pins.items():
            if pin_direction(frozen.directions, cell, pin) == "output" and frozen.source(net) == net:
                value = frozen.value(net)
                if value not in (0, MASK):
                    reusable.setdefault(value, (name, pin, net))

    rejected = set()
    while True:
        taken_instances = set(database.instances)
        taken_nets = set(database.aliases)
        for _, pins in database.instances.values():
            taken_nets.update(pins.values())

        def fresh(name, taken):
            stem = arguments.prefix + name.lstrip("_")
            candidate = stem
            suffix = 0
            while candidate in taken:
                suffix += 1
                candidate = f"{stem}_{suffix}"
            taken.add(candidate)
            return candidate

        gates = {}
        nets = {}
        connections = []
        reused = {}
        pending = []
        missing = []

        def reference(net):
            net = patched.source(net)
            leaf = patched.leaf(net)
            if leaf is not None:
                if leaf[0] == "const":
                    return ["const", leaf[1]]
                if leaf[0] == "port":
                    return ["port", database_name(net)]
                key = patched.anchor_key(leaf[1])
                if key in frozen_by_key and frozen_by_key[key] in database.instances:
                    return ["pin", database_name(frozen_by_key[key]), leaf[2]]
                if key in frozen_by_key:
                    sys.exit(f"{leaf[1]} feeds the change but the database does not hold it")
                if net not in nets:
                    nets[net] = net if net not in taken_nets else fresh(net, taken_nets)
                    taken_nets.add(nets[net])
                return ["net", database_name(nets[net])]
            value = patched.value(net)
            if value in reusable and reusable[value][0] not in rejected:
                name, pin, frozen_net = reusable[value]
                reused[net] = (name, frozen_net)
                return ["pin", database_name(name), pin]
            name, pin = patched.driver[net]
            if name not in gates:
                gates[name] = fresh(name, taken_instances)
                for input_pin, input_net in patched.inputs_of(name):
                    pending.append((gates[name], input_pin, input_net))
            if net not in nets:
                nets[net] = fresh("net" + net if GENERATED.match(net) else net, taken_nets)
                connections.append((gates[name], pin, ["net", database_name(nets[net])]))
            return ["net", database_name(nets[net])]

        for frozen_name, name, pin in changed:
            if frozen_name not in database.instances:
                missing.append(f"{frozen_name}/{pin}")
                continue
            pending.append((database_name(frozen_name), pin, patched.netlist.instances[name][1][pin]))
        registers = []
        for name in new_anchors:
            cell, pins = patched.netlist.instances[name]
            if name not in patched.registers:
                sys.exit(f"new instance {name} ({cell}) is not a register")
            registers.append((database_name(name), cell))
            for pin, net in sorted(pins.items()):
                direction = pin_direction(patched.directions, cell, pin)
                if direction == "output":
                    connections.append((database_name(name), pin, reference(net)))
                elif direction == "input" and pin not in SUPPLY_PINS:
                    pending.append((database_name(name), pin, net))
        while pending:
            instance, pin, net = pending.pop()
            connections.append((instance, pin, reference(net)))

        # every claim of the comparison is proved: unchanged pins and the reused gates
        claims = same + [(f"reuse:{name}", frozen_net, net) for net, (name, frozen_net) in reused.items()]
        failed = prove(frozen, patched, claims, arguments.work)
        if not failed:
            break

        # a gate or register input that matched by simulation alone and failed its proof is copied instead
        for label, _, _ in failed:
            if label.startswith("reuse:"):
                rejected.add(label[len("reuse:"):])
            elif label in same_pins:
                changed.append(same_pins.pop(label))
                same = [claim for claim in same if claim[0] != label]
            else:
                sys.exit(f"not proved equal: {label}")
        print(f"{len(failed)} inputs or reused gates failed their proof and are copied instead")

    with open(arguments.out, "w") as sink:
        for name in removed:
            if name in database.instances:
                sink.write(f"patch_remove {tcl_word(database_name(name))}\n")
        for name, cell in registers:
            sink.write(f"patch_register {tcl_word(name)} {cell}\n")
        for name, new_name in sorted(gates.items(), key=lambda item: item[1]):
            sink.write(f"patch_gate {tcl_word(database_name(new_name))} {patched.netlist.instances[name][0]}\n")
        for instance, pin, ref in connections:
            sink.write(f"patch_connect {tcl_word(instance)} {pin} {ref[0]} "
                       + " ".join(tcl_word(item) for item in ref[1:]) + "\n")

    with open(arguments.report, "w") as sink:
        sink.write(f"registers and kept cells: frozen {len(frozen.anchors)}, patched {len(patched.anchors)}\n")
        sink.write(f"new {len(new_anchors)}, removed {len(removed)}, kept with a changed input "
                   f"{len({name for name, _, _ in changed})} ({len(changed)} pins), "
                   f"{len(same)} input pins proved unchanged\n")
        sink.write(f"gates copied {len(gates)}, database gates reused as cone inputs {len(reused)}\n")
        for name in new_anchors:
            sink.write(f"  new      {name} {patched.netlist.instances[name][0]}\n")
        for name in removed:
            sink.write(f"  removed  {name}{'' if name in database.instances else ' (not in the database)'}\n")
        for frozen_name, _, pin in changed:
            sink.write(f"  changed  {frozen_name}/{pin}{' (not in the database)' if f'{frozen_name}/{pin}' in missing else ''}\n")
    with open(arguments.report) as source:
        sys.stdout.write("".join(source.readlines()[:3]))


if __name__ == "__main__":
    main()
