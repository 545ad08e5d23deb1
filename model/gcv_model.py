#!/usr/bin/env python3
# =============================================================================
# gcv_model.py : bit-exact reference model of the verifier
# =============================================================================

import math
import sys
import zlib

TILE = 16
GRID_WIDTH = 80
GRID_HEIGHT = 50
WINDOW = 24

KMUL = 26981
KINV = 39797
HALF_PI = 102944
ATAN_TABLE = (51472, 30386, 16055, 8150, 4091, 2047, 1024, 512,
              256, 128, 64, 32, 16, 8, 4, 2)

# Camera register fields: name, width, signed
CAMERA_FIELDS = (
    ("R00",        16, True),
    ("R01",        16, True),
    ("R02",        16, True),
    ("R10",        16, True),
    ("R11",        16, True),
    ("R12",        16, True),
    ("R20",        16, True),
    ("R21",        16, True),
    ("R22",        16, True),
    ("CXO",        16, True),
    ("CYO",        16, True),
    ("FO",         16, False),
    ("K1",         24, True),
    ("K2",         24, True),
    ("K3",         24, True),
    ("K4",         24, True),
    ("FX",         16, False),
    ("FY",         16, False),
    ("CX",         16, True),
    ("CY",         16, True),
    ("SRC_WIDTH",  11, False),
    ("SRC_HEIGHT", 11, False),
)

OUTCOME = {None: 0, "SIZE": 4, "EDGE": 5, "STEP": 6}


# -----------------------------------------------------------------------------
# Integer arithmetic
# -----------------------------------------------------------------------------

def mulr(a, b, shift):
    return (a * b + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(cam, name):
    for field_name, bits, is_signed in CAMERA_FIELDS:
        if field_name == name:
            if is_signed:
                return sign_extend(cam[name], bits)
            return cam[name] & ((1 << bits) - 1)
    raise KeyError(name)


def rotation_registers(yaw, pitch, roll):
    """R = Rx(pitch) Ry(yaw) Rz(roll), angles in degrees, as 2^-14 register values."""
    a, b, c = [math.radians(angle) for angle in (yaw, pitch, roll)]
    rz = [[math.cos(c), -math.sin(c), 0.0], [math.sin(c), math.cos(c), 0.0], [0.0, 0.0, 1.0]]
    ry = [[math.cos(a), 0.0, math.sin(a)], [0.0, 1.0, 0.0], [-math.sin(a), 0.0, math.cos(a)]]
    rx = [[1.0, 0.0, 0.0], [0.0, math.cos(b), -math.sin(b)], [0.0, math.sin(b), math.cos(b)]]

    def product(p, q):
        return [[sum(p[r][k] * q[k][col] for k in range(3)) for col in range(3)] for r in range(3)]

    matrix = product(rx, product(ry, rz))
    return {"R%d%d" % (r, col): int(round(matrix[r][col] * 16384)) & 0xFFFF
            for r in range(3) for col in range(3)}


def rotation(cam):
    return [[field(cam, "R%d%d" % (row, column)) for column in range(3)]
            for row in range(3)]


# -----------------------------------------------------------------------------
# Lens model, fixed point
# -----------------------------------------------------------------------------

def lens_corner(cam, u, v):
    matrix = rotation(cam)
    ray = (16 * u - field(cam, "CXO"), 16 * v - field(cam, "CYO"), field(cam, "FO"))
    px, py, pz = [(row[0] * ray[0] + row[1] * ray[1] + row[2] * ray[2] + (1 << 13)) >> 14
                  for row in matrix]

    # azimuth vectoring
    x = 16 * px
    y = 16 * py
    flip = x < 0
    if flip:
        x, y = -x, -y
    directions = []
    for i in range(16):
        d = 1 if y >= 0 else -1
        directions.append(d)
        x, y = x + d * (y >> i), y - d * (x >> i)
    rhok = x

    # angle from the axis
    zk = mulr(pz, KMUL, 10)
    if zk < 0:
        x, y, z = rhok, -zk, HALF_PI
    else:
        x, y, z = zk, rhok, 0
    for i in range(16):
        e = 1 if y >= 0 else -1
        x, y, z = x + e * (y >> i), y - e * (x >> i), z + e * ATAN_TABLE[i]
    theta = z

    # angle polynomial
    t = mulr(theta, theta, 16)
    a = field(cam, "K4")
    a = sat(mulr(a, t, 16) + field(cam, "K3"), 32)
    a = sat(mulr(a, t, 16) + field(cam, "K2"), 32)
    a = sat(mulr(a, t, 16) + field(cam, "K1"), 32)
    q = sat(mulr(a, t, 16) + (1 << 20), 32)
    td = sat(mulr(theta, q, 20), 24)
    tk = mulr(td, KINV, 16)

    # rotation by the azimuth
    x = 16 * tk
    y = 0
    for i, d in enumerate(directions):
        x, y = x - d * (y >> i), y + d * (x >> i)
    if flip:
        x, y = -x, -y

    sx = sat(mulr(x, field(cam, "FX"), 20) + field(cam, "CX"), 16)
    sy = sat(mulr(y, field(cam, "FY"), 20) + field(cam, "CY"), 16)
    return sx, sy


def tile_corners(cam, tile_x, tile_y):
    u = TILE * tile_x
    v = TILE * tile_y
    return (lens_corner(cam, u, v),
            lens_corner(cam, u + TILE, v),
            lens_corner(cam, u, v + TILE),
            lens_corner(cam, u + TILE, v + TILE))


# -----------------------------------------------------------------------------
# Lens model, double precision
# -----------------------------------------------------------------------------

def lens_angles(cam, u, v):
    matrix = [[value / 16384.0 for value in row] for row in rotation(cam)]
    ray = (u - field(cam, "CXO") / 16.0, v - field(cam, "CYO") / 16.0, field(cam, "FO") / 16.0)
    px, py, pz = [row[0] * ray[0] + row[1] * ray[1] + row[2] * ray[2] for row in matrix]
    theta = math.atan2(math.hypot(px, py), pz)
    phi = math.atan2(py, px)
    return theta, phi


def lens_point(cam, u, v):
    theta, phi = lens_angles(cam, u, v)
    square = theta * theta
    k1, k2, k3, k4 = [field(cam, "K%d" % n) / 1048576.0 for n in range(1, 5)]
    theta_d = theta * (1 + square * (k1 + square * (k2 + square * (k3 + square * k4))))
    sx = field(cam, "FX") / 16.0 * theta_d * math.cos(phi) + field(cam, "CX") / 16.0
    sy = field(cam, "FY") / 16.0 * theta_d * math.sin(phi) + field(cam, "CY") / 16.0
    return sx, sy


# -----------------------------------------------------------------------------
# Sample positions and fit test
# -----------------------------------------------------------------------------

def sample_axis(c00, c10, c01, c11, i, j):
    edge = c11 - c10 - c01 + c00
    return (256 * c00 + 16 * i * (c10 - c00) + 16 * j * (c01 - c00) + i * j * edge + 128) >> 8


def sample_position(corners, i, j):
    c00, c10, c01, c11 = corners
    return (sample_axis(c00[0], c10[0], c01[0], c11[0], i, j),
            sample_axis(c00[1], c10[1], c01[1], c11[1], i, j))


def sample_positions(corners):
    """Positions indexed [row j][column i], each (sx, sy) in 1/16 pixel."""
    return [[sample_position(corners, i, j) for i in range(TILE)] for j in range(TILE)]


def footprint(corners):
    extremes = [sample_position(corners, i, j) for i, j in ((0, 0), (15, 0), (0, 15), (15, 15))]
    bounds = []
    for axis in range(2):
        values = [point[axis] for point in extremes]
        bounds.append((min(values) >> 4, (max(values) >> 4) + 1))
    return bounds


def step_spread(corners, axis):
    c00, c10, c01, c11 = [corner[axis] for corner in corners]
    step_i = max(abs(c10 - c00), abs(c11 - c01))
    step_j = max(abs(c01 - c00), abs(c11 - c10))
    return step_i + step_j


def fit_test(corners, width, height):
    """Returns (reason, X0, Y0, rows), the window fields None for an unchecked tile."""
    (low_x, high_x), (low_y, high_y) = footprint(corners)
    if high_x - low_x + 1 > WINDOW or high_y - low_y + 1 > WINDOW:
        return "SIZE", None, None, None
    if low_x < 0 or low_y < 0 or high_x > width - 1 or high_y > height - 1:
        return "EDGE", None, None, None
    if step_spread(corners, 0) >= 496 or step_spread(corners, 1) >= 496:
        return "STEP", None, None, None
    return None, min(low_x, width - WINDOW), low_y, high_y - low_y + 1


# -----------------------------------------------------------------------------
# Resampling, sums and verdict
# -----------------------------------------------------------------------------

def resample(window_fn, x0, y0, corners):
    """window_fn(row, column) is the window byte W[row][column], relative to (X0, Y0)."""
    tile = []
    for row in sample_positions(corners):
        line = []
        for sx, sy in row:
            xr = (sx >> 4) - x0
            yr = (sy >> 4) - y0
            if not (0 <= xr <= WINDOW - 2 and 0 <= yr <= WINDOW - 2):
                raise ValueError("tap (%d, %d) outside the window" % (xr, yr))
            fx = sx & 15
            fy = sy & 15
            top = window_fn(yr, xr) * (16 - fx) + window_fn(yr, xr + 1) * fx
            bottom = window_fn(yr + 1, xr) * (16 - fx) + window_fn(yr + 1, xr + 1) * fx
            line.append((top * (16 - fy) + bottom * fy + 128) >> 8)
        tile.append(line)
    return tile


def sums(a, b):
    flat_a = [pixel for row in a for pixel in row]
    flat_b = [pixel for row in b for pixel in row]
    return (sum(flat_a),
            sum(flat_b),
            sum(p * p for p in flat_a),
            sum(p * p for p in flat_b),
            sum(p * q for p, q in zip(flat_a, flat_b)))


def verdict(tile_sums, mean_delta, rho2, var_floor):
    sum_a, sum_b, sum_aa, sum_bb, sum_ab = tile_sums
    var_a = 256 * sum_aa - sum_a * sum_a
    var_b = 256 * sum_bb - sum_b * sum_b
    cov = 256 * sum_ab - sum_a * sum_b
    mean_fault = abs(sum_a - sum_b) > 256 * mean_delta
    low_texture = var_a < var_floor and var_b < var_floor
    corr_fault = not low_texture and (cov <= 0 or cov * cov < (rho2 * var_a * var_b) >> 16)
    return mean_fault, corr_fault, low_texture


def correlation_squared(tile_sums):
    sum_a, sum_b, sum_aa, sum_bb, sum_ab = tile_sums
    var_a = 256 * sum_aa - sum_a * sum_a
    var_b = 256 * sum_bb - sum_b * sum_b
    cov = 256 * sum_ab - sum_a * sum_b
    if var_a <= 0 or var_b <= 0:
        return 0.0
    return math.copysign(cov * cov / (var_a * var_b), cov)


# -----------------------------------------------------------------------------
# Tile records
# -----------------------------------------------------------------------------

def tile_record(camera, tile_x, tile_y, reason, result=None):
    if reason is None:
        mean_fault, corr_fault, low_texture = result
        outcome = int(mean_fault) + 2 * int(corr_fault)
    else:
        outcome = OUTCOME[reason]
        low_texture = False
    return ((1 << 31) | (int(low_texture) << 23) | (outcome << 20) | (camera << 16)
            | (tile_y << 8) | tile_x)


def check_tile(cam, camera, tile_x, tile_y, captured, source_fn, thresholds):
    """Retires one captured tile. source_fn(x, y) is the source pixel. Returns
    (LAST_TILE word, sums, reason, verdict), sums zero for an unchecked tile."""
    corners = tile_corners(cam, tile_x, tile_y)
    reason, x0, y0, rows = fit_test(corners, field(cam, "SRC_WIDTH"), field(cam, "SRC_HEIGHT"))
    if reason is not None:
        return tile_record(camera, tile_x, tile_y, reason), (0, 0, 0, 0, 0), reason, None
    b = resample(lambda row, column: source_fn(x0 + column, y0 + row), x0, y0, corners)
    tile_sums = sums(captured, b)
    result = verdict(tile_sums, *thresholds)
    return tile_record(camera, tile_x, tile_y, None, result), tile_sums, None, result


# -----------------------------------------------------------------------------
# Corner order
# -----------------------------------------------------------------------------

CORNER_NAMES = ("C00", "C10", "C01", "C11")


class CameraOrder:
    def __init__(self):
        self.expected = None
        self.row_valid = False
        self.row_run = False
        self.raster = False


class CornerOrder:
    """Corner unit bookkeeping: per job, the corners that the lens model evaluates."""

    def __init__(self):
        self.cameras = [CameraOrder() for _ in range(4)]
        self.count = 0

    def job(self, camera, tile_x, tile_y):
        state = self.cameras[camera]
        expected = state.expected == (tile_x, tile_y)

        if not expected or (tile_x == 0 and tile_y == 0):
            new = CORNER_NAMES
        elif tile_y == 0:
            new = ("C10", "C11")
        elif tile_x == 0:
            new = ("C01", "C11") if state.row_valid else CORNER_NAMES
        else:
            new = ("C11",) if state.row_valid else ("C10", "C11")

        state.raster = expected or (tile_x == 0 and tile_y == 0)
        if not expected:
            state.row_valid = False
        state.row_run = tile_x == 0 or (expected and state.row_run)
        if tile_x == GRID_WIDTH - 1 and state.row_run:
            state.row_valid = True
        if tile_x < GRID_WIDTH - 1:
            state.expected = (tile_x + 1, tile_y)
        else:
            state.expected = (0, tile_y + 1)

        self.count += len(new)
        return new


def corner_jobs(tiles):
    """New corners of each (camera, x, y) job, taken in the order given."""
    order = CornerOrder()
    return [order.job(*tile) for tile in tiles]


def corners_evaluated(tiles):
    """Corners evaluated for a stream processed in tap order, without look-ahead."""
    order = CornerOrder()
    for tile in tiles:
        order.job(*tile)
    return order.count


# -----------------------------------------------------------------------------
# Lens error
# -----------------------------------------------------------------------------

def corner_error(cam, u, v):
    sx, sy = lens_corner(cam, u, v)
    real_x, real_y = lens_point(cam, u, v)
    return max(abs(sx / 16.0 - real_x), abs(sy / 16.0 - real_y)), real_x, real_y


def frame_lens_error(cam, angle_limit=math.pi):
    """Largest per-axis error over the corners of a frame whose true point
    lies within the 12.4 range and whose angle is at most angle_limit."""
    worst = (0.0, 0, 0)
    largest_angle = 0.0
    for corner_y in range(GRID_HEIGHT + 1):
        for corner_x in range(GRID_WIDTH + 1):
            u = TILE * corner_x
            v = TILE * corner_y
            error, real_x, real_y = corner_error(cam, u, v)
            if not (-2047.0 <= real_x <= 2047.0 and -2047.0 <= real_y <= 2047.0):
                continue
            theta = lens_angles(cam, u, v)[0]
            if theta > angle_limit:
                continue
            largest_angle = max(largest_angle, theta)
            if error > worst[0]:
                worst = (error, corner_x, corner_y)
    return worst, largest_angle


def harsh_models():
    import gen_cases
    base = gen_cases.CAMERA_MODELS[0]
    models = []
    settings = (
        ("wide rotation", dict(yaw=80.0, pitch=45.0, roll=10.0)),
        ("behind axis", dict(yaw=150.0, pitch=20.0, roll=0.0)),
        ("strong polynomial", dict(k=(-0.08, 0.02, -0.004, 0.0004))),
        ("long source focal", dict(fx=1200.0, fy=1180.0)),
        ("short output focal", dict(fo=200.0)),
    )
    for name, change in settings:
        parameters = dict(base)
        parameters.update(change)
        parameters["name"] = name
        models.append(parameters)
    return models


def lens_error_report():
    import gen_cases
    print("%-22s %9s %9s %10s %14s" % ("camera model", "error px", "corner", "max theta",
                                        "to 1.75 rad px"))
    groups = (("cases", gen_cases.all_case_models()),
              ("harsher", [(p["name"], gen_cases.camera_registers(p)) for p in harsh_models()]))
    figures = []
    for title, models in groups:
        print("-- %s" % title)
        group_worst = 0.0
        group_limited = 0.0
        for name, cam in models:
            (error, corner_x, corner_y), largest_angle = frame_lens_error(cam)
            (limited, _, _), _ = frame_lens_error(cam, 1.75)
            print("%-22s %9.4f %9s %10.3f %14.4f" % (name, error, "(%d,%d)" % (corner_x, corner_y),
                                                     largest_angle, limited))
            group_worst = max(group_worst, error)
            group_limited = max(group_limited, limited)
        figures.append("%s %.4f (to 1.75 rad %.4f)" % (title, group_worst, group_limited))
    print("LENS_ERROR_PX " + ", ".join(figures))


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

def identity_camera(**change):
    cam = {name: 0 for name, _, _ in CAMERA_FIELDS}
    cam.update(R00=16384, R11=16384, R22=16384, CXO=640 * 16, CYO=400 * 16, FO=600 * 16,
               FX=330 * 16, FY=330 * 16, CX=640 * 16, CY=400 * 16,
               SRC_WIDTH=1280, SRC_HEIGHT=800)
    cam.update(change)
    return cam


# Pinned corners of a rotated camera with a fisheye polynomial. Any change to
# the arithmetic must be deliberate, because the RTL is compared against them.
PINNED_CAMERA = identity_camera(
    **rotation_registers(25.0, 30.0, 5.0),
    K1=(-20972) & 0xFFFFFF, K2=3146, K3=(-524) & 0xFFFFFF, K4=31)
PINNED_CORNERS = ((0, 0), (640, 400), (1280, 800), (320, 96), (1104, 720))
PINNED_SIGNATURE = 2961459394
PINNED_VALUES = ((8325, 1213), (12626, 3841), (15446, 8020), (10147, 1295), (14983, 7360))


def corner_signature(cam):
    """CRC of every other corner of a frame, which catches a change of one
    LSB in the arithmetic that the pinned corners may not."""
    values = []
    for corner_y in range(0, GRID_HEIGHT + 1, 2):
        for corner_x in range(0, GRID_WIDTH + 1, 2):
            values.extend(lens_corner(cam, TILE * corner_x, TILE * corner_y))
    return zlib.crc32(",".join(str(value) for value in values).encode())


def self_check():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(("%s: got %r, expected %r" % (name, got, want))[:160])

    def expect_near(name, got, want, tolerance):
        if abs(got - want) > tolerance:
            failures.append("%s: got %r, expected %r within %r" % (name, got, want, tolerance))

    # integer arithmetic
    expect("mulr half up", mulr(3, 1, 1), 2)
    expect("mulr negative half", mulr(-3, 1, 1), -1)
    expect("sat high", sat(40000, 16), 32767)
    expect("sat low", sat(-40000, 16), -32768)
    expect("sign extend", sign_extend(0xFFFFFF, 24), -1)

    # lens model on the axis and at 45 degrees
    cam = identity_camera()
    expect("axis", lens_corner(cam, 640, 400), (640 * 16, 400 * 16))
    flat = identity_camera(FX=330 * 16)
    sx, sy = lens_corner(flat, 640 + 600, 400)
    expect_near("45 deg x", sx, 640 * 16 + 330 * 16 * math.pi / 4, 1.0)
    expect_near("45 deg y", sy, 400 * 16, 1.0)
    sx, sy = lens_corner(flat, 640 - 600, 400)
    expect_near("45 deg flipped x", sx, 640 * 16 - 330 * 16 * math.pi / 4, 1.0)
    sx, sy = lens_corner(flat, 640, 400 + 600)
    expect_near("45 deg down y", sy, 400 * 16 + 330 * 16 * math.pi / 4, 1.0)

    # ray behind the source axis
    behind = identity_camera(R00=(-16384) & 0xFFFF, R22=(-16384) & 0xFFFF, FX=100 * 16, FY=100 * 16)
    for u, v in ((700, 450), (100, 300)):
        sx, sy = lens_corner(behind, u, v)
        real_x, real_y = lens_point(behind, u, v)
        expect_near("behind x (%d,%d)" % (u, v), sx / 16.0, real_x, 0.1)
        expect_near("behind y (%d,%d)" % (u, v), sy / 16.0, real_y, 0.1)

    # pinned corners, and their distance from the double-precision model
    for u, v in PINNED_CORNERS:
        sx, sy = lens_corner(PINNED_CAMERA, u, v)
        real_x, real_y = lens_point(PINNED_CAMERA, u, v)
        expect_near("pinned x (%d,%d)" % (u, v), sx / 16.0, real_x, 0.1)
        expect_near("pinned y (%d,%d)" % (u, v), sy / 16.0, real_y, 0.1)
    for (u, v), want in zip(PINNED_CORNERS, PINNED_VALUES):
        expect("pinned (%d,%d)" % (u, v), lens_corner(PINNED_CAMERA, u, v), want)
    expect("pinned frame signature", corner_signature(PINNED_CAMERA), PINNED_SIGNATURE)

    # affine tile: 10/16 pixel per column, 1/16 per row skew
    c00 = (1600, 3200)
    affine = (c00, (1760, 3216), (1584, 3360), (1744, 3376))
    positions = sample_positions(affine)
    expect("affine (0,0)", positions[0][0], (1600, 3200))
    expect("affine (15,0)", positions[0][15], (1750, 3215))
    expect("affine (7,9)", positions[9][7], (1600 + 70 - 9, 3200 + 7 + 90))
    expect("affine fit", fit_test(affine, 1280, 800), (None, 99, 200, 12))
    expect("clamped origin", fit_test(affine, 120, 800), (None, 96, 200, 12))
    expect("right edge", fit_test(affine, 110, 800)[0], "EDGE")
    expect("bottom edge", fit_test(affine, 1280, 210)[0], "EDGE")
    wide = (c00, (2000, 3200), (1600, 3360), (2000, 3360))
    expect("size", fit_test(wide, 1280, 800)[0], "SIZE")
    saddle = (c00, (1850, 3200), (1850, 3216), (1600, 3216))
    expect("saddle (15,15)", sample_position(saddle, 15, 15)[0], 1629)
    expect("step", fit_test(saddle, 1280, 800)[0], "STEP")
    expect("step at 496", fit_test((c00, (1848, 3200), (1847, 3216), (1600, 3216)), 1280, 800)[0],
           "STEP")
    expect("step at 495", fit_test((c00, (1848, 3200), (1847, 3216), (1601, 3216)), 1280, 800)[0],
           None)
    expect("size 24", fit_test((c00, (1976, 3200), (1600, 3216), (1976, 3216)), 1280, 800)[0], None)
    expect("size 25", fit_test((c00, (1993, 3200), (1600, 3216), (1993, 3216)), 1280, 800)[0],
           "SIZE")
    expect("on the right edge", fit_test(affine, 111, 800)[0], None)
    low_corner = ((-20, 3200), (140, 3216), (-36, 3360), (124, 3376))
    expect("left edge", fit_test(low_corner, 1280, 800)[0], "EDGE")

    # resampling of a constant and of a ramp
    expect("constant", resample(lambda row, column: 77, 99, 200, affine),
           [[77] * 16 for _ in range(16)])
    ramp = resample(lambda row, column: 4 * (99 + column) + 3 * (200 + row), 99, 200, affine)
    want = [[(4 * sx + 3 * sy + 8) // 16 for sx, sy in row] for row in positions]
    expect("ramp", ramp, want)

    # sums and verdict
    ones = [[1] * 16 for _ in range(16)]
    twos = [[2] * 16 for _ in range(16)]
    expect("sums", sums(ones, twos), (256, 512, 256, 1024, 512))
    texture = [[(7 * i + 13 * j) % 61 + 40 for i in range(16)] for j in range(16)]
    brighter = [[pixel + 20 for pixel in row] for row in texture]
    inverted = [[200 - pixel for pixel in row] for row in texture]
    flat16 = [[16] * 16 for _ in range(16)]
    thresholds = (16, 0xE666, 0x40000)
    expect("same", verdict(sums(texture, texture), *thresholds), (False, False, False))
    expect("offset", verdict(sums(brighter, texture), *thresholds), (True, False, False))
    expect("inverted", verdict(sums(inverted, texture), *thresholds), (True, True, False))
    expect("flat", verdict(sums(flat16, flat16), *thresholds), (False, False, True))
    expect("flat against texture", verdict(sums(flat16, texture), *thresholds)[1], True)
    expect("record", tile_record(3, 79, 49, None, (True, True, False)), 0x8033314F)

    # corner order
    frame = [(0, x, y) for y in range(GRID_HEIGHT) for x in range(GRID_WIDTH)]
    expect("frame corners", corners_evaluated(frame), 81 * 51)
    expect("lone tile", corners_evaluated([(1, 5, 5)]), 4)
    expect("row 0 run", corners_evaluated([(0, 0, 0), (0, 1, 0), (0, 2, 0)]), 8)
    interleaved = [(camera, x, 0) for x in range(3) for camera in range(4)]
    expect("interleaved", corners_evaluated(interleaved), 32)
    gap = frame[:80 + 5] + frame[80 + 6:80 + 8]
    expect("gap in row 1", corner_jobs(gap)[-2:], [CORNER_NAMES, ("C10", "C11")])
    part = [(0, x, 10) for x in range(70, 80)] + [(0, x, 11) for x in range(10)]
    expect("partial row", corners_evaluated(part), 4 + 18 + 4 + 18)

    return failures


def main(arguments):
    if "--lens-error" in arguments:
        lens_error_report()
        return 0
    if "--self-check" in arguments:
        failures = self_check()
        for failure in failures:
            print("FAIL " + failure)
        print("SELF-CHECK %s" % ("PASS" if not failures else "FAIL (%d)" % len(failures)))
        return 1 if failures else 0
    print("usage: gcv_model.py --self-check | --lens-error")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
