"""Pins of a level in the first and the second revision, from their DEF files.

West, east and south signal pins must keep their layer, shape and place
exactly; north ones must keep layer, shape and x and come down by the
difference of the two die heights, so that their order along the edge is kept.
Supply pins, which are the grid's straps and end at the core's edge, are only
counted.
"""
import argparse
import re
import sys

PIN_RE = re.compile(r"^\s*- (\S+) \+ NET .*?;", re.M | re.S)
LAYER_RE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE_RE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
DIE_RE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)


def fail(message):
    print(f"compare_pins: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """die box and, for each pin, its layer and absolute rectangle"""
    text = open(path).read()
    die = DIE_RE.search(text)
    if not die:
        fail(f"no DIEAREA in {path}")
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        fail(f"no PINS section in {path}")
    count = int(text[start:].split()[1])
    pins = {}
    supplies = 0
    for match in PIN_RE.finditer(text[start:end]):
        body = match.group(0)
        if re.search(r"\+ USE (POWER|GROUND)", body):
            supplies += 1
            continue
        layers = LAYER_RE.findall(body)
        place = PLACE_RE.search(body)
        if len(layers) != 1 or not place:
            fail(f"pin {match.group(1)} in {path} has {len(layers)} shapes or no place")
        layer, x0, y0, x1, y1 = layers[0]
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        if orient == "N":
            box = (x + x0, y + y0, x + x1, y + y1)
        elif orient == "S":
            box = (x - x1, y - y1, x - x0, y - y0)
        elif orient == "FN":
            box = (x - x1, y + y0, x - x0, y + y1)
        elif orient == "FS":
            box = (x + x0, y - y1, x + x1, y - y0)
        else:
            fail(f"pin {match.group(1)} in {path} has orientation {orient}, which is not handled")
        pins[match.group(1)] = (layer, box)
    if len(pins) + supplies != count:
        fail(f"{path} declares {count} pins and {len(pins) + supplies} were read")
    return tuple(int(value) for value in die.groups()), pins, supplies


def edge(box, die):
    """the die edge that a pin touches"""
    x0, y0, x1, y1 = box
    if y1 >= die[3]:
        return "north"
    if y0 <= die[1]:
        return "south"
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="DEF of the first revision")
    parser.add_argument("second", help="DEF of the second revision")
    args = parser.parse_args()

    die_first, first, supplies = read_def(args.first)
    die_second, second, _ = read_def(args.second)
    if die_first[0] != die_second[0] or die_first[1] != die_second[1] or die_first[2] != die_second[2]:
        fail(f"the die's west, south or east edge moved: {die_first} against {die_second}")
    depth = die_first[3] - die_second[3]
    if depth <= 0:
        fail(f"the second revision's die is not lower: {die_first[3]} against {die_second[3]}")
    if set(first) != set(second):
        fail(f"pins differ: {len(set(first) - set(second))} only in the first, "
             f"{len(set(second) - set(first))} only in the second")

    counts = {}
    moved = []
    for name, (layer, box) in sorted(first.items()):
        side = edge(box, die_first)
        counts[side] = counts.get(side, 0) + 1
        shift = depth if side == "north" else 0
        expected = (layer, (box[0], box[1] - shift, box[2], box[3] - shift))
        if side == "inside" or second[name] != expected or edge(second[name][1], die_second) != side:
            moved.append(f"{name} ({side}): {first[name]} to {second[name]}")
    sides = ", ".join(f"{counts[side]} {side}" for side in sorted(counts))
    print(f"compare_pins: {len(first)} signal pins ({sides}) and {supplies} supply pins, "
          f"north edge {depth} database units lower")
    if moved:
        for line in moved[:10]:
            print(f"compare_pins: moved {line}")
        fail(f"{len(moved)} of {len(first)} pins are not where the first revision puts them")
    print("compare_pins: every west, east and south pin in place, every north pin moved with the edge")


if __name__ == "__main__":
    main()
