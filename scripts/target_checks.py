import argparse
import os
import re
import sys

SLVT_LIMIT_PCT = 32.0
UTILIZATION_LIMIT_PCT = 43.5
# the final revision's estimates, reported against and not held to
FINAL_UTILIZATION_PCT = 47.0
PLACED_ESTIMATES = {"base": {"block": 214000}, "final": {"lane": 27000, "block": 230000}}
CHANNEL_LIMIT_UM = 12.0
PORT_SKEW_LIMIT_PS = 30.0
LANE_COUNT = 8
# The block's standard cells at the locked workload. Standard grade (revision B): at most 90% of
# release 1.2's, which were 4.736 + 8 x 18.828 mW (base) and 4.715 + 8 x 19.949 mW (final) by its
# recorded sign-off runs. 112G grade: at most 110% of release 2.0's, 130.48 mW (base) and 140.41 mW
# (final) by the recorded runs of lane, txffe, lane_final and txffe_final.
BLOCK_POWER_LIMIT_MW = {("standard", "base"): 139.82, ("standard", "final"): 147.87,
                        ("112g", "base"): 143.5, ("112g", "final"): 154.4}
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)


def read(path):
    with open(path) as text:
        return text.read()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read(path), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def slvt_share(level, netlist):
    counts = {"R": 0, "L": 0, "SL": 0}
    for master, flavour in CELL.findall(read(netlist)):
        if not PHYSICAL_ONLY.match(master):
            counts[flavour] += 1
    total = sum(counts.values())
    if not total:
        raise RuntimeError(f"no standard cells in {netlist}")
    share = 100.0 * counts["SL"] / total
    message = f"{level} SLVT share {share:.1f}% ({counts['SL']} of {total} cells; LVT {counts['L']}, RVT {counts['R']}), limit {SLVT_LIMIT_PCT}%"
    return share <= SLVT_LIMIT_PCT, message


def synthesized_utilization(synthesized, floorplan, lefs):
    sizes = lef_sizes(lefs)
    area = 0.0
    cells = 0
    missing = set()
    for master, _ in INSTANCE.findall(read(synthesized)):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        area += width * height
        cells += 1
    if missing:
        raise RuntimeError(f"no LEF size for {', '.join(sorted(missing)[:5])}")
    if not cells:
        raise RuntimeError(f"no cells in {synthesized}")
    text = read(floorplan)
    units = def_units(text)
    x1, y1, x2, y2 = (int(value) / units for value in
                      re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    outline = (x2 - x1) * (y2 - y1)
    utilization = 100.0 * area / outline
    return utilization, f"{area:.1f} um2 synthesized, {cells} cells, outline {x2 - x1:.3f} x {y2 - y1:.3f} um"


def lane_utilization(synthesized, floorplan, lefs):
    utilization, details = synthesized_utilization(synthesized, floorplan, lefs)
    message = f"lane utilization {utilization:.2f}% ({details}), limit {UTILIZATION_LIMIT_PCT}%"
    return utilization <= UTILIZATION_LIMIT_PCT + 1e-9, message


def final_lane_utilization(synthesized, floorplan, lefs):
    utilization, details = synthesized_utilization(synthesized, floorplan, lefs)
    message = (f"final lane utilization {utilization:.2f}% in the frozen outline ({details}), "
               f"estimate {FINAL_UTILIZATION_PCT}% ({utilization - FINAL_UTILIZATION_PCT:+.2f} points)")
    return True, message


# Standard cells as the SLVT share counts them (fill, decap and taps aside, spare cells included),
# with the spare cells and the macros counted apart
def placed_components(path):
    text = read(path)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise RuntimeError(f"no components in {path}")
    counts = {"cells": 0, "spare": 0, "macros": 0}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        if PHYSICAL_ONLY.match(master):
            continue
        if not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
            counts["macros"] += 1
            continue
        counts["cells"] += 1
        counts["spare"] += name.startswith("spare_")
    return counts


def placed_cells(revision, lane_def, top_def):
    lane = placed_components(lane_def)
    top = placed_components(top_def)
    if not lane["cells"] or not top["cells"]:
        raise RuntimeError(f"no placed cells in {lane_def} or {top_def}")
    counts = {"lane": lane["cells"], "block": LANE_COUNT * lane["cells"] + top["cells"]}
    parts = []
    for level, count in counts.items():
        estimate = PLACED_ESTIMATES[revision].get(level)
        if estimate:
            parts.append(f"{level} {count:,} against about {estimate:,} ({100.0 * (count / estimate - 1):+.1f}%)")
        else:
            parts.append(f"{level} {count:,}")
    return True, (f"{revision} placed standard cells: {', '.join(parts)}; the block counts {LANE_COUNT} lanes and the top's "
                  f"own {top['cells']:,}; spare cells {lane['spare']:,} a lane and {top['spare']:,} at the top; "
                  f"{lane['macros']} memories a lane and {top['macros']} lanes at the top, counted apart")


def lane_channels(top_def, lane_lef):
    width, _ = lef_sizes([lane_lef])["txffe_lane"]
    text = read(top_def)
    units = def_units(text)
    lanes = sorted((int(x) / units, name, orientation) for name, x, orientation in
                   re.findall(r"-\s+(\S+)\s+txffe_lane\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+(\S+)", text))
    if len(lanes) != LANE_COUNT:
        raise RuntimeError(f"{len(lanes)} placed lanes in {top_def}, not {LANE_COUNT}")
    channels = [right[0] - (left[0] + width) for left, right in zip(lanes, lanes[1:])]
    orientations = {orientation for _, _, orientation in lanes}
    passed = max(channels) <= CHANNEL_LIMIT_UM and min(channels) >= 0 and len(orientations) == 1
    listed = " ".join(f"{channel:.3f}" for channel in channels)
    message = (f"channels between lanes {listed} um (west to east, widest {max(channels):.3f}), "
               f"orientations {' '.join(sorted(orientations))}, limit {CHANNEL_LIMIT_UM} um")
    return passed, message


def lef_pin_centres(path, macro, pattern):
    body = re.search(r"^MACRO\s+" + macro + r"\s(.*?)^END\s+" + macro, read(path), re.M | re.S).group(1)
    centres = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin)
        if re.match(pattern, name) and rect:
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            centres[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return centres


def dac_pins(top_def, lane_lef):
    lane_pins = lef_pin_centres(lane_lef, "txffe_lane", r"dac_code\[")
    text = read(top_def)
    units = def_units(text)
    lanes = {int(index): (int(x) / units, int(y) / units) for index, x, y, orientation in
             re.findall(r"-\s+u_lane_(\d+)\s+txffe_lane\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N)\s", text)}
    pins = re.findall(r"^\s*-\s+dac_code_(\d+)\[(\d+)\]\s.*?\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(-?\d+)\s+-?\d+\s*\)"
                      r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M | re.S)
    if len(lanes) != LANE_COUNT or not lane_pins or len(pins) != LANE_COUNT * len(lane_pins):
        raise RuntimeError(f"{len(lanes)} lanes in orientation N, {len(lane_pins)} lane DAC pins and {len(pins)} top DAC pins")
    worst = 0.0
    for lane, bit, layer, x1, x2, x, y in pins:
        lane_x, _ = lanes[int(lane)]
        top_x = (int(x) + (int(x1) + int(x2)) / 2) / units
        offset = abs(top_x - (lane_x + lane_pins[f"dac_code[{bit}]"][0]))
        worst = max(worst, offset if int(y) * 2 <= int(x2) - int(x1) + 84 else float("inf"))
    return worst < 0.001, f"{len(pins)} DAC pins on the south edge, each at most {worst:.3f} um off its lane pin's x"


def port_registers(log):
    # the clock tree is the same in both modes, so each corner's figure holds for func and shift
    lines = re.findall(r"port registers off the mean arrival by at most (.*?) ps;", read(log))
    if not lines:
        raise RuntimeError(f"no port register figures in {log}")
    figures = {corner: float(value) for corner, value in re.findall(r"(\w+) ([\d.]+)", lines[-1])}
    if set(figures) != {"slow", "fast", "typical"}:
        raise RuntimeError(f"corners {sorted(figures)} in {log}, not slow, typical and fast")
    worst = max(figures.values())
    listed = ", ".join(f"{corner} {value:.1f}" for corner, value in figures.items())
    return worst <= PORT_SKEW_LIMIT_PS, f"lane port registers off their mean clock arrival by at most {listed} ps, limit {PORT_SKEW_LIMIT_PS} ps"


def standard_cell_power(report):
    import json
    figures = json.load(open(report))["checks"]["power"]["figures"]
    total = figures["power_mw"]["value"]
    macros = figures["macro_power_mw"]["value"]
    return total - macros, total, macros


def block_power(grade, revision, lane_report, top_report):
    lane, lane_total, lane_macros = standard_cell_power(lane_report)
    top, top_total, _ = standard_cell_power(top_report)
    block = top + LANE_COUNT * lane
    limit = BLOCK_POWER_LIMIT_MW[grade, revision]
    message = (f"block standard-cell power {block:.2f} mW at the locked workload (top {top:.2f} + {LANE_COUNT} x lane "
               f"{lane:.2f}; lane {lane_total:.2f} less macros {lane_macros:.2f}; top {top_total:.2f} with its lanes), limit {limit} mW")
    return block <= limit, message


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    memory_lefs = [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeregfile_128x64", "fakeram_32x46")]
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", choices=("standard", "112g"), default="standard")
    parser.add_argument("--revision", choices=("base", "final"), default="base")
    parser.add_argument("--lane-netlist", default="build/lane/outputs/txffe_lane.v")
    parser.add_argument("--top-netlist", default="build/txffe/outputs/txffe.v")
    parser.add_argument("--lane-synth", default="build/lane/synth.v")
    parser.add_argument("--lane-floorplan", default="build/lane/2_1_floorplan.def")
    parser.add_argument("--lane-def", default="build/lane/6_final.def")
    parser.add_argument("--top-def", default="build/txffe/6_final.def")
    parser.add_argument("--lane-lef", default="build/lane/txffe_lane.lef")
    parser.add_argument("--lane-clock-log", default="build/lane/logs/outputs.log")
    parser.add_argument("--lane-signoff", default="build/signoff/lane/report.json")
    parser.add_argument("--top-signoff", default="build/signoff/txffe/report.json")
    arguments = parser.parse_args()

    utilization = lane_utilization if arguments.revision == "base" else final_lane_utilization
    checks = [
        ("slvt", lambda: slvt_share("lane", arguments.lane_netlist)),
        ("slvt", lambda: slvt_share("txffe", arguments.top_netlist)),
        ("utilization", lambda: utilization(arguments.lane_synth, arguments.lane_floorplan, cell_lefs + memory_lefs)),
        ("placed cells", lambda: placed_cells(arguments.revision, arguments.lane_def, arguments.top_def)),
        ("channels", lambda: lane_channels(arguments.top_def, arguments.lane_lef)),
        ("DAC pins", lambda: dac_pins(arguments.top_def, arguments.lane_lef)),
        ("port registers", lambda: port_registers(arguments.lane_clock_log)),
        ("block power", lambda: block_power(arguments.grade, arguments.revision, arguments.lane_signoff, arguments.top_signoff)),
    ]
    failed = 0
    for name, check in checks:
        try:
            passed, message = check()
        except Exception as error:
            passed, message = False, f"{name} could not run: {error}"
        print(f"{'pass' if passed else 'FAIL'}: {message}")
        failed += not passed
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
