import argparse
import math
import os

TABLE_WORDS = 512
OFFSET_BIAS = 256
SUBPIXEL = 32
PROFILE_SCALE = 1 << 16
SLOPE_SCALE = 1 << 14
DEFAULT_SIGMA = 0.35


def _phi(t):
    return math.exp(-0.5 * t * t) / math.sqrt(2.0 * math.pi)


def _cdf(t):
    return 0.5 * (1.0 + math.erf(t / math.sqrt(2.0)))


def profile_value(d, sigma):
    return _cdf((d + 0.5) / sigma) - _cdf((d - 0.5) / sigma)


def slope_value(d, sigma):
    return (_phi((d + 0.5) / sigma) - _phi((d - 0.5) / sigma)) / sigma


def build_tables(sigma=DEFAULT_SIGMA):
    profile = []
    slope = []
    for index in range(TABLE_WORDS):
        d = (index - OFFSET_BIAS) / SUBPIXEL
        p = round(profile_value(d, sigma) * PROFILE_SCALE)
        s = round(slope_value(d, sigma) * SLOPE_SCALE)
        profile.append(min(max(p, 0), 0xFFFF))
        slope.append(min(max(s, -0x8000), 0x7FFF) & 0xFFFF)
    return profile, slope


def write_table(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % word)


def read_table(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line:
                words.append(int(line, 16))
    if len(words) != TABLE_WORDS:
        raise ValueError("%s: %d words, expected %d" % (path, len(words), TABLE_WORDS))
    return words


def default_tables():
    return build_tables(DEFAULT_SIGMA)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/tables")
    parser.add_argument("--sigma", type=float, default=DEFAULT_SIGMA)
    args = parser.parse_args()
    profile, slope = build_tables(args.sigma)
    os.makedirs(args.out, exist_ok=True)
    write_table(os.path.join(args.out, "profile.hex"), profile)
    write_table(os.path.join(args.out, "slope.hex"), slope)


if __name__ == "__main__":
    main()
