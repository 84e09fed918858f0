#!/usr/bin/env python3
"""Copy of a layout netlist for the equivalence check: the scan outputs become
inner wires and the physical-only cells (taps, fill) go."""
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(")


def main(source, target, port):
    text = open(source).read()
    header_end = text.index(");") + 2
    header = text[:header_end]
    opening = header.index("(") + 1
    names = [name.strip() for name in header[opening:-2].split(",")]
    if port not in names:
        sys.exit("equiv_netlist: %s is not in the port list of %s" % (port, source))
    names.remove(port)
    text = header[:opening] + "\n    " + ",\n    ".join(names) + ");" + text[header_end:]
    text, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"\1wire\2 %s;" % port, text, flags=re.M)
    if count != 1:
        sys.exit("equiv_netlist: no output port %s in %s" % (port, source))
    lines = []
    skipping = False
    for line in text.splitlines(keepends=True):
        if not skipping and PHYSICAL.match(line):
            skipping = True
        if skipping:
            if line.rstrip().endswith(");"):
                skipping = False
            continue
        lines.append(line)
    open(target, "w").write("".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: equiv_netlist.py SOURCE TARGET PORT")
    main(*sys.argv[1:])
