#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

import cases

BANK_FILES = [
    "tcc_pkg.sv", "tcc_sync.sv", "tcc_bank_inq.sv", "tcc_preagg.sv", "tcc_rmw.sv",
    "tcc_bank_walkq.sv", "tcc_bank_expq.sv", "tcc_bank.sv",
]
TOP_FILES = BANK_FILES + [
    "tcc_ingress.sv", "tcc_walker.sv", "tcc_export_arb.sv", "tcc_export_fifo.sv",
    "tcc_regs.sv", "tcc_regs_core.sv", "tcc_top.sv",
]
SRAMS = ["tcc_sram_256x64", "tcc_sram_256x128", "tcc_sram_256x256"]


# named connections of an instance, as {port: expression}
def split_connections(text):
    connections = {}
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(text, position)
        if not match:
            return connections
        depth = 1
        index = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        connections[match.group(1)] = text[match.end():index - 1].strip()
        position = index


# The proof has one clock, so each clock gate becomes the enable of its
# registers. The gate latches its enable while the clock is low, so a rising
# edge passes exactly when that enable is set in the cycle before it.
def gates_as_enables(source):
    pattern = re.compile(r"tcc_clock_gate\s+(\w+)\s*\((.*?)\);", re.S)
    gated = {}

    def replace(match):
        ports = split_connections(match.group(2))
        clock = ports["gated_clk"]
        gated[clock] = ports["clk"]
        return (f"logic {clock}_enable;\n"
                f"  assign {clock}_enable = ({ports['enable']}) || ({ports['test_enable']});")

    source = pattern.sub(replace, source)
    for clock, root in gated.items():
        source, count = re.subn(
            rf"always_ff\s*@\(\s*posedge\s+{clock}\s*\)",
            f"always_ff @(posedge {root}) if ({clock}_enable)", source)
        if count == 0:
            sys.exit(f"prepare: no register on gated clock {clock}")
    return source


def apply(source, file_name, mutation):
    lines = source.split("\n")
    line = lines[mutation["line"] - 1]
    if mutation["original"] not in line:
        sys.exit(f"prepare: {file_name}:{mutation['line']} does not hold '{mutation['original']}'")
    lines[mutation["line"] - 1] = line.replace(mutation["original"], mutation["mutated"], 1)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("side", choices=["original", "mutant"])
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
    arguments = parser.parse_args()

    case = cases.CASES[arguments.case]
    names = BANK_FILES if case["level"] == "tcc_bank" else TOP_FILES
    arguments.out.mkdir(parents=True, exist_ok=True)
    written = []
    for name in names:
        source = (arguments.rtl / name).read_text()
        mutation = case["mutation"]
        if arguments.side == "mutant" and mutation["file"] == name and not case.get("instance_chain"):
            source = apply(source, name, mutation)
        source = gates_as_enables(source)
        (arguments.out / name).write_text(source)
        written.append(name)

    # one instance alone changed: the modules on its path are copied under new
    # names, and the level's own module points to the first of them
    chain = case.get("instance_chain", [])
    if arguments.side == "mutant" and chain:
        mutation = case["mutation"]
        (arguments.out / mutation["file"]).write_text(
            gates_as_enables((arguments.rtl / mutation["file"]).read_text()))
        for module, instance, child in chain:
            path = arguments.rtl / f"{module}.sv"
            source = (arguments.out / f"{module}.sv").read_text() if module == case["level"] \
                else gates_as_enables(path.read_text())
            if module != case["level"]:
                source = re.sub(rf"\bmodule\s+{module}\b", f"module {module}_mutant", source, count=1)
            source, count = re.subn(rf"\b{child}(\s+{instance}\s*\()", rf"{child}_mutant\1", source)
            if count != 1:
                sys.exit(f"prepare: {module} has no instance {instance} of {child}")
            name = f"{module}.sv" if module == case["level"] else f"{module}_mutant.sv"
            (arguments.out / name).write_text(source)
            if name not in written:
                written.insert(len(written) - 1, name)
        leaf = chain[-1][2]
        source = gates_as_enables(apply((arguments.rtl / f"{leaf}.sv").read_text(), mutation["file"], mutation))
        source = re.sub(rf"\bmodule\s+{leaf}\b", f"module {leaf}_mutant", source, count=1)
        (arguments.out / f"{leaf}_mutant.sv").write_text(source)
        written.insert(len(written) - 1, f"{leaf}_mutant.sv")

    # the SRAM wrappers stay black boxes, compared at their pins
    stubs = []
    for sram in SRAMS:
        text = (arguments.rtl / f"{sram}.sv").read_text()
        header = text[:text.index(");") + 2]
        stubs.append("(* blackbox *)\n" + header + "\nendmodule\n")
    (arguments.out / "srams.sv").write_text("\n".join(stubs))
    written.insert(1, "srams.sv")
    (arguments.out / "files.txt").write_text("\n".join(written) + "\n")


if __name__ == "__main__":
    main()
