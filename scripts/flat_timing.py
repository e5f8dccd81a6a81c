import argparse
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
RESULT = re.compile(r"^flat: (\S+) (\S+) (setup|hold) worst (\S+) total (\S+)$", re.M)
THROUGH = re.compile(r"^flat_through: (\S+) (\S+) (setup|hold) worst (\S+)$", re.M)
BAND = re.compile(r"^(setup|hold):(slow|fast)=(\d+(?:\.\d+)?)$")


def band(text):
    """CHECK:CORNER=PS, the least slack that CHECK at CORNER must keep in every mode"""
    match = BAND.match(text)
    if not match:
        raise argparse.ArgumentTypeError(f"not CHECK:CORNER=PS with CHECK setup or hold and CORNER slow or fast: {text}")
    return (match.group(1), match.group(2)), float(match.group(3))


def start(mode, corner, folder, sta, threads, sdc, lane, top, through):
    reports = os.path.join(folder, f"{mode}.{corner}")
    os.makedirs(reports, exist_ok=True)
    environment = dict(os.environ, TIMING_MODE=mode, TIMING_CORNER=corner, TIMING_REPORTS=reports,
                       TIMING_SDC=sdc.format(mode=mode), TIMING_LANE=lane, TIMING_TOP=top,
                       TIMING_THROUGH=(through or "") if mode == "func" else "")
    log = open(os.path.join(folder, f"{mode}.{corner}.log"), "w")
    command = [sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit", "scripts/flat_timing.tcl"]
    return subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", default="build/flat_timing")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--sdc", default="constraints/txffe_{mode}.sdc")
    parser.add_argument("--lane", default="build/lane")
    parser.add_argument("--top", default="build/txffe")
    parser.add_argument("--through", help="nets of a change, whose worst functional paths are reported too")
    parser.add_argument("--band", type=band, action="append", default=[],
                        help="CHECK:CORNER=PS: the worst slack of CHECK at CORNER, in every mode, must be at least PS; "
                             "any check and corner not given must be at least 0")
    arguments = parser.parse_args()
    bands = dict(arguments.band)

    # one corner a session, so each mode and corner runs on its own
    runs = {}
    for mode in MODES:
        for corner in CORNERS:
            runs[mode, corner] = start(mode, corner, arguments.folder, arguments.sta, arguments.threads, arguments.sdc,
                                     arguments.lane, arguments.top, arguments.through)

    failed = False
    rows = []
    for (mode, corner), (process, log) in runs.items():
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "timed out"
        log.close()
        with open(log.name) as text:
            output = text.read()
        found = {check: (float(worst), float(total)) for _, _, check, worst, total in RESULT.findall(output)}
        annotation = os.path.join(arguments.folder, f"{mode}.{corner}", "annotation.rpt")
        partial = None
        if os.path.exists(annotation):
            with open(annotation) as text:
                match = re.search(r"Found (\d+) partially unannotated drivers", text.read())
            partial = int(match.group(1)) if match else None
        if status != 0 or set(found) != set(CHECKS):
            print(f"FAIL: {mode} {corner} did not finish (exit {status}); see {log.name}")
            failed = True
            continue
        if partial != 0:
            print(f"FAIL: {mode} {corner}: {partial} drivers partly without parasitics; see {annotation}")
            failed = True
        for check in CHECKS:
            worst, total = found[check]
            limit = bands.get((check, corner), 0.0)
            failed |= worst < limit
            rows.append((mode, corner, check, worst, limit, total))
        if arguments.through and mode == "func":
            through = {check: float(worst) for _, _, check, worst in THROUGH.findall(output)}
            if set(through) != set(CHECKS):
                print(f"FAIL: {mode} {corner}: no paths through {arguments.through}; see {log.name}")
                failed = True
                continue
            # the paths through a change are a subset of the rows above, printed for reading only
            for check in CHECKS:
                rows.append((mode, corner, f"{check} through {arguments.through}", through[check], None, None))

    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'worst ps':>9} {'band ps':>8} {'total ps':>9}")
    for mode, corner, check, worst, limit, total in rows:
        total = f"{total:>9.1f}" if total is not None else " " * 9
        verdict = "" if limit is None else "  FAIL" if worst < limit else "  pass"
        limit = f"{limit:>8.1f}" if limit is not None else " " * 8
        print(f"{mode:<6} {corner:<6} {check:<6} {worst:>9.1f} {limit} {total}{verdict}")
    print("FAIL: flat timing" if failed else "pass: flat timing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
