"""Access rates and power of the register-file macros from the activity of a sign-off power run."""

import re
from dataclasses import dataclass
from pathlib import Path

MACRO_CELL = "fakeregfile_64x64"
CLOCK = "core_clk"
ENABLES = {"read": "ren_in", "write": "wen_in"}
GATED_CLOCKS = {"read": "rclk", "write": "wclk"}
GROUPS = {"u_rename": "rename records", "u_retire": "retire records"}

# specification's figures for one register file at 1.3 GHz
# A deselected register file has its clock gated off, so its 0.1 mW is
# leakage and does not scale with the clock.
DESELECTED_MW = 0.1
EVERY_CYCLE_MW = 1.95

# the window is not cut at clock edges, so enable and gated clock may part by a cycle at each end
EDGE_CYCLES = 2.0

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


class AccessError(Exception):
    pass


@dataclass
class Macro:
    name: str
    group: str
    read: float
    write: float

    @property
    def rate(self):
        # outside a walk or an exception report a write cycle also reads, so the larger share is the rate
        return max(self.read, self.write)

    @property
    def upper_rate(self):
        return min(1.0, self.read + self.write)

    @property
    def power_mw(self):
        return macro_power_mw(self.rate)


def macro_power_mw(rate):
    return DESELECTED_MW + rate * (EVERY_CYCLE_MW - DESELECTED_MW)


def macro_instances(netlist):
    if not netlist.is_file():
        raise AccessError(f"no netlist {netlist}")
    names = re.findall(rf"^\s*{MACRO_CELL}\s+\\?(\S+)", netlist.read_text(), re.M)
    if not names:
        raise AccessError(f"{netlist} has no instance of {MACRO_CELL}")
    return names


def read_activity(path, wanted):
    if not path.is_file():
        raise AccessError(f"no activity file {path}")
    found = {}
    closed = False
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            # the table ends where the block that applies it begins
            if line.startswith("foreach "):
                closed = True
                break
            if not line.strip():
                continue
            match = ACTIVITY_LINE.fullmatch(line.rstrip("\n"))
            if not match:
                raise AccessError(f"{path}:{number}: cannot read: {line.strip()[:120]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise AccessError(f"{path}:{number}: not a number: {line.strip()[:120]}")
            if toggles < 0 or not 0.0 <= duty <= 1.0:
                raise AccessError(f"{path}:{number}: toggle rate {toggles:g} or duty {duty:g} out of range")
            if name in wanted:
                if name in found:
                    raise AccessError(f"{path}:{number}: {name} given twice")
                found[name] = (toggles, duty)
    if not closed:
        raise AccessError(f"{path} ends before the block that applies the activity, so it is cut short")
    missing = sorted(wanted - found.keys())
    if missing:
        more = f" and {len(missing) - 1} more pins" if len(missing) > 1 else ""
        raise AccessError(f"{path} has no activity for {missing[0]}{more}")
    return found


def access_rates(run, window_ns):
    names = macro_instances(run / "layout" / "final.v")
    pins = {f"{name}.{pin}" for name in names for pin in list(ENABLES.values()) + list(GATED_CLOCKS.values())}
    activity = read_activity(run / "activity" / "activity.tcl", pins | {CLOCK})

    clock_toggles, _ = activity[CLOCK]
    if clock_toggles <= 0:
        raise AccessError(f"{run}: {CLOCK} does not toggle")
    cycles = clock_toggles * window_ns * 1e-9 / 2

    macros = []
    for name in names:
        duty = {}
        for kind, pin in ENABLES.items():
            duty[kind] = activity[f"{name}.{pin}"][1]

            # both enables come straight from registers, so the time high counts whole cycles
            gated_toggles, _ = activity[f"{name}.{GATED_CLOCKS[kind]}"]
            by_clock = gated_toggles / clock_toggles
            if abs(by_clock - duty[kind]) * cycles > EDGE_CYCLES:
                raise AccessError(f"{run}: {name}.{pin} is high {duty[kind]:.4f} of the window but "
                                  f"{GATED_CLOCKS[kind]} runs {by_clock:.4f} of the cycles")
        wrapper = name.split(".")[-2]
        macros.append(Macro(name, GROUPS.get(wrapper, wrapper), duty["read"], duty["write"]))
    return macros
