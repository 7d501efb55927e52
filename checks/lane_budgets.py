#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing  # noqa: E402
import session  # noqa: E402

NAME = "LANE BUDGETS"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# report groups by port name; each group's budget is read from the lane's constraints
GROUPS = (
    ("smp_tdata", "input", r"smp_tdata\["),
    ("lbl_*", "input", r"lbl_"),
    ("control", "input", r"(lane_rst_n|smp_take|smp_bound|ret_hold|lane_id|scan_en)\b"),
    ("chn_in_*", "input", r"chn_in_"),
    ("ret_in_*", "input", r"ret_in_"),
    ("scan_in", "input", r"scan_in\b"),
    ("mdl_*", "output", r"mdl_"),
    ("chn_out_*", "output", r"chn_out_"),
    ("ret_out_*", "output", r"ret_out_"),
    ("scan_out", "output", r"scan_out\b"),
)
NUMBER = r"(-?\d+(?:\.\d*)?)"
FIGURE = re.compile(rf"^figure (copies|unannotated|period) {NUMBER}$")
CLOCK = re.compile(rf"^clock (\S+) (\d+) {NUMBER} {NUMBER}$")
REFERENCE = re.compile(rf"^reference (\S+) {NUMBER} {NUMBER}$")
LEFT_OUT = re.compile(r"^pin (\S+) (\S+) (input|output) (unconnected|untimed|bypass \S+ \S+)$")
PIN = re.compile(rf"^pin (\S+) (\S+) (input|output) {NUMBER} {NUMBER} {NUMBER} {NUMBER} (\S+) (\S+) (\S+) ?(\S*)$")
SDC_PORTS = re.compile(r"^set (\w+) \[get_ports \{([^}]*)\}\]$")
SDC_DELAY = re.compile(r"^set_(input|output)_delay .*-max (\d+(?:\.\d*)?) (\S.*)$")
SDC_UNCERTAINTY = re.compile(r"^set_clock_uncertainty -setup (\d+(?:\.\d*)?) \[get_clocks clk_core\]$")
SDC_SOURCE = re.compile(r"^source (\S+)$")


def signal(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_of(port, direction):
    for name, side, pattern in GROUPS:
        if side == direction and re.match(pattern, port):
            return name
    return None


def glob(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def lane_constraints(path, budgets=None, found=None):
    # The -max delays of the lane's ports and the setup uncertainty of clk_core. Sourced project files are
    # followed, the sign-off's own procedures are not.
    budgets = [] if budgets is None else budgets
    found = {} if found is None else found
    session.require(path)
    variables = {}
    for line in open(path):
        line = line.strip()
        match = SDC_SOURCE.match(line)
        if match and not os.path.isabs(match.group(1)):
            lane_constraints(os.path.join(ROOT, match.group(1)), budgets, found)
            continue
        match = SDC_PORTS.match(line)
        if match:
            variables[match.group(1)] = match.group(2).split()
            continue
        match = SDC_UNCERTAINTY.match(line)
        if match:
            found["uncertainty"] = float(match.group(1))
            continue
        match = SDC_DELAY.match(line)
        if match:
            direction, budget, target = match.groups()
            ports = SDC_PORTS.match(f"set _ {target}")
            if target.startswith("$") and target[1:] in variables:
                patterns = variables[target[1:]]
            elif ports:
                patterns = ports.group(2).split()
            else:
                raise session.CheckError(f"{path}: cannot read the ports of '{line}'")
            budgets.append((direction, float(budget), [glob(pattern) for pattern in patterns]))
    return budgets, found


def budget_of(budgets, port, direction):
    # a later constraint on the same port replaces an earlier one, as in the tool
    value = None
    for side, budget, patterns in budgets:
        if side == direction and any(pattern.match(port) for pattern in patterns):
            value = budget
    return value


def parse(lines):
    figures, early, late, reference, pins, left_out, problems = {}, {}, {}, None, [], [], []
    finished = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "figure":
            match = FIGURE.match(line)
            if not match:
                problems.append(f"unparsed line '{line[:80]}'")
                continue
            figures[match.group(1)] = float(match.group(2))
        elif words[0] == "clock":
            match = CLOCK.match(line)
            if not match:
                problems.append(f"unparsed line '{line[:80]}'")
                continue
            early[match.group(1)] = float(match.group(3))
            late[match.group(1)] = float(match.group(4))
        elif words[0] == "reference":
            match = REFERENCE.match(line)
            if not match:
                problems.append(f"unparsed line '{line[:80]}'")
                continue
            reference = (match.group(1), float(match.group(2)), float(match.group(3)))
        elif words[0] == "pin":
            match = LEFT_OUT.match(line)
            if match:
                lane, port, direction, reason = match.groups()
                left_out.append((group_of(port, direction), port, reason.split()[0]))
                continue
            match = PIN.match(line)
            if not match:
                problems.append(f"unparsed line '{line[:80]}'")
                continue
            lane, port, direction = match.group(1, 2, 3)
            value, top_delay, crpr, slack = (float(text) for text in match.group(4, 5, 6, 7))
            source, start, end, hold = match.group(8, 9, 10, 11)
            pins.append({"lane": lane, "port": port, "direction": direction, "value": value, "top_delay": top_delay,
                         "crpr": crpr, "slack": slack, "source": source, "start": start, "end": end,
                         "hold_cells": len(hold.split(",")) if hold else 0})
        elif line.strip() == "done":
            finished = True
    for name in ("copies", "unannotated", "period"):
        if name not in figures:
            problems.append(f"no {name} in the report")
    if not finished:
        problems.append("the report stops before its end")
    return figures, early, late, reference, pins, left_out, problems


def outside_times(pins, figures, early, late, uncertainty, budgets):
    problems = []
    for pin in pins:
        lane = pin["lane"]
        if lane not in early:
            problems.append(f"no clock arrival of {lane}")
            continue
        if pin["direction"] == "input":
            pin["outside"] = pin["value"] - late[lane]
        else:
            pin["outside"] = figures["period"] + early[lane] - uncertainty - pin["value"]
        pin["group"] = group_of(pin["port"], pin["direction"])
        pin["budget"] = budget_of(budgets, pin["port"], pin["direction"])
    unknown = sorted({pin["port"] for pin in pins if "group" in pin and pin["group"] is None})
    if unknown:
        problems.append(f"{len(unknown)} ports in no group, first {unknown[0]}")
    return problems


def short(lane):
    return lane.replace("u_lane_", "")


def summarize(pins):
    rows, problems = [], []
    for name, _, _ in GROUPS:
        members = [pin for pin in pins if pin.get("group") == name]
        if not members:
            problems.append(f"group {name} has no timed pins")
            continue
        budgets = sorted({pin["budget"] for pin in members if pin["budget"] is not None})
        unbudgeted = [pin for pin in members if pin["budget"] is None]
        if unbudgeted:
            problems.append(f"group {name}: no budget in the lane's constraints for {unbudgeted[0]['port']}")
            continue
        if len(budgets) > 1:
            problems.append(f"group {name}: ports with different budgets {budgets}")
            continue
        worst = max(members, key=lambda pin: pin["outside"])
        per_copy = {}
        for pin in members:
            per_copy[pin["lane"]] = max(per_copy.get(pin["lane"], pin["outside"]), pin["outside"])
        rows.append({
            "group": name,
            "budget": budgets[0],
            "worst": worst,
            "slack": min(pin["slack"] for pin in members),
            "per_copy": per_copy,
            "top": max(members, key=lambda pin: pin["top_delay"]),
            "bits": len(members),
            "held": sum(1 for pin in members if pin["hold_cells"]),
        })
    return rows, problems


def table(figures, early, late, reference, uncertainty, sdc, rows, pins, left_out):
    lines = [f"period {figures['period']:.1f} ps, setup uncertainty {uncertainty:.0f} ps, budgets of {sdc}, "
             f"{figures['copies']:.0f} copies, {figures['unannotated']:.0f} drivers without parasitics",
             "outside time: an input's arrival at the lane pin less the copy's mean late clock arrival, an output's "
             "period plus the copy's mean early clock arrival less the uncertainty and the required time", ""]
    lines.append(f"{'clock arrival':<14}{'registers':>10}{'early':>8}{'late':>8}")
    for level in sorted(early):
        lines.append(f"{level:<14}{'':>10}{early[level]:>8.1f}{late[level]:>8.1f}")
    if reference:
        lines.append(f"{'reference':<14}{'':>10}{reference[1]:>8.1f}{reference[2]:>8.1f}  {reference[0]}")

    lines += ["", f"{'group':<12}{'budget':>7}{'worst':>8}  {'where':<24}{'margin':>8}{'slack':>8}"]
    for row in rows:
        worst = row["worst"]
        where = f"{short(worst['lane'])}/{worst['port']}"
        lines.append(f"{row['group']:<12}{row['budget']:>7.0f}{worst['outside']:>8.1f}  {where:<24}"
                     f"{row['budget'] - worst['outside']:>8.1f}{row['slack']:>8.1f}")

    lanes = sorted({pin["lane"] for pin in pins})
    lines += ["", f"{'worst by copy':<12}" + "".join(f"{short(lane):>7}" for lane in lanes)]
    for row in rows:
        lines.append(f"{row['group']:<12}" + "".join(
            f"{row['per_copy'][lane]:>7.0f}" if lane in row["per_copy"] else f"{'-':>7}" for lane in lanes))

    control = [pin for pin in pins if pin.get("group") == "control"]
    lines += ["", f"{'control':<12}{'budget':>7}{'worst':>8}  {'where':<24}{'margin':>8}{'slack':>8}"]
    for name in sorted({signal(pin["port"]) for pin in control}):
        members = [pin for pin in control if signal(pin["port"]) == name]
        worst = max(members, key=lambda pin: pin["outside"])
        lines.append(f"{name:<12}{worst['budget']:>7.0f}{worst['outside']:>8.1f}  {short(worst['lane']) + '/' + worst['port']:<24}"
                     f"{worst['budget'] - worst['outside']:>8.1f}{min(pin['slack'] for pin in members):>8.1f}")
    timed = {signal(pin["port"]) for pin in control}
    for name in sorted({signal(port) for group, port, reason in left_out if group == "control"} - timed):
        reasons = sorted({reason for group, port, reason in left_out if signal(port) == name})
        lines.append(f"{name:<12}{'':>7}{' '.join(reasons):>8}")

    lines += ["", f"{'top delay':<12}{'worst':>8}  {'where':<24}{'from':<10}{'bits':>6}{'with HB':>9}"]
    for row in rows:
        top = row["top"]
        lines.append(f"{row['group']:<12}{top['top_delay']:>8.1f}  {short(top['lane']) + '/' + top['port']:<24}"
                     f"{top['source']:<10}{row['bits']:>6}{row['held']:>9}")

    counts = {}
    for group, port, reason in left_out:
        counts[(str(group), reason)] = counts.get((str(group), reason), 0) + 1
    if counts:
        lines += ["", "pins left out"]
        for (group, reason), count in sorted(counts.items()):
            lines.append(f"{group:<12}{reason:<14}{count:>6}")
    return lines


def write_csv(path, pins):
    fields = ("lane", "port", "direction", "group", "budget", "outside", "value", "top_delay", "crpr", "slack", "source",
              "start", "end", "hold_cells")
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for pin in pins:
            writer.writerow(pin)


def timing_session(arguments):
    session.require(arguments.sdc, arguments.top_spef, arguments.block_spef, *arguments.netlist)
    if len(arguments.netlist) < 2:
        raise session.CheckError("the top's netlist and the block's are both needed")
    instances = flat_timing.levels_match(arguments)
    extra = {
        "TOP": arguments.top,
        "NETLISTS": " ".join(arguments.netlist),
        "INSTANCES": " ".join(instances),
        "TOP_SPEF": arguments.top_spef,
        "BLOCK_SPEF": arguments.block_spef,
        "SDC": arguments.sdc,
        "CHECK_THREADS": str(arguments.threads),
    }
    log = os.path.join(arguments.work, f"budgets.{arguments.corner}.log")
    env = session.environment(arguments.corner, extra)
    return session.execute(arguments.tool, "lane_budgets.tcl", env, log, arguments.timeout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="command line of the router, which runs the Tcl scripts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hard-block", required=True, help="master name of the hardened block")
    parser.add_argument("--copies", type=int, required=True, help="instances of the hardened block")
    parser.add_argument("--netlist", action="append", default=[], help="netlist of the top, then of the block")
    parser.add_argument("--top-spef")
    parser.add_argument("--block-spef", help="read into every copy")
    parser.add_argument("--sdc", help="functional constraints of the top")
    parser.add_argument("--lane-sdc", required=True, help="functional constraints of the block, which give the budgets")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--log", help="judge a report already written")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    started = time.time()
    lines, failures = [], []
    try:
        budgets, found = lane_constraints(arguments.lane_sdc)
        if "uncertainty" not in found:
            raise session.CheckError(f"{arguments.lane_sdc} gives clk_core no setup uncertainty")
        if arguments.log:
            session.require(arguments.log)
            report = open(arguments.log).read().splitlines()
        else:
            report = timing_session(arguments)

        figures, early, late, reference, pins, left_out, problems = parse(report)
        if not problems and figures["copies"] != arguments.copies:
            problems.append(f"parasitics read for {figures['copies']:.0f} block copies, {arguments.copies} expected")
        if not problems:
            problems += outside_times(pins, figures, early, late, found["uncertainty"], budgets)
        if not problems:
            rows, problems = summarize(pins)
        failures += problems
        if not failures:
            lines += table(figures, early, late, reference, found["uncertainty"], arguments.lane_sdc, rows, pins, left_out)
            os.makedirs(arguments.work, exist_ok=True)
            write_csv(os.path.join(arguments.work, "pins.csv"), pins)
            with open(os.path.join(arguments.work, "budgets.txt"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
    except (session.CheckError, OSError) as error:
        failures.append(str(error))
    lines.append(f"run time {time.time() - started:.0f} s")
    return session.finish(NAME, lines, failures)


if __name__ == "__main__":
    sys.exit(main())
