from dataclasses import dataclass, field

import fit

WIDTH = 256
HEIGHT = 256
PAIRS_PER_ROW = 128
PAIRS_PER_FRAME = PAIRS_PER_ROW * HEIGHT
LABELS = 256
CHARGE_MAX = (1 << 18) - 1
COUNT_MAX = 63
COUNT_SATURATION = 0xFFFF

KIND_ELECTRON = 0
KIND_MARKER = 1
KIND_OVERSIZE = 2
SOURCE_SINGLE = 0
SOURCE_PAIR = 1

FLAG_SHORT = 1 << 0
FLAG_LONG = 1 << 1
FLAG_LABEL = 1 << 2


@dataclass
class FrameInput:
    pixels: dict                       # (x, y) -> value; every other pixel is background
    pairs: int = PAIRS_PER_FRAME
    idle: int = 0


@dataclass
class Record:
    x_min: int
    x_max: int
    y_min: int
    y_max: int
    charge: int
    count: int
    x_first: int
    pixels: list = field(default_factory=list)

    def add(self, x, y, value):
        self.x_min = min(self.x_min, x)
        self.x_max = max(self.x_max, x)
        self.y_max = max(self.y_max, y)
        self.charge = min(self.charge + value, CHARGE_MAX)
        self.count = min(self.count + 1, COUNT_MAX)
        self.pixels.append((x, y, value))

    def fold(self, other):
        self.x_min = min(self.x_min, other.x_min)
        self.x_max = max(self.x_max, other.x_max)
        self.y_max = max(self.y_max, other.y_max)
        if (other.y_min, other.x_first) < (self.y_min, self.x_first):
            self.y_min, self.x_first = other.y_min, other.x_first
        self.charge = min(self.charge + other.charge, CHARGE_MAX)
        self.count = min(self.count + other.count, COUNT_MAX)
        self.pixels += other.pixels


# LABELER
class Labeler:
    """Label allocation by the interface's rules: a label returns to the free list when
    its cluster closes (end of row y_max + 1, or the frame's end), and an absorbed label
    at the end of the row after its merge row."""

    def __init__(self):
        self.free = LABELS
        self.parent = {}
        self.records = {}
        self.previous = {}             # x -> label in the row above
        self.absorbed = {}             # merge row -> absorbed labels
        self.next_label = 0
        self.closed = []
        self.misses = 0
        self.peak = 0

    def find(self, label):
        while self.parent[label] != label:
            label = self.parent[label]
        return label

    def row(self, y, above):
        """above: the above-threshold pixels of row y as {x: value}."""
        current = {}
        xs = sorted(above)
        runs = []
        for x in xs:
            if runs and runs[-1][1] == x - 1:
                runs[-1][1] = x
            else:
                runs.append([x, x])
        for start, end in runs:
            roots = sorted({self.find(self.previous[x]) for x in range(start - 1, end + 2)
                            if x in self.previous})
            if not roots:
                if self.free == 0:
                    self.misses += 1
                    continue
                self.free -= 1
                label = self.next_label
                self.next_label += 1
                self.parent[label] = label
                self.records[label] = Record(start, start, y, y, 0, 0, start)
                root = label
            else:
                root = roots[0]
                for other in roots[1:]:
                    self.parent[other] = root
                    self.records[root].fold(self.records.pop(other))
                    self.absorbed.setdefault(y, []).append(other)
            record = self.records[root]
            for x in range(start, end + 1):
                record.add(x, y, above[x])
                current[x] = root
        self.peak = max(self.peak, LABELS - self.free)

        # end of row y: close and free
        for label in sorted(self.records, key=lambda l: (self.records[l].y_min, self.records[l].x_first)):
            if self.records[label].y_max == y - 1:
                self.closed.append(self.records.pop(label))
                self.free += 1
        self.free += len(self.absorbed.pop(y - 1, []))
        self.previous = current

    def finish(self):
        """Frame end: every open cluster closes and every label returns."""
        for label in sorted(self.records, key=lambda l: (self.records[l].y_min, self.records[l].x_first)):
            self.closed.append(self.records.pop(label))
        self.free = LABELS


# CLASSIFIER
def electron_word(frame, source, x, y, charge, count, second=0):
    return ((KIND_ELECTRON << 62) | ((frame & 0x3F) << 56) | (source << 54) | (second << 53)
            | (y << 40) | (x << 27) | (charge << 6) | count)


def oversize_word(frame, record):
    return ((KIND_OVERSIZE << 62) | ((frame & 0x3F) << 56) | (record.y_min << 48)
            | (record.y_max << 40) | (record.x_min << 32) | (record.x_max << 24)
            | (record.charge << 6) | record.count)


def marker_word(frame, flags, events, clusters):
    return ((KIND_MARKER << 62) | ((frame & 0x3F) << 56) | ((frame & 0xFFFF) << 40)
            | (flags << 32) | (min(events, COUNT_SATURATION) << 16)
            | min(clusters, COUNT_SATURATION))


def pair_centroid(a, b):
    (xa, ya, va), (xb, yb, vb) = a, b
    total = va + vb
    x = (32 * (xa * va + xb * vb) + total // 2) // total
    y = (32 * (ya * va + yb * vb) + total // 2) // total
    return x, y


class Classifier:
    def __init__(self, fitter):
        self.fitter = fitter

    def events(self, frame, number, record):
        width = record.x_max - record.x_min + 1
        height = record.y_max - record.y_min + 1
        count = record.count
        if count == 1:
            x, y, value = record.pixels[0]
            return [electron_word(frame, SOURCE_SINGLE, 32 * x, 32 * y, value, 1)]
        if count == 2:
            x, y = pair_centroid(*record.pixels)
            return [electron_word(frame, SOURCE_PAIR, x, y, record.charge, 2)]
        if count < COUNT_MAX and 3 <= count <= 25 and height <= 6 and width <= 25:
            pixels = sorted(((x - record.x_min, y - record.y_min, v) for x, y, v in record.pixels),
                            key=lambda p: (p[1], p[0]))
            cluster = fit.Cluster(frame=frame & 0x3F, number=number & 0xFF,
                                  origin_x=record.x_min, origin_y=record.y_min,
                                  width=width, height=height, pixels=pixels)
            return self.fitter.fit(cluster)
        return [oversize_word(frame, record)]


# FRAMES
def frame_rows(frame_input):
    """Rows received of a frame as (y, {x: value}, complete)."""
    received = min(frame_input.pairs, PAIRS_PER_FRAME)
    rows = []
    for y in range((received + PAIRS_PER_ROW - 1) // PAIRS_PER_ROW):
        pairs = min(PAIRS_PER_ROW, received - y * PAIRS_PER_ROW)
        rows.append((y, 2 * pairs, pairs == PAIRS_PER_ROW))
    return rows


def run(frames, threshold, background, fitter, trace=None):
    """Return the expected events of every frame, each list ending with its marker."""
    assert background <= threshold
    classifier = Classifier(fitter)
    output = []
    for number, frame_input in enumerate(frames):
        labeler = Labeler()
        rows_by_y = {}
        for (x, y), value in frame_input.pixels.items():
            rows_by_y.setdefault(y, {})[x] = value
        short = frame_input.pairs < PAIRS_PER_FRAME
        long = frame_input.pairs > PAIRS_PER_FRAME
        complete_rows = min(frame_input.pairs, PAIRS_PER_FRAME) // PAIRS_PER_ROW
        for y, received, _ in frame_rows(frame_input):
            values = rows_by_y.get(y, {})
            above = {x: v for x, v in values.items() if x < received and v > threshold}
            labeler.row(y, above)
        if not short:
            labeler.finish()
        records = labeler.closed
        if short:
            records = [r for r in records if r.y_max + 1 < complete_rows]
        events = []
        for index, record in enumerate(records):
            events += classifier.events(number, index, record)
        flags = 0
        if short:
            flags |= FLAG_SHORT
        if long:
            flags |= FLAG_LONG
        if labeler.misses:
            flags |= FLAG_LABEL
        events.append(marker_word(number, flags, len(events), len(records)))
        output.append(events)
        if trace is not None:
            trace.append({"clusters": len(records), "misses": labeler.misses,
                          "peak_labels": labeler.peak, "events": len(events) - 1})
    return output
