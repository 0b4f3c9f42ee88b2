import argparse
import math
import random
from dataclasses import dataclass, field

import tables

# FIXED-POINT CONSTANTS
ITERATIONS = 4
DAMPING = 512                 # 1/64 in matrix units of 2^-15
PIVOT_FLOOR = 256             # 1/128
AMPLITUDE_FLOOR = 64          # ADU, divisor floor of the position step
AMPLITUDE_MAX = (1 << 18) - 1
STEP_LIMIT = 32               # one pixel per iteration
EDGE_MARGIN = 16              # half a pixel beyond the outer pixel centres
MATRIX_SHIFT = 15
RIGHT_SHIFT = 15
L_FRACTION = 12
WEAK_SPOT_RATIO = 8           # one electron when 8 * min(N1, N2) < N1 + N2
MIN_DISTANCE_SQUARED = 32 * 32  # one electron when spots are closer than 1 pixel
MAX_COORDINATE = 8191

SOURCE_FIT1 = 2
SOURCE_FIT2 = 3

# ORDER OF THE SIX PARAMETERS
PARAMETERS = ("N1", "x1", "y1", "N2", "x2", "y2")
PAIRS = [(a, b) for a in range(6) for b in range(a, 6)]


def bit_length(value):
    return value.bit_length()


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def clamp(value, low, high):
    return min(max(value, low), high)


def to_signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


# RECIPROCAL
def seed(index):
    return (1 << 25) // (257 + 2 * index)


def reciprocal(divisor):
    """Return (y, n) with 1 / divisor close to y * 2^-(16 + n)."""
    assert 1 <= divisor < (1 << 18)
    n = bit_length(divisor)
    mantissa = (divisor << 17) >> n
    y0 = seed((mantissa >> 9) & 127)
    t = mantissa * y0
    c = ((1 << 34) - t) >> 17
    y1 = (y0 * c) >> 16
    return min(y1, (1 << 17) - 1), n


@dataclass
class Cluster:
    frame: int
    number: int
    origin_x: int
    origin_y: int
    width: int
    height: int
    pixels: list                       # (dx, dy, value) in raster order
    truth: list = field(default_factory=list)

    @property
    def count(self):
        return len(self.pixels)


# TABLE LOOKUP
def lookup(table, offset):
    index = offset + tables.OFFSET_BIAS
    if 0 <= index < tables.TABLE_WORDS:
        return table[index]
    return 0


class FixedFit:
    def __init__(self, profile, slope):
        self.profile = [word & 0xFFFF for word in profile]
        self.slope = [to_signed16(word) for word in slope]

    def width(self, name, value, bits, signed=True):
        """Hook for the self-test, which checks every value against its format."""

    # START POINT
    def start(self, cluster):
        total = sum(v for _, _, v in cluster.pixels)
        sum_x = sum(dx * v for dx, _, v in cluster.pixels)
        sum_y = sum(dy * v for _, dy, v in cluster.pixels)
        cx = (32 * sum_x + total // 2) // total
        cy = (32 * sum_y + total // 2) // total
        longer = max(cluster.width, cluster.height)
        split = max(8, 16 * (longer - 2))
        if cluster.width >= cluster.height:
            p1 = (cx - split, cy)
            p2 = (cx + split, cy)
        else:
            p1 = (cx, cy - split)
            p2 = (cx, cy + split)
        n1 = total >> 1
        n2 = total - n1
        x1, y1 = self.clamp_position(cluster, *p1)
        x2, y2 = self.clamp_position(cluster, *p2)
        return [n1, x1, y1, n2, x2, y2]

    @staticmethod
    def clamp_position(cluster, x, y):
        x = clamp(x, -EDGE_MARGIN, 32 * (cluster.width - 1) + EDGE_MARGIN - 1)
        y = clamp(y, -EDGE_MARGIN, 32 * (cluster.height - 1) + EDGE_MARGIN - 1)
        return x, y

    # PER-PIXEL TERMS
    def pixel_terms(self, params, dx, dy, value):
        jac = []
        model = 0
        for k in range(2):
            amplitude, x, y = params[3 * k:3 * k + 3]
            px = lookup(self.profile, 32 * dx - x)
            sx = lookup(self.slope, 32 * dx - x)
            py = lookup(self.profile, 32 * dy - y)
            sy = lookup(self.slope, 32 * dy - y)
            j_n = (px * py) >> 17
            j_x = (-(sx * py)) >> 15
            j_y = (-(px * sy)) >> 15
            self.width("J_N", j_n, 15, signed=False)
            self.width("J_x", j_x, 17)
            self.width("J_y", j_y, 17)
            jac += [j_n, j_x, j_y]
            model += amplitude * j_n
        self.width("model sum", model, 35, signed=False)
        model = rnd(model, 15)
        self.width("m", model, 20, signed=False)
        residual = sat(value - model, 18)
        return jac, residual

    def accumulate(self, cluster, params):
        sums_a = [0] * 21
        sums_b = [0] * 6
        for dx, dy, value in cluster.pixels:
            jac, residual = self.pixel_terms(params, dx, dy, value)
            for slot, (a, b) in enumerate(PAIRS):
                sums_a[slot] += jac[a] * jac[b]
            for a in range(6):
                sums_b[a] += jac[a] * residual
        for value in sums_a:
            self.width("A", value, 38)
        for value in sums_b:
            self.width("B", value, 39)
        return sums_a, sums_b

    # SOLVE
    def solve(self, sums_a, sums_b):
        matrix = [[0] * 6 for _ in range(6)]
        for slot, (a, b) in enumerate(PAIRS):
            value = rnd(sums_a[slot], MATRIX_SHIFT)
            if a == b:
                value += DAMPING
            matrix[b][a] = sat(value, 18)
        right = [sat(rnd(value, RIGHT_SHIFT), 18) for value in sums_b]

        w = [[0] * 6 for _ in range(6)]
        lower = [[0] * 6 for _ in range(6)]
        pivots = [0] * 6
        recips = [0] * 6
        lengths = [0] * 6
        for j in range(6):
            for i in range(j, 6):
                acc = sum(w[i][k] * lower[j][k] for k in range(j))
                self.width("W sum", acc, 38)
                w[i][j] = sat(matrix[i][j] - rnd(acc, L_FRACTION), 18)
            pivots[j] = max(w[j][j], PIVOT_FLOOR)
            recips[j], lengths[j] = reciprocal(pivots[j])
            for i in range(j + 1, 6):
                self.width("W * y", w[i][j] * recips[j], 36)
                lower[i][j] = sat(rnd(w[i][j] * recips[j], lengths[j] + 4), 18)

        z = [0] * 6
        for i in range(6):
            acc = sum(lower[i][k] * z[k] for k in range(i))
            self.width("z sum", acc, 38)
            z[i] = sat(right[i] - rnd(acc, L_FRACTION), 18)
        scaled = [sat(rnd(z[i] * recips[i], lengths[i] + 1), 18) for i in range(6)]
        u = [0] * 6
        for i in range(5, -1, -1):
            acc = sum(lower[k][i] * u[k] for k in range(i + 1, 6))
            self.width("u sum", acc, 38)
            u[i] = sat(scaled[i] - rnd(acc, L_FRACTION), 18)
        detail = {
            "matrix": [matrix[b][a] for a, b in PAIRS],
            "right": right,
            "pivots": pivots,
            "recips": recips,
            "lower": [lower[i][j] for j in range(6) for i in range(j + 1, 6)],
            "z": z,
            "scaled": scaled,
        }
        return u, detail

    # UPDATE
    def update(self, cluster, params, u):
        new = list(params)
        for k in range(2):
            amplitude = params[3 * k]
            y, n = reciprocal(max(amplitude, AMPLITUDE_FLOOR))
            steps = []
            for axis in (1, 2):
                self.width("u * y", u[3 * k + axis] * y, 36)
                step = rnd(u[3 * k + axis] * y, n + 11)
                steps.append(clamp(step, -STEP_LIMIT, STEP_LIMIT))
            new[3 * k] = clamp(amplitude + u[3 * k], 0, AMPLITUDE_MAX)
            x, yy = self.clamp_position(cluster, params[3 * k + 1] + steps[0],
                                        params[3 * k + 2] + steps[1])
            new[3 * k + 1] = x
            new[3 * k + 2] = yy
        return new

    # DECISION AND EVENTS
    @staticmethod
    def decide(params):
        n1, x1, y1, n2, x2, y2 = params
        total = n1 + n2
        distance = (x1 - x2) ** 2 + (y1 - y2) ** 2
        if total == 0:
            return [(total, (x1 + x2) >> 1, (y1 + y2) >> 1)]
        if WEAK_SPOT_RATIO * min(n1, n2) < total or distance < MIN_DISTANCE_SQUARED:
            half = total >> 1
            x = (n1 * (x1 + EDGE_MARGIN) + n2 * (x2 + EDGE_MARGIN) + half) // total
            y = (n1 * (y1 + EDGE_MARGIN) + n2 * (y2 + EDGE_MARGIN) + half) // total
            return [(total, x - EDGE_MARGIN, y - EDGE_MARGIN)]
        return [(n1, x1, y1), (n2, x2, y2)]

    @staticmethod
    def event(cluster, spot, source, second):
        charge, x, y = spot
        ax = clamp(32 * cluster.origin_x + x, 0, MAX_COORDINATE)
        ay = clamp(32 * cluster.origin_y + y, 0, MAX_COORDINATE)
        word = 0
        word |= (cluster.frame & 0x3F) << 56
        word |= source << 54
        word |= second << 53
        word |= ay << 40
        word |= ax << 27
        word |= min(charge, AMPLITUDE_MAX) << 6
        word |= min(cluster.count, 63)
        return word

    def fit(self, cluster, trace=None):
        assert 3 <= cluster.count <= 25
        params = self.start(cluster)
        if trace is not None:
            trace.append({"params": list(params)})
        for _ in range(ITERATIONS):
            sums_a, sums_b = self.accumulate(cluster, params)
            u, detail = self.solve(sums_a, sums_b)
            params = self.update(cluster, params, u)
            if trace is not None:
                trace.append({"sums_a": sums_a, "sums_b": sums_b, "u": u,
                              "params": list(params), **detail})
        spots = self.decide(params)
        if len(spots) == 1:
            return [self.event(cluster, spots[0], SOURCE_FIT1, 0)]
        return [self.event(cluster, spots[0], SOURCE_FIT2, 0),
                self.event(cluster, spots[1], SOURCE_FIT2, 1)]


# LINK FLITS
def header_flit(cluster):
    word = 0
    word |= (cluster.frame & 0x3F) << 56
    word |= (cluster.number & 0xFF) << 48
    word |= cluster.count << 43
    word |= cluster.origin_x << 35
    word |= cluster.origin_y << 27
    word |= (cluster.height - 1) << 24
    word |= (cluster.width - 1) << 19
    return word


def pixel_entry(dx, dy, value):
    return (dx << 24) | (dy << 20) | value


def cluster_flits(cluster):
    flits = [header_flit(cluster)]
    entries = [pixel_entry(*p) for p in cluster.pixels]
    for index in range(0, len(entries), 2):
        first = entries[index]
        second = entries[index + 1] if index + 1 < len(entries) else 0
        flits.append((1 << 62) | (second << 32) | first)
    return flits


def decode_flits(flits):
    header = flits[0]
    count = (header >> 43) & 0x1F
    cluster = Cluster(frame=(header >> 56) & 0x3F, number=(header >> 48) & 0xFF,
                      origin_x=(header >> 35) & 0xFF, origin_y=(header >> 27) & 0xFF,
                      height=((header >> 24) & 0x7) + 1, width=((header >> 19) & 0x1F) + 1,
                      pixels=[])
    for flit in flits[1:]:
        assert flit >> 62 == 1
        for entry in (flit & 0xFFFFFFFF, flit >> 32 & 0x3FFFFFFF):
            if len(cluster.pixels) < count:
                cluster.pixels.append(((entry >> 24) & 0x1F, (entry >> 20) & 0x7, entry & 0xFFF))
    assert len(cluster.pixels) == count
    return cluster


def decode_event(word):
    return {
        "kind": word >> 62,
        "frame": (word >> 56) & 0x3F,
        "source": (word >> 54) & 3,
        "second": (word >> 53) & 1,
        "y": ((word >> 40) & 0x1FFF) / 32.0,
        "x": ((word >> 27) & 0x1FFF) / 32.0,
        "charge": (word >> 6) & 0x3FFFF,
        "count": word & 0x3F,
    }


# FLOATING-POINT REFERENCE
class FloatFit:
    """Same start, damping, clamps and decision as the fixed-point fit, in doubles."""

    def __init__(self, sigma=tables.DEFAULT_SIGMA):
        self.sigma = sigma

    def fit(self, cluster):
        import numpy as np
        fixed = FixedFit([0] * 512, [0] * 512)
        start = fixed.start(cluster)
        p = np.array([start[0], start[1] / 32, start[2] / 32,
                      start[3], start[4] / 32, start[5] / 32], dtype=float)
        xmax = cluster.width - 1 + 0.5
        ymax = cluster.height - 1 + 0.5
        for _ in range(ITERATIONS):
            jac = []
            res = []
            for dx, dy, v in cluster.pixels:
                row = []
                m = 0.0
                for k in range(2):
                    n, x, y = p[3 * k:3 * k + 3]
                    gx = tables.profile_value(dx - x, self.sigma)
                    gy = tables.profile_value(dy - y, self.sigma)
                    sx = tables.slope_value(dx - x, self.sigma)
                    sy = tables.slope_value(dy - y, self.sigma)
                    row += [gx * gy, -sx * gy, -gx * sy]
                    m += n * gx * gy
                jac.append(row)
                res.append(v - m)
            jac = np.array(jac)
            res = np.array(res)
            a = jac.T @ jac + np.eye(6) * DAMPING / 32768.0
            u = np.linalg.solve(a, jac.T @ res)
            new = p.copy()
            for k in range(2):
                n = max(p[3 * k], AMPLITUDE_FLOOR)
                for axis in (1, 2):
                    step = np.clip(u[3 * k + axis] / n, -1.0, 1.0)
                    new[3 * k + axis] = p[3 * k + axis] + step
                new[3 * k] = np.clip(p[3 * k] + u[3 * k], 0, AMPLITUDE_MAX)
                new[3 * k + 1] = np.clip(new[3 * k + 1], -0.5, xmax - 1 / 32)
                new[3 * k + 2] = np.clip(new[3 * k + 2], -0.5, ymax - 1 / 32)
            p = new
        n1, x1, y1, n2, x2, y2 = p
        total = n1 + n2
        if total <= 0:
            return [(0.0, (x1 + x2) / 2, (y1 + y2) / 2)]
        if WEAK_SPOT_RATIO * min(n1, n2) < total or (x1 - x2) ** 2 + (y1 - y2) ** 2 < 1.0:
            return [(total, (n1 * x1 + n2 * x2) / total, (n1 * y1 + n2 * y2) / total)]
        return [(n1, x1, y1), (n2, x2, y2)]


# SYNTHETIC CLUSTERS
def render(electrons, threshold, sigma, rng, noise=4.0):
    """Deposit electrons (x, y, charge) on a 32 x 16 patch and cut out the cluster of the brightest pixel."""
    width, height = 32, 16
    image = [[0.0] * width for _ in range(height)]
    for ex, ey, charge in electrons:
        for py in range(height):
            gy = tables.profile_value(py - ey, sigma)
            if gy < 1e-6:
                continue
            for px in range(width):
                image[py][px] += charge * gy * tables.profile_value(px - ex, sigma)
    values = [[min(4095, max(0, int(round(image[y][x] + rng.gauss(0.0, noise)))))
               for x in range(width)] for y in range(height)]
    bright = max(((values[y][x], x, y) for y in range(height) for x in range(width)))
    if bright[0] <= threshold:
        return None
    seen = {(bright[1], bright[2])}
    stack = [(bright[1], bright[2])]
    while stack:
        x, y = stack.pop()
        for ny in (y - 1, y, y + 1):
            for nx in (x - 1, x, x + 1):
                if 0 <= nx < width and 0 <= ny < height and (nx, ny) not in seen \
                        and values[ny][nx] > threshold:
                    seen.add((nx, ny))
                    stack.append((nx, ny))
    return values, seen


def make_cluster(electrons, threshold=64, sigma=tables.DEFAULT_SIGMA, rng=None,
                 frame=0, number=0, base=(100, 100)):
    rng = rng or random.Random(1)
    rendered = render(electrons, threshold, sigma, rng)
    if rendered is None:
        return None
    values, members = rendered
    if any((int(round(ex)), int(round(ey))) not in members for ex, ey, _ in electrons):
        return None
    xs = [x for x, _ in members]
    ys = [y for _, y in members]
    x0, y0 = min(xs), min(ys)
    width = max(xs) - x0 + 1
    height = max(ys) - y0 + 1
    if not 3 <= len(members) <= 25 or height > 6 or width > 25:
        return None
    pixels = sorted(((x - x0, y - y0, values[y][x]) for x, y in members),
                    key=lambda p: (p[1], p[0]))
    truth = [(ex - x0, ey - y0, q) for ex, ey, q in electrons]
    return Cluster(frame=frame, number=number, origin_x=base[0] + x0, origin_y=base[1] + y0,
                   width=width, height=height, pixels=pixels, truth=truth)


def random_electrons(rng, count, separation=None):
    cx = rng.uniform(12.0, 20.0)
    cy = rng.uniform(6.0, 10.0)
    electrons = []
    for index in range(count):
        charge = rng.uniform(400.0, 2000.0)
        if index == 0 or separation is None:
            electrons.append((cx, cy, charge))
        else:
            angle = rng.uniform(0.0, math.pi)
            electrons.append((cx + separation * math.cos(angle),
                              cy + 0.5 * separation * math.sin(angle), charge))
    return electrons


# SANITY REPORT
def match_error(found, truth, origin):
    """Mean distance in pixels from each true electron to the nearest reported one."""
    errors = []
    for tx, ty, _ in truth:
        best = min(math.hypot(fx - tx - origin[0], fy - ty - origin[1]) for fx, fy in found)
        errors.append(best)
    return sum(errors) / len(errors)


def sanity(samples, seed_value):
    profile, slope = tables.default_tables()
    fixed = FixedFit(profile, slope)
    reference = FloatFit()
    rng = random.Random(seed_value)
    cases = [("one electron", 1, None)] + [("two, %.1f px apart" % s, 2, s)
                                           for s in (1.0, 1.5, 2.0, 3.0)]
    print("%-20s %6s %12s %12s %12s %12s" % ("clusters", "fitted", "fixed err px",
                                             "float err px", "fixed right n",
                                             "float right n"))
    for name, count, separation in cases:
        fixed_errors = []
        float_errors = []
        fixed_right = 0
        float_right = 0
        fitted = 0
        while fitted < samples:
            electrons = random_electrons(rng, count, separation)
            cluster = make_cluster(electrons, rng=rng)
            if cluster is None:
                continue
            fitted += 1
            events = [decode_event(word) for word in fixed.fit(cluster)]
            found = [(e["x"], e["y"]) for e in events]
            origin = (cluster.origin_x, cluster.origin_y)
            fixed_errors.append(match_error(found, cluster.truth, origin))
            fixed_right += len(events) == count
            spots = reference.fit(cluster)
            found = [(origin[0] + x, origin[1] + y) for _, x, y in spots]
            float_errors.append(match_error(found, cluster.truth, origin))
            float_right += len(spots) == count
        print("%-20s %6d %12.3f %12.3f %12.2f %12.2f" % (
            name, fitted, sum(fixed_errors) / fitted, sum(float_errors) / fitted,
            fixed_right / fitted, float_right / fitted))


def bounds(samples, seed_value):
    profile, slope = tables.default_tables()
    fixed = FixedFit(profile, slope)
    rng = random.Random(seed_value)
    largest_diagonal = 0
    largest_right = 0
    fitted = 0
    while fitted < samples:
        separation = None if fitted % 2 == 0 else rng.uniform(1.0, 3.0)
        electrons = random_electrons(rng, 1 if separation is None else 2, separation)
        electrons = [(x, y, rng.uniform(3000.0, 4000.0)) for x, y, _ in electrons]
        cluster = make_cluster(electrons, rng=rng)
        if cluster is None:
            continue
        fitted += 1
        trace = []
        fixed.fit(cluster, trace)
        for step in trace[1:]:
            diagonal = [step["matrix"][slot] for slot, (a, b) in enumerate(PAIRS) if a == b]
            largest_diagonal = max(largest_diagonal, max(diagonal))
            largest_right = max(largest_right, max(abs(v) for v in step["right"]))
    print("clusters %d, largest diagonal %d, largest |b| %d" % (
        fitted, largest_diagonal, largest_right))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", type=int, default=200)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--bounds", action="store_true",
                        help="largest matrix diagonal and right-hand side at 3,000 to 4,000 ADU")
    args = parser.parse_args()
    if args.bounds:
        bounds(args.samples, args.seed)
    else:
        sanity(args.samples, args.seed)


if __name__ == "__main__":
    main()
