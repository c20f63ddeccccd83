#!/usr/bin/env python3
"""Cell models for gate-level simulation, made at run time from the kit's own."""

import argparse
import os
import re
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ("L", "SL")

# Register outputs switch this long after the clock edge, in ns
OUTPUT_DELAY = "0.02"


def kit_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("sim_cells: FLOW_HOME is not set")
    folder = os.path.join(flow_home, KIT_MODELS)
    missing = [name for name in KIT_FILES if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        sys.exit(f"sim_cells: kit models missing in {folder}: {' '.join(missing)}")
    return folder


def modules_in(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def drop_modules(text, names):
    def keep(match):
        return "" if match.group(1) in names else match.group(0)
    return re.sub(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", keep, text, flags=re.M | re.S)


def build(output, replaced):
    """Write one file of every kit cell in each flavour, less the replaced ones.

    The kit ships RVT models only, so each flavour is the same text under its
    own suffix. The UDPs sit behind include guards and are read once.
    Register outputs get a small delay. Without it, a zero-delay clock that
    reaches one flop a few delta cycles after another (through a clock gate
    or a buffer) lets the later flop take the new value of the earlier one.
    """
    folder = kit_folder()
    parts = []
    written = set()
    for name in KIT_FILES:
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        if "SEQ" in name:
            text = re.sub(r"\bbuf\s*\((QN?),\s*(int_fwire_IQN?)\)",
                          rf"buf #({OUTPUT_DELAY}) (\1, \2)", text)
        for flavour in FLAVOURS:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            renamed = drop_modules(renamed, replaced)
            written |= modules_in(renamed)
            parts.append(f"// {name}, flavour {flavour}\n{renamed}\n")
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("".join(parts))
    return written


def cells_used(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", text, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="fail on cells of this netlist that no model covers")
    parser.add_argument("--model", action="append", default=[], help="a project model that replaces the kit's")
    args = parser.parse_args()

    replaced = set()
    for path in args.model:
        with open(path) as handle:
            replaced |= modules_in(handle.read())
    written = build(args.out, replaced)

    if args.netlist:
        missing = sorted(cells_used(args.netlist) - written - replaced)
        if missing:
            sys.exit(f"sim_cells: no model for {len(missing)} cells: {' '.join(missing[:10])}")
    print(f"sim_cells: {len(written)} kit modules in {args.out}")


if __name__ == "__main__":
    main()
