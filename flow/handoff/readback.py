"""Port slack of a level read back through its hand-off views, against the
same figures in the level's sign-off run and in the flat views session."""
import argparse
import fnmatch
import hashlib
import json
import os
import sys

CHECKS = ("setup", "hold")


def groups_of(text):
    """{group: [patterns]} from "name:pattern,pattern name:pattern" """
    groups = {}
    for entry in text.split():
        name, patterns = entry.split(":", 1)
        groups[name] = patterns.split(",")
    return groups


def number(word):
    return None if word == "-" else float(word)


def read_report(path):
    """{group: {check: (inputs, endpoint, outputs)}} in ps, and the count of unconstrained endpoints"""
    figures = {}
    unconstrained = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["unconstrained"]:
            unconstrained = int(words[1])
        elif len(words) == 7:
            figures[words[0]] = {
                "setup": (number(words[1]), words[2], number(words[3])),
                "hold": (number(words[4]), words[5], number(words[6])),
            }
    return figures, unconstrained


def read_signoff(path):
    """port directions and the rows (check, slack ps, endpoint, startpoint) of sign-off's endpoint table,
    which holds the worst path of each endpoint in each path group"""
    directions = {}
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            directions[fields[1]] = fields[2]
        elif fields[0] == "slack":
            check = "setup" if fields[1] == "max" else "hold"
            rows.append((check, float(fields[4]) * 1000.0, fields[5], fields[6]))
    return directions, rows


def signoff_figures(directions, rows, patterns, check, endpoint):
    """The group's worst in sign-off from its inputs and to its outputs. An input is seen only where
    it starts the worst path of an endpoint. Where the read-back's worst input path ends at an
    endpoint whose sign-off paths all start elsewhere, that endpoint's slack is a lower bound."""
    ports = {port for port in directions if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)}
    inputs = {port for port in ports if directions[port] == "input"}
    outputs = {port for port in ports if directions[port] == "output"}
    rows = [row for row in rows if row[0] == check]
    from_inputs = [value for _, value, _, start in rows if start in inputs]
    to_outputs = [value for _, value, end, _ in rows if end in outputs]
    at_endpoint = [(value, start) for _, value, end, start in rows if end == endpoint]
    kind = "seen"
    worst_input = min(from_inputs) if from_inputs else None
    if at_endpoint and not any(start in inputs for _, start in at_endpoint):
        kind = "bound"
        worst_input = min(value for value, _ in at_endpoint)
    return worst_input, kind, (min(to_outputs) if to_outputs else None)


def lowest(*values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    if value is None:
        return "--"
    text = f"{value:+.1f}"
    return "+0.0" if text == "-0.0" else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--readback", required=True, help="report of the read-back, CORNER in its name")
    parser.add_argument("--flat", required=True, help="report of the views session, CORNER in its name")
    parser.add_argument("--signoff", required=True, help="sign-off's endpoint table, CORNER in its name")
    parser.add_argument("--signoff-report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--layout", required=True, help="the level's final DEF, which the sign-off run must have read")
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    groups = groups_of(args.groups)

    faults = []
    rows = []
    digest = hashlib.sha256(open(args.layout, "rb").read()).hexdigest()
    inputs = json.load(open(args.signoff_report)).get("inputs", {})
    signed_layouts = [name for name, value in inputs.items() if name.endswith("/final.def") and value == digest]
    if not signed_layouts:
        faults.append(f"the sign-off run in {os.path.dirname(args.signoff_report)} did not read this layout")
    for corner in args.corners:
        paths = {kind: getattr(args, kind).replace("CORNER", corner) for kind in ("readback", "flat", "signoff")}
        missing = [path for path in paths.values() if not os.path.exists(path)]
        if missing:
            faults.extend(f"{path} is missing" for path in missing)
            continue
        readback, unconstrained = read_report(paths["readback"])
        flat, _ = read_report(paths["flat"])
        directions, ends = read_signoff(paths["signoff"])
        if not directions or not ends:
            faults.append(f"{paths['signoff']} holds no ports or slacks")
            continue
        if unconstrained is None:
            faults.append(f"{paths['readback']} gives no count of unconstrained endpoints")
        elif unconstrained:
            faults.append(f"{corner}: {unconstrained} unconstrained endpoints in the read-back")
        for name, patterns in groups.items():
            if name not in readback or name not in flat:
                faults.append(f"{corner} {name}: no figures in the read-back or the views session")
                continue
            row = [corner, name]
            for check in CHECKS:
                read_in, endpoint, read_out = readback[name][check]
                signed_in, kind, signed_out = signoff_figures(directions, ends, patterns, check, endpoint)
                read = lowest(read_in, read_out)
                own = lowest(flat[name][check][0], flat[name][check][2])
                if read is None:
                    faults.append(f"{corner} {name} {check}: no path in the read-back")
                    row += ["--"] * 4
                    continue
                # the figure compared: outputs exactly, inputs as sign-off shows them
                gaps = []
                if read_out is not None and signed_out is not None:
                    gaps.append(read_out - signed_out)
                if read_in is not None and signed_in is not None:
                    gaps.append(read_in - signed_in if kind == "seen" else min(0.0, read_in - signed_in))
                if len(gaps) < (read_in is not None) + (read_out is not None):
                    faults.append(f"{corner} {name} {check}: sign-off shows no figure for a side of the group")
                gap = max(gaps, key=abs) if gaps else None
                if gap is not None and abs(gap) > args.tolerance:
                    faults.append(f"{corner} {name} {check}: read-back {show(read)} ps, sign-off {show(lowest(signed_in, signed_out))} ps")
                signed = show(lowest(signed_in, signed_out)) + (" (bound)" if kind == "bound" and signed_in is not None
                                                                   and signed_in <= lowest(signed_in, signed_out) else "")
                row += [signed, show(read), show(own), show(gap)]
            rows.append(row)

    header = ["corner", "group"] + [f"{check} {column}" for check in CHECKS
                                    for column in ("sign-off", "read-back", "flat", "gap")]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"readback: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"readback: every port group within {args.tolerance:g} ps of sign-off, no unconstrained endpoint")


if __name__ == "__main__":
    main()
