#!/usr/bin/env python3
"""Copy of a gate netlist for the equivalence check."""

import argparse
import re
import sys

# No bytecode folder in the source tree
sys.dont_write_bytecode = True
from scan_shift import BUFFER, Netlist, escaped  # noqa: E402

PREFIX = "equivalence_netlist:"


def port_names(text):
    header = text[:text.find(");")]
    return [name.strip() for name in header[header.find("(") + 1:].split(",")]


def remove_ports(text, ports):
    """Take output ports off the module, each left as a wire of its width."""
    names = port_names(text)
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{PREFIX} the module has no port {' '.join(missing)}")
    header_end = text.find(");") + 2
    opening = text.find("(")
    header = text[:opening + 1] + ",\n    ".join(name for name in names if name not in ports) + ");"

    body = text[header_end:]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                                       body, count=1)
        if count != 1:
            sys.exit(f"{PREFIX} {port} is not declared as an output")
    return header + body


def wrong_input(path, output, source):
    """The netlist with the buffer of one output port fed by an input port."""
    netlist = Netlist(path)
    if source not in port_names(netlist.text):
        sys.exit(f"{PREFIX} the module has no port {source}")
    buffer, pin = netlist.drivers.get(output, (None, None))
    if buffer is None or pin != "Y" or not BUFFER.match(netlist.cells[buffer]):
        sys.exit(f"{PREFIX} no buffer drives port {output}")
    original = netlist.pins[buffer].get("A")
    netlist.rewire(buffer, "A", escaped(source))
    print(f"{PREFIX} {buffer} ({netlist.cells[buffer]}), which drives {output}, takes {source} in place of {original}")
    return netlist.text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wrong-input", nargs=2, metavar=("OUTPUT", "INPUT"),
                        help="the buffer of port OUTPUT takes port INPUT, to show that the check fails")
    args = parser.parse_args()

    if args.wrong_input:
        text = wrong_input(args.netlist, *args.wrong_input)
    else:
        with open(args.netlist) as handle:
            text = handle.read()
    if args.remove_port:
        text = remove_ports(text, args.remove_port)

    with open(args.out, "w") as handle:
        handle.write(text)
    removed = f" without port {' '.join(args.remove_port)}" if args.remove_port else ""
    print(f"{PREFIX} {args.netlist} copied to {args.out}{removed}")


if __name__ == "__main__":
    main()
