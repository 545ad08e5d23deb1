#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_record.py : sign-off power by group, clock, register and gate
# ------------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict, namedtuple

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_LIB = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
GROUPS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
          "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TOLERANCE = 0.001
QUIET = 0.05
LISTED_GROUPS = 60

# Activity figures carry six digits, so a load rate equal to the enable duty
# of its gate may read a little above it.
DUTY_SLACK = 1e-4

# Sign-off adds a fixed figure for each SRAM to the macro group, which the
# instance table leaves out.
MACRO_ADDED_MW = 5.0

CLASSES = [
    ("root delay", r"clk_root_delay_\d+"),
    ("root", r"clk_root"),
    ("branch", r"clk_branch(?:_\d+)+"),
    ("leaf buffer", r"clk_leaf_\d+"),
    ("macro leaf buffer", r"clk_macro_\d+_\d+"),
    ("gate copy", r"clock_gate_copy_\d+_\w+"),
    ("SRAM port gate", r"u_\w+\.u_p[01]_clock_gate\.u_cell"),
    ("branch padding", r"clk_pad_branch(\d*)_\d+_\d+"),
    ("leaf padding", r"clk_pad_leaf_\d+_\d+"),
    ("hclk cells", r"hclk_\w+"),
]
LEAF_KINDS = ["leaf buffer", "macro leaf buffer", "SRAM port gate", "RTL gate", "gate copy", "hclk cells"]
TREE_LEAVES = {"leaf buffer", "macro leaf buffer", "SRAM port gate", "RTL gate", "gate copy"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def lines_of(path):
    try:
        with open(path) as stream:
            yield from stream
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def is_flop(cell):
    return "df" in cell.split("__")[-1]


def plain(name):
    return name.replace("\\", "")


def table(headers, rows, left=1):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(item) for item in column) for column in zip(headers, *cells)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(head.ljust(width) for head, width in zip(headers, widths)).rstrip(), rule]
    for row in cells:
        text.append("  ".join(item.ljust(width) if index < left else item.rjust(width)
                              for index, (item, width) in enumerate(zip(row, widths))).rstrip())
    return "\n".join(text + [rule, ""])


def title(text, mark="="):
    print(f"{text}\n{mark * len(text)}\n")


# ------------------------------------------------------------------------------
# Sign-off reports
# ------------------------------------------------------------------------------

def read_figures(path):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no figures in {path}: {error}")
    for name in GROUPS:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    return figures


def read_instances(path):
    power = {}
    stream = lines_of(path)
    if next(stream, "").split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with the expected header")
    for number, line in enumerate(stream, start=2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
        except ValueError:
            fail(f"line {number} of {path} not understood: {line.strip()}")
    return power


ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(lines_of(path), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line.strip())
        try:
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[pin] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            fail(f"line {number} of {path} not understood: {line.strip()}")
    return activity


# Copy of an activity file with new figures for the given pins.
def write_activity(source, target, figures):
    written = set()
    with open(target, "w") as stream:
        for line in lines_of(source):
            match = ACTIVITY.match(line.strip())
            pin = re.sub(r"\\(.)", r"\1", match.group(1)) if match else None
            if pin in figures:
                line = f'set "::so::activity({match.group(1)})" {{{figures[pin]}}}\n'
                written.add(pin)
            stream.write(line)
    return written


def read_clock_report(path):
    members = set()
    periods = {}
    for number, line in enumerate(lines_of(path), start=1):
        words = line.split()
        if words[:2] == ["GROUP", "clock"] and len(words) == 3:
            members.add(words[2])
        elif words[:1] == ["CLOCK"]:
            try:
                periods[words[1]] = float(words[2])
            except (IndexError, ValueError):
                fail(f"line {number} of {path} not understood: {line.strip()}")
    if not members or not periods:
        fail(f"{path} holds no clock group or no clock")
    return members, periods


# ------------------------------------------------------------------------------
# Liberty: pin directions and capacitances
# ------------------------------------------------------------------------------

GROUP_OPEN = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        for line in lines_of(path):
            opened = GROUP_OPEN.match(line)
            if opened:
                group, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cells[name] = {"pins": {}, "gate": False}
                elif group == "pin" and len(stack) == 3 and stack[1][0] == "cell":
                    cells[stack[1][1]]["pins"][name] = {}
            else:
                found = ATTRIBUTE.match(line)
                if found and len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] == "pin":
                    cells[stack[1][1]]["pins"][stack[2][1]][found.group(1)] = found.group(2)
                elif found and len(stack) == 2 and found.group(1) == "clock_gating_integrated_cell":
                    cells[stack[1][1]]["gate"] = True
            del stack[len(stack) - line.count("}"):]
    return cells


def pins_of(cells, cell, direction):
    if cell not in cells:
        fail(f"no Liberty cell {cell}")
    return [pin for pin, attributes in cells[cell]["pins"].items() if attributes.get("direction") == direction]


def clock_pin(cells, cell):
    inputs = pins_of(cells, cell, "input")
    clocks = [pin for pin in inputs if cells[cell]["pins"][pin].get("clock") == "true"]
    if len(clocks) == 1:
        return clocks[0]
    if not clocks and len(inputs) == 1:
        return inputs[0]
    fail(f"{cell} has no single clock input")


def gate_pin(cells, cell, attribute):
    pins = [pin for pin, attributes in cells[cell]["pins"].items() if attributes.get(attribute) == "true"]
    if len(pins) != 1:
        fail(f"{cell} has no single pin with {attribute}")
    return pins[0]


def pin_capacitance(cells, cell, pin):
    try:
        return float(cells[cell]["pins"][pin]["capacitance"])
    except (KeyError, ValueError):
        fail(f"no Liberty capacitance for {cell} pin {pin}")


# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]*)\s*\)")
DECLARATION = ("module", "endmodule", "input", "output", "inout", "wire")


def read_netlist(path):
    text = "".join(lines_of(path))
    instances = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"statement of {path} not understood: {' '.join(words)[:120]}")
        cell, name, body = match.groups()
        instances[plain(name)] = (cell, {pin: plain(net) for pin, net in CONNECTION.findall(body) if net})
    return instances


def read_spef(path, wanted):
    index = {}
    totals = {}
    flow = ""
    for line in lines_of(path):
        if line.startswith("*DESIGN_FLOW"):
            flow = line
        elif line.startswith("*D_NET"):
            words = line.split()
            if len(words) != 3:
                fail(f"line of {path} not understood: {line.strip()}")
            if words[1] in index:
                try:
                    totals[index[words[1]]] = float(words[2])
                except ValueError:
                    fail(f"line of {path} not understood: {line.strip()}")
        elif line.startswith("*") and line[1:2].isdigit():
            words = line.split()
            if len(words) == 2 and plain(words[1]) in wanted:
                index[words[0]] = plain(words[1])
    if "PIN_CAP NONE" not in flow:
        fail(f"{path} does not state PIN_CAP NONE, so its totals may hold pin loads already")
    return totals


# ------------------------------------------------------------------------------
# Specification: bounds on the enable duty of clock gates
# ------------------------------------------------------------------------------

BOUND_SECTION = "2.4 Clock gates"
BOUND_COLUMNS = ["Gate", "Group", "Registers", "Enable", "Bound"]
ADORNMENT = re.compile(r"([=\-~^\"'`#*+:.])\1+\s*$")
BORDER = re.compile(r"=+(?: +=+)+\s*$")
GATE_CELL = re.compile(r"``([^`\s]+)``")
FRACTION = re.compile(r"\d*\.?\d+")

Bound = namedtuple("Bound", "line pattern value")


def split_row(line, spans):
    if line[:spans[0][0]].strip():
        return None
    cells = []
    for index, (start, end) in enumerate(spans):
        if index + 1 < len(spans):
            if line[end:spans[index + 1][0]].strip():
                return None
            cells.append(line[start:end].strip())
        else:
            cells.append(line[start:].strip())
    return cells


# Rows of the simple table under the section heading, as (line, pattern,
# bound). Problems are added to the list, since the record is still wanted.
def read_bounds(path, problems):
    try:
        lines = [line.rstrip("\n") for line in open(path)]
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return []

    def heading(index):
        return index + 1 < len(lines) and lines[index].strip() != "" and not ADORNMENT.match(lines[index]) \
            and ADORNMENT.match(lines[index + 1]) is not None \
            and len(lines[index + 1].rstrip()) >= len(lines[index].rstrip())

    starts = [index for index, line in enumerate(lines) if line.strip() == BOUND_SECTION and heading(index)]
    if len(starts) != 1:
        problems.append(f"{path} has {len(starts) or 'no'} section {BOUND_SECTION}")
        return []
    borders = []
    for index in range(starts[0] + 2, len(lines)):
        if heading(index):
            break
        if BORDER.match(lines[index]):
            borders.append(index)
    if len(borders) < 3:
        problems.append(f"{path} has no table under {BOUND_SECTION}")
        return []
    top, middle, bottom = borders[:3]
    spans = [match.span() for match in re.finditer("=+", lines[top])]

    # header
    header = [""] * len(spans)
    for index in range(top + 1, middle):
        cells = split_row(lines[index], spans)
        if cells is None:
            problems.append(f"{path} line {index + 1}: table header not understood: {lines[index].strip()}")
            return []
        header = [f"{old} {new}".strip() for old, new in zip(header, cells)]
    if [name.lower() for name in header] != [name.lower() for name in BOUND_COLUMNS]:
        problems.append(f"{path} line {top + 2}: the table under {BOUND_SECTION} has columns "
                        f"{', '.join(header)}, not {', '.join(BOUND_COLUMNS)}")
        return []

    # rows, each with its continuation lines
    rows = []
    for index in range(middle + 1, bottom):
        if not lines[index].strip():
            continue
        cells = split_row(lines[index], spans)
        if cells is None or (not cells[0] and not rows):
            problems.append(f"{path} line {index + 1}: row not understood: {lines[index].strip()}")
            return []
        if cells[0]:
            rows.append([index + 1, lines[index].strip(), cells])
        else:
            rows[-1][2] = [f"{old} {new}".strip() for old, new in zip(rows[-1][2], cells)]
    bounds = []
    for number, line, cells in rows:
        gate = GATE_CELL.fullmatch(cells[0])
        value = float(cells[4]) if FRACTION.fullmatch(cells[4]) else None
        if not gate or value is None or value > 1.0:
            problems.append(f"{path} line {number}: row not understood: {line}")
        else:
            bounds.append(Bound(number, gate.group(1), value))
    if not rows:
        problems.append(f"{path} has no row in the table under {BOUND_SECTION}")
    return bounds


def pattern_matches(pattern, paths):
    expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
    return [path for path in paths if expression.fullmatch(path)]


# ------------------------------------------------------------------------------
# Block: netlist with Liberty, activity and instance power
# ------------------------------------------------------------------------------

def classify(name, cell, cells):
    for label, pattern in CLASSES:
        match = re.fullmatch(pattern, name)
        if match:
            if label == "branch":
                return f"branch level {name.count('_') - 1}"
            if label == "branch padding" and match.group(1):
                return f"branch padding level {match.group(1)}"
            return label
    if cells.get(cell, {}).get("gate"):
        return "RTL gate"
    return None


def order(label):
    names = ["root delay", "root"] + [f"branch level {level}" for level in range(1, 10)] + \
        ["leaf buffer", "macro leaf buffer", "SRAM port gate", "RTL gate", "gate copy", "branch padding"] + \
        [f"branch padding level {level}" for level in range(1, 10)] + ["leaf padding", "hclk cells"]
    return names.index(label) if label in names else len(names)


class Block:
    def __init__(self, instances, cells, power, activity, periods):
        self.instances = instances
        self.cells = cells
        self.power = power
        self.activity = activity
        self.periods = periods
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin in pins_of(cells, cell, "output"):
                if pin in pins:
                    self.drivers[pins[pin]] = name
            for pin in pins_of(cells, cell, "input"):
                if pin in pins:
                    self.loads[pins[pin]].append(name)

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        net = self.instances[name][1].get(pin)
        if net is None:
            fail(f"{name} pin {pin} is not connected in the netlist")
        return net

    def clock_net(self, name):
        return self.net(name, clock_pin(self.cells, self.cell(name)))

    def mw(self, name, column=4):
        if name not in self.power:
            fail(f"{name} is missing from instances.tsv")
        return self.power[name][column] * 1e3

    def toggle(self, pin):
        if pin not in self.activity:
            fail(f"no activity for {pin}")
        return self.activity[pin]

    # Cycles per second of the clock that reaches a net, traced back through
    # the clock inputs of its drivers to a clock port.
    def frequency(self, net):
        for _ in range(64):
            if net not in self.drivers:
                if net not in self.periods:
                    fail(f"clock net {net} starts at no clock with a period")
                return 1.0 / self.periods[net]
            net = self.clock_net(self.drivers[net])
        fail(f"clock net {net} leads through more than 64 cells")

    # The clock gate nearest a register on its clock path, if any.
    def gate_of(self, name):
        net = self.clock_net(name)
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if self.cells[self.cell(driver)]["gate"]:
                return driver
            net = self.clock_net(driver)
        fail(f"clock path of {name} leads through more than 64 cells")


# ------------------------------------------------------------------------------
# Clock gates and registers
# ------------------------------------------------------------------------------

# The clock tree script names each copy of an RTL gate after the gate's path,
# with every run of other characters than letters and digits made one "_".
COPY = re.compile(r"clock_gate_copy_\d+_(\w+)")
SPARE_FLOP = re.compile(r"spare_\d+_flop\d+")

Register = namedtuple("Register", "name unit load power gate")


def gate_path(name):
    return name[:-len(".u_cell")] if name.endswith(".u_cell") else name


def unit_of(name):
    return ".".join(name.split(".")[:-1][:2]) or "(top)"


def rtl_name(name):
    if SPARE_FLOP.fullmatch(name):
        return "spare_*_flop*"
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$[^.]*$", "", name))


# Each clock gate cell against the RTL gate that it is or copies.
def find_gates(block):
    gates = sorted(name for name, (cell, pins) in block.instances.items() if block.cells[cell]["gate"])
    owners = {}
    flat = {}
    for name in gates:
        if not COPY.fullmatch(name):
            key = re.sub(r"[^A-Za-z0-9]+", "_", name)
            if key in flat:
                fail(f"clock gates {flat[key]} and {name} give their copies the same name")
            flat[key] = name
            owners[name] = name
    for name in gates:
        copy = COPY.fullmatch(name)
        if copy:
            if copy.group(1) not in flat:
                fail(f"gate copy {name} names no RTL clock gate")
            owners[name] = flat[copy.group(1)]
    return owners


def read_registers(block, owners):
    registers = []
    for name, (cell, pins) in sorted(block.instances.items()):
        if not is_flop(cell):
            continue
        used = [pin for pin in pins_of(block.cells, cell, "output") if pin in pins]
        if not used:
            fail(f"register {name} drives nothing")
        rate = block.toggle(f"{name}.{used[0]}")[0]
        registers.append(Register(name, unit_of(name), rate / block.frequency(block.clock_net(name)),
                                  block.mw(name), owners.get(block.gate_of(name))))
    return registers


# Share of cycles in which a gate's enable is high, from its enable pin, or
# else from the rising edges of its gated clock.
def enable_duty(block, gate):
    cell = block.cell(gate)
    enable = gate_pin(block.cells, cell, "clock_gate_enable_pin")
    if f"{gate}.{enable}" in block.activity:
        return enable, block.activity[f"{gate}.{enable}"][1]
    output = gate_pin(block.cells, cell, "clock_gate_out_pin")
    if f"{gate}.{output}" in block.activity:
        return output, block.activity[f"{gate}.{output}"][0] / 2.0 / block.frequency(block.clock_net(gate))
    fail(f"no activity for {gate} at {enable} or {output}")


# ------------------------------------------------------------------------------
# Sections
# ------------------------------------------------------------------------------

def report_groups(figures):
    title("1. Power by group")
    labels = ["total", "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
    print(table(["group", "mW"], [(label, f"{figures[name]:.3f}") for label, name in zip(labels, GROUPS)]))
    parts = sum(figures[name] for name in GROUPS[4:])
    if abs(parts - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        fail(f"clock, sequential, combinational and macro add to {parts:.3f} mW, not {figures['power_mw']:.3f}")


def report_srams(block, figures):
    title("2. SRAM ports")
    macros = sorted(name for name, (cell, pins) in block.instances.items() if cell.startswith("sky130_sram_"))
    if not macros:
        fail("no SRAM macro in the netlist")
    rows = []
    macro_rows = []
    for name in macros:
        for port in "01":
            rate, duty = block.toggle(f"{name}.csb{port}")
            select = 1.0 - duty
            frequency = block.frequency(block.net(name, f"clk{port}"))
            bursts = rate / 2.0 / frequency
            edges = block.toggle(f"{name}.clk{port}")[0] / 2.0 / frequency
            rows.append((name, port, f"{select:.4f}", f"{bursts * 1000:.2f}", f"{select + bursts:.4f}",
                         f"{edges:.4f}", f"{block.mw(name) / 2:.3f}"))
        macro_rows.append((name, block.cell(name), f"{block.mw(name):.3f}", f"{MACRO_ADDED_MW:.3f}",
                           f"{block.mw(name) + MACRO_ADDED_MW:.3f}"))
    macro_sum = sum(block.mw(name) + MACRO_ADDED_MW for name in macros)
    macro_rows.append(("total", "", "", "", f"{macro_sum:.3f}"))
    print("A burst is a run of selected cycles. The gated column is the share of cycles that a gate\n"
          "enabled by the select of this cycle or the one before would pass, and the edges column the\n"
          "share of cycles with a rising edge at the macro's clock pin in the workload. Each macro's\n"
          "power in instances.tsv is split evenly between its two ports.\n")
    print(table(["macro", "port", "select duty", "bursts per 1000 cycles", "gated", "edges", "power mW"], rows))
    print(f"The macro group also holds {MACRO_ADDED_MW:g} mW for each SRAM that the instance table leaves out.\n")
    print(table(["macro", "cell", "instances mW", "added mW", "total mW"], macro_rows))
    if abs(macro_sum - figures["macro_power_mw"]) > TOLERANCE * figures["macro_power_mw"]:
        fail(f"SRAMs add to {macro_sum:.3f} mW, the macro group is {figures['macro_power_mw']:.3f} mW "
             f"(difference {macro_sum - figures['macro_power_mw']:+.3f} mW)")
    return macros


def report_clock(block, figures, members, spef_path, macros):
    cells = block.cells
    outputs = {}
    for name in members:
        if name not in block.instances:
            fail(f"clock cell {name} is not in the netlist")
        cell, pins = block.instances[name]
        nets = [pins[pin] for pin in pins_of(cells, cell, "output") if pin in pins]
        if len(nets) != 1:
            fail(f"clock cell {name} drives {len(nets)} nets")
        outputs[name] = nets[0]
    wire = read_spef(spef_path, set(outputs.values()))

    # pin loads
    loads = defaultdict(float)
    for name, (cell, pins) in block.instances.items():
        for pin, net in pins.items():
            if net in wire and cells[cell]["pins"].get(pin, {}).get("direction") == "input":
                loads[net] += pin_capacitance(cells, cell, pin)

    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    unmatched = []
    for name, net in outputs.items():
        if net not in wire:
            fail(f"net {net} of clock cell {name} is not in {spef_path}")
        label = classify(name, block.cell(name), cells)
        if label is None:
            unmatched.append(name)
            label = "unmatched"
        entry = totals[(label, block.cell(name))]
        entry[0] += 1
        entry[1] += wire[net]
        entry[2] += loads[net]
        entry[3] += block.mw(name, 1)
        entry[4] += block.mw(name, 2)
        entry[5] += block.mw(name)
    rows = []
    for (label, cell), (count, wire_pf, pin_pf, internal, switching, total) in \
            sorted(totals.items(), key=lambda item: (order(item[0][0]), item[0][1])):
        rows.append((label, cell.replace("sky130_fd_sc_hd__", ""), count, f"{wire_pf:.4f}", f"{pin_pf:.4f}",
                     f"{wire_pf + pin_pf:.4f}", f"{(wire_pf + pin_pf) / count:.4f}",
                     f"{internal:.3f}", f"{switching:.3f}", f"{total:.3f}"))
    sums = [sum(entry[index] for entry in totals.values()) for index in range(6)]
    rows.append(("total", "", sums[0], f"{sums[1]:.4f}", f"{sums[2]:.4f}", f"{sums[1] + sums[2]:.4f}", "",
                 f"{sums[3]:.3f}", f"{sums[4]:.3f}", f"{sums[5]:.3f}"))
    title("3. Clock network")
    print("The cells are those of the power report's clock group. The SPEF totals hold wire and\n"
          "coupling capacitance only (PIN_CAP NONE), so the Liberty capacitance of every input pin\n"
          "on the net is added as the pin load.\n")
    print(table(["class", "cell", "count", "wire pF", "pin pF", "load pF", "mean pF",
                 "internal mW", "switching mW", "total mW"], rows))
    if unmatched:
        print(f"{len(unmatched)} cells of the clock group match no class: {', '.join(sorted(unmatched))}\n")
    outside = sorted(name for name, (cell, pins) in block.instances.items()
                     if name not in members and classify(name, cell, cells) is not None)
    if outside:
        print(f"{len(outside)} cells named as clock cells are not in the clock group: "
              f"{', '.join(outside[:20])}{' ...' if len(outside) > 20 else ''}\n")
    if abs(sums[5] - figures["clock_power_mw"]) > TOLERANCE * figures["clock_power_mw"]:
        fail(f"clock cells add to {sums[5]:.3f} mW, report.json has {figures['clock_power_mw']:.3f} mW "
             f"(difference {sums[5] - figures['clock_power_mw']:+.3f} mW)")

    # registers under each leaf
    registers = defaultdict(int)
    macro_pins = defaultdict(int)
    for name, (cell, pins) in block.instances.items():
        if is_flop(cell):
            registers[block.drivers.get(block.clock_net(name))] += 1
    for name in macros:
        for port in "01":
            macro_pins[block.drivers.get(block.net(name, f"clk{port}"))] += 1

    # A leaf is a clock cell that drives no other clock cell.
    branches = {block.drivers.get(block.clock_net(name)) for name in outputs}
    rows = []
    for kind in LEAF_KINDS:
        leaves = [name for name in outputs
                  if name not in branches and classify(name, block.cell(name), cells) == kind]
        counts = [registers[name] for name in leaves]
        if leaves:
            rows.append((kind, len(leaves), sum(counts), sum(macro_pins[name] for name in leaves),
                         min(counts), f"{sum(counts) / len(counts):.2f}", max(counts)))
    print("Registers and SRAM clock pins that each kind of leaf cell drives directly:\n")
    print(table(["leaf kind", "cells", "registers", "SRAM pins", "min", "mean", "max"], rows))

    # leaf cells under each last branch inverter
    labels = {name: classify(name, block.cell(name), cells) for name in outputs}
    levels = [int(label.split()[-1]) for label in labels.values() if label and label.startswith("branch level")]
    if not levels:
        fail("the clock group holds no branch inverter")
    last = f"branch level {max(levels)}"
    counts = {}
    for name in sorted(name for name, label in labels.items() if label == last):
        count = 0
        nets = [outputs[name]]
        while nets:
            for load in block.loads[nets.pop()]:
                if labels.get(load) in TREE_LEAVES:
                    count += 1
                elif load in outputs:
                    nets.append(outputs[load])
        counts[name] = count
    leaves = sum(1 for label in labels.values() if label in TREE_LEAVES)
    values = list(counts.values())
    print(f"Leaf cells (leaf buffers, macro leaf buffers, SRAM port gates, RTL gates and gate copies)\n"
          f"under each inverter of {last}, through any padding:\n")
    print(table(["level", "inverters", "leaf cells", "min", "mean", "max"],
                [(last, len(values), sum(values), min(values), f"{sum(values) / len(values):.2f}", max(values))]))
    spread = sorted(set(values))
    print(table(["leaf cells"] + [str(count) for count in spread],
                [["inverters"] + [values.count(count) for count in spread]]))
    if sum(values) != leaves:
        print(f"{leaves - sum(values)} of the {leaves} leaf cells lie under no inverter of {last}.\n")


def report_registers(block, figures, registers):
    cells = block.cells
    units = defaultdict(lambda: {"plain": [], "gated": []})
    others = defaultdict(int)
    for register in registers:
        driver = block.drivers.get(block.clock_net(register.name))
        driver_cell = block.cell(driver) if driver else "no driver"
        if driver and cells[driver_cell]["gate"]:
            kind = "gated"
        elif driver and len(pins_of(cells, driver_cell, "input")) == 1:
            kind = "plain"
        else:
            others[driver_cell] += 1
            continue
        units[register.unit][kind].append((register.load, register.power))

    def summary(entries):
        quiet = [entry for entry in entries if entry[0] < QUIET]
        if not entries:
            return ["-"] * 5
        return [len(entries), f"{sum(entry[0] for entry in entries) / len(entries):.4f}", len(quiet),
                f"{sum(entry[1] for entry in entries):.4f}", f"{sum(entry[1] for entry in quiet):.4f}"]

    def quiet_power(unit):
        return sum(power for fraction, power in units[unit]["plain"] if fraction < QUIET)

    rows = [[unit] + summary(units[unit]["plain"]) + summary(units[unit]["gated"])
            for unit in sorted(units, key=lambda unit: (-quiet_power(unit), unit))]
    everything = {kind: [entry for unit in units.values() for entry in unit[kind]] for kind in ("plain", "gated")}
    rows.append(["total"] + summary(everything["plain"]) + summary(everything["gated"]))
    title("4. Registers by unit")
    print(f"A register takes a new value in the share of cycles given by its Q toggle rate over its\n"
          f"clock frequency. Quiet registers take one in under {QUIET:.0%} of cycles. Units are the first\n"
          f"two levels of hierarchy, and (top) holds registers outside any hierarchy. Rows are sorted\n"
          f"by the power of quiet registers under plain buffers.\n")
    print(table(["unit", "plain", "new", "quiet", "mW", "quiet mW", "gated", "new", "quiet", "mW", "quiet mW"], rows))
    if others:
        print("Registers under neither a gate nor a buffer: " +
              ", ".join(f"{count} under {cell}" for cell, count in sorted(others.items())) + "\n")
    registers_mw = sum(entry[1] for entries in everything.values() for entry in entries)
    if abs(registers_mw - figures["sequential_power_mw"]) > TOLERANCE * figures["sequential_power_mw"]:
        fail(f"registers add to {registers_mw:.3f} mW, the sequential group is "
             f"{figures['sequential_power_mw']:.3f} mW")


def report_register_groups(registers, listed):
    groups = defaultdict(list)
    for register in registers:
        if register.gate:
            groups[(register.unit, gate_path(register.gate), "gate")].append(register)
        else:
            groups[(register.unit, rtl_name(register.name), "plain")].append(register)

    def power(members):
        return sum(register.power for register in members)

    def figures(members):
        loads = [register.load for register in members]
        return [len(members), f"{sum(loads) / len(loads):.4f}", f"{max(loads):.4f}", f"{power(members):.4f}"]

    ranked = sorted(groups.items(), key=lambda item: (-power(item[1]), item[0]))
    rows = []
    rest = []
    for rank, ((unit, name, clock), members) in enumerate(ranked, start=1):
        if rank <= listed or clock == "gate":
            rows.append([rank, unit, name, clock] + figures(members))
        else:
            rest.extend(members)
    if rest:
        rows.append(["", "other groups", f"{len(ranked) - len(rows)} groups", "plain"] + figures(rest))
    rows.append(["", "total", f"{len(ranked)} groups", ""] + figures(registers))
    title("5. Registers by group")
    print(f"A gated group holds the registers of a unit under one RTL clock gate and its copies, and a\n"
          f"plain group those of one RTL register under clock buffers (spare flops form one group).\n"
          f"The load rate is a register's share of cycles with a new value, given as the mean and\n"
          f"the maximum over the group, and the power is the registers' total in instances.tsv.\n"
          f"Groups are ranked by power. The first {listed} and every gated group are listed, and the\n"
          f"other groups are added up.\n")
    print(table(["rank", "unit", "group", "clock", "registers", "load mean", "load max", "mW"], rows, left=4))


def report_gates(block, owners, registers, bounds, specification, problems):
    paths = {gate: gate_path(gate) for gate in set(owners.values())}
    limits = {}
    for bound in bounds:
        matched = pattern_matches(bound.pattern, sorted(paths.values()))
        if not matched:
            problems.append(f"{specification} line {bound.line}: ``{bound.pattern}`` matches no clock gate")
        for path in matched:
            if path not in limits or bound.value < limits[path].value:
                limits[path] = bound
    members = defaultdict(list)
    for register in registers:
        if register.gate:
            members[register.gate].append(register.load)
    copies = defaultdict(list)
    for cell, gate in owners.items():
        if cell != gate:
            copies[gate].append(cell)

    rows = []
    for gate in sorted(paths, key=paths.get):
        path = paths[gate]
        pin, duty = enable_duty(block, gate)
        for copy in copies[gate]:
            if block.activity.get(f"{copy}.{pin}", block.activity[f"{gate}.{pin}"]) != block.activity[f"{gate}.{pin}"]:
                problems.append(f"clock gate {path}: copy {copy} has other {pin} activity than the gate")
                break
        loads = members[gate]
        if loads and max(loads) > duty * (1.0 + DUTY_SLACK):
            problems.append(f"clock gate {path}: enable duty {duty:.4f} below the load rate {max(loads):.4f} "
                            f"of its registers")
        bound = limits.get(path)
        if bound and duty > bound.value:
            problems.append(f"clock gate {path}: enable duty {duty:.4f} above its bound {bound.value:g} "
                            f"({BOUND_SECTION}, line {bound.line} of {specification})")
        rows.append([path, len(copies[gate]), len(loads),
                     f"{sum(loads) / len(loads):.4f}" if loads else "-", f"{max(loads):.4f}" if loads else "-",
                     pin, f"{duty:.4f}", f"{bound.value:g}" if bound else "-", bound.line if bound else "-"])
    title("6. Clock gate enables")
    print(f"The enable duty is the share of cycles in which a gate's enable is high on the workload, read\n"
          f"from its enable pin (GATE) or else from the rising edges of its gated clock (GCLK), as the\n"
          f"pin column gives. It must not lie below the highest load rate of the gate's registers. The\n"
          f"bounds come from the table of {BOUND_SECTION} in {specification}, whose line is given,\n"
          f"and gates that no row names have none.\n")
    print(table(["gate", "copies", "registers", "load mean", "load max", "pin", "duty", "bound", "line"], rows))


# Copy of the activity with the enable of the first bounded gate tied high,
# for the bad case. Every copy of the gate shares the enable, so its copies
# are tied as well.
def tie_first_bound(block, owners, bounds, source, target):
    paths = sorted(gate_path(gate) for gate in set(owners.values()))
    matched = pattern_matches(bounds[0].pattern, paths)
    if not matched:
        fail(f"``{bounds[0].pattern}`` matches no clock gate")
    gate = next(gate for gate in set(owners.values()) if gate_path(gate) == matched[0])
    cell = block.cell(gate)
    enable = gate_pin(block.cells, cell, "clock_gate_enable_pin")
    output = gate_pin(block.cells, cell, "clock_gate_out_pin")
    cells = sorted(name for name, owner in owners.items() if owner == gate)
    if f"{gate}.{enable}" in block.activity:
        pin, figures = enable, "0 1"
    else:
        rate, duty = block.toggle(f"{gate}.{clock_pin(block.cells, cell)}")
        pin, figures = output, f"{rate:g} {duty:g}"
    written = write_activity(source, target, {f"{name}.{pin}": figures for name in cells})
    if f"{gate}.{pin}" not in written:
        fail(f"no activity line for {gate}.{pin} in {source}")
    print(f"TIED {matched[0]} {pin} of {len(written)} cells in {target}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--activity")
    parser.add_argument("--clock-period-ns", type=float, default=12.5)
    parser.add_argument("--liberty", action="append", help="default: the kit's typical library and power/macro*.lib")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--groups", type=int, default=LISTED_GROUPS, help="groups listed by power")
    parser.add_argument("--tie-first-bound", metavar="ACTIVITY",
                        help="write a copy of the activity with the first bounded gate's enable high")
    args = parser.parse_args()
    where = args.signoff_dir
    netlist_path = args.netlist or f"{where}/layout/final.v"
    spef_path = args.spef or f"{where}/parasitics/tt_025C_1v80.spef"
    activity_path = args.activity or f"{where}/activity/activity.tcl"
    liberty_paths = args.liberty or [KIT_LIB] + sorted(glob.glob(f"{where}/power/macro*.lib"))

    for path in [netlist_path, spef_path, activity_path] + liberty_paths:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    problems = []
    bounds = read_bounds(args.specification, problems)
    if args.tie_first_bound and problems:
        fail(problems[0])
    figures = read_figures(f"{where}/report.json")
    members, periods = read_clock_report(f"{where}/power/clocks.log")
    if "clk" not in periods:
        fail("the power clock report has no clk")

    # The report's period carries rounding, so the given one is used, but a
    # period of the other grade must not pass unnoticed.
    if abs(periods["clk"] * 1e9 - args.clock_period_ns) > TOLERANCE * args.clock_period_ns:
        fail(f"clock period {args.clock_period_ns:g} ns given, the power report has {periods['clk'] * 1e9:.4f} ns")
    periods["clk"] = args.clock_period_ns * 1e-9
    block = Block(read_netlist(netlist_path), read_liberty(liberty_paths),
                  read_instances(f"{where}/power/instances.tsv"), read_activity(activity_path), periods)
    owners = find_gates(block)
    if args.tie_first_bound:
        tie_first_bound(block, owners, bounds, activity_path, args.tie_first_bound)
        return
    registers = read_registers(block, owners)

    print(f"Power record of {os.path.abspath(where)}, generated by scripts/power_record.py\n")
    print("Typical corner, sign-off workload, clock periods " +
          ", ".join(f"{clock} {period * 1e9:g} ns" for clock, period in sorted(periods.items())) + ".\n"
          f"Activity {os.path.abspath(activity_path)}.\n")
    report_groups(figures)
    macros = report_srams(block, figures)
    report_clock(block, figures, members, spef_path, macros)
    report_registers(block, figures, registers)
    report_register_groups(registers, args.groups)
    report_gates(block, owners, registers, bounds, args.specification, problems)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS {len(set(owners.values()))} clock gate enables above their registers' load rates and "
          f"within the {len(bounds)} bound(s) of {BOUND_SECTION}")


if __name__ == "__main__":
    main()
