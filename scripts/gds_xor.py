#!/usr/bin/env python3
# =============================================================================
# gds_xor.py : base layers of two GDS files compared by XOR
# =============================================================================

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

# Every layer up to and including licon1 that the kit's cells and macros draw
# in this block, named as in the KLayout layer properties of the SkyWater
# 130nm technology of sky130A. A metal-only respin must leave each unchanged.
BASE_LAYERS = (
    ("nwell.drawing",         64, 20),
    ("nwell.pin",             64, 16),
    ("nwell.label",           64,  5),
    ("dnwell.drawing",        64, 18),
    ("pwell.pin",            122, 16),
    ("pwell.label",           64, 59),
    ("diff.drawing",          65, 20),
    ("diff.label",            65,  5),
    ("tap.drawing",           65, 44),
    ("psdm.drawing",          94, 20),
    ("nsdm.drawing",          93, 44),
    ("hvtp.drawing",          78, 44),
    ("npc.drawing",           95, 20),
    ("poly.drawing",          66, 20),
    ("poly.label",            66,  5),
    ("poly.short",            66, 15),
    ("poly.model",            66, 83),
    ("licon1.drawing",        66, 44),
    ("cfom.maskAdd",          22, 21),
    ("cfom.maskDrop",         22, 22),
    ("cp1m.maskAdd",          33, 43),
    ("cp1m.maskDrop",         33, 42),
    ("areaid.core",           81,  2),
    ("areaid.standardc",      81,  4),
    ("areaid.diode",          81, 23),
    ("text.drawing",          83, 44),
    ("prBoundary.boundary",  235,  4),
    ("boundary",             235,  0),
    ("boundary",             236,  0),
)

# li1, mcon and the metal and via layers above it, which B0 may change
UPPER_LAYERS = (67, 68, 69, 70, 71, 72)

LOCATIONS_SHOWN = 5


class XorError(Exception):
    pass


# =============================================================================
# Layout
# =============================================================================

def read_both(first_path, second_path, top_name):
    """Both files in one layout, the second's cells renamed, and both tops."""
    layout = db.Layout()
    layout.read(first_path)
    first_cells = {cell.cell_index() for cell in layout.each_cell()}
    first_top = layout.cell(top_name)
    if first_top is None:
        raise XorError(f"{first_path} has no cell {top_name}")

    # Cells of the same name stay apart, so each file keeps its own hierarchy.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    layout.read(second_path, options)
    second_tops = [cell for cell in layout.top_cells()
                   if cell.cell_index() not in first_cells
                   and cell.name.split("$")[0] == top_name]
    if len(second_tops) != 1:
        raise XorError(f"{second_path} has no single cell {top_name}")
    return layout, first_top, second_tops[0], first_cells


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return None if index is None or index < 0 else index


def occurrences(layout, top):
    """Flat number of placements of every cell below top."""
    counts = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        if cell_index not in counts:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[cell_index] * instance.size()
    return counts


def flat_counts(layout, index, counts):
    """Flat numbers of polygons and texts on one layer below a top."""
    polygons = texts = 0
    for cell_index, times in counts.items():
        shapes = layout.cell(cell_index).shapes(index)
        if shapes.is_empty():
            continue
        cell_texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
        polygons += (shapes.size() - cell_texts) * times
        texts += cell_texts * times
    return polygons, texts


def local_texts(layout, index, cells):
    """Strings and places of the texts of each cell, by the file's cell name."""
    texts = {}
    for cell_index in cells:
        cell = layout.cell(cell_index)
        found = [(shape.text_string, shape.text.x, shape.text.y)
                 for shape in cell.shapes(index).each(db.Shapes.STexts)]
        if found:
            texts[cell.name.split("$")[0]] = sorted(found)
    return texts


# =============================================================================
# Comparison
# =============================================================================

# The workers inherit the layout read before the fork.
SHARED = {}


def xor_layer(job):
    """Differing areas of one layer, flattened, and the first few places."""
    index, with_texts = job
    layout = SHARED["layout"]
    first_top = layout.cell(SHARED["first"])
    second_top = layout.cell(SHARED["second"])
    start = time.time()
    store = db.DeepShapeStore()
    store.threads = 1
    difference = db.Region(first_top.begin_shapes_rec(index), store) ^ \
        db.Region(second_top.begin_shapes_rec(index), store)

    # Texts become 2 x 2 dbu squares, so that one XOR compares their places.
    if with_texts:
        difference += db.Texts(first_top.begin_shapes_rec(index), store).polygons(1) ^ \
            db.Texts(second_top.begin_shapes_rec(index), store).polygons(1)
    difference = difference.merged()

    places = []
    for polygon in difference.each():
        centre = polygon.bbox().center()
        places.append(f"({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f})")
        if len(places) == LOCATIONS_SHOWN:
            break
    return difference.count(), places, time.time() - start


def all_layers(layout, first_counts, second_counts):
    """Every layer drawn in either file, named by its numbers."""
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(flat_counts(layout, index, counts) != (0, 0) for counts in (first_counts, second_counts)):
            found.append((f"{info.layer}/{info.datatype}", info.layer, info.datatype))
    return sorted(set(found), key=lambda item: (item[1], item[2]))


def compare(arguments):
    start = time.time()
    layout, first_top, second_top, first_cells = read_both(arguments.first, arguments.second, arguments.top)
    second_cells = {cell.cell_index() for cell in layout.each_cell()} - first_cells
    print(f"read both files in {time.time() - start:.0f} s, {len(first_cells)} and {len(second_cells)} cells")
    first_counts = occurrences(layout, first_top)
    second_counts = occurrences(layout, second_top)

    failures = []
    layers = BASE_LAYERS
    if arguments.all_layers:
        layers = all_layers(layout, first_counts, second_counts)
    listed = {(layer, datatype) for _, layer, datatype in layers}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in listed or info.layer in UPPER_LAYERS:
            continue
        if any(flat_counts(layout, index, counts) != (0, 0) for counts in (first_counts, second_counts)):
            failures.append(f"{info.layer}/{info.datatype}: drawn but neither compared nor above licon1")

    jobs = {}
    totals = {}
    for name, layer, datatype in layers:
        label = f"{name} {layer}/{datatype}"
        index = layer_index(layout, layer, datatype)
        if index is None:
            failures.append(f"{label}: missing from both files")
            continue
        first_polygons, first_texts = flat_counts(layout, index, first_counts)
        second_polygons, second_texts = flat_counts(layout, index, second_counts)
        totals[label] = (first_polygons + first_texts, second_polygons + second_texts)
        jobs[label] = (index, first_texts + second_texts > 0)

        for path, count in ((arguments.first, totals[label][0]), (arguments.second, totals[label][1])):
            if count == 0:
                failures.append(f"{label}: missing or without shapes in {path}")

        # Text strings are compared in each cell, since the XOR sees only places.
        if first_texts or second_texts:
            first_strings = local_texts(layout, index, first_cells)
            second_strings = local_texts(layout, index, second_cells)
            changed = sorted(cell for cell in set(first_strings) | set(second_strings)
                             if first_strings.get(cell) != second_strings.get(cell))
            if changed:
                failures.append(f"{label}: texts differ in {len(changed)} cells, "
                                f"{' '.join(changed[:LOCATIONS_SHOWN])}")

    # One layer per worker, biggest first
    SHARED.update(layout=layout, first=first_top.cell_index(), second=second_top.cell_index())
    order = sorted(jobs, key=lambda label: -sum(totals[label]))
    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        results = dict(zip(order, pool.map(xor_layer, [jobs[label] for label in order], chunksize=1)))

    print(f"{'layer':28} {'first':>12} {'second':>12} {'areas':>7} {'time':>6}")
    for label in jobs:
        areas, places, seconds = results[label]
        print(f"{label:28} {totals[label][0]:>12} {totals[label][1]:>12} {areas:>7} {seconds:>5.0f}s")
        if areas and label.split()[0] in arguments.may_differ:
            print(f"DIFFERS {label}: {areas} differing area{'s' if areas > 1 else ''}, at {' '.join(places)}")
        elif areas:
            failures.append(f"{label}: {areas} differing area{'s' if areas > 1 else ''}, at {' '.join(places)}")

    print(f"compared {len(jobs)} layers in {time.time() - start:.0f} s")
    return failures


def main():
    parser = argparse.ArgumentParser(description="XOR of the base layers of two GDS files")
    parser.add_argument("first", help="reference GDS")
    parser.add_argument("second", help="GDS to compare with it")
    parser.add_argument("--top", default="gcv", help="top cell of both files")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once")
    parser.add_argument("--all-layers", action="store_true", help="compare every drawn layer, not only the base layers")
    parser.add_argument("--may-differ", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="a layer that is listed, not failed, when it differs")
    arguments = parser.parse_args()

    try:
        failures = compare(arguments)
    except Exception as error:
        print(f"FAIL gds xor: {error}")
        print("GDS XOR FAILED")
        return 1

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        scope = "drawn layers" if arguments.all_layers else "layers through licon1"
        print(f"GDS XOR FAILED: {len(failures)} findings on the {scope}")
        return 1
    if arguments.all_layers:
        print(f"GDS XOR PASSED: every drawn layer equal but those listed as DIFFERS")
    else:
        print(f"GDS XOR PASSED: {len(BASE_LAYERS)} layers through licon1 equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
