#!/usr/bin/env python3
"""Copy of a gate netlist with one output register that never resets."""

import argparse
import sys

# No bytecode folder in the source tree
sys.dont_write_bytecode = True
from scan_shift import Netlist, escaped  # noqa: E402

PREFIX = "reset_x_fault:"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", default="ch1_dn_frame")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    (flop, pin), _ = netlist.trace_back(args.port)
    if flop not in netlist.cells or pin not in ("QN", "Q"):
        sys.exit(f"{PREFIX} {args.port} is not driven by a register ({flop}/{pin})")

    # The register takes its own output back through an inverter, so it
    # keeps the unknown value it starts with, as a register without reset
    # and without a load would.
    output = netlist.pins[flop][pin]
    hold_net = "reset_x_fault_hold"
    netlist.rewire(flop, "D", hold_net)
    inverter = f"INVx1_ASAP7_75t_L reset_x_fault_inverter (.A({escaped(output)}), .Y({hold_net}));\n"
    header_end = netlist.text.find(");") + 2
    end = netlist.text.rfind("endmodule")
    netlist.text = (netlist.text[:header_end] + f"\n wire {hold_net};" + netlist.text[header_end:end]
                    + " " + inverter + netlist.text[end:])
    with open(args.out, "w") as handle:
        handle.write(netlist.text)
    print(f"{PREFIX} {flop} ({netlist.cells[flop]}), which drives {args.port}, holds its start value")


if __name__ == "__main__":
    main()
