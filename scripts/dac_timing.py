import argparse
import csv
import os
import re
import subprocess
import sys

LEVELS = {"lane": 350, "top": 2800}
CORNERS = ("slow", "fast")
SIDES = ("max", "min")
LINE = re.compile(r"^dac: (slow|fast) (max|min) (\S+) (\S+) clock (-?[\d.]+) data (-?[\d.]+) delay (-?[\d.]+)$")
MISSING = re.compile(r"^dac: (slow|fast) (max|min) (\S+) no (path|register)$")
DONE = re.compile(r"^dac: (slow|fast) done (\d+) ports$")
PORT = re.compile(r"^dac_code(?:_(\d))?\[(\d+)\]$")


def inputs(level, corner, lane, top, lane_sdc, top_sdc):
    files = [f"{lane}/outputs/txffe_lane.v", f"{lane}/outputs/txffe_lane.{corner}.spef"]
    if level == "lane":
        return files + [lane_sdc]
    return files + [f"{top}/outputs/txffe.v", f"{top}/outputs/txffe.{corner}.spef", top_sdc]


def start(level, corner, folder, sta, threads, lane, top, lane_sdc, top_sdc):
    reports = os.path.join(folder, f"{level}.{corner}")
    os.makedirs(reports, exist_ok=True)
    environment = dict(os.environ, TIMING_LEVEL=level, TIMING_CORNER=corner, TIMING_REPORTS=reports,
                       TIMING_LANE=lane, TIMING_TOP=top, TIMING_LANE_SDC=lane_sdc, TIMING_TOP_SDC=top_sdc)
    log = open(os.path.join(folder, f"{level}.{corner}.log"), "w")
    command = [sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit", "scripts/dac_timing.tcl"]
    return subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log


def parse(output, corner):
    bits = {}
    problems = []
    done = None
    for line in output.splitlines():
        if not line.startswith("dac:"):
            continue
        match = LINE.match(line)
        finish = DONE.match(line)
        missing = MISSING.match(line)
        if finish and finish.group(1) == corner:
            done = int(finish.group(2))
        elif missing:
            problems.append(f"{missing.group(3)} has no {missing.group(2)} {missing.group(4)}")
        elif not match or match.group(1) != corner or not PORT.match(match.group(3)):
            problems.append(f"cannot parse '{line}'")
        else:
            _, side, port, register, clock, data, delay = match.groups()
            if (port, side) in bits:
                problems.append(f"{port} {side} reported twice")
            bits[port, side] = (register, float(clock), float(data), float(delay))
    if done is None:
        problems.append("no closing line, the report is incomplete")
    return bits, done, problems


def spread(values):
    return min(values), max(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", default="build/dac_timing")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--lane", default="build/lane")
    parser.add_argument("--top", default="build/txffe")
    parser.add_argument("--lane-sdc", default="constraints/lane_func.sdc")
    parser.add_argument("--top-sdc", default="constraints/txffe_func.sdc")
    parser.add_argument("--window-limit", action="append", default=[], metavar="CORNER=PS",
                        help="the longest window at the top's pins, from the clock port, that the specification allows")
    arguments = parser.parse_args()
    limits = {}
    for item in arguments.window_limit:
        corner, _, value = item.partition("=")
        if corner not in CORNERS or not re.fullmatch(r"\d+(\.\d+)?", value):
            print(f"FAIL: window limit {item} is not CORNER=PS with a corner of {', '.join(CORNERS)}")
            return 1
        limits[corner] = float(value)

    missing = sorted({name for level in LEVELS for corner in CORNERS
                      for name in inputs(level, corner, arguments.lane, arguments.top, arguments.lane_sdc, arguments.top_sdc) if not os.path.isfile(name)})
    for name in missing:
        print(f"FAIL: missing input {name}")
    if missing:
        print("FAIL: dac timing")
        return 1

    # one corner a session, all four side by side
    os.makedirs(arguments.folder, exist_ok=True)
    runs = {}
    for level in LEVELS:
        for corner in CORNERS:
            runs[level, corner] = start(level, corner, arguments.folder, arguments.sta, arguments.threads,
                                        arguments.lane, arguments.top, arguments.lane_sdc, arguments.top_sdc)

    failed = False
    rows = []
    records = []
    windows = []
    for (level, corner), (process, log) in runs.items():
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "timed out"
        log.close()
        with open(log.name) as text:
            output = text.read()
        if status != 0:
            print(f"FAIL: {level} {corner} did not finish (exit {status}); see {log.name}")
            failed = True
            continue

        annotation = os.path.join(arguments.folder, f"{level}.{corner}", "annotation.rpt")
        match = None
        if os.path.exists(annotation):
            with open(annotation) as text:
                match = re.search(r"Found (\d+) partially unannotated drivers", text.read())
        if not match or int(match.group(1)) != 0:
            partial = match.group(1) if match else "an unknown number of"
            print(f"FAIL: {level} {corner}: {partial} drivers partly without parasitics; see {annotation}")
            failed = True

        bits, done, problems = parse(output, corner)
        ports = sorted({port for port, _ in bits},
                       key=lambda port: [int(number or 0) for number in PORT.match(port).groups()])
        for port in ports:
            for side in SIDES:
                if (port, side) not in bits:
                    problems.append(f"{port} has no {side} line")
        if done is not None and done != LEVELS[level]:
            problems.append(f"{done} DAC ports found, not {LEVELS[level]}")
        if len(ports) != LEVELS[level]:
            problems.append(f"{len(ports)} DAC ports measured, not {LEVELS[level]}")
        for problem in problems[:10]:
            print(f"FAIL: {level} {corner}: {problem}")
        if problems:
            print(f"FAIL: {level} {corner}: {len(problems)} problems; see {log.name}")
            failed = True
            continue

        groups = {"all": ports}
        if level == "top":
            for port in ports:
                groups.setdefault(PORT.match(port).group(1), []).append(port)
        for lane, members in groups.items():
            late = spread([bits[port, "max"][3] for port in members])
            early = spread([bits[port, "min"][3] for port in members])
            rows.append((level, corner, lane, len(members), *late, *early))
        for port in ports:
            lane, bit = PORT.match(port).groups(default="")
            records.append([level, corner, lane, bit, port, *bits[port, "max"], *bits[port, "min"]])

        # From the clock port, the earliest change and the latest settle over all bits
        first = min(bits[port, "min"][2] for port in ports)
        last = max(bits[port, "max"][2] for port in ports)
        windows.append((level, corner, first, last, last - first))

    with open(os.path.join(arguments.folder, "dac_timing.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["level", "corner", "lane", "bit", "port",
                         "late_register", "late_clock", "late_data", "late_delay",
                         "early_register", "early_clock", "early_data", "early_delay"])
        writer.writerows(records)

    print(f"{'level':<5} {'corner':<6} {'lane':<4} {'bits':>5} {'late min':>9} {'late max':>9} {'spread':>7}"
          f" {'early min':>9} {'early max':>9} {'spread':>7}")
    for level, corner, lane, count, late_min, late_max, late_spread, early_min, early_max, early_spread in rows:
        print(f"{level:<5} {corner:<6} {lane:<4} {count:>5} {late_min:>9.1f} {late_max:>9.1f} {late_spread:>7.1f}"
              f" {early_min:>9.1f} {early_max:>9.1f} {early_spread:>7.1f}")
    print(f"{'level':<5} {'corner':<6} {'first change':>12} {'last settle':>12} {'window':>7}  (ps from the clock port)")
    for level, corner, first, last, window in windows:
        limit = limits.get(corner) if level == "top" else None
        over = limit is not None and window > limit
        failed |= over
        note = "" if limit is None else f"  limit {limit:.0f}{'  FAIL' if over else ''}"
        print(f"{level:<5} {corner:<6} {first:>12.1f} {last:>12.1f} {window:>7.1f}{note}")
    for corner in limits:
        if ("top", corner) not in [(level, found) for level, found, *_ in windows]:
            print(f"FAIL: no window measured at the top at {corner} to hold to its limit")
            failed = True
    print("FAIL: dac timing" if failed else "pass: dac timing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
