#!/usr/bin/env python3
"""Traces the scan chains of a flat gate netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\b")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        start = text.find("module ")
        end = text.find("endmodule", start)
        if start < 0 or end < 0:
            sys.exit(f"error: {path} holds no module")
        if text.find("module ", end) >= 0:
            sys.exit(f"error: {path} holds more than one module")

        self.cells = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.alias = {}
        statements = text[start:end].split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement or DECLARATION.match(statement):
                continue
            found = ASSIGN.match(statement)
            if found:
                target, source = (name.strip() for name in found.groups())
                self.alias[target] = source
                continue
            found = INSTANCE.match(statement)
            if not found:
                sys.exit(f"error: cannot read the statement '{statement[:120]}'")
            master, name, body = found.groups()
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                else:
                    pins[pin] = net.strip()
            if PIN.sub("", body).strip(" ,\n\t"):
                sys.exit(f"error: cannot read the pins of {name}")
            self.cells[name] = (master, pins)

        if not self.cells:
            sys.exit(f"error: no cell instances found in {path}")

        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        for target, source in self.alias.items():
            self.loads[source].append((target, "assign"))

    @staticmethod
    def is_output(master, pin):
        if BUFFER.match(master) or INVERTER.match(master):
            return pin == "Y"
        if CLOCK_GATE.match(master):
            return pin == "GCLK"
        if FLOP.match(master):
            return pin in ("Q", "QN")
        return pin in ("Y", "Q", "QN", "CON", "SN", "H", "L") or pin.startswith("rdata_out")

    def follow(self, net):
        """Every SI pin and scan_out port that a net reaches through repeaters, with the inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append((net, inversions))
            for name, pin in self.loads.get(net, []):
                if pin == "assign":
                    pending.append((name, inversions))
                    continue
                master, pins = self.cells[name]
                if BUFFER.match(master) and pin == "A":
                    pending.append((pins.get("Y", ""), inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((pins.get("Y", ""), inversions + 1))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append((name, inversions))
        return found

    def clock_of(self, net):
        inversions = 0
        for _ in range(200):
            if net in ("core_clk", "ring_clk"):
                return ("~" if inversions % 2 else "") + net
            if net not in self.driver:
                source = self.alias.get(net)
                if source is None:
                    return "none"
                net = source
                continue
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            if BUFFER.match(master):
                net = pins.get("A", "")
            elif INVERTER.match(master):
                net = pins.get("A", "")
                inversions += 1
            elif CLOCK_GATE.match(master):
                net = pins.get("CLK", "")
            else:
                return f"logic ({name})"
        return "loop"


def trace(netlist, index):
    flops = []
    inversions = 0
    net = f"scan_in[{index}]"
    while True:
        reached = netlist.follow(net)
        if len(reached) != 1:
            names = ", ".join(name for name, _ in reached) or "nothing"
            raise ValueError(f"chain {index}: {net} reaches {names} after {len(flops)} flops")
        name, stage_inversions = reached[0]
        inversions += stage_inversions
        if name.startswith("scan_out["):
            if name != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends at {name}")
            return flops, inversions
        if name in flops:
            raise ValueError(f"chain {index} loops at {name}")
        flops.append(name)
        net = netlist.cells[name][1].get("QN") or netlist.cells[name][1].get("Q", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--ring-chain", type=int, default=15)
    parser.add_argument("--lengths", help="file of chain lengths and output polarity for the shift testbench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    problems = []
    chains = []
    for index in range(args.chains):
        try:
            flops, inversions = trace(netlist, index)
        except ValueError as error:
            problems.append(str(error))
            chains.append(None)
            continue
        clocks = sorted({netlist.clock_of(netlist.cells[name][1].get("CLK", "")) for name in flops})
        chains.append((flops, inversions, clocks))

    print(f"{'chain':>5}  {'length':>6}  {'clock':<10}  {'inverters':>9}  {'output':<8}  last flop")
    for index, chain in enumerate(chains):
        if chain is None:
            print(f"{index:>5}  {'broken':>6}")
            continue
        flops, inversions, clocks = chain
        polarity = "inverted" if (len(flops) + inversions) % 2 else "true"
        last = flops[-1] if flops else "-"
        print(f"{index:>5}  {len(flops):>6}  {','.join(clocks):<10}  {inversions:>9}  {polarity:<8}  {last}")

        expected = "ring_clk" if index == args.ring_chain else "core_clk"
        if clocks != [expected]:
            problems.append(f"chain {index} is clocked by {', '.join(clocks)}, not {expected}")
        if not flops:
            problems.append(f"chain {index} holds no flop")
        elif ".first_stage" in last:
            problems.append(f"chain {index} ends on the synchronizer stage {last}")

    chained = {name for chain in chains if chain for name in chain[0]}
    all_flops = {name for name, (master, _) in netlist.cells.items() if FLOP.match(master)}
    outside = sorted(all_flops - chained)
    print(f"flops {len(all_flops)}, on chains {len(chained)}, outside {len(outside)}")
    if outside:
        problems.append(f"{len(outside)} flops are on no chain, first {outside[0]}")

    core_lengths = [len(chain[0]) for index, chain in enumerate(chains) if chain and index != args.ring_chain]
    if core_lengths:
        print(f"core chains from {min(core_lengths)} to {max(core_lengths)} flops")

    if args.lengths and not problems:
        with open(args.lengths, "w") as output:
            for flops, inversions, _ in chains:
                polarity = (len(flops) + inversions) % 2
                output.write(f"{polarity << 16 | len(flops):05x}\n")

    for problem in problems:
        print(f"error: {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
