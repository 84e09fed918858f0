#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"slvt_share: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def components(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no units or no components")
    found = []
    for entry in section[2].split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        fields = re.match(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", entry, re.S)
        if not fields:
            fail(f"{path}: cannot read the component '{entry[:60]}'")
        found.append(fields.groups())
    if len(found) != int(section[1]):
        fail(f"{path} declares {section[1]} components and lists {len(found)}")
    return int(units[1]), found


def slvt(args):
    misses = 0
    for path in args.defs:
        _, found = components(path)
        cells = [master for _, master, *_ in found
                 if re.search(r"_ASAP7_75t_(R|L|SL)$", master) and not re.match(r"(FILLER|DECAP|TAPCELL)", master)]
        if not cells:
            fail(f"{path} has no standard cells")
        fast = sum(master.endswith("_SL") for master in cells)
        share = 100.0 * fast / len(cells)
        ok = share <= args.limit
        misses += not ok
        print(f"{path}: {fast} of {len(cells)} cells SLVT, {share:.1f}% {'ok' if ok else 'MISS'}")
    if misses:
        fail(f"SLVT share over {args.limit}% at {misses} levels")
    print(f"slvt_share: SLVT at most {args.limit}% of cells at every level")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--limit", type=float, default=25.0)
    slvt(parser.parse_args())


if __name__ == "__main__":
    main()
