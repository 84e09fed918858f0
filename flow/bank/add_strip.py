#!/usr/bin/env python3
"""The first revision's bank from the second revision's final layout, with the north strip added.

Both revisions share the rows, macros, taps and supply grid below the second revision's north
edge, and their pins stand at the same x. This script writes a DEF of the first revision's
outline, rows, tracks, pins and supply grid (from its own power-grid stage) that holds every
cell and wire of the second revision's final layout, fillers left out. The nets of the north
pins, which move up with the edge, lose their wires and are routed again by add_strip.tcl.

usage: add_strip.py SECOND_FINAL.def FIRST_PDN.def OUT.def
"""
import re
import sys


def fail(message):
    print(f"add_strip: FAIL {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    body = match[2]
    entries = re.split(r"\n(?=\s*- )", "\n" + body)[1:]
    entries = [entry.strip("\n") for entry in entries]
    if len(entries) != int(match[1]):
        fail(f"{name}: {len(entries)} entries read, {match[1]} declared")
    return entries


def die(text):
    match = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, re.M)
    if not match:
        fail("no DIEAREA")
    return int(match[1]), int(match[2])


def main():
    if len(sys.argv) != 4:
        fail("usage: add_strip.py SECOND_FINAL.def FIRST_PDN.def OUT.def")
    second = open(sys.argv[1]).read()
    first = open(sys.argv[2]).read()
    width2, height2 = die(second)
    width1, height1 = die(first)
    if width1 != width2 or height1 <= height2:
        fail(f"outlines {width1} x {height1} and {width2} x {height2} are not a strip apart")

    # rows: the second revision's rows must all stand in the first's
    rows1 = [line for line in first.splitlines() if line.startswith("ROW ")]
    rows2 = [line for line in second.splitlines() if line.startswith("ROW ")]
    key = lambda line: tuple(line.split()[2:])
    keys1 = {key(line) for line in rows1}
    missing = [line for line in rows2 if key(line) not in keys1]
    if missing:
        fail(f"{len(missing)} rows of the second revision are not in the first, such as {missing[0]}")
    strip_rows = [line for line in rows1 if key(line) not in {key(row) for row in rows2}]
    strip_low = min(int(line.split()[4]) for line in strip_rows)

    # cells: the second revision's, fillers out; the first revision's taps in the strip's rows,
    # and below it the same taps in the same places in both revisions
    physical = re.compile(r"^\s*- \S+ (FILLER|DECAP)")
    tap = re.compile(r"^\s*- (\S+) (TAPCELL\S*) .*\( (\d+) (\d+) \) (\S+) ;$", re.S)
    cells2 = section(second, "COMPONENTS")
    cells1 = section(first, "COMPONENTS")
    taps1 = [tap.match(entry) for entry in cells1 if tap.match(entry)]
    taps2 = [tap.match(entry) for entry in cells2 if tap.match(entry)]
    below = lambda taps: sorted(m.groups()[1:] for m in taps if int(m[4]) < strip_low)
    extra_taps = len(set(below(taps2)) - set(below(taps1)))
    if set(below(taps1)) - set(below(taps2)):
        fail("a tap of the first revision below the strip is not in the second")
    if any(int(m[4]) >= strip_low for m in taps2):
        fail("the second revision has taps at or above the strip")
    names2 = {entry.split()[1] for entry in cells2}
    strip_taps = [m[0] for m in taps1 if int(m[4]) >= strip_low]
    clash = [entry.split()[1] for entry in strip_taps if entry.split()[1] in names2]
    if clash:
        fail(f"tap {clash[0]} of the strip has the name of a cell of the second revision")
    kept = [entry for entry in cells2 if not physical.match(entry)]
    fillers = len(cells2) - len(kept)
    cells = kept + strip_taps

    # pins from the first revision; those that moved name the nets to route again
    pins1 = section(first, "PINS")
    pins2 = {entry.split()[1]: entry for entry in section(second, "PINS")}
    place = lambda entry: re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    moved = set()
    for entry in pins1:
        name = entry.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        if name not in pins2:
            fail(f"pin {name} is not in the second revision")
        (x1, y1), (x2, y2) = place(entry).groups(), place(pins2[name]).groups()
        if x1 != x2:
            fail(f"pin {name} stands at another x ({x1} against {x2})")
        if y1 != y2:
            if int(y1) - int(y2) != height1 - height2:
                fail(f"pin {name} moved by {int(y1) - int(y2)}, not by the strip")
            moved.add(re.search(r"\+ NET (\S+)", entry)[1])

    # nets: the second revision's, the moved pins' nets without their wires
    nets = []
    stripped = 0
    for entry in section(second, "NETS"):
        name = entry.split()[1]
        if name in moved:
            head = re.split(r"\n\s*\+ ROUTED ", entry)[0].rstrip()
            if head.endswith(";"):
                head = head[:-1].rstrip()
            entry = head + " ;"
            stripped += 1
        nets.append(entry)
    if stripped != len(moved):
        fail(f"{len(moved)} pins moved but {stripped} of their nets were found")

    header = second[: second.index("DIEAREA")]
    lines = [header.rstrip("\n")]
    lines.append(re.search(r"^DIEAREA .*$", first, re.M)[0])
    lines += [line for line in first.splitlines() if line.startswith(("ROW ", "TRACKS "))]
    # the supply grid's vias as the power-grid stage made them: the ECO redraws some of them
    vias = re.search(r"^VIAS \d+ ;\n.*?^END VIAS$", first, re.S | re.M)[0]
    lines.append(vias)
    lines.append(f"COMPONENTS {len(cells)} ;")
    lines += cells
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins1)} ;")
    lines += pins1
    lines.append("END PINS")
    blockages = re.search(r"^BLOCKAGES \d+ ;\n.*?^END BLOCKAGES$", second, re.S | re.M)
    if blockages:
        lines.append(blockages[0])
    lines.append(re.search(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS$", first, re.S | re.M)[0])
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"add_strip: outline {width1 / 1000:.3f} x {height1 / 1000:.3f} um, {len(strip_rows)} rows added "
          f"from {strip_low / 1000:.3f} um; {len(kept)} cells kept, {fillers} fillers left out, "
          f"{len(strip_taps)} taps added ({extra_taps} of the second revision's below the strip kept in its place besides); {len(moved)} north pins moved up by {(height1 - height2) / 1000:.3f} um, "
          f"their nets to be routed again")


if __name__ == "__main__":
    main()
