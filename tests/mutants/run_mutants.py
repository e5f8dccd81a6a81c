#!/usr/bin/env python3
"""Hand mutants of the lane RTL, each built alone and run through some of the lane bench's runs."""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

BUILD_SECONDS = 900
RUN_SECONDS = 120
COMPILE_FLAGS = ["OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0", "VM_PARALLEL_BUILDS=0"]
START_STATE = ["+verilator+rand+reset+2", "+verilator+seed+1"]


class SetupError(Exception):
    pass


def read_mutants(path, revisions):
    mutants = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        if line[0] in "-+" and (len(line) == 1 or line[1] == " "):
            if current is None:
                raise SetupError(f"{where}: text before any mutant")
            key = "original" if line[0] == "-" else "replacement"
            if key in current:
                raise SetupError(f"{where}: a second {key} for {current['id']}")
            current[key] = line[2:]
            continue
        words = line.split()
        if len(words) < 3:
            raise SetupError(f"{where}: expected an id, revisions and a file: {line}")
        current = {"id": words[0], "revisions": words[1:-1], "file": words[-1], "where": where}
        for revision in current["revisions"]:
            if revision not in revisions:
                raise SetupError(f"{where}: unknown revision {revision}")
        if any(mutant["id"] == current["id"] for mutant in mutants):
            raise SetupError(f"{where}: {current['id']} listed twice")
        mutants.append(current)
    for mutant in mutants:
        if not mutant.get("original"):
            raise SetupError(f"{mutant['where']}: {mutant['id']} has no original text")
        if "replacement" not in mutant:
            raise SetupError(f"{mutant['where']}: {mutant['id']} has no replacement")
        if mutant["original"] == mutant["replacement"]:
            raise SetupError(f"{mutant['where']}: {mutant['id']} changes nothing")
    if not mutants:
        raise SetupError(f"{path}: no mutants")
    return mutants


def read_argued(path, mutants):
    argued = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        if line[0] == " ":
            if current is None:
                raise SetupError(f"{where}: reason before any mutant")
            argued[current]["reason"].append(line.strip())
            continue
        words = line.split()
        current = words[0]
        listed = next((mutant for mutant in mutants if mutant["id"] == current), None)
        if listed is None:
            raise SetupError(f"{where}: {current} is not in the mutant list")
        if current in argued:
            raise SetupError(f"{where}: {current} argued twice")
        for revision in words[1:]:
            if revision not in listed["revisions"]:
                raise SetupError(f"{where}: {current} is not listed for {revision}")
        argued[current] = {"revisions": words[1:] or listed["revisions"], "reason": [], "where": where}
    for name, entry in argued.items():
        if not entry["reason"]:
            raise SetupError(f"{entry['where']}: {name} has no reason")
    return argued


def added_lines(patch):
    added = {}
    name = None
    for line in Path(patch).read_text().splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0]
            if name.startswith("b/"):
                name = name[2:]
            added.setdefault(name, [])
        elif line.startswith("+") and name is not None:
            added[name].append(line[1:])
    return added


class Revision:
    def __init__(self, name, design, sources, patch, run_names):
        self.name = name
        self.sources = Path(sources)
        self.patch = patch
        settings = json.loads(Path(design).read_text())
        self.rtl = [Path(file) for file in settings["files"]]
        bench = settings["bench"]
        self.top = bench["top"]
        self.bench = [Path(file) for file in bench["files"]]
        self.timescale = bench.get("timescale") or "1ns/1ps"
        self.period = settings["clocks"][0]["period_ns"]
        self.every_run = {}
        for entry in bench["plusargs"]:
            words = entry.split()
            tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
            run_name = tests[0] if tests else "_".join(word.strip("+") for word in words)
            if run_name in self.every_run:
                raise SetupError(f"{design}: two bench runs named {run_name}")
            self.every_run[run_name] = words
        self.runs = {}
        for run_name in run_names:
            if run_name not in self.every_run:
                raise SetupError(f"{design}: no bench run named {run_name}")
            self.runs[run_name] = self.every_run[run_name]
        for file in self.rtl + self.bench:
            if not file.is_file():
                raise SetupError(f"{design}: {file} is missing")


def check_fit(revision, mutant, added):
    path = revision.sources / mutant["file"]
    if not path.is_file():
        return f"{path} is missing"
    if path not in revision.rtl:
        return f"{mutant['file']} is not an RTL file of the lane"
    count = path.read_text().count(mutant["original"])
    if count != 1:
        return f"original text found {count} times in {path}"
    if not any(mutant["original"] in line for line in added.get(mutant["file"], [])):
        return f"original text is on no line that {revision.patch} adds to {mutant['file']}"
    return None


def quiet_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        environment.pop(name, None)
    return environment


def build(revision, rtl, objects, cells, runtime=None):
    objects.mkdir(parents=True)
    log = objects.parent / "build.log"
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", revision.timescale,
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                "-j", "1", "--top-module", revision.top, "--prefix", "Vbench", "-o", "bench",
                "--Mdir", str(objects), "-y", str(cells), "+libext+.v"]
    verilate += [str(file) for file in rtl + revision.bench]
    with open(log, "w") as output:
        try:
            status = subprocess.run(verilate, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS).returncode
            if status == 0:
                # Verilator's runtime objects depend only on the flags, so a mutant takes the
                # unmutated build's; they are copied after the makefile is written to stay newer than it
                if runtime is not None:
                    for shared in runtime.glob("verilated*.[od]"):
                        shutil.copy(shared, objects / shared.name)
                status = subprocess.run(["make", "-C", str(objects), "-f", "Vbench.mk", "-j", "1"] + COMPILE_FLAGS,
                                        stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS,
                                        env=quiet_environment()).returncode
        except subprocess.TimeoutExpired:
            return f"build timed out, see {log}"
        except OSError as error:
            return f"build could not start: {error}"
    if status != 0 or not (objects / "bench").is_file():
        return f"build failed, see {log}"
    return None


def run(revision, objects, plusargs, log):
    command = [str(objects / "bench")] + plusargs + START_STATE + [f"+period_ns={revision.period}"]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return "timed out"
        except OSError as error:
            return f"could not start: {error}"
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines()]
    printed = [line for line in lines if line and not line.startswith("- ")]
    if any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in printed):
        counted = [line.split(", ")[-1] for line in printed if line.startswith("checked ") and line.endswith(" errors")]
        return counted[-1] if counted else "failed"
    if status != 0:
        return f"exit {status}"
    if not printed or printed[-1] != "BENCH PASS":
        return "no BENCH PASS"
    return "pass"


def run_all(revision, objects, folder, runs):
    return {name: run(revision, objects, plusargs, folder / f"{name}.log") for name, plusargs in runs.items()}


def unmutated(revision, folder, cells):
    error = build(revision, revision.rtl, folder / "objects", cells)
    if error:
        return error, {}
    return None, run_all(revision, folder / "objects", folder, revision.every_run)


def mutated(revision, mutant, folder, cells, runs):
    rtl = []
    for file in revision.rtl:
        try:
            copy = folder / file.relative_to(revision.sources)
        except ValueError:
            rtl.append(file)
            continue
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(file, copy)
        rtl.append(copy)
    target = folder / mutant["file"]
    text = target.read_text()
    if text.count(mutant["original"]) != 1:
        return f"original text not found once in {target}", {}
    target.write_text(text.replace(mutant["original"], mutant["replacement"]))
    error = build(revision, rtl, folder / "objects", cells, runtime=folder.parent / "unmutated" / "objects")
    if error:
        return error, {}
    results = run_all(revision, folder / "objects", folder, runs)
    shutil.rmtree(folder / "objects")
    return None, results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", required=True)
    parser.add_argument("--argued", required=True)
    parser.add_argument("--revision", nargs=4, action="append", required=True,
                        metavar=("NAME", "DESIGN_JSON", "SOURCES", "RTL_PATCH"))
    parser.add_argument("--runs", default="hold,hold_timing")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--name", default="mutants")
    arguments = parser.parse_args()
    name = arguments.name
    started = time.time()

    # lists, designs and the fit of every edit
    try:
        revisions = [Revision(*entry, arguments.runs.split(",")) for entry in arguments.revision]
        mutants = read_mutants(arguments.list, [revision.name for revision in revisions])
        argued = read_argued(arguments.argued, mutants)
    except (SetupError, OSError, KeyError, ValueError) as error:
        print(f"{name}: {error}")
        return 1
    misfits = []
    for revision in revisions:
        added = added_lines(revision.patch)
        for mutant in mutants:
            if revision.name in mutant["revisions"]:
                problem = check_fit(revision, mutant, added)
                if problem:
                    misfits.append(f"{revision.name} {mutant['id']}: {problem}")
    if misfits:
        print("\n".join(misfits))
        print(f"{name}: the mutant list does not fit the RTL ({len(misfits)} edits)")
        return 1

    work = Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    cells = Path(arguments.cells)
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs)

    # every run of the unmutated bench first
    failed = []
    jobs = [(revision, pool.submit(unmutated, revision, work / revision.name / "unmutated", cells))
            for revision in revisions]
    for revision, job in jobs:
        error, results = job.result()
        failures = [f"{run_name} ({verdict})" for run_name, verdict in results.items() if verdict != "pass"]
        if error:
            verdict = f"ERROR {error}"
        elif failures:
            verdict = "FAILED in " + ", ".join(failures)
        else:
            verdict = f"passed {', '.join(results)}"
        print(f"{revision.name:6} {'unmutated':24} {verdict}", flush=True)
        if error or failures:
            failed.append(revision.name)
    if failed:
        print(f"{name}: unmutated runs fail in {' '.join(failed)}, logs in {work}")
        pool.shutdown()
        return 1

    # one build a mutant, side by side; an argued mutant goes through every run, and first since it has most
    jobs = []
    for revision in revisions:
        for mutant in mutants:
            if revision.name in mutant["revisions"]:
                is_argued = mutant["id"] in argued and revision.name in argued[mutant["id"]]["revisions"]
                jobs.append((not is_argued, len(jobs), revision, mutant, is_argued))
    futures = {}
    for _, order, revision, mutant, is_argued in sorted(jobs, key=lambda job: job[:2]):
        folder = work / revision.name / mutant["id"]
        runs = revision.every_run if is_argued else revision.runs
        futures[order] = pool.submit(mutated, revision, mutant, folder, cells, runs)
    counts = {revision.name: {"caught": 0, "argued": 0} for revision in revisions}
    problems = []
    for _, order, revision, mutant, is_argued in jobs:
        error, results = futures[order].result()
        catchers = [run_name for run_name, verdict in results.items() if verdict != "pass"]
        good = False
        if error:
            verdict = f"ERROR {error}"
        elif catchers and not is_argued:
            verdict = "caught by " + ", ".join(f"{run_name} ({results[run_name]})" for run_name in catchers)
            counts[revision.name]["caught"] += 1
            good = True
        elif not catchers and is_argued:
            verdict = f"survived all {len(results)} runs, argued unobservable"
            counts[revision.name]["argued"] += 1
            good = True
        elif catchers:
            verdict = "CAUGHT, but argued unobservable: by " + ", ".join(catchers)
        else:
            verdict = "SURVIVED, not argued"
        if not good:
            problems.append(f"{revision.name} {mutant['id']}")
        print(f"{revision.name:6} {mutant['id']:24} {verdict}", flush=True)
    pool.shutdown()

    summary = "; ".join(f"{revision} {count['caught']} caught, {count['argued']} argued"
                        for revision, count in counts.items())
    print(f"{name}: {summary}")
    print(f"{name}: {len(jobs)} mutants in {time.time() - started:.0f} s, logs in {work}")
    if problems:
        print(f"{name}: failed: {', '.join(problems)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
