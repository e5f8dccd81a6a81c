#!/usr/bin/env python3
"""Cut points of one coefficient's LMS step in a routed lane netlist.

The step terms of a shadow slot are the nets that carry the step into the slot's adder: each is a
function of the step's own registers alone (step, the slot's sign and magnitude registers and the
shared shift), and feeds logic that also reads other registers. Each is found, checked to load
nothing outside the slot's next-state cone and to be constant while no step is taken, and written
with that constant as a Tcl list for the metal change.
"""
import argparse
import collections
import glob
import gzip
import itertools
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(SDFH|DFFH|DFFL|ICG|DHL|DLL)")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        raise SystemExit(f"eco_cut_points: no cells read from {path}")
    return cells


def read_functions(folder):
    functions = {}
    files = glob.glob(f"{folder}/asap7sc7p5t_*_TT_nldm*.lib*")
    if not files:
        raise SystemExit(f"eco_cut_points: no Liberty files in {folder}")
    for path in files:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?function\s*:\s*"([^"]+)"', body):
                functions[(cell.group(1), pin.group(1))] = pin.group(2)
    return functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--slot", required=True, help="regular expression of the slot's registers")
    parser.add_argument("--step", required=True, help="name of the step register")
    parser.add_argument("--source", action="append", required=True, help="other registers of the step terms")
    parser.add_argument("--out", required=True, help="Tcl file of {net value} pairs")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads[net].append(name)

    def is_register(name):
        return bool(REGISTER.match(cells[name][0]))

    # the slot's next-state cone, back to registers and ports
    slot = re.compile(args.slot)
    registers = [name for name in cells if slot.search(name)]
    if not registers:
        raise SystemExit(f"eco_cut_points: no register matches {args.slot}")
    cone = set()
    front = [cells[name][1]["D"] for name in registers]
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None or is_register(source[0]):
            continue
        cone.add(source[0])
        front.extend(n for p, n in cells[source[0]][1].items() if p not in OUTPUTS)

    # registers behind each net
    memo = {}

    def leaves(net):
        if net not in memo:
            source = driver.get(net)
            if source is None:
                memo[net] = {"port " + net}
            elif is_register(source[0]):
                memo[net] = {source[0]}
            else:
                memo[net] = set()
                for pin, other in cells[source[0]][1].items():
                    if pin not in OUTPUTS:
                        memo[net] |= leaves(other)
        return memo[net]

    sources = [args.step] + args.source

    def of_step(net):
        return all(any(leaf.startswith(name) for name in sources) for leaf in leaves(net))

    def output(name):
        return [n for p, n in cells[name][1].items() if p in OUTPUTS][0]

    terms = {name for name in cone if of_step(output(name))}
    cuts = {}
    adder_pins = collections.defaultdict(list)
    for name in cone - terms:
        for pin, net in cells[name][1].items():
            if pin in OUTPUTS:
                continue
            source = driver.get(net)
            if source and (source[0] in terms or (is_register(source[0]) and of_step(net))):
                cuts[net] = source
                adder_pins[net].append(f"{name}/{pin}")

    # each cut loads only the slot's cone, and is constant while the step register holds 0
    step_register = [name for name in cells if name.startswith(args.step)]
    if len(step_register) != 1:
        raise SystemExit(f"eco_cut_points: {len(step_register)} registers named {args.step}")
    step_register = step_register[0]

    def evaluate(net, values, known):
        if net in known:
            return known[net]
        name, pin = driver[net]
        if is_register(name):
            value = values[name] != (pin == "QN")
        else:
            master, pins = cells[name]
            function = functions.get((master, pin))
            if function is None:
                raise SystemExit(f"eco_cut_points: no function for {master} {pin}")
            local = {p: int(evaluate(n, values, known)) for p, n in pins.items()
                     if p not in OUTPUTS and re.search(rf"\b{p}\b", function)}
            expression = function.replace("!", " 1^").replace("*", " & ").replace("+", " | ")
            value = bool(eval(expression, {}, local))
        known[net] = value
        return value

    rows = []
    failures = 0
    for net in sorted(cuts):
        outside = [name for name in loads[net] if name not in cone]
        inputs = sorted(leaves(net))
        constants = set()
        for combination in itertools.product([False, True], repeat=len(inputs)):
            values = dict(zip(inputs, combination))
            if values.get(step_register):
                continue
            constants.add(evaluate(net, values, {}))
        if outside or len(constants) != 1:
            failures += 1
            print(f"FAIL: cut {net} loads {len(outside)} cells outside the cone, values {sorted(constants)} at no step")
            continue
        value = int(constants.pop())
        source, pin = cuts[net]
        pins = sorted(adder_pins[net])
        rows.append((net, value, pins))
        print(f"cut: {net} from {source} ({cells[source][0]}), {value} at no step, to {' '.join(pins)}")
    if failures or not rows:
        raise SystemExit(f"eco_cut_points: {failures} cuts failed, {len(rows)} found")
    print(f"cut points: {len(rows)} nets, {sum(1 for r in rows if r[1] == 0)} held at 0 and "
          f"{sum(1 for r in rows if r[1] == 1)} at 1, from {len(registers)} registers and {len(cone)} cells")
    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cut_points.py from {args.netlist}\n")
        out.write("set cut_points {\n")
        for net, value, pins in rows:
            out.write(f"  {{{net} {value} {{{' '.join(pins)}}}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
