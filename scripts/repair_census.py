#!/usr/bin/env python3
"""Cells of a routed netlist by where they came from, and hold chains by the pin that they end at."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_stats import read  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF|DLL|DHL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeregfile_64x64",)
CLASSES = [
    ("flops", lambda master, name: bool(FLOP.match(master))),
    ("clock gates", lambda master, name: master.startswith("ICG")),
    ("clock tree", lambda master, name: name.startswith("clkbuf") or name.startswith("clkload")),
    ("hold cells", lambda master, name: name.startswith("hold")),
    ("setup repair buffers", lambda master, name: name.startswith("rebuffer")),
    ("other repair cells", lambda master, name: re.match(r"^(split|gate_clone|wire|place|load_slew|max_cap|fanout)\d", name)),
    ("port buffers", lambda master, name: re.match(r"^(input|output)\d+$", name) or name.startswith("port_buffer")),
]


def read_lef(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise SystemExit(f"error: cannot read {path}: {error}")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs[name].add(pin.group(1))
    if not sizes:
        raise SystemExit("error: no cell sizes in the LEF files")
    return sizes, outputs


def classify(master, name):
    for label, test in CLASSES:
        if test(master, name):
            return label
    return "logic from synthesis"


def sink_class(master, name, pin):
    if FLOP.match(master) and pin == "SI":
        return "scan input (SI) of a flop"
    if FLOP.match(master) and "u_decode_input.main_uop" in name:
        return "D of the decode input registers (main_uop)"
    if FLOP.match(master) and "u_decode_input." in name:
        return "D of other decode input registers"
    if FLOP.match(master):
        return f"{pin} of another flop"
    if master.startswith("INVx1_"):
        return "INVx1 input"
    if re.match(r"^output\d+$", name):
        return "port output buffer"
    if master in MACROS:
        return "macro pin"
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--details", help="file for one line per hold chain")
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    cells = read(args.netlist)

    # cells and area by class
    count = Counter()
    area = Counter()
    missing = set()
    driver = {}
    loads = defaultdict(list)
    masters = {}
    for master, name, pins in cells:
        masters[name] = master
        if master not in sizes:
            missing.add(master)
            continue
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs[master]:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        if PHYSICAL.match(master) or master in MACROS:
            continue
        label = classify(master, name)
        count[label] += 1
        area[label] += sizes[master]
    if missing:
        raise SystemExit(f"error: no LEF size for {', '.join(sorted(missing))}")

    # The netlist joins the macros' buses by concatenation, most significant bit first.
    text = open(args.netlist).read()
    for macro in MACROS:
        for body in re.finditer(rf"^\s*{macro}\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
            name = body.group(1).strip()
            for pin, nets in re.findall(r"\.(\w+)\s*\(\{(.*?)\}\)", body.group(2), re.S):
                bits = [net.strip() for net in nets.split(",")]
                for index, net in enumerate(reversed(bits)):
                    if not net:
                        raise SystemExit(f"error: {name} has an empty bit in {pin}")
                    if f"{pin}[{index}]" in outputs[macro]:
                        driver[net] = (name, f"{pin}[{index}]")
                    else:
                        loads[net].append((name, f"{pin}[{index}]"))

    print(f"{'class':<28} {'instances':>9} {'area (um2)':>11}")
    for label in ["logic from synthesis"] + [label for label, _ in CLASSES]:
        print(f"{label:<28} {count[label]:>9} {area[label]:>11.1f}")
    print(f"{'all standard cells':<28} {sum(count.values()):>9} {sum(area.values()):>11.1f}")

    # hold chains from their first cell to the pins they finally drive
    chains = Counter()
    chain_cells = Counter()
    lines = []
    outputs_of = {}
    for master, name, pins in cells:
        if name.startswith("hold"):
            outputs_of[name] = [net for pin, net in pins.items() if pin in outputs[master]]
    for master, name, pins in cells:
        if not name.startswith("hold"):
            continue
        source = [net for pin, net in pins.items() if pin not in outputs[master] and net]
        if len(source) != 1:
            raise SystemExit(f"error: hold cell {name} has {len(source)} inputs")
        head = driver.get(source[0])
        if head and head[0].startswith("hold") and len(loads[source[0]]) == 1:
            continue
        length = 1
        current = name
        while True:
            out = outputs_of[current]
            if len(out) != 1:
                raise SystemExit(f"error: hold cell {current} has {len(out)} outputs")
            ends = loads[out[0]]
            if len(ends) == 1 and ends[0][0].startswith("hold"):
                current = ends[0][0]
                length += 1
                continue
            break
        if not ends:
            label = "output port"
        else:
            labels = sorted({sink_class(masters[end], end, pin) for end, pin in ends})
            label = labels[0] if len(labels) == 1 else "several: " + " + ".join(labels)
        chains[label] += 1
        chain_cells[label] += length
        start = f"{head[0]}/{head[1]} ({masters[head[0]]})" if head else f"port net {source[0]}"
        lines.append(f"{name}\t{length}\t{start}\t{label}\t" + " ".join(f"{end}/{pin}" for end, pin in ends))

    print()
    print(f"{'hold chain sink':<50} {'chains':>7} {'cells':>7}")
    for label, number in chains.most_common():
        print(f"{label:<50} {number:>7} {chain_cells[label]:>7}")
    print(f"{'all':<50} {sum(chains.values()):>7} {sum(chain_cells.values()):>7}")
    if args.details:
        Path(args.details).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
