#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shlex
import shutil
import subprocess
import sys
import time


class ListError(Exception):
    pass


def parse(text, changed):
    mutants = []
    current = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        value = value.strip()
        if key == "mutant":
            current = {"name": value, "runs": [], "at": number}
            mutants.append(current)
        elif current is None:
            raise ListError(f"line {number}: {key} before any mutant")
        elif key in ("file", "line", "into"):
            current[key] = value
        elif key == "runs":
            current["runs"].append(value)
        else:
            raise ListError(f"line {number}: unknown key {key}")
    for mutant in mutants:
        for key in ("file", "line", "into"):
            if key not in mutant:
                raise ListError(f"mutant {mutant['name']}: no {key}")
        if not mutant["runs"]:
            raise ListError(f"mutant {mutant['name']}: no runs")
        if mutant["file"] not in changed:
            raise ListError(f"mutant {mutant['name']}: {mutant['file']} is not one of the revision's changed files")
    if not mutants:
        raise ListError("no mutants")
    return mutants


# a statement may be wrapped over a few lines, and the list gives it on one
def mutate(mutant, rtl):
    with open(os.path.join(rtl, mutant["file"])) as handle:
        lines = handle.read().split("\n")
    hits = []
    for index in range(len(lines)):
        for span in range(1, 5):
            joined = " ".join(line.strip() for line in lines[index:index + span])
            if joined == mutant["line"]:
                hits.append((index, span))
                break
            if not mutant["line"].startswith(joined):
                break
    if len(hits) != 1:
        raise ListError(f"mutant {mutant['name']}: its line occurs {len(hits)} times in {mutant['file']}")
    if " ".join(mutant["into"].split()) == " ".join(mutant["line"].split()):
        raise ListError(f"mutant {mutant['name']}: the replacement changes nothing")
    index, span = hits[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index:index + span] = [indent + mutant["into"]]
    return "\n".join(lines)


def changed_files(rtl):
    """The revision's own copies of the RTL files that it changes, which its filelist names in their folder."""
    return sorted(name for name in os.listdir(rtl) if name.endswith(".sv"))


def design_copy(folder, rtl, mutant=None, text=None):
    os.makedirs(folder, exist_ok=True)
    changed = changed_files(rtl)
    for name in changed:
        if mutant is not None and name == mutant["file"]:
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
        else:
            shutil.copy(os.path.join(rtl, name), os.path.join(folder, name))
    filelist = os.path.join(folder, "eme_top.f")
    with open(os.path.join(rtl, "eme_top.f")) as source, open(filelist, "w") as target:
        for line in source:
            name = os.path.basename(line.strip())
            target.write(os.path.join(folder, name) + "\n" if name in changed else line)
    return filelist


def bench_run(arguments, filelist, plusargs, log):
    command = (shlex.split(arguments.simulator) + ["-f", filelist] + arguments.sources + ["-f", arguments.bench]
               + ["--top", "eme_tb", "--seed", "1"] + plusargs.split() + [f"+period_ns={arguments.period}"])
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return False, f"ran past {arguments.timeout} s"
    verdicts = [line for line in open(log).read().splitlines() if line.startswith("BENCH ")]
    verdict = verdicts[-1] if verdicts else "no verdict"
    return result.returncode == 0 and verdict == "BENCH PASS", verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a testbench")
    parser.add_argument("--name", required=True, help="the verdict's name, such as MUTANTS REVD")
    parser.add_argument("--rtl", required=True, help="folder of the revision's changed files and its eme_top.f")
    parser.add_argument("--bench", required=True, help="the revision's testbench filelist")
    parser.add_argument("--mutants", required=True, help="mutant list")
    parser.add_argument("--period", default="1.2987", help="core clock period in ns")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds after which a run counts as hung")
    parser.add_argument("sources", nargs=argparse.REMAINDER, help="the rest of the simulator's sources")
    arguments = parser.parse_args()
    arguments.sources = [source for source in arguments.sources if source != "--"]

    started = time.time()
    try:
        mutants = parse(open(arguments.mutants).read(), changed_files(arguments.rtl))
        texts = {mutant["name"]: mutate(mutant, arguments.rtl) for mutant in mutants}
    except (ListError, OSError) as error:
        print(f"FAIL {error}")
        print(f"{arguments.name} FAIL")
        return 1

    # the design as built, on every run that a mutant names
    os.makedirs(arguments.work, exist_ok=True)
    reference = design_copy(os.path.join(arguments.work, "unmutated"), arguments.rtl)
    runs = sorted({run for mutant in mutants for run in mutant["runs"]})
    jobs = [("unmutated", reference, run) for run in runs]
    for mutant in mutants:
        folder = os.path.join(arguments.work, mutant["name"])
        filelist = design_copy(folder, arguments.rtl, mutant, texts[mutant["name"]])
        jobs += [(mutant["name"], filelist, run) for run in mutant["runs"]]

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for name, filelist, run in jobs:
            log = os.path.join(arguments.work, name, run.replace("+", "").replace(" ", "_") + ".log")
            futures[pool.submit(bench_run, arguments, filelist, run, log)] = (name, run)
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    failures = []
    for run in runs:
        passed, verdict = results[("unmutated", run)]
        print(f"unmutated {run}: {verdict}")
        if not passed:
            failures.append(f"the unmutated design fails {run}")
    for mutant in mutants:
        caught = [(run, results[(mutant["name"], run)][1]) for run in mutant["runs"]
                  if not results[(mutant["name"], run)][0]]
        if caught:
            print(f"mutant {mutant['name']}: caught by {caught[0][0]} ({caught[0][1]})")
        else:
            print(f"mutant {mutant['name']}: survived {', '.join(mutant['runs'])}")
            failures.append(f"mutant {mutant['name']} survived")
    print(f"{len(mutants)} mutants, {len(jobs)} runs in {time.time() - started:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{arguments.name} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
