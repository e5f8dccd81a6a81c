import argparse
import json
import os
import re
import subprocess
import sys

LEVELS = ("lane", "top", "flat")
LANE_COUNT = 8
# least room that each sum must leave, from the specification's port budgets
SPARE = 10.0
# lane output group and the neighbour's input group it feeds
EXCHANGE = {"east": ("east_sym_out", "west_sym_in"), "west": ("west_sym_out", "east_sym_in")}
GROUPS = ("west_sym_out", "east_sym_out", "dac_code", "west_sym_in", "east_sym_in")

DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                   r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$")
PERIOD = re.compile(r"^create_clock -name (\S+) -period ([\d.]+) \[get_ports \{\S+\}\]$")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)$")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
LANE_PIN = re.compile(r"^u_lane_(\d+)/(.+)$")

# fields of each line that the timer script prints, after its first word
FORMS = {
    "reference": ("name", "time", "time"),
    "out": ("name", "name", "flag") + ("time",) * 4,
    "in": ("name", "name", "flag") + ("time",) * 4,
    "launch": ("name", "name", "time", "time"),
    "capture": ("name", "name", "time", "time"),
    "open": ("name",),
    "dac": ("name", "name", "flag", "count") + ("time",) * 6,
    "link": ("name", "name", "name", "flag", "count") + ("time",) * 8,
    "top_clock": ("name", "time", "time"),
    "done": ("name",),
}


def start(level, arguments, threads):
    reports = os.path.join(arguments.folder, level)
    os.makedirs(reports, exist_ok=True)
    environment = dict(os.environ, BUDGET_LEVEL=level, BUDGET_REPORTS=reports, BUDGET_LANE=arguments.lane,
                       BUDGET_TOP=arguments.top, BUDGET_LANE_SDC=arguments.lane_sdc, BUDGET_TOP_SDC=arguments.top_sdc)
    log = open(os.path.join(arguments.folder, f"{level}.log"), "w")
    command = [arguments.sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit", "scripts/budget_check.tcl"]
    return subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log


def run(arguments, problems):
    # the two small sessions beside the flat one when the threads allow, else one after another
    if arguments.threads >= 3:
        batches = [{"lane": 1, "top": 1, "flat": arguments.threads - 2}]
    else:
        batches = [{level: arguments.threads} for level in LEVELS]
    for batch in batches:
        runs = {level: start(level, arguments, threads) for level, threads in batch.items()
                if level not in arguments.reuse}
        for level, (process, log) in runs.items():
            try:
                status = process.wait(timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                status = "timed out"
            log.close()
            if status != 0:
                problems.append(f"{level} session did not finish (exit {status}); see {log.name}")


def read_session(folder, level, problems):
    path = os.path.join(folder, f"{level}.log")
    records = {form: [] for form in FORMS}
    if not os.path.exists(path):
        problems.append(f"no {level} session log at {path}")
        return records
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.startswith("budget:"):
                continue
            words = line.split()[1:]
            form = FORMS.get(words[0]) if words else None
            try:
                if form is None or len(words) - 1 != len(form):
                    raise ValueError
                values = [float(word) if kind == "time" else int(word) if kind in ("flag", "count") else word
                          for kind, word in zip(form, words[1:])]
            except ValueError:
                problems.append(f"{path}:{number}: cannot read '{line.strip()}'")
                continue
            records[words[0]].append(values)
    if [level] not in records["done"]:
        problems.append(f"{level} session log {path} has no closing line")
    return records


# port budgets, periods and uncertainties as the timer wrote them back
def read_constraints(folder, level, problems):
    path = os.path.join(folder, level, "constraints.sdc")
    budgets, clocks = {}, {}
    if not os.path.exists(path):
        problems.append(f"no constraints written by the {level} session at {path}")
        return budgets, clocks
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if line.startswith(("set_input_delay", "set_output_delay")):
                match = DELAY.match(line)
                if match and match.group(4) == "max":
                    direction, value, clock, _, reference, port = match.groups()
                    if port in budgets:
                        problems.append(f"{path}:{number}: a second maximum delay on {port}")
                    budgets[port] = (direction, float(value), clock, reference)
            elif line.startswith("create_clock"):
                match = PERIOD.match(line)
                if match:
                    clocks.setdefault(match.group(1), {})["period"] = float(match.group(2))
            elif line.startswith("set_clock_uncertainty"):
                match = UNCERTAINTY.match(line)
                if match:
                    clocks.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
            else:
                continue
            if not match:
                problems.append(f"{path}:{number}: cannot read '{line}'")
    return budgets, clocks


def group_budget(budgets, group, direction, reference, level, problems):
    values = set()
    for port, (kind, value, clock, pin) in budgets.items():
        match = BIT.match(port)
        if not match or match.group(1) != group:
            continue
        if kind != direction or clock != "clk_tx" or pin != reference:
            problems.append(f"{level} {port}: {kind} delay on {clock} from {pin}, not an {direction} budget "
                            f"from the clk_tx reference {reference}")
        values.add(value)
    if not values:
        problems.append(f"{level}: no {direction} budget on {group}")
        return None
    # the tightest bit stands for the group
    return max(values) if level == "top" else min(values)


def split_lane(name):
    match = LANE_PIN.match(name)
    if not match:
        raise ValueError(f"{name} is not inside a lane")
    return int(match.group(1)), match.group(2)


class Measure:
    def __init__(self, lane, flat, problems):
        self.problems = problems
        self.ports = {}
        self.entry_port = {}
        for port, pin, sense, *times in lane["out"]:
            self.ports[port] = (sense, times[0:2], times[2:4])
        for port, pin, sense, *times in lane["in"]:
            self.ports[port] = (sense, times[0:2], times[2:4])
            self.entry_port[pin.rsplit("/", 1)[0]] = port
        self.lane_clock = {}
        self.lane_registers = {}
        for form in ("launch", "capture"):
            for port, register, late, early in lane[form]:
                self.lane_registers.setdefault(port, set()).add(register)
                self.lane_clock[register] = (late, early)
        self.flat_clock = {}
        self.flat_registers = {}
        for form in ("launch", "capture"):
            for pin, register, late, early in flat[form]:
                self.flat_registers.setdefault(pin, set()).add(register)
                self.flat_clock[register] = (late, early)

    def registers(self, pin, port):
        found = self.flat_registers.get(pin, set())
        if {split_lane(register)[1] for register in found} != self.lane_registers.get(port, set()) or not found:
            self.problems.append(f"{pin}: flat and lane sessions see different registers at {port}")
        return found

    # flat clock arrival less the lane's own, late or early
    def shift(self, register, index):
        local = split_lane(register)[1]
        if local not in self.lane_clock:
            self.problems.append(f"{register}: no clock arrival from the lane session")
            return 0.0
        return self.flat_clock[register][index] - self.lane_clock[local][index]


# pessimism removed and worst slack of the flat paths into each exchange input group
def read_paths(folder, problems):
    crpr, slack = {}, {}
    for index in range(LANE_COUNT):
        for side in ("west", "east"):
            path = os.path.join(folder, "flat", f"flat.u_lane_{index}.{side}.json")
            if not os.path.exists(path):
                continue
            try:
                with open(path) as text:
                    checks = json.load(text)["checks"]
                crpr[index, side] = min(check["crpr"] for check in checks) * 1e12
                slack[index, side] = min(check["slack"] for check in checks) * 1e12
            except (ValueError, KeyError, TypeError) as error:
                problems.append(f"{path}: cannot read ({error})")
    return crpr, slack


def exchange(flat, measure, crpr, problems):
    rows = {}
    for pin, end, entry, chain, stages, *times in flat["link"]:
        source, port = split_lane(pin)
        target, entry_net = split_lane(entry)
        direction = "east" if port.startswith("east_sym_out") else "west"
        incoming = EXCHANGE[direction][1]
        instance = split_lane(end)[1].rsplit("/", 1)[0]
        entry_port = measure.entry_port.get(instance)
        if target != source + (1 if direction == "east" else -1) or not entry_port \
                or not entry_port.startswith(incoming) or entry_port != entry_net:
            problems.append(f"{pin} reaches {end} ({entry}), not the neighbour's {incoming}")
            continue
        if port not in measure.ports:
            problems.append(f"{pin}: the lane session did not measure {port}")
            continue
        out_sense, out_start, out_port = measure.ports[port]
        in_sense, in_port, in_end = measure.ports[entry_port]
        flat_start, flat_driver, flat_entry, flat_end = times[0:2], times[2:4], times[4:6], times[6:8]

        # The channel term is what flat timing takes from the output buffer's input to the input buffer's
        # output beyond what the two lanes take there with their own port loads and drivers.
        channel, wire = [], []
        for edge in (0, 1):
            at_pin = edge ^ out_sense
            at_entry = at_pin ^ chain
            at_end = at_entry ^ in_sense
            flat_part = flat_end[at_end] - flat_start[edge]
            out_part = out_port[at_pin] - out_start[edge]
            in_part = in_end[at_end] - in_port[at_entry]
            channel.append(flat_part - out_part - in_part)
            wire.append(flat_entry[at_entry] - flat_driver[at_pin])

        launch = measure.registers(pin, port)
        capture = measure.registers(end, entry_port)
        if (target, direction_side(direction)) not in crpr:
            problems.append(f"no flat path report into lane {target}'s {incoming}")
            continue
        # Both lanes count their budgets from the late arrival at the same reference register, so it drops
        # out of the sum. What stays is the shift of the launching clock, late, less that of the capturing
        # clock, early, less the pessimism that flat timing removes on the top's common clock path.
        late = max(measure.shift(register, 0) for register in launch) if launch else 0.0
        early = min(measure.shift(register, 1) for register in capture) if capture else 0.0
        clock = late - early - crpr[target, direction_side(direction)]

        row = rows.setdefault((source, target, direction), {"bits": 0, "channel": -1e9, "wire": -1e9, "clock": -1e9,
                                                              "both": -1e9, "stages": 0, "late": -1e9, "early": 1e9})
        row["bits"] += 1
        row["channel"] = max(row["channel"], max(channel))
        row["wire"] = max(row["wire"], max(wire))
        row["clock"] = max(row["clock"], clock)
        row["both"] = max(row["both"], max(channel) + clock)
        row["stages"] = max(row["stages"], stages)
        row["late"] = max(row["late"], late)
        row["early"] = min(row["early"], early)
    return rows


def direction_side(direction):
    # the neighbour's input side that a direction enters
    return "west" if direction == "east" else "east"


def dac(flat, measure, lane_reference_late, top_reference_late):
    rows = {}
    for pin, _, chain, stages, *times in flat["dac"]:
        index, port = split_lane(pin)
        if port not in measure.ports:
            problems.append(f"{pin}: the lane session did not measure {port}")
            continue
        sense, lane_start, lane_port = measure.ports[port]
        flat_start, flat_driver, flat_port = times[0:2], times[2:4], times[4:6]
        part, wire = [], []
        for edge in (0, 1):
            at_pin = edge ^ sense
            part.append((flat_port[at_pin ^ chain] - flat_start[edge]) - (lane_port[at_pin] - lane_start[edge]))
            wire.append(flat_port[at_pin ^ chain] - flat_driver[at_pin])
        launch = measure.registers(pin, port)
        # the lane's reference as flat timing clocks it, less the top's
        late = max(measure.shift(register, 0) for register in launch) if launch else 0.0
        offset = late + lane_reference_late - top_reference_late
        row = rows.setdefault(index, {"bits": 0, "part": -1e9, "wire": -1e9, "offset": -1e9, "stages": 0})
        row["bits"] += 1
        row["part"] = max(row["part"], max(part))
        row["wire"] = max(row["wire"], max(wire))
        row["offset"] = max(row["offset"], offset)
        row["stages"] = max(row["stages"], stages)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", default="build/budget_check")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--lane", default="build/lane")
    parser.add_argument("--top", default="build/txffe")
    parser.add_argument("--lane-sdc", default="constraints/lane_func.sdc")
    parser.add_argument("--top-sdc", default="constraints/txffe_func.sdc")
    parser.add_argument("--reuse", action="append", default=[], choices=LEVELS,
                        help="read this session's log from an earlier run in the folder instead of running it")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    problems = []
    run(arguments, problems)
    lane, top, flat = (read_session(arguments.folder, level, problems) for level in LEVELS)
    lane_budgets, lane_clocks = read_constraints(arguments.folder, "lane", problems)
    top_budgets, top_clocks = read_constraints(arguments.folder, "top", problems)
    if len(lane["reference"]) != 1 or len(top["reference"]) != 1:
        problems.append("the lane or the top session gave no clock reference")
        return verdict(problems)
    lane_reference, lane_reference_late, _ = lane["reference"][0]
    top_reference = top["reference"][0][0]
    top_clock = {pin: late for pin, late, _ in flat["top_clock"]}
    if top_reference not in top_clock:
        problems.append(f"flat timing has no clock arrival at the top's reference {top_reference}")
        return verdict(problems)

    # one period and uncertainty at both levels
    cycles = []
    for level, clocks in (("lane", lane_clocks), ("top", top_clocks)):
        clock = clocks.get("clk_tx", {})
        if "period" not in clock or "setup" not in clock:
            problems.append(f"{level}: no clk_tx period or setup uncertainty in the written constraints")
            return verdict(problems)
        cycles.append((clock["period"], clock["setup"]))
    if cycles[0] != cycles[1]:
        problems.append(f"clk_tx period and uncertainty differ between lane {cycles[0]} and top {cycles[1]}")
    period, uncertainty = cycles[0]
    usable = period - uncertainty

    budgets = {}
    for group in GROUPS:
        direction = "input" if group.endswith("_in") else "output"
        budgets[group] = group_budget(lane_budgets, group, direction, lane_reference, "lane", problems)
    budgets["top"] = group_budget(top_budgets, "dac_code_0", "output", top_reference, "top", problems)
    for index in range(1, LANE_COUNT):
        if group_budget(top_budgets, f"dac_code_{index}", "output", top_reference, "top", problems) != budgets["top"]:
            problems.append(f"top: dac_code_{index} has another budget than dac_code_0")
    if None in budgets.values():
        return verdict(problems)

    measure = Measure(lane, flat, problems)
    for group in GROUPS:
        if not any(BIT.match(port).group(1) == group for port in measure.ports):
            problems.append(f"lane session measured no {group} port")
    crpr, flat_slack = read_paths(arguments.folder, problems)
    pairs = exchange(flat, measure, crpr, problems)
    lanes = dac(flat, measure, lane_reference_late, top_clock[top_reference])

    width = {group: sum(1 for port in measure.ports if BIT.match(port).group(1) == group) for group in GROUPS}
    expected = {(index, index + 1, "east") for index in range(LANE_COUNT - 1)}
    expected |= {(index + 1, index, "west") for index in range(LANE_COUNT - 1)}
    if set(pairs) != expected:
        problems.append(f"exchange links found between {sorted(set(pairs))}, not the seven neighbour pairs both ways")
    for key, row in pairs.items():
        if row["bits"] != width[EXCHANGE[key[2]][0]]:
            problems.append(f"lanes {key[0]} to {key[1]}: {row['bits']} links, not {width[EXCHANGE[key[2]][0]]}")
    if set(lanes) != set(range(LANE_COUNT)) or any(row["bits"] != width["dac_code"] for row in lanes.values()):
        problems.append("not every lane's every dac_code bit reaches a top port")

    print(f"clk_tx period {period:.1f} ps, setup uncertainty {uncertainty:.1f} ps, usable {usable:.1f} ps")
    print(f"lane budgets (ps): " + ", ".join(f"{group} {budgets[group]:.1f}" for group in GROUPS)
          + f"; top dac_code_* {budgets['top']:.1f}")
    print(f"references: lane {lane_reference} late {lane_reference_late:.1f}; "
          f"top {top_reference} late {top_clock[top_reference]:.1f} (flat)")
    print()

    # exchange sum: both lanes' allowed parts, the channel and the clock term leave SPARE of the usable period
    print("exchange at SS (ps): lane parts are the usable period less each budget")
    print(f"{'from':>4} {'to':>3} {'side':<5} {'bits':>4} {'out part':>8} {'in part':>8} {'wire':>5} "
          f"{'channel':>7} {'late':>6} {'early':>6} {'crpr':>5} {'clock':>6} {'sum':>6} {'margin':>6} {'flat':>6}")
    worst = None
    for key in sorted(pairs):
        source, target, direction = key
        row = pairs[key]
        outgoing, incoming = EXCHANGE[direction]
        out_part = usable - budgets[outgoing]
        in_part = usable - budgets[incoming]
        total = out_part + in_part + row["channel"] + row["clock"]
        margin = usable - total
        slack = flat_slack.get((target, direction_side(direction)))
        print(f"{source:>4} {target:>3} {direction:<5} {row['bits']:>4} {out_part:>8.1f} {in_part:>8.1f} "
              f"{row['wire']:>5.1f} {row['channel']:>7.1f} {row['late']:>6.1f} {row['early']:>6.1f} "
              f"{crpr[target, direction_side(direction)]:>5.1f} {row['clock']:>6.1f} {total:>6.1f} {margin:>6.1f} "
              f"{slack:>6.1f}{'  MISS' if margin < SPARE else ''}")
        if worst is None or margin < worst[0]:
            worst = (margin, key, row, out_part, in_part)
    if worst:
        margin, key, row, out_part, in_part = worst
        print(f"worst channel {max(r['channel'] for r in pairs.values()):.1f}, worst clock term "
              f"{max(r['clock'] for r in pairs.values()):.1f}, worst of both on one bit "
              f"{max(r['both'] for r in pairs.values()):.1f}")
        print(f"exchange sum: {out_part:.1f} + {in_part:.1f} + channel {row['channel']:.1f} + clock "
              f"{row['clock']:.1f} = {usable - margin:.1f} of {usable:.1f}, margin {margin:.1f} (at least {SPARE:.0f}) "
              f"lanes {key[0]} to {key[1]}: {'pass' if margin >= SPARE else 'MISS'}")
        exchange_pass = margin >= SPARE
    else:
        exchange_pass = False
    print()

    # DAC sum: the lane's allowed part, the top's buffer and wire, the reference offset and SPARE within the top's part
    lane_part = usable - budgets["dac_code"]
    top_part = usable - budgets["top"]
    print(f"dac_code at SS (ps): lane part {lane_part:.1f}, top's allowed arrival {top_part:.1f}")
    print(f"{'lane':>4} {'bits':>4} {'buffers':>7} {'wire':>6} {'top part':>8} {'offset':>7} {'sum':>7} {'margin':>7}")
    dac_worst = None
    for index in sorted(lanes):
        row = lanes[index]
        total = lane_part + row["part"] + row["offset"]
        margin = top_part - total
        print(f"{index:>4} {row['bits']:>4} {row['stages']:>7} {row['wire']:>6.1f} {row['part']:>8.1f} "
              f"{row['offset']:>7.1f} {total:>7.1f} {margin:>7.1f}{'  MISS' if margin < SPARE else ''}")
        if dac_worst is None or margin < dac_worst[0]:
            dac_worst = (margin, index, row)
    if dac_worst:
        margin, index, row = dac_worst
        print(f"dac sum: {lane_part:.1f} + top part {row['part']:.1f} + offset {row['offset']:.1f} + {SPARE:.0f} = "
              f"{lane_part + row['part'] + row['offset'] + SPARE:.1f} of {top_part:.1f}, margin {margin:.1f} "
              f"(at least {SPARE:.0f}) lane {index}: {'pass' if margin >= SPARE else 'MISS'}")
        dac_pass = margin >= SPARE
    else:
        dac_pass = False
    print()

    # each level's own worst path at its budgeted ports, which that level's sign-off judges
    print("own timing at SS against the budgets (ps)")
    for level, group in [("lane", group) for group in GROUPS] + [("top", "dac_code")]:
        path = os.path.join(arguments.folder, level, f"{level}.{group}.json")
        try:
            with open(path) as text:
                check = json.load(text)["checks"][0]
            print(f"{level:<5} {group:<13} {budgets[group if level == 'lane' else 'top']:>6.1f} worst slack "
                  f"{check['slack'] * 1e12:>7.1f} {check['startpoint']} to {check['endpoint']}")
        except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
            problems.append(f"{path}: cannot read ({error})")
    print()

    if not exchange_pass:
        problems.append("the exchange budgets leave less than the specification's margin")
    if not dac_pass:
        problems.append("the DAC budget leaves less than the specification's margin")
    return verdict(problems)


def verdict(problems):
    for problem in dict.fromkeys(problems):
        print(f"FAIL: {problem}")
    print("FAIL: port budgets" if problems else "pass: port budgets")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        sys.exit(verdict([str(error)]))
