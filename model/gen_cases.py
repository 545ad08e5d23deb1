#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : test-case generator for the top-level testbench
# =============================================================================

import math
import os
import random
import sys

import gcv_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")

# -----------------------------------------------------------------------------
# Thresholds and register map
# -----------------------------------------------------------------------------

MEAN_DELTA = 8
CORR_RHO2 = 0xE000
VAR_FLOOR = 0x30000
THRESHOLDS = (MEAN_DELTA, CORR_RHO2, VAR_FLOOR)

ADDRESS_CTRL = 0x004
ADDRESS_IRQ_ENABLE = 0x00C
ADDRESS_MEAN_DELTA = 0x010
ADDRESS_CORR_RHO2 = 0x014
ADDRESS_VAR_FLOOR = 0x018
ADDRESS_COMMIT = 0x01C
ADDRESS_CAMERA = 0x100

IRQ_RETIRED = 0x8
END = 0xFFFFFFFF

# Margins that every tile meant to pass must keep against the thresholds
PASS_RHO2 = 0.98
PASS_MEAN = 2.0

# -----------------------------------------------------------------------------
# Camera models
# -----------------------------------------------------------------------------

FISHEYE_K = (-0.02, 0.003, -0.0005, 0.00003)

CAMERA_MODELS = (
    dict(name="front", yaw=0.0, pitch=-30.0, roll=0.0, fo=600.0,
         fx=332.0, fy=331.0, cx=641.5, cy=398.25, k=(-0.020, 0.0030, -0.00050, 0.000030)),
    dict(name="left", yaw=25.0, pitch=-20.0, roll=5.0, fo=592.0,
         fx=328.0, fy=329.0, cx=637.75, cy=402.5, k=(-0.021, 0.0032, -0.00052, 0.000031)),
    dict(name="rear", yaw=-20.0, pitch=-35.0, roll=-4.0, fo=608.0,
         fx=335.0, fy=334.5, cx=643.0, cy=396.0, k=(-0.019, 0.0028, -0.00047, 0.000028)),
    dict(name="right", yaw=-49.0, pitch=-10.0, roll=3.0, fo=600.0,
         fx=330.0, fy=330.5, cx=639.25, cy=401.0, k=(-0.0205, 0.0031, -0.00049, 0.000029)),
)

# Narrow lens whose whole source frame lies inside the output view
EDGE_MODEL = dict(name="edge", yaw=0.0, pitch=0.0, roll=0.0, fo=992.0,
                  fx=1265.0, fy=1265.0, cx=640.0, cy=400.0, k=FISHEYE_K)

# Same lens on a smaller sensor
NARROW_MODEL = dict(EDGE_MODEL, name="edge, narrow", fx=1000.0, fy=1000.0, cx=500.0, cy=320.0,
                    width=1000, height=640)

# Short output focal length, so the centre tiles need more than 24 rows
SIZE_MODEL = dict(name="size", yaw=0.0, pitch=-10.0, roll=0.0, fo=190.0,
                  fx=330.0, fy=330.0, cx=640.0, cy=400.0, k=FISHEYE_K)

# Second model of the front camera, written in mid-frame
FRONT_SECOND = dict(CAMERA_MODELS[0], name="front, second", yaw=6.0, pitch=-27.0, cx=644.0)

# Register values from model/step_search.py whose tile (0, 0) is unchecked
# for STEP alone. No physical camera gives such a tile.
STEP_MODELS = (
    dict(name="step, strong k", registers=dict(
        R00=-1103, R01=-901, R02=16322, R10=-10953, R11=-12103, R12=-1409, R20=12134,
        R21=-11007, R22=212, CXO=7552, CYO=6597, FO=18749,
        K1=735990, K2=3324932, K3=323880, K4=1140880,
        FX=78, FY=76, CX=1168, CY=2688, SRC_WIDTH=1280, SRC_HEIGHT=800)),
    dict(name="step, free rotation", registers=dict(
        R00=21750, R01=22904, R02=6889, R10=30461, R11=7973, R12=-256, R20=29497,
        R21=-13865, R22=-30580, CXO=137, CYO=1668, FO=5401,
        K1=-654, K2=-2541478, K3=-13889, K4=97259,
        FX=2, FY=11, CX=10192, CY=7664, SRC_WIDTH=1280, SRC_HEIGHT=800)),
    dict(name="step, null ray", registers=dict(
        R00=-19860, R01=-2432, R02=21092, R10=-21585, R11=-10750, R12=-692, R20=-21122,
        R21=-13737, R22=-9657, CXO=202, CYO=127, FO=19,
        K1=73, K2=720909, K3=412, K4=7118,
        FX=7, FY=4, CX=10320, CY=6528, SRC_WIDTH=1280, SRC_HEIGHT=800)),
)


def camera_registers(parameters):
    if "registers" in parameters:
        return {name: parameters["registers"][name] & ((1 << bits) - 1)
                for name, bits, _ in model.CAMERA_FIELDS}
    cam = {name: 0 for name, _, _ in model.CAMERA_FIELDS}
    cam.update(model.rotation_registers(parameters.get("yaw", 0.0), parameters.get("pitch", 0.0),
                                        parameters.get("roll", 0.0)))
    values = dict(
        CXO=parameters.get("cxo", 640.0) * 16,
        CYO=parameters.get("cyo", 400.0) * 16,
        FO=parameters.get("fo", 600.0) * 16,
        FX=parameters["fx"] * 16,
        FY=parameters["fy"] * 16,
        CX=parameters["cx"] * 16,
        CY=parameters["cy"] * 16,
    )
    for number, value in enumerate(parameters.get("k", FISHEYE_K), start=1):
        values["K%d" % number] = value * (1 << 20)
    for name, value in values.items():
        cam[name] = int(round(value))
    cam["SRC_WIDTH"] = parameters.get("width", 1280)
    cam["SRC_HEIGHT"] = parameters.get("height", 800)
    for name, bits, _ in model.CAMERA_FIELDS:
        cam[name] &= (1 << bits) - 1
    return cam


# -----------------------------------------------------------------------------
# Source pattern and dewarped tiles
# -----------------------------------------------------------------------------

def triangle(value):
    return 255 - (value & 255) if value & 128 else value & 255


def source_pixel(camera, x, y):
    if camera == 3 and x < 160:
        return 16
    return triangle(3 * x + 40 * camera) + triangle(2 * x + 5 * y + 20 * camera)


def source_sample(camera, cam, sx, sy):
    """Bilinear value of the source at a real position, edges extended."""
    width = model.field(cam, "SRC_WIDTH")
    height = model.field(cam, "SRC_HEIGHT")

    def pixel(x, y):
        return source_pixel(camera, min(max(x, 0), width - 1), min(max(y, 0), height - 1))

    x0 = math.floor(sx)
    y0 = math.floor(sy)
    fx = sx - x0
    fy = sy - y0
    top = pixel(x0, y0) * (1 - fx) + pixel(x0 + 1, y0) * fx
    bottom = pixel(x0, y0 + 1) * (1 - fx) + pixel(x0 + 1, y0 + 1) * fx
    return top * (1 - fy) + bottom * fy


def dewarped_tile(camera, cam, tile_x, tile_y):
    """The engine's correct tile: the source resampled at the double-precision
    sample position of every output pixel, rounded to 8 bits."""
    tile = []
    for j in range(model.TILE):
        row = []
        for i in range(model.TILE):
            sx, sy = model.lens_point(cam, model.TILE * tile_x + i, model.TILE * tile_y + j)
            row.append(min(255, int(source_sample(camera, cam, sx, sy) + 0.5)))
        tile.append(row)
    return tile


def tile_mean(tile):
    return sum(sum(row) for row in tile) / 256.0


# Captured-tile faults

def brightness(offset):
    return lambda tile: [[min(255, max(0, pixel + offset)) for pixel in row] for row in tile]


def rolled(shift):
    """Content moved by shift pixels on both axes, wrapping inside the tile."""
    return lambda tile: [[tile[(j + shift) % 16][(i + shift) % 16] for i in range(16)]
                         for j in range(16)]


def noisy(level, amplitude, seed):
    generator = random.Random(seed)
    return lambda tile: [[level + generator.randint(-amplitude, amplitude) for _ in range(16)]
                         for _ in range(16)]


def recentred(level, scale):
    """Texture of the tile scaled down and moved to a mean of level."""
    def transform(tile):
        mean = tile_mean(tile)
        return [[min(255, max(0, int(round(level + (pixel - mean) * scale)))) for pixel in row]
                for row in tile]
    return transform


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def camera_writes(camera, cam):
    base = ADDRESS_CAMERA + 0x80 * camera
    return [(base + 4 * index, cam[name]) for index, (name, _, _) in enumerate(model.CAMERA_FIELDS)]


class Case:
    def __init__(self, name, models, lookahead):
        self.name = name
        self.models = [camera_registers(parameters) for parameters in models]
        self.lookahead = lookahead
        self.staging = list(self.models)
        self.commit = [True] * 4
        self.shadow = [None] * 4
        self.second = None
        self.order = model.CornerOrder()
        self.tiles = []
        self.jobs = []
        self.expect = []
        self.counts = dict(checked=0, mean=0, corr=0, low=0, SIZE=0, EDGE=0, STEP=0)
        self.notes = []

    def configuration(self):
        writes = [(ADDRESS_MEAN_DELTA, MEAN_DELTA),
                  (ADDRESS_CORR_RHO2, CORR_RHO2),
                  (ADDRESS_VAR_FLOOR, VAR_FLOOR),
                  (ADDRESS_IRQ_ENABLE, IRQ_RETIRED)]
        for camera, cam in enumerate(self.models):
            writes += camera_writes(camera, cam)
        writes.append((ADDRESS_COMMIT, 0xF))
        writes.append((ADDRESS_CTRL, 1 | (int(self.lookahead) << 1)))
        return writes

    def rewrite(self, camera, parameters):
        self.second = (camera, camera_registers(parameters))

    def regs(self, camera):
        if self.shadow[camera] is None:
            raise ValueError("%s: camera %d has no model before its tile (0, 0)" % (self.name, camera))
        return self.shadow[camera]

    def add(self, camera, tile_x, tile_y, transform=None, constant=None, gap=0,
            one_by_one=False, reconfigure=False, intent="pass"):
        if (tile_x, tile_y) == (0, 0) and self.commit[camera]:
            self.shadow[camera] = self.staging[camera]
            self.commit[camera] = False
        cam = self.regs(camera)
        self.order.job(camera, tile_x, tile_y)
        self.jobs.append((camera, tile_x, tile_y, one_by_one))

        if constant is None:
            captured = dewarped_tile(camera, cam, tile_x, tile_y)
            if transform is not None:
                captured = transform(captured)
        else:
            if constant == "centre":
                sx, sy = model.lens_point(cam, 16 * tile_x + 8, 16 * tile_y + 8)
                constant = min(255, int(source_sample(camera, cam, sx, sy) + 0.5))
            elif constant == "mean":
                constant = int(round(tile_mean(dewarped_tile(camera, cam, tile_x, tile_y))))
            captured = [[constant] * 16 for _ in range(16)]

        record, tile_sums, reason, result = model.check_tile(
            cam, camera, tile_x, tile_y, captured,
            lambda x, y: source_pixel(camera, x, y), THRESHOLDS)
        self.check_intent(camera, tile_x, tile_y, intent, reason, result, tile_sums)

        self.jobs[-1] += (reason is None,)
        if reason is None:
            self.counts["checked"] += 1
            self.counts["mean"] += result[0]
            self.counts["corr"] += result[1]
            self.counts["low"] += result[2]
        else:
            self.counts[reason] += 1

        header = (gap << 16) | (camera << 14) | (tile_y << 8) | tile_x
        control = 128 | (int(one_by_one) << 9) | (int(reconfigure) << 10)
        words = []
        if constant is not None:
            control |= (1 << 8) | (constant << 16)
        else:
            for beat in range(128):
                row = captured[beat // 8]
                column = 2 * (beat % 8)
                words.append(row[column] | (row[column + 1] << 8))
        self.tiles.append([header, control] + words)
        self.expect.append([record] + list(tile_sums))

        if reconfigure:
            camera_written, cam_written = self.second
            self.staging[camera_written] = cam_written
            self.commit[camera_written] = True
        return reason, result

    def add_first(self, camera, **options):
        """Tile (0, 0), which loads the model: the dewarped tile if it fits,
        a constant one otherwise."""
        self.shadow[camera] = self.staging[camera]
        self.commit[camera] = False
        corners = model.tile_corners(self.staging[camera], 0, 0)
        cam = self.staging[camera]
        reason = model.fit_test(corners, model.field(cam, "SRC_WIDTH"), model.field(cam, "SRC_HEIGHT"))[0]
        if reason is None:
            return self.add(camera, 0, 0, **options)
        return self.add(camera, 0, 0, constant=64, intent=reason, **options)

    def check_intent(self, camera, tile_x, tile_y, intent, reason, result, tile_sums):
        where = "%s: camera %d tile (%d, %d)" % (self.name, camera, tile_x, tile_y)
        if intent is None:
            return
        if intent in ("SIZE", "EDGE", "STEP"):
            if reason != intent:
                raise ValueError("%s retired %s, not %s" % (where, reason, intent))
            return
        if reason is not None:
            raise ValueError("%s retired unchecked %s" % (where, reason))
        outcome = {(False, False, False): "pass", (True, False, False): "mean",
                   (False, True, False): "corr", (True, True, False): "both",
                   (False, False, True): "low", (True, False, True): "mean low"}[tuple(result)]
        if outcome != intent:
            raise ValueError("%s gave %s, not %s" % (where, outcome, intent))
        if intent == "pass":
            rho2 = model.correlation_squared(tile_sums)
            mean = abs(tile_sums[0] - tile_sums[1]) / 256.0
            if rho2 < PASS_RHO2 or mean > PASS_MEAN:
                raise ValueError("%s passes with rho2 %.4f, mean %.2f" % (where, rho2, mean))

    def lookahead_corners(self):
        """CNT_CORNERS when every tile is one by one and look-ahead is on: each
        checked tile in raster order queues a look-ahead before the next header."""
        if not self.lookahead or not all(job[3] for job in self.jobs):
            return None
        order = model.CornerOrder()
        record = [None] * 4
        for camera, tile_x, tile_y, _, checked in self.jobs:
            if record[camera] != (tile_x, tile_y):
                order.job(camera, tile_x, tile_y)
            record[camera] = None
            state = order.cameras[camera]
            if checked and state.raster and (tile_x, tile_y) != (79, 49):
                record[camera] = state.expected
                order.job(camera, *state.expected)
        return order.count

    def totals(self):
        counts = self.counts
        values = (counts["checked"], counts["mean"], counts["corr"], counts["low"],
                  counts["SIZE"], counts["EDGE"], counts["STEP"], self.order.count)
        return [value & 0xFFFF for value in values]

    def write(self, directory):
        def save(suffix, lines):
            with open(os.path.join(directory, "%s.%s.hex" % (self.name, suffix)), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))

        def config_lines(writes):
            return ["%012x" % ((address << 32) | data) for address, data in writes] + ["f00000000000"]

        save("cfg", config_lines(self.configuration()))
        if self.second is not None:
            camera, cam = self.second
            save("cfg2", config_lines(camera_writes(camera, cam) + [(ADDRESS_COMMIT, 1 << camera)]))
        save("tiles", ["%08x" % word for tile in self.tiles for word in tile] + ["%08x" % END])
        save("expect", ["%08x" % word for words in self.expect for word in words] + ["%08x" % END])
        save("totals", ["%04x" % value for value in self.totals()] + ["%08x" % END])


# -----------------------------------------------------------------------------
# Tile searches
# -----------------------------------------------------------------------------

def footprints(cam):
    grid = {(x, y): model.lens_corner(cam, 16 * x, 16 * y)
            for y in range(model.GRID_HEIGHT + 1) for x in range(model.GRID_WIDTH + 1)}
    table = {}
    for tile_y in range(model.GRID_HEIGHT):
        for tile_x in range(model.GRID_WIDTH):
            corners = (grid[tile_x, tile_y], grid[tile_x + 1, tile_y],
                       grid[tile_x, tile_y + 1], grid[tile_x + 1, tile_y + 1])
            table[tile_x, tile_y] = (corners, model.footprint(corners))
    return table


def margins(bounds, width, height):
    """Distance of the footprint inside each frame edge: left, right, top, bottom."""
    (low_x, high_x), (low_y, high_y) = bounds
    return low_x, width - 1 - high_x, low_y, height - 1 - high_y


def span(bounds):
    (low_x, high_x), (low_y, high_y) = bounds
    return max(high_x - low_x + 1, high_y - low_y + 1)


def textured(camera, cam, tiles):
    """Tiles that pass with margin, for cases that must pass."""
    chosen = []
    for tile_x, tile_y in tiles:
        captured = dewarped_tile(camera, cam, tile_x, tile_y)
        _, tile_sums, reason, result = model.check_tile(
            cam, camera, tile_x, tile_y, captured,
            lambda x, y: source_pixel(camera, x, y), THRESHOLDS)
        if reason is None and not any(result):
            if model.correlation_squared(tile_sums) >= PASS_RHO2:
                chosen.append((tile_x, tile_y))
    return chosen


def edge_model(shift_x, shift_y, width, height, name):
    return dict(EDGE_MODEL, name=name, cx=EDGE_MODEL["cx"] + shift_x,
                cy=EDGE_MODEL["cy"] + shift_y, width=width, height=height)


SIDES = ("left", "right", "top", "bottom")


def middle_tile(table, side, width, height, overshoot=0):
    """The tile on the middle row (left, right) or column (top, bottom) of the
    output whose footprint is nearest the given edge, crossing it by at most
    overshoot pixels. Returns (margin, x, y)."""
    index = SIDES.index(side)
    if side in ("left", "right"):
        tiles = [(x, model.GRID_HEIGHT // 2) for x in range(model.GRID_WIDTH)]
    else:
        tiles = [(model.GRID_WIDTH // 2, y) for y in range(model.GRID_HEIGHT)]
    return min((margins(table[tile][1], width, height)[index], tile[0], tile[1]) for tile in tiles
               if margins(table[tile][1], width, height)[index] >= -overshoot)


def tuned_edge_model(overshoot, name):
    """Moves the principal point and sets the frame size so that one tile on
    each edge lies exactly on it (overshoot 0) or one pixel beyond it (1)."""
    table = footprints(camera_registers(EDGE_MODEL))
    left = middle_tile(table, "left", 1280, 800)[0]
    right = 1279 - middle_tile(table, "right", 1280, 800)[0]
    top = middle_tile(table, "top", 1280, 800)[0]
    bottom = 799 - middle_tile(table, "bottom", 1280, 800)[0]
    shift_x = -left - overshoot
    shift_y = -top - overshoot
    width = right + shift_x + 1 - overshoot
    height = bottom + shift_y + 1 - overshoot
    return edge_model(shift_x, shift_y, width, height, name)


def corner_model(name):
    """Top-left corner of the source exactly on a tile, bottom-right corner
    one pixel beyond another."""
    table = footprints(camera_registers(EDGE_MODEL))
    inside = [(max(bounds[0][0], bounds[1][0]), tile) for tile, (_, bounds) in table.items()
              if bounds[0][0] >= 0 and bounds[1][0] >= 0]
    _, (tile_x, tile_y) = min(inside)
    bounds = table[tile_x, tile_y][1]
    shift_x = -bounds[0][0]
    shift_y = -bounds[1][0]
    outside = [(min(bounds[0][1], bounds[1][1]), tile) for tile, (_, bounds) in table.items()
               if bounds[0][1] <= 1279 and bounds[1][1] <= 799]
    _, (tile_x, tile_y) = max(outside)
    bounds = table[tile_x, tile_y][1]
    width = bounds[0][1] + shift_x
    height = bounds[1][1] + shift_y
    return edge_model(shift_x, shift_y, width, height, name)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_basic():
    case = Case("basic", CAMERA_MODELS, lookahead=False)
    runs = {0: (36, 20), 1: (12, 7), 2: (61, 33), 3: (47, 44)}
    for camera in range(4):
        case.add(camera, 0, 0, gap=16, one_by_one=True)
    for camera in range(4):
        start_x, tile_y = runs[camera]
        for tile_x in (start_x, start_x + 1):
            case.add(camera, tile_x, tile_y, gap=16, one_by_one=True)
    return case


def flat_region_tiles(cam):
    table = footprints(cam)
    tiles = [tile for tile, (corners, bounds) in sorted(table.items())
             if bounds[0][1] <= 150 and model.fit_test(corners, 1280, 800)[0] is None]
    return tiles


def case_faults():
    case = Case("faults", CAMERA_MODELS, lookahead=False)
    case.add(0, 0, 0, gap=16, one_by_one=True)
    case.add(3, 0, 0, gap=16, one_by_one=True)
    flat = flat_region_tiles(case.regs(3))
    textured_right = textured(3, case.regs(3), [(40, 25), (60, 30)])

    case.add(0, 20, 15, transform=brightness(40), gap=16, one_by_one=True, intent="mean")
    case.add(0, 50, 30, transform=rolled(3), gap=16, one_by_one=True, intent="corr")
    case.add(0, 65, 8, transform=lambda tile: brightness(40)(rolled(3)(tile)), gap=16,
             one_by_one=True, intent="both")
    case.add(3, flat[0][0], flat[0][1], constant=16, gap=16, one_by_one=True, intent="low")
    case.add(3, flat[-1][0], flat[-1][1], transform=noisy(16, 1, 7), gap=16, one_by_one=True,
             intent="low")
    case.add(0, 30, 25, constant="mean", gap=16, one_by_one=True, intent="corr")
    texture_x, texture_y = textured_right[0]
    texture = recentred(16, 0.3)(dewarped_tile(3, case.regs(3), texture_x, texture_y))
    middle = flat[len(flat) // 2]
    case.add(3, middle[0], middle[1], transform=lambda tile: texture, gap=16, one_by_one=True,
             intent="corr")
    case.add(0, 21, 15, gap=16, one_by_one=True)
    return case


def case_unchecked():
    inside = tuned_edge_model(0, "edge, exact")
    outside = tuned_edge_model(1, "edge, one beyond")
    corner = corner_model("edge, corners")
    case = Case("unchecked", (inside, outside, corner, SIZE_MODEL), lookahead=True)
    for camera in range(4):
        case.add_first(camera, gap=16, one_by_one=True)

    # exact edges: inside on camera 0, one pixel out on camera 1
    for camera, overshoot, intent in ((0, 0, "pass"), (1, 1, "EDGE")):
        cam = case.regs(camera)
        table = footprints(cam)
        for side in SIDES:
            margin, tile_x, tile_y = middle_tile(table, side, model.field(cam, "SRC_WIDTH"),
                                                 model.field(cam, "SRC_HEIGHT"), overshoot)
            case.notes.append("%s edge: camera %d tile (%d, %d) margin %d"
                              % (side, camera, tile_x, tile_y, margin))
            case.add(camera, tile_x, tile_y, gap=16, one_by_one=True, intent=intent)

    # corners: nearest inside and nearest outside over the three edge cameras
    for corner_name, sides in (("top-left", (0, 2)), ("top-right", (1, 2)),
                               ("bottom-left", (0, 3)), ("bottom-right", (1, 3))):
        for want_inside in (True, False):
            best = None
            for camera in (0, 1, 2):
                cam = case.regs(camera)
                width = model.field(cam, "SRC_WIDTH")
                height = model.field(cam, "SRC_HEIGHT")
                for tile, (corners, bounds) in footprints(cam).items():
                    distance = margins(bounds, width, height)
                    near = [distance[side] for side in sides]
                    others = [distance[side] for side in range(4) if side not in sides]
                    if min(others) < 0 or span(bounds) > model.WINDOW:
                        continue
                    if want_inside and min(near) >= 0:
                        score = max(near)
                    elif not want_inside and max(near) < 0:
                        score = -min(near) - 1
                    else:
                        continue
                    if best is None or (score, camera, tile) < best[:3]:
                        best = (score, camera, tile, near)
            score, camera, (tile_x, tile_y), near = best
            case.notes.append("%s %s: camera %d tile (%d, %d) margins %s"
                              % (corner_name, "inside" if want_inside else "outside",
                                 camera, tile_x, tile_y, near))
            case.add(camera, tile_x, tile_y, gap=16, one_by_one=True,
                     intent="pass" if want_inside else "EDGE")

    # window size just within and just beyond 24, clear of the flat region
    table = footprints(case.regs(3))
    for size, intent in ((24, "pass"), (25, "SIZE")):
        tiles = [tile for tile, (corners, bounds) in sorted(table.items())
                 if span(bounds) == size and min(margins(bounds, 1280, 800)) >= 0
                 and bounds[0][0] >= 160]
        tile_x, tile_y = tiles[len(tiles) // 2]
        case.notes.append("size %d: camera 3 tile (%d, %d)" % (size, tile_x, tile_y))
        case.add(3, tile_x, tile_y, gap=16, one_by_one=True, intent=intent)

    # look-ahead from a raster pair onto an edge tile, then a different tile
    cam = case.regs(0)
    row = model.GRID_HEIGHT // 2
    _, last_x, _ = middle_tile(footprints(cam), "right", model.field(cam, "SRC_WIDTH"),
                               model.field(cam, "SRC_HEIGHT"))
    case.add(0, last_x - 1, row, gap=16, one_by_one=True)
    case.add(0, last_x, row, gap=16, one_by_one=True)
    case.add(0, last_x - 4, row + 2, gap=16, one_by_one=True)
    return case


def case_edges():
    case = Case("edges", (EDGE_MODEL, NARROW_MODEL, CAMERA_MODELS[2], CAMERA_MODELS[3]),
                lookahead=False)
    for camera in (0, 1):
        case.add_first(camera, gap=16, one_by_one=True)
    for camera in (0, 1):
        cam = case.regs(camera)
        width = model.field(cam, "SRC_WIDTH")
        table = footprints(cam)
        candidates = {}
        for tile, (corners, bounds) in sorted(table.items()):
            reason = model.fit_test(corners, width, model.field(cam, "SRC_HEIGHT"))[0]
            low_x = bounds[0][0]
            if reason is None and low_x >= width - model.WINDOW:
                high_x = bounds[0][1]
                if low_x not in candidates or high_x > table[candidates[low_x]][1][0][1]:
                    candidates[low_x] = tile
        for low_x in sorted(candidates):
            tile_x, tile_y = candidates[low_x]
            high_x = table[tile_x, tile_y][1][0][1]
            case.notes.append("camera %d tile (%d, %d) footprint x %d to %d, W %d, X0 %d"
                              % (camera, tile_x, tile_y, low_x, high_x, width,
                                 min(low_x, width - model.WINDOW)))
            case.add(camera, tile_x, tile_y, gap=16, one_by_one=True)
    return case


def case_step():
    case = Case("step", STEP_MODELS + (CAMERA_MODELS[3],), lookahead=False)
    for camera in range(3):
        case.add(camera, 0, 0, constant=64, gap=16, one_by_one=True, intent="STEP")
    for tile_x in (0, 47, 48):
        case.add(3, tile_x, 0 if tile_x == 0 else 44, gap=16, one_by_one=True)
    return case


def case_workload():
    case = Case("workload", CAMERA_MODELS, lookahead=True)
    for tile_x in range(40):
        for camera in range(4):
            case.add(camera, tile_x, 0)
    return case


def case_latency():
    case = Case("latency", CAMERA_MODELS, lookahead=True)
    for tile_x in range(6):
        for camera in (0, 1):
            case.add(camera, tile_x, 0, gap=600, one_by_one=True)
    return case


def case_scatter():
    case = Case("scatter", CAMERA_MODELS, lookahead=False)
    generator = random.Random(2026)
    serpentine = []
    for row, tile_y in enumerate(range(20, 23)):
        columns = list(range(30, 38))
        if row % 2:
            columns.reverse()
        serpentine += [(1, tile_x, tile_y) for tile_x in columns]
    scattered = []
    while len(scattered) < 22:
        tile = (2, generator.randrange(model.GRID_WIDTH), generator.randrange(1, model.GRID_HEIGHT))
        if tile not in scattered:
            scattered.append(tile)
    case.add(1, 0, 0)
    case.add(2, 0, 0)
    while serpentine or scattered:
        source = serpentine if (generator.random() < 0.5 and serpentine) or not scattered else scattered
        case.add(*source.pop(0))
    return case


def case_drops():
    case = Case("drops", CAMERA_MODELS, lookahead=True)
    case.add(0, 0, 0, one_by_one=True)
    for tile_y, columns in ((10, range(80)), (11, range(80)), (12, range(16))):
        for tile_x in columns:
            case.add(0, tile_x, tile_y)
    return case


def case_model_write():
    case = Case("model_write", CAMERA_MODELS, lookahead=False)
    case.rewrite(0, FRONT_SECOND)
    for tile_x in range(5):
        case.add(0, tile_x, 0, gap=16, one_by_one=True, reconfigure=tile_x == 2)
    for tile_x in range(3):
        case.add(0, tile_x, 0, gap=16, one_by_one=True)
    return case


def case_frame():
    case = Case("frame", CAMERA_MODELS, lookahead=False)
    last = model.GRID_HEIGHT - 1
    for tile_y in range(model.GRID_HEIGHT):
        for tile_x in range(model.GRID_WIDTH):
            if tile_y == last:
                case.add(0, tile_x, tile_y, one_by_one=True)
            else:
                case.add(0, tile_x, tile_y, constant="centre", intent=None)
    return case


def case_rows():
    case = Case("rows", CAMERA_MODELS, lookahead=False)
    for camera in (0, 1):
        case.add(camera, 0, 0, gap=16, one_by_one=True)
    for step in range(6):
        for camera, (start_x, tile_y) in ((0, (36, 20)), (1, (12, 7))):
            case.add(camera, start_x + step, tile_y, gap=16, one_by_one=True)
    return case


CASES = (case_basic, case_faults, case_unchecked, case_workload, case_latency, case_scatter,
         case_drops, case_model_write, case_frame, case_edges, case_step, case_rows)


def all_case_models():
    models = [(parameters["name"], camera_registers(parameters))
              for parameters in CAMERA_MODELS + (FRONT_SECOND, EDGE_MODEL, NARROW_MODEL, SIZE_MODEL)]
    models.append(("edge, exact", camera_registers(tuned_edge_model(0, "edge, exact"))))
    models.append(("edge, one beyond", camera_registers(tuned_edge_model(1, "edge, one beyond"))))
    models.append(("edge, corners", camera_registers(corner_model("edge, corners"))))
    return models


def main(arguments):
    directory = arguments[0] if arguments else CASE_DIRECTORY
    os.makedirs(directory, exist_ok=True)
    for build in CASES:
        case = build()
        case.write(directory)
        totals = case.totals()
        print("%-12s %4d tiles  checked %4d  mean %3d  corr %3d  low %2d  size %d  edge %2d"
              "  step %d  corners %d" % ((case.name, len(case.tiles)) + tuple(totals)))
        with_lookahead = case.lookahead_corners()
        if with_lookahead is not None:
            print("    corners with look-ahead %d" % with_lookahead)
        for note in case.notes:
            print("    " + note)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
