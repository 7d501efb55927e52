#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import session  # noqa: E402

NAME = "VIEW GAP"
MODES = ("view", "flat")
# lane-boundary groups by port name
GROUPS = (
    ("samples", r"smp_tdata\["),
    ("take/bound", r"(smp_take|smp_bound)$"),
    ("labels", r"lbl_"),
    ("model", r"mdl_"),
    ("chain", r"(chn_|ret_in_|ret_out_)"),
    ("scan", r"scan_(in|out)\["),
    ("control", r"(lane_rst_n|ret_hold|scan_en)$"),
)
ROWS = 10
NUMBER = r"(-?\d+(?:\.\d*)?(?:e[-+]?\d+)?|none|-?INF)"
# a pin on no timed path, such as the last lane's tied return inputs
UNTIMED = ("none", "INF", "-INF")
FIGURE = re.compile(rf"^figure (\S+) (view|flat) {NUMBER}$")
PIN = re.compile(rf"^pin (view|flat) (\S+)/(\S+) (input|output) {NUMBER} {NUMBER}$")


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None


def parse(mode, lines, corner):
    pins, worst, problems, finished = {}, None, [], False
    for line in lines:
        if line.startswith("figure "):
            match = FIGURE.match(line)
            if not match or match.group(1) != corner or match.group(2) != mode or match.group(3) in UNTIMED:
                problems.append(f"unparsed line '{line[:80]}'")
                continue
            worst = float(match.group(3))
        elif line.startswith("pin "):
            match = PIN.match(line)
            if not match or match.group(1) != mode:
                problems.append(f"unparsed line '{line[:80]}'")
                continue
            _, lane, port, direction, setup, hold = match.groups()
            pins[(lane, port)] = (direction, None if setup in UNTIMED else float(setup),
                                  None if hold in UNTIMED else float(hold))
        elif line == "done":
            finished = True
    if worst is None:
        problems.append(f"no worst slack in the {mode} report")
    if not pins:
        problems.append(f"no lane pin in the {mode} report")
    if not finished:
        problems.append(f"the {mode} report stops before its end")
    return pins, worst, problems


def compare(view, flat):
    problems = []
    missing = sorted(set(view) ^ set(flat))
    if missing:
        lane, port = missing[0]
        problems.append(f"{len(missing)} lane pins in one report and not the other, first {lane}/{port}")
    groups = {}
    for key in sorted(set(view) & set(flat)):
        direction, view_setup, view_hold = view[key]
        if flat[key][0] != direction:
            problems.append(f"{key[0]}/{key[1]} is {direction} in the view and {flat[key][0]} flat")
            continue
        group = group_of(key[1])
        if group is None:
            problems.append(f"lane pin {key[0]}/{key[1]} is in no group")
            continue
        if view_setup is None or flat[key][1] is None:
            continue
        groups.setdefault((group, direction), []).append((flat[key][1], view_setup, key))
    return groups, problems


def table(corner, worst, groups):
    lines = [f"setup slack at the {corner} corner, ps: the top with lane views against the flat design",
             f"worst of all: view {worst['view']:.1f}, flat {worst['flat']:.1f}",
             f"{'group':12s} {'side':6s} {'pins':>5s} {'flat':>8s} {'view':>8s} {'gap min':>8s} {'gap max':>8s}"]
    for (group, direction), rows in sorted(groups.items()):
        gaps = [view - flat for flat, view, _ in rows]
        lines.append(f"{group:12s} {direction:6s} {len(rows):5d} {min(r[0] for r in rows):8.1f} "
                     f"{min(r[1] for r in rows):8.1f} {min(gaps):8.1f} {max(gaps):8.1f}")
    lines.append(f"worst {ROWS} lane pins of each group by flat slack (gap = view - flat)")
    for (group, direction), rows in sorted(groups.items()):
        for flat, view, (lane, port) in sorted(rows)[:ROWS]:
            lines.append(f"  {group:12s} {lane}/{port:22s} flat {flat:8.1f} view {view:8.1f} gap {view - flat:6.1f}")
    return lines


def timing_session(arguments, mode):
    session.require(arguments.sdc, arguments.top_spef, arguments.block_spef, arguments.block_lib, *arguments.netlist)
    if len(arguments.netlist) < 2:
        raise session.CheckError("the top's netlist and the block's are both needed")
    extra = {
        "GAP_MODE": mode,
        "TOP": arguments.top,
        "NETLISTS": " ".join(arguments.netlist),
        "INSTANCES": " ".join(f"u_lane_{index}" for index in range(arguments.copies)),
        "TOP_SPEF": arguments.top_spef,
        "BLOCK_SPEF": arguments.block_spef,
        "BLOCK_LIBS": arguments.block_lib,
        "SDC": arguments.sdc,
        "PATHS": os.path.abspath(os.path.join(arguments.work, f"worst.{arguments.corner}")),
        "CHECK_THREADS": str(arguments.threads),
    }
    log = os.path.join(arguments.work, f"{mode}.{arguments.corner}.log")
    return session.execute(arguments.tool, "view_gap.tcl", session.environment(arguments.corner, extra), log,
                           arguments.timeout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="command line of the router, which runs the Tcl scripts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--copies", type=int, required=True, help="instances u_lane_0 onwards")
    parser.add_argument("--netlist", action="append", default=[], help="netlist of the top, then of the block")
    parser.add_argument("--top-spef")
    parser.add_argument("--block-spef", help="read into every copy of the flat design")
    parser.add_argument("--block-lib", help="timing view of the block at the corner")
    parser.add_argument("--sdc", help="functional constraints of the top")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--log", action="append", default=[], help="MODE=FILE: judge a report already written")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    started = time.time()
    lines, failures = [], []
    try:
        logs = session.pairs(arguments.log)
        reports, worst = {}, {}
        for mode in MODES:
            if logs:
                if mode not in logs:
                    raise session.CheckError(f"no {mode} report given")
                session.require(logs[mode][0])
                output = open(logs[mode][0]).read().splitlines()
            else:
                output = timing_session(arguments, mode)
            reports[mode], worst[mode], problems = parse(mode, output, arguments.corner)
            failures += problems
        if not failures:
            groups, problems = compare(reports["view"], reports["flat"])
            failures += problems
        if not failures:
            lines += table(arguments.corner, worst, groups)
            os.makedirs(arguments.work, exist_ok=True)
            with open(os.path.join(arguments.work, f"gap.{arguments.corner}.txt"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
    except (session.CheckError, OSError) as error:
        failures.append(str(error))
    lines.append(f"run time {time.time() - started:.0f} s")
    return session.finish(NAME, lines, failures)


if __name__ == "__main__":
    sys.exit(main())
