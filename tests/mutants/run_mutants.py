#!/usr/bin/env python3
"""Hand mutants of the lane RTL's new lines, each built alone and run through some of the lane bench's runs."""

import argparse
import concurrent.futures
import difflib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BUILD_SECONDS = 900
RUN_SECONDS = 120
COMPILE_FLAGS = ["OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
START_STATE = ["+verilator+rand+reset+2", "+verilator+seed+1"]

# new lines that need no mutant: blank, comment, block keywords and one-bit declarations, which
# have nothing to change but their own presence
NOTHING_TO_MUTATE = re.compile(r"(begin|end|else|generate|endgenerate|\);?"
                               r"|((input|output|inout)\s+)?(wire|reg)\s+[A-Za-z_]\w*\s*[,;]?)?")


class SetupError(Exception):
    pass


# lists

def read_mutants(path, revisions, every_run):
    mutants = []
    current = None
    runs = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        if line[0] in "-+" and (len(line) == 1 or line[1] == " "):
            if current is None:
                raise SetupError(f"{where}: text before any mutant")
            key = "original" if line[0] == "-" else "replacement"
            if key == "original" and current["replacement"]:
                raise SetupError(f"{where}: original text after the replacement of {current['id']}")
            current[key].append(line[2:])
            continue
        words = line.split()
        if words[0] == "runs:":
            runs = words[1:]
            unknown = [run_name for run_name in runs if run_name not in every_run]
            if not runs or unknown:
                raise SetupError(f"{where}: unknown bench runs {' '.join(unknown) or '(none given)'}")
            continue
        if len(words) < 3:
            raise SetupError(f"{where}: expected an id, revisions and a file: {line}")
        if runs is None:
            raise SetupError(f"{where}: no runs: line ahead of {words[0]}")
        current = {"id": words[0], "revisions": words[1:-1], "file": words[-1], "where": where,
                   "runs": runs, "original": [], "replacement": []}
        for revision in current["revisions"]:
            if revision not in revisions:
                raise SetupError(f"{where}: unknown revision {revision}")
        if any(mutant["id"] == current["id"] for mutant in mutants):
            raise SetupError(f"{where}: {current['id']} listed twice")
        mutants.append(current)
    for mutant in mutants:
        if not mutant["original"] or not "".join(mutant["original"]).strip():
            raise SetupError(f"{mutant['where']}: {mutant['id']} has no original text")
        if not mutant["replacement"]:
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


# revisions and the release they are compared with

class Revision:
    def __init__(self, name, design, sources, release_patches):
        self.name = name
        self.sources = Path(sources)
        self.release_patches = [] if release_patches == "-" else release_patches.split(",")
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
        for file in self.rtl + self.bench:
            if not file.is_file():
                raise SetupError(f"{design}: {file} is missing")

    def relative(self, file):
        try:
            return file.relative_to(self.sources).as_posix()
        except ValueError:
            return None


def release_tree(release, revision, folder):
    """The release's sources with the revision's patches of that release applied, as it built them."""
    top = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True)
    if top.returncode != 0:
        raise SetupError("not in a git checkout, so the release's RTL cannot be read")
    found = subprocess.run(["git", "-C", top.stdout.strip(), "cat-file", "-e", f"{release}^{{commit}}"],
                           capture_output=True)
    if found.returncode != 0:
        raise SetupError(f"commit {release} is not in this checkout's history, so the new lines cannot be "
                         f"found; a clone with the full history is needed")
    tree = folder / f"release-{revision.name}"
    shutil.rmtree(tree, ignore_errors=True)
    tree.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", top.stdout.strip(), "archive", release], capture_output=True)
    if archive.returncode != 0:
        raise SetupError(f"git archive {release} failed: {archive.stderr.decode(errors='replace').strip()}")
    unpacked = subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, capture_output=True)
    if unpacked.returncode != 0:
        raise SetupError(f"the archive of {release} did not unpack: {unpacked.stderr.decode(errors='replace').strip()}")
    for patch in revision.release_patches:
        if not (tree / patch).is_file():
            raise SetupError(f"{release} has no {patch}")
        with open(tree / patch) as text:
            applied = subprocess.run(["patch", "-p1", "-s", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(tree)],
                                     stdin=text, capture_output=True, text=True)
        if applied.returncode != 0:
            raise SetupError(f"{patch} of {release} does not apply to {release}: {applied.stdout.strip()}")
    return tree


def new_lines(revision, tree):
    """Line numbers, by file, of the revision's RTL lines that the release does not have."""
    added = {}
    for file in revision.rtl:
        name = revision.relative(file)
        if name is None:
            continue
        lines = file.read_text().splitlines()
        old = tree / name
        old_lines = old.read_text().splitlines() if old.is_file() else []
        # difflib pairs the longest common blocks first, so lines that moved past others count as new
        # (the slices' third and fourth levels, now ahead of the stage 4 register), where git's diff
        # would pair them with their old place
        matcher = difflib.SequenceMatcher(None, old_lines, lines, autojunk=False)
        added[name] = {number + 1 for tag, _, _, first, last in matcher.get_opcodes() if tag != "equal"
                       for number in range(first, last)}
    return added


def changed_lines(text, mutant):
    """Line numbers of the file that the mutant changes, or an error."""
    original = "\n".join(mutant["original"])
    count = text.count(original)
    if count != 1:
        return None, f"original text found {count} times"
    first = text[:text.index(original)].count("\n") + 1
    matcher = difflib.SequenceMatcher(None, mutant["original"], mutant["replacement"], autojunk=False)
    changed = {first + number for tag, start, stop, _, _ in matcher.get_opcodes() if tag != "equal"
               for number in range(start, max(stop, start + 1)) if number < len(mutant["original"])}
    return changed or {first + number for number in range(len(mutant["original"]))}, None


def needs_mutant(line):
    return not NOTHING_TO_MUTATE.fullmatch(line.split("//")[0].strip())


def check_fit(revision, mutants, added):
    """Every mutant changes new lines only, and every new line that holds logic has a mutant."""
    problems = []
    covered = {name: set() for name in added}
    for mutant in mutants:
        if revision.name not in mutant["revisions"]:
            continue
        label = f"{revision.name} {mutant['id']}"
        path = revision.sources / mutant["file"]
        if mutant["file"] not in added:
            problems.append(f"{label}: {mutant['file']} is not an RTL file of the lane")
            continue
        text = path.read_text()
        changed, error = changed_lines(text, mutant)
        if error:
            problems.append(f"{label}: {error} in {path}")
            continue
        old = sorted(changed - added[mutant["file"]])
        if old:
            problems.append(f"{label}: changes {mutant['file']} line {', '.join(map(str, old))}, "
                            f"which the release already has")
        covered[mutant["file"]] |= changed
    for name, numbers in added.items():
        lines = (revision.sources / name).read_text().splitlines()
        for number in sorted(numbers - covered[name]):
            if needs_mutant(lines[number - 1]):
                problems.append(f"{revision.name} {name}:{number}: new line without a mutant: {lines[number - 1].strip()}")
    return problems


# builds and runs

def quiet_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        environment.pop(name, None)
    return environment


def reuse(objects, reference, output):
    """Takes the reference build's object of every generated file that the mutant left as it was."""
    for shared in reference.glob("verilated*.[od]"):
        shutil.copy(shared, objects / shared.name)
    headers = sorted(path.name for path in objects.glob("*.h"))
    if headers != sorted(path.name for path in reference.glob("*.h")) or \
            any((objects / name).read_bytes() != (reference / name).read_bytes() for name in headers):
        output.write("generated headers differ from the unmutated build's, so every file is compiled\n")
        return None
    kept = 0
    sources = sorted(objects.glob("*.cpp"))
    for source in sources:
        twin = reference / source.name
        built = twin.with_suffix(".o")
        if twin.is_file() and built.is_file() and twin.read_bytes() == source.read_bytes():
            shutil.copy(built, objects / built.name)
            if twin.with_suffix(".d").is_file():
                shutil.copy(twin.with_suffix(".d"), objects / twin.with_suffix(".d").name)
            kept += 1
    held = []
    for header in reference.glob("*.gch"):
        (objects / header.name).symlink_to(header)
        held += ["-o", header.name]
        # the compiler falls back to the text of the header when it cannot use the precompiled one
        text = objects / header.name[:-len(".gch")]
        if not text.exists():
            shutil.copy(objects / text.name.rsplit(".", 1)[0], text)
    output.write(f"{kept} of {len(sources)} objects taken from the unmutated build\n")
    output.flush()
    return held


def build(revision, rtl, objects, cells, reference=None, jobs=1):
    objects.mkdir(parents=True)
    log = objects.parent / "build.log"
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", revision.timescale,
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                "-fno-inline", "--output-groups", "0",
                "-j", "1", "--top-module", revision.top, "--prefix", "Vbench", "-o", "bench",
                "--Mdir", str(objects), "-y", str(cells), "+libext+.v"]
    verilate += [str(file) for file in rtl + revision.bench]
    with open(log, "w") as output:
        try:
            status = subprocess.run(verilate, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS).returncode
            if status == 0:
                # Modules are not inlined and files not grouped, so a mutant changes only its own module's
                # files. Its build takes every other object from the unmutated build, which is sound only
                # while every generated header is unchanged; the precompiled headers are read from there
                # too, and -o keeps make from remaking them or recompiling for their age.
                flags = COMPILE_FLAGS + ["-j", str(jobs)]
                if reference is not None:
                    held = reuse(objects, reference, output)
                    flags += ["VM_PARALLEL_BUILDS=0"] if held is None else held
                status = subprocess.run(["make", "-C", str(objects), "-f", "Vbench.mk"] + flags,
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
    """The run's verdict: pass, fail (the bench or the simulator reported an error) or error (no verdict)."""
    command = [str(objects / "bench")] + plusargs + START_STATE + [f"+period_ns={revision.period}"]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return "error", f"timed out after {RUN_SECONDS} s"
        except OSError as error:
            return "error", f"could not start: {error}"
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines()]
    printed = [line for line in lines if line and not line.startswith("- ")]
    if any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in printed):
        counted = [line.split(", ")[-1] for line in printed if line.startswith("checked ") and line.endswith(" errors")]
        return "fail", counted[-1] if counted else "failed"
    if status != 0:
        return "error", f"exit {status} without a bench verdict"
    if not printed or printed[-1] != "BENCH PASS":
        return "error", "no BENCH PASS"
    return "pass", "pass"


def run_all(revision, objects, folder, run_names):
    return {name: run(revision, objects, revision.every_run[name], folder / f"{name}.log") for name in run_names}


def unmutated(revision, folder, cells, jobs):
    error = build(revision, revision.rtl, folder / "objects", cells, jobs=jobs)
    if error:
        return error, {}
    return None, run_all(revision, folder / "objects", folder, revision.every_run)


def mutated(revision, mutant, folder, cells, run_names):
    rtl = []
    for file in revision.rtl:
        name = revision.relative(file)
        if name is None:
            rtl.append(file)
            continue
        copy = folder / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(file, copy)
        rtl.append(copy)
    target = folder / mutant["file"]
    text = target.read_text()
    original = "\n".join(mutant["original"])
    if text.count(original) != 1:
        return f"original text not found once in {target}", {}
    target.write_text(text.replace(original, "\n".join(mutant["replacement"])))
    error = build(revision, rtl, folder / "objects", cells, reference=folder.parent / "unmutated" / "objects")
    if error:
        return error, {}
    results = run_all(revision, folder / "objects", folder, run_names)
    shutil.rmtree(folder / "objects")
    return None, results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", required=True)
    parser.add_argument("--argued", required=True)
    parser.add_argument("--release", required=True, help="commit whose RTL the new lines are counted from")
    parser.add_argument("--revision", nargs=4, action="append", required=True,
                        metavar=("NAME", "DESIGN_JSON", "SOURCES", "RELEASE_PATCHES"),
                        help="RELEASE_PATCHES: the release's patches that made this revision, comma-separated, or -")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--name", default="mutants")
    parser.add_argument("--only", default="", help="comma-separated mutant ids to run, after the whole list is checked")
    arguments = parser.parse_args()
    name = arguments.name
    started = time.time()
    work = Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # lists, designs, the release's RTL and the fit of every edit
    try:
        revisions = [Revision(*entry) for entry in arguments.revision]
        every_run = set.intersection(*(set(revision.every_run) for revision in revisions))
        mutants = read_mutants(arguments.list, [revision.name for revision in revisions], every_run)
        argued = read_argued(arguments.argued, mutants)
        misfits = []
        for revision in revisions:
            added = new_lines(revision, release_tree(arguments.release, revision, work))
            count = sum(len(numbers) for numbers in added.values())
            print(f"{revision.name:6} {count} RTL lines new since {arguments.release}", flush=True)
            misfits += check_fit(revision, mutants, added)
    except (SetupError, OSError, KeyError, ValueError) as error:
        print(f"{name}: {error}")
        return 1
    only = [word for word in arguments.only.split(",") if word]
    misfits += [f"--only names {word}, which the list does not have" for word in only
                if not any(mutant["id"] == word for mutant in mutants)]
    if misfits:
        print("\n".join(misfits))
        print(f"{name}: the mutant list does not fit the new lines ({len(misfits)} problems)")
        return 1

    cells = Path(arguments.cells)
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs)

    # every run of the unmutated bench first
    failed = []
    share = max(1, arguments.jobs // len(revisions))
    jobs = [(revision, pool.submit(unmutated, revision, work / revision.name / "unmutated", cells, share))
            for revision in revisions]
    for revision, job in jobs:
        error, results = job.result()
        failures = [f"{run_name} ({text})" for run_name, (kind, text) in results.items() if kind != "pass"]
        if error:
            verdict = f"ERROR {error}"
        elif failures:
            verdict = "FAILED in " + ", ".join(failures)
        else:
            verdict = f"passed {', '.join(results)}"
        print(f"{revision.name:6} {'unmutated':28} {verdict}", flush=True)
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
            if revision.name in mutant["revisions"] and (not only or mutant["id"] in only):
                is_argued = mutant["id"] in argued and revision.name in argued[mutant["id"]]["revisions"]
                jobs.append((not is_argued, len(jobs), revision, mutant, is_argued))
    futures = {}
    for _, order, revision, mutant, is_argued in sorted(jobs, key=lambda job: job[:2]):
        folder = work / revision.name / mutant["id"]
        run_names = list(revision.every_run) if is_argued else mutant["runs"]
        futures[order] = pool.submit(mutated, revision, mutant, folder, cells, run_names)
    counts = {revision.name: {"caught": 0, "argued": 0} for revision in revisions}
    problems = []
    table = ["revision\tmutant\tverdict\truns"]
    for _, order, revision, mutant, is_argued in jobs:
        error, results = futures[order].result()
        catchers = [run_name for run_name, (kind, _) in results.items() if kind == "fail"]
        broken = [f"{run_name} ({text})" for run_name, (kind, text) in results.items() if kind == "error"]
        if error or broken:
            kind = "error"
            verdict = f"ERROR {error or ', '.join(broken)}"
        elif catchers and not is_argued:
            verdict = "caught by " + ", ".join(f"{run_name} ({results[run_name][1]})" for run_name in catchers)
            passed = [run_name for run_name in results if run_name not in catchers]
            if passed:
                verdict += f"; passed {', '.join(passed)}"
            kind = "caught"
        elif not catchers and is_argued:
            kind = "argued"
            verdict = f"survived all {len(results)} runs, argued unobservable"
        elif catchers:
            kind = "caught though argued"
            verdict = "CAUGHT, but argued unobservable: by " + ", ".join(catchers)
        else:
            kind = "survived unargued"
            verdict = f"SURVIVED {', '.join(results)}, not argued"
        if kind in counts[revision.name]:
            counts[revision.name][kind] += 1
        else:
            problems.append(f"{revision.name} {mutant['id']}")
        print(f"{revision.name:6} {mutant['id']:28} {verdict}", flush=True)
        table.append(f"{revision.name}\t{mutant['id']}\t{kind}\t{','.join(catchers) if catchers else '-'}")
    (work / "results.tsv").write_text("\n".join(table) + "\n")
    pool.shutdown()

    summary = "; ".join(f"{revision} {count['caught']} caught, {count['argued']} argued"
                        for revision, count in counts.items())
    print(f"{name}: {summary}")
    print(f"{name}: {len(jobs)} mutants in {time.time() - started:.0f} s, logs in {work}")
    if only:
        print(f"{name}: only {', '.join(only)} were run")
    if problems:
        print(f"{name}: failed: {', '.join(problems)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
