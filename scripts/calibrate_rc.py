#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FITTED = LAYERS[1:]


def read_def(path):
    places = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS") or line.startswith("NETS"):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            fields = text.split()
            if len(fields) < 2 or fields[0] != "-":
                continue
            if section == "COMPONENTS":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                # standard cells only, since a macro's or a pad's origin lies far from its pins
                if match and fields[2].startswith("sg13g2_") and not fields[2].startswith("sg13g2_IOPad"):
                    places[fields[1]] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                nets[fields[1]] = text
    return places, nets


def net_figures(text, places):
    lengths = numpy.zeros(len(LAYERS) + 1)
    for route in re.split(r"\bNEW\b|\+ ROUTED", text)[1:]:
        fields = route.split()
        if not fields or fields[0] not in LAYERS:
            continue
        layer = LAYERS.index(fields[0])
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous:
                lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / 1000.0
            previous = (x, y)
        lengths[-1] += len(re.findall(r"\) Via\d", route))
    head = text.split("+ ROUTED")[0]
    points = []
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        if instance not in places:
            return lengths, None, 0
        points.append(places[instance])
    if len(points) < 2:
        return lengths, None, len(points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return lengths, (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0, len(points)


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    scale = 1.0
    state = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                scale = float(line.split()[1])
                if line.split()[2].upper() != "PF":
                    sys.exit(f"FAIL: unexpected capacitance unit in {path}: {line.strip()}")
            elif line.startswith("*NAME_MAP"):
                state = "map"
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                current = names.get(name, name)
                capacitance[current] = float(total) * scale
                resistance[current] = 0.0
                state = "net"
            elif state == "map" and line.startswith("*") and len(line.split()) == 2:
                key, value = line.split()
                names[key] = value
            elif state == "net" and line.startswith("*RES"):
                state = "res"
            elif state == "res":
                if line.startswith("*END"):
                    state = None
                else:
                    fields = line.split()
                    if len(fields) == 4:
                        resistance[current] += float(fields[3])
    return capacitance, resistance


def fit(def_path, spef_path):
    places, nets = read_def(def_path)
    capacitance, resistance = read_spef(spef_path)
    rows = []
    caps = []
    resistances = []
    short_nets = []
    for name, text in nets.items():
        key = name.replace("\\", "")
        if key not in capacitance:
            continue
        lengths, hpwl, pins = net_figures(text, places)
        if lengths[:-1].sum() < 20.0:
            continue
        rows.append(lengths)
        caps.append(capacitance[key] * 1000.0)
        resistances.append(resistance[key])
        # two and three pin nets, whose rectilinear steiner tree is their bounding box
        if hpwl and pins <= 3 and hpwl > 50.0:
            short_nets.append((hpwl, capacitance[key] * 1000.0, resistance[key], lengths[:-1].sum()))
    if len(rows) < 1000 or len(short_nets) < 100:
        sys.exit(f"FAIL: only {len(rows)} routed nets and {len(short_nets)} two or three pin nets matched between "
                 f"{def_path} and {spef_path}")
    matrix = numpy.array(rows)
    caps = numpy.array(caps)
    resistances = numpy.array(resistances)
    cap_fit, *_ = numpy.linalg.lstsq(matrix, caps, rcond=None)
    res_fit, *_ = numpy.linalg.lstsq(matrix, resistances, rcond=None)
    quality = {}
    for label, target, coefficients in (("cap", caps, cap_fit), ("res", resistances, res_fit)):
        residual = target - matrix @ coefficients
        quality[label] = 1 - (residual ** 2).sum() / ((target - target.mean()) ** 2).sum()
    hpwl = numpy.array([row[0] for row in short_nets])
    per_um_cap = sum(row[1] for row in short_nets) / hpwl.sum()
    per_um_res = sum(row[2] for row in short_nets) / hpwl.sum()
    return {
        "nets": len(rows),
        "short_nets": len(short_nets),
        "cap": dict(zip(LAYERS + ["via"], cap_fit)),
        "res": dict(zip(LAYERS + ["via"], res_fit)),
        "quality": quality,
        "wire_cap": per_um_cap,
        "wire_res": per_um_res,
        "detour": sum(row[3] for row in short_nets) / hpwl.sum(),
    }


def main():
    parser = argparse.ArgumentParser(description="fit the flow's wire parasitics to sign-off extraction")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spef", nargs=2, action="append", metavar=("CORNER", "SPEF"), required=True,
                        help="flow corner name and the sign-off SPEF of that corner")
    parser.add_argument("--run", required=True, help="name of the run that made the DEF and SPEF")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = [f"# generated by scripts/calibrate_rc.py from run {options.run}: per-layer capacitance and resistance",
             "# fitted to the sign-off extraction of its routed nets, and the placement estimate from its two and three",
             "# pin nets, whose routed parasitics are divided by their bounding box",
             "",
             "# the platform's values stand for Metal1 and the top metals, which carry no signal wires",
             "source $::env(PLATFORM_DIR)/setRC.tcl",
             "",
             "# each corner's values go to every scene of that corner, whatever its mode, and to none where the",
             "# session has no such corner (placement loads the slow one alone)",
             ""]
    for corner, spef in options.spef:
        result = fit(options.def_path, spef)
        if min(result["quality"].values()) < 0.9:
            sys.exit(f"FAIL: fit for {corner} explains too little, r2 {result['quality']}")
        print(f"{corner}: {result['nets']} routed nets, r2 cap {result['quality']['cap']:.3f} "
              f"res {result['quality']['res']:.3f}; {result['short_nets']} two and three pin nets")
        lines.append(f"# {corner}: {result['nets']} nets, r2 {result['quality']['cap']:.3f} for capacitance and "
                     f"{result['quality']['res']:.3f} for resistance")
        lines.append("foreach scene [get_scenes *] {")
        lines.append(f"  if {{ ![string match *{corner} $scene] }} {{")
        lines.append("    continue")
        lines.append("  }")
        for layer in FITTED:
            cap = result["cap"][layer]
            res = result["res"][layer]
            if cap <= 0 or res <= 0:
                sys.exit(f"FAIL: {corner} {layer} fitted to {cap:.4f} fF/um and {res:.4f} ohm/um")
            print(f"  {layer}: {cap:.4f} fF/um, {res:.4f} ohm/um")
            lines.append(f"  set_layer_rc -corner $scene -layer {layer} -capacitance {cap / 1000:.5e} "
                         f"-resistance {res / 1000:.5e}")
        # via capacitance has no place in set_layer_rc, so it stays in the fitted residual of the layers
        via = result["res"]["via"]
        print(f"  via: {via:.2f} ohm, {result['cap']['via']:.4f} fF")
        for name in ["Via1", "Via2", "Via3", "Via4"]:
            lines.append(f"  set_layer_rc -corner $scene -via {name} -resistance {via / 1000:.5e}")
        print(f"  placement estimate: {result['wire_cap']:.4f} fF/um, {result['wire_res']:.4f} ohm/um, "
              f"routed length {result['detour']:.2f} times the bounding box")
        lines.append(f"  set_wire_rc -corner $scene -signal -capacitance {result['wire_cap'] / 1000:.5e} "
                     f"-resistance {result['wire_res'] / 1000:.5e}")
        lines.append(f"  set_wire_rc -corner $scene -clock -capacitance {result['cap']['Metal4'] / 1000:.5e} "
                     f"-resistance {result['res']['Metal4'] / 1000:.5e}")
        lines.append("}")
        lines.append("")
    Path(options.out).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
