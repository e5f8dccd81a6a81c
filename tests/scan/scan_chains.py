import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "sim"))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")
MULTIPLEXER = re.compile(r"^AO22")
TIE = re.compile(r"^TIE")
CLOCK_GATE = re.compile(r"^ICG")


class Broken(Exception):
    pass


class Level:
    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.alias = {}
        for left, right in self.module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.drivers = {}
        self.loads = {}
        for cell, instance, pins in self.module.instances:
            child = modules.get(cell)
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    bit = self.resolve(bit)
                    if child is not None:
                        port_bits = child.bits(pin)
                        output = child.ports.get(pin) == "output"
                        pin_bit = port_bits[offset]
                    else:
                        output = pin in netlist.OUTPUT_PINS
                        pin_bit = pin
                    if output:
                        self.drivers[bit] = (cell, instance, pin_bit, pins)
                    else:
                        self.loads.setdefault(bit, []).append((cell, instance, pin_bit))
        self.chains = {}

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def is_input(self, bit):
        name = bit.split("[")[0]
        return self.module.ports.get(name) == "input" and bit in self.module.bits(name)

    def through_buffers(self, bit, allowed):
        parity = 0
        seen = set()
        bit = self.resolve(bit)
        while bit not in seen:
            seen.add(bit)
            if self.is_input(bit):
                return bit, None, parity
            driver = self.drivers.get(bit)
            if driver is None:
                return bit, None, parity
            cell, instance, pin, pins = driver
            if BUFFER.match(cell) or INVERTER.match(cell) or (allowed and allowed.match(cell)):
                parity ^= 1 if INVERTER.match(cell) else 0
                source = "CLK" if CLOCK_GATE.match(cell) else "A"
                bit = self.resolve(pins[source][0])
                continue
            return bit, driver, parity
        raise Broken(f"loop through {bit}")

    # A plain flop joins a chain through an AO22 ahead of its D: one pair takes scan_en and the
    # scan data, the other the inverted scan_en and the functional data. Gives the scan data's
    # pin and net and the inversions from the multiplexer to D.
    def scan_link(self, instance, pins):
        source, driver, parity = self.through_buffers(pins["D"][0], None)
        if driver is None or not MULTIPLEXER.match(driver[0]) or driver[2] != "Y":
            what = f"{driver[0]} {driver[1]}" if driver else source
            raise Broken(f"D of the plain flop {instance} comes from {what}, not from a scan multiplexer")
        cell, multiplexer, _, inputs = driver
        roles = {}
        for pair in (("A1", "A2"), ("B1", "B2")):
            if any(len(inputs.get(pin, [])) != 1 for pin in pair):
                raise Broken(f"{cell} {multiplexer} ahead of {instance} has an open input")
            enable = []
            for pin in pair:
                follows, _, inversions = self.through_buffers(inputs[pin][0], None)
                enable.append(inversions if follows == "scan_en" else None)
            for select, other in ((0, 1), (1, 0)):
                if enable[select] is not None and enable[other] is None:
                    role = "functional" if enable[select] else "scan"
                    roles[role] = pair[other]
        if sorted(roles) != ["functional", "scan"]:
            raise Broken(f"{cell} {multiplexer} ahead of {instance} is not selected by scan_en and its inverse")
        data = roles["scan"]
        return data, multiplexer, self.resolve(inputs[data][0]), parity

    def trace(self, scan_out):
        if scan_out in self.chains:
            return self.chains[scan_out]
        length = 0
        parity = 0
        clocks = set()
        flops = []
        seen = set()
        sink = scan_out
        bit = self.resolve(scan_out)
        while True:
            if bit in seen:
                raise Broken(f"loop at {bit}")
            seen.add(bit)
            if self.is_input(bit):
                break
            driver = self.drivers.get(bit)
            if driver is None:
                raise Broken(f"net {bit} is not driven ({length} flops from {scan_out})")
            cell, instance, pin, pins = driver
            if BUFFER.match(cell):
                bit = self.resolve(pins["A"][0])
            elif INVERTER.match(cell):
                parity ^= 1
                bit = self.resolve(pins["A"][0])
            elif SCAN_FLOP.match(cell) and pin == "QN":
                length += 1
                parity ^= 1
                flops.append(instance)
                enable, _, inversions = self.through_buffers(pins["SE"][0], None)
                if enable != "scan_en" or inversions:
                    raise Broken(f"SE of {instance} follows {enable}, not scan_en")
                clock, _, _ = self.through_buffers(pins["CLK"][0], CLOCK_GATE)
                clocks.add(clock if self.is_input(clock) else f"{clock} (not a port)")
                sink = f"SI of {instance}"
                bit = self.resolve(pins["SI"][0])
            elif PLAIN_FLOP.match(cell) and pin == "QN":
                data_pin, multiplexer, data, inversions = self.scan_link(instance, pins)
                length += 1
                parity ^= 1 ^ inversions
                flops.append(instance)
                clock, _, _ = self.through_buffers(pins["CLK"][0], CLOCK_GATE)
                clocks.add(clock if self.is_input(clock) else f"{clock} (not a port)")
                sink = f"{data_pin} of {multiplexer} ahead of {instance}"
                bit = data
            elif cell in self.modules and pin.startswith("scan_out["):
                inner = Level.of(self.modules, cell).trace(pin)
                length += inner["length"]
                parity ^= inner["parity"]
                flops += [f"{instance}/{flop}" for flop in inner["flops"]]
                for clock in inner["clocks"]:
                    # a partition's clock port is followed out to the level's own port
                    if clock in self.modules[cell].ports:
                        outer = pins[clock][0] if len(pins.get(clock, [])) == 1 else None
                        clock = self.through_buffers(outer, CLOCK_GATE)[0] if outer else f"{instance}/{clock}"
                    else:
                        clock = f"{instance}/{clock}"
                    clocks.add(clock if self.is_input(clock) else f"{clock} (not a port)")
                scan_in = inner["scan_in"]
                index = cell_port_index(self.modules[cell], scan_in)
                sink = f"{scan_in} of {instance}"
                bit = self.resolve(pins["scan_in"][index])
            else:
                raise Broken(f"{sink} is driven by {cell} {instance} pin {pin}, {length} flops from {scan_out}")
        chain = {"length": length, "parity": parity, "flops": flops, "clocks": clocks, "scan_in": bit}
        self.chains[scan_out] = chain
        return chain

    cache = {}

    @staticmethod
    def of(modules, name):
        if name not in Level.cache:
            Level.cache[name] = Level(modules, name)
        return Level.cache[name]


def cell_port_index(module, bit):
    name = bit.split("[")[0]
    return module.bits(name).index(bit)


def flow_lengths(paths):
    found = {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"FAIL: no scan log {path}")
        for line in open(path):
            match = re.match(r"scan: (scan_in\[\d+\]) -> (scan_out\[\d+\]) through (\d+) flops", line)
            if match:
                found[(os.path.basename(os.path.dirname(os.path.dirname(path))), match.group(2))] = int(match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="MODULE=LEVEL: a partition and the flow folder whose log gives its chains")
    parser.add_argument("--level", required=True, help="the flow folder of the top")
    parser.add_argument("--log", action="append", required=True,
                        help="log of a flow folder with its chains' scan: lines, from placement or a metal change's stage")
    parser.add_argument("--clock", action="append", default=[], help="BIT=PORT: the clock port of a chain")
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    modules = netlist.parse(args.netlist)
    if args.top not in modules:
        sys.exit(f"FAIL: no module {args.top} in the netlists")
    level = Level.of(modules, args.top)
    outputs = level.module.bits("scan_out")
    if level.module.ports.get("scan_out") != "output":
        sys.exit(f"FAIL: {args.top} has no scan_out port")
    expected = flow_lengths(args.log)
    folders = {args.top: args.level}
    folders.update(dict(item.split("=") for item in args.partition))

    failures = []
    rows = []
    on_chains = set()
    for scan_out in reversed(outputs):
        index = int(scan_out.split("[")[1].rstrip("]"))
        try:
            chain = level.trace(scan_out)
        except Broken as error:
            failures.append(f"{scan_out}: broken: {error}")
            rows.append((index, -1, 0))
            continue
        if chain["scan_in"] != f"scan_in[{index}]":
            failures.append(f"{scan_out}: starts at {chain['scan_in']}, not scan_in[{index}]")
        clocks = dict(item.split("=") for item in args.clock)
        wanted = clocks.get(str(index), clocks.get("*"))
        if wanted is not None and chain["clocks"] != {wanted}:
            failures.append(f"{scan_out}: clocked by {sorted(chain['clocks'])}, not {wanted}")
        if len(chain["clocks"]) != 1:
            failures.append(f"{scan_out}: flops on several clocks: {sorted(chain['clocks'])}")
        duplicated = on_chains & set(chain["flops"])
        if duplicated:
            failures.append(f"{scan_out}: {len(duplicated)} flops also on another chain")
        on_chains |= set(chain["flops"])
        rows.append((index, chain["length"], chain["parity"]))

    for name, traced in list(Level.cache.items()):
        folder = folders.get(name)
        for scan_out, chain in traced.chains.items():
            own = sum(1 for flop in chain["flops"] if "/" not in flop)
            logged = expected.get((folder, scan_out))
            where = scan_out if name == args.top else f"{name} {scan_out}"
            if logged is None and own:
                failures.append(f"{where}: no length in the scan log of {folder}")
            elif logged is not None and logged != own:
                failures.append(f"{where}: {own} flops in the netlist, {logged} in the scan log")

    for (folder, scan_out) in expected:
        if folder in folders.values():
            name = [module for module, level_folder in folders.items() if level_folder == folder][0]
            traced = name in Level.cache and scan_out in Level.cache[name].chains
            if not traced and not any(failure.startswith(f"{scan_out}: broken") for failure in failures):
                failures.append(f"{folder} {scan_out}: in the scan log but not in the netlist")

    every_flop = set(all_scan_flops(modules, args.top, ""))
    missing = every_flop - on_chains
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    used = set(used_plain_flops(modules, args.top, "")) - on_chains
    if used:
        failures.append(f"{len(used)} plain flops in use (D not from a tie cell) on no chain, such as {sorted(used)[0]}")
    linked = on_chains - every_flop

    with open(args.report, "w") as report:
        report.write("chain  length  inverted  clock\n")
        for index, length, parity in rows:
            clocks = ",".join(sorted(level.chains.get(f"scan_out[{index}]", {}).get("clocks", []))) or "-"
            report.write(f"{index:5d}  {length:6d}  {parity:8d}  {clocks}\n")
        report.write(f"scan flops {len(every_flop)}, plain flops linked {len(linked)}, on chains {len(on_chains)}\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")

    with open(args.table, "w") as table:
        table.write(f"localparam int CHAINS = {len(rows)};\n")
        table.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(row[1]) for row in rows) + "};\n")
        table.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(row[2]) for row in rows) + "};\n")

    print(open(args.report).read(), end="")
    if failures:
        sys.exit(1)


def all_scan_flops(modules, name, prefix):
    for cell, instance, _ in modules[name].instances:
        if SCAN_FLOP.match(cell):
            yield prefix + instance
        elif cell in modules:
            yield from all_scan_flops(modules, cell, f"{prefix}{instance}/")


# plain flops whose D is driven by anything but a tie cell; a spare waits on its tie net
def used_plain_flops(modules, name, prefix):
    level = Level.of(modules, name)
    for cell, instance, pins in modules[name].instances:
        if PLAIN_FLOP.match(cell) and len(pins.get("D", [])) == 1:
            source, driver, _ = level.through_buffers(pins["D"][0], None)
            if (driver is None and level.is_input(source)) or (driver is not None and not TIE.match(driver[0])):
                yield prefix + instance
        elif cell in modules:
            yield from used_plain_flops(modules, cell, f"{prefix}{instance}/")


if __name__ == "__main__":
    main()
