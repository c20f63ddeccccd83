#!/usr/bin/env python3
"""Per-layer wire R and C of a routed block from its DEF wires and its extracted SPEF."""

import argparse
import re
import sys

import numpy


def read_lef_layers(path):
    kinds = {}
    vias = {}
    layer = None
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None:
                kinds[layer] = words[1].rstrip(";").strip()
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via is not None and len(words) >= 2:
                vias[via].append(words[1])
            elif words[0] == "END" and len(words) == 2:
                if words[1] == layer:
                    layer = None
                elif words[1] == via:
                    via = None
    return kinds, vias


def tokens_of(lines):
    return " ".join(lines).replace("(", " ( ").replace(")", " ) ").split()


class RoutedNet:
    __slots__ = ("name", "use", "rule", "lengths", "vias")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.rule = None
        self.lengths = {}
        self.vias = {}


# Path elements of a routed net: ROUTED or NEW, a layer, then points, vias
# and patches. A via inside a path moves it to the via's other metal.
def read_wiring(net, words, start, dbu, metals_of, cut_of):
    layer = None
    point = None
    at = start
    count = len(words)
    while at < count:
        word = words[at]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[at + 1]
            point = None
            at += 2
        elif word in ("TAPER", "VIRTUAL"):
            at += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
        elif word == "RECT":
            at = words.index(")", at) + 1
        elif word == "(":
            close = words.index(")", at)
            x = words[at + 1]
            y = words[at + 2]
            if point is None:
                point = (int(x), int(y))
            else:
                here = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                net.lengths[layer] = net.lengths.get(layer, 0) + (abs(here[0] - point[0]) + abs(here[1] - point[1])) / dbu
                point = here
            at = close + 1
        elif word == "+":
            return at
        elif word == ";":
            return count
        else:
            if word not in cut_of:
                raise ValueError(f"net {net.name}: unknown via or keyword '{word}'")
            cut = cut_of[word]
            net.vias[cut] = net.vias.get(cut, 0) + 1
            others = [metal for metal in metals_of[word] if metal != layer]
            if len(others) == 1:
                layer = others[0]
            at += 1
    return at


def read_def(path, kinds, lef_vias):
    dbu = None
    cut_of = {}
    metals_of = {}
    for via, layers in lef_vias.items():
        cuts = [name for name in layers if kinds.get(name) == "CUT"]
        if cuts:
            cut_of[via] = cuts[0]
            metals_of[via] = [name for name in layers if kinds.get(name) == "ROUTING"]
    nets = {}
    section = None
    pending = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(stripped.split()[3])
                elif stripped.startswith("VIAS "):
                    section = "VIAS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                pending = []
                continue
            pending.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = tokens_of(pending)
            pending = []
            if words[0] != "-":
                continue
            if section == "VIAS":
                names = [word for word in words if word in kinds]
                cuts = [name for name in names if kinds[name] == "CUT"]
                if cuts:
                    cut_of[words[1]] = cuts[0]
                    metals_of[words[1]] = sorted({name for name in names if kinds[name] == "ROUTING"})
                continue
            net = RoutedNet(words[1].replace("\\", ""))
            at = 2
            while at < len(words):
                if words[at] != "+":
                    at += 1
                    continue
                keyword = words[at + 1]
                if keyword == "USE":
                    net.use = words[at + 2]
                    at += 3
                elif keyword == "NONDEFAULTRULE":
                    net.rule = words[at + 2]
                    at += 3
                elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    at = read_wiring(net, words, at + 1, dbu, metals_of, cut_of)
                else:
                    at += 2
            nets[net.name] = net
    if dbu is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    return nets


UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


# Total capacitance (fF) and summed resistance (ohm) of each extracted net
def read_spef(path):
    names = {}
    totals = {}
    cap_scale = None
    res_scale = None
    section = None
    net = None
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                words = line.split()
                cap_scale = float(words[1]) * UNITS[words[2].upper()] / 1e-15
            elif line.startswith("*R_UNIT"):
                words = line.split()
                res_scale = float(words[1]) * UNITS[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "MAP"
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                net = names.get(key, key).replace("\\", "")
                totals[net] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "RES"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "MAP":
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "RES":
                words = line.split()
                if len(words) == 4:
                    totals[net][1] += float(words[3]) * res_scale
    if cap_scale is None or res_scale is None:
        raise ValueError(f"{path}: no *C_UNIT or *R_UNIT")
    return totals


def read_flow_values(path):
    values = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 3 and not line.startswith("#"):
                values[words[0]] = (float(words[1]), float(words[2]))
    return values


def level(name):
    return int(re.sub(r"\D", "", name) or 0)


# Least squares over the nets
# R takes a term per via layer, since the extraction folds each via into the
# resistors beside it. C takes one too, for the via and pin metal.
def fit(nets, metals, cuts, extracted):
    lengths = numpy.array([[net.lengths.get(layer, 0.0) for layer in metals] for net in nets])
    vias = numpy.array([[float(net.vias.get(cut, 0)) for cut in cuts] for net in nets])
    columns = numpy.hstack([lengths, vias])
    results = []
    for column in (0, 1):
        values = numpy.array([extracted[net.name][column] for net in nets])
        solution = numpy.linalg.lstsq(columns, values, rcond=None)[0]
        spread = numpy.sum((values - values.mean()) ** 2)
        results.append((solution, 1 - numpy.sum((values - columns @ solution) ** 2) / spread))
    (c_fit, c_explained), (r_fit, r_explained) = results
    return r_fit, c_fit, r_explained, c_explained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--flow", required=True, help="layer, R (kohm/um) and C (fF/um) that the flow used")
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    kinds, lef_vias = read_lef_layers(options.lef)
    nets = read_def(options.def_file, kinds, lef_vias)
    extracted = read_spef(options.spef)
    flow = read_flow_values(options.flow)
    checked = options.layers.split()

    # Signal nets at default width
    # Clock nets are fitted apart and left unchecked: the trunk and the tree
    # have rules of their own, and the flow prices clock wires by one layer.
    chosen = []
    clock = []
    left_out = {"rule": 0, "unrouted": 0, "unextracted": 0}
    for net in nets.values():
        if net.use in ("POWER", "GROUND"):
            continue
        if sum(net.lengths.values()) == 0:
            left_out["unrouted"] += 1
        elif net.name not in extracted:
            left_out["unextracted"] += 1
        elif net.use == "CLOCK":
            clock.append(net)
        elif net.rule is not None:
            left_out["rule"] += 1
        else:
            chosen.append(net)
    if not chosen:
        raise SystemExit("rc_correlation: no routed signal nets matched the SPEF")

    metals = sorted({layer for net in chosen for layer in net.lengths}, key=level)
    cuts = sorted({cut for net in chosen for cut in net.vias}, key=level)
    missing = [layer for layer in checked if layer not in metals]
    if missing:
        raise SystemExit(f"rc_correlation: no routed wire on {' '.join(missing)}")
    r_fit, c_fit, r_explained, c_explained = fit(chosen, metals, cuts, extracted)

    rows = []
    failures = []
    for index, layer in enumerate(metals):
        if layer not in checked:
            continue
        if layer not in flow:
            raise SystemExit(f"rc_correlation: the flow sets no value for {layer}")
        flow_r = flow[layer][0] * 1000
        flow_c = flow[layer][1]
        r_ratio = r_fit[index] / flow_r
        c_ratio = c_fit[index] / flow_c
        bad = [name for name, ratio in (("R", r_ratio), ("C", c_ratio)) if abs(ratio - 1) > options.tolerance]
        failures += [f"{layer} {name} extracted/flow {ratio:.3f}" for name, ratio in (("R", r_ratio), ("C", c_ratio))
                     if name in bad]
        length = sum(net.lengths.get(layer, 0.0) for net in chosen)
        rows.append((layer, length, flow_r, r_fit[index], r_ratio, flow_c, c_fit[index], c_ratio,
                     "FAIL " + " ".join(bad) if bad else "ok"))

    # Whole block, free of how the fit shares C between layers
    flow_total = sum(flow[layer][1] * length for net in chosen for layer, length in net.lengths.items() if layer in flow)
    extracted_total = sum(extracted[net.name][0] for net in chosen)

    lines = [
        f"Wire R and C per um of {len(chosen)} routed signal nets, least squares over the nets",
        f"DEF {options.def_file}",
        f"SPEF {options.spef}",
        "Left out: " + ", ".join(f"{count} {kind}" for kind, count in left_out.items()) + f", {len(clock)} clock, fitted apart",
        f"Share of the spread explained: R {r_explained:.4f}, C {c_explained:.4f}",
        "",
        f"{'layer':<6} {'wire_um':>10} {'R_flow':>9} {'R_extr':>9} {'ratio':>7} {'C_flow':>9} {'C_extr':>9} {'ratio':>7}  verdict",
        f"{'':<6} {'':>10} {'ohm/um':>9} {'ohm/um':>9} {'':>7} {'fF/um':>9} {'fF/um':>9} {'':>7}",
    ]
    for row in rows:
        lines.append("{:<6} {:>10.0f} {:>9.2f} {:>9.2f} {:>7.3f} {:>9.4f} {:>9.4f} {:>7.3f}  {}".format(*row))
    lines.append("")
    lines.append("Via terms, ohm and fF per via: " + ", ".join(
        f"{cut} {r_fit[len(metals) + index]:.2f} {c_fit[len(metals) + index]:.4f}" for index, cut in enumerate(cuts)))
    others = [layer for layer in metals if layer not in checked]
    if others:
        lines.append("Other layers, unchecked, ohm/um and fF/um: " + ", ".join(
            f"{layer} {r_fit[metals.index(layer)]:.2f} {c_fit[metals.index(layer)]:.4f}" for layer in others))
    lines.append(f"Whole block: extracted C of these nets {extracted_total / 1000:.1f} pF, "
                 f"{extracted_total / flow_total:.3f} times the flow's layer values over their routed lengths")
    if clock:
        clock_metals = sorted({layer for net in clock for layer in net.lengths}, key=level)
        clock_cuts = sorted({cut for net in clock for cut in net.vias}, key=level)
        clock_r, clock_c, _, _ = fit(clock, clock_metals, clock_cuts, extracted)
        lines.append(f"Clock nets ({len(clock)}), unchecked, ohm/um and fF/um: " + ", ".join(
            f"{layer} {clock_r[index]:.2f} {clock_c[index]:.4f}" for index, layer in enumerate(clock_metals)))
    lines.append("")
    if failures:
        lines.append(f"FAIL rc_correlation: off by more than {100 * options.tolerance:g}%: " + "; ".join(failures))
    else:
        lines.append(f"rc_correlation: {' '.join(checked)} within {100 * options.tolerance:g}% of the flow's values")
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as report:
        report.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
