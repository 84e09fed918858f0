"""Hand-off views of a level: each must exist and hold something, and each
Liberty view must give the same ports, with the same directions, as the LEF
abstract, buses taken bit by bit."""
import argparse
import os
import re
import sys


def lef_pins(path, cell):
    """{pin: direction} of one MACRO"""
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.M | re.S)
    if not macro:
        return {}
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        body = match.group(2)
        if re.search(r"^\s*USE (POWER|GROUND)\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
        pins[match.group(1)] = direction.group(1).lower() if direction else "missing"
    return pins


def liberty_groups(text):
    """(kind, name, body) of every group at the next level, bodies unparsed"""
    groups = []
    for match in re.finditer(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        groups.append((match.start(), match.end(), match.group(1), match.group(2)))
    return groups


def block_end(text, start):
    """index of the brace that closes the group opened just before start"""
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    return -1


def liberty_pins(path, cell):
    """{pin: direction} of one cell, buses expanded from their bus_type"""
    text = open(path).read()
    types = {}
    for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        low = re.search(r"bit_from\s*:\s*(\d+)", body)
        high = re.search(r"bit_to\s*:\s*(\d+)", body)
        if low and high:
            types[match.group(1)] = (int(low.group(1)), int(high.group(1)))
    found = re.search(rf"cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", text)
    if not found:
        return None
    body = text[found.end():block_end(text, found.end())]

    pins = {}
    position = 0
    while True:
        match = re.compile(r"\b(pin|bus|pg_pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{").search(body, position)
        if not match:
            break
        end = block_end(body, match.end())
        group = body[match.end():end]
        kind, name = match.group(1), match.group(2)
        position = end + 1
        if kind == "pg_pin":
            continue
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", group, re.M)
        direction = direction.group(1) if direction else "missing"
        if kind == "pin":
            pins[name] = direction
            continue
        bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", group)
        if not bus_type or bus_type.group(1) not in types:
            pins[f"{name}[?]"] = "no bus_type"
            continue
        low, high = types[bus_type.group(1)]
        for bit in range(min(low, high), max(low, high) + 1):
            pins[f"{name}[{bit}]"] = direction
        # bits listed inside the bus must be bits of its type
        for bit in re.findall(rf"pin\s*\(\s*\"?{re.escape(name)}\[(\d+)\]", group):
            if not min(low, high) <= int(bit) <= max(low, high):
                pins[f"{name}[{bit}]"] = "outside its bus_type"
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--files", nargs="*", default=[], help="further views that must exist and hold something")
    args = parser.parse_args()

    faults = []
    for path in [args.lef] + args.liberty + args.files:
        if not os.path.exists(path):
            faults.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{path} is empty")

    lef = lef_pins(args.lef, args.cell) if os.path.exists(args.lef) else {}
    if os.path.exists(args.lef) and not lef:
        faults.append(f"{args.lef} has no pins of MACRO {args.cell}")
    for path in args.liberty:
        if not os.path.exists(path) or not lef:
            continue
        liberty = liberty_pins(path, args.cell)
        if liberty is None:
            faults.append(f"{path} has no cell {args.cell}")
            continue
        only_lef = sorted(set(lef) - set(liberty))
        only_liberty = sorted(set(liberty) - set(lef))
        if only_lef:
            faults.append(f"{path}: {len(only_lef)} ports only in the LEF, such as {', '.join(only_lef[:3])}")
        if only_liberty:
            faults.append(f"{path}: {len(only_liberty)} ports only in the Liberty view, such as {', '.join(only_liberty[:3])}")
        turned = sorted(name for name in set(lef) & set(liberty) if lef[name] != liberty[name])
        if turned:
            faults.append(f"{path}: {len(turned)} ports differ in direction from the LEF, such as "
                          + ", ".join(f"{name} ({lef[name]} against {liberty[name]})" for name in turned[:3]))

    for fault in faults:
        print(f"views: FAIL {fault}")
    if faults:
        sys.exit(1)
    inputs = sum(1 for direction in lef.values() if direction == "input")
    print(f"views: {args.cell} {len(args.files) + len(args.liberty) + 1} views present, {len(lef)} ports "
          f"({inputs} in, {len(lef) - inputs} out) alike in the LEF and {len(args.liberty)} Liberty views")


if __name__ == "__main__":
    main()
