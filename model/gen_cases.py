import argparse
import os
import random

import clf_model
import fit
import tables

FIT_VECTOR_CLUSTERS = 256


def write_words(path, words, digits, sentinel=True):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word & mask))
        if sentinel:
            handle.write("f" * digits + "\n")


# RANDOM CLUSTER SHAPES
def random_shape(rng, count, max_width=25, max_height=6):
    """A random 8-connected set of count pixels inside max_width x max_height."""
    cells = {(rng.randrange(max_width), rng.randrange(max_height))}
    while len(cells) < count:
        x, y = rng.choice(sorted(cells))
        nx = x + rng.choice((-1, 0, 1))
        ny = y + rng.choice((-1, 0, 1))
        if 0 <= nx < max_width and 0 <= ny < max_height:
            cells.add((nx, ny))
    return cells


def cluster_from_cells(cells, values, frame, number, origin):
    x0 = min(x for x, _ in cells)
    y0 = min(y for _, y in cells)
    width = max(x for x, _ in cells) - x0 + 1
    height = max(y for _, y in cells) - y0 + 1
    pixels = sorted(((x - x0, y - y0, values[(x, y)]) for x, y in cells),
                    key=lambda p: (p[1], p[0]))
    return fit.Cluster(frame=frame, number=number, origin_x=origin[0] + x0,
                       origin_y=origin[1] + y0, width=width, height=height, pixels=pixels)


# FIT VECTORS
def fit_vector_clusters(rng):
    clusters = []
    number = 0

    def add(cluster):
        nonlocal number
        if cluster is not None:
            cluster.frame = number % 64
            cluster.number = number % 256
            clusters.append(cluster)
            number += 1

    # minimal shapes
    for cells in ({(0, 0), (1, 0), (2, 0)}, {(0, 0), (0, 1), (0, 2)}, {(0, 0), (1, 1), (2, 2)},
                  {(0, 0), (1, 0), (1, 1)}, {(0, 0), (1, 0), (0, 1), (1, 1)},
                  {(1, 0), (0, 1), (1, 1), (2, 1), (1, 2)}):
        for value in (65, 700, 4095):
            add(cluster_from_cells(cells, {c: value for c in cells}, 0, 0, (10, 20)))

    # longest and tallest windows
    add(cluster_from_cells({(x, 0) for x in range(25)}, {(x, 0): 100 + 150 * x for x in range(25)},
                           0, 0, (0, 0)))
    add(cluster_from_cells({(0, y) for y in range(6)} | {(1, y) for y in range(6)},
                           {(x, y): 4095 for x in range(2) for y in range(6)}, 0, 0, (231, 250)))
    add(cluster_from_cells({(x, 0) for x in range(25)}, {(x, 0): 4095 for x in range(25)},
                           0, 0, (231, 255)))

    # electrons near the sensor edges
    for left, bottom in ((True, True), (False, True), (True, False), (False, False)):
        cluster = None
        while cluster is None:
            cluster = fit.make_cluster(fit.random_electrons(rng, 2, 2.0), rng=rng)
        cluster.origin_x = 0 if left else 256 - cluster.width
        cluster.origin_y = 0 if bottom else 256 - cluster.height
        add(cluster)

    # synthetic electrons
    while len(clusters) < 150:
        count = 1 if len(clusters) % 3 == 0 else 2
        separation = rng.uniform(0.7, 3.5) if count == 2 else None
        cluster = fit.make_cluster(fit.random_electrons(rng, count, separation), rng=rng)
        if cluster is not None:
            cluster.origin_x = rng.randrange(0, 257 - cluster.width)
            cluster.origin_y = rng.randrange(0, 257 - cluster.height)
        add(cluster)

    # random shapes and values
    while len(clusters) < FIT_VECTOR_CLUSTERS:
        count = rng.randint(3, 25)
        cells = random_shape(rng, count)
        values = {c: rng.choice((rng.randint(65, 4095), rng.randint(65, 200), 4095)) for c in cells}
        cluster = cluster_from_cells(cells, values, 0, 0, (0, 0))
        cluster.origin_x = rng.randrange(0, 257 - cluster.width)
        cluster.origin_y = rng.randrange(0, 257 - cluster.height)
        add(cluster)
    return clusters


def write_fit_vectors(out, seed_value):
    profile, slope = tables.default_tables()
    fixed = fit.FixedFit(profile, slope)
    rng = random.Random(seed_value)
    flits = []
    results = []
    params = []
    sums = []
    solve = []
    for cluster in fit_vector_clusters(rng):
        flits += fit.cluster_flits(cluster)
        trace = []
        results += fixed.fit(cluster, trace)
        for step in trace:
            params += step["params"]
        for step in trace[1:]:
            sums += step["sums_a"] + step["sums_b"]
            solve += (step["matrix"] + step["right"] + step["pivots"] + step["recips"]
                      + step["lower"] + step["z"] + step["scaled"] + step["u"])
    os.makedirs(out, exist_ok=True)
    write_words(os.path.join(out, "flits.hex"), flits, 16)
    write_words(os.path.join(out, "results.hex"), results, 16)
    write_words(os.path.join(out, "params.hex"), params, 8, sentinel=False)
    write_words(os.path.join(out, "sums.hex"), sums, 10, sentinel=False)
    write_words(os.path.join(out, "solve.hex"), solve, 8, sentinel=False)


def write_tables(out):
    profile, slope = tables.default_tables()
    os.makedirs(out, exist_ok=True)
    tables.write_table(os.path.join(out, "profile.hex"), profile)
    tables.write_table(os.path.join(out, "slope.hex"), slope)


# BENCH CASES
FLAG_EXACT = 1


class FramePlan:
    """Pixels of one frame, kept apart so that shapes never touch by accident."""

    def __init__(self, pairs=32768, idle=0):
        self.pixels = {}
        self.blocked = set()
        self.pairs = pairs
        self.idle = idle

    def fits(self, cells, x, y):
        for cx, cy in cells:
            px, py = x + cx, y + cy
            if not (0 <= px < 256 and 0 <= py < 256) or (px, py) in self.blocked:
                return False
        return True

    def place(self, values, x, y):
        """values: {(dx, dy): value}; returns False when the spot is taken."""
        if not self.fits(values, x, y):
            return False
        for (cx, cy), value in values.items():
            self.pixels[(x + cx, y + cy)] = value
            for ny in (-1, 0, 1):
                for nx in (-1, 0, 1):
                    self.blocked.add((x + cx + nx, y + cy + ny))
        return True

    def put(self, values, x, y):
        if not self.place(values, x, y):
            raise ValueError("shape at (%d, %d) touches another" % (x, y))

    def frame_input(self):
        return clf_model.FrameInput(pixels=dict(self.pixels), pairs=self.pairs, idle=self.idle)


def electron_shape(rng, count, separation=None, charge=(400.0, 2000.0)):
    """Pixel values of a synthetic cluster of one or two electrons, at its own origin."""
    while True:
        electrons = fit.random_electrons(rng, count, separation)
        electrons = [(x, y, rng.uniform(*charge)) for x, y, _ in electrons]
        cluster = fit.make_cluster(electrons, rng=rng)
        if cluster is not None:
            return {(dx, dy): v for dx, dy, v in cluster.pixels}


def block(width, height, value):
    return {(x, y): value for x in range(width) for y in range(height)}


def fill_rows(plan, shapes, rng, spacing=3, y_start=0, y_end=256, attempts=400):
    """Place shapes in order down the frame, each at a random x, so that few clusters
    close in one row and the fitters are never short of room in an exact case."""
    y = y_start
    placed = 0
    for shape in shapes:
        height = max(cy for _, cy in shape) + 1
        for _ in range(attempts):
            if y + height > y_end:
                raise ValueError("%d of %d shapes placed" % (placed, len(shapes)))
            x = rng.randrange(0, 256 - max(cx for cx, _ in shape))
            if plan.place(shape, x, y):
                placed += 1
                break
        else:
            y += 1
            continue
        y += spacing
    return placed


def window_reach(parity):
    """A fit cluster that grows from its first pixel down column 0 and then along row 3
    to window column 19, so the flood fill must pass every column of that row."""
    shape = {(parity, y): 900 for y in range(3)}
    shape.update({(x, 3): 600 + 40 * x for x in range(parity, parity + 20)})
    return shape


SMALL_SHAPES = [
    {(0, 0), (1, 0), (2, 0)}, {(0, 0), (0, 1), (0, 2)}, {(0, 0), (1, 1), (2, 2)},
    {(2, 0), (1, 1), (0, 2)}, {(0, 0), (1, 0), (1, 1)}, {(0, 1), (1, 0), (1, 1)},
    {(0, 0), (1, 0), (0, 1), (1, 1)}, {(0, 0), (1, 0), (2, 0), (3, 0)},
    {(0, 0), (1, 1), (2, 1), (3, 2)}, {(1, 0), (0, 1), (1, 1), (2, 1), (1, 2)},
    {(0, 0), (1, 0), (2, 0), (3, 0), (4, 0)}, {(0, y) for y in range(5)},
    {(0, 0), (1, 1), (2, 2), (3, 3), (4, 4)},
]


def small_shape_frames(rng, frames):
    """Clusters of 3, 4 and 5 pixels in every small shape at the threshold, at 4,095 and
    in between, and one-electron clusters, for the damping and pivot floor of the fit."""
    shapes = []
    for _ in range(3):
        for cells in SMALL_SHAPES:
            for value in (65, rng.randint(66, 4095), 4095):
                shapes.append({c: value for c in cells})
            shapes.append({c: rng.randint(65, 4095) for c in cells})
        for _ in range(12):
            shapes.append(electron_shape(rng, 1, charge=(200.0, 4000.0)))
    rng.shuffle(shapes)
    plans = []
    share = (len(shapes) + frames - 1) // frames
    for index in range(frames):
        plan = FramePlan(idle=rng.randrange(0, 30))
        fill_rows(plan, shapes[index * share:(index + 1) * share], rng, spacing=2)
        plans.append(plan)
    return plans


def case_basic(rng):
    frames = []
    for index in range(3):
        plan = FramePlan(idle=rng.randrange(0, 40))
        shapes = []
        for _ in range(20):
            shapes.append({(0, 0): rng.randint(65, 4095)})
            a, b = rng.randint(65, 4095), rng.randint(65, 4095)
            shapes.append(rng.choice(({(0, 0): a, (1, 0): b}, {(0, 0): a, (0, 1): b},
                                      {(0, 0): a, (1, 1): b}, {(1, 0): a, (0, 1): b})))
        for size in range(3, 26):
            cells = random_shape(rng, size)
            shapes.append({c: rng.randint(65, 4095) for c in cells})
        for count in (1, 2) * 6:
            separation = rng.uniform(1.0, 3.0) if count == 2 else None
            shapes.append(electron_shape(rng, count, separation))
        shapes.append(block(6, 5, 300))
        shapes.append({(x, 0): 500 for x in range(27)})
        shapes.append({(0, y): 500 for y in range(7)})
        shapes.append(window_reach(index % 2))
        rng.shuffle(shapes)
        fill_rows(plan, shapes, rng)
        frames.append(plan)
    # The bench writes THRESHOLD to 0xFFF during frame 2, so this short frame must give
    # no cluster whatever its pixels.
    blank = FramePlan(pairs=20 * 128, idle=0)
    fill_rows(blank, [{(0, 0): 4095, (1, 0): 3000}, block(3, 2, 2000), {(0, 0): 4095}], rng,
              y_end=16)
    frames.append(blank)
    frames += small_shape_frames(rng, 2)
    return dict(threshold=64, background=12, exact=True, frames=frames)


def case_workload(rng):
    frames = []
    for _ in range(4):
        plan = FramePlan(idle=0)
        for band in range(0, 250, 6):
            x = rng.randrange(0, 8)
            while x < 240:
                count = rng.choice((1, 2, 2))
                separation = rng.uniform(1.5, 3.0) if count == 2 else None
                shape = electron_shape(rng, count, separation)
                if plan.place(shape, x, band):
                    x += max(cx for cx, _ in shape) + 2 + rng.randrange(0, 20)
                else:
                    x += 4
        frames.append(plan)
    return dict(threshold=64, background=0, exact=False, frames=frames)


def back_to_back(plan, y, gaps):
    """Per band: a 3-pixel fit, two rows later three 25-pixel fits, and then two 3-pixel
    fits that close together. When fitter 0 has finished the first fit and fitters 1 to
    3 still hold theirs, both of the last two go to fitter 0, the second a few cycles
    after the first."""
    for gap in gaps:
        plan.put({(0, dy): 900 + 100 * dy for dy in range(3)}, 0, y)
        for x in (4, 10, 16):
            plan.put(block(5, 5, 1500), x, y)
        plan.put({(0, 0): 900, (1, 0): 1700, (0, 1): 800}, 30, y + gap)
        plan.put({(0, 0): 1900, (1, 0): 700, (0, 1): 1000}, 34, y + gap)
        y += 15


def case_limits(rng):
    threshold = 100
    first = FramePlan(idle=5)
    first.put(block(13, 5, 4095), 10, 10)                  # 65 pixels: charge and count saturate
    first.put(block(8, 8, 4095), 40, 10)                   # 64 pixels: count saturates
    first.put(block(5, 5, 2000), 60, 10)                   # 25 pixels: fitted
    first.put({**block(5, 5, 2000), (5, 4): 2000}, 70, 10)  # 26 pixels: oversize
    first.put({(0, y): 900 for y in range(6)}, 90, 10)     # 6 rows: fitted
    first.put({(0, y): 900 for y in range(7)}, 95, 10)     # 7 rows: oversize
    first.put({(x, 0): 700 for x in range(25)}, 100, 30)   # 25 columns: fitted
    first.put({(x, 0): 700 for x in range(26)}, 100, 40)   # 26 columns: oversize
    first.put({(0, 0): 101}, 0, 50)                        # x = 0, just above threshold
    first.put({(0, 0): 4095}, 255, 50)                     # x = 255
    first.put({(0, 0): 800, (1, 0): 700}, 0, 60)
    first.put({(0, 0): 800, (1, 0): 700}, 254, 60)
    first.put(electron_shape(rng, 2, 2.0), 0, 70)
    shape = electron_shape(rng, 2, 2.0)
    first.put(shape, 256 - max(cx for cx, _ in shape) - 1, 70)
    first.put({(0, 0): 4095, (1, 0): 4095, (0, 1): 4095}, 253, 0)
    first.put({(0, 0): 500}, 128, 0)
    first.put({(0, 0): 500, (1, 1): 500, (2, 2): 500}, 0, 253)   # ends in row 255
    first.put({(0, 0): 3000}, 255, 255)
    first.put({(0, 0): 300, (1, 0): 300}, 120, 255)
    # pixels at the threshold itself are background
    first.put({(0, 0): 100, (1, 0): 600, (2, 0): 100}, 150, 100)
    # the next frame follows row 255 with no idle cycle
    second = FramePlan(idle=0)
    second.put({(0, 0): 700, (1, 1): 700}, 0, 0)
    second.put({(0, 0): 4095}, 255, 255)
    second.put(electron_shape(rng, 1), 100, 100)
    back_to_back(second, 4, (7, 8, 10) * 4)
    # a 25-pixel fit that closes at the frame end, so its events follow the last pair
    third = FramePlan(idle=0)
    third.put(block(5, 5, 4000), 200, 251)
    return dict(threshold=threshold, background=threshold, exact=True,
                frames=[first, second, third])


# Four by three tile of the heaviest label load found without a fitted cluster:
# 191 of the 256 labels are taken at once. No pattern reaching 256 was found, so
# this case cannot make the labeler run out.
LABEL_TILE = ((0, 1), (0, 2), (1, 0), (2, 2), (3, 0))


def case_labels(rng):
    frames = []
    grid = FramePlan(idle=3)
    for y in range(0, 256, 2):
        for x in range(0, 256, 2):
            grid.pixels[(x, y)] = 200 + ((x + y) % 7)
    frames.append(grid)
    # Cut in row 32, after every tile cluster has closed.
    tile = FramePlan(pairs=32 * 128, idle=0)
    for y in range(0, 30):
        for x in range(256):
            if (x % 4, y % 3) in LABEL_TILE:
                tile.pixels[(x, y)] = 150
    frames.append(tile)
    for _ in range(2):
        plan = FramePlan(idle=rng.randrange(0, 20))
        small = 0
        for band in range(0, 244, 12):
            x = rng.randrange(0, 4)
            while x < 236:
                arm = rng.randrange(2, 6)
                # most are oversize (7 rows or more), so the fitters are never short of room
                depth = rng.randrange(6, 10)
                if small < 30 and rng.random() < 0.1:
                    depth = rng.randrange(2, 5)
                    small += 1
                if rng.random() < 0.5:
                    # U: two arms joined by a bottom row
                    shape = {(0, y): 300 for y in range(depth)}
                    shape.update({(arm, y): 300 for y in range(depth)})
                    shape.update({(cx, depth): 300 for cx in range(arm + 1)})
                else:
                    # V: two diagonals meeting at the bottom
                    shape = {(cx, cx): 300 for cx in range(depth)}
                    shape.update({(2 * depth - cx, cx): 300 for cx in range(depth)})
                    shape[(depth, depth)] = 300
                if plan.place(shape, x, band):
                    x += max(cx for cx, _ in shape) + 2
                else:
                    x += 2
        frames.append(plan)
    return dict(threshold=64, background=0, exact=True, frames=frames)


def pattern(rows, value=4000):
    """Pixels of a pattern given as strings, one a row, '#' above threshold."""
    return {(x, y): value for y, row in enumerate(rows) for x, mark in enumerate(row) if mark == "#"}


# Rows 0 to 2 from the labeler model's counterexample runs, each run at the left and
# the right edge of a frame.
LABELER_PATTERNS = (
    ("..#..#..", "#.###.#.", ".#...#.."),
    (".##.....", "....##..", ".####..."),
    ("..#.#...", "...#.#.."),
    ("#....##.", "...##..."),
)

# A U on its head and a merge that absorbs it. Row 4 takes two new labels, the
# second being the absorbed one if it were freed at the end of its merge row.
ABSORBED_U = (
    [(x, 0) for x in range(10, 31)] + [(10, 1), (30, 1), (10, 2), (20, 2), (30, 2)]
    + [(10, 3)] + [(x, 3) for x in range(19, 31)] + [(2, 4), (5, 4), (11, 4)]
)


def case_malformed(rng):
    first = FramePlan(pairs=12 * 128, idle=10)
    first.put({cell: 4000 for cell in ABSORBED_U}, 0, 0)
    frames = [first]
    for rows in LABELER_PATTERNS:
        plan = FramePlan(pairs=5 * 128, idle=4)
        plan.put(pattern(rows), 0, 0)
        plan.put(pattern(rows), 248, 0)
        frames.append(plan)
    cut_row = 100
    short = FramePlan(pairs=cut_row * 128 + 2, idle=0)
    short.put({(0, 0): 500}, 10, 20)
    short.put(electron_shape(rng, 2, 2.0), 40, 50)
    short.put({(0, 0): 700, (0, 1): 700}, 20, cut_row - 4)  # row y_max + 1 = 98 complete: reported
    short.put({(0, 0): 700, (0, 1): 700}, 30, cut_row - 2)  # row y_max + 1 = 100 cut: discarded
    short.put({(0, 0): 700, (0, 1): 700}, 40, cut_row - 1)  # spans the cut: discarded
    short.put({(0, 0): 700}, 2, cut_row)                    # in the cut row: discarded
    short.put({(0, 0): 700}, 200, cut_row)                  # past the cut: never received
    # These close at the end of row 99, two pairs before the cut, so their close reads
    # are still waiting when the next frame starts.
    for x in range(60, 252, 4):
        short.put({(0, 0): 800 + x}, x, cut_row - 2)
    short.put({(0, 0): 900}, 60, 200)
    long = FramePlan(pairs=32768 + 300, idle=0)
    long.put({(0, 0): 600}, 5, 5)
    long.put(electron_shape(rng, 1), 100, 120)
    long.put({(0, 0): 600, (1, 0): 400}, 254, 255)
    after = FramePlan(idle=7)
    fill_rows(after, [electron_shape(rng, 1) for _ in range(8)]
              + [electron_shape(rng, 2, 2.0) for _ in range(10)], rng)
    frames += [short, long, after]
    return dict(threshold=64, background=30, exact=True, frames=frames)


def order_frame(xs, pairs=8 * 128, idle=0):
    plan = FramePlan(pairs=pairs, idle=idle)
    for x in xs:
        plan.put({(0, 0): 900 + x}, x, 5)
    return plan


def case_order(rng):
    # Frames 0, 1, 3 and 4 give more words than the two output registers hold, so
    # they stay open in the merger while evt_ready is low.
    # thirty events fill the two frame queues to entry 29
    frames = [order_frame(range(10, 130, 4)), order_frame(range(12, 132, 4)), order_frame((90,))]
    for _ in range(2):
        plan = order_frame((20, 30, 40), idle=20)
        plan.put(block(2, 2, 4000), 10, 0)
        frames.append(plan)
    dropped = FramePlan(idle=0)
    dropped.put({(0, 0): 900}, 50, 1)
    dropped.put(block(2, 2, 4000), 60, 100)
    frames.append(dropped)
    return dict(threshold=64, background=0, exact=True, frames=frames)


def case_overrun(rng):
    first = FramePlan(pairs=100 * 128 + 2, idle=0)
    for x in range(0, 254, 3):
        first.put({(0, 0): 700 + x, (1, 0): 500}, x, 1)
    first.put({(0, 0): 700, (0, 1): 800}, 20, 97)
    for x in range(60, 252, 4):
        first.put({(0, 0): 800 + x}, x, 98)
    second = FramePlan(idle=0)
    fill_rows(second, [{(0, 0): 900}, {(0, 0): 500, (1, 1): 600}], rng)
    return dict(threshold=64, background=0, exact=False, frames=[first, second])


# Table words of case patched: the x offsets of spot 2 read a full profile, those
# that both spots share half of it, those of spot 1 none, every y offset a full
# profile, and no slope, so the positions stay where the start point put them.
PATCH_Y = (192, 224, 256, 288, 320)
PATCH_SECOND = (144, 176, 208)
PATCH_SHARED = (240, 272)
PATCH_FIRST = (304, 336, 368)


def case_patched(rng):
    """A 5x5 block of 4,095 fitted with patched tables. The first solve takes spot 2's
    amplitude to 182,259, so the second pass models well over 131,072 ADU and the
    residual saturates at its floor."""
    profile = {index: 0xFFFF for index in PATCH_Y + PATCH_SECOND}
    profile.update({index: 0x8000 for index in PATCH_SHARED})
    profile.update({index: 0 for index in PATCH_FIRST})
    patch = [(0, index, word) for index, word in sorted(profile.items())]
    patch += [(1, index, 0) for index in sorted(profile)]
    plan = FramePlan(idle=4)
    plan.put(block(5, 5, 4095), 100, 1)
    return dict(threshold=64, background=0, exact=True, frames=[plan], patch=patch)


def absorbed_lookup():
    """Label 30 is absorbed late in row 4, after its own leg at x = 70 was written to the
    row buffer, so row 5 finds that leg only through label 30's equivalence entry."""
    plan = FramePlan(pairs=12 * 128, idle=6)
    # stripes at even x hold labels 0 to 29 through row 7
    for x in range(0, 60, 2):
        for y in range(8):
            plan.pixels[(x, y)] = 300 + x
    # label 30: a bar with a leg down to row 6 at x = 70 and one to row 3 at x = 90
    for x in range(70, 91):
        plan.pixels[(x, 0)] = 500
    for y in range(1, 7):
        plan.pixels[(70, y)] = 510 + y
    for y in range(1, 4):
        plan.pixels[(90, y)] = 520 + y
    # labels 31 and 32 merge in row 2 while label 30 is a root
    for y in (0, 1):
        plan.pixels[(110, y)] = 600
        plan.pixels[(114, y)] = 610
    for x in range(110, 115):
        plan.pixels[(x, 2)] = 620
    # label 33 from row 2; the run of row 4 reaches it first and absorbs label 30
    for y in (2, 3):
        plan.pixels[(80, y)] = 530 + y
    for x in range(79, 92):
        plan.pixels[(x, 4)] = 540
    return plan


def high_label_cut():
    """Rows 0 to 2 of the label tile take about 190 labels, and the singles at
    x = 2 mod 4 of row 2 the highest of them. The columns at x = 0 mod 4 go on through
    row 3, so only those singles close, at the end of row 3, and the frame is cut two
    pairs into row 4 before the close reader reaches them."""
    plan = FramePlan(pairs=4 * 128 + 2, idle=0)
    for y in range(3):
        for x in range(256):
            if (x % 4, y % 3) in LABEL_TILE:
                plan.pixels[(x, y)] = 150
    for x in range(0, 256, 4):
        plan.pixels[(x, 3)] = 160
    return plan


def fitter_two_bands(gaps, period=20):
    """Per band six fits close together and go to fitters 0, 1, 2, 3, 0 and 1; the third
    is a 5-pixel line, so fitter 2 is empty again while fitters 0 and 1 still hold two
    each and fitter 3 one. Two 3-pixel fits that close together 5 to 10 rows later
    both go to fitter 2 in the bands where they come in that window, the second during
    the first's start division."""
    plan = FramePlan(idle=0)
    line = {(0, dy): 700 + 60 * dy for dy in range(5)}
    y = 2
    for gap in gaps:
        for x, shape in ((0, block(5, 5, 1500)), (6, block(5, 5, 1600)), (12, line),
                         (18, block(5, 5, 1700)), (24, block(5, 5, 1800)), (30, block(5, 5, 1900))):
            plan.put(shape, x, y)
        plan.put({(0, 0): 900, (1, 0): 1700, (0, 1): 800}, 60, y + 4 + gap)
        plan.put({(0, 0): 1900, (1, 0): 700, (0, 1): 1000}, 64, y + 4 + gap)
        y += period
    return plan


def case_reach(rng):
    frames = [absorbed_lookup(), high_label_cut(), fitter_two_bands((5, 6, 7, 8, 9, 10) * 2)]
    return dict(threshold=64, background=0, exact=True, frames=frames)


BENCH_CASES = {
    "basic": case_basic,
    "workload": case_workload,
    "limits": case_limits,
    "labels": case_labels,
    "malformed": case_malformed,
    "order": case_order,
    "overrun": case_overrun,
    "patched": case_patched,
    "reach": case_reach,
}


def write_case(out, name, seed_value):
    rng = random.Random("%s-%d" % (name, seed_value))
    case = BENCH_CASES[name](rng)
    frames = [plan.frame_input() for plan in case["frames"]]
    profile, slope = tables.default_tables()
    for table, index, word in case.get("patch", []):
        (slope if table else profile)[index] = word
    trace = []
    expected = clf_model.run(frames, case["threshold"], case["background"],
                             fit.FixedFit(profile, slope), trace)
    directory = os.path.join(out, name)
    os.makedirs(directory, exist_ok=True)
    if "patch" in case:
        write_words(os.path.join(directory, "patch.hex"),
                    [(table << 44) | (index << 32) | word for table, index, word in case["patch"]], 12)
    config = [case["threshold"], len(frames), case["background"],
              FLAG_EXACT if case["exact"] else 0]
    for frame in frames:
        config += [frame.pairs, frame.idle]
    write_words(os.path.join(directory, "config.hex"), config, 8, sentinel=False)
    pixels = []
    for number, frame in enumerate(frames):
        for (x, y), value in sorted(frame.pixels.items(), key=lambda item: (item[0][1], item[0][0])):
            pixels.append((number << 28) | (y << 20) | (x << 12) | value)
    write_words(os.path.join(directory, "pixels.hex"), pixels, 11)
    write_words(os.path.join(directory, "expected.hex"),
                [word for events in expected for word in events], 16)
    return trace


ALL_TARGETS = ["tables", "fit_vectors"] + list(BENCH_CASES)


def generate(out, targets, seed_value=2024, verbose=False):
    for target in targets:
        if target == "tables":
            write_tables(os.path.join(out, "tables"))
        elif target == "fit_vectors":
            write_fit_vectors(os.path.join(out, "fit_vectors"), seed_value)
        elif target in BENCH_CASES:
            trace = write_case(out, target, seed_value)
            if verbose:
                for number, frame in enumerate(trace):
                    print("%s frame %d: %d clusters, %d events, peak labels %d, misses %d" % (
                        target, number, frame["clusters"], frame["events"],
                        frame["peak_labels"], frame["misses"]))
        else:
            raise SystemExit("unknown target %s" % target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("targets", nargs="*", default=ALL_TARGETS)
    args = parser.parse_args()
    generate(args.out, args.targets, verbose=args.verbose)


if __name__ == "__main__":
    main()
