"""Print the testbench's FIT WORDS block: the reference model's events for the
twelve 25-pixel clusters of cases pause_lost and cut_identity, one cluster at a
time, with the default tables. With --update FILE the block in FILE is replaced."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import clf_model  # noqa: E402
import fit  # noqa: E402
import tables  # noqa: E402

CLUSTERS = 12
PIXELS = 25
THRESHOLD = 64
BEGIN = "  // FIT WORDS\n"
END = "  // END OF FIT WORDS\n"


def cluster_pixels(k, top, step):
    pixels = {}
    for i in range(PIXELS):
        if i < 20:
            x, y = 2 + 7 * k + i % 4, top + i // 4
        else:
            x, y = 2 + 7 * k + i - 20, top + 5
        pixels[(x, y)] = 300 + 37 * i + step * k
    return pixels


def cluster_words(fitter, top, step):
    words = []
    for k in range(CLUSTERS):
        frame = clf_model.FrameInput(pixels=cluster_pixels(k, top, step))
        events = clf_model.run([frame], THRESHOLD, 0, fitter)[0][:-1]
        words += [(k, word) for word in events]
    # The whole frame must give the same events.
    whole = {}
    for k in range(CLUSTERS):
        whole.update(cluster_pixels(k, top, step))
    events = clf_model.run([clf_model.FrameInput(pixels=whole)], THRESHOLD, 0, fitter)[0][:-1]
    assert sorted(events) == sorted(word for _, word in words)
    return words


def block(fitter):
    lines = [BEGIN,
             "  // Printed by tb/gen_fit_words.py from the reference model with the default\n",
             "  // tables, frame 0; regenerate rather than edit.\n"]
    for name, top, step in (("PAUSE", 40, 1), ("CUT", 14, 11)):
        words = cluster_words(fitter, top, step)
        lines.append("  localparam int %s_FIT_WORDS = %d;\n" % (name, len(words)))
        lines.append("  localparam logic [63:0] %s_FIT_WORD [%s_FIT_WORDS] = '{\n" % (name, name))
        lines += ["    64'h%016x%s\n" % (word, "," if n + 1 < len(words) else "")
                  for n, (_, word) in enumerate(words)]
        lines.append("  };\n")
        lines.append("  localparam int %s_FIT_CLUSTER [%s_FIT_WORDS] = '{%s};\n"
                     % (name, name, ", ".join(str(k) for k, _ in words)))
    lines.append(END)
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--update", help="testbench whose FIT WORDS block is replaced")
    args = parser.parse_args()
    profile, slope = tables.default_tables()
    text = block(fit.FixedFit(profile, slope))
    if not args.update:
        sys.stdout.write(text)
        return
    with open(args.update) as handle:
        source = handle.read()
    start = source.index(BEGIN)
    stop = source.index(END) + len(END)
    with open(args.update, "w") as handle:
        handle.write(source[:start] + text + source[stop:])


if __name__ == "__main__":
    main()
