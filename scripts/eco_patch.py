#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Registers, macros and ports keep their names between the two netlists, so
every net of both can be given a value over random states of these, and nets
with equal values are taken as equal. Where end points (register data, clock
gate enables, macro inputs, output ports) differ, a routed net that many of
them read takes the value of a new register through one AND or OR gate, if
that mends end points and breaks none. An end point still wrong, or new, gets
the fan-in cone of the new netlist, cut at the nets that the routed netlist
holds. The patch is written as a list of edits for the layout's ECO stage.
The equivalence checks prove the result; the values here only choose it.
"""

import argparse
import fnmatch
import gzip
import hashlib
import heapq
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
IGNORED_PORTS = []
MASK = (1 << WIDTH) - 1


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            if name not in cells:
                cells[name] = parse_cell(text[start:position])
    return cells


def parse_cell(body):
    cell = {"pins": {}, "function": {}, "kind": "logic", "clocks": set(), "buses": {}}
    if "clock_gating_integrated_cell" in body:
        cell["kind"] = "gate"
    elif re.search(r"\bff\s*\(", body):
        cell["kind"] = "flop"
    elif re.search(r"\blatch\s*\(", body):
        cell["kind"] = "latch"
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            next_open = body.find("{", position)
            next_close = body.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        pin_body = body[start:position]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        cell["pins"][pin] = direction.group(1) if direction else "input"
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
        if function:
            cell["function"][pin] = function.group(1)
        if re.search(r"\bclock\s*:\s*true", pin_body):
            cell["clocks"].add(pin)
    for match in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", body):
        cell["kind"] = "macro"
        found = re.compile(r"direction\s*:\s*(\w+)").search(body, match.end())
        cell["buses"][match.group(1)] = found.group(1)
    if cell["kind"] == "logic" and any(d == "output" for d in cell["pins"].values()) \
            and not cell["function"]:
        cell["kind"] = "macro"
    return cell


def compile_function(expression, pins):
    """Liberty boolean expression to a Python function over integers."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*&+|^']|\d", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_unary():
        token = take()
        if token == "!":
            value = "(~" + parse_unary() + " & M)"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError("unbalanced " + expression)
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        else:
            if token not in pins:
                raise ValueError("unknown pin %s in %s" % (token, expression))
            value = "v[%r]" % token
        while peek() == "'":
            take()
            value = "(~" + value + " & M)"
        return value

    code = parse_or()
    if peek() is not None:
        raise ValueError("cannot read " + expression)
    return eval("lambda v, M: " + code)


# verilog

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs, outputs = [], []
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            bus = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in bus.group(5).split(","):
                name = net_name(name)
                if bus.group(2):
                    high, low = int(bus.group(3)), int(bus.group(4))
                    bits = ["%s[%d]" % (name, i) for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (inputs if keyword == "input" else outputs).extend(bits)
            continue
        if keyword in ("wire", "assign", "inout"):
            if keyword == "assign":
                raise SystemExit("eco_patch: assign statements are not read: " + statement[:80])
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit("eco_patch: cannot read statement: " + statement[:120])
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [net_name(b) for b in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                continue
            net = net_name(net)
            if net:
                pins[pin] = net
        instances[name] = (master, pins)
    return inputs, outputs, instances


def direction(cell, pin):
    if pin in cell["pins"]:
        return cell["pins"][pin]
    base = pin.split("[")[0]
    if base in cell["buses"]:
        return cell["buses"][base]
    return None


class Netlist:
    def __init__(self, path, cells, label):
        self.label = label
        self.inputs, self.outputs, self.instances = read_netlist(path, cells)
        self.driver = {}
        self.sinks = defaultdict(list)
        self.unknown = set()
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                if pins:
                    self.unknown.add(master)
                continue
            for pin, net in pins.items():
                pin_direction = direction(cell, pin)
                if pin_direction is None:
                    raise SystemExit("eco_patch: %s has no pin %s" % (master, pin))
                if pin_direction == "output":
                    if net in self.driver:
                        raise SystemExit("eco_patch: %s net %s has two drivers" % (label, net))
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        if self.unknown:
            raise SystemExit("eco_patch: no library cell for %s" % sorted(self.unknown))


def seeded(key):
    digest = hashlib.sha256(key.encode()).digest()
    return random.Random(digest).getrandbits(WIDTH)


def simulate(netlist, cells, constants, compiled):
    """Values of every net, and the nets driven by logic in dependence order."""
    values = {"1'b0": 0, "1'b1": MASK}
    order = []
    for name in netlist.inputs:
        values[name] = constants.get(name, seeded("port:" + name))

    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell["kind"] == "logic":
            continue
        for pin, net in pins.items():
            if direction(cell, pin) == "output":
                values[net] = seeded("state:%s/%s" % (name, pin)) if cell["kind"] != "gate" \
                    else seeded("clock:" + name)

    # combinational nets in dependence order, without recursion
    for net in list(netlist.driver):
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                raise SystemExit("eco_patch: %s net %s has no driver" % (netlist.label, current))
            master, pins = netlist.instances[driver[0]]
            missing = [n for p, n in pins.items()
                       if cells[master]["pins"][p] != "output" and n not in values]
            if missing:
                stack.extend(missing)
                if len(stack) > 10 * len(netlist.driver):
                    raise SystemExit("eco_patch: loop at " + current)
                continue
            inputs = {p: values[n] for p, n in pins.items() if cells[master]["pins"][p] != "output"}
            for output, output_net in pins.items():
                if cells[master]["pins"][output] == "output":
                    values[output_net] = evaluate(cells, compiled, master, output, inputs)
                    order.append(output_net)
            stack.pop()
    return values, order


def evaluate(cells, compiled, master, output, inputs):
    key = (master, output)
    if key not in compiled:
        compiled[key] = compile_function(cells[master]["function"][output], cells[master]["pins"])
    return compiled[key](inputs, MASK)


def end_points(netlist, cells, skip_pins):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell["kind"] == "logic":
            continue
        for pin, net in pins.items():
            if direction(cell, pin) == "output" or pin in cell["clocks"] or pin in skip_pins.get(cell["kind"], ()):
                continue
            points[(name, pin)] = net
    for port in netlist.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in IGNORED_PORTS):
            points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--output", required=True, help="edit list for the ECO stage")
    parser.add_argument("--ignore-port", action="append", default=[], help="outputs that only test modes drive")
    args = parser.parse_args()
    IGNORED_PORTS.extend(args.ignore_port)

    cells = read_liberty(args.liberty)
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = MASK if value == "1" else 0

    routed = Netlist(args.routed, cells, "routed")
    new = Netlist(args.new, cells, "new")
    kind = lambda netlist, name: cells[netlist.instances[name][0]]["kind"]

    new_registers = sorted(n for n in new.instances if n not in routed.instances
                           and kind(new, n) in ("flop", "latch", "gate", "macro"))
    gone_registers = sorted(n for n in routed.instances if n not in new.instances
                            and kind(routed, n) in ("flop", "latch", "gate", "macro"))
    if any(kind(new, n) != "flop" for n in new_registers):
        raise SystemExit("eco_patch: only new flip-flops are handled")
    new_register_nets = {net for name in new_registers for pin, net in new.instances[name][1].items()
                         if direction(cells[new.instances[name][0]], pin) == "output"}

    compiled = {}
    routed_values, routed_order = simulate(routed, cells, constants, compiled)
    new_values, _ = simulate(new, cells, constants, compiled)

    skip = {"flop": ("SE", "SI"), "gate": ("SE",)}
    routed_points = end_points(routed, cells, skip)
    new_points = end_points(new, cells, skip)
    unmatched = sorted(p for p in routed_points if p not in new_points and p[0] not in gone_registers)
    if unmatched:
        raise SystemExit("eco_patch: end points without a counterpart: %s" % unmatched[:10])

    # new registers whose value reaches an end point of the routed design
    reaching = set()
    stack = [net for point, net in new_points.items() if point in routed_points]
    while stack:
        net = stack.pop()
        if net in reaching:
            continue
        reaching.add(net)
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        master, pins = new.instances[driver[0]]
        if cells[master]["kind"] != "logic":
            continue
        stack.extend(n for p, n in pins.items() if cells[master]["pins"][p] != "output")

    # One gate at a time: the routed net that the most wrong end points read
    # takes the new registers' value through an AND or OR gate, where that
    # mends end points and breaks none. Values are cut to a short word for
    # the search, which commutes with every gate.
    signals = sorted(net for net in new_register_nets if net in reaching)
    topology = {net: index for index, net in enumerate(routed_order)}
    logic_readers = defaultdict(list)
    for name, (master, pins) in routed.instances.items():
        if cells[master]["kind"] == "logic":
            for pin, net in pins.items():
                if cells[master]["pins"][pin] != "output":
                    logic_readers[net].append(name)
    point_by_net = defaultdict(list)
    for point, net in routed_points.items():
        if point in new_points:
            point_by_net[net].append(point)
    short = (1 << 1024) - 1
    forms = [("and", lambda z, v: z & v), ("or", lambda z, v: z | v),
             ("and_not", lambda z, v: z & ~v & MASK), ("or_not", lambda z, v: z | (~v & MASK))]

    def wrong_points(values):
        return {point for point, net in routed_points.items()
                if point in new_points and values[net] != new_values[new_points[point]]}

    def spread(values, net, value, width):
        """Values after net takes value, over its fan-out only."""
        changed = {net: value}
        seen = {net}
        heap = []
        for reader in logic_readers.get(net, []):
            for output, output_net in routed.instances[reader][1].items():
                if cells[routed.instances[reader][0]]["pins"][output] == "output" and output_net not in seen:
                    seen.add(output_net)
                    heapq.heappush(heap, (topology[output_net], output_net))
        while heap:
            _, current = heapq.heappop(heap)
            instance, pin = routed.driver[current]
            master, pins = routed.instances[instance]
            inputs = {p: changed.get(n, values[n]) & width for p, n in pins.items()
                      if cells[master]["pins"][p] != "output"}
            value_now = evaluate(cells, compiled, master, pin, inputs) & width
            if value_now == values[current] & width:
                continue
            changed[current] = value_now
            for reader in logic_readers.get(current, []):
                for output, output_net in routed.instances[reader][1].items():
                    if cells[routed.instances[reader][0]]["pins"][output] == "output" and output_net not in seen:
                        seen.add(output_net)
                        heapq.heappush(heap, (topology[output_net], output_net))
        return changed

    after = dict(routed_values)
    inserted = []
    signal_values = {net: new_values[net] for net in signals}
    for round_number in range(60):
        wrong_now = wrong_points(after)
        if not wrong_now:
            break
        score = defaultdict(int)
        for point in wrong_now:
            seen = set()
            stack = [routed_points[point]]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                score[net] += 1
                driver = routed.driver.get(net)
                if driver is None or driver[0] == "port":
                    continue
                master, pins = routed.instances[driver[0]]
                if cells[master]["kind"] == "logic":
                    stack.extend(n for p, n in pins.items() if cells[master]["pins"][p] != "output")
        candidates = sorted((n for n in score if after[n] not in (0, MASK) and n not in ("1'b0", "1'b1")),
                            key=lambda n: (-score[n], topology.get(n, -1)))[:60]
        best = None
        for net in candidates:
            for form, operate in forms:
                for signal in signals:
                    value = operate(after[net], signal_values[signal])
                    if value == after[net]:
                        continue
                    changed = spread(after, net, value & short, short)
                    mended = broken = 0
                    for changed_net in changed:
                        for point in point_by_net.get(changed_net, []):
                            good = changed[changed_net] == new_values[new_points[point]] & short
                            if point in wrong_now and good:
                                mended += 1
                            elif point not in wrong_now and not good:
                                broken += 1
                    if broken == 0 and mended and (best is None or mended > best[0]):
                        best = (mended, net, form, signal)
        if best is None:
            break
        mended, net, form, signal = best
        operate = dict(forms)[form]
        value = operate(after[net], signal_values[signal])
        after.update(spread(after, net, value, MASK))
        inserted.append((net, form, signal))
    wrong, added_points = [], []
    for point, net in sorted(new_points.items()):
        if point not in routed_points:
            added_points.append(point)
        elif after[routed_points[point]] != new_values[net]:
            wrong.append(point)

    # sources for the new gates
    table = {}
    for net, value in after.items():
        driver = routed.driver.get(net)
        if value in (0, MASK) and net not in ("1'b0", "1'b1"):
            if driver is None or driver[0] == "port" or not routed.instances[driver[0]][0].startswith("TIE"):
                continue
        # a gate's own net first, then a buffered copy, and a bare input port last
        if driver is None or driver[0] == "port":
            rank = 2
        else:
            rank = 1 if re.match(r"(BUF|HB)", routed.instances[driver[0]][0]) else 0
        if value not in table or rank < table[value][1]:
            table[value] = (net, rank)
    created = {}

    def source(net):
        value = new_values[net]
        if net in new_register_nets:
            return "register", net
        if value in table:
            return "old", table[value][0]
        driver = new.driver[net]
        if driver[0] == "port":
            return "old", net
        instance, pin = driver
        master, pins = new.instances[instance]
        if cells[master]["kind"] != "logic":
            raise SystemExit("eco_patch: cone reaches %s %s, which the routed netlist lacks" % (master, instance))
        if instance not in created:
            created[instance] = None
            connections = []
            for input_pin, input_net in sorted(pins.items()):
                if cells[master]["pins"][input_pin] == "output":
                    connections.append((input_pin, "new", input_net))
                else:
                    connections.append((input_pin,) + source(input_net))
            created[instance] = (master, connections)
        return "new", net

    inserts = inserted
    connections = [(point,) + source(new_points[point]) for point in wrong + added_points]

    with open(args.output, "w") as out:
        for name in new_registers:
            master, pins = new.instances[name]
            clock_net = pins.get("CLK")
            siblings = [n for n, (m, p) in new.instances.items()
                        if n in routed.instances and p.get("CLK") == clock_net and cells[m]["kind"] == "flop"]
            if not siblings:
                raise SystemExit("eco_patch: no routed register shares the clock of " + name)
            sibling = max(siblings, key=lambda n: (common_suffix(n, name), common_prefix(n, name)))
            out.write("register\t%s\t%s\t%s\n" % (name, master, sibling))
            for pin, net in sorted(pins.items()):
                if direction(cells[master], pin) == "output":
                    out.write("output\t%s\t%s\t%s\n" % (name, pin, net))
        for name, (master, pins) in sorted(created.items()):
            out.write("cell\t%s\t%s\n" % (name, master))
            for pin, source_kind, net in pins:
                out.write("pin\t%s\t%s\t%s\t%s\n" % (name, pin, source_kind, net))
        for net, form, signal in inserts:
            out.write("insert\t%s\t%s\t%s\n" % (net, form, signal))
        for (instance, pin), source_kind, name in connections:
            out.write("connect\t%s\t%s\t%s\t%s\n" % (instance, pin, source_kind, name))
        for name in gone_registers:
            out.write("unused_register\t%s\n" % name)

    print("eco_patch: %d new registers, %d gates inserted, %d end points rewired, %d new cells in cones, "
          "%d registers no longer in the netlist" % (
              len(new_registers), len(inserts), len(wrong) + len(added_points), len(created),
              len(gone_registers)))
    for net, form, signal in inserts:
        print("eco_patch: insert %s %s %s" % (net, form, signal))
    for point in wrong + added_points:
        print("eco_patch: end point %s/%s" % point)
    for name in gone_registers:
        print("eco_patch: register gone %s" % name)


def common_suffix(a, b):
    count = 0
    while count < min(len(a), len(b)) and a[-1 - count] == b[-1 - count]:
        count += 1
    return count


def common_prefix(a, b):
    count = 0
    while count < min(len(a), len(b)) and a[count] == b[count]:
        count += 1
    return count


if __name__ == "__main__":
    main()
