import argparse
import filecmp
import os
import random
import shutil
import sys

import clf_model
import fit
import gen_cases
import tables


class WidthError(Exception):
    pass


class CheckedFit(fit.FixedFit):
    def width(self, name, value, bits, signed=True):
        if signed:
            ok = -(1 << (bits - 1)) <= value < (1 << (bits - 1))
        else:
            ok = 0 <= value < (1 << bits)
        if not ok:
            raise WidthError("%s = %d does not fit %d bits" % (name, value, bits))


# RECIPROCAL
def check_reciprocal():
    worst = 0.0
    for divisor in range(1, 1 << 18):
        n = divisor.bit_length()
        mantissa = (divisor << 17) >> n
        y0 = fit.seed((mantissa >> 9) & 127)
        c = ((1 << 34) - mantissa * y0) >> 17
        if not (0 < c < (1 << 17) and y0 < (1 << 17)):
            return "c = %d for divisor %d" % (c, divisor)
        y, n = fit.reciprocal(divisor)
        if not 0 < y < (1 << 17):
            return "y = %d for divisor %d" % (y, divisor)
        worst = max(worst, abs(y * 2.0 ** (-16 - n) * divisor - 1.0))
    if worst >= 3.5e-5:
        return "relative error %.3g" % worst
    return None


# FORMAT BOUNDS
def extreme_tables(rng):
    yield "default", tables.default_tables()
    yield "zero", ([0] * 512, [0] * 512)
    yield "full", ([0xFFFF] * 512, [0x8000] * 512)
    yield "full positive slope", ([0xFFFF] * 512, [0x7FFF] * 512)
    yield "alternating", ([0xFFFF if i % 2 else 0 for i in range(512)],
                          [0x8000 if i % 3 else 0x7FFF for i in range(512)])
    for index in range(3):
        yield "random %d" % index, ([rng.randrange(1 << 16) for _ in range(512)],
                                    [rng.randrange(1 << 16) for _ in range(512)])


def check_widths(rng):
    clusters = gen_cases.fit_vector_clusters(random.Random(5))
    for _ in range(60):
        cells = gen_cases.random_shape(rng, rng.randint(3, 25))
        values = {c: rng.choice((4095, 1, rng.randint(1, 4095))) for c in cells}
        clusters.append(gen_cases.cluster_from_cells(cells, values, 0, 0, (0, 0)))
    fitted = 0
    for name, (profile, slope) in extreme_tables(rng):
        checked = CheckedFit(profile, slope)
        for cluster in clusters:
            try:
                events = checked.fit(cluster)
            except WidthError as error:
                return "tables %s, cluster %d: %s" % (name, cluster.number, error)
            for word in events:
                event = fit.decode_event(word)
                if event["kind"] != 0 or event["source"] not in (2, 3):
                    return "tables %s: bad event %016x" % (name, word)
            fitted += 1
    print("  %d fits checked against every format" % fitted)
    return None


# LINK FLITS
def check_flits(rng):
    for cluster in gen_cases.fit_vector_clusters(random.Random(6)):
        back = fit.decode_flits(fit.cluster_flits(cluster))
        same = (back.pixels == cluster.pixels and back.width == cluster.width
                and back.height == cluster.height and back.origin_x == cluster.origin_x
                and back.origin_y == cluster.origin_y and back.frame == cluster.frame % 64)
        if not same:
            return "cluster %d does not survive its flits" % cluster.number
    return None


# PIPELINE MODEL
def check_pipeline():
    profile, slope = tables.default_tables()
    fitter = fit.FixedFit(profile, slope)

    def events_of(pixels, pairs=clf_model.PAIRS_PER_FRAME, threshold=64):
        frame = clf_model.FrameInput(pixels=pixels, pairs=pairs)
        return clf_model.run([frame], threshold, 0, fitter)[0]

    # pair centroid: x = floor((32 * (3 * 100 + 4 * 250) + 175) / 350) = 119
    words = events_of({(3, 7): 100, (4, 7): 250})
    x, y = (words[0] >> 27) & 0x1FFF, (words[0] >> 40) & 0x1FFF
    if (x, y) != (119, 224) or (words[0] >> 54) & 3 != 1:
        return "pair centroid (%d, %d), expected (119, 224)" % (x, y)

    # 65 pixels of 4,095 saturate charge and count
    words = events_of({(x, y): 4095 for x in range(13) for y in range(5)})
    if words[0] >> 62 != 2 or (words[0] >> 6) & 0x3FFFF != 262143 or words[0] & 0x3F != 63:
        return "blob gives %016x" % words[0]

    # a pixel equal to the threshold is background
    words = events_of({(10, 10): 64, (11, 10): 65})
    if len(words) != 2 or words[0] & 0x3F != 1:
        return "threshold compare"

    # short frame of 100 complete rows: row y_max + 1 must be one of them
    pixels = {(5, 97): 500, (9, 98): 500, (5, 99): 500}
    words = events_of(pixels, pairs=100 * 128 + 10)
    marker = words[-1]
    if len(words) != 3 or (marker >> 32) & 1 != 1 or marker & 0xFFFF != 2:
        return "short frame gives %d events, marker %016x" % (len(words) - 1, marker)

    # end marker of a long frame
    marker = events_of({}, pairs=clf_model.PAIRS_PER_FRAME + 5)[-1]
    if marker != (1 << 62) | (2 << 32):
        return "long frame marker %016x" % marker
    return None


# COMMITTED CASES
def check_committed(cases, scratch):
    fresh = os.path.join(scratch, "cases")
    shutil.rmtree(fresh, ignore_errors=True)
    gen_cases.generate(fresh, gen_cases.ALL_TARGETS)
    stale = []
    for root, _, files in os.walk(fresh):
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, fresh)
            committed = os.path.join(cases, relative)
            if not os.path.exists(committed) or not filecmp.cmp(path, committed, shallow=False):
                stale.append(relative)
    if stale:
        return "stale or missing: " + ", ".join(stale)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--scratch", default="build/model")
    args = parser.parse_args()
    rng = random.Random(11)
    checks = [
        ("reciprocal over every divisor", check_reciprocal),
        ("fit formats under extreme tables", lambda: check_widths(rng)),
        ("cluster flits", lambda: check_flits(rng)),
        ("pipeline model rules", check_pipeline),
        ("committed cases match the generator", lambda: check_committed(args.cases, args.scratch)),
    ]
    failed = 0
    for name, check in checks:
        try:
            problem = check()
        except Exception as error:
            problem = "crashed: %r" % error
        print("%s %s%s" % ("FAIL" if problem else "PASS", name,
                           ": " + problem if problem else ""))
        failed += problem is not None
    print("model self-test: %d of %d checks failed" % (failed, len(checks)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
