#!/usr/bin/env python3
import argparse
import json
import re
import sys

INVERTING = re.compile(r"^(INV|CKINV)")
BUFFERING = re.compile(r"^(BUF|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def fail(message):
    print(f"scan_flush: FAIL {message}")
    sys.exit(1)


def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match[1], match[3]
        module = {"inputs": {}, "outputs": {}, "instances": [], "assigns": {}}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in ("input", "output"):
                width = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                bits = abs(int(width[2]) - int(width[3])) + 1 if width[2] else 1
                for port in width[4].split(","):
                    module[head + "s"][strip_name(port)] = bits
            elif head == "wire":
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module["assigns"][strip_name(left)] = strip_name(right)
            else:
                found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not found:
                    fail(f"{path}: cannot read the statement '{statement[:80]}'")
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", found[3]):
                    if pin[2].strip():
                        pins[pin[1]] = pin[2].strip()
                module["instances"].append({"master": found[1], "name": strip_name(found[2]), "pins": pins})
        modules[name] = module
    if not modules:
        fail(f"{path} holds no module")
    return modules


def expand_pins(pins, inner):
    """Bit by bit connections, with buses of a module split into their bits."""
    expanded = {}
    for pin, connection in pins.items():
        width = inner["inputs"].get(pin, inner["outputs"].get(pin, 1)) if inner else 1
        if connection.startswith("{"):
            parts = [strip_name(part) for part in connection[1:-1].split(",")]
            if not inner:
                width = len(parts)
            if len(parts) != width:
                fail(f"{pin} joins {len(parts)} nets to {width} bits")
            for bit, part in zip(range(width - 1, -1, -1), parts):
                expanded[f"{pin}[{bit}]"] = part
        elif width > 1:
            for bit in range(width):
                expanded[f"{pin}[{bit}]"] = f"{strip_name(connection)}[{bit}]"
        else:
            expanded[pin] = strip_name(connection)
    return expanded


class Level:
    """One module with its nets indexed by their loads."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        for instance in module["instances"]:
            inner = modules.get(instance["master"])
            instance["pins"] = expand_pins(instance["pins"], inner)
            for pin, net in instance["pins"].items():
                output = pin.split("[")[0] in inner["outputs"] if inner else (pin in OUTPUT_PINS or pin.startswith("rd_out"))
                if output:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_of = {}
        for port, net in module["assigns"].items():
            self.port_of.setdefault(net, []).append(port)


def trace(levels, level_name, start, end, depth=0):
    """Follow a chain from the net start to the output port end: returns its
    flops and its inversion count, or a reason why it breaks."""
    level = levels[level_name]
    flops = 0
    inversions = 0
    net = start
    visited = set()
    while True:
        if net == end or end in level.port_of.get(net, []):
            return flops, inversions, None
        if net in visited:
            return flops, inversions, f"loops at {net}"
        visited.add(net)
        # search through buffers and inverters for the next scan input
        frontier = [(net, 0)]
        found = None
        for _ in range(24):
            further = []
            for current, parity in frontier:
                if current == end or end in level.port_of.get(current, []):
                    found = ("end", current, parity)
                    break
                for instance, pin in level.loads.get(current, []):
                    master = instance["master"]
                    if pin == "SI":
                        found = ("flop", instance, parity)
                        break
                    if master in level.modules and pin.startswith("scan_in["):
                        found = ("block", instance, parity, pin)
                        break
                    if (BUFFERING.match(master) or INVERTING.match(master)) and "Y" in instance["pins"]:
                        further.append((instance["pins"]["Y"], parity ^ bool(INVERTING.match(master))))
                if found:
                    break
            if found or not further:
                break
            frontier = further
        if not found:
            return flops, inversions, f"stops after {flops} flops at net {net}"
        inversions += found[2]
        if found[0] == "end":
            return flops, inversions, None
        if found[0] == "flop":
            instance = found[1]
            flops += 1
            inversions += 1
            net = instance["pins"].get("QN")
            if net is None:
                return flops, inversions, f"{instance['name']} has no QN net"
            continue
        # into a hardened block and out again
        instance, pin = found[1], found[3]
        index = pin[len("scan_in"):]
        inner_flops, inner_inversions, reason = trace(levels, instance["master"], pin, "scan_out" + index, depth + 1)
        if reason:
            return flops + inner_flops, inversions, f"inside {instance['name']}: {reason}"
        flops += inner_flops
        inversions += inner_inversions
        net = instance["pins"].get("scan_out" + index)
        if net is None:
            return flops, inversions, f"{instance['name']} scan_out{index} is open"


def stitch_lengths(log, pattern):
    try:
        text = open(log).read()
    except OSError as error:
        fail(f"cannot read the stitching report {log}: {error}")
    found = re.findall(pattern, text, re.M)
    if not found:
        fail(f"{log} has no line matching '{pattern}'")
    return [int(value) for value in found[-1].split()]


def prepare(args):
    modules = {}
    for path in args.netlists:
        modules.update(parse_netlist(path))
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlists)}")
    levels = {name: Level(module, modules) for name, module in modules.items()}
    top = modules[args.top]
    chains = top["inputs"].get("scan_in", 0)
    if chains == 0 or top["outputs"].get("scan_out") != chains:
        fail(f"{args.top} has no matching scan_in and scan_out ports")

    # lengths that the stitching reported, in chain order
    expected = []
    for spec in args.stitch:
        log, pattern, repeat = spec.split("::")
        expected += stitch_lengths(log, pattern) * int(repeat)
    if len(expected) != chains:
        fail(f"the stitching reports give {len(expected)} chains, the ports {chains}")

    records = []
    for chain in range(chains):
        flops, inversions, reason = trace(levels, args.top, f"scan_in[{chain}]", f"scan_out[{chain}]")
        if reason:
            fail(f"chain {chain} {reason}")
        records.append({"chain": chain, "stitched": expected[chain], "traced": flops, "parity": inversions % 2})
    with open(args.out_json, "w") as stream:
        json.dump(records, stream, indent=1)

    # bench: shift a random stream through every chain at once
    cycles = max(expected) + args.margin
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "core_rst_n": "1'b1", "apb_rst_n": "1'b1"}
    clocks = [port for port in top["inputs"] if port.endswith("clk")]
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;", "  logic clock = 1'b0;",
             f"  logic [{chains - 1}:0] scan_in = '0;", f"  wire [{chains - 1}:0] scan_out;",
             f"  {args.top} dut ("]
    connections = []
    for port, bits in top["inputs"].items():
        if port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port == "scan_in":
            connections.append("    .scan_in(scan_in)")
        else:
            connections.append(f"    .{port}({held.get(port, f'{bits}' + chr(39) + 'b0')})")
    connections.append("    .scan_out(scan_out)")
    lines.append(",\n".join(connections))
    lines += ["  );", "  always #5 clock = ~clock;", "  integer cycle;", "  integer dump;", "  initial begin",
              f"    dump = $fopen(\"{args.out_dump}\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clock);"]
    for word in range(0, chains, 32):
        top_bit = min(chains, word + 32) - 1
        lines.append(f"      scan_in[{top_bit}:{word}] = $urandom;")
    lines += ["      #1 $fdisplay(dump, \"%h %h\", scan_in, scan_out);", "    end", "    $fclose(dump);", "    $finish;", "  end", "endmodule", ""]
    with open(args.out_bench, "w") as stream:
        stream.write("\n".join(lines))
    print(f"scan_flush: {chains} chains traced, bench of {cycles} cycles written")


def missing_cells(args):
    masters = set()
    for path in args.netlists:
        for module in parse_netlist(path).values():
            masters |= {instance["master"] for instance in module["instances"]}
    known = set()
    for path in args.models:
        known |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    lines = []
    for master in sorted(masters - known):
        if PHYSICAL.match(master):
            lines.append(f"module {master};\nendmodule\n")
        elif CLOCK_GATE.match(master):
            # Liberty gives the integrated clock gate no function, so it is written
            # here: the enable is latched while the clock is low.
            lines.append(f"module {master} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n"
                         "  reg enable;\n  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\nendmodule\n")
        elif not any(re.match(rf"^\s*module\s+{re.escape(master)}\b", open(path).read(), re.M) for path in args.netlists):
            fail(f"no model of cell {master}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))


def judge(args):
    records = json.load(open(args.json))
    try:
        rows = [line.split() for line in open(args.dump) if line.strip()]
    except OSError as error:
        fail(f"cannot read the simulation dump {args.dump}: {error}")
    chains = len(records)
    if not rows or any(len(row) != 2 for row in rows):
        fail(f"{args.dump} is empty or unreadable")
    inputs = [int(row[0], 16) for row in rows]
    try:
        outputs = [int(row[1], 16) for row in rows]
    except ValueError:
        fail(f"{args.dump} shows unknown values on scan_out")
    misses = 0
    print(f"{'chain':>5} {'stitched':>8} {'traced':>6} {'measured':>8} {'inverts':>7} {'seen':>4}  verdict")
    for record in records:
        chain = record["chain"]
        sent = [(value >> chain) & 1 for value in inputs]
        seen = [(value >> chain) & 1 for value in outputs]
        measured = None
        for delay in range(1, len(rows) - args.margin // 2):
            for parity in (0, 1):
                if all(seen[cycle] == sent[cycle - delay] ^ parity for cycle in range(delay, len(rows))):
                    measured = (delay, parity)
                    break
            if measured:
                break
        ok = measured is not None and measured[0] == record["stitched"] == record["traced"] \
            and measured[1] == record["parity"]
        misses += not ok
        shown = f"{measured[0]:8d} {record['parity']:7d} {measured[1]:4d}" if measured else f"{'none':>8} {record['parity']:7d} {'-':>4}"
        print(f"{chain:5d} {record['stitched']:8d} {record['traced']:6d} {shown}  {'ok' if ok else 'MISS'}")
    if misses:
        fail(f"{misses} of {chains} chains do not flush as stitched")
    print(f"scan_flush: all {chains} chains flush with their stitched length and parity")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--top", required=True)
    command.add_argument("--netlists", nargs="+", required=True)
    command.add_argument("--stitch", nargs="+", required=True, help="LOG::REGEX::REPEAT, in chain order")
    command.add_argument("--margin", type=int, default=64)
    command.add_argument("--out-json", required=True)
    command.add_argument("--out-bench", required=True)
    command.add_argument("--out-dump", required=True)
    command = commands.add_parser("cells")
    command.add_argument("--netlists", nargs="+", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--json", required=True)
    command.add_argument("--dump", required=True)
    command.add_argument("--margin", type=int, default=64)
    args = parser.parse_args()
    {"prepare": prepare, "cells": missing_cells, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
