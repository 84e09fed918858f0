"""Parent netlist for the read-back: one instance of a hardened level with
every pin of its LEF abstract brought out as a port of the same name."""
import argparse
import re
import sys

from views import lef_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("cell")
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = lef_pins(args.lef, args.cell)
    if not pins:
        print(f"parent: FAIL no pins of {args.cell} in {args.lef}")
        sys.exit(1)

    # buses by base name, each bit kept
    ports = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            print(f"parent: FAIL {base} has bits of both directions")
            sys.exit(1)
        if bit is not None:
            entry["bits"].append(bit)

    lines = [f"module {args.module} ({', '.join(ports)});"]
    for base, entry in ports.items():
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in ports)
    lines.append(f"  {args.cell} u_{args.cell} (\n{connections}\n  );")
    lines.append("endmodule")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"parent: {args.module} with {len(ports)} ports ({len(pins)} bits) around {args.cell}")


if __name__ == "__main__":
    main()
