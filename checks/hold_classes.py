#!/usr/bin/env python3
import argparse
import csv
import os
import re
import statistics
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import session  # noqa: E402

NAME = "HOLD CLASSES"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLASSES = (
    ("scan_hop", "scan hops"),
    ("input_to_register", "input ports to registers"),
    ("register_to_lane", "top registers to lane pins"),
    ("lane_to_register", "lane pins to top registers"),
    ("lane_to_lane", "lane to lane"),
    ("macro_pins", "macro pins"),
    ("register_to_register", "registers to registers"),
    ("other", "other"),
)
CELL_FIELDS = ("name", "master", "delay", "class", "start_kind", "end_kind", "slack", "launch", "capture", "crpr",
               "margin", "data", "on_path", "path_delay", "group", "start_leaf", "start_gate", "end_leaf", "end_gate",
               "startpoint", "endpoint", "other_slack", "other_delay")
HOP_FIELDS = ("name", "slack", "launch", "capture", "crpr", "on_path", "path_delay", "start_leaf", "start_gate",
              "end_leaf", "end_gate")
NUMBER = re.compile(r"^-?(\d+(\.\d*)?|nan)$")


def number(text):
    return float(text) if text != "nan" else float("nan")


def parse(lines):
    figures, cells, hops, reports, problems = {}, [], [], {}, []
    finished = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "figure" and len(words) == 3 and NUMBER.match(words[2]):
            figures[words[1]] = number(words[2])
        elif words[0] == "hold" and len(words) == 4 and words[3] == "untimed":
            cells.append({"name": words[1], "master": words[2], "class": "untimed"})
        elif words[0] == "hold" and len(words) == len(CELL_FIELDS) + 1:
            cell = dict(zip(CELL_FIELDS, words[1:]))
            for field in ("delay", "slack", "launch", "capture", "crpr", "margin", "data", "path_delay", "other_slack",
                          "other_delay"):
                if not NUMBER.match(cell[field]):
                    problems.append(f"unparsed line '{line[:80]}'")
                    break
                cell[field] = number(cell[field])
            else:
                cell["on_path"] = int(cell["on_path"])
                cells.append(cell)
        elif words[0] == "hop" and len(words) == 3 and words[2] == "untimed":
            hops.append({"name": words[1], "untimed": True})
        elif words[0] == "hop" and len(words) == len(HOP_FIELDS) + 1:
            hop = dict(zip(HOP_FIELDS, words[1:]))
            for field in ("slack", "launch", "capture", "crpr", "path_delay"):
                hop[field] = number(hop[field])
            hop["on_path"] = int(hop["on_path"])
            hops.append(hop)
        elif words[0] == "report" and len(words) == 3:
            reports[words[1]] = words[2]
        elif words[0] in ("figure", "hold", "hop", "report"):
            problems.append(f"unparsed line '{line[:80]}'")
        elif line.strip() == "done":
            finished = True
    for name in ("worst_hold", "hold_cells", "port_delay_cells"):
        if name not in figures:
            problems.append(f"no {name} in the report")
    if "hold_cells" in figures and figures["hold_cells"] != len(cells):
        problems.append(f"{len(cells)} hold cells reported of {figures['hold_cells']:.0f} found")
    if not finished:
        problems.append("the report stops before its end")
    return figures, cells, hops, reports, problems


def view_insertion(path):
    # earliest and latest insertion delay at the view's clock pin, in ps, at the smallest slew
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    clock = re.search(r'pin\("?clk_core"?\)\s*\{(.*?)\n    \}', text, re.S)
    if not unit or not clock:
        raise session.CheckError(f"{path}: no time unit or no clk_core pin")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    found = []
    for kind in ("min", "max"):
        match = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path;.*?cell_rise\(\w+\)\s*\{{\s*values\(\"([-\d.]+)",
                          clock.group(1), re.S)
        if not match:
            raise session.CheckError(f"{path}: clk_core has no {kind}_clock_tree_path")
        found.append(float(match.group(1)) * scale)
    return tuple(found)


def hold_margin(level):
    setup = os.path.join(ROOT, "flow", level, "setup.tcl")
    match = re.search(r"^set hold_margin ([\d.]+)", open(setup).read(), re.M)
    if not match:
        raise session.CheckError(f"{setup} sets no hold_margin")
    return float(match.group(1))


def median(values):
    return statistics.median(values) if values else float("nan")


def summarize(cells, insertion, margin):
    early, late = insertion
    rows = []
    for key, label in CLASSES + (("untimed", "untimed"),):
        members = [cell for cell in cells if cell["class"] == key]
        if not members:
            continue
        timed = [cell for cell in members if "slack" in cell]
        differences, bare, other_bare, spare = [], [], [], 0
        for cell in timed:
            launch = cell["launch"] + (early if cell["start_kind"] == "lane" else 0.0)
            capture = cell["capture"] + (late if cell["end_kind"] == "lane" else 0.0)
            differences.append(capture - launch)
            bare.append(cell["slack"] - cell["path_delay"])
            other_bare.append(cell["other_slack"] - cell["other_delay"])
            # the cell's own delay at the other corner, in the proportion of the hold cells' delays on the two paths
            scale = cell["other_delay"] / cell["path_delay"] if cell["path_delay"] > 0 else 1.0
            if cell["slack"] - cell["delay"] >= margin and cell["other_slack"] - cell["delay"] * scale >= margin:
                spare += 1
        rows.append({
            "class": label,
            "cells": len(members),
            "paths": len({(cell["startpoint"], cell["endpoint"]) for cell in timed}),
            "delay": sum(cell["delay"] for cell in timed if cell["delay"] == cell["delay"]) / 1000.0,
            "typical": median(differences),
            "worst": max(differences) if differences else float("nan"),
            "crpr": median([cell["crpr"] for cell in timed]),
            "slack": median([cell["slack"] for cell in timed]),
            "bare": median(bare),
            "bare_worst": min(bare) if bare else float("nan"),
            "other_worst": min(other_bare) if other_bare else float("nan"),
            "other_binds": sum(1 for ours, theirs in zip(bare, other_bare) if theirs < ours),
            "spare": spare,
        })
    return rows


def hop_rows(hops):
    rows = []
    timed = [hop for hop in hops if "untimed" not in hop]
    for label, test in (("one leaf buffer", lambda hop: hop["start_leaf"] == hop["end_leaf"]),
                        ("one clock gate, two leaves",
                         lambda hop: hop["start_leaf"] != hop["end_leaf"] and hop["start_gate"] == hop["end_gate"]),
                        ("two clock gates", lambda hop: hop["start_gate"] != hop["end_gate"])):
        members = [hop for hop in timed if test(hop)]
        if not members:
            continue
        held = [hop for hop in members if hop["on_path"]]
        rows.append({
            "kind": label,
            "hops": len(members),
            "held": len(held),
            "cells": sum(hop["on_path"] for hop in members),
            "difference": median([hop["capture"] - hop["launch"] - hop["crpr"] for hop in members]),
            "bare": median([hop["slack"] - hop["path_delay"] for hop in members]),
        })
    return rows


def group_rows(cells):
    groups = {}
    for cell in cells:
        if "slack" not in cell:
            continue
        group = re.sub(r"\\?\[\d+\\?\]", "", cell["group"])
        entry = groups.setdefault((cell["class"], group), [0, 0.0])
        entry[0] += 1
        entry[1] += cell["delay"] if cell["delay"] == cell["delay"] else 0.0
    return sorted(groups.items(), key=lambda item: -item[1][0])


def table(level, corner, figures, rows, hops, groups):
    lines = [f"{level}: {figures['hold_cells']:.0f} hold cells, worst hold slack {figures['worst_hold']:.1f} ps, "
             f"{figures['port_delay_cells']:.0f} port buffers sized to delay cells (not counted)",
             f"times in ps at the {corner} corner; C-L is the capture less the launch clock arrival, bare the hold slack "
             "less the hold cells' own delay on the path, spare the cells that the path could lose at both corners", ""]
    other = "slow" if corner == "fast" else "fast"
    lines.append(f"{'class':<28}{'cells':>7}{'paths':>7}{'delay ns':>10}{'C-L typ':>9}{'C-L worst':>10}"
                 f"{'CRPR':>7}{'slack typ':>10}{'bare typ':>9}{'bare min':>9}{other + ' min':>10}{other + ' binds':>12}"
                 f"{'spare':>7}")
    for row in rows:
        lines.append(f"{row['class']:<28}{row['cells']:>7}{row['paths']:>7}{row['delay']:>10.1f}{row['typical']:>9.1f}"
                     f"{row['worst']:>10.1f}{row['crpr']:>7.1f}{row['slack']:>10.1f}{row['bare']:>9.1f}"
                     f"{row['bare_worst']:>9.1f}{row['other_worst']:>10.1f}{row['other_binds']:>12}{row['spare']:>7}")
    if hops:
        lines += ["", f"{'scan hops':<28}{'hops':>7}{'held':>7}{'cells':>7}{'C-L-CRPR':>10}{'bare typ':>9}"]
        for row in hops:
            lines.append(f"{row['kind']:<28}{row['hops']:>7}{row['held']:>7}{row['cells']:>7}{row['difference']:>10.1f}"
                         f"{row['bare']:>9.1f}")
    lines += ["", f"{'class':<22}{'start>end':<36}{'cells':>7}{'delay ns':>10}"]
    for (key, group), (count, delay) in groups[:20]:
        lines.append(f"{key:<22}{group:<36}{count:>7}{delay / 1000.0:>10.1f}")
    return lines


def write_csv(path, fields, records):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for record in records:
            writer.writerow(record)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="command line of the router, which runs the Tcl scripts")
    parser.add_argument("--level", required=True, help="eme_lane or eme_top")
    parser.add_argument("--layout", required=True, help="folder of the routed database final.odb and final.spef")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--block-lib", action="append", default=[], help="CORNER=FILE: timing view of a hardened block")
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--log", help="judge a report already written")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    started = time.time()
    lines, failures = [], []
    try:
        views = session.pairs(arguments.block_lib)
        if arguments.log:
            session.require(arguments.log)
            report = open(arguments.log).read().splitlines()
        else:
            database = os.path.join(arguments.layout, "final.odb")
            parasitics = os.path.join(arguments.layout, "final.spef")
            session.require(database, parasitics, *arguments.block_lef, *[path for paths in views.values() for path in paths])
            if arguments.block_lef and not all(corner in views for corner in ("slow", "fast")):
                raise session.CheckError("a hardened block needs its slow and fast timing views")
            extra = {
                "BLOCK": arguments.level,
                "BUILD": arguments.layout,
                "OUT": os.path.abspath(os.path.join(arguments.work, arguments.level)),
                "BLOCK_LEFS": " ".join(arguments.block_lef),
                "SLOW_BLOCK_LIBS": " ".join(views.get("slow", [])),
                "FAST_BLOCK_LIBS": " ".join(views.get("fast", [])),
                "TYPICAL_BLOCK_LIBS": "",
                "CHECK_THREADS": str(arguments.threads),
            }
            log = os.path.join(arguments.work, f"{arguments.level}.log")
            env = session.environment(arguments.corner, extra)
            report = session.execute(arguments.tool, "hold_classes.tcl", env, log, arguments.timeout)

        figures, cells, hops, reports, problems = parse(report)
        failures += problems
        if not failures:
            lane_cells = [cell for cell in cells if "lane" in (cell.get("start_kind"), cell.get("end_kind"))]
            insertion = (0.0, 0.0)
            if lane_cells:
                if arguments.corner not in views:
                    raise session.CheckError(f"paths meet a hardened block, but no {arguments.corner} view of it is given")
                insertion = view_insertion(views[arguments.corner][0])
                lines.append(f"view insertion at the {arguments.corner} corner: {insertion[0]:.1f} to {insertion[1]:.1f} ps, "
                             "added to lane pin arrivals")
            rows = summarize(cells, insertion, hold_margin(arguments.level))
            lines += table(arguments.level, arguments.corner, figures, rows, hop_rows(hops), group_rows(cells))
            lines += [f"path of {key}: {path}" for key, path in sorted(reports.items())]
            os.makedirs(arguments.work, exist_ok=True)
            write_csv(os.path.join(arguments.work, f"{arguments.level}.cells.csv"), CELL_FIELDS, cells)
            write_csv(os.path.join(arguments.work, f"{arguments.level}.hops.csv"), HOP_FIELDS,
                      [hop for hop in hops if "untimed" not in hop])
            with open(os.path.join(arguments.work, f"{arguments.level}.classes.txt"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
    except (session.CheckError, OSError) as error:
        failures.append(str(error))
    lines.append(f"run time {time.time() - started:.0f} s")
    return session.finish(NAME, lines, failures)


if __name__ == "__main__":
    sys.exit(main())
