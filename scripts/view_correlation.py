#!/usr/bin/env python3
"""Paths across every lane pin, timed on the lanes' views and flat, and the block's view against the
whole block flat. A path may read at most --bound ps better on a view than flat."""
import argparse
import math
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = (("slow", "setup"), ("fast", "hold"))
LANE_CLASSES = (
    ("host symbols into a lane", r"host_sym\["),
    ("exchange", r"(west|east)_sym_(in|out)\["),
    ("codes to the top's pins", r"dac_code\["),
    ("strip into a lane", r"(rst_n|reg_valid|reg_addr\[|reg_data\[|rpt_|edge_|scan_en|test_mode)"),
    ("scan", r"scan_(in|out)\["),
)
BLOCK_CLASSES = (
    ("host symbols", r"host_sym_"),
    ("codes", r"dac_code_"),
    ("back channel", r"bc_"),
    ("configuration", r"cfg_"),
    ("scan", r"scan_(in|out)\["),
)
# asynchronous resets are bounded by set_max_delay -ignore_clock_latency, which a view does not carry;
# scan_en and test_mode are held by case analysis
BLOCK_SKIPPED = r"^(rst_\w+_n|scan_en|test_mode)$"


def run_all(specifications, arguments):
    """Sessions at most --jobs at a time; the failures."""
    failures = []
    waiting = [specification for specification in specifications if not (arguments.reuse and os.path.exists(
        os.path.join(arguments.folder, f"{specification[0]}.{specification[1]}.{specification[2]}.slacks")))]
    while waiting:
        batch = [session(*specification, arguments, extra) for *specification, extra in waiting[:arguments.jobs]]
        waiting = waiting[arguments.jobs:]
        failures += finish(batch, arguments.timeout)
    return failures


def session(kind, mode, corner, arguments, environment_extra):
    folder = os.path.join(arguments.folder, f"{kind}.{mode}.{corner}")
    environment = dict(os.environ, CORRELATION_KIND=kind, CORRELATION_MODE=mode, CORRELATION_CORNER=corner,
                       CORRELATION_OUTPUT=folder, CORRELATION_TOP=arguments.top, CORRELATION_LANE=arguments.lane,
                       CORRELATION_SDC=arguments.sdc.format(mode=mode), **environment_extra)
    log = open(folder + ".log", "w")
    command = [arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               "scripts/view_correlation.tcl"]
    return subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log, folder


def finish(runs, timeout):
    failures = []
    for process, log, folder in runs:
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "timed out"
        log.close()
        text = open(log.name).read()
        if status != 0 or "correlation: " not in text or re.search(r"^Error", text, re.M):
            failures.append(f"{os.path.basename(folder)}: session {status}; see {log.name}")
    return failures


def read_slacks(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"correlation: {path}:{number}: unparsed line: {line.strip()}")
            value = fields[2]
            slack = math.inf if value.upper() in ("INF", "1E+30") or abs(float(value)) > 1e20 else float(value)
            slacks[fields[0]] = (fields[1], slack)
    if not slacks:
        raise SystemExit(f"correlation: {path} holds no pin")
    return slacks


def classify(name, classes):
    for title, pattern in classes:
        if re.search(pattern, name):
            return title
    return None


def compare(view, flat, classes, bound, skipped=None):
    rows = {title: [] for title, _ in classes}
    problems = []
    unconstrained = 0
    for name, (direction, view_slack) in view.items():
        if skipped and re.match(skipped, name.split("/")[-1]):
            continue
        if re.search(r"(^|/)(VDD|VSS)$", name):
            continue
        if name not in flat:
            problems.append(f"{name} is not in the flat session")
            continue
        flat_slack = flat[name][1]
        title = classify(name.split("/")[-1], classes)
        if title is None:
            problems.append(f"{name} has no class")
            continue
        if math.isinf(view_slack) and math.isinf(flat_slack):
            unconstrained += 1
            continue
        if math.isinf(view_slack) != math.isinf(flat_slack):
            problems.append(f"{name} is timed in one session only (view {view_slack}, flat {flat_slack})")
            continue
        rows[title].append((view_slack - flat_slack, name, view_slack, flat_slack))
    for name in flat:
        if name not in view and not (skipped and re.match(skipped, name.split("/")[-1])):
            problems.append(f"{name} is not in the views' session")
    return rows, problems, unconstrained


def report(out, heading, rows, bound):
    failed = False
    out.append(heading)
    out.append(f"  {'class':28} {'paths':>6} {'optimism':>9} {'pessimism':>10}  worst optimism at")
    for title, entries in rows.items():
        if not entries:
            out.append(f"  {title:28} {0:>6} {'-':>9} {'-':>10}  no timed path")
            continue
        entries.sort()
        most = entries[-1]
        least = entries[0]
        optimism = max(most[0], 0.0)
        pessimism = max(-least[0], 0.0)
        marker = "" if most[0] <= bound else "  FAIL"
        failed |= most[0] > bound
        out.append(f"  {title:28} {len(entries):>6} {optimism:9.1f} {pessimism:10.1f}  {most[1]} "
                   f"(view {most[2]:.1f}, flat {most[3]:.1f}){marker}")
        if pessimism > 10:
            out.append(f"  {'':28} {'':>6} {'':>9} {'':>10}  worst pessimism at {least[1]} "
                       f"(view {least[2]:.1f}, flat {least[3]:.1f})")
    return failed


def wrapper(lib, path):
    """A module that holds the block's view, with its ports."""
    text = open(lib).read()
    buses = {}
    for match in re.finditer(r'type \("(\w+)"\) \{[^}]*bit_from : (\d+);\s*bit_to : (\d+);', text):
        buses[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    ports = []
    for match in re.finditer(r'bus\("(\w+)"\) \{\s*bus_type : (\w+);\s*direction : (\w+);', text):
        high, low = buses[match.group(2)]
        ports.append((match.group(3), f"[{high}:{low}] ", match.group(1)))
    for match in re.finditer(r'\n    pin\("(\w+)"\) \{\s*direction : (\w+);', text):
        ports.append((match.group(2), "", match.group(1)))
    if not ports:
        raise SystemExit(f"correlation: no port in {lib}")
    lines = ["module txffe_wrapper ("]
    lines.append(",\n".join(f"  {direction} {width}{name}" for direction, width, name in ports))
    lines.append(");")
    lines.append("  txffe u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True, help="the routed top's build folder")
    parser.add_argument("--lane", required=True, help="the routed lane's build folder")
    parser.add_argument("--views", required=True, help="folder of the lane's views")
    parser.add_argument("--block-views", help="folder of the block's views, compared with the whole block flat")
    parser.add_argument("--sdc", required=True, help="the top's constraints, {mode} for the mode")
    parser.add_argument("--bound", type=float, default=3.0)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time")
    parser.add_argument("--reuse", action="store_true", help="keep the sessions already in the folder")
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("--label", default="")
    parser.add_argument("--built", action="store_true",
                        help="the lane's built views, the models as written, in both modes")
    parser.add_argument("--view-pattern", default="txffe_lane_{shift}{corner}.lib",
                        help="the lane's view of a mode and corner")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    # the views' sessions name the reference registers that the flat sessions count from
    pattern = "txffe_lane_built_{corner}.lib" if arguments.built else arguments.view_pattern
    runs = [("views", mode, corner, {"CORRELATION_VIEWS": arguments.views, "CORRELATION_VIEW_FILE":
                                      pattern.format(corner=corner, shift="shift_" if mode == "shift" else "")})
            for mode in MODES for corner, _ in CORNERS]
    failures = run_all(runs, arguments)
    if failures:
        raise SystemExit("correlation: " + "; ".join(failures))
    runs = []
    for mode in MODES:
        for corner, _ in CORNERS:
            references = os.path.join(arguments.folder, f"views.{mode}.{corner}.references")
            runs.append(("flat", mode, corner, {"CORRELATION_REFERENCES": references}))
    if arguments.block_views:
        wrapper_file = os.path.join(arguments.folder, "txffe_wrapper.v")
        wrapper(os.path.join(arguments.block_views, "txffe_slow.lib"), wrapper_file)
        ports_file = os.path.join(arguments.folder, "block.ports")
        listing = subprocess.run([sys.executable, "scripts/view_model.py", "ports",
                                  os.path.join(arguments.block_views, "txffe_slow.lib")],
                                 capture_output=True, text=True, check=True).stdout
        open(ports_file, "w").write(listing)
        extra = {"CORRELATION_VIEWS": arguments.block_views, "CORRELATION_WRAPPER": wrapper_file,
                 "CORRELATION_PORTS": ports_file}
        for corner, _ in CORNERS:
            runs.append(("block_view", "func", corner, extra))
            runs.append(("block_flat", "func", corner, extra))
    failures = run_all(runs, arguments)
    if failures:
        raise SystemExit("correlation: " + "; ".join(failures))

    out = [f"view correlation{(' of ' + arguments.label) if arguments.label else ''}: "
           f"a path may read at most {arguments.bound:.1f} ps better on a view than flat (optimism, ps)"]
    failed = False
    problems = []
    for mode in MODES:
        for corner, check in CORNERS:
            view = read_slacks(os.path.join(arguments.folder, f"views.{mode}.{corner}.slacks"))
            flat = read_slacks(os.path.join(arguments.folder, f"flat.{mode}.{corner}.slacks"))
            rows, found, unconstrained = compare(view, flat, LANE_CLASSES, arguments.bound)
            problems += [f"{mode} {corner}: {problem}" for problem in found]
            failed |= report(out, f"lane pins, {mode}, {check} at {corner} ({unconstrained} pins untimed in both)",
                             rows, arguments.bound)
    if arguments.block_views:
        for corner, check in CORNERS:
            view = read_slacks(os.path.join(arguments.folder, f"block_view.func.{corner}.slacks"))
            flat = read_slacks(os.path.join(arguments.folder, f"block_flat.func.{corner}.slacks"))
            rows, found, unconstrained = compare(view, flat, BLOCK_CLASSES, arguments.bound, BLOCK_SKIPPED)
            problems += [f"block {corner}: {problem}" for problem in found]
            failed |= report(out, f"block ports, func, {check} at {corner} ({unconstrained} ports untimed in both; "
                             f"resets, scan_en and test_mode not compared)", rows, arguments.bound)
    for problem in problems[:40]:
        out.append(f"  problem: {problem}")
    if len(problems) > 40:
        out.append(f"  problem: {len(problems) - 40} more")
    verdict = "FAIL" if failed or problems else "PASS"
    out.append(f"view correlation: {verdict}")
    text = "\n".join(out) + "\n"
    open(os.path.join(arguments.folder, "correlation.rpt"), "w").write(text)
    print(text, end="")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
