#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import session  # noqa: E402
import scan_shift  # noqa: E402

NAME = "FLAT TIMING"
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
# a block's SPEF that misses its instance leaves most of the block's nets bare, far above this share
UNANNOTATED_SHARE = 0.01
FIGURE = re.compile(r"^figure (\S+) (\S+) (-?[\d.]+|-?inf|nan)$")
PATH = re.compile(r"^path (\S+) (setup|hold) (-?[\d.]+) (\S+) (\S+)$")
FROM = re.compile(r"^from (\S+) (\S+) (-?[\d.]+|none|untimed)(?: (\S+))?$")
DRIVER = re.compile(r"^driver (\S+) (\S+) (\S+) (\S+) (\S+) (\d+)$")


def parse(corner, lines, copies, groups=()):
    figures, paths, drivers, problems = {}, [], [], []
    starts = {}
    finished = False
    for line in lines:
        if line.startswith("figure "):
            match = FIGURE.match(line)
            if not match or match.group(1) != corner:
                problems.append(f"unparsed line '{line[:80]}'")
                continue
            figures[match.group(2)] = float(match.group(3))
        elif line.startswith("path "):
            match = PATH.match(line)
            if not match:
                problems.append(f"unparsed line '{line[:80]}'")
                continue
            paths.append(match.groups()[1:])
        elif line.startswith("from "):
            match = FROM.match(line)
            if not match or match.group(1) != corner:
                problems.append(f"unparsed line '{line[:80]}'")
                continue
            starts[match.group(2)] = (match.group(3), match.group(4))
        elif line.startswith("driver "):
            match = DRIVER.match(line)
            if not match or match.group(1) != corner:
                problems.append(f"unparsed line '{line[:80]}'")
                continue
            pin, net, level, cell, loads = match.groups()[1:]
            drivers.append((pin, net, level, cell, int(loads)))
        elif line == "done":
            finished = True
    for name in FIGURES + ("copies", "unannotated", "instances"):
        if name not in figures:
            problems.append(f"no {name} in the report")
    if "unannotated" in figures and "instances" in figures:
        if figures["unannotated"] > UNANNOTATED_SHARE * figures["instances"]:
            problems.append(f"{figures['unannotated']:.0f} drivers without parasitics among {figures['instances']:.0f} instances")
    if "unannotated" in figures and len(drivers) != figures["unannotated"]:
        problems.append(f"drivers without parasitics: {len(drivers)} listed, {figures['unannotated']:.0f} counted")

    # a loaded net without parasitics is timed with no wire at all, so it fails however few there are
    loaded = [driver for driver in drivers if driver[4] > 0]
    if loaded:
        problems.append(f"drivers with loads and no parasitics: {len(loaded)}, first {loaded[0][0]}")
    if "copies" in figures and figures["copies"] != copies:
        problems.append(f"parasitics read for {figures['copies']:.0f} block copies, {copies} expected")
    if not finished:
        problems.append("the report stops before its end")
    for name, pattern, least in groups:
        if name not in starts:
            problems.append(f"no slack from {name} in the report")
            continue
        slack, endpoint = starts[name]
        if slack in ("none", "untimed"):
            problems.append(f"from {name} ({pattern}): {'no such register' if slack == 'none' else 'no timed path'}")
            continue
        figures[f"from_{name}"] = float(slack)
        figures[f"from_{name}_end"] = endpoint
        if corner == "slow" and float(slack) < least:
            problems.append(f"from {name}: setup slack {float(slack):.1f} ps, under {least:.1f} ps, to {endpoint}")
    return figures, paths, drivers, problems


def list_drivers(arguments, corner, drivers):
    os.makedirs(arguments.work, exist_ok=True)
    path = os.path.join(arguments.work, f"unannotated.{corner}.txt")
    kinds = {}
    with open(path, "w") as handle:
        handle.write("# driver net level copy cell loads\n")
        for pin, net, level, cell, loads in drivers:
            master = arguments.top if level == arguments.top else arguments.hard_block
            copy = "-" if level == arguments.top else level
            handle.write(f"{pin} {net} {master} {copy} {cell} {loads}\n")
            port = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[-1])
            kind = (master, f"{cell}/{port}", "with loads" if loads else "no load")
            kinds[kind] = kinds.get(kind, 0) + 1
    lines = []
    for (master, driver, load), count in sorted(kinds.items(), key=lambda item: -item[1]):
        lines.append(f"{corner:<8}{'unannotated':<12}{count:>10} {master} {driver}, {load}")
    return path, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="command line of the router, which runs the Tcl scripts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="netlist of the top, then of each hardened block")
    parser.add_argument("--hard-block", required=True, help="master name of the hardened block")
    parser.add_argument("--copies", type=int, required=True, help="instances of the hardened block")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", action="append", required=True, help="slow, fast")
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--block-spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--top-db", help="database of the top, for parasitics of its own where no SPEF is given")
    parser.add_argument("--block-db", help="database of the block, likewise")
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--block-lib", action="append", default=[], help="CORNER=FILE, for the top's database")
    parser.add_argument("--log", action="append", default=[], help="CORNER=FILE: judge a report already written")
    parser.add_argument("--from-slack", action="append", default=[],
                        help="NAME=CELLS:PS: setup slack at the slow corner from the registers CELLS, at least PS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    started = time.time()
    lines, failures = [], []
    groups = []
    for entry in arguments.from_slack:
        match = re.match(r"^(\w+)=(\S+):(-?[\d.]+)$", entry)
        if not match:
            print(f"FAIL --from-slack '{entry}' is not NAME=CELLS:PS")
            print(f"{NAME} FAIL")
            return 1
        groups.append((match.group(1), match.group(2), float(match.group(3))))
    arguments.groups = groups
    try:
        logs = {corner: paths[0] for corner, paths in session.pairs(arguments.log).items()}
        for corner in arguments.corner:
            if corner in logs:
                report = open(logs[corner]).read().splitlines()
            else:
                report, notes = timing_session(arguments, corner)
                lines += notes
            figures, paths, drivers, problems = parse(corner, report, arguments.copies, groups)
            failures += [f"{corner}: {problem}" for problem in problems]
            if "unannotated" in figures:
                listing, kinds = list_drivers(arguments, corner, drivers)
                lines.append(f"{corner:<8}{'unannotated':<12}{figures['unannotated']:>10.0f} drivers of "
                             f"{figures.get('instances', 0):.0f} instances, listed in {listing}")
                lines += kinds
            for name in FIGURES:
                if name in figures:
                    lines.append(f"{corner:<8}{name:<12}{figures[name]:>10.1f} ps")
                    if figures[name] < 0:
                        failures.append(f"{corner}: {name} {figures[name]:.1f} ps")
            for name, pattern, least in groups:
                if f"from_{name}" in figures:
                    bar = f", at least {least:.1f} ps" if corner == "slow" else ""
                    lines.append(f"{corner:<8}from {name:<12}{figures[f'from_{name}']:>8.1f} ps to "
                                 f"{figures[f'from_{name}_end']}{bar}")
            worst = [path for path in paths if path[0] == "setup"][:3] + [path for path in paths if path[0] == "hold"][:3]
            for kind, slack, start, end in worst:
                lines.append(f"{corner:<8}{kind:<6}{float(slack):>9.1f} ps  {start} to {end}")
    except (session.CheckError, OSError) as error:
        failures.append(str(error))
    lines.append(f"run time {time.time() - started:.0f} s")
    return session.finish(NAME, lines, failures)


def parasitics(arguments, corner, level, database, block_lefs, block_libs):
    session.require(database)
    spef = os.path.abspath(os.path.join(arguments.work, f"{level}.{corner}.spef"))
    extra = {
        "LAYOUT_DB": database,
        "SPEF_OUT": spef,
        "BLOCK_LEFS": " ".join(block_lefs),
        "BLOCK_LIBS": " ".join(block_libs),
        "CHECK_THREADS": str(arguments.threads),
    }
    log = os.path.join(arguments.work, f"{level}.{corner}.parasitics.log")
    output = session.execute(arguments.tool, "parasitics.tcl", session.environment(corner, extra), log, arguments.timeout)
    if "done" not in output:
        raise session.CheckError(f"parasitics of {level} stopped early, log {log}")
    how = [line for line in output if line.startswith("parasitics ")]
    return spef, f"{corner:<8}{level}: {how[0] if how else 'parasitics'}, written to {spef}"


def levels_match(arguments):
    modules = {}
    try:
        for path in arguments.netlist:
            modules.update(netlist.read(path))
    except netlist.NetlistError as error:
        raise session.CheckError(str(error))
    if arguments.top not in modules or arguments.hard_block not in modules:
        raise session.CheckError(f"the netlists lack {arguments.top} or {arguments.hard_block}")
    block = modules[arguments.hard_block]
    widths = {port: (msb or 0, lsb or 0) for port, (direction, msb, lsb) in block.ports.items()}
    problems = scan_shift.check_connections(modules[arguments.top], {arguments.hard_block: {"_widths": widths}})
    if problems:
        raise session.CheckError("the levels' netlists differ at the block's edge: " + "; ".join(problems[:3]))
    instances = [name for cell, name, pins in modules[arguments.top].instances if cell == arguments.hard_block]
    if len(instances) != arguments.copies:
        raise session.CheckError(f"{len(instances)} instances of {arguments.hard_block}, {arguments.copies} expected")
    return instances


def timing_session(arguments, corner):
    notes = []
    top_spef = session.pairs(arguments.top_spef).get(corner, [None])[0]
    block_spef = session.pairs(arguments.block_spef).get(corner, [None])[0]
    if top_spef is None:
        if not arguments.top_db:
            raise session.CheckError(f"no parasitics of {arguments.top} at the {corner} corner")
        libraries = session.pairs(arguments.block_lib).get(corner, [])
        top_spef, note = parasitics(arguments, corner, arguments.top, arguments.top_db, arguments.block_lef, libraries)
        notes.append(note)
    if block_spef is None:
        if not arguments.block_db:
            raise session.CheckError(f"no parasitics of {arguments.hard_block} at the {corner} corner")
        block_spef, note = parasitics(arguments, corner, arguments.hard_block, arguments.block_db, [], [])
        notes.append(note)
    session.require(arguments.sdc, top_spef, block_spef, *arguments.netlist)
    if len(arguments.netlist) < 2:
        raise session.CheckError("the top's netlist and the block's are both needed")
    instances = levels_match(arguments)
    extra = {
        "TOP": arguments.top,
        "NETLISTS": " ".join(arguments.netlist),
        "INSTANCES": " ".join(instances),
        "TOP_SPEF": top_spef,
        "BLOCK_SPEF": block_spef,
        "SDC": arguments.sdc,
        "PATHS": os.path.abspath(os.path.join(arguments.work, f"flat.{corner}")),
        "FROM_GROUPS": " ".join(f"{name} {pattern}" for name, pattern, least in arguments.groups),
        "CHECK_THREADS": str(arguments.threads),
    }
    log = os.path.join(arguments.work, f"flat.{corner}.log")
    output = session.execute(arguments.tool, "flat_timing.tcl", session.environment(corner, extra), log, arguments.timeout)
    return output, notes


if __name__ == "__main__":
    sys.exit(main())
