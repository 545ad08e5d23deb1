#!/usr/bin/env python3
# =============================================================================
# spare_map.py : spare groups and their use in a metal respin
# =============================================================================

import argparse
import collections
import os
import re
import sys

GATE_LIMIT = 30
SPARE_CELL = re.compile(r"^spare_(\d+)_(tie|flop0|flop1|nand2_1|nor2_1|inv_1|mux2_1|a21oi_1)$")
KINDS = ("flop0", "flop1", "nand2_1", "nor2_1", "inv_1", "mux2_1", "a21oi_1")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class MapError(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================

def read_lef(path, masters):
    """Size and input pins of each master named."""
    sizes = {}
    inputs = collections.defaultdict(set)
    master = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in masters else None
                pin = None
            elif master is None:
                continue
            elif words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                inputs[master].add(pin)
    missing = set(masters) - set(sizes)
    if missing:
        raise MapError(f"{path} has no size for {' '.join(sorted(missing))}")
    return sizes, inputs


def read_def(path):
    """Units, spare cells with master and place, and the nets on spare pins."""
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")
    units = None
    cells = {}
    pin_nets = {}
    net_pins = {}
    section = None
    statement = ""
    net = None
    pins = []
    open_list = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None

            # Components, one statement each up to its semicolon
            elif section == "COMPONENTS":
                statement += " " + line
                if ";" not in line:
                    continue
                parts = statement.split()
                statement = ""
                if parts[0] == "-" and parts[1].startswith("spare_"):
                    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(parts))
                    cells[parts[1]] = {
                        "master": parts[2],
                        "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
                    }

            # Net connections come before the first + or ; of a net.
            elif section == "NETS":
                if words[0] == "-":
                    if net is not None:
                        keep_net(net, pins, pin_nets, net_pins)
                    net = words[1]
                    pins = []
                    open_list = True
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif open_list:
                    text = line
                else:
                    continue
                end = min([position for position in (text.find("+"), text.find(";")) if position >= 0],
                          default=-1)
                if end >= 0:
                    text = text[:end]
                    open_list = False
                pins.extend(CONNECTION.findall(text))
    if net is not None:
        keep_net(net, pins, pin_nets, net_pins)
    if units is None or not cells:
        raise MapError(f"{path} has no units or no spare cells")
    return units, cells, pin_nets, net_pins


def keep_net(net, pins, pin_nets, net_pins):
    if any(instance.startswith("spare_") for instance, _ in pins):
        net_pins[net] = frozenset(pins)
        for instance, pin in pins:
            if instance.startswith("spare_"):
                pin_nets[(instance, pin)] = net


def read_usage(path):
    """Lines CHANGE INSTANCE MASTER NET and totals, by change."""
    uses = []
    totals = {}
    if path is None:
        return uses, totals
    with open(path) as usage:
        for number, line in enumerate(usage, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "total" and len(words) == 3 and words[2].isdigit():
                totals[words[1]] = int(words[2])
            elif len(words) == 4:
                uses.append({"change": words[0], "instance": words[1], "master": words[2],
                             "net": words[3], "line": number})
            else:
                raise MapError(f"{path} line {number}: '{line.strip()}' is neither a use nor a total")
    return uses, totals


# =============================================================================
# Spare groups
# =============================================================================

def build_groups(cells, units, sizes):
    groups = collections.defaultdict(dict)
    for name, cell in cells.items():
        match = SPARE_CELL.match(name)
        if match and cell["place"]:
            groups[int(match.group(1))][match.group(2)] = name
    places = {}
    for group, members in groups.items():
        boxes = []
        for name in members.values():
            x, y, orientation = cells[name]["place"]
            width, height = sizes[cells[name]["master"]]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x / units, y / units, x / units + width, y / units + height))
        places[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                         (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return groups, places


def used_cells(groups, a0, b0, inputs):
    """Spare cells whose tied inputs left the tie or whose output gained loads."""
    _, a0_cells, a0_pins, a0_nets = a0
    _, b0_cells, b0_pins, b0_nets = b0
    used = {}
    for group, members in groups.items():
        ties = {f"spare_{group}_low", f"spare_{group}_high"}
        for kind, name in members.items():
            if kind == "tie":
                continue
            master = a0_cells[name]["master"]
            reasons = []
            for pin in sorted(inputs[master]):
                if a0_pins.get((name, pin)) in ties and b0_pins.get((name, pin)) not in ties:
                    reasons.append(f"{pin} on {b0_pins.get((name, pin), 'no net')}")
            for pin in ("Y", "X", "Q"):
                before = a0_nets.get(a0_pins.get((name, pin)), frozenset())
                after = b0_nets.get(b0_pins.get((name, pin)), frozenset())
                if before != after:
                    reasons.append(f"{pin} drives {b0_pins.get((name, pin), 'no net')}")
            if reasons:
                used[name] = reasons
    return used


# =============================================================================
# Checks
# =============================================================================

def check(groups, a0, b0, uses, totals, used):
    findings = []
    _, a0_cells, _, _ = a0
    _, b0_cells, b0_pins, _ = b0
    spares = {name: kind for members in groups.values() for kind, name in members.items()}

    # A metal change keeps every spare cell where it was
    for name in sorted(spares):
        if b0_cells.get(name) != a0_cells[name]:
            findings.append(f"spare {name} is changed, moved or removed in B0")

    listed = {}
    for use in uses:
        name = use["instance"]
        where = f"line {use['line']}, change {use['change']}"
        if name not in spares or spares[name] == "tie":
            findings.append(f"{where}: {name} is not a spare gate")
            continue
        if name in listed:
            findings.append(f"{where}: {name} is used again, first in change {listed[name]['change']}")
            continue
        listed[name] = use
        master = b0_cells.get(name, {}).get("master")
        if use["master"] != master:
            findings.append(f"{where}: {name} is {master}, not {use['master']}")
        if use["net"] not in {net for (instance, _), net in b0_pins.items() if instance == name}:
            findings.append(f"{where}: {name} has no pin on net {use['net']} in B0")
        if name not in used:
            findings.append(f"{where}: {name} is listed but all its inputs are on its tie in B0")

    for name in sorted(set(used) - set(listed)):
        findings.append(f"{name} is used in B0 ({', '.join(used[name])}) but not listed")

    counts = collections.Counter(use["change"] for use in listed.values())
    for change in totals:
        counts[change] += 0
    for change in sorted(counts):
        if counts[change] > GATE_LIMIT:
            findings.append(f"change {change} uses {gates(counts[change])}, over the limit of {GATE_LIMIT}")
        if totals.get(change) != counts[change]:
            findings.append(f"change {change} lists {gates(counts[change])}, its total line says "
                            f"{totals.get(change, 'nothing')}")
    return findings, listed, counts


# =============================================================================
# Map
# =============================================================================

def place_order(name):
    group, kind = SPARE_CELL.match(name).groups()
    return int(group), KINDS.index(kind)


def gates(count):
    return f"{count} gate" if count == 1 else f"{count} gates"


def table(header, rows):
    columns = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in columns)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, columns)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, columns)).rstrip() for row in rows]
    return lines + [rule, ""]


def short(kind):
    return kind.replace("_1", "")


def write_map(path, groups, places, listed, counts, findings):
    cell_count = sum(len(members) for members in groups.values())
    left = collections.Counter(kind for members in groups.values() for kind, name in members.items()
                               if kind != "tie" and name not in listed)
    lines = [
        ".. " + "-" * 76,
        ".. spare_map.rst : spare groups and their use in B0",
        ".. " + "-" * 76,
        "",
        ".. Generated by scripts/spare_map.py from the A0 and B0 layouts and the",
        "   usage file of the B0 change. Do not edit.",
        "",
        "=" * 28,
        "GCV spare map",
        "=" * 28,
        "",
        "1 Groups",
        "========",
        "",
        f"The A0 layout holds {len(groups)} spare groups of {cell_count} cells. Each group has a",
        "tie cell and the cells named in the table below. The cells that a change",
        "uses are given beside its name, and the centre is that of the group's",
        "cells in um.",
        "",
    ]
    rows = []
    for group in sorted(groups):
        members = groups[group]
        x, y = places[group]
        cells = " ".join(short(kind) for kind in KINDS if kind in members)
        uses = collections.defaultdict(list)
        for kind in KINDS:
            if members.get(kind) in listed:
                uses[listed[members[kind]]["change"]].append(short(kind))
        used = ", ".join(f"{change}: {' '.join(kinds)}" for change, kinds in sorted(uses.items()))
        rows.append([f"spare_{group}", f"{x:.1f}", f"{y:.1f}", cells, used or "none"])
    lines += table(["Group", "X (um)", "Y (um)", "Cells", "Used"], rows)

    lines += ["2 Changes", "=========", ""]
    if listed:
        lines += ["The cells used by each change and the nets that they serve are given in",
                  "the table below.", ""]
        rows = [[use["change"], use["instance"], use["master"], use["net"]]
                for use in sorted(listed.values(), key=lambda use: (use["change"], place_order(use["instance"])))]
        lines += table(["Change", "Instance", "Master", "Net"], rows)
    else:
        lines += ["No spare cell is used.", ""]

    lines += ["3 Totals", "========", "",
              f"Each change may use at most {GATE_LIMIT} spare gates, counted without tie cells.",
              "The table below gives the count of each change.", ""]
    rows = [[change, counts[change], GATE_LIMIT, "over" if counts[change] > GATE_LIMIT else "within"]
            for change in sorted(counts)] or [["none", 0, GATE_LIMIT, "within"]]
    lines += table(["Change", "Gates", "Limit", "Result"], rows)

    lines += ["4 Cells left", "============", "",
              "The spare cells that no change uses are counted by kind in the table below.", ""]
    rows = [[short(kind), left[kind]] for kind in KINDS] + [["total", sum(left.values())]]
    lines += table(["Cell", "Left"], rows)

    if findings:
        lines += ["5 Findings", "==========", "",
                  "The map fails on the findings listed below.", ""]
        lines += [f"* {finding}" for finding in findings] + [""]

    with open(path, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="map of the spare groups and their use in B0")
    parser.add_argument("a0_def")
    parser.add_argument("b0_def")
    parser.add_argument("--usage", help="CHANGE INSTANCE MASTER NET lines and totals")
    parser.add_argument("--lef", required=True, help="cell LEF of the kit")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        a0 = read_def(arguments.a0_def)
        b0 = read_def(arguments.b0_def)
        uses, totals = read_usage(arguments.usage)
        masters = {cell["master"] for cell in a0[1].values()}
        sizes, inputs = read_lef(arguments.lef, masters)
        groups, places = build_groups(a0[1], a0[0], sizes)
        used = used_cells(groups, a0, b0, inputs)
        findings, listed, counts = check(groups, a0, b0, uses, totals, used)
        write_map(arguments.out, groups, places, listed, counts, findings)
    except (MapError, OSError, ValueError, KeyError) as error:
        print(f"FAIL spare map: {error}")
        print("SPARE MAP FAILED")
        return 1

    for finding in findings:
        print(f"FAIL {finding}")
    summary = ", ".join(f"change {change} {gates(counts[change])}" for change in sorted(counts)) or "no change"
    print(f"{len(groups)} groups, {gates(len(listed))} used ({summary}), map in {arguments.out}")
    if findings:
        print(f"SPARE MAP FAILED: {len(findings)} findings")
        return 1
    print("SPARE MAP PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
