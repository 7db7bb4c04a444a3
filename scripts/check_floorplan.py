#!/usr/bin/env python3
"""Holds a placed or routed DEF of rename_retire and the flow settings to the floorplan.

Utilization follows the plan: cells and macros over the core less the
900 um2 keep-out, at most 63% for the outline as synthesized.
"""

import argparse
import re
import sys

KEEPOUT = 30.0
UTILIZATION = 0.63
LOW_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SKIPPED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Layout:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.core = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wires = []
        self.special_wires = []
        self.vias = {}


def read_lef(paths):
    sizes = {}
    classes = {}
    via_layers = {}
    for path in paths:
        macro = None
        via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    via_layers[via] = set()
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via):
                    macro = via = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif via and words[0] == "LAYER":
                    via_layers[via].add(words[1].rstrip(";"))
    return sizes, classes, via_layers


def statements(path):
    """DEF statements in order, each a list of tokens, with the section name."""
    section = None
    tokens = []
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ; ").split()
            for word in words:
                if word == ";":
                    if tokens:
                        if tokens[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                            section = tokens[0]
                        elif tokens[0] == "END" and len(tokens) > 1:
                            section = None
                        yield section, tokens
                    tokens = []
                else:
                    if tokens == ["END"]:
                        yield section, ["END", word]
                        section = None
                        tokens = []
                        continue
                    tokens.append(word)


def routes(tokens, start):
    """Wire segments and vias of a routed net: (layer, width or None, box) and (via, x, y)."""
    segments = []
    vias = []
    index = start
    layer = None
    width = None
    last = None
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            index += 2
            width = None
            last = None
            if index < len(tokens) and re.fullmatch(r"-?\d+", tokens[index]):
                width = int(tokens[index])
                index += 1
            continue
        if word == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
            continue
        if word == "(":
            x = tokens[index + 1]
            y = tokens[index + 2]
            close = tokens.index(")", index)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                segments.append((layer, width, (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))))
            last = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            close = tokens.index(")", index)
            numbers = [int(t) for t in tokens[index + 1:close] if re.fullmatch(r"-?\d+", t)]
            if len(numbers) < 4:
                close = tokens.index(")", close + 1)
                numbers = [int(t) for t in tokens[index + 1:close] if re.fullmatch(r"-?\d+", t)]
            if last is not None and len(numbers) == 4:
                box = (last[0] + numbers[0], last[1] + numbers[1], last[0] + numbers[2], last[1] + numbers[3])
                segments.append((layer, 0, box))
            index = close + 1
            continue
        if word == "+" or word == "-":
            if last is None and word == "+":
                index += 1
                continue
            if word == "-":
                break
        if layer is not None and last is not None and re.fullmatch(r"[A-Za-z_][\w\[\]]*", word) and word not in ("DO", "BY", "STEP"):
            vias.append((word, last[0], last[1]))
        index += 1
    return segments, vias


def read_def(path):
    layout = Layout()
    for section, tokens in statements(path):
        head = tokens[0]
        if section is None:
            if head == "UNITS":
                layout.units = int(tokens[-1])
            elif head == "DIEAREA":
                numbers = [int(t) for t in tokens if re.fullmatch(r"-?\d+", t)]
                layout.die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            elif head == "ROW":
                x, y = int(tokens[3]), int(tokens[4])
                count = int(tokens[tokens.index("DO") + 1])
                step = int(tokens[tokens.index("STEP") + 1])
                box = (x, y, x + count * step, y)
                if layout.core is None:
                    layout.core = list(box)
                else:
                    layout.core = [min(layout.core[0], box[0]), min(layout.core[1], box[1]),
                                   max(layout.core[2], box[2]), max(layout.core[3], box[3])]
            continue
        if head != "-":
            continue
        name = tokens[1]
        if section == "COMPONENTS":
            master = tokens[2]
            for key in ("PLACED", "FIXED", "FIRM", "COVER"):
                if key in tokens:
                    at = tokens.index(key)
                    layout.components[name] = (master, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                    break
            else:
                layout.components[name] = (master, None, None, None)
        elif section == "PINS":
            layer = None
            shape = None
            place = None
            if "LAYER" in tokens:
                at = tokens.index("LAYER")
                layer = tokens[at + 1]
                numbers = [int(t) for t in tokens[at + 2:at + 12] if re.fullmatch(r"-?\d+", t)][:4]
                shape = numbers
            for key in ("PLACED", "FIXED", "FIRM"):
                if key in tokens:
                    at = tokens.index(key)
                    place = (int(tokens[at + 2]), int(tokens[at + 3]))
            net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
            layout.pins[name] = (layer, shape, place, net)
        elif section == "NETS":
            members = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                members.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            layout.nets[name] = members
            if "ROUTED" in tokens:
                segments, vias = routes(tokens, tokens.index("ROUTED"))
                layout.wires.append((name, segments, vias))
        elif section == "SPECIALNETS":
            for key in ("ROUTED", "FIXED"):
                if key in tokens:
                    segments, vias = routes(tokens, tokens.index(key))
                    layout.special_wires.append((name, segments, vias))
                    break
        elif section == "VIAS":
            layers = set()
            for at, word in enumerate(tokens):
                if word in ("RECT", "POLYGON", "+LAYERS", "LAYERS"):
                    pass
            for at, word in enumerate(tokens):
                if word == "RECT":
                    layers.add(tokens[at + 1])
                if word == "LAYERS":
                    layers.update(tokens[at + 2:at + 5])
            layout.vias[name] = layers
    layout.core = tuple(layout.core) if layout.core else None
    return layout


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def chain_lengths(layout):
    """Scan chains traced from scan_in[i] over SI and QN to scan_out[i], through buffers."""
    loads = {}
    outputs = {}
    for net, members in layout.nets.items():
        for component, pin in members:
            if component == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
            elif pin in ("Y", "QN"):
                outputs[(component, pin)] = net
            else:
                loads.setdefault(net, []).append((component, pin))

    def reached(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN" or pin == "SI":
                    found.append((component, pin))
                elif pin == "A" and REPEATER.match(layout.components.get(component, ("",))[0]):
                    following = outputs.get((component, "Y"))
                    if following:
                        queue.append(following)
        return found

    chains = {}
    for index in range(16):
        pin = layout.pins.get(f"scan_in[{index}]")
        if pin is None:
            continue
        net = pin[3]
        length = 0
        while length <= len(layout.components):
            found = [item for item in reached(net) if item[1] == "SI" or item[1].startswith("scan_out")]
            if len(found) != 1:
                break
            component, pin_name = found[0]
            if component == "PIN":
                if pin_name == f"scan_out[{index}]" and length > 0:
                    chains[index] = length
                break
            length += 1
            net = outputs.get((component, "QN"))
            if net is None:
                break
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", action="append", required=True, help="flow/config.mk and the outline's make include")
    parser.add_argument("--netlist", help="synthesized netlist, for the outline's own utilization")
    args = parser.parse_args()

    sizes, classes, via_layers = read_lef(args.lef)
    layout = read_def(args.def_file)
    settings = read_settings(args.config)
    unit = layout.units
    failures = []
    results = []

    def check(name, passed, detail):
        results.append((name, "pass" if passed else "FAIL", detail))
        if not passed:
            failures.append(name)

    core = layout.core
    die = layout.die
    core_box = (core[0], core[1], core[2], core[3] + int(round(0.27 * unit)))
    keepout = (core_box[2] - KEEPOUT * unit, core_box[3] - KEEPOUT * unit, die[2], die[3])
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1]) / unit ** 2

    # outline and utilization
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for name, (master, x, y, orient) in layout.components.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if classes.get(master) == "BLOCK":
            macro_area += width * height
            macros[name] = (x, y, orient, width, height)
        elif not SKIPPED_CELLS.match(master):
            cell_area += width * height
    placed = (cell_area + macro_area) / (core_area - KEEPOUT * KEEPOUT)
    results.append(("placed utilization", "info", f"{100 * placed:.1f} % ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, core {core_area:.0f} um2)"))

    wanted = settings.get("CORE_AREA", "").split()
    if len(wanted) == 4:
        wanted_box = tuple(int(round(float(v) * unit)) for v in wanted)
        check("outline", wanted_box == core_box, f"core {[v / unit for v in core_box]} against CORE_AREA {wanted}")
    else:
        check("outline", False, "CORE_AREA is not set")
    if args.netlist:
        netlist_area = 0.0
        pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(")
        with open(args.netlist) as text:
            for line in text:
                match = pattern.match(line)
                if match and match.group(1) in sizes:
                    netlist_area += sizes[match.group(1)][0] * sizes[match.group(1)][1]
        synthesized = netlist_area / (core_area - KEEPOUT * KEEPOUT)
        check("utilization", synthesized <= UTILIZATION + 1e-4, f"{100 * synthesized:.2f} % as synthesized, at most {100 * UTILIZATION:.0f} %")

    # keep-out
    inside = [name for name, (master, x, y, orient) in layout.components.items()
              if x is not None and overlaps((x, y, x + sizes.get(master, (0, 0))[0] * unit,
                                            y + sizes.get(master, (0, 0))[1] * unit), keepout)]
    check("keep-out cells", not inside, f"{len(inside)} cells or macros in it {inside[:3]}")
    pins_inside = [name for name, (layer, shape, place, net) in layout.pins.items()
                   if place and keepout[0] <= place[0] <= keepout[2] and keepout[1] <= place[1] <= keepout[3]]
    check("keep-out pins", not pins_inside, f"{len(pins_inside)} pins in it {pins_inside[:3]}")
    low_wires = 0
    for kind, wires in (("signal", layout.wires), ("supply", layout.special_wires)):
        for net, segments, vias in wires:
            for layer, width, box in segments:
                half = (width or 0) // 2
                grown = (box[0] - half, box[1] - half, box[2] + half, box[3] + half)
                if layer in LOW_LAYERS and overlaps(grown, keepout):
                    low_wires += 1
            for via, x, y in vias:
                layers = layout.vias.get(via) or via_layers.get(via) or set()
                if layers & LOW_LAYERS and keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
                    low_wires += 1
    check("keep-out wires", low_wires == 0, f"{low_wires} wires or vias below M6 in it")

    # pin sides
    east_limit = keepout[1]
    north_limit = keepout[0]
    sides = {"dec_": "west", "dis_": "east", "exe_": "south", "cmt_": "south",
             "ring_": "north", "scan_": "north", "core_": "north"}
    south_macros = sorted((m for m in macros.values() if m[1] < (core[1] + core[3]) / 2), key=lambda m: m[0])
    gap = (south_macros[3][0] + south_macros[3][3] * unit, south_macros[4][0]) if len(south_macros) == 8 else (0, 0)
    wrong = []
    for name, (layer, shape, place, net) in layout.pins.items():
        if place is None or net in ("VDD", "VSS"):
            continue
        prefix = next((p for p in sides if name.startswith(p)), "core_")
        side = sides[prefix]
        x, y = place
        if side == "west":
            good = x <= core[0]
        elif side == "east":
            good = x >= core_box[2] and y < east_limit
        elif side == "south":
            good = y <= core[1] and gap[0] <= x <= gap[1]
        else:
            good = y >= core_box[3] and x < north_limit
        if not good:
            wrong.append(name)
    check("pin sides", not wrong, f"{len(wrong)} pins off their side {wrong[:3]}")

    # macros
    rows = {}
    bad_orient = []
    for name, (x, y, orient, width, height) in macros.items():
        rows.setdefault(y, []).append(name)
        if ORIENTATIONS.get(orient) not in ("R0", "MY"):
            bad_orient.append(name)
    check("macro orientation", len(macros) == 16 and not bad_orient, f"{len(macros)} macros, {len(bad_orient)} not R0 or MY")
    row_sizes = sorted(len(v) for v in rows.values())
    north = [n for n in rows.get(max(rows), [])] if rows else []
    south = [n for n in rows.get(min(rows), [])] if rows else []
    rows_good = (row_sizes == [8, 8] and min(rows) == core[1]
                 and all("rename" in n.split(".")[-2] for n in north) and all("retire" in n.split(".")[-2] for n in south))
    check("macro rows", rows_good, f"rows of {row_sizes}, rename records north, retire records south")

    # scan chains
    chains = chain_lengths(layout)
    if chains:
        core_lengths = [chains[i] for i in range(15) if i in chains]
        detail = f"{len(chains)} chains, core chains {min(core_lengths)} to {max(core_lengths)} flops, chain 15 {chains.get(15, 0)}"
        check("scan chains", len(chains) == 16 and max(core_lengths) - min(core_lengths) <= 1, detail)
    else:
        check("scan chains", False, "no chain from scan_in to scan_out")

    # routing layers
    layers_good = settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7"
    high = sum(1 for net, segments, vias in layout.wires for layer, width, box in segments if layer not in SIGNAL_LAYERS)
    check("routing layers", layers_good and high == 0,
          f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, {high} signal wires above M7")

    for name, state, detail in results:
        print(f"{name:20s} {state:5s} {detail}")
    if failures:
        print(f"{len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
