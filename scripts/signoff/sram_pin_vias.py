"""Markers of one DRC rule at the top that must all lie on the M4 supply pins
of the SRAMs inside the banks.

The top's sign-off does not draw the M4 supply pins of the SRAMs inside a
bank, so the bank's via pads on them stand alone there as 0.096 um high M4,
while the bank's own sign-off reads them clean. This script holds
every marker of that rule to those pins, taken from the LEF, the bank's DEF and
the top's DEF.
"""
import argparse
import re
import sys

DBU_RE = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;", re.M)
COMPONENT_RE = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
EPSILON = 0.002


def fail(message):
    print(f"sram_pin_vias: FAIL {message}")
    sys.exit(1)


def lef_macros(paths, names, layer, nets):
    """size and supply pin rectangles on one layer, for each macro named"""
    macros = {}
    for path in paths:
        macro = pin = current_layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in names else None
                if macro:
                    macros[macro] = {"size": None, "rects": []}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER":
                current_layer = words[1]
            elif words[0] == "RECT" and pin in nets and current_layer == layer:
                macros[macro]["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    for name in names:
        if name not in macros or macros[name]["size"] is None or not macros[name]["rects"]:
            fail(f"no size or no {layer} supply pins for {name} in the LEF files")
    return macros


def components(path, masters):
    text = open(path).read()
    match = DBU_RE.search(text)
    if not match:
        fail(f"no DISTANCE MICRONS in {path}")
    dbu = float(match.group(1))
    found = []
    for name, master, x, y, orient in COMPONENT_RE.findall(text):
        if master in masters:
            found.append((name, master, int(x) / dbu, int(y) / dbu, orient))
    if not found:
        fail(f"no instance of {', '.join(sorted(masters))} in {path}")
    return found


def place(rect, size, x, y, orient):
    """a rectangle of a cell of the given size, placed at x, y in orient"""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        fail(f"orientation {orient} is not handled")
    return (x + x0, y + y0, x + x1, y + y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("markers", help="the top's violations.txt: rule x0 y0 x1 y1 a line")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--bank", default="tcc_bank")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--layer", default="M4")
    args = parser.parse_args()

    srams = lef_macros(args.lefs, set(args.srams), args.layer, {"VDD", "VSS"})
    bank_size = None
    for path in args.lefs:
        text = open(path).read()
        match = re.search(rf"^MACRO {re.escape(args.bank)}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
        if match:
            bank_size = (float(match.group(1)), float(match.group(2)))
    if bank_size is None:
        fail(f"no SIZE for {args.bank} in the LEF files")

    pins = []
    for _, master, x, y, orient in components(args.bank_def, set(args.srams)):
        for rect in srams[master]["rects"]:
            pins.append(place(rect, srams[master]["size"], x, y, orient))
    placed = []
    for bank, _, x, y, orient in components(args.top_def, {args.bank}):
        placed.extend((bank, place(pin, bank_size, x, y, orient)) for pin in pins)

    count = 0
    off = []
    banks = set()
    for number, line in enumerate(open(args.markers), 1):
        words = line.split()
        if not words or words[0] != args.rule:
            continue
        if len(words) != 5:
            fail(f"line {number} of {args.markers} is not 'rule x0 y0 x1 y1': {line.strip()}")
        try:
            x0, y0, x1, y1 = (float(word) for word in words[1:])
        except ValueError:
            fail(f"line {number} of {args.markers} has a coordinate that is not a number: {line.strip()}")
        count += 1
        hit = None
        for bank, (px0, py0, px1, py1) in placed:
            if (px0 - EPSILON <= min(x0, x1) and max(x0, x1) <= px1 + EPSILON
                    and py0 - EPSILON <= min(y0, y1) and max(y0, y1) <= py1 + EPSILON):
                hit = bank
                break
        if hit is None:
            off.append((x0, y0, x1, y1))
        else:
            banks.add(hit)
    if count == 0:
        fail(f"no marker of {args.rule} in {args.markers}")
    print(f"sram_pin_vias: {count} markers of {args.rule}, {count - len(off)} on SRAM supply pins inside "
          f"{len(banks)} banks, {len(off)} elsewhere")
    if off:
        for marker in off[:5]:
            print("  off a pin: %.3f %.3f %.3f %.3f" % marker)
        fail(f"{len(off)} markers of {args.rule} are not on an SRAM supply pin inside a bank")
    print(f"sram_pin_vias: every marker of {args.rule} lies on an SRAM supply pin inside a bank")


if __name__ == "__main__":
    main()
