#!/usr/bin/env python3
import argparse
import json
import re
import sys


def fail(message):
    print(f"ir_levels: FAIL {message}")
    sys.exit(1)


def drops(path):
    """The static drop of each supply net, in percent of the supply, from a sign-off report."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check did not run ({check.get('status') if check else 'absent'})")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if not value:
            fail(f"{path}: cannot read the drop of {name} from '{item.get('text')}'")
        found[name[len("drop/"):]] = float(value[1])
    if not found:
        fail(f"{path}: the ir check gives no drop per net")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()

    bank, top = drops(args.bank), drops(args.top)
    if set(bank) != set(top):
        fail(f"the levels name different supply nets: {sorted(bank)} and {sorted(top)}")
    misses = 0
    print(f"{'net':6} {'bank %':>7} {'top %':>7} {'sum %':>7}")
    for net in sorted(bank):
        total = bank[net] + top[net]
        ok = total <= args.limit
        misses += not ok
        print(f"{net:6} {bank[net]:7.2f} {top[net]:7.2f} {total:7.2f} {'ok' if ok else 'MISS'}")
    if misses:
        fail(f"{misses} rails over {args.limit}% with both levels added")
    print(f"ir_levels: both levels together within {args.limit}% on every rail")


if __name__ == "__main__":
    main()
