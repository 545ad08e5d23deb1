#!/usr/bin/env python3
# =============================================================================
# step_search.py : camera registers that give a STEP-only tile
# =============================================================================

import math
import random
import sys

import gcv_model as model

SEED = 13
DRAWS = 3000
LONG_DRAWS = 50000

WIDTH = 1280
HEIGHT = 800
STEP_LIMIT = 496
STEP_AIM = 512
EXTENT_AIM = 352
OTHER_EXTENT = 176
PROBES = (65535, 4096, 256)
THETA_LIMIT = 1.75

FISHEYE_K = (-0.02, 0.003, -0.0005, 0.00003)
EXTREMES = ((0, 0), (15, 0), (0, 15), (15, 15))


# -----------------------------------------------------------------------------
# Families of register values
# -----------------------------------------------------------------------------

def strong_k(generator):
    """Coefficients of any sign and of magnitudes from 2^-14 to 8."""
    values = []
    for _ in range(4):
        value = generator.choice((-1, 1)) * 2.0 ** generator.uniform(-14.0, 3.0)
        values.append(min(max(int(round(value * (1 << 20))), -(1 << 23)), (1 << 23) - 1))
    return values


def physical_rotation(generator):
    return model.rotation_registers(generator.uniform(-180.0, 180.0),
                                    generator.uniform(-90.0, 90.0),
                                    generator.uniform(-180.0, 180.0))


def free_rotation(generator):
    return {"R%d%d" % (row, column): generator.randint(-32768, 32767)
            for row in range(3) for column in range(3)}


def principal_anywhere(generator):
    return dict(CXO=generator.randint(0, 16 * 1280), CYO=generator.randint(0, 16 * 800))


def fisheye_k(generator):
    return [int(round(value * generator.uniform(0.5, 1.5) * (1 << 20))) for value in FISHEYE_K]


def physical(generator, theta_limit):
    """A rotation, a fisheye polynomial and an output focal length of 100 to
    1200 pixels, drawn again until every corner of tile (0, 0) lies within
    theta_limit of the axis."""
    while True:
        cam = physical_rotation(generator)
        cam.update(principal_anywhere(generator))
        cam["FO"] = generator.randint(16 * 100, 16 * 1200)
        for number, value in enumerate(fisheye_k(generator), start=1):
            cam["K%d" % number] = value
        view = registers(cam, 1, 1, 0, 0)
        if all(model.lens_angles(view, u, v)[0] <= theta_limit
               for u, v in ((0, 0), (16, 0), (0, 16), (16, 16))):
            return cam


def family_physical(generator):
    return physical(generator, THETA_LIMIT)


def family_behind(generator):
    return physical(generator, math.pi)


def family_strong_k(generator):
    cam = physical_rotation(generator)
    cam.update(principal_anywhere(generator))
    cam["FO"] = generator.randint(16 * 100, 16 * 1200)
    for number, value in enumerate(strong_k(generator), start=1):
        cam["K%d" % number] = value
    return cam


def family_free_rotation(generator):
    cam = free_rotation(generator)
    cam.update(principal_anywhere(generator))
    cam["FO"] = generator.randint(0, 16 * 1200)
    for number, value in enumerate(strong_k(generator), start=1):
        cam["K%d" % number] = value
    return cam


def family_null_ray(generator):
    """Short output focal length with the principal point near tile (0, 0),
    so the rotated ray passes close to zero inside the tile."""
    cam = free_rotation(generator)
    cam.update(CXO=generator.randint(-128, 384), CYO=generator.randint(-128, 384),
               FO=generator.randint(0, 64))
    for number, value in enumerate(strong_k(generator), start=1):
        cam["K%d" % number] = value
    return cam


# Name, draw, square pixels (FX = FY)
FAMILIES = (
    ("physical", family_physical, True),
    ("behind", family_behind, True),
    ("strong k", family_strong_k, False),
    ("free rotation", family_free_rotation, False),
    ("null ray", family_null_ray, False),
)


# -----------------------------------------------------------------------------
# Registers and the fit test
# -----------------------------------------------------------------------------

def registers(structure, fx, fy, cx, cy):
    cam = {name: 0 for name, _, _ in model.CAMERA_FIELDS}
    cam.update(structure)
    cam.update(FX=fx, FY=fy, CX=cx, CY=cy, SRC_WIDTH=WIDTH, SRC_HEIGHT=HEIGHT)
    for name, bits, _ in model.CAMERA_FIELDS:
        cam[name] &= (1 << bits) - 1
    return cam


def extent(corners, axis):
    values = [model.sample_position(corners, i, j)[axis] for i, j in EXTREMES]
    return max(values) - min(values)


def saturated(corners):
    return any(value in (-32768, 32767) for corner in corners for value in corner)


def probe(structure):
    """Corners of tile (0, 0) at the largest probe focal length that does
    not saturate, with the source principal point at 0."""
    for focal in PROBES:
        corners = model.tile_corners(registers(structure, focal, focal, 0, 0), 0, 0)
        if not saturated(corners):
            return focal, corners
    return None, None


def scaled_focal(focal, factor):
    value = int(round(focal * factor))
    return value if 1 <= value <= 65535 else None


def try_structure(structure, square):
    """Scales FX and FY so that one axis aims at STEP within the window and
    the other stays small, centres the footprint in the frame, and applies
    the fit test. Returns (ratio, outcome, cam)."""
    focal, corners = probe(structure)
    if focal is None:
        return 0.0, "skipped", None
    spreads = [model.step_spread(corners, axis) for axis in range(2)]
    extents = [max(extent(corners, axis), 1) for axis in range(2)]
    ratio = max(spread / size for spread, size in zip(spreads, extents))
    if square:
        extents = [max(extents)] * 2
    ratios = [spread / size for spread, size in zip(spreads, extents)]
    axis = 0 if ratios[0] >= ratios[1] else 1
    if spreads[axis] == 0:
        return 0.0, "skipped", None

    # Scale is the one free parameter, because the ratio of STEP spread to
    # extent does not depend on the source focal length.
    factors = [0.0, 0.0]
    factors[axis] = max(math.sqrt(STEP_AIM / spreads[axis] * EXTENT_AIM / extents[axis]),
                        STEP_AIM / spreads[axis])
    other = 1 - axis
    factors[other] = factors[axis] if square else min(1.0, OTHER_EXTENT / extents[other])
    fx = scaled_focal(focal, factors[0])
    fy = scaled_focal(focal, factors[1])
    if fx is None or fy is None:
        return ratio, "skipped", None

    corners = model.tile_corners(registers(structure, fx, fy, 0, 0), 0, 0)
    (low_x, high_x), (low_y, high_y) = model.footprint(corners)
    cx = 16 * (WIDTH // 2 - (low_x + high_x) // 2)
    cy = 16 * (HEIGHT // 2 - (low_y + high_y) // 2)
    if not (-32768 <= cx <= 32767 and -32768 <= cy <= 32767):
        return ratio, "skipped", None
    cam = registers(structure, fx, fy, cx, cy)
    corners = model.tile_corners(cam, 0, 0)
    reason = model.fit_test(corners, WIDTH, HEIGHT)[0]
    return ratio, reason if reason else "fits", cam


def margin(cam):
    """Smaller of the STEP spread beyond its limit and the SIZE room, in
    1/16 pixel."""
    corners = model.tile_corners(cam, 0, 0)
    bounds = model.footprint(corners)
    room = min(model.WINDOW - (high - low + 1) for low, high in bounds)
    spread = max(model.step_spread(corners, axis) for axis in range(2))
    return min(spread - STEP_LIMIT, 16 * room)


# -----------------------------------------------------------------------------
# Search and report
# -----------------------------------------------------------------------------

def search(draws, seed):
    results = []
    for index, (name, family, square) in enumerate(FAMILIES):
        generator = random.Random(seed * 100 + index)
        counts = dict(skipped=0, SIZE=0, EDGE=0, STEP=0, fits=0)
        best_ratio = 0.0
        best = None
        for _ in range(draws):
            ratio, reason, cam = try_structure(family(generator), square)
            counts[reason] += 1
            best_ratio = max(best_ratio, ratio)
            if reason == "STEP":
                score = margin(cam)
                if best is None or score > best[0]:
                    best = (score, cam)
        results.append((name, counts, best_ratio, best))
    return results


def describe(cam):
    corners = model.tile_corners(cam, 0, 0)
    bounds = model.footprint(corners)
    lines = ["    corners %s" % " ".join("(%d, %d)" % corner for corner in corners),
             "    footprint x %d to %d, y %d to %d, STEP spread x %d, y %d" % (
                 bounds[0][0], bounds[0][1], bounds[1][0], bounds[1][1],
                 model.step_spread(corners, 0), model.step_spread(corners, 1))]
    values = ["%s=%d" % (name, model.field(cam, name)) for name, _, _ in model.CAMERA_FIELDS]
    for start in range(0, len(values), 8):
        lines.append("    " + " ".join(values[start:start + 8]))
    return lines


def main(arguments):
    draws = LONG_DRAWS if "--long" in arguments else DRAWS
    print("seed %d, %d draws per family, tile (0, 0), frame %d x %d" % (SEED, draws, WIDTH, HEIGHT))
    print("%-14s %7s %7s %7s %7s %7s %7s %10s" % ("family", "draws", "skipped", "SIZE", "EDGE",
                                                 "STEP", "fits", "best ratio"))
    results = search(draws, SEED)
    for name, counts, best_ratio, _ in results:
        print("%-14s %7d %7d %7d %7d %7d %7d %10.3f" % (
            name, draws, counts["skipped"], counts["SIZE"], counts["EDGE"], counts["STEP"],
            counts["fits"], best_ratio))
    for name, counts, _, best in results:
        if best is not None:
            print("STEP_FOUND %s, margin %d/16 pixel" % (name, best[0]))
            for line in describe(best[1]):
                print(line)
    found = sum(counts["STEP"] for _, counts, _, _ in results)
    print("STEP_TILES %d" % found)
    return 0 if found else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
