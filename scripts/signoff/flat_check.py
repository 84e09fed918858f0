#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"flat_check: FAIL {message}")
    sys.exit(1)


def read_session(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    head = re.search(r"^session mode (\S+) corner (\S+) clocks (\S+)$", text, re.M)
    if not head:
        fail(f"{path} has no session line")
    session = {"name": f"{head[1]}/{head[2]}", "clocks": head[3], "text": text, "path": path}
    slack = re.search(r"^slack setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$", text, re.M)
    if slack:
        session["slack"] = [float(value) for value in slack.groups()]
    return session


def boundary_line(session, label, bank, direction):
    """Count, range and worst pair of one boundary line, or None when it has no path."""
    found = re.search(rf"^{label} {bank} {direction} paths (\d+)(?: skew_min (\S+) (\S+) (\S+) skew_max (\S+) (\S+) (\S+))?$",
                      session["text"], re.M)
    if not found:
        fail(f"{session['path']} has no {label} line for {bank} {direction}")
    if int(found[1]) == 0:
        return None
    if found[2] is None:
        fail(f"{session['path']}: the {label} line for {bank} {direction} has no skew")
    low, high = float(found[2]), float(found[5])
    worst = (found[3], found[4]) if abs(low) >= abs(high) else (found[6], found[7])
    return int(found[1]), low, high, worst


def check_derates(sessions, cells, derate):
    """Cells with a typical view only must carry the derate on both sides in every session."""
    misses = 0
    print(f"derate of cells with a typical view only, at least {derate:.0%} on each side")
    for session in sessions:
        for cell in cells:
            found = re.search(rf"^typical_derate {re.escape(cell)} instances (\d+) late_min (\S+) at (\S+) early_max (\S+) at (\S+)$",
                              session["text"], re.M)
            if not found or int(found[1]) == 0:
                fail(f"{session['path']} has no typical_derate line for {cell}")
            late, early = float(found[2]), float(found[4])
            verdict = "ok" if late >= 1 + derate - 5e-4 and early <= 1 - derate + 5e-4 else "MISS"
            if verdict == "MISS":
                misses += 1
            print(f"  {session['name']} {cell}: {found[1]} instances, late {late:.4f} (at {found[3]}),"
                  f" early {early:.4f} (at {found[5]}) {verdict}")
    return misses


def check_timing(sessions, banks, limit, cells, derate):
    misses = 0
    slack_misses = 0
    derate_misses = check_derates(sessions, cells, derate)
    print(f"{'session':12} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}")
    for session in sessions:
        if "slack" not in session:
            fail(f"{session['path']} has no slack line")
        setup_wns, setup_tns, hold_wns, hold_tns = session["slack"]
        print(f"{session['name']:12} {setup_wns:10.1f} {setup_tns:11.1f} {hold_wns:9.1f} {hold_tns:10.1f}")
        if setup_wns < 0 or hold_wns < 0:
            slack_misses += 1
    print(f"boundary skew between registers, capture less launch clock arrival, at most {limit:.0f} ps either way")
    gates = []
    for session in sessions:
        if session["clocks"] != "propagated":
            print(f"  {session['name']}: clocks ideal, skew not measured")
            misses += 1
            continue
        for bank in banks:
            for direction in ("input", "output"):
                found = boundary_line(session, "boundary", bank, direction)
                if found is None:
                    print(f"  {session['name']} {bank} {direction}: no path between registers")
                    misses += 1
                else:
                    count, low, high, worst = found
                    verdict = "ok" if max(abs(low), abs(high)) <= limit else "MISS"
                    if verdict == "MISS":
                        misses += 1
                    print(f"  {session['name']} {bank} {direction}: {count} paths, {low:.1f} to {high:.1f} ps {verdict}"
                          f" (worst {worst[0]} to {worst[1]})")
                gate = boundary_line(session, "clock_gates", bank, direction)
                other = re.search(rf"^other_ends {bank} {direction} paths (\d+)$", session["text"], re.M)
                gates.append((session["name"], bank, direction, gate, int(other[1]) if other else 0))
    print("paths across the boundary into clock gate enables, not judged")
    for name, bank, direction, gate, other in gates:
        shown = "none" if gate is None else f"{gate[0]} paths, {gate[1]:.1f} to {gate[2]:.1f} ps (worst {gate[3][0]} to {gate[3][1]})"
        if other:
            shown += f"; {other} paths start or end at a port"
        print(f"  {name} {bank} {direction}: {shown}")
    if slack_misses or misses or derate_misses:
        fail(f"timing: setup and hold {slack_misses} sessions, boundary skew {misses} items, typical derate {derate_misses} items")
    return 0


def check_levels(sessions, banks, limit):
    misses = 0
    print(f"{'session':12} {'bank':8} {'pin':>8} {'insertion':>10} {'sum':>8} {'top mean':>9} {'difference':>11}")
    for session in sessions:
        if session["clocks"] != "propagated":
            print(f"{session['name']:12} clocks ideal, insertion not measured")
            misses += 1
            continue
        top = re.search(r"^top_registers count (\d+) mean (\S+) min (\S+) max (\S+)$", session["text"], re.M)
        if not top or int(top[1]) == 0:
            fail(f"{session['path']} has no top register arrivals")
        top_mean = float(top[2])
        for bank in banks:
            level = re.search(rf"^level {bank} pin (\S+) insertion (\S+) count (\d+) min \S+ max \S+ against_top (\S+)$",
                              session["text"], re.M)
            if not level or int(level[3]) == 0:
                fail(f"{session['path']} has no insertion line for {bank}")
            pin, insertion, difference = float(level[1]), float(level[2]), float(level[4])
            verdict = "ok" if abs(difference) <= limit else "MISS"
            if verdict == "MISS":
                misses += 1
            print(f"{session['name']:12} {bank:8} {pin:8.1f} {insertion:10.1f} {pin + insertion:8.1f} {top_mean:9.1f}"
                  f" {difference:11.1f} {verdict}")
    return misses


def clock_path_limit(sdcs):
    limits = []
    for sdc in sdcs:
        try:
            text = open(sdc).read()
        except OSError as error:
            fail(f"cannot read {sdc}: {error}")
        for line in text.splitlines():
            line = line.split("#")[0]
            if "set_max_transition" in line and "-clock_path" in line:
                value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)", line)
                if not value:
                    fail(f"{sdc}: cannot read the limit of '{line.strip()}'")
                limits.append(float(value[1]))
    return min(limits) if limits else None


def check_slew(sessions, sdcs):
    limit = clock_path_limit(sdcs)
    misses = 0
    if limit is None:
        fail(f"no set_max_transition -clock_path in {' '.join(sdcs)}: the clock slew has no limit to hold")
    for session in sessions:
        if session["clocks"] != "propagated":
            print(f"{session['name']:12} clocks ideal, slew not measured")
            misses += 1
            continue
        found = re.search(r"^clock_slew pins (\d+) max (\S+) at (\S+)$", session["text"], re.M)
        if not found or int(found[1]) == 0:
            fail(f"{session['path']} has no clock slew line")
        slew = float(found[2])
        verdict = "ok" if slew <= limit else "MISS"
        if verdict == "MISS":
            misses += 1
        print(f"{session['name']:12} {found[1]} clock tree pins, worst {slew:.1f} ps at {found[3]}, limit {limit:g} ps {verdict}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "levels", "slew"])
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--banks", default="u_bank0 u_bank1 u_bank2 u_bank3")
    parser.add_argument("--sessions", default="func/SS func/FF shift/SS shift/FF")
    parser.add_argument("--skew", type=float, default=30.0)
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--typical-cells", default=None)
    parser.add_argument("--typical-derate", type=float, default=0.10)
    args = parser.parse_args()

    sessions = [read_session(path) for path in args.reports]
    names = [session["name"] for session in sessions]
    for wanted in args.sessions.split():
        if wanted not in names:
            fail(f"no report of session {wanted}")
    banks = args.banks.split()

    if args.check == "timing":
        if not args.typical_cells:
            fail("no cells with a typical view only given (--typical-cells)")
        misses = check_timing(sessions, banks, args.skew, args.typical_cells.split(), args.typical_derate)
    elif args.check == "levels":
        misses = check_levels(sessions, banks, args.skew)
    else:
        if not args.sdc:
            fail("no SDC given")
        misses = check_slew(sessions, args.sdc)
    if misses:
        fail(f"{args.check}: {misses} misses")
    print(f"flat_check: {args.check} passed")


if __name__ == "__main__":
    main()
