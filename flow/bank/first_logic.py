"""The second revision's bank netlist, taken from the first revision's final netlist.

The second revision lays out the first revision's logic: its registers, its scan chains in their
order and every gate that repair made or resized, so that both revisions compare equal register by
register. What the layout makes anew for its own placement is left out: every buffer (ports,
repair, hold, clock tree, the SRAM and channel clock buffers) and the taps. A buffer's nets are
joined into one, which keeps a port's name where the buffer stood at a port.

    first_logic.py FIRST_FINAL.v OUT.v [--keep-buffers FIRST_FINAL.def | --keep-all]

With --keep-buffers only the clock tree's buffers (those that drive a clock net of the DEF) and the
taps are left out, and every other cell stays, so that the first revision's places can be kept.
With --keep-all only the taps are left out: the netlist is the first revision's final netlist, its
clock tree included, for a bank whose places are derived from the first revision's (derive.py).

Prints what it removed; stops where a buffer joins two ports or where a joined net would have two
drivers.
"""
import re
import sys
from collections import Counter

REMOVED = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$|^TAPCELL_")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")


def net_key(text):
    """The net's name as written, without the space that ends an escaped name."""
    return text.strip()


def net_text(key):
    return key + " " if key.startswith("\\") else key


def clock_nets(def_path):
    """The nets that the DEF marks as clock nets."""
    with open(def_path) as stream:
        text = stream.read()
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        sys.exit(f"first_logic: no nets in {def_path}")
    found = set()
    for statement in nets.group(1).split(";"):
        named = re.match(r"\s*- (\S+)", statement)
        if named and "+ USE CLOCK" in statement:
            found.add(named.group(1).replace("\\", ""))
    if not found:
        sys.exit(f"first_logic: no clock net in {def_path}")
    return found


def main(source, target, keep_def=None, keep_all=False):
    clocks = clock_nets(keep_def) if keep_def else None
    with open(source) as stream:
        text = stream.read()
    module = re.search(r"^module (\S+) \((.*?)\);\n(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"first_logic: no module in {source}")
    name, header, body = module.groups()
    statements = [s.strip() for s in body.split(";") if s.strip()]

    ports = set()
    wires = []
    instances = []
    for statement in statements:
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not declaration:
                sys.exit(f"first_logic: unread declaration '{statement}'")
            _, high, low, port = declaration.groups()
            if high is None:
                ports.add(port)
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports.add(f"{port}[{index}]")
            continue
        if words[0] == "wire":
            wires.append(statement)
            continue
        instance = re.match(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit(f"first_logic: unread statement '{statement[:80]}'")
        master, inst, pins = instance.groups()
        connections = re.findall(r"\.(\w+)\(((?:\\\S+ |[^()])*)\)", pins)
        instances.append((master, inst, connections))

    # join each buffer's input and output net, keeping a port's name
    parent = {}

    def find(key):
        while parent.get(key, key) != key:
            key = parent[key]
        return key

    removed = Counter()
    kept = []
    for master, inst, connections in instances:
        if keep_all and BUFFER.match(master):
            kept.append((master, inst, connections))
            continue
        if clocks is not None and BUFFER.match(master):
            output = net_key(dict(connections).get("Y", "")).lstrip("\\")
            if output not in clocks:
                kept.append((master, inst, connections))
                continue
        if REMOVED.match(master):
            removed[re.sub(r"x\w+$", "", master.split("_ASAP7")[0]) if BUFFER.match(master) else "TAPCELL"] += 1
            if BUFFER.match(master):
                pins = dict(connections)
                if net_key(pins.get("A", "")) == "" or net_key(pins.get("Y", "")) == "":
                    continue
                a, y = find(net_key(pins["A"])), find(net_key(pins["Y"]))
                if a == y:
                    continue
                if a in ports and y in ports:
                    sys.exit(f"first_logic: buffer {inst.strip()} joins ports {a} and {y}")
                if y in ports or a.startswith("1'b"):
                    parent[a] = y
                else:
                    parent[y] = a
            continue
        kept.append((master, inst, connections))

    # Pairs of inverters that repair put on a net, the first driving only the second, are taken
    # out as well: the second revision's repair buffers its own wires.
    outputs = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
    inverter = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
    pairs = 0
    while clocks is None and not keep_all:
        loads = Counter()
        reader = {}
        for index, (master, inst, connections) in enumerate(kept):
            for pin, net in connections:
                key = net_key(net)
                if not key or pin in outputs:
                    continue
                for bit in (key[1:-1].split(",") if key.startswith("{") else [key]):
                    bit = find(net_key(bit))
                    loads[bit] += 1
                    reader[bit] = index
        for port in ports:
            loads[find(port)] += 1
        drop = set()
        for index, (master, inst, connections) in enumerate(kept):
            if index in drop or not inverter.match(master):
                continue
            pins = dict(connections)
            middle = find(net_key(pins.get("Y", "")))
            if not middle or middle in ports or loads[middle] != 1:
                continue
            second = reader[middle]
            if second in drop or second == index or not inverter.match(kept[second][0]):
                continue
            out = find(net_key(dict(kept[second][2]).get("Y", "")))
            source = find(net_key(pins.get("A", "")))
            if not out or not source or (out in ports and source in ports):
                continue
            if out in ports or source.startswith("1'b"):
                parent[source] = out
            else:
                parent[out] = source
            parent[middle] = find(out)
            drop.update((index, second))
        if not drop:
            break
        pairs += len(drop) // 2
        kept = [cell for index, cell in enumerate(kept) if index not in drop]
    removed["inverter pairs"] = pairs

    # every joined net keeps one driver
    drivers = Counter()
    for master, inst, connections in kept:
        for pin, net in connections:
            key = net_key(net)
            if pin in outputs and key and not key.startswith("{"):
                drivers[find(key)] += 1
    doubled = [net for net, count in drivers.items() if count > 1]
    if doubled:
        sys.exit(f"first_logic: {len(doubled)} joined nets have two drivers, such as {doubled[0]}")

    used = set()
    lines = [f"// generated by flow/bank/first_logic.py from {source}; do not edit",
             f"module {name} ({header});"]
    for statement in statements:
        if statement.split(None, 1)[0] in ("input", "output", "inout"):
            lines.append(f" {statement};")
    body_lines = []
    for master, inst, connections in kept:
        pins = []
        for pin, net in connections:
            key = net_key(net)
            if key.startswith("{"):
                # a bus of a macro, one net a bit
                bits = [find(net_key(bit)) for bit in key[1:-1].split(",")]
                used.update(bits)
                pins.append(f".{pin}({{{', '.join(net_text(bit) for bit in bits)}}})")
                continue
            if key:
                key = find(key)
                used.add(key)
            pins.append(f".{pin}({net_text(key)})")
        body_lines.append(f" {master} {net_text(inst.strip())}({', '.join(pins)});")
    dropped_wires = 0
    for wire in wires:
        declared = re.match(r"wire\s+(?:\[\d+:\d+\]\s+)?(\S+)$", wire)
        if not declared:
            sys.exit(f"first_logic: unread declaration '{wire}'")
        if wire.split()[1].startswith("[") or declared.group(1) in used:
            lines.append(f" {wire} ;" if declared.group(1).startswith("\\") else f" {wire};")
        else:
            dropped_wires += 1
    lines.extend(body_lines)
    lines.append("endmodule")
    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    print(f"first_logic: {len(kept)} cells kept of {len(instances)}; removed "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(removed.items())))
    print(f"first_logic: {dropped_wires} nets joined away")


if __name__ == "__main__":
    if len(sys.argv) == 3:
        main(*sys.argv[1:])
    elif len(sys.argv) == 5 and sys.argv[3] == "--keep-buffers":
        main(sys.argv[1], sys.argv[2], sys.argv[4])
    elif len(sys.argv) == 4 and sys.argv[3] == "--keep-all":
        main(sys.argv[1], sys.argv[2], keep_all=True)
    else:
        sys.exit(__doc__)
