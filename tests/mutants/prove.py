#!/usr/bin/env python3
# one verdict line; exit 1 when the outcome is not the one the case expects

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

import cases

HERE = pathlib.Path(__file__).resolve().parent

STAGE = """read_slang --top {level} {files}
hierarchy -top {level}
proc
flatten
memory
opt_expr -mux_undef
setundef -zero
opt_clean
expose -evert t:tcc_sram*
opt_clean -purge
expose -evert-dff t:$dff
opt_clean
rename {level} {side}
write_verilog -noattr {side}.v
write_json {side}.json
"""

SBY = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc z3

[script]
read_verilog original.v mutant.v
read_verilog -formal miter.sv
hierarchy -top miter
proc
flatten
opt -full

[files]
{build}/original/original.v
{build}/mutant/mutant.v
{build}/miter.sv
"""


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect", choices=["EQUAL", "DIFFERENT"], help="outcome, else the case's own")
    arguments = parser.parse_args()
    case = cases.CASES[arguments.case]
    expect = arguments.expect or case["expect"]
    build = arguments.build.resolve() / arguments.case
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)

    for side in ("original", "mutant"):
        folder = build / side
        if run([sys.executable, HERE / "prepare.py", arguments.case, side, folder, "--rtl", arguments.rtl],
               build / f"prepare_{side}.log"):
            sys.exit(f"mutant-proof {arguments.case}: ERROR preparing the {side} copy")
        files = " ".join((folder / "files.txt").read_text().split())
        (folder / "stage.ys").write_text(STAGE.format(level=case["level"], files=files, side=side))
        if run(["yosys", "-q", "-l", "stage.log", "stage.ys"], folder / "yosys.out", cwd=folder):
            sys.exit(f"mutant-proof {arguments.case}: ERROR reading the {side} copy ({folder}/stage.log)")

    if run([sys.executable, HERE / "miter.py", arguments.case, build / "original/original.json",
            build / "mutant/mutant.json", build / "miter.sv", "--reset-cycles", str(case["reset_cycles"])],
           build / "miter.log"):
        sys.exit(f"mutant-proof {arguments.case}: ERROR writing the miter ({build}/miter.log)")

    (build / "proof.sby").write_text(SBY.format(mode=case["mode"], depth=case["depth"], build=build))
    try:
        code = subprocess.run(["sby", "-f", "proof.sby"], cwd=build, timeout=arguments.timeout,
                              stdout=open(build / "sby.log", "w"), stderr=subprocess.STDOUT).returncode
    except subprocess.TimeoutExpired:
        code = None
    log = (build / "sby.log").read_text()
    failed = re.findall(r"failed assertion .* at (miter\.sv:\d+)[^\n]*?(step \d+)?$", log, re.M)
    miter = (build / "miter.sv").read_text().split("\n")
    what = ""
    if failed:
        line = int(failed[0][0].split(":")[1])
        what = f", first failed assertion {miter[line - 1].split('//')[-1].strip()} {failed[0][1]}".rstrip()

    if code is None:
        outcome = "UNDECIDED"
        detail = f"time-out after {arguments.timeout} s"
    elif code == 0 and "DONE (PASS" in log:
        outcome = "EQUAL"
        detail = ("k-induction" if case["mode"] == "prove" else "bounded") + f", depth {case['depth']}"
    elif "DONE (FAIL" in log:
        outcome = "DIFFERENT"
        detail = "counterexample " + ("of the base case" if "FAIL for basecase" in log or case["mode"] == "bmc"
                                      else "to the induction step") + what
    else:
        outcome = "UNDECIDED"
        detail = f"sby exit {code}"
    print(f"mutant-proof {arguments.case} ({case['level']}): {outcome}, {detail}")
    sys.exit(0 if outcome == expect else 1)


if __name__ == "__main__":
    main()
