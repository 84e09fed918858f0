#!/usr/bin/env python3
# Both copies come flattened, with each register turned into ports (NAME.q in,
# NAME.d out) and each SRAM into ports at its pins. The miter holds one set of
# registers for both, so every register is equal in the two by construction,
# and asserts that both compute the same next value of every register and the
# same outputs. By induction over the cycles the two are then equal at their
# ports. A free register of a case has a second copy for the changed design,
# and is compared only while its condition register is set, or never.

import argparse
import json
import pathlib
import sys

import cases

# the registers of each level's reset pipeline, set at power-up so that the
# first cycle already resets the level
RESET_STATE = {
    "tcc_bank": {"rst_n": 0},
    "tcc_top": dict(
        {"u_core_rst_sync.stage1": 0, "u_core_rst_sync.stage2": 0, "core_rst_n_sync": 0,
         "bank_rst_n_q": 0, "core_rst_a_q": 1, "core_rst_b_q": 1, "rst_ingress_q": 1,
         "rst_walker_q": 1, "rst_export_q": 1, "rst_regs_q": 1, "rst_channel_q": 1,
         "u_apb_rst_sync.stage1": 0, "u_apb_rst_sync.stage2": 0, "apb_rst_n_sync": 0,
         "apb_rst_q": 1},
        **{f"u_bank{bank}.rst_n": 0 for bank in range(4)}),
}
RESETS = {"tcc_bank": ["core_rst_n"], "tcc_top": ["core_rst_n", "apb_rst_n"]}

# the functional mode: clock gates follow their enables, and scan is off
FUNCTIONAL = {"test_mode": 0, "scan_en": 0}


def ports_of(path, name):
    module = json.loads(path.read_text())["modules"][name]
    if module.get("memories"):
        sys.exit(f"miter: {path} still holds memories")
    for cell in module["cells"].values():
        if "dff" in cell["type"] or cell["type"] in ("$mem", "$mem_v2", "$dlatch", "$sr"):
            sys.exit(f"miter: {path} still holds a {cell['type']} cell")
    return {port: (value["direction"], len(value["bits"])) for port, value in module["ports"].items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("original", type=pathlib.Path)
    parser.add_argument("mutant", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--reset-cycles", type=int, default=2)
    arguments = parser.parse_args()
    case = dict(cases.CASES[arguments.case])

    ports = ports_of(arguments.original, "original")
    if ports_of(arguments.mutant, "mutant") != ports:
        sys.exit("miter: the two copies have different ports")

    registers = sorted(name[:-2] for name, (direction, _) in ports.items()
                       if direction == "input" and name.endswith(".q"))
    clocks = {name for name in ports if name.endswith(".c")}
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"
               and name not in clocks and not (name.endswith(".d") and name[:-2] in registers)]
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"
              and not (name.endswith(".q") and name[:-2] in registers)]
    for name, condition in case["free"].items():
        if name not in registers or (condition and condition not in registers):
            sys.exit(f"miter: {name} or {condition} is not a register")

    def width(name):
        return ports[name][1]

    index = {name: i for i, name in enumerate(registers)}
    lines = ["module miter ("]
    lines.append(",\n".join(f"  input wire [{width(n) - 1}:0] in_{i}" for i, n in enumerate(inputs)))
    lines.append(");")
    clock = f"in_{inputs.index(case.get('clock', 'core_clk'))}"
    for name in registers:
        lines.append(f"  reg [{width(name + '.q') - 1}:0] state_{index[name]};  // {name}")
        for side in ("original", "mutant"):
            lines.append(f"  wire [{width(name + '.d') - 1}:0] {side}_next_{index[name]};")
        if name in case["free"]:
            lines.append(f"  reg [{width(name + '.q') - 1}:0] state_mutant_{index[name]};")
    for i, name in enumerate(outputs):
        for side in ("original", "mutant"):
            lines.append(f"  wire [{width(name) - 1}:0] {side}_out_{i};")

    for side in ("original", "mutant"):
        connections = [f"    .\\{n} (in_{i})" for i, n in enumerate(inputs)]
        for name in registers:
            state = f"state_mutant_{index[name]}" if side == "mutant" and name in case["free"] \
                else f"state_{index[name]}"
            connections.append(f"    .\\{name}.q ({state})")
            connections.append(f"    .\\{name}.d ({side}_next_{index[name]})")
        connections += [f"    .\\{n} ({side}_out_{i})" for i, n in enumerate(outputs)]
        lines.append(f"  {side} u_{side} (\n" + ",\n".join(connections) + "\n  );")

    lines.append(f"  always @(posedge {clock}) begin")
    for name in registers:
        lines.append(f"    state_{index[name]} <= original_next_{index[name]};")
        if name in case["free"]:
            lines.append(f"    state_mutant_{index[name]} <= mutant_next_{index[name]};")
    lines.append("  end")

    # the reset for the first cycles, from a power-up state that is the same
    # in both copies
    lines.append("  reg [7:0] cycle = 0;")
    lines.append(f"  always @(posedge {clock}) if (cycle != 8'hff) cycle <= cycle + 1;")
    lines.append("  always @* begin")
    for reset in RESETS[case["level"]]:
        lines.append(f"    if (cycle < {arguments.reset_cycles}) assume (in_{inputs.index(reset)} == 0);")
        if case.get("single_reset"):
            lines.append(f"    if (cycle >= {arguments.reset_cycles}) assume (in_{inputs.index(reset)} == 1);")
    for name, value in FUNCTIONAL.items():
        lines.append(f"    assume (in_{inputs.index(name)} == {value});")
    for name, condition in case["free"].items():
        lines.append(f"    if (cycle == 0) assume (state_{index[name]} == state_mutant_{index[name]});")
    for name, value in RESET_STATE[case["level"]].items():
        if name not in index:
            sys.exit(f"miter: no reset register {name}")
        lines.append(f"    if (cycle == 0) assume (state_{index[name]} == {value});")
        if name in case["free"]:
            lines.append(f"    if (cycle == 0) assume (state_mutant_{index[name]} == {value});")
    for name in registers:
        if name in case["free"] and case["free"][name] is None:
            continue
        if name in case["free"]:
            lines.append(f"    assert (!state_{index[case['free'][name]]} || "
                         f"state_{index[name]} == state_mutant_{index[name]});  // {name}")
        else:
            lines.append(f"    assert (original_next_{index[name]} == mutant_next_{index[name]});  // {name}")
    for i, name in enumerate(outputs):
        lines.append(f"    assert (original_out_{i} == mutant_out_{i});  // {name}")
    lines.append("  end")
    lines.append("endmodule")
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"miter: {len(inputs)} inputs, {len(registers)} registers, {len(outputs)} outputs, "
          f"{len(case['free'])} free")


if __name__ == "__main__":
    main()
