#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_current_density.py : power grid current density against the LEF limits
# ------------------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

BUCKET = 20000


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def dbu(text):
    return int(round(float(text) * 1000))


# ------------------------------------------------------------------------------
# Technology LEF: layer order and average current limits
# ------------------------------------------------------------------------------

def read_tech(path):
    order = []
    kinds = {}
    limits = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
            order.append(layer)
        elif words[0] == "TYPE" and layer is not None:
            kinds[layer] = words[1]
        elif words[0] == "DCCURRENTDENSITY" and layer is not None:
            if words[1] != "AVERAGE" or len(words) < 4 or words[3] != ";":
                fail(f"limit of {layer} not understood: {line.strip()}")
            limits[layer] = float(words[2])
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = defaultdict(int)
            layer = None
        elif words[0] == "LAYER" and via is not None:
            via_layer = words[1]
        elif words[0] == "RECT" and via is not None:
            vias[via][via_layer] += 1
        elif words[0] == "END" and len(words) == 2:
            if words[1] == via:
                via = None
            elif words[1] == layer:
                layer = None
    routing = [name for name in order if kinds.get(name) == "ROUTING"]
    cut_between = {}
    for index, name in enumerate(order):
        if kinds.get(name) == "CUT" and 0 < index < len(order) - 1:
            cut_between[(order[index - 1], order[index + 1])] = name
    return routing, cut_between, limits, vias


# ------------------------------------------------------------------------------
# Macro LEF: supply pin shapes
# ------------------------------------------------------------------------------

def read_macro_lef(path, macros):
    name = None
    pin = None
    layer = None
    use = None
    shapes = []
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "pins": []}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            macros[name]["size"] = (dbu(words[1]), dbu(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            use = None
            shapes = []
        elif words[0] == "USE" and pin is not None:
            use = words[1]
        elif words[0] == "LAYER" and pin is not None:
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            shapes.append((layer, *[dbu(value) for value in words[1:5]]))
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            if use in ("POWER", "GROUND"):
                macros[name]["pins"].extend(shapes)
            pin = None
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None


def place_rect(rect, x, y, width, height, orient):
    x0, y0, x1, y1 = rect
    if orient == "N":
        points = [(x + x0, y + y0), (x + x1, y + y1)]
    elif orient == "S":
        points = [(x + width - x0, y + height - y0), (x + width - x1, y + height - y1)]
    elif orient == "FN":
        points = [(x + width - x0, y + y0), (x + width - x1, y + y1)]
    elif orient == "FS":
        points = [(x + x0, y + height - y0), (x + x1, y + height - y1)]
    else:
        return None
    return (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
            max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))


# ------------------------------------------------------------------------------
# DEF: via definitions, supply wires and macro placements
# ------------------------------------------------------------------------------

def read_def(path, tech_vias, cut_layers, macros):
    via_cuts = {}
    via_layers = {}
    shapes = defaultdict(list)
    vias = defaultdict(list)
    section = None
    definition = ""
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[3] != "1000":
                fail(f"DEF units of {words[3]} per um, where 1000 are expected")
            if words[0] in ("VIAS", "SPECIALNETS", "COMPONENTS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                definition += " " + line.strip()
                if definition.rstrip().endswith(";"):
                    read_via(definition, via_cuts, via_layers, cut_layers)
                    definition = ""
            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    place_macro(statement, macros, shapes)
                    statement = ""
            elif section == "SPECIALNETS":
                read_wire(line, shapes, vias, via_cuts, via_layers, tech_vias, cut_layers)
    return shapes, vias


def read_via(definition, via_cuts, via_layers, cut_layers):
    words = definition.split()
    name = words[1]
    if "LAYERS" in words:
        index = words.index("LAYERS")
        cut = words[index + 2]
        rows, cols = 1, 1
        if "ROWCOL" in words:
            index = words.index("ROWCOL")
            rows, cols = int(words[index + 1]), int(words[index + 2])
        via_cuts[name] = rows * cols
        via_layers[name] = cut
    else:
        counts = defaultdict(int)
        for match in re.finditer(r"\+ RECT (\S+)", definition):
            counts[match.group(1)] += 1
        cuts = [layer for layer in counts if layer in cut_layers]
        if len(cuts) == 1:
            via_cuts[name] = counts[cuts[0]]
            via_layers[name] = cuts[0]


def place_macro(statement, macros, shapes):
    words = statement.split()
    if len(words) < 3 or words[2] not in macros:
        return
    macro = macros[words[2]]
    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if not match or macro["size"] is None:
        fail(f"placement of {words[1]} not understood")
    x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
    for layer, *rect in macro["pins"]:
        placed = place_rect(rect, x, y, *macro["size"], orient)
        if placed is None:
            fail(f"orientation {orient} of {words[1]} not handled")
        add_shape(shapes, layer, placed)


def add_shape(shapes, layer, rect):
    shapes[layer].append(rect)


WIRE = re.compile(r"^\s*(?:- \S+ .*)?(?:\+ ROUTED|NEW) (\S+) (\d+)(.*)$")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def read_wire(line, shapes, vias, via_cuts, via_layers, tech_vias, cut_layers):
    match = WIRE.match(line)
    if not match:
        return
    layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
    rest = re.sub(r"\+ SHAPE \S+", "", rest).replace(";", " ")
    points = []
    x = y = None
    for point in POINT.finditer(rest):
        x = x if point.group(1) == "*" else int(point.group(1))
        y = y if point.group(2) == "*" else int(point.group(2))
        points.append((x, y))
    tail = rest[rest.rfind(")") + 1:].split() if ")" in rest else []
    if tail:
        name = tail[0]
        if name in via_cuts:
            vias[via_layers[name]].append((points[-1][0], points[-1][1], via_cuts[name], name))
        elif name in tech_vias:
            cuts = [count for cut, count in tech_vias[name].items() if cut in cut_layers]
            if len(cuts) != 1:
                fail(f"via {name} has no single cut layer")
            cut = [cut for cut in tech_vias[name] if cut in cut_layers][0]
            vias[cut].append((points[-1][0], points[-1][1], cuts[0], name))
        else:
            fail(f"via {name} of the supply wiring is defined nowhere")
        return
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        half = width // 2
        add_shape(shapes, layer, (min(x0, x1) - (half if y0 == y1 else half), min(y0, y1) - half,
                                  max(x0, x1) + half, max(y0, y1) + half))


# ------------------------------------------------------------------------------
# Spatial buckets
# ------------------------------------------------------------------------------

def bucket_rects(rects):
    buckets = defaultdict(list)
    for rect in rects:
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                buckets[(bx, by)].append(rect)
    return buckets


def bucket_points(points):
    buckets = defaultdict(list)
    for point in points:
        buckets[(point[0] // BUCKET, point[1] // BUCKET)].append(point)
    return buckets


def segment_width(buckets, x0, y0, x1, y1):
    best = None
    for rect in buckets.get((x0 // BUCKET, y0 // BUCKET), []):
        if rect[0] <= min(x0, x1) and rect[2] >= max(x0, x1) and rect[1] <= min(y0, y1) and rect[3] >= max(y0, y1):
            width = rect[3] - rect[1] if y0 == y1 else rect[2] - rect[0]
            best = width if best is None else max(best, width)
    return best


def via_cuts_at(buckets, x0, y0, x1, y1):
    found = []
    for bx in range(min(x0, x1) // BUCKET, max(x0, x1) // BUCKET + 1):
        for by in range(min(y0, y1) // BUCKET, max(y0, y1) // BUCKET + 1):
            for x, y, cuts, name in buckets.get((bx, by), []):
                if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1):
                    found.append((cuts, x, y))
    return found


# ------------------------------------------------------------------------------
# Currents
# ------------------------------------------------------------------------------

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def check_rail(rail, path, routing, cut_between, limits, shape_buckets, via_buckets, target):
    worst = {}
    problems = []
    ambiguous = 0
    count = 0
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{rail}: {error}")
    reader = csv.reader(handle)
    if next(reader, None) != HEADER:
        fail(f"{rail}: {path} does not start with the expected header")
    for number, row in enumerate(reader, start=2):
        try:
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1 = dbu(row[1]), dbu(row[2]), dbu(row[4]), dbu(row[5])
            current = abs(float(row[6])) * 1000.0
        except (IndexError, ValueError):
            fail(f"{rail}: line {number} of {path} not understood: {','.join(row)}")
        if len(row) != 7 or not math.isfinite(current):
            fail(f"{rail}: line {number} of {path} not understood: {','.join(row)}")
        count += 1
        if layer0 == layer1:
            layer = layer0
            if layer not in routing:
                fail(f"{rail}: line {number} lies on {layer}, which is no routing layer")
            if x0 != x1 and y0 != y1:
                fail(f"{rail}: line {number} is a diagonal segment on {layer}")
            width = segment_width(shape_buckets.get(layer, {}), x0, y0, x1, y1)
            if width is None:
                fail(f"{rail}: no {layer} shape holds the segment of line {number} "
                     f"({row[1]}, {row[2]}) to ({row[4]}, {row[5]})")
            value = current / (width / 1000.0)
            unit = "mA/um"
            kind = "segment"
            where = ((x0 + x1) / 2000.0, (y0 + y1) / 2000.0)
            note = f"{width / 1000.0:.2f} um wide"
        else:
            pair = tuple(sorted((layer0, layer1), key=lambda name: routing.index(name) if name in routing else -1))
            layer = cut_between.get(pair)
            if layer is None:
                fail(f"{rail}: line {number} joins {layer0} and {layer1}, which no cut layer joins")
            found = via_cuts_at(via_buckets.get(layer, {}), x0, y0, x1, y1)
            if not found:
                fail(f"{rail}: no {layer} via found for line {number} "
                     f"({row[1]}, {row[2]}) to ({row[4]}, {row[5]})")
            cuts = min(item[0] for item in found)
            if len({item[0] for item in found}) > 1:
                ambiguous += 1
            value = current / cuts
            unit = "mA/cut"
            kind = "cut"
            where = (found[0][1] / 1000.0, found[0][2] / 1000.0)
            note = f"{cuts} cuts, {current:.3f} mA in all"
        if layer not in limits:
            fail(f"{rail}: {layer} has no average current limit in the technology LEF")
        fraction = value / limits[layer]
        if layer not in worst or fraction > worst[layer][0]:
            worst[layer] = (fraction, value, unit, kind, where, note)
        if fraction > target:
            problems.append((fraction, layer, value, unit, where, note))
    handle.close()
    if count == 0:
        fail(f"{rail}: {path} holds no resistors")
    return worst, problems, ambiguous, count


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--current", action="append", required=True, help="RAIL=FILE")
    parser.add_argument("--target", type=float, default=0.8)
    args = parser.parse_args()

    routing, cut_between, limits, tech_vias = read_tech(args.tech_lef)
    cut_layers = set(cut_between.values())
    macros = {}
    for path in args.lef:
        read_macro_lef(path, macros)
    shapes, vias = read_def(args.def_file, tech_vias, cut_layers, macros)
    shape_buckets = {layer: bucket_rects(rects) for layer, rects in shapes.items()}
    via_buckets = {layer: bucket_points(points) for layer, points in vias.items()}

    failed = False
    for item in args.current:
        if "=" not in item:
            fail(f"--current {item} is not RAIL=FILE")
        rail, path = item.split("=", 1)
        worst, problems, ambiguous, count = check_rail(
            rail, path, routing, cut_between, limits, shape_buckets, via_buckets, args.target)
        print(f"{rail}: {count} resistors read from {path}")
        print(f"  {'layer':<6} {'worst':>16} {'limit':>8} {'fraction':>9}  {'at (x, y) um':<22} detail")
        for layer in sorted(worst, key=lambda name: (routing + sorted(cut_layers)).index(name)
                            if name in routing + sorted(cut_layers) else 99):
            fraction, value, unit, kind, where, note = worst[layer]
            print(f"  {layer:<6} {value:9.4f} {unit:<6} {limits[layer]:8.2f} {fraction:9.3f}  "
                  f"({where[0]:.2f}, {where[1]:.2f}){'':<4} {kind}, {note}")
        if ambiguous:
            print(f"  {ambiguous} resistors lie on vias of different cut counts; each took the fewest cuts")
        for fraction, layer, value, unit, where, note in sorted(problems, reverse=True)[:20]:
            print(f"FAIL {rail} {layer} {value:.4f} {unit} at ({where[0]:.2f}, {where[1]:.2f}) "
                  f"is {fraction:.3f} of the limit, above {args.target}; {note}")
        if problems:
            print(f"FAIL {rail}: {len(problems)} resistors above {args.target} of their limit")
            failed = True
    if failed:
        print(f"current density: FAIL (target {args.target} of the average limit)")
        sys.exit(1)
    print(f"current density: PASS, every segment and cut within {args.target} of its average limit")


if __name__ == "__main__":
    main()
