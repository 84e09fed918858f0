"""Signal pins of a level's final layout, one row each, with what the second
revision did to each against the first."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from compare_pins import edge, read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the revision tabled")
    parser.add_argument("--first", required=True, help="DEF of the first revision")
    parser.add_argument("--second", required=True, help="DEF of the second revision")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.layout).read()
    units = text.split("UNITS DISTANCE MICRONS", 1)
    if len(units) != 2:
        print(f"pins: FAIL no UNITS DISTANCE MICRONS in {args.layout}")
        sys.exit(1)
    per_micron = float(units[1].split()[0])
    die, pins, _ = read_def(args.layout)
    die_first, first, _ = read_def(args.first)
    die_second, second, _ = read_def(args.second)
    depth = die_first[3] - die_second[3]

    rows = []
    for name, (layer, box) in sorted(pins.items()):
        side = edge(box, die)
        if name not in first or name not in second:
            change = "missing in a revision"
        elif second[name] == first[name]:
            change = "kept"
        elif (second[name][0] == first[name][0]
              and second[name][1] == (first[name][1][0], first[name][1][1] - depth, first[name][1][2], first[name][1][3] - depth)):
            change = f"moved {depth / per_micron:.3f} um south"
        else:
            change = "moved otherwise"
        x0, y0, x1, y1 = (value / per_micron for value in box)
        rows.append([name, side, layer, f"{x0:.3f}", f"{y0:.3f}", f"{x1 - x0:.3f}", f"{y1 - y0:.3f}", change])

    header = ["pin", "edge", "layer", "x um", "y um", "width um", "height um", "second revision"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.out, "w") as stream:
        stream.write(f"Signal pins of {args.title}, lower left corner and size\n\n")
        stream.write("\n".join(lines) + "\n")
    counts = {}
    for row in rows:
        counts[(row[1], row[7])] = counts.get((row[1], row[7]), 0) + 1
    print(f"pins: {len(rows)} signal pins, " + ", ".join(f"{count} {side} {change}" for (side, change), count in sorted(counts.items())))


if __name__ == "__main__":
    main()
