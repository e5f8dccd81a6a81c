import argparse
import csv
import json
import os
import re
import sys
import threading
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "sim"))
import netlist as verilog  # noqa: E402

CLASSES = ("clock", "sequential", "combinational", "macro")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rdata_out", "rd_out", "dac_code", "west_sym_out", "east_sym_out", "scan_out"}
UNASSIGNED = "unattributed"
CLOCK_TREE = "clock tree"

# units by the first part of an instance name, once generate indices are taken off
LANE_UNITS = {
    "g_slice": "slices",
    "g_replica": "replicas",
    "u_lms": "LMS and registers",
    "u_regs": "LMS and registers",
    "u_coef": "LMS and registers",
    "u_history": "memories and wrappers",
    "u_bank": "memories and wrappers",
    "u_output": "output band",
    "u_south_copy": "output band",
    "u_north_copy": "output band",
}
TOP_UNITS = {
    "u_lane": "lanes",
    "u_bc_deframer": "back-channel deframer",
    "u_bc_fifo": "back-channel FIFO",
    "u_rpt_demux": "report demultiplexer",
    "u_cfg_decoder": "configuration decoder",
    "u_cfg_fifo": "configuration FIFO",
    "u_cfg_bridge": "configuration bridge",
    "u_prbs": "PRBS generators",
    "u_tx_reset": "resets",
    "u_bc_reset": "resets",
    "u_cfg_reset": "resets",
    "tx_reset_stage": "resets",
    "lane_rst_n": "resets",
}

# where a cone that ends on a port or on a lane's pin is counted; other ports send the cell to its drivers
LANE_PORTS = {"dac_code": "output band"}
TOP_PORTS = {"dac_code": "DAC output buffers", "cfg_ready": "configuration FIFO", "scan_out": "straps and scan"}
LANE_PINS = {
    "host_sym": "host multiplexers",
    "reg_valid": "configuration bridge",
    "reg_addr": "configuration bridge",
    "reg_data": "configuration bridge",
    "rpt_valid": "report demultiplexer",
    "rpt_stamp": "report demultiplexer",
    "rpt_pos": "report demultiplexer",
    "rpt_sign": "report demultiplexer",
    "west_sym_in": "neighbour links",
    "east_sym_in": "neighbour links",
    "rst_n": "resets",
    "edge_west": "straps and scan",
    "edge_east": "straps and scan",
    "scan_en": "straps and scan",
    "scan_in": "straps and scan",
    "test_mode": "straps and scan",
    "clk_tx": CLOCK_TREE,
}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def block_of(name):
    head = plain(name).split(".")[0]
    head = re.sub(r"\[\d+\]", "", head)
    head = head.split("$")[0]
    return re.sub(r"_\d+$", "", head) if re.match(r"u_(lane|prbs)_\d+$", head) else head


def read_instances(path):
    rows = {}
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader)
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: {path} is not an instances table")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                sys.exit(f"power_breakdown: {path} line {number} has {len(row)} fields")
            name, cell = row[0], row[1]
            if PHYSICAL.match(cell):
                continue
            rows[name] = {"cell": cell, "internal": float(row[2]), "switching": float(row[3]),
                          "leakage": float(row[4]), "total": float(row[5])}
    return rows


def read_groups(path):
    groups = {"clock": set(), "sequential": set(), "macro": set()}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0] != "GROUP":
            continue
        if len(fields) != 3 or fields[1] not in groups:
            sys.exit(f"power_breakdown: {path} line {number} is not a group line: {line.strip()}")
        groups[fields[1]].add(fields[2])
    if not groups["sequential"]:
        sys.exit(f"power_breakdown: {path} names no register")
    return groups


class Graph:
    """Cell connectivity of a flat netlist, for the cells that have no unit of their own."""

    def __init__(self, path, top):
        modules = verilog.parse([path])
        if top not in modules:
            sys.exit(f"power_breakdown: {path} has no module {top}")
        module = modules[top]
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        self.ports = {}
        for name, direction in module.ports.items():
            for bit in module.bits(name):
                self.ports[bit] = (name, direction)
        for cell, name, pins in module.instances:
            name = plain(name)
            self.cells[name] = cell
            for pin, bits in pins.items():
                output = pin in CELL_OUTPUTS or pin in MACRO_OUTPUTS
                for bit in bits:
                    net = self.net(bit)
                    if net.startswith("1'b"):
                        continue
                    if output:
                        self.drivers.setdefault(net, []).append(name)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.outputs = {}
        self.inputs = {}
        for cell, name, pins in module.instances:
            name = plain(name)
            for pin, bits in pins.items():
                output = pin in CELL_OUTPUTS or pin in MACRO_OUTPUTS
                side = self.outputs if output else self.inputs
                side.setdefault(name, set()).update(self.net(bit) for bit in bits if not bit.startswith("1'b"))

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 64:
            bit = self.alias[bit]
            seen += 1
        return bit


class Attribution:
    def __init__(self, graph, named, port_units, pin_units):
        self.graph = graph
        self.named = named
        self.port_units = port_units
        self.pin_units = pin_units
        self.forward_memo = {}
        self.backward_memo = {}

    @staticmethod
    def mean(parts):
        total = {}
        parts = [part for part in parts if part]
        for part in parts:
            for unit, weight in part.items():
                total[unit] = total.get(unit, 0.0) + weight / len(parts)
        return total

    def forward(self, name, active=None):
        if name in self.forward_memo:
            return self.forward_memo[name]
        active = active or set()
        active.add(name)
        parts = []
        for net in self.graph.outputs.get(name, ()):
            port = self.graph.ports.get(net)
            if port and port[1] == "output":
                unit = self.port_units.get(re.sub(r"_\d+$", "", port[0]))
                if unit:
                    parts.append({unit: 1.0})
            for load, pin in self.graph.loads.get(net, ()):
                if load in self.named:
                    unit = self.named[load]
                    if unit == "lanes":
                        unit = self.pin_units.get(pin)
                    if unit:
                        parts.append({unit: 1.0})
                elif load not in active:
                    parts.append(self.forward(load, active))
        active.discard(name)
        result = self.mean(parts)
        self.forward_memo[name] = result
        return result

    def backward(self, name, active=None):
        if name in self.backward_memo:
            return self.backward_memo[name]
        active = active or set()
        active.add(name)
        parts = []
        for net in self.graph.inputs.get(name, ()):
            for driver in self.graph.drivers.get(net, ()):
                if driver in self.named:
                    unit = self.named[driver]
                    if unit and unit != "lanes":
                        parts.append({unit: 1.0})
                elif driver not in active:
                    parts.append(self.backward(driver, active))
        active.discard(name)
        result = self.mean(parts)
        self.backward_memo[name] = result
        return result


SUMMARY = (("power_mw", "total"), ("standard_cell_power_mw", "cells"), ("clock_power_mw", "clock"),
           ("sequential_power_mw", "seq"), ("combinational_power_mw", "comb"), ("macro_power_mw", "macro"),
           ("internal_power_mw", "internal"), ("switching_power_mw", "switching"), ("leakage_power_mw", "leakage"))


def summary_table(paths, csv_path):
    runs = []
    for path in paths:
        with open(path) as text:
            runs.append(json.load(text))
    width = max(len(run["title"]) for run in runs) + 2
    print(f"{'run (mW)':<{width}}" + "".join(f"{label:>11}" for _, label in SUMMARY))
    for run in runs:
        print(f"{run['title']:<{width}}" + "".join(f"{run[key]:>11.3f}" for key, _ in SUMMARY))
    if csv_path:
        with open(csv_path, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["run"] + [key for key, _ in SUMMARY])
            for run in runs:
                writer.writerow([run["title"]] + [f"{run[key]:.4f}" for key, _ in SUMMARY])


def main():
    parser = argparse.ArgumentParser(description="power by class and by unit from an instances table")
    parser.add_argument("--summary", nargs="+", help="only tabulate the JSON files of earlier breakdowns")
    parser.add_argument("--instances", help="instance, cell, internal, switching, leakage, total in W")
    parser.add_argument("--groups", help="GROUP clock|sequential|macro NAME lines")
    parser.add_argument("--netlist", help="the flat netlist that the table was made from")
    parser.add_argument("--level", choices=("lane", "top"))
    parser.add_argument("--limits", help="limits file whose [power] macro_mw is added to each macro")
    parser.add_argument("--lane-mw", type=float, help="at the top, the power of each lane from its own run")
    parser.add_argument("--title", default="")
    parser.add_argument("--csv")
    parser.add_argument("--json")
    arguments = parser.parse_args()
    if arguments.summary:
        summary_table(arguments.summary, arguments.csv)
        return
    for name in ("instances", "groups", "netlist", "level"):
        if getattr(arguments, name) is None:
            parser.error(f"--{name} is required")

    top = "txffe_lane" if arguments.level == "lane" else "txffe"
    rows = read_instances(arguments.instances)
    groups = read_groups(arguments.groups)
    allowance = {}
    if arguments.limits:
        with open(arguments.limits, "rb") as limits:
            allowance = tomllib.load(limits).get("power", {}).get("macro_mw", {})
        if not allowance:
            sys.exit(f"power_breakdown: {arguments.limits} has no [power] macro_mw")
    lanes = [name for name, row in rows.items() if row["cell"] == "txffe_lane"]
    if arguments.level == "lane" and not allowance:
        sys.exit("power_breakdown: the lane needs --limits for its memories' allowance")
    if arguments.level == "top":
        if arguments.lane_mw is None:
            sys.exit("power_breakdown: the top needs --lane-mw")
        if len(lanes) != 8:
            sys.exit(f"power_breakdown: the top table has {len(lanes)} lanes")
    macro_cells = set(allowance) | {"txffe_lane"}

    # classes: macro, then clock, then register, else combinational
    kind_of = {}
    for name, row in rows.items():
        if row["cell"] in macro_cells or name in groups["macro"]:
            kind_of[name] = "macro"
        elif name in groups["clock"]:
            kind_of[name] = "clock"
        elif name in groups["sequential"]:
            kind_of[name] = "sequential"
        else:
            kind_of[name] = "combinational"
    extra = {}
    for name, row in rows.items():
        if row["cell"] == "txffe_lane":
            extra[name] = arguments.lane_mw * 1e-3 - row["total"]
        elif row["cell"] in allowance:
            extra[name] = allowance[row["cell"]] * 1e-3

    # units by name, then by the cone of the cell's output, then by its drivers
    table = TOP_UNITS if arguments.level == "top" else LANE_UNITS
    graph = Graph(arguments.netlist, top)
    missing = [name for name in rows if name not in graph.cells]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances of the table are not in the netlist, e.g. {missing[0]}")
    named = {}
    for name in graph.cells:
        block = block_of(name)
        if block in table:
            named[name] = table[block]
        elif block.startswith("spare_"):
            named[name] = "spares"
    attribution = Attribution(graph, named, TOP_PORTS if arguments.level == "top" else LANE_PORTS, LANE_PINS)
    shares = {}
    how = {"name": 0.0, "clock": 0.0, "output cone": 0.0, "input cone": 0.0, "none": 0.0}
    for name, row in rows.items():
        power = row["total"] + extra.get(name, 0.0)
        if kind_of[name] == "clock":
            shares[name] = {CLOCK_TREE: 1.0}
            how["clock"] += power
        elif name in named:
            shares[name] = {named[name]: 1.0}
            how["name"] += power
        else:
            split = attribution.forward(name)
            kind = "output cone"
            if not split:
                split = attribution.backward(name)
                kind = "input cone"
            if not split:
                split = {UNASSIGNED: 1.0}
                kind = "none"
            shares[name] = split
            how[kind] += power

    # sums
    by_class = {key: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "cells": 0} for key in CLASSES}
    by_unit = {}
    for name, row in rows.items():
        entry = by_class[kind_of[name]]
        for key in ("internal", "switching", "leakage", "total"):
            entry[key] += row[key]
        entry["cells"] += 1
        power = row["total"] + extra.get(name, 0.0)
        for unit, weight in shares[name].items():
            line = by_unit.setdefault(unit, {"cells": 0.0, **{key: 0.0 for key in CLASSES}, "total": 0.0})
            line["cells"] += weight
            line[kind_of[name]] += weight * power
            line["total"] += weight * power
    views = sum(row["total"] for row in rows.values())
    added = sum(extra.values())
    total = views + added
    macro = by_class["macro"]["total"] + added
    standard = total - macro

    milli = 1e3
    summary = {
        "title": arguments.title,
        "level": arguments.level,
        "power_mw": total * milli,
        "internal_power_mw": sum(entry["internal"] for entry in by_class.values()) * milli,
        "switching_power_mw": sum(entry["switching"] for entry in by_class.values()) * milli,
        "leakage_power_mw": sum(entry["leakage"] for entry in by_class.values()) * milli,
        "clock_power_mw": by_class["clock"]["total"] * milli,
        "sequential_power_mw": by_class["sequential"]["total"] * milli,
        "combinational_power_mw": by_class["combinational"]["total"] * milli,
        "macro_power_mw": macro * milli,
        "macro_added_mw": added * milli,
        "standard_cell_power_mw": standard * milli,
        "attributed_by": {key: value * milli for key, value in how.items()},
        "unattributed_mw": by_unit.get(UNASSIGNED, {}).get("total", 0.0) * milli,
        "units": {unit: {key: (value * milli if key != "cells" else round(value, 1)) for key, value in line.items()}
                  for unit, line in sorted(by_unit.items(), key=lambda item: -item[1]["total"])},
    }

    print(f"power breakdown {arguments.title}".rstrip())
    print(f"  total {summary['power_mw']:.3f} mW: internal {summary['internal_power_mw']:.3f}, "
          f"switching {summary['switching_power_mw']:.3f}, leakage {summary['leakage_power_mw']:.3f} "
          f"(views), macro additions {summary['macro_added_mw']:.3f}")
    print(f"  {'class':<16}{'cells':>8}{'mW':>10}{'share':>8}")
    for key in CLASSES:
        value = by_class[key]["total"] + (added if key == "macro" else 0.0)
        print(f"  {key:<16}{by_class[key]['cells']:>8}{value * milli:>10.3f}{100.0 * value / total:>7.1f}%")
    print(f"  {'standard cells':<16}{'':>8}{standard * milli:>10.3f}{100.0 * standard / total:>7.1f}%")
    print(f"  {'unit':<26}{'cells':>8}{'clock':>9}{'seq':>9}{'comb':>9}{'macro':>9}{'total':>10}{'share':>8}{'std':>8}")
    for unit, line in summary["units"].items():
        cells_part = line["total"] - line["macro"]
        print(f"  {unit:<26}{line['cells']:>8.0f}{line['clock']:>9.3f}{line['sequential']:>9.3f}"
              f"{line['combinational']:>9.3f}{line['macro']:>9.3f}{line['total']:>10.3f}"
              f"{100.0 * line['total'] / summary['power_mw']:>7.1f}%"
              f"{100.0 * cells_part / summary['standard_cell_power_mw']:>7.1f}%")
    print("  (share: of the total; std: the unit's standard cells as a share of all standard cells)")
    print("  attributed by name {name:.3f} mW, as clock drivers {clock:.3f}, by output cone {output cone:.3f}, "
          "by input cone {input cone:.3f}, unattributed {none:.3f}".format(**summary["attributed_by"]))
    print(f"  unattributed share {100.0 * summary['unattributed_mw'] / summary['power_mw']:.2f}% of the total, "
          f"{100.0 * summary['unattributed_mw'] / summary['standard_cell_power_mw']:.2f}% of the standard cells")

    if arguments.json:
        with open(arguments.json, "w") as out:
            json.dump(summary, out, indent=1)
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["title", "unit", "cells", "clock_mw", "sequential_mw", "combinational_mw", "macro_mw", "total_mw"])
            for unit, line in summary["units"].items():
                writer.writerow([arguments.title, unit, f"{line['cells']:.1f}", *(f"{line[key]:.4f}" for key in CLASSES),
                                 f"{line['total']:.4f}"])
            for key in CLASSES:
                value = by_class[key]["total"] + (added if key == "macro" else 0.0)
                writer.writerow([arguments.title, f"class {key}", by_class[key]["cells"], "", "", "", "", f"{value * milli:.4f}"])
            writer.writerow([arguments.title, "standard cells", "", "", "", "", "", f"{standard * milli:.4f}"])
            writer.writerow([arguments.title, "total", "", "", "", "", "", f"{total * milli:.4f}"])


if __name__ == "__main__":
    # the cone walks recurse once a cell along the deepest adder chains
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []

    def run():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            outcome.append(stop.code)
        except BaseException:
            import traceback
            traceback.print_exc()
            outcome.append(1)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
