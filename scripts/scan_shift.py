#!/usr/bin/env python3
"""Scan shift check of a gate netlist against its chain list."""

import argparse
import json
import os
import random
import re
import sys

FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+|\{[^}]*\})?\s*\)")
PREFIX = "scan_shift:"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.span = {}
        self.unparsed = []
        body_start = self.text.find(");") + 2
        position = body_start
        for statement in self.text[body_start:].split(";"):
            start = position
            position += len(statement) + 1
            words = statement.split()
            if not words or words[0] in ("input", "output", "wire", "inout", "endmodule"):
                continue
            match = INSTANCE.match(statement)
            if not match:
                self.unparsed.append(" ".join(words)[:80])
                continue
            cell, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            pins = {pin: plain(net) for pin, net in PIN.findall(connections) if net}
            self.cells[name] = cell
            self.pins[name] = pins
            self.span[name] = (start, position)
            for pin in ("Y", "QN", "Q", "H", "L"):
                if pin in pins:
                    self.drivers[pins[pin]] = (name, pin)

    def flops(self):
        return {name for name, cell in self.cells.items() if FLOP.match(cell)}

    def trace_back(self, net):
        """Follow a net back through buffers and inverters to its source."""
        inversions = 0
        hops = 0
        while net in self.drivers:
            name, pin = self.drivers[net]
            cell = self.cells[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pins[name].get("A")
                hops += 1
                if net is None or hops > 1000:
                    return ("broken", name), inversions
                continue
            return (name, pin), inversions
        return ("net", net), inversions

    def rewire(self, instance, pin, net):
        start, end = self.span[instance]
        statement = self.text[start:end]
        pattern = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        if not pattern.search(statement):
            sys.exit(f"{PREFIX} {instance} has no pin {pin} to rewire")
        statement = pattern.sub(f".{pin}({net})", statement, count=1)
        self.text = self.text[:start] + statement + self.text[end:]
        shift = len(statement) - (end - start)
        self.span[instance] = (start, start + len(statement))
        for name, (begin, finish) in self.span.items():
            if begin >= end:
                self.span[name] = (begin + shift, finish + shift)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                sys.exit(f"{PREFIX} {path}:{number}: not 'chain position instance': {line}")
            chain, position = int(fields[0]), int(fields[1])
            name = re.sub(r"\\(.)", r"\1", fields[2])
            members = chains.setdefault(chain, [])
            if position != len(members):
                sys.exit(f"{PREFIX} {path}:{number}: position {position} out of order in chain {chain}")
            members.append(name)
    if not chains:
        sys.exit(f"{PREFIX} {path} lists no chain")
    return chains


def escaped(name):
    return name if re.fullmatch(r"\w+", name) else f"\\{name} "


def structure(netlist, chains):
    """Compare the chain list with the netlist, link by link.

    Returns the findings and the inversion count of each chain's links
    (buffers and inverters between flops), which the parity needs.
    """
    findings = [f"netlist statement not understood: {text}" for text in netlist.unparsed[:10]]
    flops = netlist.flops()
    seen = {}
    for chain, members in chains.items():
        for name in members:
            if name in seen:
                findings.append(f"{name} is on chains {seen[name]} and {chain}")
            seen[name] = chain
            if name not in netlist.cells:
                findings.append(f"chain {chain}: {name} is not in the netlist")
            elif not SCAN_FLOP.match(netlist.cells[name]):
                findings.append(f"chain {chain}: {name} is a {netlist.cells[name]}, not a scan flop")
    off_chain = sorted(flops - set(seen))
    for name in off_chain[:10]:
        findings.append(f"{name} ({netlist.cells[name]}) is on no chain")
    if len(off_chain) > 10:
        findings.append(f"{len(off_chain) - 10} more flops are on no chain")

    inversions = {}
    for chain, members in chains.items():
        count = 0
        previous = ("net", f"scan_in[{chain}]")
        for position, name in enumerate(members + [None]):
            if name is None:
                net = f"scan_out[{chain}]"
                source, inverted = netlist.trace_back(net)
                if net not in netlist.drivers:
                    findings.append(f"chain {chain}: nothing drives scan_out[{chain}]")
                    break
                where = "scan_out"
            else:
                net = netlist.pins.get(name, {}).get("SI")
                if net is None:
                    findings.append(f"chain {chain} position {position}: {name} has no SI connection")
                    break
                source, inverted = netlist.trace_back(net)
                where = f"position {position}"
            count += inverted
            if source != previous:
                findings.append(f"chain {chain} {where}: fed by {source[0]}/{source[1]}, "
                                f"the list has {previous[0]}/{previous[1]}")
            if name is not None:
                previous = (name, "QN")
        inversions[chain] = count
    return findings, inversions, len(flops)


def prepare(args):
    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains)
    expected_chains = list(range(args.chain_count))
    if sorted(chains) != expected_chains:
        sys.exit(f"{PREFIX} {args.chains} lists chains {sorted(chains)}, not 0 to {args.chain_count - 1}")
    os.makedirs(args.out, exist_ok=True)

    # Fault copies
    # cut: the middle flop of the chain takes a constant in place of the
    # previous flop. swap: two neighbours trade scan inputs, so the first of
    # them shifts into itself and the chain is one flop shorter.
    netlist_path = os.path.abspath(args.netlist)
    signature = None
    if args.fault:
        members = chains[args.fault_chain]
        middle = len(members) // 2
        for name in members[middle:middle + 2]:
            if "SI" not in netlist.pins.get(name, {}):
                sys.exit(f"{PREFIX} fault: {name} of chain {args.fault_chain} has no SI pin in the netlist")
        if args.fault == "cut":
            netlist.rewire(members[middle], "SI", "1'b0")
            signature = {"chain": args.fault_chain, "constant_tail": True}
            fault = f"cut: {members[middle]} (chain {args.fault_chain} position {middle}) takes 0 on SI"
        else:
            first, second = members[middle], members[middle + 1]
            first_net = netlist.pins[first]["SI"]
            second_net = netlist.pins[second]["SI"]
            netlist.rewire(second, "SI", escaped(first_net))
            netlist.rewire(first, "SI", escaped(second_net))
            signature = {"chain": args.fault_chain, "length": len(members) - 1}
            fault = f"swap: SI of {first} and {second} (chain {args.fault_chain} positions {middle}, {middle + 1})"
        netlist_path = os.path.join(os.path.abspath(args.out), "netlist_fault.v")
        with open(netlist_path, "w") as handle:
            handle.write(netlist.text)
        print(f"{PREFIX} fault {fault}")

    findings, inversions, flop_count = structure(Netlist(netlist_path) if args.fault else netlist, chains)

    # Pattern
    # Random bits per chain, long enough to pass the longest chain with a
    # margin, so that a chain one flop off its listed length shows.
    lengths = {chain: len(members) for chain, members in chains.items()}
    cycles = max(lengths.values()) + args.margin
    generator = random.Random(args.seed)
    words = [generator.getrandbits(args.chain_count) for _ in range(cycles + 1)]
    with open(os.path.join(args.out, "patterns.mem"), "w") as handle:
        for word in words:
            handle.write(format(word, f"0{args.chain_count}b") + "\n")

    # Each SDFH inverts, and so does each inverter on a link
    expect = {
        "netlist": netlist_path,
        "cycles": cycles,
        "flops": flop_count,
        "chains": {str(chain): {"length": lengths[chain],
                                "parity": (lengths[chain] + inversions[chain]) % 2}
                   for chain in chains},
        "findings": findings,
        "fault": signature,
    }
    with open(os.path.join(args.out, "expect.json"), "w") as handle:
        json.dump(expect, handle, indent=1)
    with open(os.path.join(args.out, "netlist.f"), "w") as handle:
        handle.write(netlist_path + "\n")
    with open(os.path.join(args.out, "plusargs.f"), "w") as handle:
        handle.write(f"+cycles={cycles}\n+patterns={os.path.abspath(os.path.join(args.out, 'patterns.mem'))}\n")
    print(f"{PREFIX} {flop_count} flops, {len(chains)} chains of {min(lengths.values())} to "
          f"{max(lengths.values())}, {cycles} cycles, {len(findings)} structural findings")


def bit_of(word, chain, width):
    return word[width - 1 - chain]


def follows(stream, sent, delay, flip):
    """Cycles in which the chain output differs from the input delay cycles earlier."""
    wrong = []
    for cycle in range(delay - 1, len(stream)):
        if stream[cycle] != str(int(sent[cycle - delay + 1]) ^ flip):
            wrong.append(cycle)
    return wrong


def measure(stream, sent):
    """The delay and polarity that a stream does follow, if any."""
    for delay in range(1, len(stream) - 16):
        for flip in (0, 1):
            if not follows(stream, sent, delay, flip):
                return delay, flip
    return None


def check(args):
    with open(os.path.join(args.out, "expect.json")) as handle:
        expect = json.load(handle)
    with open(os.path.join(args.out, "patterns.mem")) as handle:
        words = [line.strip() for line in handle if line.strip()]
    width = len(words[0])
    cycles = expect["cycles"]

    outputs = {}
    finished = False
    with open(args.log, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^shift (\d+) ([01xzXZ]+)\s*$", line)
            if match:
                outputs[int(match.group(1))] = match.group(2).lower()
            elif re.match(rf"^shift done {cycles}\s*$", line):
                finished = True
    failures = []
    if args.sim_status != 0:
        failures.append(f"the simulator exited with {args.sim_status}")
    if not finished or len(outputs) != cycles:
        failures.append(f"simulation log {args.log} has {len(outputs)} of {cycles} cycles"
                        f"{'' if finished else ' and no end line'}")

    # Chains
    # A chain passes when every output bit from the listed length on is the
    # input of that many cycles before, with the expected polarity.
    rows = {}
    for chain_text, want in expect["chains"].items():
        chain = int(chain_text)
        length, parity = want["length"], want["parity"]
        stream = [bit_of(outputs[cycle], chain, width) if cycle in outputs else "x" for cycle in range(cycles)]
        sent = [bit_of(word, chain, width) for word in words]
        wrong = follows(stream, sent, length, parity)
        row = {"length": length, "polarity": "inverted" if parity else "true",
               "bits": cycles - length + 1, "wrong": len(wrong), "follows": "-",
               "constant_tail": len(set(stream[-args.tail:])) == 1, "result": "ok"}
        if wrong:
            row["result"] = "FAIL"
            seen = measure(stream, sent)
            if seen:
                row["follows"] = f"{seen[0]}{' inverted' if seen[1] else ''}"
                row["measured"] = seen
            failures.append(f"chain {chain}: {len(wrong)} of {row['bits']} bits wrong, first in cycle {wrong[0]}, "
                            f"listed length {length}, "
                            + (f"stream follows a length of {seen[0]}" if seen else "stream follows no length"))
        rows[chain] = row

    failures += expect["findings"]
    lengths = [row["length"] for row in rows.values()]
    summary = f"{len(rows)} chains of {min(lengths)} to {max(lengths)}, {expect['flops']} flops, {cycles} shift cycles"
    with open(args.report, "w") as handle:
        handle.write(f"netlist {expect['netlist']}\n")
        handle.write(f"{'chain':>5} {'length':>6} {'polarity':>8} {'bits':>5} {'wrong':>5} {'follows':>14} result\n")
        for chain, row in sorted(rows.items()):
            handle.write(f"{chain:>5} {row['length']:>6} {row['polarity']:>8} {row['bits']:>5} "
                         f"{row['wrong']:>5} {row['follows']:>14} {row['result']}\n")
        for failure in failures:
            handle.write(f"{failure}\n")

    # Fault runs
    # The check must fail on the faulted chain in the way the fault predicts:
    # a swap leaves the chain exactly one flop short, a cut leaves its output
    # stuck.
    fault = expect.get("fault")
    if args.expect_fault:
        if not fault:
            print(f"{PREFIX} FAIL no fault was prepared in {args.out}")
            sys.exit(1)
        row = rows[fault["chain"]]
        if "length" in fault:
            caught = row["result"] == "FAIL" and row.get("measured", (None,))[0] == fault["length"]
            shown = f"chain {fault['chain']} follows a length of {row['follows']}, listed {row['length']}"
        else:
            caught = row["result"] == "FAIL" and row["constant_tail"]
            shown = f"chain {fault['chain']} {'is stuck' if row['constant_tail'] else 'is not stuck'} " \
                    f"with {row['wrong']} of {row['bits']} bits wrong"
        if caught:
            print(f"{PREFIX} fault caught, as it should be: {shown}")
            return
        print(f"{PREFIX} FAIL fault missed: {shown}")
        sys.exit(1)

    if failures:
        print(f"{PREFIX} FAIL {summary}, {len(failures)} findings, first: {failures[0]} (see {args.report})")
        sys.exit(1)
    print(f"{PREFIX} PASS {summary}, every chain passes its pattern (see {args.report})")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    first = sub.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--chain-count", type=int, default=16)
    first.add_argument("--margin", type=int, default=256)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--fault", choices=("cut", "swap"))
    first.add_argument("--fault-chain", type=int, default=5)
    second = sub.add_parser("check")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--report", required=True)
    second.add_argument("--sim-status", type=int, default=0)
    second.add_argument("--tail", type=int, default=200)
    second.add_argument("--expect-fault", action="store_true")
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
