#!/usr/bin/env python3
import argparse
import glob
import json
import re
import sys

CLOCK = "clk_tx"
RESET_CYCLES = 4
CTRL_ADDRESS = 0x00
HELD_LOW = ("scan_en", "test_mode")
STRAPS = ("edge_west", "edge_east")
GATE_PORTS = {"CLK", "ENA", "SE", "GCLK"}
SETTLE_LIMIT = 64
POWER_UP_WINDOW = 16

# each port of a macro: clock and access enable, write select (None on a read port, "1" on a write port),
# address, data and mask, and read data
MEMORY_PORTS = {
    "fakeram_32x46": [
        dict(clock="clk", enable="ce_in", write="we_in", address="addr_in", data="wd_in", mask=None, read="rd_out"),
    ],
    "fakeregfile_128x64": [
        dict(clock="rclk", enable="ren_in", write=None, address="raddr_in", data=None, mask=None, read="rdata_out"),
        dict(clock="wclk", enable="wen_in", write="1", address="waddr_in", data="wdata_in", mask="wmask_in", read=None),
    ],
}


def fail(message):
    sys.exit("miter: " + message)


def top_module(design):
    tops = [name for name, module in design["modules"].items() if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        fail("expected one top module, found %s" % tops)
    return tops[0]


def binary(value, width=32):
    return format(value, "0%db" % width)


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        bits = [0]
        for cell in self.cells.values():
            for signal in cell["connections"].values():
                bits += [bit for bit in signal if isinstance(bit, int)]
        for net in self.netnames.values():
            bits += [bit for bit in net["bits"] if isinstance(bit, int)]
        self.next_bit = max(bits) + 1
        self.serial = 0

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, kind, parameters, directions, connections):
        self.serial += 1
        name = "$proof$%s$%d" % (kind.strip("$"), self.serial)
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        return name

    def gate(self, kind, a, b):
        y = self.new_bits(1)
        self.add_cell(kind, {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "B_SIGNED": binary(0),
                             "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                      {"A": "input", "B": "input", "Y": "output"}, {"A": a, "B": b, "Y": y})
        return y

    def driven(self, signal):
        # a port may not carry a constant, so constants get a buffer
        if all(isinstance(bit, int) for bit in signal):
            return signal
        y = self.new_bits(len(signal))
        self.add_cell("$pos", {"A_SIGNED": binary(0), "A_WIDTH": binary(len(signal)), "Y_WIDTH": binary(len(signal))},
                      {"A": "input", "Y": "output"}, {"A": list(signal), "Y": y})
        return y

    def add_port(self, name, direction, bits):
        if name in self.ports or name in self.netnames:
            fail("port name %s already taken" % name)
        self.ports[name] = {"direction": direction, "bits": bits}
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def readers(self, bit):
        found = []
        for name, cell in self.cells.items():
            for port, signal in cell["connections"].items():
                if cell["port_directions"].get(port) == "input" and bit in signal:
                    found.append((name, port))
        return found


def depth(name):
    return len(re.sub(r"\[[^]]*\]", "", name).split("."))


def bit_names(netlist):
    # every public name of each bit, marked where it is a register as declared
    names = {}
    for net, info in netlist.netnames.items():
        if info.get("hide_name", 0):
            continue
        declared = "proof_register" in info.get("attributes", {})
        offset = int(info.get("offset", 0))
        upto = int(info.get("upto", 0))
        width = len(info["bits"])
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((not declared, -depth(net), net, offset + (width - 1 - index if upto else index)))
    return names


def register_name(labels, cell_name, index):
    if not labels:
        return (cell_name, index)
    best = min(labels)
    return (best[2], best[3])


def ungate(netlist, clock_bit, macros):
    gates = [(name, cell) for name, cell in netlist.cells.items() if set(cell["connections"]) == GATE_PORTS]
    converted = 0
    macro_clocks = {}
    for name, cell in gates:
        connections = cell["connections"]
        if connections["CLK"] != [clock_bit]:
            fail("gate %s is not on %s" % (name, CLOCK))
        gated = connections["GCLK"][0]
        enable = netlist.gate("$or", connections["ENA"], connections["SE"])
        for reader, port in netlist.readers(gated):
            flop = netlist.cells[reader]
            clocks = [spec["clock"] for spec in MEMORY_PORTS.get(flop["type"], [])]
            if flop["type"] in macros and port in clocks:
                macro_clocks[(reader, port)] = enable
                continue
            if port != "CLK" or flop["type"] not in ("$dff", "$dffe"):
                fail("gated clock of %s reaches %s.%s (%s)" % (name, reader, port, flop["type"]))
            if int(flop["parameters"]["CLK_POLARITY"], 2) != 1:
                fail("falling-edge register %s behind gate %s" % (reader, name))
            if flop["type"] == "$dffe":
                own = flop["connections"]["EN"]
                if int(flop["parameters"]["EN_POLARITY"], 2) != 1:
                    own = netlist.gate("$xor", own, ["1"])
                flop["connections"]["EN"] = netlist.gate("$and", own, enable)
            else:
                flop["type"] = "$dffe"
                flop["port_directions"]["EN"] = "input"
                flop["connections"]["EN"] = enable
            flop["parameters"]["EN_POLARITY"] = binary(1)
            flop["connections"]["CLK"] = [clock_bit]
            converted += 1
        if any(gated in port["bits"] for port in netlist.ports.values()):
            fail("gated clock of %s leaves the module" % name)
        del netlist.cells[name]
    return len(gates), converted, macro_clocks


def slug(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def cut_macros(netlist, macros, clock_bit, macro_clocks):
    pins = []
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        if cell["type"] not in macros:
            continue
        if cell["type"] not in MEMORY_PORTS:
            fail("no ports known for macro %s" % cell["type"])
        clocks = {spec["clock"] for spec in MEMORY_PORTS[cell["type"]]}
        for port in sorted(cell["connections"]):
            signal = cell["connections"][port]
            direction = cell["port_directions"][port]
            port_name = "memory_%s_%s" % (slug(name), port)
            if port in clocks:
                # a macro clock becomes its enable: 1 on the free-running clock, else the gate's enable
                if signal == [clock_bit]:
                    enable = ["1"]
                elif (name, port) in macro_clocks:
                    enable = macro_clocks[(name, port)]
                else:
                    fail("clock %s.%s is neither %s nor a clock gate's output" % (name, port, CLOCK))
                netlist.add_port(port_name, "output", netlist.driven(enable))
                pins.append({"macro": cell["type"], "instance": name, "pin": port, "port": port_name,
                             "direction": "input", "width": 1, "clock": True})
                continue
            if signal == [clock_bit]:
                fail("macro pin %s.%s is on %s but is no clock" % (name, port, CLOCK))
            if direction == "input":
                netlist.add_port(port_name, "output", netlist.driven(signal))
            elif direction == "output":
                if not all(isinstance(bit, int) for bit in signal):
                    fail("macro output %s.%s is tied" % (name, port))
                netlist.add_port(port_name, "input", signal)
            else:
                fail("macro port %s.%s is bidirectional" % (name, port))
            pins.append({"macro": cell["type"], "instance": name, "pin": port, "port": port_name,
                         "direction": direction, "width": len(signal)})
        del netlist.cells[name]
    return pins


def command_cut(args):
    design = json.load(open(args.json))
    top = top_module(design)
    module = design["modules"][top]
    netlist = Netlist(module)
    clock_bit = netlist.ports[CLOCK]["bits"][0]

    for name in [name for name, cell in netlist.cells.items() if cell["type"] == "$scopeinfo"]:
        del netlist.cells[name]

    gates, converted, macro_clocks = ungate(netlist, clock_bit, set(args.macro))
    pins = cut_macros(netlist, set(args.macro), clock_bit, macro_clocks)

    # every register on the one clock, none left behind a gate or a latch
    names = bit_names(netlist)
    registers = []
    state = []
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        kind = cell["type"]
        if not kind.startswith("$"):
            fail("cell %s of type %s left in the netlist" % (name, kind))
        if "latch" in kind or kind in ("$sr", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff", "$mem", "$mem_v2"):
            fail("unsupported state element %s (%s)" % (name, kind))
        if kind in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"):
            if cell["connections"]["CLK"] != [clock_bit] or int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                fail("register %s is not on the rising edge of %s" % (name, CLOCK))
            for index, bit in enumerate(cell["connections"]["Q"]):
                label = register_name(names.get(bit, []), name, index)
                registers.append({"name": label[0], "bit": label[1]})
                state.append(bit)

    netlist.add_port("proof_state", "output", state)
    module["attributes"] = {}
    design["modules"] = {args.module: module}
    json.dump(design, open(args.out, "w"))
    json.dump({"module": args.module, "gates": gates, "gated_registers": converted, "pins": pins,
               "registers": registers, "ports": {name: {"direction": port["direction"], "width": len(port["bits"])}
                                                 for name, port in netlist.ports.items()}},
              open(args.list, "w"), indent=1)
    print("%s: %d register bits, %d clock gates turned into enables on %d registers and %d macro clocks, "
          "%d macro pins cut" % (args.module, len(state), gates, converted, len(macro_clocks), len(pins)))


def lane_ports(base, final):
    ports = {}
    for name, port in base["ports"].items():
        if name == "proof_state" or name.startswith("memory_"):
            continue
        other = final["ports"].get(name)
        if other != port:
            fail("port %s differs between the revisions: %s and %s" % (name, port, other))
        ports[name] = port
    extra = [name for name in final["ports"] if name not in base["ports"] and name != "proof_state"]
    if extra:
        fail("ports only the second copy has: %s" % extra)
    return ports


def memory_pins(base, final):
    key = lambda pin: (pin["instance"], pin["pin"])
    left = {key(pin): pin for pin in base["pins"]}
    right = {key(pin): pin for pin in final["pins"]}
    if set(left) != set(right):
        fail("memory instances or pins differ: %s" % sorted(set(left) ^ set(right)))
    for name in left:
        if left[name]["width"] != right[name]["width"] or left[name]["direction"] != right[name]["direction"]:
            fail("memory pin %s differs" % (name,))
    return [left[name] for name in sorted(left)]


def declaration(width):
    return "" if width == 1 else "[%d:0] " % (width - 1)


def command_pair_module(args):
    base = json.load(open(args.base))
    final = json.load(open(args.final))
    ports = lane_ports(base, final)
    pins = memory_pins(base, final)
    lines = []
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    reads = [pin for pin in pins if pin["direction"] == "output"]
    drives = [pin for pin in pins if pin["direction"] == "input"]
    header = []
    for name in inputs:
        header.append("  input wire %s%s" % (declaration(ports[name]["width"]), name))
    for pin in reads:
        header.append("  input wire %s%s" % (declaration(pin["width"]), pin["port"]))
    for side, info in (("base", base), ("final", final)):
        for name in outputs:
            header.append("  output wire %s%s_%s" % (declaration(ports[name]["width"]), side, name))
        for pin in drives:
            header.append("  output wire %s%s_%s" % (declaration(pin["width"]), side, pin["port"]))
        header.append("  output wire %s%s_state" % (declaration(len(info["registers"])), side))
    lines.append("module lane_pair (")
    lines.append(",\n".join(header))
    lines.append(");")
    lines.append("")
    for side, info in (("base", base), ("final", final)):
        connections = ["    .%s (%s)" % (name, name) for name in inputs]
        connections += ["    .%s (%s)" % (pin["port"], pin["port"]) for pin in reads]
        connections += ["    .%s (%s_%s)" % (name, side, name) for name in outputs]
        connections += ["    .%s (%s_%s)" % (pin["port"], side, pin["port"]) for pin in drives]
        connections.append("    .proof_state (%s_state)" % side)
        lines.append("  %s u_%s (" % (info["module"], side))
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines.append("endmodule")
    open(args.out, "w").write("\n".join(lines) + "\n")


def command_bench(args):
    base = json.load(open(args.base))
    final = json.load(open(args.final))
    flags = flag_count(memory_pins(base, final))
    lines = [
        "module bench;",
        "  reg clk_tx = 1'b0;",
        "  wire %sbase_state;" % declaration(len(base["registers"])),
        "  wire %sfinal_state;" % declaration(len(final["registers"])),
        "  wire %ssame;" % declaration(flags),
        "  integer file;",
        "  integer cycle;",
        "  reg [1023:0] name;",
        "  reg [31:0] seed;",
        "  reg [15:0] quiet;",
        "  integer cycles;",
        "",
        "  stimulus dut (",
        "    .clk_tx      (clk_tx),",
        "    .seed        (seed),",
        "    .quiet       (quiet),",
        "    .base_state  (base_state),",
        "    .final_state (final_state),",
        "    .same        (same)",
        "  );",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"trace=%s\", name))",
        "      $fatal(1, \"no +trace= file given\");",
        "    if (!$value$plusargs(\"seed=%d\", seed))",
        "      seed = 32'd0;",
        "    if (!$value$plusargs(\"quiet=%d\", quiet))",
        "      quiet = 16'd0;",
        "    if (!$value$plusargs(\"cycles=%d\", cycles))",
        "      cycles = 1000;",
        "    file = $fopen(name, \"w\");",
        "    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin",
        "      #5 clk_tx = 1'b1;",
        "      #1 $fdisplay(file, \"%b %b %b\", base_state, final_state, same);",
        "      #4 clk_tx = 1'b0;",
        "    end",
        "    $fclose(file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    open(args.out, "w").write("\n".join(lines) + "\n")


def command_stimulus(args):
    base = json.load(open(args.base))
    final = json.load(open(args.final))
    ports = lane_ports(base, final)
    pins = memory_pins(base, final)
    special = {CLOCK, "rst_n", "reg_valid", "reg_addr", "reg_data"} | set(STRAPS) | set(HELD_LOW)
    free = [(name, ports[name]["width"]) for name in ports if ports[name]["direction"] == "input" and name not in special]
    free += [(pin["port"], pin["width"]) for pin in pins if pin["direction"] == "output"]
    width = sum(w for _, w in free) + 96
    words = (width + 31) // 32
    lines = ["module stimulus (", "  input wire clk_tx,", "  input wire [31:0] seed,", "  input wire [15:0] quiet,",
             "  output wire %sbase_state," % declaration(len(base["registers"])),
             "  output wire %sfinal_state," % declaration(len(final["registers"])),
             "  output wire %ssame" % declaration(flag_count(pins)), ");", ""]
    lines.append("  // xorshift sources, one word each")
    lines.append("  reg [%d:0] random;" % (32 * words - 1))
    lines.append("  reg [15:0] cycle = 16'd0;")
    lines.append("  // the straps are tie-offs, so each run takes its own from the seed")
    for index, name in enumerate(STRAPS):
        lines.append("  wire %s = seed[%d];" % (name, index))
    for word in range(words):
        seed = (0x9E3779B9 * (word + 1)) & 0xFFFFFFFF or 1
        lines.append("  reg [31:0] source%d = 32'h%08x;" % (word, seed))
        lines.append("  wire [31:0] mixed%d_a = source%d ^ (source%d << 13);" % (word, word, word))
        lines.append("  wire [31:0] mixed%d_b = mixed%d_a ^ (mixed%d_a >> 17);" % (word, word, word))
        lines.append("  wire [31:0] mixed%d = mixed%d_b ^ (mixed%d_b << 5);" % (word, word, word))
    lines.append("")
    lines.append("  always @* begin")
    for word in range(words):
        lines.append("    random[%d:%d] = source%d;" % (32 * word + 31, 32 * word, word))
    lines.append("  end")
    lines.append("")
    lines.append("  always @(posedge clk_tx) begin")
    for word in range(words):
        lines.append("    source%d <= cycle == 16'd0 ? (mixed%d ^ (seed * 32'h%08x)) | 32'd1 : mixed%d;" %
                     (word, word, (0x2545F491 * (2 * word + 1)) & 0xFFFFFFFF | 1, word))
    lines.append("    cycle <= cycle + 16'd1;")
    lines.append("  end")
    lines.append("")
    position = 96
    for name, w in free:
        lines.append("  wire %s%s = random[%d:%d];" % (declaration(w), name, position + w - 1, position))
        position += w
    lines.append("")
    lines.append("  // control inputs with the rates that make the lane do something")
    lines.append("  wire rst_n = cycle >= 16'd%d && random[25:14] != 12'd0;" % RESET_CYCLES)
    lines.append("  wire reg_valid = random[27:26] == 2'd0 && cycle >= quiet;")
    lines.append("  wire [7:0] reg_addr = random[31:28] == 4'd0 ? random[71:64] : {5'd0, random[66:64] == 3'd7 ? 3'd0 : random[66:64]};")
    lines.append("  wire [31:0] reg_data_raw = random[63:32];")
    mask = sum(1 << bit for bit in args.held_bits)
    lines.append("  wire [31:0] reg_data = reg_addr == 8'h%02x ? reg_data_raw & ~32'h%08x : reg_data_raw;" %
                 (CTRL_ADDRESS, mask))
    for name in HELD_LOW:
        lines.append("  wire %s = 1'b0;" % name)
    lines.append("")
    connections = ["    .%s (%s)" % (name, name) for name in ports if ports[name]["direction"] == "input"]
    connections += ["    .%s (%s)" % (pin["port"], pin["port"]) for pin in pins if pin["direction"] == "output"]
    for side, info in (("base", base), ("final", final)):
        for name in ports:
            if ports[name]["direction"] == "output":
                lines.append("  wire %s%s_%s;" % (declaration(ports[name]["width"]), side, name))
        for pin in pins:
            if pin["direction"] == "input":
                lines.append("  wire %s%s_%s;" % (declaration(pin["width"]), side, pin["port"]))
        connections += ["    .%s_%s (%s_%s)" % (side, name, side, name) for name in ports if ports[name]["direction"] == "output"]
        connections += ["    .%s_%s (%s_%s)" % (side, pin["port"], side, pin["port"]) for pin in pins if pin["direction"] == "input"]
        connections.append("    .%s_state (%s_state)" % (side, side))
    lines.append("")
    lines.append("  lane_pair lanes (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    operations = memory_operations(pins)
    lines += memory_wires(operations)
    flags = ["%s_same" % operation["name"] for operation in reversed(read_operations(operations))] or ["1'b1"]
    lines.append("  assign same = {%s};" % ", ".join(flags))
    lines.append("")
    lines.append("endmodule")
    open(args.out, "w").write("\n".join(lines) + "\n")


# settling after reset: a four-valued simulation in which every register starts tainted (X), the inputs
# are clean but unknown (C) and rst_n is 0 for the first steps; a bit that is no longer X depends only
# on the inputs, whatever the power-up state
def join(values):
    values = set(values)
    if len(values) == 1:
        return values.pop()
    return "X" if "X" in values else "C"


def known(values):
    return all(value in "01" for value in values)


def extend(signal, width, signed):
    if len(signal) >= width:
        return signal[:width]
    fill = signal[-1] if signed and signal else "0"
    return signal + [fill] * (width - len(signal))


def to_int(values, signed):
    number = sum(1 << index for index, value in enumerate(values) if value == "1")
    if signed and values and values[-1] == "1":
        number -= 1 << len(values)
    return number


def from_int(number, width):
    return ["1" if (number >> index) & 1 else "0" for index in range(width)]


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    return int(value, 2) if isinstance(value, str) else int(value)


def evaluate(cell, inputs):
    kind = cell["type"]
    width = parameter(cell, "Y_WIDTH")
    a = inputs.get("A", [])
    b = inputs.get("B", [])
    signed = parameter(cell, "A_SIGNED") and parameter(cell, "B_SIGNED", 1)
    taint = "X" if "X" in a + b + inputs.get("S", []) else "C"

    if kind in ("$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"):
        a = extend(a, width, parameter(cell, "A_SIGNED"))
        b = extend(b, width, parameter(cell, "B_SIGNED"))
        result = []
        for index in range(width):
            x = a[index]
            y = b[index] if b else None
            if kind == "$and":
                result.append("0" if "0" in (x, y) else join([x, y]) if {x, y} & {"X", "C"} else "1")
            elif kind == "$or":
                result.append("1" if "1" in (x, y) else join([x, y]) if {x, y} & {"X", "C"} else "0")
            elif kind in ("$xor", "$xnor"):
                if known([x, y]):
                    result.append(str((x != y) ^ (kind == "$xnor")))
                else:
                    result.append("X" if "X" in (x, y) else "C")
            elif kind == "$not":
                result.append({"0": "1", "1": "0"}.get(x, x))
            else:
                result.append(x)
        return result

    if kind == "$mux":
        select = inputs["S"][0]
        if select == "0":
            return list(a)
        if select == "1":
            return list(b)
        return [x if x == y and x in "01" else ("X" if "X" in (x, y, select) else "C") for x, y in zip(a, b)]

    if kind == "$pmux":
        select = inputs["S"]
        cases = [b[index * len(a):(index + 1) * len(a)] for index in range(len(select))]
        if known(select):
            chosen = [case for case, bit in zip(cases, select) if bit == "1"]
            return list(chosen[0]) if len(chosen) == 1 else list(a) if not chosen else ["X"] * len(a)
        options = [a] + cases
        result = []
        for index in range(len(a)):
            column = [option[index] for option in options]
            if len(set(column)) == 1 and column[0] in "01":
                result.append(column[0])
            else:
                result.append("X" if "X" in column + select else "C")
        return result

    if kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$logic_not", "$reduce_xor", "$reduce_xnor"):
        if kind == "$reduce_and":
            value = "0" if "0" in a else "1" if known(a) else taint
        elif kind in ("$reduce_or", "$reduce_bool", "$logic_not"):
            value = "1" if "1" in a else "0" if known(a) else taint
            if kind == "$logic_not" and value in "01":
                value = "1" if value == "0" else "0"
        else:
            value = str((a.count("1") + (kind == "$reduce_xnor")) % 2) if known(a) else taint
        return [value] + ["0"] * (width - 1)

    if kind in ("$logic_and", "$logic_or"):
        x = "1" if "1" in a else "0" if known(a) else ("X" if "X" in a else "C")
        y = "1" if "1" in b else "0" if known(b) else ("X" if "X" in b else "C")
        if kind == "$logic_and":
            value = "0" if "0" in (x, y) else "1" if (x, y) == ("1", "1") else join([x, y])
        else:
            value = "1" if "1" in (x, y) else "0" if (x, y) == ("0", "0") else join([x, y])
        return [value] + ["0"] * (width - 1)

    if kind in ("$eq", "$ne", "$eqx", "$nex"):
        size = max(len(a), len(b))
        x = extend(a, size, signed)
        y = extend(b, size, signed)
        if any(p in "01" and q in "01" and p != q for p, q in zip(x, y)):
            value = "0"
        elif known(x) and known(y):
            value = "1"
        else:
            value = "X" if "X" in x + y else "C"
        if kind in ("$ne", "$nex") and value in "01":
            value = "1" if value == "0" else "0"
        return [value] + ["0"] * (width - 1)

    if kind in ("$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx") and known(b):
        amount = to_int(b, parameter(cell, "B_SIGNED"))
        if kind in ("$shl", "$sshl"):
            amount = -amount
        source = extend(a, max(len(a), width), parameter(cell, "A_SIGNED")) if kind != "$shiftx" else a
        result = []
        for index in range(width):
            position = index + amount
            if 0 <= position < len(source):
                result.append(source[position])
            elif kind == "$shiftx":
                result.append("C")
            elif position >= len(source) and kind == "$sshr" and parameter(cell, "A_SIGNED"):
                result.append(source[-1])
            else:
                result.append("0")
        return result

    if kind in ("$add", "$sub", "$neg", "$mul", "$lt", "$le", "$gt", "$ge", "$shl", "$shr", "$sshl", "$sshr",
                "$shift", "$shiftx"):
        if kind == "$neg":
            b, a = a, []
            kind = "$sub"
        size = max(len(a), len(b), width)
        x = extend(a, size, parameter(cell, "A_SIGNED"))
        y = extend(b, size, parameter(cell, "B_SIGNED"))
        if known(x) and known(y) and kind in ("$add", "$sub", "$mul", "$lt", "$le", "$gt", "$ge"):
            p, q = to_int(x, signed), to_int(y, signed)
            value = {"$add": p + q, "$sub": p - q, "$mul": p * q, "$lt": int(p < q), "$le": int(p <= q),
                     "$gt": int(p > q), "$ge": int(p >= q)}[kind]
            return from_int(value, width)
        if kind in ("$add", "$sub"):
            # a carry only moves upwards
            result = []
            tainted = False
            for index in range(width):
                tainted = tainted or x[index] == "X" or y[index] == "X"
                result.append("X" if tainted else "C")
            return result
        return [taint] * width

    # any other cell: each output bit depends on every input bit
    values = [value for port, signal in inputs.items() for value in signal]
    return ["X" if "X" in values else "C" if not known(values) else "C"] * width


def settle_steps(module, clean, reset_steps, limit):
    cells = module["cells"]
    ports = module["ports"]
    driver = {}
    for name, cell in cells.items():
        for port, signal in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for index, bit in enumerate(signal):
                    if isinstance(bit, int):
                        driver[bit] = (name, port, index)
    flops = [name for name, cell in cells.items() if cell["type"] in ("$dff", "$dffe")]
    combinational = [name for name in cells if name not in set(flops)]

    # order the logic once: a cell follows the cells that drive its inputs
    order = []
    state = {}
    for start in combinational:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name) == 2:
                continue
            if state.get(name) == 1:
                fail("combinational loop through %s" % name)
            state[name] = 1
            stack.append((name, True))
            cell = cells[name]
            for port, signal in cell["connections"].items():
                if cell["port_directions"].get(port) != "input":
                    continue
                for bit in signal:
                    if isinstance(bit, int) and bit in driver:
                        source = driver[bit][0]
                        if cells[source]["type"] not in ("$dff", "$dffe") and state.get(source) != 2:
                            stack.append((source, False))

    def value_of(values, bit):
        if isinstance(bit, int):
            return values.get(bit, "C")
        # an x constant is a don't-care of the logic, not a power-up value
        return bit if bit in "01" else "C"

    registers = [(name, index, bit) for name in flops for index, bit in enumerate(cells[name]["connections"]["Q"])]
    current = {bit: "C" if bit in clean else "X" for _, _, bit in registers}
    history = []
    step = 0
    while True:
        values = dict(current)
        for name, port in ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if name == "rst_n":
                        values[bit] = "0" if step < reset_steps else "C"
                    else:
                        values[bit] = "0" if name in HELD_LOW else "C"
        for name in order:
            cell = cells[name]
            inputs = {port: [value_of(values, bit) for bit in signal] for port, signal in cell["connections"].items()
                      if cell["port_directions"].get(port) == "input"}
            result = evaluate(cell, inputs)
            for port, signal in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit, value in zip(signal, result):
                        if isinstance(bit, int):
                            values[bit] = value
        history.append(current)
        following = {}
        for name in flops:
            cell = cells[name]
            d = [value_of(values, bit) for bit in cell["connections"]["D"]]
            q = cell["connections"]["Q"]
            if cell["type"] == "$dffe":
                enable = value_of(values, cell["connections"]["EN"][0])
                if enable in "01" and not parameter(cell, "EN_POLARITY", 1):
                    enable = "1" if enable == "0" else "0"
                for bit, new in zip(q, d):
                    old = current[bit]
                    following[bit] = new if enable == "1" else old if enable == "0" else (
                        new if new == old and new in "01" else "X" if "X" in (new, old, enable) else "C")
            else:
                for bit, new in zip(q, d):
                    following[bit] = new
        for bit in clean:
            following[bit] = "C"
        step += 1
        if step > reset_steps and following == current:
            break
        if step > limit:
            fail("the state does not settle within %d steps" % limit)
        current = following

    # the step from which a register bit is never tainted again
    starts = {}
    for bit in current:
        start = None
        for index in range(len(history) - 1, -1, -1):
            if history[index][bit] == "X":
                break
            start = index
        starts[bit] = start
    return starts


def read_trace(path, widths):
    # one line a cycle: the state vectors after each rising edge, most significant bit first
    rows = [[] for _ in widths]
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != len(widths) or any(len(word) != width for word, width in zip(words, widths)):
                fail("%s: line %d does not hold the state vectors" % (path, len(rows[0]) + 1))
            for index, word in enumerate(words):
                rows[index].append(word)
    return rows


def bit_traces(rows, width):
    columns = ["".join(column) for column in zip(*rows)]
    return [columns[width - 1 - index] for index in range(width)]


def last_difference(first, second):
    if first == second:
        return -1
    for index in range(len(first) - 1, -1, -1):
        if first[index] != second[index]:
            return index
    return -1


def group_bits(registers, entries):
    # contiguous bits of one register that start at the same step become one comparison
    groups = []
    for index, start in entries:
        name, bit = registers[index]["name"], registers[index]["bit"]
        last = groups[-1] if groups else None
        if last and last["name"] == name and last["bits"][-1] + 1 == bit and last["start"] == start:
            last["bits"].append(bit)
            last["indices"].append(index)
        else:
            groups.append({"name": name, "bits": [bit], "indices": [index], "start": start})
    return groups


def label(group):
    bits = group["bits"]
    if len(bits) == 1:
        return "%s[%d]" % (group["name"], bits[0])
    return "%s[%d:%d]" % (group["name"], bits[-1], bits[0])


def vector(side, indices):
    return "{%s}" % ", ".join("%s_state[%d]" % (side, index) for index in reversed(indices))


def power_up_bits(widths, pairs_of_runs):
    # a bit whose trace after the settle window still depends on how the copy powered up
    found = [set(), set()]
    for zero, random in pairs_of_runs:
        for side in (0, 1):
            for step, (first, second) in enumerate(zip(zero[side], random[side])):
                if step + 1 <= POWER_UP_WINDOW or first == second:
                    continue
                for position, (x, y) in enumerate(zip(first, second)):
                    if x != y:
                        found[side].add(widths[side] - 1 - position)
    return found


def settled(netlist_path, power_up):
    design = json.load(open(netlist_path))
    module = next(iter(design["modules"].values()))
    state = module["ports"]["proof_state"]["bits"]
    clean = {state[index] for index in power_up}
    starts = settle_steps(module, clean, RESET_CYCLES, SETTLE_LIMIT)
    return [None if index in power_up else starts[bit] for index, bit in enumerate(state)]


def classify(base, final, runs):
    widths = [len(base["registers"]), len(final["registers"])]
    traces = [[bit_traces(run[side], widths[side]) for side in (0, 1)] for run in runs]
    base_traces = ["".join(run[0][index] for run in traces) for index in range(widths[0])]
    final_traces = ["".join(run[1][index] for run in traces) for index in range(widths[1])]

    # every run starts both copies at zero: a pair has the same name and bit and the same traces,
    # else the same traces alone
    final_by_label = {(reg["name"], reg["bit"]): index for index, reg in enumerate(final["registers"])}
    final_by_trace = {}
    for index, trace in enumerate(final_traces):
        final_by_trace.setdefault(trace, []).append(index)
    taken = set()
    pairs = []
    base_only = []
    for index, reg in enumerate(base["registers"]):
        trace = base_traces[index]
        partner = final_by_label.get((reg["name"], reg["bit"]))
        if partner is None or partner in taken or final_traces[partner] != trace:
            candidates = [other for other in final_by_trace.get(trace, []) if other not in taken]
            partner = candidates[0] if candidates else None
        if partner is None:
            base_only.append(index)
        else:
            taken.add(partner)
            pairs.append((index, partner))

    # a pair is compared from the step at which both bits have settled after reset
    compared = []
    power_up = []
    for b, f in pairs:
        first = base["registers"][b]["settled"]
        second = final["registers"][f]["settled"]
        if first is None or second is None:
            power_up.append((b, f))
        else:
            compared.append((b, f, max(first, second, 1)))

    held = []
    free = []
    for index in range(widths[1]):
        if index in taken:
            continue
        start = final["registers"][index]["settled"]
        if start is not None:
            start = max(start, 1)
            seen = {value for run in traces for value in run[1][index][start - 1:]}
            if len(seen) == 1:
                held.append((index, seen.pop(), start))
                continue
        free.append(index)
    return pairs, compared, power_up, base_only, held, free


def command_invariants(args):
    base = json.load(open(args.base))
    final = json.load(open(args.final))
    ports = lane_ports(base, final)
    pins = memory_pins(base, final)
    widths = [len(base["registers"]), len(final["registers"]), flag_count(pins)]
    runs = [read_trace(path, widths) for path in args.trace]
    if len(args.power_up) < 2 or len(args.power_up) % 2:
        fail("power-up traces come in pairs, zero start then random start")
    power_up = power_up_bits(widths, [(read_trace(args.power_up[index], widths), read_trace(args.power_up[index + 1], widths))
                                      for index in range(0, len(args.power_up), 2)])
    for register, start in zip(base["registers"], settled(args.base_netlist, power_up[0])):
        register["settled"] = start
    for register, start in zip(final["registers"], settled(args.final_netlist, power_up[1])):
        register["settled"] = start
    cycles = min(len(run[0]) for run in runs)
    if cycles < args.min_cycles:
        fail("traces hold %d cycles, fewer than %d" % (cycles, args.min_cycles))
    pairs, compared, power_up, base_only, held, free = classify(base, final, runs)

    # a port whose copies never parted in the runs keeps them together as an invariant
    reading = read_operations(memory_operations(pins))
    together = [operation["name"] for index, operation in enumerate(reading)
                if all(row[widths[2] - 1 - index] == "1" for run in runs for row in run[2])]
    last = max([start for _, _, start in compared] + [start for _, _, start in held] + [RESET_CYCLES])
    if last > 30:
        fail("a register settles only at step %d" % last)

    registers = lambda side, index: dict(side["registers"][index])
    report = {
        "cycles": cycles,
        "base_registers": widths[0],
        "final_registers": widths[1],
        "pairs": len(pairs),
        "compared_pairs": len(compared),
        "renamed_pairs": [[registers(base, b), registers(final, f)] for b, f in pairs
                          if registers(base, b) != registers(final, f)],
        "power_up_pairs": [[registers(base, b), registers(final, f)] for b, f in power_up],
        "base_only": [registers(base, b) for b in base_only],
        "final_held": [dict(registers(final, f), value=value, start=start) for f, value, start in held],
        "final_free": [registers(final, f) for f in free],
        "read_data_together": together,
        "read_data_apart": [operation["name"] for operation in reading if operation["name"] not in together],
    }
    json.dump(report, open(args.report, "w"), indent=1)

    groups = group_bits(base["registers"], [(b, start) for b, f, start in compared])
    partner = {b: f for b, f, _ in compared}
    held_groups = group_bits(final["registers"], [(f, start) for f, _, start in held])
    held_value = {f: value for f, value, _ in held}
    dropped = []
    if args.drop:
        dropped = [label(group) for group in groups + held_groups if re.fullmatch(args.drop, label(group))]
        if len(dropped) != 1:
            fail("--drop %s matches %d invariants: %s" % (args.drop, len(dropped), dropped[:8]))

    # every register of the second copy with an invariant is read through its reduced value
    reduced = []
    for group in groups:
        if label(group) not in dropped:
            reduced += [(partner[index], "base_state[%d]" % index, group["start"]) for index in group["indices"]]
    for group in held_groups:
        if label(group) not in dropped:
            reduced += [(index, "1'b%s" % held_value[index], group["start"]) for index in group["indices"]]
    reduce_final(args.final_netlist, [index for index, _, _ in reduced], args.reduced_netlist)

    common = dict(base=base, final=final, ports=ports, pins=pins, groups=groups, partner=partner,
                  held_groups=held_groups, held_value=held_value, dropped=dropped, last=last,
                  held_bits=args.held_bits, together=together)
    write_miter(args.out, reduced=reduced, **common)
    write_miter(args.settled_out, reduced=reduced, settled=True, **common)
    write_miter(args.step_out, reduced=reduced, settled=True, step=args.depth, **common)
    print("%d runs of %d cycles traced; %d pairs, %d renamed, %d compared in %d invariants, %d left at their power-up "
          "value; base only %d, final held %d in %d invariants, final free %d; read data kept together on %d of %d "
          "ports; settled from step %d%s" %
          (len(runs), cycles, len(pairs), len(report["renamed_pairs"]), len(compared), len(groups), len(power_up),
           len(base_only), len(held), len(held_groups), len(free), len(together), len(reading), last,
           "; dropped %s" % dropped[0] if dropped else ""))
    open(args.settled_step, "w").write("%d\n" % last)


def reduce_final(path, indices, out):
    # readers of these state bits take a new input instead; the registers still drive proof_state
    design = json.load(open(path))
    name, module = next(iter(design["modules"].items()))
    netlist = Netlist(module)
    state = module["ports"]["proof_state"]["bits"]
    replacement = {}
    bits = netlist.new_bits(len(indices))
    for index, bit in zip(indices, bits):
        replacement[state[index]] = bit
    for cell in module["cells"].values():
        for port, signal in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [replacement.get(bit, bit) for bit in signal]
    for port_name, port in module["ports"].items():
        if port["direction"] == "output" and port_name != "proof_state":
            port["bits"] = [replacement.get(bit, bit) for bit in port["bits"]]
            module["netnames"][port_name]["bits"] = port["bits"]
    netlist.add_port("proof_reduced", "input", bits)
    json.dump(design, open(out, "w"))


def memory_operations(pins):
    # the ports of each macro, every input pin of it in exactly one port
    operations = []
    for instance in sorted({pin["instance"] for pin in pins}):
        own = {pin["pin"]: pin for pin in pins if pin["instance"] == instance}
        macro = next(iter(own.values()))["macro"]
        if macro not in MEMORY_PORTS:
            fail("no ports known for macro %s" % macro)
        used = set()
        found = []
        for spec in MEMORY_PORTS[macro]:
            operation = {"name": "%s_%s" % (slug(instance), spec["clock"]), "write": spec["write"]}
            for role in ("clock", "enable", "write", "address", "data", "mask", "read"):
                if spec[role] in (None, "1"):
                    operation.setdefault(role, spec[role])
                    continue
                if spec[role] not in own:
                    fail("pin %s of %s not found" % (spec[role], instance))
                used.add(spec[role])
                operation[role] = own[spec[role]]["port"]
            found.append(operation)
        left = sorted(pin for pin, info in own.items() if pin not in used)
        if left:
            fail("pins %s of %s belong to no port" % (left, instance))
        operations += found
    return operations


def memory_wires(operations, free_start=False):
    lines = ["  // memory operations: a port acts at an edge where its clock enable and access enable are 1"]
    for side in ("base", "final"):
        for operation in operations:
            name = "%s_%s" % (side, operation["name"])
            lines.append("  wire %s_access = %s_%s & %s_%s;" % (name, side, operation["clock"], side, operation["enable"]))
            if operation["write"] is None:
                write, read = "1'b0", "%s_access" % name
            elif operation["write"] == "1":
                write, read = "%s_access" % name, "1'b0"
            else:
                write = "%s_access & %s_%s" % (name, side, operation["write"])
                read = "%s_access & ~%s_%s" % (name, side, operation["write"])
            lines.append("  wire %s_write = %s;" % (name, write))
            lines.append("  wire %s_read = %s;" % (name, read))
        lines.append("")

    # the same operation on the same contents gives the same data, whatever the macro returns after a write
    # or a collision; a read that only the first copy makes leaves the copies apart until they next act together
    lines.append("  // read data alike in both copies")
    for operation in read_operations(operations):
        name = operation["name"]
        lines.append("  reg %s_same%s;" % (name, "" if free_start else " = 1'b1"))
        lines.append("")
        lines.append("  always @(posedge clk_tx)")
        lines.append("    if (base_%s_access || final_%s_access)" % (name, name))
        lines.append("      %s_same <= base_%s_access && final_%s_access;" % (name, name, name))
        lines.append("")
    return lines


def read_operations(operations):
    return [operation for operation in operations if operation["read"]]


def flag_count(pins):
    return max(len(read_operations(memory_operations(pins))), 1)


def assertion(name, expression, step=None):
    if step is None:
        return "%s: assert (%s);" % (name, expression)
    return "begin if (induction_step < 5'd%d) assume (%s); else %s: assert (%s); end" % (step, expression, name,
                                                                                         expression)


def memory_checks(operations, step=None):
    lines = ["  // the same writes in both copies, and reads of the second copy only where the first reads",
             "  always @* begin"]
    for operation in operations:
        name = operation["name"]
        if operation["write"] is not None:
            lines.append("    " + assertion("%s_write" % name, "base_%s_write == final_%s_write" % (name, name), step))
        if operation["read"]:
            lines.append("    " + assertion("%s_read" % name, "base_%s_read || !final_%s_read" % (name, name), step))
        lines.append("    if (base_%s_access && final_%s_access)" % (name, name))
        lines.append("      " + assertion("%s_address" % name, "base_%s == final_%s" %
                                          (operation["address"], operation["address"]), step))
        if operation["data"]:
            data = operation["data"]
            mask = operation["mask"]
            lines.append("    if (base_%s_write && final_%s_write) begin" % (name, name))
            if mask:
                lines.append("      " + assertion("%s_mask" % name, "base_%s == final_%s" % (mask, mask), step))
                lines.append("      " + assertion("%s_data" % name, "(base_%s & base_%s) == (final_%s & final_%s)" %
                                                  (data, mask, data, mask), step))
            else:
                lines.append("      " + assertion("%s_data" % name, "base_%s == final_%s" % (data, data), step))
            lines.append("    end")
    lines += ["  end", ""]
    return lines


def write_miter(path, base, final, ports, pins, groups, partner, held_groups, held_value, dropped, last, reduced,
                held_bits, together, settled=False, step=None):
    widths = [len(base["registers"]), len(final["registers"])]
    lines = ["module miter (", "  input wire clk_tx"]
    inputs = [name for name in ports if ports[name]["direction"] == "input" and name != CLOCK]
    reads = [pin for pin in pins if pin["direction"] == "output"]
    for name in inputs:
        if name in STRAPS:
            continue
        lines[-1] += ","
        lines.append("  input wire %s%s" % (declaration(ports[name]["width"]), name))
    for side in ("base", "final"):
        for pin in reads:
            lines[-1] += ","
            lines.append("  input wire %s%s_%s" % (declaration(pin["width"]), side, pin["port"]))
    lines += [");", ""]
    outputs = [name for name in ports if ports[name]["direction"] == "output"]
    drives = [pin for pin in pins if pin["direction"] == "input"]
    operations = memory_operations(pins)
    shared = {operation["read"]: operation["name"] for operation in read_operations(operations)}

    if not settled:
        lines.append("  // step count, saturating")
        lines.append("  reg [4:0] cycle = 5'd0;")
        lines.append("")
        lines.append("  always @(posedge clk_tx)")
        lines.append("    if (cycle < 5'd%d)" % last)
        lines.append("      cycle <= cycle + 5'd1;")
    else:
        lines.append("  // the step count has saturated: every invariant holds and the first reset is over")
        lines.append("  wire [4:0] cycle = 5'd%d;" % last)
    lines.append("")
    if step is not None:
        # the induction step as a bounded run from any state, for engines without an induction mode
        lines.append("  // steps of the induction: every check is assumed before the last")
        lines.append("  reg [4:0] induction_step = 5'd0;")
        lines.append("")
        lines.append("  always @(posedge clk_tx)")
        lines.append("    if (induction_step < 5'd%d)" % step)
        lines.append("      induction_step <= induction_step + 5'd1;")
        lines.append("")
    lines.append("  // tie-offs at the top, so any value but the same in every cycle")
    for name in STRAPS:
        lines.append("  (* anyconst *) reg %s;" % name)
    lines.append("")

    for side, width in (("base", widths[0]), ("final", widths[1])):
        for name in outputs:
            lines.append("  wire %s%s_%s;" % (declaration(ports[name]["width"]), side, name))
        for pin in drives:
            lines.append("  wire %s%s_%s;" % (declaration(pin["width"]), side, pin["port"]))
        lines.append("  wire %s%s_state;" % (declaration(width), side))
    lines.append("")
    for side, info in (("base", base), ("final", final)):
        connections = ["    .%s (%s)" % (name, name) for name in [CLOCK] + inputs]
        if side == "base":
            connections += ["    .%s (base_%s)" % (pin["port"], pin["port"]) for pin in reads]
        else:
            connections += ["    .%s (%s_same ? base_%s : final_%s)" % (pin["port"], shared[pin["port"]], pin["port"],
                                                                       pin["port"]) for pin in reads]
        connections += ["    .%s (%s_%s)" % (name, side, name) for name in outputs]
        connections += ["    .%s (%s_%s)" % (pin["port"], side, pin["port"]) for pin in drives]
        connections.append("    .proof_state (%s_state)" % side)
        if side == "final":
            if settled:
                values = [value for _, value, _ in reduced]
            else:
                values = ["cycle >= 5'd%d ? %s : final_state[%d]" % (start, value, index) for index, value, start in reduced]
            connections.append("    .proof_reduced ({\n      %s})" % ",\n      ".join(reversed(values)))
        lines += ["  %s u_%s (" % (info["module"], side), ",\n".join(connections), "  );", ""]

    lines += memory_wires(operations, free_start=step is not None)

    lines.append("  // environment")
    lines.append("  always @* begin")
    lines.append("    if (cycle < 5'd%d)" % RESET_CYCLES)
    lines.append("      assume (!rst_n);")
    for bit in held_bits:
        lines.append("    assume (!(reg_valid && reg_addr == 8'h%02x && reg_data[%d]));" % (CTRL_ADDRESS, bit))
    for name in HELD_LOW:
        lines.append("    assume (!%s);" % name)
    lines.append("  end")
    lines.append("")

    lines.append("  // ports")
    lines.append("  always @* begin")
    lines.append("    if (cycle >= 5'd1) begin")
    for name in outputs:
        lines.append("      " + assertion("port_%s" % name, "base_%s == final_%s" % (name, name), step))
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines += memory_checks(operations, step)

    lines.append("  // matched registers equal, registers of the second copy alone at their disabled value")
    lines.append("  always @* begin")
    serial = 0
    for kind, group_list in (("pair", groups), ("held", held_groups)):
        for group in group_list:
            serial += 1
            if kind == "pair":
                check = "%s == %s" % (vector("base", group["indices"]),
                                      vector("final", [partner[i] for i in group["indices"]]))
            else:
                value = "".join(held_value[i] for i in reversed(group["indices"]))
                check = "%s == %d'b%s" % (vector("final", group["indices"]), len(value), value)
            text = "if (cycle >= 5'd%d) %s // %s" % (group["start"], assertion("%s_%d" % (kind, serial), check, step),
                                                      label(group))
            lines.append(("    // dropped: " if label(group) in dropped else "    ") + text)
    for name in together:
        lines.append("    " + assertion("%s_together" % name, "%s_same" % name, step))
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def command_elaborate(args):
    tree = args.tree.rstrip("/")
    lane = json.load(open("%s/designs/lane.json" % tree))
    models = ["%s/models/%s.v" % (tree, macro) for macro in lane["macros"]]
    cells = sorted(glob.glob("%s/tests/sim/cells/ICG*.v" % tree))
    if not cells:
        fail("no clock gate cell models in %s/tests/sim/cells" % tree)
    files = ["%s/%s" % (tree, name) for name in lane["files"]]
    script = [
        "read_verilog -lib %s" % " ".join(models + cells),
        "read_verilog -sv %s" % " ".join(files),
        "hierarchy -check -top %s" % lane["top"],
        "proc",
        "setattr -set proof_register 1 t:$dff t:$dffe t:$sdff t:$adff %u %u %u %x:+[Q] t:$dff t:$dffe t:$sdff t:$adff %u %u %u %d",
        "flatten",
        "opt_clean",
        "check -assert",
        "write_json %s" % args.out,
    ]
    open(args.script, "w").write("\n".join(script) + "\n")
    open(args.macros, "w").write(" ".join(lane["macros"]) + "\n")


def command_sby(args):
    # the base case runs from reset, the induction step on the settled miter; both read the reduced second copy
    files = [args.base, args.reduced, args.miter, args.settled, args.step]
    names = [name.rsplit("/", 1)[-1] for name in files]
    bounded = not args.basecase_engine.startswith("smtbmc")
    basecase_engine = args.basecase_engine if bounded else args.basecase_engine.replace("smtbmc", "smtbmc --basecase", 1)
    if args.engine.startswith("smtbmc"):
        induction = ["induction: mode prove", "induction: depth %d" % args.depth]
        induction_engine = args.engine.replace("smtbmc", "smtbmc --induction", 1)
        induction_miter = names[3]
    elif args.engine == "abc bmc3":
        # the last step of the step miter is checked, and its counterexamples are replayed with z3
        induction = ["induction: mode bmc", "induction: depth %d" % (args.depth + 1), "induction: aigsmt z3"]
        induction_engine = args.engine
        induction_miter = names[4]
    else:
        fail("no induction step known for engine %s" % args.engine)
    text = [
        "[tasks]",
        "basecase",
        "induction",
        "",
        "[options]",
        "basecase: mode %s" % ("bmc" if bounded else "prove"),
        "basecase: depth %d" % max(args.settled_step + args.depth, args.basecase_steps),
    ] + induction + [
        "",
        "[engines]",
        "basecase: %s" % basecase_engine,
        "induction: %s" % induction_engine,
        "",
        "[script]",
        "read_json %s" % names[0],
        "read_json %s" % names[1],
        "basecase: read_verilog -formal -sv %s" % names[2],
        "induction: read_verilog -formal -sv %s" % induction_miter,
        "prep -flatten -top miter",
        "",
        "[files]",
    ] + files
    open(args.out, "w").write("\n".join(text) + "\n")


def ctrl_bits(text):
    if text == "none":
        return []
    try:
        bits = sorted({int(word) for word in text.split(",")})
    except ValueError:
        bits = []
    if not bits or any(bit < 0 or bit > 31 for bit in bits):
        raise argparse.ArgumentTypeError("expected none or CTRL bit numbers 0 to 31, comma separated: %r" % text)
    return bits


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    elaborate = commands.add_parser("elaborate")
    elaborate.add_argument("--tree", required=True)
    elaborate.add_argument("--script", required=True)
    elaborate.add_argument("--macros", required=True)
    elaborate.add_argument("--out", required=True)
    elaborate.set_defaults(run=command_elaborate)

    cut = commands.add_parser("cut")
    cut.add_argument("--json", required=True)
    cut.add_argument("--module", required=True)
    cut.add_argument("--macro", action="append", default=[])
    cut.add_argument("--out", required=True)
    cut.add_argument("--list", required=True)
    cut.set_defaults(run=command_cut)

    pair = commands.add_parser("pair")
    pair.add_argument("--base", required=True)
    pair.add_argument("--final", required=True)
    pair.add_argument("--out", required=True)
    pair.set_defaults(run=command_pair_module)

    stimulus = commands.add_parser("stimulus")
    stimulus.add_argument("--base", required=True)
    stimulus.add_argument("--final", required=True)
    stimulus.add_argument("--held-bits", type=ctrl_bits, required=True)
    stimulus.add_argument("--out", required=True)
    stimulus.set_defaults(run=command_stimulus)

    bench = commands.add_parser("bench")
    bench.add_argument("--base", required=True)
    bench.add_argument("--final", required=True)
    bench.add_argument("--out", required=True)
    bench.set_defaults(run=command_bench)

    invariants = commands.add_parser("invariants")
    invariants.add_argument("--base", required=True)
    invariants.add_argument("--final", required=True)
    invariants.add_argument("--base-netlist", required=True)
    invariants.add_argument("--final-netlist", required=True)
    invariants.add_argument("--trace", action="append", required=True)
    invariants.add_argument("--power-up", action="append", default=[])
    invariants.add_argument("--min-cycles", type=int, default=1000)
    invariants.add_argument("--held-bits", type=ctrl_bits, required=True)
    invariants.add_argument("--drop")
    invariants.add_argument("--report", required=True)
    invariants.add_argument("--reduced-netlist", required=True)
    invariants.add_argument("--out", required=True)
    invariants.add_argument("--settled-out", required=True)
    invariants.add_argument("--settled-step", required=True)
    invariants.add_argument("--step-out", required=True)
    invariants.add_argument("--depth", type=int, required=True)
    invariants.set_defaults(run=command_invariants)

    sby = commands.add_parser("sby")
    sby.add_argument("--base", required=True)
    sby.add_argument("--reduced", required=True)
    sby.add_argument("--miter", required=True)
    sby.add_argument("--settled", required=True)
    sby.add_argument("--step", required=True)
    sby.add_argument("--settled-step", type=int, required=True)
    sby.add_argument("--depth", type=int, required=True)
    sby.add_argument("--basecase-steps", type=int, default=0)
    sby.add_argument("--engine", default="smtbmc yices")
    sby.add_argument("--basecase-engine", default="abc bmc3")
    sby.add_argument("--out", required=True)
    sby.set_defaults(run=command_sby)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
