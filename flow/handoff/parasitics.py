"""A level's parasitics at one corner, taken from the level's sign-off run,
which must have read the same final layout."""
import argparse
import filecmp
import hashlib
import json
import os
import re
import shutil
import sys


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the level's sign-off output folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--layout", required=True, help="the level's final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = os.path.join(args.run, "report.json")
    spef = os.path.join(args.run, "parasitics", f"{args.corner}.spef")
    if not os.path.exists(report):
        fail(f"{report} is missing: the hand-off takes its parasitics from the sign-off run of {args.level}, "
             f"so sign it off first (or name its output folder)")
    if not os.path.exists(args.layout):
        fail(f"{args.layout} is missing")
    digest = hashlib.sha256(open(args.layout, "rb").read()).hexdigest()
    inputs = json.load(open(report)).get("inputs", {})
    read = {name: value for name, value in inputs.items() if name.endswith(f"{args.level}/final.def")}
    if not read:
        fail(f"{report} names no final DEF of {args.level}")
    if digest not in read.values():
        fail(f"the sign-off run in {args.run} read another layout of {args.level} "
             f"({', '.join(f'{name} {value[:8]}' for name, value in read.items())}, this one {digest[:8]})")
    if not os.path.exists(spef) or os.path.getsize(spef) == 0:
        fail(f"{spef} is missing or empty: the sign-off run in {args.run} left no {args.corner} parasitics")
    with open(spef) as stream:
        head = stream.read(4096)
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)', head, re.M)
    if not design or design.group(1) != args.level:
        fail(f"{spef} is not a SPEF of {args.level}")

    if os.path.exists(args.out) and filecmp.cmp(spef, args.out, shallow=False):
        return
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    shutil.copyfile(spef, args.out + ".new")
    os.replace(args.out + ".new", args.out)
    print(f"handoff: took {spef} (sign-off of layout {digest[:8]})")


if __name__ == "__main__":
    main()
