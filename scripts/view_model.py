#!/usr/bin/env python3
"""Timing view of a hardened level: its ports, and its arcs rewritten from timed sweeps.

The written model holds its check arcs as scalars, computed without derates at ideal slews.
'ports' lists each port with the clocks of its arcs, for the sweep in flow/common/view_arcs.tcl.
'capacitance' gives a pin's capacitance.
'rewrite' turns every check arc into a table over the clock's and the data's transition, and every
clock-to-output arc into a table over the clock's transition and the load, from the sweep's slacks,
and sets each clock pin's capacitance to its effective value.
With --early the clock-to-output arcs are the earliest paths, for a view that serves hold.
"""
import argparse
import math
import re
import sys

TIMING = re.compile(r"timing\(\) \{")
PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{')


def blocks(text):
    """Each pin group: name, start and end offsets, by brace matching."""
    found = []
    for match in re.finditer(r'pin\("([^"]+)"\) \{', text):
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        found.append((match.group(1), match.start(), index + 1))
    return found


def timings(pin_text):
    """Each timing group of a pin: related pin, type, start and end offsets."""
    found = []
    for match in TIMING.finditer(pin_text):
        depth = 0
        index = match.end() - 1
        while True:
            if pin_text[index] == "{":
                depth += 1
            elif pin_text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        body = pin_text[match.start():index + 1]
        related = re.search(r'related_pin : "([^"]+)"', body)
        kind = re.search(r"timing_type : (\w+)", body)
        if not kind:
            raise SystemExit(f"view_model: timing group without timing_type:\n{body}")
        if not related and kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            raise SystemExit(f"view_model: timing group without related_pin:\n{body}")
        found.append((related.group(1) if related else None, kind.group(1), match.start(), index + 1, body))
    return found


def scalar(body, table):
    match = re.search(table + r'\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);\s*\}', body)
    return float(match.group(1)) if match else None


def vector(body, table):
    match = re.search(table + r'\((\w+)\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);\s*\}', body)
    if not match:
        return None
    index = [float(value) for value in match.group(2).split(",")]
    values = [float(value) for value in match.group(3).split(",")]
    return index, values


def list_ports(path):
    text = open(path).read()
    for name, start, end in blocks(text):
        pin_text = text[start:end]
        direction = re.search(r"direction : (\w+)", pin_text).group(1)
        clocks = []
        for related, kind, _, _, _ in timings(pin_text):
            if kind in ("setup_rising", "hold_rising", "rising_edge") and related not in clocks:
                clocks.append(related)
        if clocks:
            print(direction, name, " ".join(clocks))


def read_sweep(path):
    """Slacks of the sweep: (kind, port, clock, clock slew, data slew or load) -> four slacks."""
    sweep = {}
    axes = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "axis":
                axes[fields[1]] = [float(value) for value in fields[2:]]
                continue
            if fields[0] == "period":
                axes.setdefault("period", {})[fields[1]] = float(fields[2])
                continue
            if fields[0] == "clockpin":
                read_clock_pin(axes.setdefault("clockpin", {}), fields, path, number, line)
                continue
            if fields[0] not in ("check", "reference", "output") or len(fields) != 9:
                raise SystemExit(f"view_model: {path}:{number}: unparsed line: {line.strip()}")
            kind, port, clock = fields[0], fields[1], fields[2]
            key = (kind, port, clock, float(fields[3]), float(fields[4]))
            sweep[key] = [parse_slack(value, path, number) for value in fields[5:]]
    for axis in ("clock", "data", "load", "period", "clockpin"):
        if axis not in axes:
            raise SystemExit(f"view_model: {path}: no {axis} axis")
    return sweep, axes


def read_clock_pin(pins, fields, path, number, line):
    """The clock pin's measurements: capacitance as written, the ideal source's arrival over the slew
    at the pin, each driver's arrival into the wire, and each driver's delay and slew into a lumped
    capacitance."""
    try:
        port, kind = fields[1], fields[2]
        pin = pins.setdefault(port, {"ideal": [], "wire": {}, "lumped": {}})
        if kind == "capacitance" and len(fields) == 4:
            pin["capacitance"] = float(fields[3])
        elif kind == "ideal" and len(fields) == 5:
            pin["ideal"].append((float(fields[3]), float(fields[4])))
        elif kind == "wire" and len(fields) == 5:
            pin["wire"][fields[3]] = float(fields[4])
        elif kind == "lumped" and len(fields) == 7:
            pin["lumped"].setdefault(fields[3], []).append(tuple(float(value) for value in fields[4:]))
        else:
            raise ValueError
    except (ValueError, IndexError):
        raise SystemExit(f"view_model: {path}:{number}: unparsed line: {line.strip()}")


def interpolate(points, x, what):
    """Linear interpolation in (x, y) points sorted by x; outside them is an error."""
    points = sorted(points)
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 <= x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0) if x1 > x0 else y0
    raise SystemExit(f"view_model: {what}: {x:.2f} outside {points[0][0]:.2f} to {points[-1][0]:.2f}")


def effective_capacitance(port, pin):
    """The capacitance at which a driver's delay into it, with the ideal source's arrival at the slew
    that it gives, equals the driver's arrival into the extracted wire; the mean over the drivers."""
    if "capacitance" not in pin or not pin["ideal"] or not pin["wire"]:
        raise SystemExit(f"view_model: clock pin {port}: measurements missing")
    found = {}
    for driver, target in pin["wire"].items():
        lumped = pin["lumped"].get(driver)
        if not lumped or len(lumped) < 2:
            raise SystemExit(f"view_model: clock pin {port}: no lumped delays for {driver}")
        # the arrival at the clock's first cells on the view, for each lumped capacitance
        view = [(capacitance, delay + interpolate(pin["ideal"], slew, f"{port} slew from {driver}"))
                for capacitance, delay, slew in lumped]
        view.sort()
        # below the loads' own pin capacitance the timer keeps the pin capacitance, so the view's
        # arrival has a floor. A driver into a short wire, whose capacitance is nearly all the loads'
        # pins, can arrive up to half a picosecond sooner than that floor; the wire is then too short
        # to correct, and the capacitance stays as written (a lighter pin would make a weaker driver,
        # such as the BUFx4 of the block's constraints, 0.6 ps too fast).
        floor = min(arrival for _, arrival in view)
        for (c0, a0), (c1, a1) in zip(view, view[1:]):
            if a0 <= target <= a1 and a1 > a0:
                found[driver] = c0 + (c1 - c0) * (target - a0) / (a1 - a0)
                break
        else:
            if floor - 0.5 <= target < floor:
                found[driver] = pin["capacitance"]
                print(f"view_model: clock pin {port}: {driver} into the wire arrives {floor - target:.2f} ps "
                      f"sooner than into the loads' pin capacitance alone; the wire is too short to "
                      f"correct, {pin['capacitance']:.3f} fF kept")
                continue
            raise SystemExit(f"view_model: clock pin {port}: {driver}'s arrival {target:.2f} ps outside "
                             f"the lumped sweep ({view[0][1]:.2f} to {view[-1][1]:.2f} ps)")
    return sum(found.values()) / len(found), found


def pin_capacitance(path, port):
    text = open(path).read()
    for name, start, end in blocks(text):
        if name == port:
            match = re.search(r"\bcapacitance : ([-0-9.eE+]+);", text[start:end])
            if match:
                return float(match.group(1))
    raise SystemExit(f"view_model: {path}: no capacitance for pin {port}")


def parse_slack(value, path, number):
    if value in ("INF", "inf", "-INF", "-inf", "1e+30", "-1e+30"):
        return math.inf
    slack = float(value)
    if abs(slack) > 1e20:
        return math.inf
    return slack


def table(name, rows):
    lines = [f"        {name} {{"]
    rendered = [", ".join(f"{value:.5f}" for value in row) for row in rows]
    lines.append('          values("' + '", \\\n                 "'.join(rendered) + '");')
    lines.append("        }")
    return "\n".join(lines)


def rewrite(path, sweep_path, tolerance, allowed, early):
    text = open(path).read()
    sweep, axes = read_sweep(sweep_path)
    clock_axis, data_axis, load_axis = axes["clock"], axes["data"], axes["load"]
    checks = 0
    outputs = 0
    worst_reference = 0.0
    worst_reference_at = ""
    mismatched = 0
    periods = axes["period"]
    several_clocks = set()
    skipped = set()
    for name, start, end in blocks(text):
        related = {entry[0] for entry in timings(text[start:end]) if entry[1] in ("setup_rising", "hold_rising")}
        if len(related) > 1:
            several_clocks.add(name)
    worst_change = 0.0
    worst_change_at = ""
    pieces = []
    last = 0
    for name, start, end in blocks(text):
        pin_text = text[start:end]
        new_pin = pin_text
        for related, kind, t_start, t_end, body in reversed(timings(pin_text)):
            if kind in ("setup_rising", "hold_rising"):
                column = {"setup_rising": (0, 1), "hold_rising": (2, 3)}[kind]
                reference = sweep.get(("reference", name, related, 0.0, 0.0))
                if reference is None:
                    raise SystemExit(f"view_model: no reference slack for {name} against {related}")
                new_body = body
                for table_name, slot in (("rise_constraint", column[0]), ("fall_constraint", column[1])):
                    old = scalar(body, table_name)
                    if old is None:
                        continue
                    base = reference[slot]
                    if math.isinf(base):
                        raise SystemExit(f"view_model: {name} {kind} {table_name} has an arc but no timed path")
                    # a port with arcs to several clocks is bounded by exceptions, not by a period
                    plain = periods[related] - base if kind == "setup_rising" else -base
                    if name in several_clocks:
                        skipped.add(name)
                    elif abs(plain - old) > abs(worst_reference):
                        worst_reference = plain - old
                        worst_reference_at = f"{name} {kind} {table_name}"
                    if name not in several_clocks and abs(plain - old) > tolerance:
                        mismatched += 1
                    rows = []
                    for clock_slew in clock_axis:
                        row = []
                        for data_slew in data_axis:
                            slacks = sweep.get(("check", name, related, clock_slew, data_slew))
                            if slacks is None or math.isinf(slacks[slot]):
                                raise SystemExit(f"view_model: no swept slack for {name} {kind} at {clock_slew}/{data_slew}")
                            value = old - (slacks[slot] - base)
                            row.append(value)
                            if abs(value - old) > abs(worst_change):
                                worst_change = value - old
                                worst_change_at = f"{name} {kind} {table_name} at {clock_slew}/{data_slew} ps"
                        rows.append(row)
                    new_body = re.sub(table_name + r"\(scalar\) \{\s*values\([^)]*\);\s*\}",
                                      lambda _: table(f"{table_name}(view_check)", rows).lstrip(), new_body, count=1)
                    checks += 1
                new_pin = new_pin[:t_start] + new_body + new_pin[t_end:]
            elif kind == "rising_edge":
                new_body = body
                for table_name, slot, transition in (("cell_rise", 0, "rise_transition"), ("cell_fall", 1, "fall_transition")):
                    old = vector(body, table_name)
                    if old is None:
                        raise SystemExit(f"view_model: {name} {table_name} is not a table over the load")
                    old_loads, old_values = old
                    if any(abs(a - b) > 1e-3 for a, b in zip(old_loads, load_axis)) or len(old_loads) != len(load_axis):
                        raise SystemExit(f"view_model: {name} {table_name} has another load axis")
                    rows = []
                    for clock_slew in clock_axis:
                        row = []
                        for load, old_value in zip(load_axis, old_values):
                            base = sweep.get(("output", name, related, 0.0, load))
                            slacks = sweep.get(("output", name, related, clock_slew, load))
                            if base is None or slacks is None:
                                raise SystemExit(f"view_model: no swept slack for {name} at {clock_slew}/{load}")
                            # an output whose setup is false in this mode is read from its hold side
                            # with the output delay at 0, the hold slack is the earliest arrival itself
                            if early and not math.isinf(slacks[slot + 2]):
                                row.append(slacks[slot + 2])
                            elif not math.isinf(base[slot]) and not math.isinf(slacks[slot]):
                                row.append(old_value - (slacks[slot] - base[slot]))
                            elif not math.isinf(base[slot + 2]) and not math.isinf(slacks[slot + 2]):
                                row.append(old_value + (slacks[slot + 2] - base[slot + 2]))
                            else:
                                raise SystemExit(f"view_model: no timed path to {name} at {clock_slew}/{load}")
                        rows.append(row)
                    new_body = re.sub(table_name + r"\(\w+\) \{\s*index_1\([^)]*\);\s*values\([^)]*\);\s*\}",
                                      lambda _: table(f"{table_name}(view_delay)", rows).lstrip(), new_body, count=1)
                    slews = vector(body, transition)
                    slew_rows = [slews[1] for _ in clock_axis]
                    new_body = re.sub(transition + r"\(\w+\) \{\s*index_1\([^)]*\);\s*values\([^)]*\);\s*\}",
                                      lambda _: table(f"{transition}(view_delay)", slew_rows).lstrip(), new_body, count=1)
                    outputs += 1
                new_pin = new_pin[:t_start] + new_body + new_pin[t_end:]
        pieces.append(text[last:start])
        pieces.append(new_pin)
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    # each clock pin at its effective capacitance
    for port, pin in sorted(axes["clockpin"].items()):
        value, by_driver = effective_capacitance(port, pin)
        found = [entry for entry in blocks(text) if entry[0] == port]
        if len(found) != 1:
            raise SystemExit(f"view_model: no pin group for clock pin {port}")
        _, start, end = found[0]
        pin_text, count = re.subn(r"(\n\s*)(rise_|fall_)?capacitance : [-0-9.eE+]+;",
                                  lambda match: f"{match.group(1)}{match.group(2) or ''}capacitance : {value:.4f};",
                                  text[start:end])
        if count == 0:
            raise SystemExit(f"view_model: clock pin {port} has no capacitance")
        text = text[:start] + pin_text + text[end:]
        print(f"view_model: clock pin {port}: {pin['capacitance']:.3f} fF as written, {value:.3f} fF effective ("
              + ", ".join(f"{driver} {c:.3f}" for driver, c in sorted(by_driver.items())) + ")")

    # the written model must be what the plain sweep reads, or the corrections rest on another timing
    print(f"view_model: plain sweep against the written model: {mismatched} arcs apart by more than "
          f"{tolerance} ps, largest {worst_reference:+.1f} ps ({worst_reference_at}); "
          f"{len(skipped)} ports with arcs to several clocks not compared ({' '.join(sorted(skipped))})")
    if mismatched > allowed:
        raise SystemExit(f"view_model: more than {allowed} arcs differ from the plain sweep")
    templates = (
        "  lu_table_template(view_check) {\n"
        "    variable_1 : related_pin_transition;\n"
        "    variable_2 : constrained_pin_transition;\n"
        f'    index_1("{", ".join(f"{value:.5f}" for value in clock_axis)}");\n'
        f'    index_2("{", ".join(f"{value:.5f}" for value in data_axis)}");\n'
        "  }\n"
        "  lu_table_template(view_delay) {\n"
        "    variable_1 : input_net_transition;\n"
        "    variable_2 : total_output_net_capacitance;\n"
        f'    index_1("{", ".join(f"{value:.5f}" for value in clock_axis)}");\n'
        f'    index_2("{", ".join(f"{value:.5f}" for value in load_axis)}");\n'
        "  }\n")
    anchor = text.find("  lu_table_template(")
    if anchor < 0:
        raise SystemExit("view_model: no table template in the model")
    text = text[:anchor] + templates + text[anchor:]
    open(path, "w").write(text)
    print(f"view_model: {path}: {checks} check tables, {outputs} delay tables; "
          f"largest change {worst_change:+.1f} ps ({worst_change_at})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports")
    ports.add_argument("lib")
    capacitance = commands.add_parser("capacitance")
    capacitance.add_argument("lib")
    capacitance.add_argument("pin")
    rewriting = commands.add_parser("rewrite")
    rewriting.add_argument("lib")
    rewriting.add_argument("sweep")
    rewriting.add_argument("--tolerance", type=float, default=1.0)
    rewriting.add_argument("--allowed", type=int, default=0)
    rewriting.add_argument("--early", action="store_true", help="clock-to-output arcs from the earliest paths")
    arguments = parser.parse_args()
    if arguments.command == "ports":
        list_ports(arguments.lib)
    elif arguments.command == "capacitance":
        print(f"{pin_capacitance(arguments.lib, arguments.pin):.4f}")
    else:
        rewrite(arguments.lib, arguments.sweep, arguments.tolerance, arguments.allowed, arguments.early)


if __name__ == "__main__":
    main()
